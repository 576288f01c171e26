// ============================================================================
// mxu_row_skew.v     Activation read-out and per-row skew
// ============================================================================

module mxu_row_skew (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        read_start,
  input  wire        read_bank,
  input  wire [4:0]  read_blocks,

  output reg  [1:0]  act_read_enable,
  output reg  [7:0]  act_read_address,
  output reg  [1:0]  scale_read_enable,
  output reg  [4:0]  scale_read_address,
  input  wire [63:0] act_read_data0,
  input  wire [63:0] act_read_data1,
  input  wire [31:0] scale_read_data0,
  input  wire [31:0] scale_read_data1,

  output wire [31:0] act_in_data,
  output wire [31:0] act_in_scale,
  output wire [3:0]  act_in_valid,
  output wire [3:0]  act_in_block_end,
  output wire [3:0]  act_in_tile_end
);

  // --------------------------------------------------------------------------
  // Read requests, one word every second cycle
  // --------------------------------------------------------------------------

  reg       reading;
  reg       read_gap;
  reg       bank;
  reg [7:0] word;
  reg [7:0] last_word;

  wire [3:0] blocks_less     = read_blocks[3:0] - 4'd1;
  wire       issue           = read_start | (reading & ~read_gap);
  wire [7:0] issue_word      = read_start ? 8'd0 : word;
  wire       issue_bank      = read_start ? read_bank : bank;
  wire [7:0] issue_last_word = read_start ? {blocks_less, 4'b1111} : last_word;
  wire       issue_last      = issue_word == issue_last_word;
  wire [1:0] issue_select    = issue_bank ? 2'b10 : 2'b01;

  reg request_valid;
  reg request_bank;
  reg request_scale;
  reg request_block_end;
  reg request_tile_end;

  // --------------------------------------------------------------------------
  // SRAM output and read register
  // --------------------------------------------------------------------------

  reg fetch_valid;
  reg fetch_bank;
  reg fetch_scale;
  reg fetch_block_end;
  reg fetch_tile_end;

  reg        word_valid;
  reg        word_high;
  reg [63:0] word_data;
  reg [31:0] word_scale;
  reg        word_block_end;
  reg        word_tile_end;

  // --------------------------------------------------------------------------
  // Byte select: low K step, then high K step
  // --------------------------------------------------------------------------

  reg        select_valid;
  reg [31:0] select_data;
  reg [31:0] select_scale;
  reg        select_block_end;
  reg        select_tile_end;

  // --------------------------------------------------------------------------
  // Row delays, row r by r cycles
  // --------------------------------------------------------------------------

  // Each row lane holds {tile_end, block_end, valid, scale, data}
  reg [18:0] row1_delay1;
  reg [18:0] row2_delay1;
  reg [18:0] row2_delay2;
  reg [18:0] row3_delay1;
  reg [18:0] row3_delay2;
  reg [18:0] row3_delay3;

  wire [18:0] select_row0 = {select_tile_end, select_block_end, select_valid, select_scale[7:0],   select_data[7:0]};
  wire [18:0] select_row1 = {select_tile_end, select_block_end, select_valid, select_scale[15:8],  select_data[15:8]};
  wire [18:0] select_row2 = {select_tile_end, select_block_end, select_valid, select_scale[23:16], select_data[23:16]};
  wire [18:0] select_row3 = {select_tile_end, select_block_end, select_valid, select_scale[31:24], select_data[31:24]};

  always @(posedge clk) begin
    if (!rst_n) begin
      reading            <= 1'b0;
      read_gap           <= 1'b0;
      bank               <= 1'b0;
      word               <= 8'd0;
      last_word          <= 8'd0;
      act_read_enable    <= 2'b00;
      act_read_address   <= 8'd0;
      scale_read_enable  <= 2'b00;
      scale_read_address <= 5'd0;
      request_valid      <= 1'b0;
      request_bank       <= 1'b0;
      request_scale      <= 1'b0;
      request_block_end  <= 1'b0;
      request_tile_end   <= 1'b0;
      fetch_valid        <= 1'b0;
      fetch_bank         <= 1'b0;
      fetch_scale        <= 1'b0;
      fetch_block_end    <= 1'b0;
      fetch_tile_end     <= 1'b0;
      word_valid         <= 1'b0;
      word_high          <= 1'b0;
      word_data          <= 64'd0;
      word_scale         <= 32'd0;
      word_block_end     <= 1'b0;
      word_tile_end      <= 1'b0;
      select_valid       <= 1'b0;
      select_data        <= 32'd0;
      select_scale       <= 32'd0;
      select_block_end   <= 1'b0;
      select_tile_end    <= 1'b0;
      row1_delay1        <= 19'd0;
      row2_delay1        <= 19'd0;
      row2_delay2        <= 19'd0;
      row3_delay1        <= 19'd0;
      row3_delay2        <= 19'd0;
      row3_delay3        <= 19'd0;
    end else begin
      // requests
      if (issue) begin
        reading   <= ~issue_last;
        read_gap  <= 1'b1;
        word      <= issue_word + 8'd1;
        bank      <= issue_bank;
        last_word <= issue_last_word;
      end else begin
        read_gap <= 1'b0;
      end

      act_read_enable    <= issue ? issue_select : 2'b00;
      act_read_address   <= issue_word;
      scale_read_enable  <= (issue & (issue_word[3:0] == 4'd0)) ? issue_select : 2'b00;
      scale_read_address <= {1'b0, issue_word[7:4]};

      request_valid     <= issue;
      request_bank      <= issue_bank;
      request_scale     <= issue & (issue_word[3:0] == 4'd0);
      request_block_end <= issue_word[3:0] == 4'hf;
      request_tile_end  <= issue_last;

      // SRAM output
      fetch_valid     <= request_valid;
      fetch_bank      <= request_bank;
      fetch_scale     <= request_scale;
      fetch_block_end <= request_block_end;
      fetch_tile_end  <= request_tile_end;

      // read register
      word_valid <= fetch_valid;
      word_high  <= word_valid;

      if (fetch_valid) begin
        word_data      <= fetch_bank ? act_read_data1 : act_read_data0;
        word_block_end <= fetch_block_end;
        word_tile_end  <= fetch_tile_end;
      end

      if (fetch_valid & fetch_scale)
        word_scale <= fetch_bank ? scale_read_data1 : scale_read_data0;

      // byte select
      select_valid     <= word_valid | word_high;
      select_data      <= word_high ? word_data[63:32] : word_data[31:0];
      select_scale     <= word_scale;
      select_block_end <= word_high & word_block_end;
      select_tile_end  <= word_high & word_tile_end;

      // row delays
      row1_delay1 <= select_row1;
      row2_delay1 <= select_row2;
      row2_delay2 <= row2_delay1;
      row3_delay1 <= select_row3;
      row3_delay2 <= row3_delay1;
      row3_delay3 <= row3_delay2;
    end
  end

  assign act_in_data      = {row3_delay3[7:0],   row2_delay2[7:0],   row1_delay1[7:0],   select_row0[7:0]};
  assign act_in_scale     = {row3_delay3[15:8],  row2_delay2[15:8],  row1_delay1[15:8],  select_row0[15:8]};
  assign act_in_valid     = {row3_delay3[16],    row2_delay2[16],    row1_delay1[16],    select_row0[16]};
  assign act_in_block_end = {row3_delay3[17],    row2_delay2[17],    row1_delay1[17],    select_row0[17]};
  assign act_in_tile_end  = {row3_delay3[18],    row2_delay2[18],    row1_delay1[18],    select_row0[18]};

endmodule
