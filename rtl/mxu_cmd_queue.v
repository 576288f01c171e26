// ============================================================================
// mxu_cmd_queue.v    Command intake, checks and queue
// ============================================================================

module mxu_cmd_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [63:0] cmd_data,

  input  wire        tile_started,
  output wire [19:0] queue_blocks,
  output reg  [2:0]  queue_write_pointer,
  output wire        intake_pending,
  output wire        intake_stop,

  output reg         error_opcode,
  output reg         error_blocks
);

  // --------------------------------------------------------------------------
  // Strip reset release
  // --------------------------------------------------------------------------

  reg release_early;
  reg release_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_early <= 1'b0;
      release_done  <= 1'b0;
    end else begin
      release_early <= 1'b1;
      release_done  <= release_early;
    end
  end

  // --------------------------------------------------------------------------
  // Port register and skid entry
  // --------------------------------------------------------------------------

  reg        ready_reg;
  reg        port_valid;
  reg        port_fresh;
  reg [12:0] port_command;
  reg        skid_valid;
  reg [12:0] skid_command;

  assign cmd_ready = ready_reg & rst_n & release_done;

  wire accept = cmd_valid & cmd_ready;

  wire        head_valid   = skid_valid | port_valid;
  wire [12:0] head_command = skid_valid ? skid_command : port_command;
  wire [4:0]  head_blocks  = head_command[12:8];
  wire        head_bad     = (head_command[7:0] != 8'h01) | (head_blocks == 5'd0) | (head_blocks > 5'd16);

  // --------------------------------------------------------------------------
  // Checks on the command accepted last cycle
  // --------------------------------------------------------------------------

  wire [4:0] fresh_blocks     = port_command[12:8];
  wire       fresh_bad_opcode = port_fresh & (port_command[7:0] != 8'h01);
  wire       fresh_bad_blocks = port_fresh & ((fresh_blocks == 5'd0) | (fresh_blocks > 5'd16));
  wire       error_detect     = fresh_bad_opcode | fresh_bad_blocks;

  reg error_hold;

  assign intake_stop = error_detect | error_hold;

  // --------------------------------------------------------------------------
  // Queue of four block counts
  // --------------------------------------------------------------------------

  reg [4:0] entry0;
  reg [4:0] entry1;
  reg [4:0] entry2;
  reg [4:0] entry3;
  reg [2:0] queue_free_pointer;

  wire [2:0] queue_count = queue_write_pointer - queue_free_pointer;
  wire       queue_room  = ~queue_count[2];
  wire       head_pop    = head_valid & (head_bad | queue_room);
  wire       head_push   = head_valid & ~head_bad & queue_room;
  wire       head_drop   = head_valid & head_bad;

  assign queue_blocks   = {entry3, entry2, entry1, entry0};
  assign intake_pending = head_valid;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // The queue and the skid entries together hold four commands, so that
  // cmd_ready is low exactly while four are held.
  wire [1:0] skid_count  = {1'b0, port_valid} + {1'b0, skid_valid};
  wire [1:0] skid_after  = skid_count - {1'b0, head_pop};
  wire [3:0] total_after = {2'b00, skid_count} + {1'b0, queue_count} - {3'b000, head_drop} - {3'b000, tile_started};

  wire ready_if_accept = (skid_after == 2'd0) & (total_after <= 4'd2);
  wire ready_if_idle   = (skid_after <= 2'd1) & (total_after <= 4'd3);
  wire ready_next      = (accept ? ready_if_accept : ready_if_idle) & ~intake_stop & release_done;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_reg           <= 1'b0;
      port_valid          <= 1'b0;
      port_fresh          <= 1'b0;
      port_command        <= 13'd0;
      skid_valid          <= 1'b0;
      skid_command        <= 13'd0;
      error_hold          <= 1'b0;
      error_opcode        <= 1'b0;
      error_blocks        <= 1'b0;
      entry0              <= 5'd0;
      entry1              <= 5'd0;
      entry2              <= 5'd0;
      entry3              <= 5'd0;
      queue_write_pointer <= 3'd0;
      queue_free_pointer  <= 3'd0;
    end else begin
      ready_reg  <= ready_next;
      port_valid <= accept | (port_valid & skid_valid & ~head_pop);
      port_fresh <= accept;

      if (cmd_ready)
        port_command <= cmd_data[12:0];

      if (skid_valid)
        skid_valid <= ~head_pop | port_valid;
      else
        skid_valid <= port_valid & ~head_pop;

      if (~skid_valid | head_pop)
        skid_command <= port_command;

      error_hold   <= error_hold | error_detect;
      error_opcode <= error_opcode | fresh_bad_opcode;
      error_blocks <= error_blocks | fresh_bad_blocks;

      if (head_push) begin
        case (queue_write_pointer[1:0])
          2'd0:    entry0 <= head_blocks;
          2'd1:    entry1 <= head_blocks;
          2'd2:    entry2 <= head_blocks;
          default: entry3 <= head_blocks;
        endcase
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end

      if (tile_started)
        queue_free_pointer <= queue_free_pointer + 3'd1;
    end
  end

endmodule
