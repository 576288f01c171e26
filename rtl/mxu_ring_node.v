// ============================================================================
// mxu_ring_node.v   Register ring node with its clock-domain crossings
// ============================================================================

module mxu_ring_node (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire       ring_in_valid,
  input  wire [7:0] ring_in_data,
  output wire       ring_out_valid,
  output wire [7:0] ring_out_data,
  input  wire       error_opcode,
  input  wire       error_blocks,
  input  wire       busy,
  input  wire       tile_done,
  input  wire       result_nan,
  input  wire       result_infinity,
  input  wire       result_large
);

  // --------------------------------------------------------------------------
  // Packet and register constants
  // --------------------------------------------------------------------------

  localparam [6:0] REQUEST_HEADER       = 7'b1000000;
  localparam [7:0] RESPONSE_FLAG        = 8'h40;

  localparam [7:0] ADDRESS_SCRATCH      = 8'h02;
  localparam [7:0] ADDRESS_CORE_SCRATCH = 8'h13;
  localparam [7:0] ADDRESS_NONFINITE    = 8'h14;
  localparam [7:0] ID_VALUE             = 8'h4D;
  localparam [7:0] REVISION_VALUE       = 8'h03;

  localparam [2:0] STATUS_DONE          = 3'd0;
  localparam [2:0] STATUS_CORE_RESET    = 3'd1;
  localparam [2:0] STATUS_UNMAPPED      = 3'd2;
  localparam [2:0] STATUS_READ_ONLY     = 3'd3;
  localparam [2:0] STATUS_TIMEOUT       = 3'd4;

  integer stage;

  // --------------------------------------------------------------------------
  // Crossing synchronizers
  // --------------------------------------------------------------------------

  reg         ring_up;
  reg         ring_stopped;
  reg         ring_cleared;
  reg         request_toggle;

  reg         core_up;
  reg         core_stopped;
  reg         core_cleared;
  reg         ack_toggle;
  reg  [7:0]  core_read_hold;

  wire        ring_up_sync;
  wire        ring_stopped_sync;
  wire        ring_cleared_sync;
  wire        request_sync;

  wire        core_up_sync;
  wire        core_stopped_sync;
  wire        core_cleared_sync;
  wire        ack_sync;

  mxu_sync u_sync_ring_up (
    .clk      (clk),
    .data_in  (ring_up),
    .data_out (ring_up_sync)
  );

  mxu_sync u_sync_ring_stopped (
    .clk      (clk),
    .data_in  (ring_stopped),
    .data_out (ring_stopped_sync)
  );

  mxu_sync u_sync_ring_cleared (
    .clk      (clk),
    .data_in  (ring_cleared),
    .data_out (ring_cleared_sync)
  );

  mxu_sync u_sync_request (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  mxu_sync u_sync_core_up (
    .clk      (ring_clk),
    .data_in  (core_up),
    .data_out (core_up_sync)
  );

  mxu_sync u_sync_core_stopped (
    .clk      (ring_clk),
    .data_in  (core_stopped),
    .data_out (core_stopped_sync)
  );

  mxu_sync u_sync_core_cleared (
    .clk      (ring_clk),
    .data_in  (core_cleared),
    .data_out (core_cleared_sync)
  );

  mxu_sync u_sync_ack (
    .clk      (ring_clk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Ring side: handshake reset
  // --------------------------------------------------------------------------

  // The handshake of each side runs only while both domains are up. A side
  // that stops clears its toggles only once the other side has stopped too,
  // so that the change is never taken for a request or an answer. It comes
  // up again only when both sides have cleared, which rules out a replay.
  // The far side's up flag takes one more register, so that its toggle,
  // cleared before the flag rose, is already visible when the flag is seen.

  reg         core_up_delayed;

  wire ring_run   = ring_rst_n & ring_up & core_up_delayed;
  wire ring_clear = ~ring_run & core_stopped_sync;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_up         <= 1'b0;
      core_up_delayed <= 1'b0;
    end else begin
      ring_up         <= ring_up | (ring_cleared & core_cleared_sync);
      core_up_delayed <= core_up_sync;
    end
  end

  // Both flags follow the run state during reset rather than a constant
  always @(posedge ring_clk) begin
    ring_stopped <= ~ring_run;
    ring_cleared <= ring_clear;
  end

  // --------------------------------------------------------------------------
  // Ring side: input gate and run position
  // --------------------------------------------------------------------------

  // After a ring reset the input opens only behind an idle cycle. The idle
  // flag follows the input during reset, so that a packet starting in the
  // first cycle after the release is taken when the cycle before was idle.

  reg         link_idle_seen;
  reg  [2:0]  run_count;

  wire input_accept = ring_in_valid & link_idle_seen;
  wire sixth_byte   = input_accept & (run_count == 3'd5);

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      link_idle_seen <= ~ring_in_valid;
      run_count      <= 3'd0;
    end else begin
      link_idle_seen <= link_idle_seen | ~ring_in_valid;
      if (!input_accept)
        run_count <= 3'd0;
      else if (run_count != 3'd7)
        run_count <= run_count + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: packet decode
  // --------------------------------------------------------------------------

  // In the cycle of the sixth byte, stages 4 to 0 hold bytes 0 to 4
  reg  [7:0]  line_data [0:7];
  reg  [7:0]  line_valid;

  wire [7:0] packet_header   = line_data[4];
  wire [7:0] packet_hop_low  = line_data[3];
  wire [7:0] packet_hop_high = line_data[2];
  wire [7:0] packet_address  = line_data[1];
  wire [7:0] packet_data     = line_data[0];

  wire is_request   = (packet_header[7:1] == REQUEST_HEADER);
  wire is_write     = packet_header[0];
  wire hop_low_zero = (packet_hop_low == 8'h00);
  wire hop_zero     = hop_low_zero & (packet_hop_high == 8'h00);

  wire forward_request = sixth_byte & is_request & ~hop_zero;
  wire serve_request   = sixth_byte & is_request & hop_zero;

  wire [7:0] hop_low_next  = packet_hop_low - 8'd1;
  wire [7:0] hop_high_next = packet_hop_high - {7'd0, hop_low_zero};

  // Address map
  wire address_ring     = (packet_address[7:2] == 6'b000000) & (packet_address[1:0] != 2'b11);
  wire address_core     = (packet_address[7:2] == 6'b000100) | (packet_address == ADDRESS_NONFINITE);
  wire address_writable = (packet_address == ADDRESS_SCRATCH) | (packet_address == ADDRESS_CORE_SCRATCH) |
                          (packet_address == ADDRESS_NONFINITE);

  reg  [7:0]  scratch;
  reg  [7:0]  ring_read_data;

  always @(*) begin
    case (packet_address[1:0])
      2'd0:    ring_read_data = ID_VALUE;
      2'd1:    ring_read_data = REVISION_VALUE;
      default: ring_read_data = scratch;
    endcase
  end

  // --------------------------------------------------------------------------
  // Ring side: service decision
  // --------------------------------------------------------------------------

  reg         ack_seen;
  reg  [2:0]  decided_status;

  wire handshake_busy = (request_toggle != ack_seen);

  always @(*) begin
    if (!address_ring && !address_core)
      decided_status = STATUS_UNMAPPED;
    else if (is_write && !address_writable)
      decided_status = STATUS_READ_ONLY;
    else if (address_core && !ring_run)
      decided_status = STATUS_CORE_RESET;
    else if (address_core && handshake_busy)
      decided_status = STATUS_TIMEOUT;
    else
      decided_status = STATUS_DONE;
  end

  wire launch        = serve_request & address_core & (decided_status == STATUS_DONE);
  wire write_scratch = serve_request & is_write & (packet_address == ADDRESS_SCRATCH);

  wire [7:0] decided_data = is_write ? packet_data :
                            (address_ring && decided_status == STATUS_DONE) ? ring_read_data :
                            8'h00;

  // --------------------------------------------------------------------------
  // Ring side: request and answer
  // --------------------------------------------------------------------------

  reg  [2:0]  request_index;
  reg         request_write;
  reg  [7:0]  request_data;
  reg  [7:0]  core_read_capture;

  wire ack_event = ring_run & (ack_sync != ack_seen);

  // The held request fields load only with the toggle and stay stable until
  // the answer is back. They carry no reset, because the ring reset would
  // change them while the core may still sample them.
  always @(posedge ring_clk) begin
    if (launch) begin
      request_index <= packet_address[2:0];
      request_write <= is_write;
      request_data  <= packet_data;
    end
  end

  // Qualified by the synchronized acknowledge toggle
  always @(posedge ring_clk) begin
    if (ack_event)
      core_read_capture <= core_read_hold;
  end

  always @(posedge ring_clk) begin
    if (ring_clear) begin
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
    end else begin
      if (launch)
        request_toggle <= ~request_toggle;
      if (ack_event)
        ack_seen <= ack_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: response slots
  // --------------------------------------------------------------------------

  // The data byte of a served packet reaches the output register 6 edges
  // after the decision and the status byte 7 edges after it.

  reg  [2:0]  response_count;
  reg         response_wait;
  reg         response_from_core;
  reg         response_write;
  reg  [7:0]  response_data;
  reg  [2:0]  response_status;

  wire data_slot   = (response_count == 3'd2);
  wire status_slot = (response_count == 3'd1);

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_count     <= 3'd0;
      response_wait      <= 1'b0;
      response_from_core <= 1'b0;
      response_write     <= 1'b0;
      response_data      <= 8'h00;
      response_status    <= 3'd0;
    end else if (serve_request) begin
      response_count     <= 3'd7;
      response_wait      <= launch;
      response_from_core <= 1'b0;
      response_write     <= is_write;
      response_data      <= decided_data;
      response_status    <= decided_status;
    end else begin
      if (response_count != 3'd0)
        response_count <= response_count - 3'd1;
      if (response_wait && data_slot) begin
        response_wait   <= 1'b0;
        response_status <= STATUS_TIMEOUT;
      end else if (response_wait && ack_event) begin
        response_wait      <= 1'b0;
        response_from_core <= ~response_write;
      end
    end
  end

  wire [7:0] slot_data = response_from_core ? core_read_capture : response_data;

  // --------------------------------------------------------------------------
  // Ring side: delay line and ring registers
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      line_valid <= 8'h00;
      for (stage = 0; stage < 8; stage = stage + 1)
        line_data[stage] <= 8'h00;
    end else begin
      line_valid   <= {line_valid[6:0], input_accept};
      line_data[0] <= ring_in_data;
      line_data[1] <= line_data[0];
      line_data[2] <= line_data[1];
      line_data[3] <= forward_request ? hop_high_next : line_data[2];
      line_data[4] <= forward_request ? hop_low_next : line_data[3];
      line_data[5] <= serve_request ? (line_data[4] | RESPONSE_FLAG) : line_data[4];
      line_data[6] <= line_data[5];
      if (data_slot)
        line_data[7] <= slot_data;
      else if (status_slot)
        line_data[7] <= {5'd0, response_status};
      else
        line_data[7] <= line_data[6];
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      scratch <= 8'h00;
    else if (write_scratch)
      scratch <= packet_data;
  end

  // Reset gating is the only logic behind the output register
  assign ring_out_valid = line_valid[7] & ring_rst_n;
  assign ring_out_data  = line_data[7];

  // --------------------------------------------------------------------------
  // Core side: handshake reset
  // --------------------------------------------------------------------------

  reg         ring_up_delayed;

  wire core_run   = rst_n & core_up & ring_up_delayed;
  wire core_clear = ~core_run & ring_stopped_sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_up         <= 1'b0;
      ring_up_delayed <= 1'b0;
    end else begin
      core_up         <= core_up | (core_cleared & ring_cleared_sync);
      ring_up_delayed <= ring_up_sync;
    end
  end

  always @(posedge clk) begin
    core_stopped <= ~core_run;
    core_cleared <= core_clear;
  end

  // --------------------------------------------------------------------------
  // Core side: request capture and access
  // --------------------------------------------------------------------------

  reg         request_seen;
  reg         command_valid;
  reg  [2:0]  command_index;
  reg         command_write;
  reg  [7:0]  command_data;
  reg  [7:0]  core_read_data;

  reg         error_opcode_q;
  reg         error_blocks_q;
  reg         busy_q;
  reg  [7:0]  tiles_done_count;
  reg  [7:0]  core_scratch;
  reg  [2:0]  nonfinite;

  wire request_event = core_run & (request_sync != request_seen);

  // Qualified by the synchronized request toggle
  always @(posedge clk) begin
    if (request_event) begin
      command_index <= request_index;
      command_write <= request_write;
      command_data  <= request_data;
    end
  end

  always @(*) begin
    case (command_index)
      3'd0:    core_read_data = {6'd0, busy_q, error_opcode_q | error_blocks_q};
      3'd1:    core_read_data = {6'd0, error_blocks_q, error_opcode_q};
      3'd2:    core_read_data = tiles_done_count;
      3'd3:    core_read_data = core_scratch;
      default: core_read_data = {5'd0, nonfinite};
    endcase
  end

  // The answer data stays in core_read_hold until the next request
  always @(posedge clk) begin
    if (core_clear) begin
      request_seen   <= 1'b0;
      command_valid  <= 1'b0;
      ack_toggle     <= 1'b0;
      core_read_hold <= 8'h00;
    end else if (core_run) begin
      command_valid <= request_event;
      if (request_event)
        request_seen <= request_sync;
      if (command_valid) begin
        ack_toggle     <= ~ack_toggle;
        core_read_hold <= core_read_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      error_opcode_q   <= 1'b0;
      error_blocks_q   <= 1'b0;
      busy_q           <= 1'b0;
      tiles_done_count <= 8'h00;
      core_scratch     <= 8'h00;
    end else begin
      error_opcode_q <= error_opcode;
      error_blocks_q <= error_blocks;
      busy_q         <= busy;
      if (tile_done)
        tiles_done_count <= tiles_done_count + 8'd1;
      if (core_run && command_valid && command_write && command_index == 3'd3)
        core_scratch <= command_data;
    end
  end

  // --------------------------------------------------------------------------
  // Non-finite and near-overflow result flags
  // --------------------------------------------------------------------------

  // Write one to clear. A result beat in the cycle of the clear sets its flag
  // again, so that no event is lost.
  wire       clear_nonfinite = core_run & command_valid & command_write & (command_index == 3'd4);
  wire [2:0] clear_mask      = {3{clear_nonfinite}} & command_data[2:0];

  always @(posedge clk) begin
    if (!rst_n)
      nonfinite <= 3'b000;
    else
      nonfinite <= (nonfinite & ~clear_mask) | {result_large, result_infinity, result_nan};
  end

endmodule
