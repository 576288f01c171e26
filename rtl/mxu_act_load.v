// ============================================================================
// mxu_act_load.v     Activation intake and activation SRAM writes
// ============================================================================

module mxu_act_load (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         act_valid,
  output wire         act_ready,
  input  wire [127:0] act_data,

  input  wire         intake_stop,
  input  wire [19:0]  queue_blocks,
  input  wire [2:0]   queue_write_pointer,
  input  wire [1:0]   bank_free,
  output reg          tile_loaded,
  output reg          tile_loaded_bank,

  output reg  [1:0]   act_write_enable,
  output reg  [7:0]   act_write_address,
  output reg  [63:0]  act_write_data,
  output reg  [1:0]   scale_write_enable,
  output reg  [4:0]   scale_write_address,
  output reg  [31:0]  scale_write_data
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

  reg         ready_reg;
  reg         port_valid;
  reg [127:0] port_data;
  reg         port_first;
  reg         port_scale;
  reg         port_bank;
  reg         skid_valid;
  reg [127:0] skid_data;
  reg         skid_first;
  reg         skid_scale;
  reg         skid_bank;

  assign act_ready = ready_reg & rst_n & release_done;

  wire accept = act_valid & act_ready;

  wire         head_valid = skid_valid | port_valid;
  wire [127:0] head_data  = skid_valid ? skid_data  : port_data;
  wire         head_first = skid_valid ? skid_first : port_first;
  wire         head_scale = skid_valid ? skid_scale : port_scale;
  wire         head_bank  = skid_valid ? skid_bank  : port_bank;

  // --------------------------------------------------------------------------
  // Intake count
  // --------------------------------------------------------------------------

  reg       intake_busy;
  reg       intake_bank;
  reg [2:0] intake_pointer;
  reg [2:0] scale_left;
  reg [7:0] data_left;
  reg [1:0] bank_owned;

  wire [4:0] intake_blocks = queue_blocks[5*intake_pointer[1:0] +: 5];
  wire [4:0] blocks_round  = intake_blocks + 5'd3;
  wire [2:0] scale_beats   = blocks_round[4:2];
  wire [7:0] data_beats    = {intake_blocks, 3'b000};

  wire [2:0] pending      = queue_write_pointer - intake_pointer;
  wire       command_here = pending != 3'd0;
  wire       command_next = pending[2] | pending[1];

  wire last_beat  = intake_busy & (scale_left == 3'd0) & (data_left == 8'd1);
  wire beat_first = ~intake_busy;
  wire beat_scale = ~intake_busy | (scale_left != 3'd0);

  wire this_tile_open = command_here & ~bank_owned[intake_bank];
  wire next_tile_open = command_next & ~bank_owned[~intake_bank];

  // --------------------------------------------------------------------------
  // SRAM writes, four scale or two data words a beat
  // --------------------------------------------------------------------------

  reg [1:0] step;
  reg [3:0] scale_index;
  reg [7:0] data_index;

  wire head_done = head_valid & (head_scale ? (step == 2'd3) : step[0]);
  wire head_pop  = head_done;
  wire restart   = head_valid & head_first & (step == 2'd0);

  wire [3:0] scale_address_now = restart ? 4'd0 : scale_index;
  wire [1:0] bank_select       = head_bank ? 2'b10 : 2'b01;

  reg [31:0] scale_word;

  always @(*) begin
    case (step)
      2'd0:    scale_word = head_data[31:0];
      2'd1:    scale_word = head_data[63:32];
      2'd2:    scale_word = head_data[95:64];
      default: scale_word = head_data[127:96];
    endcase
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  wire [1:0] skid_count = {1'b0, port_valid} + {1'b0, skid_valid};
  wire [1:0] skid_after = skid_count - {1'b0, head_pop};

  // A beat may arrive next cycle only if its tile's command is queued and
  // its bank is free, so that no beat is taken ahead of its command.
  wire ready_if_accept = (skid_after == 2'd0) & (~last_beat | next_tile_open);
  wire ready_if_idle   = (skid_after <= 2'd1) & (intake_busy | this_tile_open);
  wire ready_next      = (accept ? ready_if_accept : ready_if_idle) & ~intake_stop & release_done;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_reg          <= 1'b0;
      port_valid         <= 1'b0;
      port_first         <= 1'b0;
      port_scale         <= 1'b0;
      port_bank          <= 1'b0;
      skid_valid         <= 1'b0;
      skid_first         <= 1'b0;
      skid_scale         <= 1'b0;
      skid_bank          <= 1'b0;
      intake_busy        <= 1'b0;
      intake_bank        <= 1'b0;
      intake_pointer     <= 3'd0;
      scale_left         <= 3'd0;
      data_left          <= 8'd0;
      bank_owned         <= 2'b00;
      tile_loaded        <= 1'b0;
      tile_loaded_bank   <= 1'b0;
      step               <= 2'd0;
      scale_index        <= 4'd0;
      data_index         <= 8'd0;
      act_write_enable   <= 2'b00;
      scale_write_enable <= 2'b00;
    end else begin
      ready_reg  <= ready_next;
      port_valid <= accept | (port_valid & skid_valid & ~head_pop);

      if (act_ready) begin
        port_first <= beat_first;
        port_scale <= beat_scale;
        port_bank  <= intake_bank;
      end

      if (skid_valid)
        skid_valid <= ~head_pop | port_valid;
      else
        skid_valid <= port_valid & ~head_pop;

      if (~skid_valid | head_pop) begin
        skid_first <= port_first;
        skid_scale <= port_scale;
        skid_bank  <= port_bank;
      end

      // intake
      if (accept) begin
        if (~intake_busy) begin
          intake_busy <= 1'b1;
          scale_left  <= scale_beats - 3'd1;
          data_left   <= data_beats;
        end else if (scale_left != 3'd0) begin
          scale_left <= scale_left - 3'd1;
        end else begin
          data_left <= data_left - 8'd1;
          if (data_left == 8'd1) begin
            intake_busy    <= 1'b0;
            intake_bank    <= ~intake_bank;
            intake_pointer <= intake_pointer + 3'd1;
          end
        end
      end

      if (accept & beat_first)
        bank_owned <= (bank_owned | (intake_bank ? 2'b10 : 2'b01)) & ~bank_free;
      else
        bank_owned <= bank_owned & ~bank_free;

      tile_loaded      <= accept & last_beat;
      tile_loaded_bank <= intake_bank;

      // writes
      if (head_valid & ~head_done)
        step <= step + 2'd1;
      else
        step <= 2'd0;

      if (head_valid & head_scale)
        scale_index <= scale_address_now + 4'd1;

      if (restart)
        data_index <= 8'd0;
      else if (head_valid & ~head_scale)
        data_index <= data_index + 8'd1;

      scale_write_enable <= (head_valid & head_scale) ? bank_select : 2'b00;
      act_write_enable   <= (head_valid & ~head_scale) ? bank_select : 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (act_ready)
      port_data <= act_data;

    if (~skid_valid | head_pop)
      skid_data <= port_data;

    scale_write_address <= {1'b0, scale_address_now};
    scale_write_data    <= scale_word;
    act_write_address   <= data_index;
    act_write_data      <= step[0] ? head_data[127:64] : head_data[63:0];
  end

endmodule
