// ============================================================================
// mxu_wgt_bank.v     Weight and weight scale storage of one strip
// ============================================================================

module mxu_wgt_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        wgt_load_valid,
  input  wire        wgt_load_first,
  input  wire        wgt_load_scale,
  input  wire        wgt_load_bank,
  input  wire [31:0] wgt_load_data,

  input  wire        seq_start,
  input  wire        seq_bank,
  input  wire [4:0]  seq_blocks,

  output reg  [7:0]  column0_weight,
  output reg  [7:0]  column0_scale,
  output reg  [7:0]  column1_weight,
  output reg  [7:0]  column1_scale
);

  // ==========================================================================
  // Load beat register
  // ==========================================================================

  reg        load_valid;
  reg        load_first;
  reg        load_scale;
  reg        load_bank;
  reg [31:0] load_data;

  wire       load_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
      load_scale <= 1'b0;
      load_bank  <= 1'b0;
    end else begin
      load_valid <= wgt_load_valid;
      load_first <= wgt_load_first;
      load_scale <= wgt_load_scale;
      load_bank  <= wgt_load_bank;
    end
  end

  mxu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (wgt_load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always @(posedge load_clk)
    load_data <= wgt_load_data;

  // ==========================================================================
  // Beat counters
  // ==========================================================================

  reg  [2:0] scale_count;
  reg  [7:0] data_count;

  // First beat of a tile restarts both counts
  wire [2:0] scale_beat      = load_first ? 3'd0 : scale_count;
  wire [7:0] data_beat       = load_first ? 8'd0 : data_count;

  wire       scale_write_low = load_valid & load_scale;
  wire       data_beat_even  = load_valid & ~load_scale & ~data_beat[0];
  wire       data_write      = load_valid & ~load_scale & data_beat[0];
  wire [6:0] data_address    = data_beat[7:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      scale_count <= 3'd0;
      data_count  <= 8'd0;
    end else if (load_valid) begin
      scale_count <= scale_beat + {2'd0, load_scale};
      data_count  <= data_beat + {7'd0, ~load_scale};
    end
  end

  // ==========================================================================
  // Data word gather
  // ==========================================================================

  reg  [31:0] gather_low;
  wire        gather_clk;

  mxu_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (data_beat_even),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always @(posedge gather_clk)
    gather_low <= load_data;

  // ==========================================================================
  // Second scale word of a beat
  // ==========================================================================

  reg        scale_write_high;
  reg        pending_bank;
  reg [2:0]  pending_beat;
  reg [15:0] pending_scale;

  wire       pending_clk;

  always @(posedge clk) begin
    if (!rst_n)
      scale_write_high <= 1'b0;
    else
      scale_write_high <= scale_write_low;
  end

  mxu_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (scale_write_low),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    pending_bank  <= load_bank;
    pending_beat  <= scale_beat;
    pending_scale <= load_data[31:16];
  end

  // ==========================================================================
  // First block scales of both banks
  // ==========================================================================

  // Block 0 is needed three cycles after the start, when loader writes may
  // hold the scale port, so its scales are copied as they are written.
  reg  [15:0] first_scale0;
  reg  [15:0] first_scale1;

  wire        first_block_write = scale_write_low & (scale_beat == 3'd0);
  wire        first_clk0;
  wire        first_clk1;

  mxu_clock_gate u_first_gate0 (
    .clk         (clk),
    .enable      (first_block_write & ~load_bank),
    .test_enable (scan_en),
    .gated_clk   (first_clk0)
  );

  mxu_clock_gate u_first_gate1 (
    .clk         (clk),
    .enable      (first_block_write & load_bank),
    .test_enable (scan_en),
    .gated_clk   (first_clk1)
  );

  always @(posedge first_clk0)
    first_scale0 <= load_data[15:0];

  always @(posedge first_clk1)
    first_scale1 <= load_data[15:0];

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  reg        read_active;
  reg [1:0]  read_phase;
  reg [6:0]  read_address;
  reg        read_bank;
  reg [3:0]  last_block;

  reg        read_issue_late;
  reg        read_bank_late;
  reg        active_late;
  reg        select_valid;
  reg [1:0]  phase_late;
  reg [1:0]  select_phase;
  reg        block_first_late;
  reg        block_start;
  reg        block_start_late;

  wire       read_issue = read_active & (read_phase == 2'd0);
  wire       read_last  = (read_address == {last_block, 3'b111});
  wire [4:0] seq_last   = seq_blocks - 5'd1;

  // A start may come in the last cycle of the previous tile and wins
  always @(posedge clk) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_phase   <= 2'd0;
      read_address <= 7'd0;
      read_bank    <= 1'b0;
      last_block   <= 4'd0;
    end else if (seq_start) begin
      read_active  <= 1'b1;
      read_phase   <= 2'd0;
      read_address <= 7'd0;
      read_bank    <= seq_bank;
      last_block   <= seq_last[3:0];
    end else begin
      read_phase <= read_phase + 2'd1;
      if (read_active && read_phase == 2'd3) begin
        if (read_last)
          read_active <= 1'b0;
        else
          read_address <= read_address + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Weight SRAMs
  // ==========================================================================

  wire        bank0_write = data_write & ~load_bank;
  wire        bank1_write = data_write & load_bank;
  wire        bank0_read  = read_issue & ~read_bank;
  wire        bank1_read  = read_issue & read_bank;
  wire [63:0] write_word  = {load_data, gather_low};
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  mxu_sram_128x64 u_weight_sram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank0_write | bank0_read),
    .write       (bank0_write),
    .address     (bank0_write ? data_address : read_address),
    .write_data  (write_word),
    .read_data   (bank0_data)
  );

  mxu_sram_128x64 u_weight_sram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank1_write | bank1_read),
    .write       (bank1_write),
    .address     (bank1_write ? data_address : read_address),
    .write_data  (write_word),
    .read_data   (bank1_data)
  );

  // ==========================================================================
  // Scale prefetch
  // ==========================================================================

  reg         scale_next_valid;
  reg         prefetch_read;
  reg  [4:0]  prefetch_block;
  reg  [15:0] scale_next;

  wire        scale_write    = scale_write_low | scale_write_high;
  wire        prefetch_issue = ~scale_write & ~scale_next_valid & ~prefetch_read
                               & (prefetch_block <= {1'b0, last_block});
  wire [15:0] scale_read_data;
  wire        scale_next_clk;

  reg  [5:0]  scale_address;
  reg  [15:0] scale_write_data;

  always @(*) begin
    if (scale_write_low) begin
      scale_address    = {load_bank, 1'b0, scale_beat, 1'b0};
      scale_write_data = load_data[15:0];
    end else if (scale_write_high) begin
      scale_address    = {pending_bank, 1'b0, pending_beat, 1'b1};
      scale_write_data = pending_scale;
    end else begin
      scale_address    = {read_bank, prefetch_block};
      scale_write_data = pending_scale;
    end
  end

  mxu_sram_64x21 u_scale_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (scale_write | prefetch_issue),
    .write       (scale_write),
    .address     (scale_address),
    .write_data  (scale_write_data),
    .read_data   (scale_read_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      scale_next_valid <= 1'b0;
      prefetch_read    <= 1'b0;
      prefetch_block   <= 5'd1;
    end else if (seq_start) begin
      scale_next_valid <= 1'b1;
      prefetch_read    <= 1'b0;
      prefetch_block   <= 5'd1;
    end else begin
      prefetch_read <= prefetch_issue;
      if (prefetch_issue)
        prefetch_block <= prefetch_block + 5'd1;
      if (prefetch_read)
        scale_next_valid <= 1'b1;
      else if (block_start)
        scale_next_valid <= 1'b0;
    end
  end

  mxu_clock_gate u_scale_next_gate (
    .clk         (clk),
    .enable      (seq_start | prefetch_read),
    .test_enable (scan_en),
    .gated_clk   (scale_next_clk)
  );

  always @(posedge scale_next_clk) begin
    if (seq_start)
      scale_next <= seq_bank ? first_scale1 : first_scale0;
    else
      scale_next <= scale_read_data;
  end

  // ==========================================================================
  // Read-out pipeline
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      read_issue_late  <= 1'b0;
      read_bank_late   <= 1'b0;
      active_late      <= 1'b0;
      select_valid     <= 1'b0;
      phase_late       <= 2'd0;
      select_phase     <= 2'd0;
      block_first_late <= 1'b0;
      block_start      <= 1'b0;
      block_start_late <= 1'b0;
    end else begin
      read_issue_late  <= read_issue;
      read_bank_late   <= read_bank;
      active_late      <= read_active;
      select_valid     <= active_late;
      phase_late       <= read_phase;
      select_phase     <= phase_late;
      block_first_late <= read_issue & (read_address[2:0] == 3'd0);
      block_start      <= block_first_late;
      block_start_late <= block_start;
    end
  end

  // Weight word register
  reg  [63:0] weight_word;
  wire        word_clk;

  mxu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_issue_late),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk)
    weight_word <= read_bank_late ? bank1_data : bank0_data;

  // Byte select and column skew
  reg  [7:0] column1_stage;
  wire [7:0] select0 = weight_word[16*select_phase +: 8];
  wire [7:0] select1 = weight_word[16*select_phase + 8 +: 8];

  always @(posedge clk) begin
    column0_weight <= select_valid ? select0 : 8'd0;
    column1_stage  <= select_valid ? select1 : 8'd0;
    column1_weight <= column1_stage;
  end

  // Block scales, the second column one cycle later
  wire column0_scale_clk;
  wire column1_scale_clk;

  mxu_clock_gate u_column0_scale_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (column0_scale_clk)
  );

  mxu_clock_gate u_column1_scale_gate (
    .clk         (clk),
    .enable      (block_start_late),
    .test_enable (scan_en),
    .gated_clk   (column1_scale_clk)
  );

  always @(posedge column0_scale_clk)
    column0_scale <= scale_next[7:0];

  // The holding register is not refilled before the edge after next, so it
  // still holds this block's scales here.
  always @(posedge column1_scale_clk)
    column1_scale <= scale_next[15:8];

endmodule
