// ============================================================================
// mxu_wgt_dist.v     Weight intake and fan-out to the strips
// ============================================================================

module mxu_wgt_dist (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         wgt_valid,
  output wire         wgt_ready,
  input  wire [127:0] wgt_data,

  input  wire         intake_stop,
  input  wire [19:0]  queue_blocks,
  input  wire [2:0]   queue_write_pointer,
  input  wire [1:0]   bank_free,
  output reg          tile_loaded,
  output reg          tile_loaded_bank,

  output reg          wgt_load_valid,
  output reg          wgt_load_first,
  output reg          wgt_load_scale,
  output reg          wgt_load_bank,
  output reg  [127:0] wgt_load_data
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

  assign wgt_ready = ready_reg & rst_n & release_done;

  wire accept = wgt_valid & wgt_ready;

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
  reg [3:0] scale_left;
  reg [8:0] data_left;
  reg [1:0] bank_owned;

  wire [4:0] intake_blocks = queue_blocks[5*intake_pointer[1:0] +: 5];
  wire [4:0] blocks_round  = intake_blocks + 5'd1;
  wire [3:0] scale_beats   = blocks_round[4:1];
  wire [8:0] data_beats    = {intake_blocks, 4'b0000};

  wire [2:0] pending      = queue_write_pointer - intake_pointer;
  wire       command_here = pending != 3'd0;
  wire       command_next = pending[2] | pending[1];

  wire last_beat  = intake_busy & (scale_left == 4'd0) & (data_left == 9'd1);
  wire beat_first = ~intake_busy;
  wire beat_scale = ~intake_busy | (scale_left != 4'd0);

  wire this_tile_open = command_here & ~bank_owned[intake_bank];
  wire next_tile_open = command_next & ~bank_owned[~intake_bank];

  // --------------------------------------------------------------------------
  // Fan-out
  // --------------------------------------------------------------------------

  // Each strip writes a scale beat as two words, so scale beats leave at
  // most every second cycle. Data beats leave every cycle.
  reg scale_gap;

  wire head_pop = head_valid & ~(head_scale & scale_gap);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  wire [1:0] skid_count = {1'b0, port_valid} + {1'b0, skid_valid};
  wire [1:0] skid_after = skid_count - {1'b0, head_pop};

  wire ready_if_accept = (skid_after == 2'd0) & (~last_beat | next_tile_open);
  wire ready_if_idle   = (skid_after <= 2'd1) & (intake_busy | this_tile_open);
  wire ready_next      = (accept ? ready_if_accept : ready_if_idle) & ~intake_stop & release_done;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_reg        <= 1'b0;
      port_valid       <= 1'b0;
      port_first       <= 1'b0;
      port_scale       <= 1'b0;
      port_bank        <= 1'b0;
      skid_valid       <= 1'b0;
      skid_first       <= 1'b0;
      skid_scale       <= 1'b0;
      skid_bank        <= 1'b0;
      intake_busy      <= 1'b0;
      intake_bank      <= 1'b0;
      intake_pointer   <= 3'd0;
      scale_left       <= 4'd0;
      data_left        <= 9'd0;
      bank_owned       <= 2'b00;
      tile_loaded      <= 1'b0;
      tile_loaded_bank <= 1'b0;
      scale_gap        <= 1'b0;
      wgt_load_valid   <= 1'b0;
      wgt_load_first   <= 1'b0;
      wgt_load_scale   <= 1'b0;
      wgt_load_bank    <= 1'b0;
    end else begin
      ready_reg  <= ready_next;
      port_valid <= accept | (port_valid & skid_valid & ~head_pop);

      if (wgt_ready) begin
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
          scale_left  <= scale_beats - 4'd1;
          data_left   <= data_beats;
        end else if (scale_left != 4'd0) begin
          scale_left <= scale_left - 4'd1;
        end else begin
          data_left <= data_left - 9'd1;
          if (data_left == 9'd1) begin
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

      // fan-out
      scale_gap      <= head_pop & head_scale;
      wgt_load_valid <= head_pop;
      wgt_load_first <= head_pop & head_first;
      wgt_load_scale <= head_pop & head_scale;
      wgt_load_bank  <= head_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  integer strip;

  always @(posedge clk) begin
    if (wgt_ready)
      port_data <= wgt_data;

    if (~skid_valid | head_pop)
      skid_data <= port_data;

    // Each strip takes rows 2d and 2d+1, or blocks 2s and 2s+1, of its columns
    if (head_pop) begin
      for (strip = 0; strip < 4; strip = strip + 1) begin
        wgt_load_data[32*strip +: 16]      <= head_data[16*strip +: 16];
        wgt_load_data[32*strip + 16 +: 16] <= head_data[64 + 16*strip +: 16];
      end
    end
  end

endmodule
