// Sesia-DEMOD, all-channel Bluetooth BR/EDR demodulator.
// Samples from the channelizer pass the input stage, the history store, the sync
// correlator and the tracker, and leave as sync events and soft symbols through the
// output packer. The AHB slave on hclk holds each channel's mode and sync-word reference.

module demod #(
  parameter int NUM_BINS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        in_valid,
  input  logic [6:0]  in_chan,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_reset;
  logic hresetn_core;
  logic ahb_reset_core;

  demod_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_n_in(rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  demod_sync u_bus_reset_sync (
    .clk     (clk_core),
    .data_in (hresetn),
    .data_out(hresetn_core)
  );

  assign ahb_reset_core = !hresetn_core;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Pipeline control
  logic        commit_valid;
  logic [6:0]  commit_chan;
  logic        commit_enable;
  logic        carrier_write_valid;
  logic [6:0]  carrier_write_chan;
  logic [63:0] carrier_write_data;
  logic        s6_valid;
  logic [6:0]  s6_chan;
  logic [2:0]  s6_group;
  logic [5:0]  s6_word;
  logic        s7_valid;
  logic        s7_live;
  logic [11:0] s7_symbol;
  logic [11:0] s12_turned_symbol;
  logic        s8_fresh;
  logic        s13_valid;
  logic        s13_live;
  logic [6:0]  s13_chan;
  logic [1:0]  s13_phase;
  logic        s13_fresh;
  logic [15:0] s13_timestamp;
  logic [63:0] s13_carrier;

  // Event pulses for the status counters
  logic count_accepted;
  logic count_back_to_back;
  logic count_close;
  logic count_channel;
  logic count_sync;
  logic count_fifo_drop_sync;
  logic count_fifo_drop_symbol;

  demod_input #(
    .NUM_BINS (NUM_BINS)
  ) u_input (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_chan            (in_chan),
    .in_i               (in_i),
    .in_q               (in_q),
    .commit_valid       (commit_valid),
    .commit_chan        (commit_chan),
    .commit_enable      (commit_enable),
    .carrier_write_valid(carrier_write_valid),
    .carrier_write_chan (carrier_write_chan),
    .carrier_write_data (carrier_write_data),
    .s6_valid           (s6_valid),
    .s6_chan            (s6_chan),
    .s6_group           (s6_group),
    .s6_word            (s6_word),
    .s7_valid           (s7_valid),
    .s7_live            (s7_live),
    .s7_symbol          (s7_symbol),
    .s12_turned_symbol  (s12_turned_symbol),
    .s8_fresh           (s8_fresh),
    .s13_valid          (s13_valid),
    .s13_live           (s13_live),
    .s13_chan           (s13_chan),
    .s13_phase          (s13_phase),
    .s13_fresh          (s13_fresh),
    .s13_timestamp      (s13_timestamp),
    .s13_carrier        (s13_carrier),
    .count_accepted     (count_accepted),
    .count_back_to_back (count_back_to_back),
    .count_close        (count_close),
    .count_channel      (count_channel)
  );

  // History window
  logic [767:0] window;
  logic         window_valid;

  demod_history u_history (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .s6_valid    (s6_valid),
    .s6_group    (s6_group),
    .s6_word     (s6_word),
    .s7_valid    (s7_valid),
    .s7_live     (s7_live),
    .s7_symbol   (s7_symbol),
    .window      (window),
    .window_valid(window_valid)
  );

  // Correlation
  logic [255:0] ref_data;
  logic [12:0]  corr_metric;
  logic [2:0]   corr_bin;
  logic [11:0]  corr_symbol1;
  logic [15:0]  corr_threshold;
  logic [11:0]  corr_max_len;
  logic         corr_modulation;
  logic         fit_window_valid;
  logic [23:0]  fit_window_total;
  logic [143:0] fit_moved_sums;
  logic [167:0] fit_moved_prefixes;
  logic [11:0]  fit_own;
  logic [63:0]  fit_mask;
  logic [159:0] fit_segment_sums;
  logic [79:0]  fit_grid_sums;
  logic [79:0]  fit_next_segment_sums;
  logic [39:0]  fit_next_grid_sums;

  demod_correlator #(
    .NUM_BINS(NUM_BINS)
  ) u_correlator (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .window         (window),
    .window_valid   (window_valid),
    .ref_data       (ref_data),
    .fit_mask       (fit_mask),
    .corr_metric    (corr_metric),
    .corr_bin       (corr_bin),
    .corr_symbol1   (corr_symbol1),
    .corr_threshold (corr_threshold),
    .corr_max_len   (corr_max_len),
    .corr_modulation(corr_modulation),
    .fit_window_valid(fit_window_valid),
    .fit_segment_sums(fit_segment_sums),
    .fit_grid_sums  (fit_grid_sums),
    .fit_next_segment_sums(fit_next_segment_sums),
    .fit_next_grid_sums(fit_next_grid_sums),
    .fit_window_total(fit_window_total),
    .fit_moved_sums (fit_moved_sums),
    .fit_moved_prefixes(fit_moved_prefixes),
    .fit_own        (fit_own)
  );

  // Tracking
  logic        word_valid;
  logic [47:0] word_data;

  demod_tracker u_tracker (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .s6_valid           (s6_valid),
    .s6_chan            (s6_chan),
    .s8_fresh           (s8_fresh),
    .s13_valid          (s13_valid),
    .s13_live           (s13_live),
    .s13_chan           (s13_chan),
    .s13_phase          (s13_phase),
    .s13_fresh          (s13_fresh),
    .s13_timestamp      (s13_timestamp),
    .s13_carrier        (s13_carrier),
    .corr_metric        (corr_metric),
    .corr_bin           (corr_bin),
    .turned_symbol0     (s12_turned_symbol),
    .corr_symbol1       (corr_symbol1),
    .corr_threshold     (corr_threshold),
    .corr_max_len       (corr_max_len),
    .corr_modulation    (corr_modulation),
    .fit_window_valid   (fit_window_valid),
    .fit_window_total   (fit_window_total),
    .fit_moved_sums     (fit_moved_sums),
    .fit_moved_prefixes (fit_moved_prefixes),
    .fit_own            (fit_own),
    .fit_mask           (fit_mask),
    .fit_segment_sums   (fit_segment_sums),
    .fit_grid_sums      (fit_grid_sums),
    .fit_next_segment_sums(fit_next_segment_sums),
    .fit_next_grid_sums (fit_next_grid_sums),
    .commit_valid       (commit_valid),
    .commit_chan        (commit_chan),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .carrier_write_valid(carrier_write_valid),
    .carrier_write_chan (carrier_write_chan),
    .carrier_write_data (carrier_write_data),
    .count_sync         (count_sync)
  );

  // Output link
  demod_packer u_packer (
    .clk                   (clk_core),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .word_valid            (word_valid),
    .word_data             (word_data),
    .out_ready             (out_ready),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .count_fifo_drop_sync  (count_fifo_drop_sync),
    .count_fifo_drop_symbol(count_fifo_drop_symbol)
  );

  // Register slave
  demod_ahb #(
    .NUM_BINS(NUM_BINS)
  ) u_ahb (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hrdata                (hrdata),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .clk_core              (clk_core),
    .core_reset            (core_reset),
    .ahb_reset_core        (ahb_reset_core),
    .scan_en               (scan_en),
    .ref_read_valid        (s6_valid),
    .ref_read_chan         (s6_chan),
    .ref_data              (ref_data),
    .commit_valid          (commit_valid),
    .commit_chan           (commit_chan),
    .commit_enable         (commit_enable),
    .count_accepted        (count_accepted),
    .count_back_to_back    (count_back_to_back),
    .count_close           (count_close),
    .count_channel         (count_channel),
    .count_sync            (count_sync),
    .count_fifo_drop_sync  (count_fifo_drop_sync),
    .count_fifo_drop_symbol(count_fifo_drop_symbol)
  );

endmodule
