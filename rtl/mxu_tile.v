// ============================================================================
// mxu_tile.v         MXINT8 systolic matrix tile, top level
// ============================================================================

module mxu_tile #(
  parameter ROWS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [13:0]  scan_in,
  output wire [13:0]  scan_out,

  input  wire         act_valid,
  output wire         act_ready,
  input  wire [127:0] act_data,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [63:0]  cmd_data,

  input  wire         wgt_valid,
  output wire         wgt_ready,
  input  wire [127:0] wgt_data,

  output wire         res_valid,
  input  wire         res_ready,
  output wire [127:0] res_data,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  wire core_rst_n;
  wire ring_clock;
  wire ring_rst_sync_n;

  mxu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mxu_clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ring_clock)
  );

  mxu_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Chains 0 and 1 are stitched in the layout
  assign scan_out[1:0] = 2'b00;

  // ==========================================================================
  // Command queue
  // ==========================================================================

  wire [19:0] queue_blocks;
  wire [2:0]  queue_write_pointer;
  wire        intake_pending;
  wire        intake_stop;
  wire        tile_started;
  wire        error_opcode;
  wire        error_blocks;

  mxu_cmd_queue u_cmd_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .tile_started        (tile_started),
    .queue_blocks        (queue_blocks),
    .queue_write_pointer (queue_write_pointer),
    .intake_pending      (intake_pending),
    .intake_stop         (intake_stop),
    .error_opcode        (error_opcode),
    .error_blocks        (error_blocks)
  );

  // ==========================================================================
  // Activation load and its SRAMs
  // ==========================================================================

  wire [1:0]  act_bank_free;
  wire        act_tile_loaded;
  wire        act_tile_loaded_bank;
  wire [1:0]  act_write_enable;
  wire [7:0]  act_write_address;
  wire [63:0] act_write_data;
  wire [1:0]  scale_write_enable;
  wire [4:0]  scale_write_address;
  wire [31:0] scale_write_data;

  wire [1:0]  act_read_enable;
  wire [7:0]  act_read_address;
  wire [1:0]  scale_read_enable;
  wire [4:0]  scale_read_address;
  wire [63:0] act_read_data0;
  wire [63:0] act_read_data1;
  wire [31:0] scale_read_data0;
  wire [31:0] scale_read_data1;

  mxu_act_load u_act_load (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .act_valid           (act_valid),
    .act_ready           (act_ready),
    .act_data            (act_data),
    .intake_stop         (intake_stop),
    .queue_blocks        (queue_blocks),
    .queue_write_pointer (queue_write_pointer),
    .bank_free           (act_bank_free),
    .tile_loaded         (act_tile_loaded),
    .tile_loaded_bank    (act_tile_loaded_bank),
    .act_write_enable    (act_write_enable),
    .act_write_address   (act_write_address),
    .act_write_data      (act_write_data),
    .scale_write_enable  (scale_write_enable),
    .scale_write_address (scale_write_address),
    .scale_write_data    (scale_write_data)
  );

  // A bank is never written and read in the same cycle
  mxu_sram_256x64 u_act_sram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (act_write_enable[0] | act_read_enable[0]),
    .write       (act_write_enable[0]),
    .address     (act_write_enable[0] ? act_write_address : act_read_address),
    .write_data  (act_write_data),
    .read_data   (act_read_data0)
  );

  mxu_sram_256x64 u_act_sram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (act_write_enable[1] | act_read_enable[1]),
    .write       (act_write_enable[1]),
    .address     (act_write_enable[1] ? act_write_address : act_read_address),
    .write_data  (act_write_data),
    .read_data   (act_read_data1)
  );

  mxu_sram_32x46 u_scale_sram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (scale_write_enable[0] | scale_read_enable[0]),
    .write       (scale_write_enable[0]),
    .address     (scale_write_enable[0] ? scale_write_address : scale_read_address),
    .write_data  (scale_write_data),
    .read_data   (scale_read_data0)
  );

  mxu_sram_32x46 u_scale_sram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (scale_write_enable[1] | scale_read_enable[1]),
    .write       (scale_write_enable[1]),
    .address     (scale_write_enable[1] ? scale_write_address : scale_read_address),
    .write_data  (scale_write_data),
    .read_data   (scale_read_data1)
  );

  // ==========================================================================
  // Weight distribution
  // ==========================================================================

  wire [1:0]   wgt_bank_free;
  wire         wgt_tile_loaded;
  wire         wgt_tile_loaded_bank;
  wire         wgt_load_valid;
  wire         wgt_load_first;
  wire         wgt_load_scale;
  wire         wgt_load_bank;
  wire [127:0] wgt_load_data;

  mxu_wgt_dist u_wgt_dist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .wgt_valid           (wgt_valid),
    .wgt_ready           (wgt_ready),
    .wgt_data            (wgt_data),
    .intake_stop         (intake_stop),
    .queue_blocks        (queue_blocks),
    .queue_write_pointer (queue_write_pointer),
    .bank_free           (wgt_bank_free),
    .tile_loaded         (wgt_tile_loaded),
    .tile_loaded_bank    (wgt_tile_loaded_bank),
    .wgt_load_valid      (wgt_load_valid),
    .wgt_load_first      (wgt_load_first),
    .wgt_load_scale      (wgt_load_scale),
    .wgt_load_bank       (wgt_load_bank),
    .wgt_load_data       (wgt_load_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  wire       read_start;
  wire       read_bank;
  wire [4:0] read_blocks;
  wire [3:0] seq_start;
  wire       seq_bank;
  wire [4:0] seq_blocks;
  wire       seq_drain;
  wire       tile_done;
  wire       status_busy;
  wire       status_tile_done;
  wire       result_nan;
  wire       result_infinity;
  wire       result_large;

  mxu_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .queue_blocks         (queue_blocks),
    .queue_write_pointer  (queue_write_pointer),
    .intake_pending       (intake_pending),
    .tile_started         (tile_started),
    .act_tile_loaded      (act_tile_loaded),
    .act_tile_loaded_bank (act_tile_loaded_bank),
    .wgt_tile_loaded      (wgt_tile_loaded),
    .wgt_tile_loaded_bank (wgt_tile_loaded_bank),
    .act_bank_free        (act_bank_free),
    .wgt_bank_free        (wgt_bank_free),
    .read_start           (read_start),
    .read_bank            (read_bank),
    .read_blocks          (read_blocks),
    .seq_start            (seq_start),
    .seq_bank             (seq_bank),
    .seq_blocks           (seq_blocks),
    .seq_drain            (seq_drain),
    .tile_done            (tile_done),
    .status_busy          (status_busy),
    .status_tile_done     (status_tile_done)
  );

  // ==========================================================================
  // Row skew
  // ==========================================================================

  wire [8*ROWS-1:0] skew_data;
  wire [8*ROWS-1:0] skew_scale;
  wire [ROWS-1:0]   skew_valid;
  wire [ROWS-1:0]   skew_block_end;
  wire [ROWS-1:0]   skew_tile_end;

  mxu_row_skew u_row_skew (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .read_start         (read_start),
    .read_bank          (read_bank),
    .read_blocks        (read_blocks),
    .act_read_enable    (act_read_enable),
    .act_read_address   (act_read_address),
    .scale_read_enable  (scale_read_enable),
    .scale_read_address (scale_read_address),
    .act_read_data0     (act_read_data0),
    .act_read_data1     (act_read_data1),
    .scale_read_data0   (scale_read_data0),
    .scale_read_data1   (scale_read_data1),
    .act_in_data        (skew_data),
    .act_in_scale       (skew_scale),
    .act_in_valid       (skew_valid),
    .act_in_block_end   (skew_block_end),
    .act_in_tile_end    (skew_tile_end)
  );

  // ==========================================================================
  // Strips, west to east
  // ==========================================================================

  // Activation links between strips, from west to east
  wire [8*ROWS-1:0] link_data1;
  wire [8*ROWS-1:0] link_scale1;
  wire [ROWS-1:0]   link_valid1;
  wire [ROWS-1:0]   link_block_end1;
  wire [ROWS-1:0]   link_tile_end1;
  wire [8*ROWS-1:0] link_data2;
  wire [8*ROWS-1:0] link_scale2;
  wire [ROWS-1:0]   link_valid2;
  wire [ROWS-1:0]   link_block_end2;
  wire [ROWS-1:0]   link_tile_end2;
  wire [8*ROWS-1:0] link_data3;
  wire [8*ROWS-1:0] link_scale3;
  wire [ROWS-1:0]   link_valid3;
  wire [ROWS-1:0]   link_block_end3;
  wire [ROWS-1:0]   link_tile_end3;

  wire [63:0] drain_slice0;
  wire [63:0] drain_slice1;
  wire [63:0] drain_slice2;
  wire [63:0] drain_slice3;

  mxu_strip u_strip0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4:2]),
    .scan_out          (scan_out[4:2]),
    .act_in_data       (skew_data),
    .act_in_scale      (skew_scale),
    .act_in_valid      (skew_valid),
    .act_in_block_end  (skew_block_end),
    .act_in_tile_end   (skew_tile_end),
    .act_out_data      (link_data1),
    .act_out_scale     (link_scale1),
    .act_out_valid     (link_valid1),
    .act_out_block_end (link_block_end1),
    .act_out_tile_end  (link_tile_end1),
    .wgt_load_valid    (wgt_load_valid),
    .wgt_load_first    (wgt_load_first),
    .wgt_load_scale    (wgt_load_scale),
    .wgt_load_bank     (wgt_load_bank),
    .wgt_load_data     (wgt_load_data[31:0]),
    .seq_start         (seq_start[0]),
    .seq_bank          (seq_bank),
    .seq_blocks        (seq_blocks),
    .seq_drain         (seq_drain),
    .drain_data        (drain_slice0)
  );

  mxu_strip u_strip1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:5]),
    .scan_out          (scan_out[7:5]),
    .act_in_data       (link_data1),
    .act_in_scale      (link_scale1),
    .act_in_valid      (link_valid1),
    .act_in_block_end  (link_block_end1),
    .act_in_tile_end   (link_tile_end1),
    .act_out_data      (link_data2),
    .act_out_scale     (link_scale2),
    .act_out_valid     (link_valid2),
    .act_out_block_end (link_block_end2),
    .act_out_tile_end  (link_tile_end2),
    .wgt_load_valid    (wgt_load_valid),
    .wgt_load_first    (wgt_load_first),
    .wgt_load_scale    (wgt_load_scale),
    .wgt_load_bank     (wgt_load_bank),
    .wgt_load_data     (wgt_load_data[63:32]),
    .seq_start         (seq_start[1]),
    .seq_bank          (seq_bank),
    .seq_blocks        (seq_blocks),
    .seq_drain         (seq_drain),
    .drain_data        (drain_slice1)
  );

  mxu_strip u_strip2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[10:8]),
    .scan_out          (scan_out[10:8]),
    .act_in_data       (link_data2),
    .act_in_scale      (link_scale2),
    .act_in_valid      (link_valid2),
    .act_in_block_end  (link_block_end2),
    .act_in_tile_end   (link_tile_end2),
    .act_out_data      (link_data3),
    .act_out_scale     (link_scale3),
    .act_out_valid     (link_valid3),
    .act_out_block_end (link_block_end3),
    .act_out_tile_end  (link_tile_end3),
    .wgt_load_valid    (wgt_load_valid),
    .wgt_load_first    (wgt_load_first),
    .wgt_load_scale    (wgt_load_scale),
    .wgt_load_bank     (wgt_load_bank),
    .wgt_load_data     (wgt_load_data[95:64]),
    .seq_start         (seq_start[2]),
    .seq_bank          (seq_bank),
    .seq_blocks        (seq_blocks),
    .seq_drain         (seq_drain),
    .drain_data        (drain_slice2)
  );

  mxu_strip u_strip3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:11]),
    .scan_out          (scan_out[13:11]),
    .act_in_data       (link_data3),
    .act_in_scale      (link_scale3),
    .act_in_valid      (link_valid3),
    .act_in_block_end  (link_block_end3),
    .act_in_tile_end   (link_tile_end3),
    .act_out_data      (),
    .act_out_scale     (),
    .act_out_valid     (),
    .act_out_block_end (),
    .act_out_tile_end  (),
    .wgt_load_valid    (wgt_load_valid),
    .wgt_load_first    (wgt_load_first),
    .wgt_load_scale    (wgt_load_scale),
    .wgt_load_bank     (wgt_load_bank),
    .wgt_load_data     (wgt_load_data[127:96]),
    .seq_start         (seq_start[3]),
    .seq_bank          (seq_bank),
    .seq_blocks        (seq_blocks),
    .seq_drain         (seq_drain),
    .drain_data        (drain_slice3)
  );

  // ==========================================================================
  // Drain collection, output buffer and result stream
  // ==========================================================================

  wire         buffer_write_enable;
  wire [5:0]   buffer_write_address;
  wire [255:0] buffer_write_data;
  wire         buffer_write_next;
  wire         tile_written;
  wire         buffer_read_enable;
  wire [5:0]   buffer_read_address;
  wire [255:0] buffer_read_data;

  mxu_drain_collect u_drain_collect (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .seq_drain            (seq_drain),
    .drain_data           ({drain_slice3, drain_slice2, drain_slice1, drain_slice0}),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_next    (buffer_write_next),
    .tile_written         (tile_written)
  );

  // The drain write wins the single port, and reads are never issued into it
  mxu_sram_64x256 u_output_buffer (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (buffer_write_enable | buffer_read_enable),
    .write       (buffer_write_enable),
    .address     (buffer_write_enable ? buffer_write_address : buffer_read_address),
    .write_data  (buffer_write_data),
    .read_data   (buffer_read_data)
  );

  mxu_result_out u_result_out (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .buffer_write_next   (buffer_write_next),
    .tile_written        (tile_written),
    .buffer_read_enable  (buffer_read_enable),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .tile_done           (tile_done),
    .beat_nan            (result_nan),
    .beat_infinity       (result_infinity),
    .beat_large          (result_large)
  );

  // ==========================================================================
  // Register ring node
  // ==========================================================================

  mxu_ring_node u_ring_node (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .error_opcode    (error_opcode),
    .error_blocks    (error_blocks),
    .busy            (status_busy),
    .tile_done       (status_tile_done),
    .result_nan      (result_nan),
    .result_infinity (result_infinity),
    .result_large    (result_large)
  );

endmodule
