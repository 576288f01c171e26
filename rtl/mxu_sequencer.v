// ============================================================================
// mxu_sequencer.v    Tile start, strip start and drain schedule
// ============================================================================

module mxu_sequencer (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [19:0] queue_blocks,
  input  wire [2:0]  queue_write_pointer,
  input  wire        intake_pending,
  output reg         tile_started,

  input  wire        act_tile_loaded,
  input  wire        act_tile_loaded_bank,
  input  wire        wgt_tile_loaded,
  input  wire        wgt_tile_loaded_bank,
  output reg  [1:0]  act_bank_free,
  output reg  [1:0]  wgt_bank_free,

  output reg         read_start,
  output reg         read_bank,
  output reg  [4:0]  read_blocks,

  output reg  [3:0]  seq_start,
  output reg         seq_bank,
  output reg  [4:0]  seq_blocks,
  output reg         seq_drain,

  input  wire        tile_done,
  output reg         status_busy,
  output reg         status_tile_done
);

  // --------------------------------------------------------------------------
  // Schedule constants
  // --------------------------------------------------------------------------

  // A bank settles four cycles after its loaded pulse, which puts the first
  // activation read eight cycles after the last accepted beat. The other
  // times count from the last activation read of a tile. The weight bank is
  // freed eight cycles later, behind the last weight read of u_strip3, and
  // the drain starts 27 cycles later, when the shadows of u_strip3 are full.
  localparam [2:0] SETTLE_CYCLES   = 3'd4;
  localparam [4:0] WEIGHT_FREE_AT  = 5'd7;
  localparam [4:0] DRAIN_FIRST_AT  = 5'd26;
  localparam [4:0] DRAIN_LAST_AT   = 5'd29;

  // --------------------------------------------------------------------------
  // Bank states
  // --------------------------------------------------------------------------

  reg [1:0] act_loaded;
  reg [1:0] wgt_loaded;
  reg [2:0] settle0;
  reg [2:0] settle1;

  reg       tile_parity;
  reg [2:0] tile_pointer;

  wire [4:0] tile_blocks  = queue_blocks[5*tile_pointer[1:0] +: 5];
  wire [3:0] blocks_less  = tile_blocks[3:0] - 4'd1;
  wire       settled      = tile_parity ? (settle1 == 3'd0) : (settle0 == 3'd0);
  wire       loads_ready  = act_loaded[tile_parity] & wgt_loaded[tile_parity] & settled;

  // --------------------------------------------------------------------------
  // Compute schedule
  // --------------------------------------------------------------------------

  reg [8:0] interval;
  reg       running;
  reg [4:0] slots_used;

  wire slot_free = ~slots_used[4];
  wire start_now = loads_ready & (interval == 9'd0) & slot_free;
  wire last_read = running & (interval == 9'd0);

  wire [1:0] start_bank     = start_now ? (tile_parity ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] act_loaded_set = act_tile_loaded ? (act_tile_loaded_bank ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] wgt_loaded_set = wgt_tile_loaded ? (wgt_tile_loaded_bank ? 2'b10 : 2'b01) : 2'b00;

  // --------------------------------------------------------------------------
  // Post-compute schedule
  // --------------------------------------------------------------------------

  reg       post_active;
  reg [4:0] post_count;
  reg       post_bank;
  reg [5:0] start_pipe;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      act_loaded       <= 2'b00;
      wgt_loaded       <= 2'b00;
      settle0          <= 3'd0;
      settle1          <= 3'd0;
      tile_parity      <= 1'b0;
      tile_pointer     <= 3'd0;
      tile_started     <= 1'b0;
      interval         <= 9'd0;
      running          <= 1'b0;
      slots_used       <= 5'd0;
      post_active      <= 1'b0;
      post_count       <= 5'd0;
      post_bank        <= 1'b0;
      start_pipe       <= 6'd0;
      act_bank_free    <= 2'b00;
      wgt_bank_free    <= 2'b00;
      read_start       <= 1'b0;
      read_bank        <= 1'b0;
      read_blocks      <= 5'd0;
      seq_start        <= 4'd0;
      seq_bank         <= 1'b0;
      seq_blocks       <= 5'd0;
      seq_drain        <= 1'b0;
      status_busy      <= 1'b0;
      status_tile_done <= 1'b0;
    end else begin
      // loaded banks
      act_loaded <= (act_loaded & ~start_bank) | act_loaded_set;
      wgt_loaded <= (wgt_loaded & ~start_bank) | wgt_loaded_set;

      if ((act_tile_loaded & ~act_tile_loaded_bank) | (wgt_tile_loaded & ~wgt_tile_loaded_bank))
        settle0 <= SETTLE_CYCLES;
      else if (settle0 != 3'd0)
        settle0 <= settle0 - 3'd1;

      if ((act_tile_loaded & act_tile_loaded_bank) | (wgt_tile_loaded & wgt_tile_loaded_bank))
        settle1 <= SETTLE_CYCLES;
      else if (settle1 != 3'd0)
        settle1 <= settle1 - 3'd1;

      // tile start
      tile_started <= start_now;

      if (start_now) begin
        tile_parity  <= ~tile_parity;
        tile_pointer <= tile_pointer + 3'd1;
        interval     <= {blocks_less, 5'b11111};
      end else if (interval != 9'd0) begin
        interval <= interval - 9'd1;
      end

      running <= start_now | (running & ~last_read);

      if (start_now & ~tile_done)
        slots_used <= slots_used + 5'd1;
      else if (~start_now & tile_done)
        slots_used <= slots_used - 5'd1;

      // strip starts, two cycles apart
      start_pipe   <= {start_pipe[4:0], start_now};
      seq_start[0] <= start_now;
      seq_start[1] <= start_pipe[1];
      seq_start[2] <= start_pipe[3];
      seq_start[3] <= start_pipe[5];
      read_start   <= start_now;

      if (start_now) begin
        seq_bank    <= tile_parity;
        seq_blocks  <= tile_blocks;
        read_bank   <= tile_parity;
        read_blocks <= tile_blocks;
      end

      // bank release and drain
      if (last_read) begin
        post_active <= 1'b1;
        post_count  <= 5'd1;
        post_bank   <= seq_bank;
      end else if (post_active) begin
        post_count <= post_count + 5'd1;
        if (post_count == DRAIN_LAST_AT)
          post_active <= 1'b0;
      end

      act_bank_free <= last_read ? (seq_bank ? 2'b10 : 2'b01) : 2'b00;
      wgt_bank_free <= (post_active & (post_count == WEIGHT_FREE_AT)) ? (post_bank ? 2'b10 : 2'b01) : 2'b00;
      seq_drain     <= post_active & (post_count >= DRAIN_FIRST_AT);

      // status
      status_busy      <= intake_pending | (queue_write_pointer != tile_pointer) | (slots_used != 5'd0);
      status_tile_done <= tile_done;
    end
  end

endmodule
