// ============================================================================
// mxu_ring_node_tb.sv   Unit testbench for the register ring node
// ============================================================================

`timescale 1ns / 1ps

module tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire        ring_out_valid;
  wire  [7:0] ring_out_data;
  logic       error_opcode = 1'b0;
  logic       error_blocks = 1'b0;
  logic       busy = 1'b0;
  logic       tile_done = 1'b0;
  logic       result_nan = 1'b0;
  logic       result_infinity = 1'b0;
  logic       result_large = 1'b0;

  // The core period changes during the run, mostly to non-integer ratios
  real ring_half = 2.5;
  real core_half = 0.65;

  initial begin
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  initial begin
    #0.37;
    forever #(core_half) clk = ~clk;
  end

  mxu_ring_node dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .error_opcode   (error_opcode),
    .error_blocks   (error_blocks),
    .busy           (busy),
    .tile_done      (tile_done),
    .result_nan     (result_nan),
    .result_infinity(result_infinity),
    .result_large   (result_large)
  );

  // --------------------------------------------------------------------------
  // Expected output, one entry per ring cycle
  // --------------------------------------------------------------------------

  localparam int DEPTH   = 65536;
  localparam int RECORDS = 16384;

  localparam logic [2:0] K_IDLE   = 3'd0;
  localparam logic [2:0] K_EXACT  = 3'd1;
  localparam logic [2:0] K_DATA   = 3'd2;
  localparam logic [2:0] K_STATUS = 3'd3;

  localparam int CORE_UP   = 0;
  localparam int CORE_DOWN = 1;
  localparam int CORE_EDGE = 2;
  localparam int CORE_SLOW = 3;

  int         cycle = 0;
  logic [2:0] exp_kind   [0:DEPTH-1];
  logic [7:0] exp_byte   [0:DEPTH-1];
  int         exp_record [0:DEPTH-1];

  always @(posedge ring_clk) cycle <= cycle + 1;

  // Served requests
  int         record_count = 0;
  logic [4:0] rec_allowed   [0:RECORDS-1];
  logic       rec_write     [0:RECORDS-1];
  logic [7:0] rec_address   [0:RECORDS-1];
  logic [7:0] rec_wdata     [0:RECORDS-1];
  logic       rec_check     [0:RECORDS-1];
  logic [7:0] rec_expect    [0:RECORDS-1];
  logic       rec_alt_ok    [0:RECORDS-1];
  logic [7:0] rec_alt       [0:RECORDS-1];
  logic       rec_deferred  [0:RECORDS-1];
  int         rec_epoch     [0:RECORDS-1];
  logic [7:0] rec_data_seen [0:RECORDS-1];
  int         rec_cycle     [0:RECORDS-1];

  // Register model
  logic [7:0] m_scratch = 8'h00;
  logic [7:0] m_core_scratch = 8'h00;
  logic       m_alt_valid = 1'b0;
  logic [7:0] m_alt = 8'h00;
  logic       m_core_known = 1'b1;
  logic [7:0] m_tiles = 8'h00;
  logic [1:0] m_nonfinite = 2'b00;
  logic       m_nonfinite_known = 1'b1;
  logic       m_large = 1'b0;
  int         core_mode = CORE_DOWN;
  int         core_epoch = 0;

  // Stream model state
  logic       ring_reset_active = 1'b1;
  logic       last_valid = 1'b0;
  logic       link_open = 1'b0;
  int         run_length = 0;
  logic [7:0] run_bytes [0:5];

  // Results
  int errors = 0;
  int bytes_checked = 0;
  int forwarded = 0;
  int served = 0;
  int status_seen [0:4];
  int gate_checks = 0;

  // Parameters of forked core-side threads
  int  reset_delay = 0;
  int  reset_hold = 4;
  bit  pulses_finished = 1'b0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      exp_kind[i] = K_IDLE;
      exp_byte[i] = 8'h00;
      exp_record[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      status_seen[i] = 0;
  end

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // --------------------------------------------------------------------------
  // Service model
  // --------------------------------------------------------------------------

  task automatic expect_service(input logic write, input logic [7:0] address, input logic [7:0] data, input int at_cycle);
    int r;
    r = record_count % RECORDS;
    record_count++;
    rec_write[r]    = write;
    rec_address[r]  = address;
    rec_wdata[r]    = data;
    rec_check[r]    = 1'b0;
    rec_expect[r]   = 8'h00;
    rec_alt_ok[r]   = 1'b0;
    rec_alt[r]      = 8'h00;
    rec_deferred[r] = 1'b0;
    rec_epoch[r]    = core_epoch;
    rec_cycle[r]    = at_cycle;

    if (address <= 8'h02) begin
      if (write && address != 8'h02) begin
        rec_allowed[r] = 5'b01000;
      end else begin
        rec_allowed[r] = 5'b00001;
        rec_check[r] = 1'b1;
        if (address == 8'h00)
          rec_expect[r] = 8'h4D;
        else if (address == 8'h01)
          rec_expect[r] = 8'h03;
        else
          rec_expect[r] = m_scratch;
        if (write)
          m_scratch = data;
      end
    end else if (address >= 8'h10 && address <= 8'h14) begin
      if (write && address != 8'h13 && address != 8'h14) begin
        rec_allowed[r] = 5'b01000;
      end else begin
        case (core_mode)
          CORE_UP:   rec_allowed[r] = 5'b00001;
          CORE_DOWN: rec_allowed[r] = 5'b00010;
          CORE_SLOW: rec_allowed[r] = 5'b10000;
          default:   rec_allowed[r] = 5'b10011;
        endcase
        case (address)
          8'h10: begin
            rec_check[r]  = 1'b1;
            rec_expect[r] = {6'd0, busy, error_opcode | error_blocks};
          end
          8'h11: begin
            rec_check[r]  = 1'b1;
            rec_expect[r] = {6'd0, error_blocks, error_opcode};
          end
          8'h12: begin
            rec_check[r]  = 1'b1;
            rec_expect[r] = m_tiles;
          end
          8'h14: begin
            rec_check[r]  = m_nonfinite_known;
            rec_expect[r] = {5'd0, m_large, m_nonfinite};
          end
          default: begin
            rec_check[r]  = m_core_known;
            rec_expect[r] = m_core_scratch;
            rec_alt_ok[r] = m_alt_valid;
            rec_alt[r]    = m_alt;
          end
        endcase
        if (write && address == 8'h14 && rec_allowed[r] == 5'b00001) begin
          m_nonfinite = m_nonfinite & ~data[1:0];
          m_large = m_large & ~data[2];
        end else if (write && rec_allowed[r] == 5'b00001) begin
          m_core_scratch = data;
          m_alt_valid = 1'b0;
          m_core_known = 1'b1;
        end else if (write) begin
          rec_deferred[r] = 1'b1;
        end
      end
    end else begin
      rec_allowed[r] = 5'b00100;
    end
    exp_record[at_cycle + 7] = r;
    exp_record[at_cycle + 8] = r;
  endtask

  // Outcome of a served request, applied when its status byte is seen
  task automatic judge(input int r, input logic [7:0] status);
    logic [7:0] data;
    data = rec_data_seen[r];
    if (status > 8'd4 || !rec_allowed[r][status[2:0]]) begin
      fail($sformatf("address %02h status %02h not allowed (mask %05b)", rec_address[r], status, rec_allowed[r]));
      return;
    end
    status_seen[status[2:0]]++;
    served++;
    if (rec_write[r]) begin
      if (data !== rec_wdata[r])
        fail($sformatf("write echo %02h, expected %02h", data, rec_wdata[r]));
    end else if (status != 8'h00) begin
      if (data !== 8'h00)
        fail($sformatf("read data %02h with status %02h", data, status));
    end else if (rec_check[r]) begin
      if (data !== rec_expect[r] && !(rec_alt_ok[r] && data === rec_alt[r]))
        fail($sformatf("read %02h = %02h, expected %02h", rec_address[r], data, rec_expect[r]));
    end

    // Late outcome of a clear, which is unknown after a timeout
    if (rec_epoch[r] == core_epoch && rec_address[r] == 8'h14 && rec_deferred[r]) begin
      if (status == 8'h00)
        m_nonfinite = m_nonfinite & ~rec_wdata[r][1:0];
      else if (status == 8'h04 && (m_nonfinite & rec_wdata[r][1:0]) != 2'b00)
        m_nonfinite_known = 1'b0;
      if (status == 8'h00)
        m_large = m_large & ~rec_wdata[r][2];
      else if (status == 8'h04 && m_large && rec_wdata[r][2])
        m_nonfinite_known = 1'b0;
    end

    // Late outcomes of core writes and reads of an uncertain value
    if (rec_epoch[r] == core_epoch && rec_address[r] == 8'h13) begin
      if (rec_deferred[r] && status == 8'h00) begin
        m_core_scratch = rec_wdata[r];
        m_alt_valid = 1'b0;
        m_core_known = 1'b1;
      end else if (rec_deferred[r] && status == 8'h04) begin
        if (m_alt_valid)
          m_core_known = 1'b0;
        m_alt_valid = 1'b1;
        m_alt = rec_wdata[r];
      end else if (!rec_write[r] && status == 8'h00 && m_alt_valid && rec_check[r]) begin
        m_core_scratch = data;
        m_alt_valid = 1'b0;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream model
  // --------------------------------------------------------------------------

  task automatic stream_model(input int c, input logic valid, input logic [7:0] data);
    logic [15:0] hop;
    logic [15:0] hop_next;
    int position;
    if (ring_reset_active) begin
      exp_kind[c + 8] = K_IDLE;
      last_valid = valid;
      run_length = 0;
      return;
    end
    if (!(valid && link_open)) begin
      if (!valid)
        link_open = 1'b1;
      exp_kind[c + 8] = K_IDLE;
      run_length = 0;
      return;
    end
    exp_kind[c + 8] = K_EXACT;
    exp_byte[c + 8] = data;
    position = run_length;
    if (position < 6)
      run_bytes[position] = data;
    if (run_length < 7)
      run_length++;
    if (position != 5 || run_bytes[0][7:1] != 7'b1000000)
      return;

    hop = {run_bytes[2], run_bytes[1]};
    if (hop != 16'h0000) begin
      hop_next = hop - 16'd1;
      exp_byte[c + 4] = hop_next[7:0];
      exp_byte[c + 5] = hop_next[15:8];
      forwarded++;
    end else begin
      exp_byte[c + 3] = run_bytes[0] | 8'h40;
      exp_kind[c + 7] = K_DATA;
      exp_kind[c + 8] = K_STATUS;
      expect_service(run_bytes[0][0], run_bytes[3], run_bytes[4], c);
    end
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  always @(negedge ring_clk) begin
    int c;
    #1.5;
    c = cycle;
    case (exp_kind[c])
      K_IDLE: begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high, expected idle");
      end
      K_EXACT: begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== exp_byte[c])
          fail($sformatf("out %b/%02h, expected 1/%02h", ring_out_valid, ring_out_data, exp_byte[c]));
        bytes_checked++;
      end
      K_DATA: begin
        if (ring_out_valid !== 1'b1)
          fail("data byte missing");
        rec_data_seen[exp_record[c]] = ring_out_data;
        bytes_checked++;
      end
      default: begin
        if (ring_out_valid !== 1'b1)
          fail("status byte missing");
        else
          judge(exp_record[c], ring_out_data);
        bytes_checked++;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Replay check
  // --------------------------------------------------------------------------

  // A replayed request is invisible in this register map, since the held
  // request always matches the current register value. The core-side
  // accesses are therefore counted against the launches inside the node.
  int launches = 0;
  int executions = 0;

  always @(posedge ring_clk) begin
    if (dut.launch === 1'b1)
      launches++;
  end

  always @(posedge clk) begin
    if (dut.core_run === 1'b1 && dut.command_valid === 1'b1) begin
      executions++;
      if (executions > launches)
        fail("core access without a request (replay)");
    end
  end

  // --------------------------------------------------------------------------
  // Ring driver
  // --------------------------------------------------------------------------

  task automatic tick(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'($urandom);
    stream_model(cycle, valid, data);
  endtask

  task automatic idle(input int count);
    repeat (count) tick(1'b0, 8'h00);
  endtask

  task automatic send_packet(input logic [7:0] header, input logic [15:0] hop, input logic [7:0] address, input logic [7:0] data);
    tick(1'b1, header);
    tick(1'b1, hop[7:0]);
    tick(1'b1, hop[15:8]);
    tick(1'b1, address);
    tick(1'b1, data);
    tick(1'b1, 8'h00);
  endtask

  task automatic read_register(input logic [7:0] address);
    send_packet(8'h80, 16'h0000, address, 8'($urandom));
    idle(1);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] data);
    send_packet(8'h81, 16'h0000, address, data);
    idle(1);
  endtask

  // Every response of the traffic so far has been judged
  task automatic drain;
    idle(16);
  endtask

  task automatic send_run(input int length, input logic [7:0] first);
    tick(1'b1, first);
    for (int i = 1; i < length; i++)
      tick(1'b1, 8'($urandom));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Asserted inside a cycle, to check that the output valid falls with it
  task automatic ring_reset_assert;
    @(posedge ring_clk);
    #1.1;
    if (ring_out_valid === 1'b1)
      gate_checks++;
    ring_rst_n = 1'b0;
    #0.1;
    if (ring_out_valid !== 1'b0)
      fail("ring_out_valid did not fall with ring_rst_n");
    ring_reset_active = 1'b1;
    for (int k = cycle; k <= cycle + 8; k++)
      exp_kind[k] = K_IDLE;
    m_scratch = 8'h00;
    run_length = 0;
  endtask

  // The first cycle after the reset is the one driven here
  task automatic ring_reset_release(input logic valid, input logic [7:0] data);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    link_open = ~last_valid;
    ring_in_valid = valid;
    ring_in_data = data;
    stream_model(cycle, valid, data);
  endtask

  task automatic core_assert;
    @(negedge clk);
    rst_n = 1'b0;
    core_epoch++;
    m_core_scratch = 8'h00;
    m_alt_valid = 1'b0;
    m_core_known = 1'b1;
    m_tiles = 8'h00;
    m_nonfinite = 2'b00;
    m_nonfinite_known = 1'b1;
    m_large = 1'b0;
  endtask

  // Pulse of reset_hold core cycles, reset_delay cycles from now
  task automatic core_reset_later;
    fork
      begin
        repeat (reset_delay) @(posedge clk);
        core_assert();
        repeat (reset_hold) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Released at the next core edge, inside the current ring cycle
  task automatic core_release_now;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic tile_pulses(input int count);
    pulses_finished = 1'b0;
    fork
      begin
        repeat (count) begin
          @(negedge clk);
          tile_done = 1'b1;
          @(negedge clk);
          tile_done = 1'b0;
        end
        pulses_finished = 1'b1;
      end
    join_none
    while (!pulses_finished)
      tick(1'b0, 8'h00);
    m_tiles = m_tiles + 8'(count);
  endtask

  task automatic set_core_period(input real period);
    core_half = period / 2.0;
    idle(4);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_forwarding;
    send_packet(8'h80, 16'h0001, 8'h10, 8'h11);
    idle(1);
    send_packet(8'h81, 16'h0100, 8'h02, 8'h22);
    idle(1);
    send_packet(8'h80, 16'h1234, 8'h00, 8'h33);
    idle(2);
    send_packet(8'h81, 16'hFFFF, 8'h13, 8'h44);
    idle(1);
    send_packet(8'hC0, 16'h0000, 8'h00, 8'h4D);
    idle(1);
    send_packet(8'hC1, 16'h0005, 8'h02, 8'h55);
    idle(1);
    send_packet(8'h82, 16'h0000, 8'h00, 8'h66);
    idle(1);
    send_packet(8'h00, 16'h0000, 8'h00, 8'h00);
    idle(1);
    send_packet(8'h7F, 16'h0000, 8'h13, 8'h77);
    drain();
  endtask

  task automatic test_registers;
    for (int a = 0; a < 3; a++)
      read_register(8'(a));
    for (int a = 16; a < 20; a++)
      read_register(8'(a));
    write_register(8'h02, 8'hA5);
    read_register(8'h02);
    write_register(8'h13, 8'h3C);
    read_register(8'h13);
    write_register(8'h02, 8'h5A);
    write_register(8'h13, 8'hC3);
    read_register(8'h02);
    read_register(8'h13);

    // Read-only and unmapped addresses
    write_register(8'h00, 8'h12);
    write_register(8'h01, 8'h34);
    write_register(8'h10, 8'h56);
    write_register(8'h11, 8'h78);
    write_register(8'h12, 8'h9A);
    for (int a = 0; a < 3; a++)
      read_register(8'(a));
    for (int a = 16; a < 20; a++)
      read_register(8'(a));
    read_register(8'h03);
    write_register(8'h03, 8'hEE);
    read_register(8'h0F);
    read_register(8'h15);
    write_register(8'h15, 8'hEE);
    read_register(8'h20);
    read_register(8'h82);
    write_register(8'hFF, 8'hEE);
    read_register(8'h02);
    read_register(8'h13);
    drain();

    // Core status bits, changed only while no access is in flight
    error_opcode = 1'b1;
    busy = 1'b1;
    idle(2);
    read_register(8'h10);
    read_register(8'h11);
    drain();
    error_blocks = 1'b1;
    busy = 1'b0;
    idle(2);
    read_register(8'h10);
    read_register(8'h11);
    drain();
    error_opcode = 1'b0;
    idle(2);
    read_register(8'h10);
    read_register(8'h11);
    drain();
    error_blocks = 1'b0;
    busy = 1'b1;
    idle(2);
    read_register(8'h10);
    drain();
    busy = 1'b0;
    idle(2);
    read_register(8'h10);
    drain();

    // Finished tiles, with a wrap
    tile_pulses(5);
    read_register(8'h12);
    drain();
    tile_pulses(260);
    read_register(8'h12);
    drain();
  endtask

  task automatic test_runs;
    for (int length = 1; length < 6; length++) begin
      send_run(length, 8'h80);
      idle(1);
    end
    tick(1'b1, 8'h80);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h02);
    tick(1'b1, 8'h00);
    idle(1);
    // Requests followed by more bytes of the same run
    send_packet(8'h80, 16'h0000, 8'h00, 8'h00);
    tick(1'b1, 8'h80);
    idle(1);
    send_packet(8'h81, 16'h0000, 8'h02, 8'h71);
    send_packet(8'h80, 16'h0000, 8'h02, 8'h00);
    idle(1);
    send_packet(8'h80, 16'h0002, 8'h13, 8'h00);
    send_run(3, 8'h81);
    idle(1);
    read_register(8'h02);
    drain();
  endtask

  task automatic test_back_to_back;
    for (int i = 0; i < 24; i++) begin
      case (i % 6)
        0: write_register(8'h13, 8'(i * 7));
        1: read_register(8'h13);
        2: write_register(8'h02, 8'(i * 5));
        3: read_register(8'h12);
        4: begin
          send_packet(8'h80, 16'h0003, 8'h13, 8'h00);
          idle(1);
        end
        default: read_register(8'h02);
      endcase
    end
    drain();
  endtask

  task automatic random_traffic(input int count);
    logic [7:0] address;
    logic [7:0] choices [0:9];
    int kind;
    choices = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h40};
    for (int i = 0; i < count; i++) begin
      kind = $urandom_range(0, 19);
      address = ($urandom_range(0, 7) == 0) ? 8'($urandom) : choices[$urandom_range(0, 9)];
      if (kind < 9)
        send_packet({7'b1000000, 1'($urandom)}, 16'h0000, address, 8'($urandom));
      else if (kind < 13)
        send_packet({7'b1000000, 1'($urandom)}, ($urandom_range(0, 1) == 0) ? 16'($urandom_range(1, 3)) : 16'($urandom), address, 8'($urandom));
      else if (kind < 15)
        send_packet(8'($urandom), 16'($urandom), address, 8'($urandom));
      else if (kind < 18)
        send_run($urandom_range(1, 5), ($urandom_range(0, 1) == 0) ? 8'h80 : 8'($urandom));
      else begin
        send_packet({7'b1000000, 1'($urandom)}, 16'h0000, address, 8'($urandom));
        send_run($urandom_range(1, 3), 8'h81);
      end
      idle(($urandom_range(0, 3) == 0) ? $urandom_range(2, 4) : 1);
    end
    drain();
  endtask

  // A core write that leaves the request and acknowledge toggles at 1
  task automatic arm_toggles(input logic [7:0] data);
    write_register(8'h13, data);
    drain();
    if (dut.request_toggle !== 1'b1) begin
      write_register(8'h13, data);
      drain();
    end
    if (dut.request_toggle !== 1'b1 || dut.ack_seen !== 1'b1 || dut.ack_toggle !== 1'b1)
      fail("crossing toggles not at 1 after a core write");
  endtask

  // Core reset of hold cycles, offset cycles into the next access
  task automatic core_reset_in_access(input int offset, input int hold);
    tile_pulses(2);
    arm_toggles(8'(offset + 8'h80));
    core_mode = CORE_EDGE;
    reset_delay = offset;
    reset_hold = hold;
    core_reset_later();
    if (offset % 2 == 0)
      write_register(8'h13, 8'h11);
    else
      read_register(8'h13);
    read_register(8'h12);
    idle(24);
    core_mode = CORE_UP;
    read_register(8'h13);
    read_register(8'h12);
    drain();
  endtask

  // Core reset alone while ring traffic runs
  task automatic test_core_reset;
    int holds [0:2];

    // Replay case: request and acknowledge both high, then a short reset
    holds = '{4, 2, 1};
    foreach (holds[h]) begin
      arm_toggles(8'h5A);
      core_mode = CORE_EDGE;
      reset_delay = 0;
      reset_hold = holds[h];
      core_reset_later();
      idle(30);
      core_mode = CORE_UP;
      read_register(8'h13);
      read_register(8'h12);
      write_register(8'h13, 8'h66);
      read_register(8'h13);
      drain();
    end

    // Short reset at every offset against an access in flight
    for (int offset = 0; offset < 48; offset++)
      core_reset_in_access(offset, 4 + offset % 3);

    // Holds of one and two cycles, below the minimum
    for (int hold = 1; hold <= 2; hold++)
      for (int offset = 0; offset < 48; offset++)
        core_reset_in_access(offset, hold);

    // Long reset, with 0x01 from core registers and the ring still forwarding
    write_register(8'h13, 8'h99);
    tile_pulses(1);
    drain();
    core_mode = CORE_EDGE;
    core_assert();
    idle(8);
    core_mode = CORE_DOWN;
    read_register(8'h13);
    write_register(8'h13, 8'h21);
    read_register(8'h10);
    read_register(8'h02);
    send_packet(8'h80, 16'h0004, 8'h13, 8'h00);
    idle(1);
    write_register(8'h02, 8'h3E);
    read_register(8'h02);
    write_register(8'h12, 8'h00);
    read_register(8'h00);
    drain();

    // Access starting in the first ring cycle after the release
    core_mode = CORE_EDGE;
    core_release_now();
    write_register(8'h13, 8'h47);
    drain();
    read_register(8'h13);
    drain();
    core_mode = CORE_UP;
    read_register(8'h13);
    read_register(8'h12);
    drain();

    // Access decided in the first ring cycle after the release
    core_mode = CORE_EDGE;
    core_assert();
    idle(8);
    core_mode = CORE_DOWN;
    drain();
    core_mode = CORE_EDGE;
    tick(1'b1, 8'h81);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h13);
    tick(1'b1, 8'h48);
    core_release_now();
    tick(1'b1, 8'h00);
    idle(1);
    read_register(8'h13);
    drain();
    core_mode = CORE_UP;
    read_register(8'h13);
    drain();
  endtask

  // Ring reset alone, in mid-packet and against core accesses
  task automatic test_ring_reset;

    write_register(8'h02, 8'h99);
    write_register(8'h13, 8'h42);
    tile_pulses(3);
    drain();

    // Reset in mid-packet, with the input running on through the release
    send_packet(8'h80, 16'h0000, 8'h02, 8'h00);
    tick(1'b1, 8'h81);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h00);
    ring_reset_assert();
    tick(1'b1, 8'h13);
    tick(1'b1, 8'hAA);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h80);
    ring_reset_release(1'b1, 8'h00);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h02);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h00);
    idle(1);
    read_register(8'h02);
    read_register(8'h13);
    read_register(8'h12);
    drain();

    // Access in the first cycle after the reset ends
    for (int offset = 0; offset < 4; offset++) begin
      write_register(8'h02, 8'h5C);
      idle(3);
      ring_reset_assert();
      idle(4 + offset);
      ring_reset_release(1'b1, 8'h80);
      tick(1'b1, 8'h00);
      tick(1'b1, 8'h00);
      tick(1'b1, (offset % 2 == 0) ? 8'h02 : 8'h13);
      tick(1'b1, 8'h00);
      tick(1'b1, 8'h00);
      idle(1);
      read_register(8'h13);
      drain();
    end

    // Input busy in the last reset cycle, so nothing passes until an idle cycle
    ring_reset_assert();
    idle(4);
    tick(1'b1, 8'h80);
    ring_reset_release(1'b1, 8'h00);
    send_run(4, 8'h00);
    send_packet(8'h80, 16'h0000, 8'h00, 8'h00);
    idle(1);
    send_packet(8'h80, 16'h0000, 8'h01, 8'h00);
    idle(1);
    drain();

    // Reset once two response bytes have left, the input valid throughout,
    // and a write complete after the release with no idle cycle before it
    send_packet(8'h80, 16'h0000, 8'h00, 8'h00);
    for (int i = 0; i < 4; i++)
      tick(1'b1, 8'(8'hD0 + i));
    ring_reset_assert();
    for (int i = 0; i < 4; i++)
      tick(1'b1, 8'(8'hE0 + i));
    ring_reset_release(1'b1, 8'h81);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h00);
    tick(1'b1, 8'h02);
    tick(1'b1, 8'hEE);
    tick(1'b1, 8'h00);
    idle(1);
    read_register(8'h02);
    drain();

    // Packet in the first cycle after the release, with a write one byte on
    for (int variant = 0; variant < 2; variant++) begin
      ring_reset_assert();
      idle(4);
      ring_reset_release(1'b1, variant == 0 ? 8'h80 : 8'hC1);
      tick(1'b1, 8'h81);
      tick(1'b1, 8'h00);
      tick(1'b1, 8'h00);
      tick(1'b1, 8'h02);
      tick(1'b1, 8'hB7);
      tick(1'b1, 8'h00);
      idle(1);
      read_register(8'h02);
      drain();
    end

    // Two-byte run, one idle cycle and a read, first after a release
    ring_reset_assert();
    idle(4);
    ring_reset_release(1'b1, 8'h80);
    tick(1'b1, 8'h00);
    idle(1);
    read_register(8'h01);
    tick(1'b1, 8'h81);
    tick(1'b1, 8'h00);
    idle(1);
    read_register(8'h00);
    drain();

    // Ring reset against a core write in flight, at every offset
    for (int offset = 0; offset < 12; offset++) begin
      write_register(8'h13, 8'h42);
      drain();
      send_packet(8'h81, 16'h0000, 8'h13, 8'h24);
      idle(offset);
      ring_reset_assert();
      idle(4 + offset % 2);
      ring_reset_release(1'b0, 8'h00);
      m_core_scratch = 8'h42;
      m_core_known = 1'b1;
      m_alt_valid = 1'b1;
      m_alt = 8'h24;
      idle(1);
      read_register(8'h13);
      write_register(8'h13, 8'(offset));
      read_register(8'h13);
      read_register(8'h12);
      read_register(8'h02);
      drain();
    end
  endtask

  // Core read, a request for a node further on and a ring write, one idle
  // cycle apart
  task automatic test_response_through;
    for (int i = 0; i < 6; i++) begin
      write_register(8'h13, 8'(8'h21 + i * 23));
      send_packet(8'h80, 16'h0000, 8'h13, 8'($urandom));
      idle(1);
      if (i % 2 == 0)
        send_packet(8'h80, 16'h0001, 8'h13, 8'($urandom));
      else
        send_packet(8'h81, 16'h0100, 8'h13, 8'($urandom));
      idle(1);
      send_packet(8'h81, 16'h0000, 8'h02, 8'(8'hB4 + i * 7));
      idle(1 + i % 3);
    end
    read_register(8'h02);
    read_register(8'h13);
    drain();
  endtask

  // Both resets, overlapping in either order
  task automatic test_both_resets;
    core_mode = CORE_EDGE;
    write_register(8'h13, 8'h31);
    reset_delay = 0;
    reset_hold = 40;
    core_reset_later();
    idle(2);
    ring_reset_assert();
    idle(6);
    ring_reset_release(1'b0, 8'h00);
    idle(30);
    core_mode = CORE_UP;
    read_register(8'h13);
    write_register(8'h13, 8'h32);
    read_register(8'h13);
    drain();

    ring_reset_assert();
    core_mode = CORE_EDGE;
    reset_delay = 0;
    reset_hold = 8;
    core_reset_later();
    idle(12);
    ring_reset_release(1'b0, 8'h00);
    idle(20);
    core_mode = CORE_UP;
    read_register(8'h13);
    read_register(8'h02);
    write_register(8'h13, 8'h33);
    read_register(8'h13);
    drain();
  endtask

  // A core clock far below its rating makes every core access miss its slot
  task automatic test_timeout;
    write_register(8'h13, 8'h10);
    drain();
    set_core_period(7.3);
    core_mode = CORE_SLOW;
    read_register(8'h13);
    write_register(8'h13, 8'h20);
    read_register(8'h10);
    read_register(8'h02);
    write_register(8'h02, 8'h6B);
    drain();
    read_register(8'h12);
    drain();
    set_core_period(1.3);
    idle(20);
    core_mode = CORE_UP;
    read_register(8'h13);
    read_register(8'h02);
    write_register(8'h13, 8'h30);
    read_register(8'h13);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Flag pulses against a clear
  // --------------------------------------------------------------------------

  // The cycle in which the core applies an access is the clk edge that
  // samples command_valid with core_run, as the replay check counts it. A
  // flag input sampled at that same edge must win over the clear.
  int clk_cycle   = 0;
  int apply_cycle = -1;
  int pulse_cycle = -1;

  always @(posedge clk) begin
    clk_cycle++;
    if (dut.core_run === 1'b1 && dut.command_valid === 1'b1)
      apply_cycle = clk_cycle;
    if (result_nan === 1'b1 || result_infinity === 1'b1)
      pulse_cycle = clk_cycle;
    if (result_large === 1'b1)
      pulse_cycle = clk_cycle;
  end

  // One clk cycle of the flag inputs, delay falling edges from now
  task automatic flag_pulse_later(input logic [1:0] flags, input int delay);
    fork
      begin
        repeat (delay) @(negedge clk);
        {result_infinity, result_nan} = flags;
        @(negedge clk);
        {result_infinity, result_nan} = 2'b00;
      end
    join_none
  endtask

  task automatic set_flags(input logic [1:0] flags);
    flag_pulse_later(flags, 1);
    idle(2);
    m_nonfinite = m_nonfinite | flags;
  endtask

  task automatic test_clear_during_set;
    logic [1:0] pulse;
    logic [1:0] mask;
    logic [1:0] expected;
    int         start;
    int         base;
    int         delay;
    int         offset;
    int         errors_before;
    int         seen_before = 0;
    int         seen_same = 0;
    int         seen_after = 0;

    // Reads whose data byte would clear both flags if taken as a write
    set_flags(2'b11);
    for (int i = 0; i < 2; i++) begin
      send_packet(8'h80, 16'h0000, 8'h14, 8'hFF);
      idle(1);
    end

    // Delay from the end of a clear packet to the cycle the core applies it
    apply_cycle = -1;
    send_packet(8'h81, 16'h0000, 8'h14, 8'h03);
    start = clk_cycle;
    drain();
    m_nonfinite = 2'b00;
    if (apply_cycle < 0) begin
      fail("clear_during_set: the clear was never applied");
      return;
    end
    base = apply_cycle - start;

    // Pulses from three cycles before the clear to three after, in every
    // flag and mask combination
    for (int trial = 0; trial < 63; trial++) begin
      pulse = 2'(trial % 3 + 1);
      mask  = 2'((trial / 3) % 3 + 1);
      delay = base - 3 + (trial / 9) % 7;
      set_flags(2'b11);
      apply_cycle = -1;
      pulse_cycle = -1;
      send_packet(8'h81, 16'h0000, 8'h14, {6'($urandom), mask});
      flag_pulse_later(pulse, delay > 0 ? delay : 0);
      drain();
      if (apply_cycle < 0 || pulse_cycle < 0) begin
        fail($sformatf("clear_during_set: clear applied in cycle %0d, pulse in %0d", apply_cycle,
                       pulse_cycle));
        continue;
      end

      // Before the clear the pulse is cleared with the flag, in its cycle
      // and after it the flag stays set
      offset = pulse_cycle - apply_cycle;
      for (int b = 0; b < 2; b++)
        expected[b] = mask[b] ? (pulse[b] && offset >= 0) : 1'b1;
      m_nonfinite = expected;
      errors_before = errors;
      read_register(8'h14);
      drain();
      if (errors != errors_before)
        fail($sformatf("clear_during_set: pulse %b %0d cycles after a clear of %b", pulse, offset,
                       mask));
      if (offset == -1)
        seen_before++;
      else if (offset == 0)
        seen_same++;
      else if (offset == 1)
        seen_after++;
      write_register(8'h14, 8'h03);
      drain();
      m_nonfinite = 2'b00;
    end

    $display("clear_during_set: pulses one cycle before, in and after the clear: %0d %0d %0d",
             seen_before, seen_same, seen_after);
    if (seen_before == 0 || seen_same == 0 || seen_after == 0)
      fail("clear_during_set: a pulse one cycle before, in or after the clear was never placed");
  endtask

  // --------------------------------------------------------------------------
  // Near-overflow flag against a clear
  // --------------------------------------------------------------------------

  task automatic flag_pulse_large_later(input logic [2:0] flags, input int delay);
    fork
      begin
        repeat (delay) @(negedge clk);
        {result_large, result_infinity, result_nan} = flags;
        @(negedge clk);
        {result_large, result_infinity, result_nan} = 3'b000;
      end
    join_none
  endtask

  task automatic set_all_flags;
    flag_pulse_large_later(3'b111, 1);
    idle(2);
    m_nonfinite = 2'b11;
    m_large = 1'b1;
  endtask

  // Bit 2 is pulsed alone or with both other flags, against clears of bit 2
  // alone, of bits 0 and 1 alone, of each of them and of all three
  task automatic test_clear_during_set_large;
    logic [2:0] pulses [0:1];
    logic [2:0] masks  [0:4];
    logic [2:0] pulse;
    logic [2:0] mask;
    logic [2:0] expected;
    int         start;
    int         base;
    int         delay;
    int         offset;
    int         errors_before;
    int         seen_before = 0;
    int         seen_same = 0;
    int         seen_after = 0;

    pulses = '{3'b100, 3'b111};
    masks  = '{3'b100, 3'b011, 3'b111, 3'b001, 3'b010};

    // Each clear alone, from all three flags set
    foreach (masks[m]) begin
      set_all_flags();
      errors_before = errors;
      write_register(8'h14, {5'd0, masks[m]});
      drain();
      read_register(8'h14);
      drain();
      if (errors != errors_before)
        fail($sformatf("clear_during_set_large: clear of %b alone", masks[m]));
    end

    // Delay from the end of a clear packet to the cycle the core applies it
    set_all_flags();
    apply_cycle = -1;
    send_packet(8'h81, 16'h0000, 8'h14, 8'h07);
    start = clk_cycle;
    drain();
    m_nonfinite = 2'b00;
    m_large = 1'b0;
    if (apply_cycle < 0) begin
      fail("clear_during_set_large: the clear was never applied");
      return;
    end
    base = apply_cycle - start;

    for (int trial = 0; trial < 70; trial++) begin
      pulse = pulses[trial % 2];
      mask  = masks[(trial / 2) % 5];
      delay = base - 3 + (trial / 10) % 7;
      set_all_flags();
      apply_cycle = -1;
      pulse_cycle = -1;
      send_packet(8'h81, 16'h0000, 8'h14, {5'($urandom), mask});
      flag_pulse_large_later(pulse, delay > 0 ? delay : 0);
      drain();
      if (apply_cycle < 0 || pulse_cycle < 0) begin
        fail($sformatf("clear_during_set_large: clear applied in cycle %0d, pulse in %0d",
                       apply_cycle, pulse_cycle));
        continue;
      end

      offset = pulse_cycle - apply_cycle;
      for (int b = 0; b < 3; b++)
        expected[b] = mask[b] ? (pulse[b] && offset >= 0) : 1'b1;
      m_nonfinite = expected[1:0];
      m_large = expected[2];
      errors_before = errors;
      read_register(8'h14);
      drain();
      if (errors != errors_before)
        fail($sformatf("clear_during_set_large: pulse %b %0d cycles after a clear of %b", pulse,
                       offset, mask));
      if (offset == -1)
        seen_before++;
      else if (offset == 0)
        seen_same++;
      else if (offset == 1)
        seen_after++;
      write_register(8'h14, 8'h07);
      drain();
      m_nonfinite = 2'b00;
      m_large = 1'b0;
    end

    $display("clear_during_set_large: pulses one cycle before, in and after the clear: %0d %0d %0d",
             seen_before, seen_same, seen_after);
    if (seen_before == 0 || seen_same == 0 || seen_after == 0)
      fail("clear_during_set_large: a pulse one cycle before, in or after the clear was never placed");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    real periods [0:3];

    idle(10);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    ring_reset_release(1'b0, 8'h00);
    idle(12);
    core_mode = CORE_UP;

    test_forwarding();
    test_registers();
    test_runs();
    test_back_to_back();
    random_traffic(300);

    set_core_period(1.17);
    test_back_to_back();
    random_traffic(200);
    set_core_period(1.25);
    random_traffic(100);
    set_core_period(2.9);
    test_back_to_back();
    random_traffic(100);

    periods = '{1.17, 1.21, 1.25, 1.3};
    foreach (periods[i]) begin
      set_core_period(periods[i]);
      test_response_through();
    end

    test_core_reset();
    set_core_period(1.19);
    test_core_reset();
    set_core_period(1.3);

    test_ring_reset();
    set_core_period(1.23);
    test_ring_reset();
    set_core_period(1.3);

    test_both_resets();
    test_timeout();
    random_traffic(200);
    drain();

    test_clear_during_set();
    set_core_period(2.9);
    test_clear_during_set();
    test_clear_during_set_large();
    set_core_period(1.3);
    test_clear_during_set_large();

    // Coverage of the cases above
    for (int s = 0; s < 5; s++)
      if (status_seen[s] == 0)
        fail($sformatf("status %0d never seen", s));
    if (forwarded == 0)
      fail("no request forwarded");
    if (gate_checks == 0)
      fail("output gating never checked with valid high");

    $display("mxu_ring_node_tb: %0d bytes, %0d responses, %0d forwarded, %0d core accesses of %0d launched, status 0..4: %0d %0d %0d %0d %0d",
             bytes_checked, served, forwarded, executions, launches,
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4]);
    if (errors == 0)
      $display("PASS mxu_ring_node_tb");
    else
      $display("FAIL mxu_ring_node_tb: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog: bench did not finish");
    $finish;
  end

endmodule
