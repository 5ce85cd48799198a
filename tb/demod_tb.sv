// Top-level testbench of demod, one run for each +test=NAME
`timescale 1ns/1ps

module demod_tb;

  localparam int CHANNELS = 80;
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_COMMITS = 256;
  localparam int MAX_PACKETS = 4096;
  localparam int LATENCY_LIMIT = 20;
  localparam int WORD_LATENCY = 15;
  localparam int SYNC_FILL = 252;
  // For 60 samples after a packet end a sync must beat the packet's peak
  localparam int END_WAIT = 60;
  // Until the 12th on-time sample after the last sync word a restart needs only a higher
  // metric. Late moves of the early-late loop can stretch every symbol after the first to 5
  // samples, so a packet shorter than 12 symbols ends 59 samples after it at the latest. From the
  // 12th symbol on a restart needs a metric more than an eighth above the peak.
  localparam int PEAK_SEARCH_SYMBOLS = 12;
  localparam int PEAK_SEARCH_LIMIT = 4 + 5 * (PEAK_SEARCH_SYMBOLS - 1);
  localparam int FAR_MARGIN_SHIFT = 3;
  localparam int FAR_SEARCH_SYMBOLS = 96;
  localparam int LONGEST_PACKET = 4096;
  localparam int CLOSE_CYCLES = 32;
  localparam int DRAIN_CYCLES = 48;
  localparam int HELD_WORDS = 5;
  localparam int READY_LOW_PERCENT = 50;
  localparam int SWEEP_OFFSETS = 38;
  localparam int SWEEP_FIRST_SYMBOL = 2;
  localparam int SWEEP_LAST_SYMBOL = 12;
  localparam int SWEEP_MIN_COMMITS = 2 * SWEEP_OFFSETS;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam real HCLK_PHASE_NS = 1.337;
  localparam string CASE_ROOT = "tests/cases/";

  // Wrong 8-PSK decisions after other signal, at port amplitude 200 and a bin edge. A DC fit that
  // has lost the port DC leaves most decisions wrong (7 in 8 for unrelated steps), while an
  // estimate within 70 LSB of it, as the fit leaves these packets in the model, costs fewer than
  // half of them. A packet of 40 steps may therefore have 20 wrong. A late restart refits the DC on
  // the window of the peak, so its packets must do as well as packets after silence, for which the
  // specification's sweep gives at most 4.0 % at a bin edge.
  localparam int NO_LIMIT = -1;
  localparam int FIT_LOST_DECISIONS = 20;
  localparam int LATE_RESTART_PER_MILLE = 40;

  // Register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] COMMIT = 12'h00C;
  localparam logic [11:0] STAGE0 = 12'h040;
  localparam logic [11:0] ACCEPTED = 12'h080;
  localparam logic [11:0] DROP_BACK_TO_BACK = 12'h084;
  localparam logic [11:0] DROP_CLOSE = 12'h088;
  localparam logic [11:0] DROP_CHANNEL = 12'h08C;
  localparam logic [11:0] SYNC_EVENTS = 12'h090;
  localparam logic [11:0] FIFO_DROP_SYNC = 12'h094;
  localparam logic [11:0] FIFO_DROP_SYMBOL = 12'h098;
  localparam logic [31:0] ID_VALUE = 32'hDE0D_0001;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'd80, 5'd0, 3'd4};

  localparam logic [1:0] KIND_SYNC = 2'b10;
  localparam logic [1:0] KIND_SYMBOL = 2'b01;
  localparam int RESTART_BIT = 20;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_SINGLE_DROPS} ready_mode_t;
  typedef enum {MATCH_ALL, MATCH_SUBSEQUENCE, MATCH_RULES, MATCH_LOG} match_mode_t;
  typedef enum {PACKET_SEARCH, PACKET_TRACK, PACKET_COMMITTED} packet_state_t;
  typedef enum {SYNCS_MIXED, SYNCS_ON_A, SYNCS_ON_B} replay_outcome_t;

  // Clocks and ports
  real period_ns = 0.941;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [6:0] in_chan = '0;
  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;
  logic out_valid;
  logic [47:0] out_data;
  logic out_ready = 1'b1;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  demod dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .in_valid   (in_valid),
    .in_chan    (in_chan),
    .in_i       (in_i),
    .in_q       (in_q),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  demod_tb_ahb_master master (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // Case data. The top bit of every entry marks a line that the file did not fill.
  logic [260:0] config_lines [CHANNELS];
  logic [40:0] stimulus [MAX_SAMPLES];
  logic [72:0] expected [MAX_WORDS];
  logic [16:0] counts [7];
  logic [28:0] commits [MAX_COMMITS];
  logic [256:0] commit_refs [MAX_COMMITS];
  logic [32:0] packets [MAX_PACKETS];
  int num_samples;
  int num_words;
  int num_commits;
  int num_packets;
  string case_name;

  // Per offered sample. The channel sequence counts every offered sample of the channel, the
  // ordinal only the accepted ones since the channel's last commit.
  int capture_edge [MAX_SAMPLES];
  int channel_sequence [MAX_SAMPLES];
  int channel_ordinal [MAX_SAMPLES];
  int sample_at_edge [int];
  int channel_last_capture [CHANNELS];
  int channel_offered [128];

  // Bench state
  int errors = 0;
  int cycle = 0;
  int offered = 0;
  int stream_first_edge = -1;
  int stream_last_edge = -1;
  ready_mode_t ready_mode = READY_HIGH;
  bit watch_output = 1'b0;
  bit stop_stream = 1'b0;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // Core reset as the bench sees it. In test mode the pin bypasses the synchronizer.
  bit reset_stage1 = 1'b0;
  bit reset_stage2 = 1'b0;
  bit reset_at_last_edge = 1'b1;
  int reset_edges = 0;

  function automatic bit core_in_reset();
    if (test_mode)
      return !rst_core_n;
    return !reset_stage2;
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    reset_at_last_edge = core_in_reset();
    reset_edges = reset_at_last_edge ? reset_edges + 1 : 0;
    reset_stage2 = reset_stage1;
    reset_stage1 = rst_core_n;
  end

  // Acceptance reference
  bit channel_enable [CHANNELS];
  int last_accept_edge;
  int channel_last_accept [CHANNELS];
  int channel_accepted [CHANNELS];
  int model_accepted;
  int model_back_to_back;
  int model_close;
  int model_channel;

  function automatic void clear_acceptance();
    foreach (channel_enable[c]) begin
      channel_enable[c] = 1'b0;
      channel_last_accept[c] = -1000;
      channel_accepted[c] = 0;
    end
    last_accept_edge = -1000;
    model_accepted = 0;
    model_back_to_back = 0;
    model_close = 0;
    model_channel = 0;
  endfunction

  function automatic int accept(input int channel, input int edge_number);
    if (core_in_reset())
      return -1;
    if (channel >= CHANNELS) begin
      model_channel++;
      return -1;
    end
    if (last_accept_edge == edge_number - 1) begin
      model_back_to_back++;
      return -1;
    end
    if (edge_number - channel_last_accept[channel] < CLOSE_CYCLES) begin
      model_close++;
      return -1;
    end
    if (!channel_enable[channel])
      return -1;
    model_accepted++;
    last_accept_edge = edge_number;
    channel_last_accept[channel] = edge_number;
    return channel_accepted[channel]++;
  endfunction

  // Scoreboard
  match_mode_t match_mode = MATCH_ALL;
  int active_words;
  int next_word;
  int received;
  int matched;
  int missing_sync;
  int missing_symbol;
  bit have_base;
  logic [15:0] base_stamp;
  int base_edge;
  bit measure_latency;
  int latency_cycles;
  int latency_events;
  bit channel_restarted [CHANNELS];
  int channel_syncs [CHANNELS];
  int bin_syncs [8];
  int psk_symbols;

  // Packet state per channel, kept for every run and checked in MATCH_RULES
  packet_state_t packet_state [CHANNELS];
  int packet_symbols [CHANNELS];
  int packet_sync_ordinal [CHANNELS];
  int packet_bin [CHANNELS];
  int commit_end_edge [CHANNELS];
  int sync_words;
  int restarts;
  int resyncs;
  int words_in_commit;

  // Packet bounds, over the whole run
  int channel_length [CHANNELS] = '{default: -1};
  int packet_first_ordinal [CHANNELS];
  int packet_last_symbol [CHANNELS];
  bit packet_since_commit [CHANNELS];
  int packet_peak [CHANNELS];
  int kept_peak_syncs = 0;
  int raised_restarts = 0;
  int far_restarts = 0;
  int latest_restart = -1;

  // Every received word, with the stimulus line of its sample as its timestamp gives it
  logic [47:0] log_words [MAX_WORDS];
  int log_samples [MAX_WORDS];
  int log_count;
  bit have_anchor;
  logic [15:0] anchor_stamp;
  int anchor_edge;

  // Words still in flight keep the ordinals from before the commit, so the packet bounds are
  // checked again only from the next first sync word.
  function automatic void restart_channel(input int channel);
    channel_restarted[channel] = 1'b1;
    channel_accepted[channel] = 0;
    packet_since_commit[channel] = 1'b0;
  endfunction

  function automatic void clear_scoreboard();
    next_word = 0;
    received = 0;
    matched = 0;
    missing_sync = 0;
    missing_symbol = 0;
    have_base = 1'b0;
    latency_cycles = -1;
    latency_events = 0;
    psk_symbols = 0;
    sync_words = 0;
    restarts = 0;
    resyncs = 0;
    words_in_commit = 0;
    log_count = 0;
    have_anchor = 1'b0;
    foreach (packet_state[c]) begin
      packet_state[c] = PACKET_SEARCH;
      packet_symbols[c] = 0;
      packet_sync_ordinal[c] = -1;
      packet_bin[c] = 0;
      packet_first_ordinal[c] = -1;
      packet_last_symbol[c] = -1;
      packet_since_commit[c] = 1'b0;
      packet_peak[c] = 0;
    end
    foreach (channel_syncs[c]) channel_syncs[c] = 0;
    foreach (bin_syncs[b]) bin_syncs[b] = 0;
  endfunction

  function automatic string describe(input logic [47:0] word);
    if (word[47:46] == KIND_SYNC)
      return $sformatf("%s ch %0d phase %0d bin %0d metric %0d stamp 0x%04h",
                       word[RESTART_BIT] ? "RESTART SYNC" : "SYNC", word[45:39], word[38:37],
                       word[36:34], word[33:21], word[15:0]);
    if (word[47:46] == KIND_SYMBOL)
      return {$sformatf("SYMBOL ch %0d phase %0d mod %0d decision %0d", word[45:39], word[38:37],
                        word[36], word[35:33]),
              $sformatf(" soft %0d index %0d stamp 0x%04h", $signed(word[32:20]), word[19:16],
                        word[15:0])};
    return $sformatf("word 0x%012h", word);
  endfunction

  // Timestamps are compared as differences of the capture edges of their samples
  function automatic bit stamp_matches(input int index, input logic [47:0] word);
    int sample;

    sample = int'(expected[index][67:48]);
    if (capture_edge[sample] < 0)
      return 1'b0;
    if (!have_base)
      return 1'b1;
    return word[15:0] - base_stamp == 16'(capture_edge[sample] - base_edge);
  endfunction

  function automatic logic [47:0] expected_word(input int index);
    int sample;

    sample = int'(expected[index][67:48]);
    if (!have_base)
      return expected[index][47:0];
    return {expected[index][47:16], 16'(base_stamp + 16'(capture_edge[sample] - base_edge))};
  endfunction

  function automatic bit word_matches(input int index, input logic [47:0] word);
    return word[47:16] == expected[index][47:16] && stamp_matches(index, word);
  endfunction

  function automatic void count_missing(input int index);
    if (expected[index][47:46] == KIND_SYNC)
      missing_sync++;
    else
      missing_symbol++;
  endfunction

  function automatic void accept_word(input int index, input logic [47:0] word, input int seen_edge);
    int sample;
    int channel;
    int latency;

    sample = int'(expected[index][67:48]);
    channel = int'(word[45:39]);
    matched++;
    if (!have_base) begin
      have_base = 1'b1;
      base_stamp = word[15:0];
      base_edge = capture_edge[sample];
    end

    if (channel_ordinal[sample] < SYNC_FILL)
      fail($sformatf("word from sample %0d, only the %0d. accepted sample of channel %0d since restart: %s",
                     sample, channel_ordinal[sample] + 1, channel, describe(word)));
    if (channel_restarted[channel] && match_mode == MATCH_ALL && word[47:46] != KIND_SYNC)
      fail($sformatf("first word of channel %0d after restart is not a sync: %s", channel,
                     describe(word)));
    channel_restarted[channel] = 1'b0;

    if (word[47:46] == KIND_SYMBOL && word[36])
      psk_symbols++;

    if (measure_latency) begin
      latency = seen_edge - capture_edge[sample];
      if (latency_cycles < 0)
        latency_cycles = latency;
      if (latency != latency_cycles || latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles (first word %0d) for sample %0d: %s", latency,
                       latency_cycles, sample, describe(word)));
      if (word[47:46] == KIND_SYNC)
        latency_events++;
    end
  endfunction

  // The first word of a pass ties timestamps to capture edges. Its sample is the accepted one of
  // its channel captured within the latency limit, which is unique because accepted samples of
  // one channel are at least 32 cycles apart. A dropped sample of the same channel can lie in the
  // same window (the errors case offers them on purpose), so only accepted samples count.
  function automatic int locate(input logic [47:0] word, input int seen_edge);
    int channel = int'(word[45:39]);
    int capture;

    if (!have_anchor) begin
      for (int edge_number = seen_edge - LATENCY_LIMIT; edge_number < seen_edge; edge_number++)
        if (sample_at_edge.exists(edge_number) &&
            int'(stimulus[sample_at_edge[edge_number]][30:24]) == channel &&
            channel_ordinal[sample_at_edge[edge_number]] >= 0) begin
          have_anchor = 1'b1;
          anchor_stamp = word[15:0];
          anchor_edge = edge_number;
        end
      if (!have_anchor)
        return -1;
    end
    capture = seen_edge - int'(16'(anchor_stamp + 16'(seen_edge - anchor_edge) - word[15:0]));
    if (!sample_at_edge.exists(capture) ||
        int'(stimulus[sample_at_edge[capture]][30:24]) != channel)
      return -1;
    return sample_at_edge[capture];
  endfunction

  // Until the window holds only samples taken after the first sync word of the channel's last
  // packet (or its last far restart), that is for 252 samples after it, a first sync word must beat
  // that packet's peak, the metric of its last sync word, by more than an eighth.
  function automatic void check_kept_peak(input logic [47:0] word, input int ordinal);
    int channel = int'(word[45:39]);
    int distance;

    if (match_mode == MATCH_SUBSEQUENCE || !packet_since_commit[channel] || ordinal < 0 ||
        packet_first_ordinal[channel] < 0)
      return;
    distance = ordinal - packet_first_ordinal[channel];
    if (distance > SYNC_FILL)
      return;
    kept_peak_syncs++;
    if (int'(word[33:21]) <= packet_peak[channel] + (packet_peak[channel] >> FAR_MARGIN_SHIFT))
      fail({$sformatf("first sync word %0d samples after the first sync word of the packet before, ",
                      distance),
            $sformatf("not above that packet's peak of %0d by an eighth: %s", packet_peak[channel],
                      describe(word))});
  endfunction

  // Every restart raises the metric of the sync word before it. Once 12 symbols have passed since
  // that word it raises it by more than an eighth, and after 96 none comes. The symbols are
  // counted by their words, which
  // every symbol below the packet length has, because timing moves make 12 symbols 45 to 59
  // samples long.
  function automatic void check_restart_metric(input logic [47:0] word, input int distance);
    int channel = int'(word[45:39]);
    int metric = int'(word[33:21]);
    int peak = packet_peak[channel];

    raised_restarts++;
    if (metric <= peak) begin
      fail($sformatf("restart sync word %0d samples after the last sync word does not raise its metric of %0d: %s",
                     distance, peak, describe(word)));
      return;
    end
    if (packet_symbols[channel] < PEAK_SEARCH_SYMBOLS)
      return;
    far_restarts++;
    if (packet_symbols[channel] >= FAR_SEARCH_SYMBOLS)
      fail($sformatf("restart sync word %0d symbols after the last sync word, beyond %0d: %s",
                     packet_symbols[channel], FAR_SEARCH_SYMBOLS, describe(word)));
    else if (metric <= peak + (peak >> FAR_MARGIN_SHIFT))
      fail({$sformatf("restart sync word %0d symbols after the last sync word, metric %0d ",
                      packet_symbols[channel], metric),
            $sformatf("not above %0d, an eighth over the peak of %0d: %s",
                      peak + (peak >> FAR_MARGIN_SHIFT), peak, describe(word))});
  endfunction

  // A restart can no longer come once the packet has ended: at its length in symbols, or for a
  // packet shorter than 12 symbols at the 12th on-time sample
  function automatic bit packet_over(input int channel, input int distance);
    int length = channel_length[channel];

    if (length >= PEAK_SEARCH_SYMBOLS)
      return packet_symbols[channel] >= length;
    return distance > PEAK_SEARCH_LIMIT;
  endfunction

  // Packets as the link controller follows them. A restart sync word replaces the last sync word
  // of either kind. The symbol words sent since then are dropped, so the symbol index counts from
  // the last sync word.
  function automatic void follow_packet(input logic [47:0] word, input int sample);
    int channel = int'(word[45:39]);
    int ordinal = sample >= 0 ? channel_ordinal[sample] : -1;
    int distance;

    if (word[47:46] == KIND_SYNC) begin
      if (word[19:16] != 4'h0)
        fail($sformatf("sync word with bits 19 to 16 set: %s", describe(word)));
      if (word[RESTART_BIT]) begin
        restarts++;
        distance = ordinal - packet_sync_ordinal[channel];
        // Words dropped at a full FIFO can take the sync word before a restart with them
        if (match_mode == MATCH_SUBSEQUENCE && packet_state[channel] == PACKET_SEARCH)
          packet_state[channel] = PACKET_TRACK;
        else if (packet_state[channel] == PACKET_SEARCH)
          fail($sformatf("restart sync word before any sync of its channel: %s", describe(word)));
        else if (match_mode != MATCH_SUBSEQUENCE &&
                 (ordinal < 0 || packet_sync_ordinal[channel] < 0))
          fail($sformatf("restart sync word or its sync without a sample of the channel: %s",
                         describe(word)));
        else if (match_mode != MATCH_SUBSEQUENCE &&
                 (distance < 1 || packet_over(channel, distance)))
          fail({$sformatf("restart sync word %0d samples and %0d symbol words of channel %0d",
                          distance, packet_symbols[channel], channel),
                $sformatf(" after its last sync word, outside its packet: %s", describe(word))});
        else begin
          if (match_mode != MATCH_SUBSEQUENCE)
            check_restart_metric(word, distance);
          // A far restart starts the packet afresh
          if (packet_symbols[channel] >= PEAK_SEARCH_SYMBOLS)
            packet_first_ordinal[channel] = ordinal;
          if (packet_since_commit[channel] && ordinal - packet_first_ordinal[channel] > latest_restart)
            latest_restart = ordinal - packet_first_ordinal[channel];
          bin_syncs[packet_bin[channel]]--;
        end
      end else begin
        check_kept_peak(word, ordinal);
        sync_words++;
        channel_syncs[channel]++;
        packet_state[channel] = PACKET_TRACK;
        packet_first_ordinal[channel] = ordinal;
        packet_since_commit[channel] = 1'b1;
      end
      packet_sync_ordinal[channel] = ordinal;
      packet_symbols[channel] = 0;
      packet_peak[channel] = int'(word[33:21]);
      packet_bin[channel] = int'(word[36:34]);
      bin_syncs[word[36:34]]++;
    end else if (word[47:46] == KIND_SYMBOL && packet_state[channel] != PACKET_SEARCH) begin
      // Words dropped at a full FIFO leave gaps in the index
      if (match_mode != MATCH_SUBSEQUENCE && word[19:16] != 4'(packet_symbols[channel])) begin
        fail($sformatf("symbol index %0d, but %0d symbol words since the last sync word: %s",
                       word[19:16], packet_symbols[channel], describe(word)));
        packet_symbols[channel] = int'(word[19:16]);
      end
      packet_symbols[channel]++;
      packet_last_symbol[channel] = ordinal;
    end
  endfunction

  // Words are not matched one by one here, because the commits land at times that the model
  // cannot know. What a commit must do is checked instead.
  function automatic void score_rules(input logic [47:0] word, input int seen_edge,
                                     input int located);
    int channel = int'(word[45:39]);
    int capture;
    int sample;

    if (!have_base) begin
      fail($sformatf("no matched word to take the timestamps from: %s", describe(word)));
      return;
    end
    capture = seen_edge - int'(16'(base_stamp + 16'(seen_edge - base_edge) - word[15:0]));
    if (!sample_at_edge.exists(capture)) begin
      fail($sformatf("no sample was captured at edge %0d, the stamp of %s", capture, describe(word)));
      return;
    end
    sample = sample_at_edge[capture];
    if (int'(stimulus[sample][30:24]) != channel) begin
      fail($sformatf("%s comes from sample %0d of channel %0d", describe(word), sample,
                     stimulus[sample][30:24]));
      return;
    end

    case (word[47:46])
      KIND_SYNC: begin
        if (packet_state[channel] == PACKET_COMMITTED && word[RESTART_BIT] &&
            capture > commit_end_edge[channel])
          fail($sformatf("%s from a sample %0d cycles after its commit ended, before a new sync",
                         describe(word), capture - commit_end_edge[channel]));
        if (packet_state[channel] == PACKET_COMMITTED && !word[RESTART_BIT]) begin
          resyncs++;
          if (channel_ordinal[sample] < SYNC_FILL)
            fail($sformatf("sync from the %0d. sample of channel %0d after the start of its commit",
                           channel_ordinal[sample] + 1, channel));
        end
      end
      KIND_SYMBOL: begin
        if (packet_state[channel] == PACKET_SEARCH)
          fail($sformatf("symbol word before any sync: %s", describe(word)));
        if (packet_state[channel] == PACKET_COMMITTED) begin
          if (capture > commit_end_edge[channel])
            fail($sformatf("%s from a sample %0d cycles after its commit ended, before a new sync",
                           describe(word), capture - commit_end_edge[channel]));
          else
            words_in_commit++;
        end
      end
      default: fail($sformatf("unknown word kind: %s", describe(word)));
    endcase
    if (located != sample)
      fail($sformatf("%s: the first word of the pass puts it at sample %0d, matched words at %0d",
                     describe(word), located, sample));
    follow_packet(word, sample);
  endfunction

  function automatic void score(input logic [47:0] word, input int seen_edge);
    int index;
    int sample;
    int located;

    received++;
    located = locate(word, seen_edge);
    if (log_count < MAX_WORDS) begin
      log_words[log_count] = word;
      log_samples[log_count] = located;
      log_count++;
    end
    if (match_mode == MATCH_RULES) begin
      score_rules(word, seen_edge, located);
      return;
    end
    follow_packet(word, located);
    if (match_mode == MATCH_LOG) begin
      if (located < 0)
        fail($sformatf("%s: its timestamp gives no sample of its channel", describe(word)));
      return;
    end
    if (match_mode == MATCH_ALL) begin
      if (next_word >= active_words) begin
        fail($sformatf("unexpected word after the expected stream: %s", describe(word)));
        return;
      end
      sample = int'(expected[next_word][67:48]);
      if (capture_edge[sample] < 0)
        fail($sformatf("word %0d is %s, expected %s from sample %0d, which is not offered yet",
                       next_word, describe(word), describe(expected[next_word][47:0]), sample));
      else if (!word_matches(next_word, word))
        fail($sformatf("word %0d (sample %0d, captured at edge %0d) is %s, expected %s", next_word,
                       sample, capture_edge[sample], describe(word),
                       describe(expected_word(next_word))));
      else
        accept_word(next_word, word, seen_edge);
      next_word++;
      return;
    end

    index = next_word;
    while (index < active_words && !word_matches(index, word))
      index++;
    if (index == active_words) begin
      fail($sformatf("word %s is not in the rest of the expected stream (from word %0d)",
                     describe(word), next_word));
      return;
    end
    for (int skipped = next_word; skipped < index; skipped++)
      count_missing(skipped);
    accept_word(index, word, seen_edge);
    next_word = index + 1;
  endfunction

  // Output link monitor and out_ready driver. Every bench signal changes at a
  // falling edge, and the DUT's outputs change only at rising edges, so the
  // monitor reads at the falling edge what the next rising edge will sample.
  bit word_held = 1'b0;
  logic [47:0] held_word;
  int seen_edge;
  int new_word_count = 0;

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_LOW: out_ready = 1'b0;
      READY_RANDOM: out_ready = ($urandom_range(99) >= READY_LOW_PERCENT);
      READY_SINGLE_DROPS: begin
        out_ready = 1'b1;
        if (out_valid === 1'b1 && !word_held) begin
          out_ready = (new_word_count % 3 != 0);
          new_word_count++;
        end
      end
    endcase

    if (watch_output) begin
      if (out_valid === 1'bx || (out_valid === 1'b1 && $isunknown(out_data)))
        fail("out_valid or out_data unknown");
      // out_valid may take one more edge to fall, in case the reset is registered once more inside
      if (reset_edges >= 2 && out_valid !== 1'b0)
        fail("out_valid still high in core reset");
      if (reset_at_last_edge || !rst_core_n) begin
        word_held = 1'b0;
      end else begin
        if (word_held && (out_valid !== 1'b1 || out_data !== held_word))
          fail($sformatf("held word changed or was withdrawn: %s", describe(held_word)));
        if (out_valid === 1'b1 && !word_held)
          seen_edge = cycle;
        if (out_valid === 1'b1 && out_ready)
          score(out_data, seen_edge);
        word_held = out_valid === 1'b1 && !out_ready;
        held_word = out_data;
      end
    end
  end

  // File loading
  function automatic bit file_exists(input string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path))
      fail($sformatf("cannot read %s", path));
  endtask

  // Errors of the case loaded last, for runs that load several
  int errors_at_load = 0;

  function automatic int case_errors();
    return errors + master.errors - errors_at_load;
  endfunction

  // A run that loads several cases goes on after a case that failed, and stops only when the
  // files of the case being loaded are at fault.
  task automatic load_case(input string name);
    string folder;
    int errors_before = errors;

    errors_at_load = errors + master.errors;
    case_name = name;
    folder = {CASE_ROOT, name, "/"};
    require_file({folder, "config.hex"});
    require_file({folder, "stimulus.hex"});
    require_file({folder, "expected.hex"});
    require_file({folder, "counts.hex"});
    if (errors != errors_before)
      finish_run();

    foreach (config_lines[c]) config_lines[c] = {1'b1, 260'h0};
    foreach (stimulus[n]) stimulus[n] = {1'b1, 40'h0};
    foreach (expected[w]) expected[w] = {1'b1, 72'h0};
    foreach (counts[k]) counts[k] = {1'b1, 16'h0};
    foreach (commits[k]) commits[k] = {1'b1, 28'h0};
    foreach (commit_refs[k]) commit_refs[k] = {1'b1, 256'h0};
    foreach (packets[k]) packets[k] = {1'b1, 32'h0};
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "counts.hex"}, counts);

    foreach (config_lines[c])
      if (config_lines[c][260])
        fail($sformatf("%sconfig.hex has no line for channel %0d", folder, c));
    foreach (counts[k])
      if (counts[k][16])
        fail($sformatf("%scounts.hex has fewer than 7 lines", folder));
    num_samples = 0;
    while (num_samples < MAX_SAMPLES && !stimulus[num_samples][40])
      num_samples++;
    num_words = 0;
    while (num_words < MAX_WORDS && !expected[num_words][72])
      num_words++;
    if (num_samples == 0 || num_samples == MAX_SAMPLES)
      fail($sformatf("%sstimulus.hex holds %0d lines", folder, num_samples));
    if (num_words == MAX_WORDS)
      fail($sformatf("%sexpected.hex holds more than %0d lines", folder, MAX_WORDS - 1));
    for (int n = 0; n < num_samples; n++)
      if (stimulus[n][39:32] == 8'd0)
        fail($sformatf("%sstimulus.hex line %0d has a gap of 0", folder, n));
    for (int w = 1; w < num_words; w++)
      if (expected[w][67:48] < expected[w - 1][67:48] || int'(expected[w][67:48]) >= num_samples)
        fail($sformatf("%sexpected.hex line %0d has sample index %0d out of order", folder, w,
                       expected[w][67:48]));

    num_commits = 0;
    if (file_exists({folder, "commit.hex"})) begin
      require_file({folder, "commit_refs.hex"});
      $readmemh({folder, "commit.hex"}, commits);
      $readmemh({folder, "commit_refs.hex"}, commit_refs);
      while (num_commits < MAX_COMMITS && !commits[num_commits][28])
        num_commits++;
      for (int k = 0; k < num_commits; k++)
        if (commit_refs[k][256])
          fail($sformatf("%scommit_refs.hex has no line for commit %0d", folder, k));
    end

    // Packets by the stimulus line that completes their access code
    num_packets = 0;
    if (file_exists({folder, "packets.hex"})) begin
      $readmemh({folder, "packets.hex"}, packets);
      while (num_packets < MAX_PACKETS && !packets[num_packets][32])
        num_packets++;
      for (int k = 0; k < num_packets; k++)
        if (int'(packets[k][23:0]) >= num_samples ||
            stimulus[int'(packets[k][23:0])][30:24] != packets[k][30:24] || packets[k][31])
          fail($sformatf("%spackets.hex line %0d: channel %0d, line %0d is not a sample of it",
                         folder, k, packets[k][31:24], packets[k][23:0]));
    end

    $display("case %s: %0d samples, %0d expected words, %0d commits, %0d packets", name,
             num_samples, num_words, num_commits, num_packets);
    if (errors != errors_before)
      finish_run();
  endtask

  // Resets
  task automatic reset_all();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    clear_acceptance();
    wait_core_ready();
    watch_output = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;

    for (int attempt = 0; attempt < 32; attempt++) begin
      master.read(STATUS, status);
      if (status[0] == 1'b0)
        return;
    end
    fail("STATUS still shows the core in reset");
  endtask

  task automatic wait_core_in_reset();
    logic [31:0] status;

    for (int attempt = 0; attempt < 32; attempt++) begin
      master.read(STATUS, status);
      if (status[0] == 1'b1)
        return;
    end
    fail("STATUS does not show the core in reset");
  endtask

  // Configuration and commits
  task automatic commit_channel(input int channel, input bit enable, input logic [255:0] reference);
    logic [31:0] readback;
    bit error_response;
    int waits;

    for (int w = 0; w < 8; w++)
      master.write(STAGE0 + 12'(4 * w), reference[32 * w +: 32]);
    @(negedge hclk);
    master.transfer(1'b1, COMMIT, 3'b010, {23'h0, enable, 1'b0, 7'(channel)}, readback,
                    error_response, waits);
    if (error_response)
      fail($sformatf("commit of channel %0d got ERROR", channel));
    if (waits == 0)
      fail($sformatf("commit of channel %0d ended without wait states", channel));
    channel_enable[channel] = enable;
    channel_length[channel] = reference[219:208] == 12'd0 ? LONGEST_PACKET : int'(reference[219:208]);
    restart_channel(channel);
  endtask

  task automatic configure();
    int enabled = 0;

    foreach (channel_restarted[c]) channel_restarted[c] = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      if (config_lines[c][256]) begin
        commit_channel(c, 1'b1, config_lines[c][255:0]);
        enabled++;
      end
    $display("configured %0d channels", enabled);
  endtask

  // Stimulus
  task automatic drive_idle();
    in_valid = 1'b0;
    in_chan = '0;
    in_i = '0;
    in_q = '0;
  endtask

  task automatic drive_sample(input int n);
    in_valid = 1'b1;
    in_chan = stimulus[n][30:24];
    in_i = stimulus[n][21:12];
    in_q = stimulus[n][9:0];
    capture_edge[n] = cycle + 1;
    sample_at_edge[cycle + 1] = n;
    channel_sequence[n] = channel_offered[stimulus[n][30:24]]++;
    if (stimulus[n][30:24] < CHANNELS)
      channel_last_capture[stimulus[n][30:24]] = cycle + 1;
    channel_ordinal[n] = accept(int'(stimulus[n][30:24]), cycle + 1);
    if (stream_first_edge < 0)
      stream_first_edge = cycle + 1;
    stream_last_edge = cycle + 1;
    offered = n + 1;
  endtask

  // Single sample outside the case, for the release checks
  task automatic offer_extra(input logic [6:0] channel);
    @(negedge clk_core);
    in_valid = 1'b1;
    in_chan = channel;
    in_i = 10'h0;
    in_q = 10'h0;
    void'(accept(int'(channel), cycle + 1));
    @(negedge clk_core);
    drive_idle();
  endtask

  // Never-syncing reference: the threshold is above any metric
  localparam logic [255:0] SILENT_REFERENCE = {48'h0, 16'hFFFF, 192'h0};

  task automatic offer_sample(input logic [6:0] channel);
    in_valid = 1'b1;
    in_chan = channel;
    in_i = 10'h0;
    in_q = 10'h0;
    void'(accept(int'(channel), cycle + 1));
  endtask

  task automatic stream(input int first, input int last);
    int next_commit = 0;

    while (next_commit < num_commits && int'(commits[next_commit][27:8]) < first)
      next_commit++;
    for (int n = first; n < last && !stop_stream; n++) begin
      while (next_commit < num_commits && int'(commits[next_commit][27:8]) == n) begin
        repeat (DRAIN_CYCLES) begin
          @(negedge clk_core);
          drive_idle();
        end
        commit_channel(int'(commits[next_commit][6:0]), commits[next_commit][7],
                       commit_refs[next_commit][255:0]);
        next_commit++;
      end
      for (int k = 1; k < int'(stimulus[n][39:32]); k++) begin
        @(negedge clk_core);
        drive_idle();
      end
      @(negedge clk_core);
      drive_sample(n);
    end
    @(negedge clk_core);
    drive_idle();
  endtask

  function automatic void begin_pass(input int first, input int last);
    for (int n = first; n < last; n++) begin
      capture_edge[n] = -1;
      channel_sequence[n] = -1;
      channel_ordinal[n] = -1;
    end
    foreach (channel_offered[c]) channel_offered[c] = 0;
    active_words = 0;
    while (active_words < num_words && int'(expected[active_words][67:48]) < last)
      active_words++;
    stream_first_edge = -1;
    stream_last_edge = -1;
    sample_at_edge.delete();
    clear_scoreboard();
  endfunction

  task automatic drain();
    repeat (DRAIN_CYCLES) @(negedge clk_core);
  endtask

  // Checks at the end of a stream
  task automatic expect_all_words(input string what);
    if (next_word != active_words || matched != active_words)
      fail($sformatf("%s: %0d of %0d expected words matched, %0d received", what, matched,
                     active_words, received));
    if (active_words == 0)
      fail($sformatf("%s: the case expects no output word", what));
  endtask

  task automatic read_counters(output int values [7]);
    logic [31:0] data;

    for (int k = 0; k < 7; k++) begin
      master.read(ACCEPTED + 12'(4 * k), data);
      if (data[31:16] != 16'h0)
        fail($sformatf("counter at 0x%03h has upper bits set: 0x%08h", ACCEPTED + 12'(4 * k), data));
      values[k] = int'(data[15:0]);
    end
  endtask

  function automatic int expected_syncs();
    int total = 0;

    for (int w = 0; w < active_words; w++)
      if (expected[w][47:46] == KIND_SYNC && !expected[w][RESTART_BIT])
        total++;
    return total;
  endfunction

  task automatic check_counters(input bit whole_case);
    string names [7] = '{"ACCEPTED         ", "DROP_BACK_TO_BACK", "DROP_CLOSE       ",
                         "DROP_CHANNEL     ", "SYNC_EVENTS      ", "FIFO_DROP_SYNC   ",
                         "FIFO_DROP_SYMBOL "};
    int values [7];
    int reference [7];
    int syncs;

    repeat (16) @(negedge hclk);
    read_counters(values);
    syncs = match_mode == MATCH_RULES || match_mode == MATCH_LOG ? sync_words : expected_syncs();
    reference = '{model_accepted, model_back_to_back, model_close, model_channel, syncs,
                  missing_sync, missing_symbol};
    for (int k = 0; k < 7; k++) begin
      $display("  %s %6d (expected %0d)", names[k], values[k], reference[k] % 65536);
      if (values[k] != reference[k] % 65536)
        fail($sformatf("%s reads %0d, expected %0d", names[k], values[k], reference[k] % 65536));
      if (whole_case && k < 5 && reference[k] % 65536 != int'(counts[k][15:0]))
        fail($sformatf("%s: bench acceptance gives %0d, counts.hex %0d", names[k], reference[k],
                       counts[k][15:0]));
    end
  endtask

  task automatic check_every_channel_synced();
    for (int c = 0; c < CHANNELS; c++)
      if (config_lines[c][256] && channel_syncs[c] == 0)
        fail($sformatf("enabled channel %0d never synced", c));
  endtask

  task automatic report_latency(input string label, input bit figure);
    if (latency_events == 0) begin
      fail($sformatf("%s: no sync event to time", label));
      return;
    end
    if (figure)
      $display("FIGURE sync_latency_cycles %0d", latency_cycles);
    else
      $display("%s sync latency %0d cycles over %0d events", label, latency_cycles, latency_events);
  endtask

  task automatic report_rate(input string label, input bit figure, input real minimum);
    real msps;

    msps = real'(model_accepted) * 1000.0 /
           (real'(stream_last_edge - stream_first_edge + 1) * period_ns);
    if (figure)
      $display("FIGURE input_msps %.1f", msps);
    else
      $display("%s input rate %.1f Msps", label, msps);
    if (msps < minimum)
      fail($sformatf("%s: input rate %.1f Msps below %.1f", label, msps, minimum));
  endtask

  function automatic int middle_word_sample();
    if (num_words == 0)
      return num_samples / 2;
    return int'(expected[num_words / 2][67:48]) + 1;
  endfunction

  // Runs
  task automatic run_stream_case(input string label, input bit figures, input real minimum_msps);
    reset_all();
    configure();
    begin_pass(0, num_samples);
    measure_latency = 1'b1;
    stream(0, num_samples);
    drain();
    expect_all_words(label);
    check_counters(1'b1);
    report_latency(label, figures);
    report_rate(label, figures, minimum_msps);
    if (figures)
      $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_workload();
    run_stream_case("workload", 1'b1, 320.0);
    check_every_channel_synced();
  endtask

  task automatic run_order2();
    run_stream_case("order2", 1'b0, 0.0);
    check_every_channel_synced();

    // A sync timing case that the offsets run has no time left for
    run_more_scene_case("chained_restarts", NO_LIMIT, NO_LIMIT);
  endtask

  task automatic run_offsets();
    run_stream_case("offsets", 1'b0, 0.0);
    check_every_channel_synced();
    for (int b = 0; b < 8; b++)
      if (bin_syncs[b] != 0)
        $display("  bin %0d: %0d packets", b, bin_syncs[b]);
    check_packet_timing();

    // Sign-off takes twelve runs at most, so the sync timing cases follow here
    run_more_timed_case("sync_timing", 1'b0, 1'b0);
    run_more_timed_case("short_packets", 1'b1, 1'b0);
    run_more_timed_case("noise_syncs", 1'b1, 1'b0);
    run_more_scene_case("far_crossing", NO_LIMIT, NO_LIMIT);
    run_more_scene_case("early_settle", NO_LIMIT, NO_LIMIT);
  endtask

  // Packets on the link, each with the stimulus line of the sync word that gives its timing. A
  // packet counts once a symbol word follows its last sync word.
  int found_channel [MAX_PACKETS];
  int found_sample [MAX_PACKETS];
  int num_found;

  function automatic void add_found(input int channel, input int sample);
    if (num_found < MAX_PACKETS) begin
      found_channel[num_found] = channel;
      found_sample[num_found] = sample;
      num_found++;
    end
  endfunction

  function automatic void find_packets();
    bit open [CHANNELS];
    int open_sample [CHANNELS];
    int open_symbols [CHANNELS];
    int channel;

    num_found = 0;
    foreach (open[c]) begin
      open[c] = 1'b0;
      open_sample[c] = -1;
      open_symbols[c] = 0;
    end
    for (int w = 0; w < log_count; w++) begin
      channel = int'(log_words[w][45:39]);
      if (channel >= CHANNELS)
        continue;
      if (log_words[w][47:46] == KIND_SYNC) begin
        if (!log_words[w][RESTART_BIT] && open[channel] && open_symbols[channel] > 0)
          add_found(channel, open_sample[channel]);
        if (!log_words[w][RESTART_BIT] || open[channel]) begin
          open[channel] = 1'b1;
          open_sample[channel] = log_samples[w];
          open_symbols[channel] = 0;
        end
      end else if (log_words[w][47:46] == KIND_SYMBOL && open[channel]) begin
        open_symbols[channel]++;
      end
    end
    foreach (open[c])
      if (open[c] && open_symbols[c] > 0)
        add_found(c, open_sample[c]);
  endfunction

  // Every listed packet must be found, with its timing within one channel sample of the sample
  // that completes its access code. The nearest packet of the channel whose sync word lies between
  // the start of the access code and the end of a peak search begun at its end is taken as the one
  // found.
  task automatic check_packet_timing();
    int distances [int];
    int used [MAX_PACKETS];
    int channel;
    int line;
    int best;
    int best_distance;
    int distance;
    int missing = 0;
    int misplaced = 0;
    int others = 0;
    string spread = "";

    if (num_packets == 0) begin
      fail($sformatf("case %s has no packets.hex, so packet timing cannot be checked", case_name));
      return;
    end
    find_packets();
    foreach (used[f]) used[f] = 0;
    for (int k = 0; k < num_packets; k++) begin
      channel = int'(packets[k][30:24]);
      line = int'(packets[k][23:0]);
      best = -1;
      best_distance = 0;
      for (int f = 0; f < num_found; f++) begin
        if (found_channel[f] != channel || found_sample[f] < 0)
          continue;
        distance = channel_sequence[found_sample[f]] - channel_sequence[line];
        if (distance < -4 * 64 || distance > PEAK_SEARCH_LIMIT)
          continue;
        if (best < 0 || (distance < 0 ? -distance : distance) <
                        (best_distance < 0 ? -best_distance : best_distance)) begin
          best = f;
          best_distance = distance;
        end
      end
      if (best < 0) begin
        missing++;
        fail($sformatf("packet %0d of channel %0d, access code ends at stimulus line %0d: missing",
                       k, channel, line));
        continue;
      end
      used[best]++;
      if (distances.exists(best_distance))
        distances[best_distance]++;
      else
        distances[best_distance] = 1;
      if (best_distance < -1 || best_distance > 1) begin
        misplaced++;
        fail({$sformatf("packet %0d of channel %0d, access code ends at stimulus line %0d: ", k,
                        channel, line),
              $sformatf("its last sync word comes from line %0d, %0d channel samples away",
                        found_sample[best], best_distance)});
      end
    end
    for (int d = -4 * 64; d <= PEAK_SEARCH_LIMIT; d++)
      if (distances.exists(d))
        spread = {spread, $sformatf(" %0d:%0d", d, distances[d])};
    for (int f = 0; f < num_found; f++)
      if (used[f] == 0)
        others++;
    $display("packet timing, channel samples from the access code's end to the last sync word:");
    $display(" %s", spread);
    $display("  %0d packets listed, %0d not found, %0d more than one sample away", num_packets,
             missing, misplaced);
    $display("  %0d other packets on the link", others);
  endtask

  task automatic run_d8psk();
    run_stream_case("d8psk", 1'b0, 0.0);
    $display("  %0d differential 8-PSK symbols checked", psk_symbols);
    if (psk_symbols == 0)
      fail("no differential 8-PSK symbol word in the case");
    check_floor_exactness();
    // The run's summary names the case loaded last, so the errors of this case are counted here
    $display("case %s: %0d errors", case_name, case_errors());
    run_d8psk_edge();

    // Symbol timing of GFSK and 8-PSK packets, in this run for the same reason as sync timing
    run_more_timed_case("symbol_timing", 1'b0, 1'b0);
    run_more_timed_case("payload_restarts", 1'b1, 1'b0);
    run_more_timed_case("restart_dc_fit", 1'b1, 1'b1);
    run_more_scene_case("dc_after_signal", FIT_LOST_DECISIONS, NO_LIMIT);
    run_more_scene_case("late_restart_dc", NO_LIMIT, LATE_RESTART_PER_MILLE);
  endtask

  // Bin-edge 8-PSK case
  logic [8:0] sent_steps [MAX_WORDS];

  task automatic run_d8psk_edge();
    string path;
    int lines = 0;
    int decided = 0;
    int wrong = 0;

    load_case("d8psk_edge");
    // Back to exact matching, since the floor replays leave the scoreboard in log mode
    match_mode = MATCH_ALL;
    run_stream_case("d8psk_edge", 1'b0, 0.0);
    check_every_channel_synced();
    $display("  %0d differential 8-PSK symbols checked", psk_symbols);
    if (psk_symbols == 0)
      fail("no differential 8-PSK symbol word in d8psk_edge");

    // Steps sent, one line for each expected word, 8 where the word decides none
    path = {CASE_ROOT, "d8psk_edge/decisions.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (sent_steps[w]) sent_steps[w] = {1'b1, 8'h0};
    $readmemh(path, sent_steps);
    while (lines < MAX_WORDS && !sent_steps[lines][8])
      lines++;
    if (lines != num_words)
      fail($sformatf("%s holds %0d lines for %0d expected words", path, lines, num_words));

    // Received decisions against the steps sent
    for (int w = 0; w < lines && w < num_words; w++) begin
      if (sent_steps[w][7:0] == 8'd8)
        continue;
      if (sent_steps[w][7:0] > 8'd8)
        fail($sformatf("%s line %0d holds %0d, not a step", path, w + 1, sent_steps[w][7:0]));
      else if (expected[w][47:46] != KIND_SYMBOL)
        fail($sformatf("%s line %0d gives a step for a sync word", path, w + 1));
      else if (w >= log_count || log_words[w][47:46] != KIND_SYMBOL)
        fail($sformatf("d8psk_edge: no symbol word received as word %0d", w));
      else begin
        decided++;
        if (log_words[w][35:33] != sent_steps[w][2:0])
          wrong++;
      end
    end
    $display("  %0d decisions compared with the steps sent, %0d differ", decided, wrong);
    $display("FIGURE d8psk_edge_wrong %0d", wrong);
    if (decided == 0)
      fail("d8psk_edge: no decision compared with a step sent");
  endtask

  // Timing cases. Each enabled channel carries one packet, listed in packets.hex by the stimulus
  // line nearest to the end of its access code. symbols.hex gives, for each, whether the signal
  // is clean and the symbols sent. The words are checked against these, not against the model.
  // Every last sync word lies within the bound, and at least the given share of the clean
  // packets within one sample, as the interface gives them.
  localparam int SYNC_NEAR_SAMPLES = 1;
  localparam int SYNC_NEAR_PERCENT = 90;
  localparam int SYNC_BOUND_SAMPLES = 3;
  localparam int FIRST_SYMBOL_EARLIEST = 2;
  localparam int FIRST_SYMBOL_LATEST = 5;
  localparam int SAMPLES_PER_SYMBOL = 4;
  localparam int MAX_SENT_SYMBOLS = 80;
  localparam int CLEAN_BIT = 255;

  logic [256:0] sent_symbols [MAX_PACKETS];
  int timing_spread [int];
  int clean_packets;
  int clean_near;
  int psk_decided;
  int psk_wrong;
  int gfsk_decided;
  int gfsk_wrong;
  int packet_decided [MAX_PACKETS];
  int packet_wrong [MAX_PACKETS];

  task automatic load_sent_symbols();
    string path = {CASE_ROOT, case_name, "/symbols.hex"};
    int lines = 0;

    if (num_packets == 0)
      fail($sformatf("case %s lists no packets", case_name));
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    foreach (sent_symbols[k]) sent_symbols[k] = {1'b1, 256'h0};
    $readmemh(path, sent_symbols);
    while (lines < MAX_PACKETS && !sent_symbols[lines][256])
      lines++;
    if (lines != num_packets)
      fail($sformatf("%s holds %0d lines for %0d packets", path, lines, num_packets));
  endtask

  function automatic int samples_from_end(input int sample, input int end_line);
    return channel_sequence[sample] - channel_sequence[end_line];
  endfunction

  // Cases with noise ahead of the packets, or with several packets on a channel, take each listed
  // packet as the packet on the link whose last sync word is nearest to the end of its access
  // code, among those within 64 symbols of it. A packet on the link runs from a first sync word,
  // through the restarts that replace it, to the channel's next first sync word. A packet started
  // by a false sync is passed over if it keeps out of that span, and fails the listed packet if it
  // is the nearest and not on time.
  function automatic void find_listed_packet(input int k, output int last_sync, output int packet_end);
    int channel = int'(packets[k][30:24]);
    int end_line = int'(packets[k][23:0]);
    int group_last = -1;
    int distance;
    int best = 0;
    bit first_sync;

    last_sync = -1;
    packet_end = log_count;
    for (int w = 0; w <= log_count; w++) begin
      first_sync = w < log_count && int'(log_words[w][45:39]) == channel &&
                   log_words[w][47:46] == KIND_SYNC && !log_words[w][RESTART_BIT];
      if ((w == log_count || first_sync) && group_last >= 0 && log_samples[group_last] >= 0) begin
        distance = samples_from_end(log_samples[group_last], end_line);
        if (distance > -4 * 64 && distance < 4 * 64 &&
            (last_sync < 0 || (distance < 0 ? -distance : distance) < (best < 0 ? -best : best))) begin
          last_sync = group_last;
          packet_end = w;
          best = distance;
        end
      end
      if (first_sync || (w < log_count && group_last >= 0 && int'(log_words[w][45:39]) == channel &&
                         log_words[w][47:46] == KIND_SYNC))
        group_last = w;
    end
  endfunction

  // One listed packet as the link controller takes it: the channel's first sync word and the
  // restarts that replace it, then the symbol words after the last of them up to the next sync
  // word. Returns 1 if the packet is received whole and on time.
  function automatic bit check_timed_packet(input int k, input bit nearest);
    int channel = int'(packets[k][30:24]);
    int end_line = int'(packets[k][23:0]);
    bit clean = sent_symbols[k][CLEAN_BIT];
    int length = int'(config_lines[channel][219:208]);
    bit psk = config_lines[channel][220];
    string name = $sformatf("packet of channel %0d", channel);
    int last_sync = -1;
    int packet_end = log_count;
    int symbols = 0;
    int distance;
    logic [2:0] sent;
    logic [2:0] decided;
    bit on_time = 1'b1;

    packet_decided[k] = 0;
    packet_wrong[k] = 0;
    if (nearest)
      name = $sformatf("packet of channel %0d ending at stimulus line %0d", channel, end_line);
    if (length > MAX_SENT_SYMBOLS) begin
      fail($sformatf("%s: packet length %0d, symbols.hex holds at most %0d", name, length,
                     MAX_SENT_SYMBOLS));
      return 1'b0;
    end

    // Last sync word of the packet
    if (nearest) begin
      find_listed_packet(k, last_sync, packet_end);
      if (last_sync < 0) begin
        fail($sformatf("%s: no sync word within 64 symbols of the end of the access code", name));
        return 1'b0;
      end
    end else begin
      for (int w = 0; w < log_count; w++) begin
        if (int'(log_words[w][45:39]) != channel || log_words[w][47:46] != KIND_SYNC)
          continue;
        if (last_sync >= 0 && !log_words[w][RESTART_BIT]) begin
          packet_end = w;
          $display("  channel %0d syncs again after its packet: %s", channel, describe(log_words[w]));
          break;
        end
        last_sync = w;
      end
      if (last_sync < 0) begin
        fail($sformatf("%s, access code ends at stimulus line %0d: no sync word", name, end_line));
        return 1'b0;
      end
    end
    if (log_samples[last_sync] < 0)
      return 1'b0;

    distance = samples_from_end(log_samples[last_sync], end_line);
    if (timing_spread.exists(distance))
      timing_spread[distance]++;
    else
      timing_spread[distance] = 1;
    if (distance < -SYNC_BOUND_SAMPLES || distance > SYNC_BOUND_SAMPLES) begin
      fail($sformatf("%s: last sync word %0d samples from the end of the access code, beyond %0d: %s",
                     name, distance, SYNC_BOUND_SAMPLES, describe(log_words[last_sync])));
      on_time = 1'b0;
    end else if (clean) begin
      clean_packets++;
      if (distance >= -SYNC_NEAR_SAMPLES && distance <= SYNC_NEAR_SAMPLES)
        clean_near++;
    end

    // Symbol k of the packet must come from a sample within its own symbol
    for (int w = last_sync + 1; w < packet_end; w++) begin
      if (int'(log_words[w][45:39]) != channel)
        continue;
      if (log_samples[w] < 0)
        return 1'b0;
      distance = samples_from_end(log_samples[w], end_line);
      if (symbols >= length) begin
        fail($sformatf("%s: symbol word beyond the packet length %0d: %s", name, length,
                       describe(log_words[w])));
        return 1'b0;
      end
      if (on_time && (int'(log_words[w][19:16]) != symbols % 16 ||
                      distance < SAMPLES_PER_SYMBOL * symbols + FIRST_SYMBOL_EARLIEST ||
                      distance > SAMPLES_PER_SYMBOL * symbols + FIRST_SYMBOL_LATEST)) begin
        fail({$sformatf("%s: symbol %0d is due %0d to %0d samples after the access code, ", name,
                        symbols, SAMPLES_PER_SYMBOL * symbols + FIRST_SYMBOL_EARLIEST,
                        SAMPLES_PER_SYMBOL * symbols + FIRST_SYMBOL_LATEST),
              $sformatf("word %0d samples after it is %s", distance, describe(log_words[w]))});
        on_time = 1'b0;
      end
      sent = sent_symbols[k][3 * symbols +: 3];
      decided = psk ? log_words[w][35:33] : {2'b00, log_words[w][33]};
      if (psk) begin
        psk_decided++;
        psk_wrong += int'(decided != sent);
        packet_decided[k]++;
        packet_wrong[k] += int'(decided != sent);
      end else begin
        gfsk_decided++;
        gfsk_wrong += int'(decided != sent);
      end
      symbols++;
    end
    if (symbols != length) begin
      fail($sformatf("%s: %0d symbol words after its last sync word, packet length %0d", name,
                     symbols, length));
      on_time = 1'b0;
    end
    return on_time;
  endfunction

  // The specification gives at most 1.3 % wrong 8-PSK decisions at bin centres, at the test noise
  // and DC. A case that asks for it holds the packets of each sync word to that share.
  localparam int PSK_WRONG_PER_MILLE = 13;

  task automatic check_psk_share(input string label, input int per_mille);
    int channel;
    int first_channel;
    int word_channel;
    int decided;
    int wrong;
    bit counted [MAX_PACKETS];

    foreach (counted[k]) counted[k] = 1'b0;
    for (int k = 0; k < num_packets; k++) begin
      if (counted[k])
        continue;
      first_channel = int'(packets[k][30:24]);
      word_channel = first_channel;
      decided = 0;
      wrong = 0;
      for (int j = k; j < num_packets; j++) begin
        channel = int'(packets[j][30:24]);
        if (config_lines[channel][191:0] != config_lines[first_channel][191:0])
          continue;
        counted[j] = 1'b1;
        decided += packet_decided[j];
        wrong += packet_wrong[j];
        if (channel < word_channel)
          word_channel = channel;
      end
      if (!config_lines[first_channel][220])
        continue;
      $display("  sync word of channel %0d: %0d of %0d 8-PSK decisions differ from the steps sent",
               word_channel, wrong, decided);
      if (decided == 0 || wrong * 1000 > per_mille * decided)
        fail($sformatf("%s: %0d of %0d 8-PSK decisions wrong on the sync word of channel %0d, over %0d.%0d%%",
                       label, wrong, decided, word_channel, per_mille / 10, per_mille % 10));
    end
  endtask

  task automatic check_timed_packets(input string label, input bit nearest, input bit psk_share);
    int whole = 0;
    string spread = "";

    load_sent_symbols();
    timing_spread.delete();
    clean_packets = 0;
    clean_near = 0;
    psk_decided = 0;
    psk_wrong = 0;
    gfsk_decided = 0;
    gfsk_wrong = 0;
    for (int k = 0; k < num_packets; k++)
      whole += check_timed_packet(k, nearest);
    // In order of distance, since the order of an associative array's keys differs by simulator
    for (int d = -4 * 64; d <= 4 * 64; d++)
      if (timing_spread.exists(d))
        spread = {spread, $sformatf(" %0d:%0d", d, timing_spread[d])};
    $display("%s: last sync word from the end of the access code, samples:packets:%s", label, spread);
    $display("  %0d of %0d packets synced on time with every symbol once and in place", whole,
             num_packets);
    $display("  %0d of %0d clean packets with the last sync word within %0d sample", clean_near,
             clean_packets, SYNC_NEAR_SAMPLES);
    if (clean_near * 100 < SYNC_NEAR_PERCENT * clean_packets)
      fail($sformatf("%s: %0d of %0d clean packets have the last sync word within %0d sample, under %0d%%",
                     label, clean_near, clean_packets, SYNC_NEAR_SAMPLES, SYNC_NEAR_PERCENT));
    if (gfsk_decided > 0)
      $display("  GFSK: %0d of %0d decisions differ from the bits sent", gfsk_wrong, gfsk_decided);
    if (psk_decided > 0) begin
      $display("  differential 8-PSK: %0d of %0d decisions differ from the steps sent", psk_wrong,
               psk_decided);
      $display("FIGURE %s_psk_wrong %0d", label, psk_wrong);
    end
    if (psk_share)
      check_psk_share(label, PSK_WRONG_PER_MILLE);
  endtask

  task automatic run_timed_case(input string label, input bit nearest = 1'b0, input bit psk_share = 1'b0);
    reset_all();
    configure();
    begin_pass(0, num_samples);
    match_mode = MATCH_LOG;
    stream(0, num_samples);
    drain();
    check_counters(1'b0);
    check_every_channel_synced();
    check_timed_packets(label, nearest, psk_share);
  endtask

  // Further timing cases in a run that has others before them. The run's summary names the case
  // loaded last, so the errors so far are counted first.
  task automatic run_more_timed_case(input string name, input bit nearest, input bit psk_share);
    $display("case %s: %0d errors", case_name, case_errors());
    load_case(name);
    run_timed_case(name, nearest, psk_share);
  endtask

  // Packets after other signal. Each listed access code follows noise, other bits or a packet of
  // the same word, and the packet on the link whose last sync word is nearest to its end must have
  // that word within 2 samples of the end, so its first symbol word comes 2 to 6 samples after it.
  // A timing move makes a symbol 3 or 5 samples long. The access code counts as lost when no packet
  // of the channel started within it either.
  localparam int SCENE_SYNC_SAMPLES = 2;
  localparam int SCENE_FIRST_EARLIEST = 2;
  localparam int SCENE_FIRST_LATEST = 6;
  localparam int SYMBOL_SHORTEST = 3;
  localparam int SYMBOL_LONGEST = 5;

  int scene_lost;
  int scene_mistimed;

  function automatic bit started_in_code(input int k);
    int channel = int'(packets[k][30:24]);
    int end_line = int'(packets[k][23:0]);
    int distance;

    for (int w = 0; w < log_count; w++)
      if (int'(log_words[w][45:39]) == channel && log_words[w][47:46] == KIND_SYNC &&
          !log_words[w][RESTART_BIT] && log_samples[w] >= 0) begin
        distance = samples_from_end(log_samples[w], end_line);
        if (distance > -4 * 64 && distance <= SCENE_SYNC_SAMPLES)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void check_scene_packet(input int k, input int psk_limit);
    int channel = int'(packets[k][30:24]);
    int end_line = int'(packets[k][23:0]);
    int length = int'(config_lines[channel][219:208]);
    bit psk = config_lines[channel][220];
    string name = $sformatf("packet of channel %0d ending at stimulus line %0d", channel, end_line);
    int last_sync;
    int packet_end;
    int distance = 4 * 64;
    int previous = 0;
    int symbols = 0;
    logic [2:0] sent;
    logic [2:0] decided;

    packet_decided[k] = 0;
    packet_wrong[k] = 0;
    find_listed_packet(k, last_sync, packet_end);
    if (last_sync >= 0 && log_samples[last_sync] >= 0) begin
      distance = samples_from_end(log_samples[last_sync], end_line);
      if (timing_spread.exists(distance))
        timing_spread[distance]++;
      else
        timing_spread[distance] = 1;
    end

    // Last sync word
    if (distance < -SCENE_SYNC_SAMPLES || distance > SCENE_SYNC_SAMPLES) begin
      if (!started_in_code(k)) begin
        scene_lost++;
        if (last_sync < 0)
          fail($sformatf("%s: access code lost, no packet of the channel within 64 symbols", name));
        else
          fail($sformatf("%s: access code lost, the nearest packet has its last sync word %0d samples away and started before the code: %s",
                         name, distance, describe(log_words[last_sync])));
      end else begin
        scene_mistimed++;
        fail($sformatf("%s: last sync word %0d samples from the end of the access code, beyond %0d: %s",
                       name, distance, SCENE_SYNC_SAMPLES, describe(log_words[last_sync])));
      end
      return;
    end

    // Symbol words in place
    for (int w = last_sync + 1; w < packet_end; w++) begin
      if (int'(log_words[w][45:39]) != channel)
        continue;
      if (log_samples[w] < 0 || symbols >= length) begin
        scene_mistimed++;
        fail($sformatf("%s: symbol word without its sample or beyond the packet length %0d: %s", name,
                       length, describe(log_words[w])));
        return;
      end
      distance = samples_from_end(log_samples[w], end_line);
      if (int'(log_words[w][19:16]) != symbols % 16 ||
          (symbols == 0 && (distance < SCENE_FIRST_EARLIEST || distance > SCENE_FIRST_LATEST)) ||
          (symbols > 0 && (distance - previous < SYMBOL_SHORTEST || distance - previous > SYMBOL_LONGEST))) begin
        scene_mistimed++;
        fail($sformatf("%s: symbol %0d from %0d samples after the end of the access code, the one before from %0d: %s",
                       name, symbols, distance, previous, describe(log_words[w])));
        return;
      end
      previous = distance;
      sent = sent_symbols[k][3 * symbols +: 3];
      decided = psk ? log_words[w][35:33] : {2'b00, log_words[w][33]};
      if (psk) begin
        psk_decided++;
        psk_wrong += int'(decided != sent);
        packet_decided[k]++;
        packet_wrong[k] += int'(decided != sent);
      end else begin
        gfsk_decided++;
        gfsk_wrong += int'(decided != sent);
      end
      symbols++;
    end
    if (symbols != length) begin
      scene_mistimed++;
      fail($sformatf("%s: %0d symbol words after its last sync word, packet length %0d", name,
                     symbols, length));
      return;
    end
    if (psk && psk_limit != NO_LIMIT && packet_wrong[k] > psk_limit)
      fail($sformatf("%s: %0d of %0d 8-PSK decisions wrong, over %0d", name, packet_wrong[k],
                     packet_decided[k], psk_limit));
  endfunction

  task automatic run_scene_case(input string label, input int psk_packet_limit,
                                input int psk_share_per_mille);
    string spread = "";

    reset_all();
    configure();
    begin_pass(0, num_samples);
    match_mode = MATCH_LOG;
    stream(0, num_samples);
    drain();
    check_counters(1'b0);
    check_every_channel_synced();

    load_sent_symbols();
    timing_spread.delete();
    scene_lost = 0;
    scene_mistimed = 0;
    psk_decided = 0;
    psk_wrong = 0;
    gfsk_decided = 0;
    gfsk_wrong = 0;
    for (int k = 0; k < num_packets; k++)
      check_scene_packet(k, psk_packet_limit);
    for (int d = -4 * 64; d <= 4 * 64; d++)
      if (timing_spread.exists(d))
        spread = {spread, $sformatf(" %0d:%0d", d, timing_spread[d])};
    $display("%s: last sync word from the end of the access code, samples:packets:%s", label, spread);
    $display("  %0d packets listed, %0d access codes lost, %0d packets mistimed", num_packets,
             scene_lost, scene_mistimed);
    if (gfsk_decided > 0)
      $display("  GFSK: %0d of %0d decisions differ from the bits sent", gfsk_wrong, gfsk_decided);
    if (psk_decided > 0) begin
      $display("  differential 8-PSK: %0d of %0d decisions differ from the steps sent", psk_wrong,
               psk_decided);
      $display("FIGURE %s_psk_wrong %0d", label, psk_wrong);
    end
    if (psk_share_per_mille != NO_LIMIT)
      check_psk_share(label, psk_share_per_mille);
  endtask

  task automatic run_more_scene_case(input string name, input int psk_packet_limit,
                                     input int psk_share_per_mille);
    $display("case %s: %0d errors", case_name, case_errors());
    load_case(name);
    run_scene_case(name, psk_packet_limit, psk_share_per_mille);
  endtask

  // The bins7 case needs the design elaborated with NUM_BINS = 7. The bench overrides no parameter
  // of the design, so this run is made on a copy of the RTL with that default and is not one of
  // sign-off's runs.
  task automatic run_sync_timing_bins7();
    logic [31:0] config_word;

    reset_all();
    master.read(CONFIG, config_word);
    if (config_word[2:0] != 3'd7) begin
      fail($sformatf("sync_timing_bins7 needs NUM_BINS = 7, CONFIG reads %0d bins", config_word[2:0]));
      return;
    end
    run_timed_case("sync_timing_bins7");
    run_more_timed_case("short_packets_bins7", 1'b1, 1'b0);
  endtask

  task automatic run_errors();
    run_stream_case("errors", 1'b0, 0.0);
    if (model_back_to_back == 0 || model_close == 0 || model_channel == 0)
      fail("the errors case lacks one kind of input error");
    check_close_distances(7'd50);
    check_enable_isolation(7'd60, 7'd61);
    check_busy_counters();
    check_packet_bounds();
  endtask

  // Rule 3 at every distance, with a pause after each pair that clears the window
  task automatic check_close_distances(input logic [6:0] channel);
    int close_before = model_close;

    commit_channel(int'(channel), 1'b1, SILENT_REFERENCE);
    for (int distance = 2; distance <= CLOSE_CYCLES; distance++) begin
      @(negedge clk_core);
      offer_sample(channel);
      @(negedge clk_core);
      drive_idle();
      repeat (distance - 2) @(negedge clk_core);
      @(negedge clk_core);
      offer_sample(channel);
      @(negedge clk_core);
      drive_idle();
      repeat (CLOSE_CYCLES + 2) @(negedge clk_core);
    end
    drain();
    $display("rule 3 at distances 2 to %0d: %0d drops expected", CLOSE_CYCLES,
             model_close - close_before);
    check_counters(1'b0);
  endtask

  // A commit changes the enable of its own channel only. Every channel gets one sample after a
  // commit that enables one channel and after one that disables another.
  task automatic offer_every_channel();
    for (int c = 0; c < CHANNELS; c++) begin
      @(negedge clk_core);
      offer_sample(7'(c));
      @(negedge clk_core);
      drive_idle();
    end
    drain();
  endtask

  task automatic check_enable_isolation(input logic [6:0] enabled, input logic [6:0] disabled);
    int accepted_before = model_accepted;

    commit_channel(int'(enabled), 1'b1, SILENT_REFERENCE);
    offer_every_channel();
    commit_channel(int'(disabled), 1'b0, SILENT_REFERENCE);
    offer_every_channel();
    $display("enables after commits to channels %0d and %0d: %0d of %0d samples accepted",
             enabled, disabled, model_accepted - accepted_before, 2 * CHANNELS);
    check_counters(1'b0);
  endtask

  // Status counters past 512. With a floor and ratio of 0 every full-window sample in search
  // syncs, but the metric of zero samples is 0, and so is the peak that the search keeps after a
  // packet. A sync then waits until the window holds no sample from before the packet's first sync
  // word, 253 samples after it, or for the 61st sample after the packet end if that comes later. A
  // packet ends on its on-time sample 4 x max(length, 12) samples after the sync. All-zero samples
  // never move the symbol timing, so each channel sends a sync word on its 253rd sample and every
  // 253rd sample after it.
  // A burst then repeats one sample of each acceptance outcome in four consecutive cycles.
  // Sixteen channels at one sample every second cycle is the densest storm, so the run needs
  // about 513 x 253 samples whatever the number of channels.
  localparam int STORM_CHANNELS = 16;
  localparam int STORM_LENGTH = 1;
  localparam int STORM_SPAN = STORM_LENGTH > PEAK_SEARCH_SYMBOLS ? STORM_LENGTH : PEAK_SEARCH_SYMBOLS;
  localparam int STORM_SPACING = 4 * STORM_SPAN + END_WAIT + 1 > SYNC_FILL + 1 ? 4 * STORM_SPAN + END_WAIT + 1
                                                                            : SYNC_FILL + 1;
  localparam int STORM_SYNCS = 512 / STORM_CHANNELS + 1;
  localparam int STORM_FRAMES = SYNC_FILL + STORM_SPACING * STORM_SYNCS;
  localparam int BURST_GROUPS = 1100;
  localparam logic [255:0] STORM_REFERENCE = {35'h0, 1'b0, 12'(STORM_LENGTH), 16'd0, 192'h0};

  // Sync words of a storm channel after its first accepted samples
  function automatic int storm_syncs(input int samples);
    if (samples <= SYNC_FILL)
      return 0;
    return (samples - SYNC_FILL - 1) / STORM_SPACING + 1;
  endfunction

  function automatic int storm_syncs_expected();
    int total = 0;

    for (int c = 0; c < STORM_CHANNELS; c++)
      total += storm_syncs(channel_accepted[c]);
    return total;
  endfunction

  task automatic check_busy_counters();
    int first = num_samples;
    int middle;
    int last;

    reset_all();
    for (int c = 0; c < STORM_CHANNELS; c++)
      commit_channel(c, 1'b1, STORM_REFERENCE);
    last = first;
    for (int frame = 0; frame < STORM_FRAMES; frame++)
      for (int c = 0; c < STORM_CHANNELS; c++) begin
        stimulus[last] = {1'b0, 8'd2, 1'b0, 7'(c), 24'h0};
        last++;
      end
    middle = last;

    // Accepted, back to back, close and out of range
    for (int group = 0; group < BURST_GROUPS; group++) begin
      for (int k = 0; k < 3; k++) begin
        stimulus[last] = {1'b0, 8'(k == 0 ? 2 : 1), 1'b0, 7'(group % STORM_CHANNELS), 24'h0};
        last++;
      end
      stimulus[last] = {1'b0, 8'd1, 1'b0, 7'd127, 24'h0};
      last++;
    end

    begin_pass(first, last);
    match_mode = MATCH_LOG;
    stream(first, middle);
    drain();
    $display("zero samples with a floor of 0: %0d sync words on %0d channels, %0d samples apart",
             sync_words, STORM_CHANNELS, STORM_SPACING);
    if (model_accepted != STORM_CHANNELS * STORM_FRAMES)
      fail($sformatf("storm: bench acceptance gives %0d samples, expected %0d", model_accepted,
                     STORM_CHANNELS * STORM_FRAMES));
    if (sync_words != STORM_CHANNELS * STORM_SYNCS)
      fail($sformatf("%0d sync words, expected %0d", sync_words, STORM_CHANNELS * STORM_SYNCS));

    // The storm channels keep syncing on their accepted burst samples
    stream(middle, last);
    drain();
    if (model_back_to_back != BURST_GROUPS || model_close != BURST_GROUPS ||
        model_channel != BURST_GROUPS)
      fail($sformatf("burst: bench acceptance gives %0d, %0d and %0d drops", model_back_to_back,
                     model_close, model_channel));
    $display("after the burst: %0d sync words, expected %0d", sync_words, storm_syncs_expected());
    if (sync_words != storm_syncs_expected())
      fail($sformatf("after the burst: %0d sync words, expected %0d", sync_words,
                     storm_syncs_expected()));

    // With the count above, a sync word on every place of the grid and nowhere else
    for (int w = 0; w < log_count; w++)
      if (log_words[w][47:46] == KIND_SYNC && log_samples[w] >= 0 &&
          (channel_ordinal[log_samples[w]] < SYNC_FILL ||
           (channel_ordinal[log_samples[w]] - SYNC_FILL) % STORM_SPACING != 0))
        fail($sformatf("storm: sync word from the %0d. sample of its channel: %s",
                       channel_ordinal[log_samples[w]] + 1, describe(log_words[w])));
    check_counters(1'b0);
  endtask

  task automatic run_commit();
    if (num_commits == 0)
      fail("the commit case has no commit.hex");
    run_stream_case("commit", 1'b0, 0.0);
    check_commit_under_reset();
  endtask

  // hresetn during a commit. Live channels that sync on word A each get one commit of word B,
  // with hresetn low for 1 to 3 hclk cycles from one of the edges from the COMMIT address phase
  // on. The address-phase edge falls in each quarter of the clk_core period for the edges where
  // the request crosses and is applied, and in two of them later on. Word A and then word B are
  // sent afterwards on all of these channels, and each must sync on exactly one.
  localparam int RESET_SWEEP_EDGES = 16;
  localparam int RESET_FINE_EDGES = 12;
  localparam int RESET_SWEEP_OFFSETS = 4 * RESET_FINE_EDGES +
                                       2 * (RESET_SWEEP_EDGES - RESET_FINE_EDGES);
  localparam int RESET_CONTROLS = 2;
  localparam int RESET_CHANNELS = RESET_SWEEP_OFFSETS + RESET_CONTROLS;
  localparam int RESET_FIRST_CHANNEL = 8;
  localparam int RESET_SYNC_WINDOW = 8;
  localparam int RESET_REPLAY_TAIL = 32;
  localparam int RESET_REPLAY_GAP = 2;

  int replay_frame [int];
  int sweep_edge [RESET_SWEEP_OFFSETS];
  int sweep_quarter [RESET_SWEEP_OFFSETS];
  int sweep_width [RESET_SWEEP_OFFSETS];
  real sweep_phase [RESET_SWEEP_OFFSETS];
  bit sweep_completed [RESET_SWEEP_OFFSETS];
  int sweep_waits [RESET_SWEEP_OFFSETS];

  // Fraction of a clk_core period from the last rising clk_core edge to time t
  function automatic real core_phase(input real t);
    real since = t - period_ns / 2.0;

    return (since - period_ns * $floor(since / period_ns)) / period_ns;
  endfunction

  // One COMMIT write with hresetn sampled low at hclk edges first_edge to first_edge + width - 1,
  // counted from the edge that samples the address phase. The caller stands between two hclk
  // edges. hwdata keeps the COMMIT value only while the data phase runs, and during the reset
  // every cycle also offers a write that the slave must ignore.
  task automatic commit_across_reset(input int channel, input int first_edge, input int width,
                                     output bit completed, output int waits);
    logic [31:0] value;
    bit data_phase;
    bit data_ending;
    bit in_reset;
    bit next_in_reset;

    value = {23'h0, 1'b1, 1'b0, 7'(channel)};
    data_phase = 1'b1;
    data_ending = 1'b0;
    completed = 1'b0;
    waits = 0;
    for (int edge_index = 0; edge_index <= first_edge + width; edge_index++) begin
      in_reset = edge_index >= first_edge && edge_index < first_edge + width;
      hresetn = !in_reset;
      if (edge_index == 0)
        master.drive(1'b1, 1'b1, COMMIT, $urandom());
      else if (in_reset)
        master.drive(1'b1, 1'b1, edge_index % 2 == 0 ? COMMIT : STAGE0 + 12'(4 * (edge_index % 8)),
                     $urandom());
      else
        master.drive(1'b0, 1'b0, 12'h0, data_phase ? value : $urandom());

      @(posedge hclk);
      if (in_reset || data_ending)
        data_phase = 1'b0;
      data_ending = 1'b0;

      @(negedge hclk);
      if (!data_phase)
        continue;
      if (hreadyout !== 1'b1) begin
        waits++;
        continue;
      end
      next_in_reset = edge_index + 1 >= first_edge && edge_index + 1 < first_edge + width;
      if (!next_in_reset) begin
        completed = 1'b1;
        if (hresp !== 1'b0)
          fail($sformatf("COMMIT of channel %0d ended with hresp %b", channel, hresp));
      end
      data_ending = 1'b1;
    end
    hresetn = 1'b1;
    master.drive(1'b0, 1'b0, 12'h0, $urandom());
  endtask

  task automatic expect_commit_idle(input string what);
    logic [31:0] status;

    for (int attempt = 0; attempt < 16; attempt++) begin
      master.read(STATUS, status);
      if (status == 32'h0)
        break;
    end
    if (status != 32'h0)
      fail($sformatf("%s: STATUS reads 0x%08h", what, status));
    master.expect_read(COMMIT, 32'h0, what);
    master.expect_read(STAGE0, 32'h0, what);
    master.expect_read(STAGE0 + 12'h18, 32'h0, what);
  endtask

  function automatic void plan_reset_sweep();
    int k = 0;

    for (int edge_index = 0; edge_index < RESET_SWEEP_EDGES; edge_index++)
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (edge_index >= RESET_FINE_EDGES && quarter % 2 != edge_index % 2)
          continue;
        sweep_edge[k] = edge_index;
        sweep_quarter[k] = quarter;
        sweep_width[k] = 1 + k % 3;
        k++;
      end
  endfunction

  task automatic commit_reset_sweep(input logic [255:0] reference, input int start_line,
                                    input int deadline_line);
    int attempts;
    real phase;

    wait (offered >= start_line);
    for (int k = 0; k < RESET_SWEEP_OFFSETS; k++) begin
      for (int w = 0; w < 8; w++)
        master.write(STAGE0 + 12'(4 * w), reference[32 * w +: 32]);

      // Start when the address-phase edge falls in the wanted quarter of a clk_core period
      attempts = 0;
      do begin
        @(negedge hclk);
        phase = core_phase($realtime + HCLK_PERIOD_NS / 2.0);
        attempts++;
      end while (int'($floor(phase * 4.0)) != sweep_quarter[k] && attempts < 16);
      if (attempts == 16)
        fail($sformatf("no hclk edge in quarter %0d of the clk_core period", sweep_quarter[k]));
      sweep_phase[k] = phase;

      commit_across_reset(RESET_FIRST_CHANNEL + k, sweep_edge[k], sweep_width[k],
                          sweep_completed[k], sweep_waits[k]);
      expect_commit_idle($sformatf("after hresetn at edge %0d of a COMMIT", sweep_edge[k]));
    end
    $display("hresetn sweep ended at replay line %0d of %0d allowed", offered - start_line,
             deadline_line - start_line);
    if (offered >= deadline_line)
      fail($sformatf("the hresetn sweep ended at stimulus line %0d, after word A could sync (%0d)",
                     offered, deadline_line));
  endtask

  function automatic replay_outcome_t replay_outcome(input int channel, input int a_frame,
                                                    input int b_frame, output string seen);
    int frame;
    int a_syncs = 0;
    int b_syncs = 0;
    int other_syncs = 0;

    seen = "";
    for (int w = 0; w < log_count; w++) begin
      if (log_words[w][47:46] != KIND_SYNC || log_words[w][RESTART_BIT] ||
          int'(log_words[w][45:39]) != channel)
        continue;
      frame = replay_frame.exists(log_samples[w]) ? replay_frame[log_samples[w]] : -1;
      seen = {seen, $sformatf(" %0d", frame)};
      if (frame >= a_frame - RESET_SYNC_WINDOW && frame <= a_frame + RESET_SYNC_WINDOW)
        a_syncs++;
      else if (frame >= b_frame - RESET_SYNC_WINDOW && frame <= b_frame + RESET_SYNC_WINDOW)
        b_syncs++;
      else
        other_syncs++;
    end
    if (other_syncs == 0 && a_syncs == 1 && b_syncs == 0)
      return SYNCS_ON_A;
    if (other_syncs == 0 && a_syncs == 0 && b_syncs == 1)
      return SYNCS_ON_B;
    return SYNCS_MIXED;
  endfunction

  task automatic check_commit_under_reset();
    int source = int'(commits[0][6:0]);
    int commit_line = int'(commits[0][27:8]);
    logic [255:0] word_a = config_lines[source][255:0];
    logic [255:0] word_b = commit_refs[0][255:0];
    int source_lines [$];
    int frame_of_line [int];
    int a_frame = -1;
    int b_frame = -1;
    int line;
    int first;
    int last;
    int segment_frames [2][2];
    int channel;
    replay_outcome_t outcome;
    int applied = 0;
    string seen;
    string label;

    // Frames of word A and word B on the commit case's first committed channel
    if (!config_lines[source][256] || !commits[0][7] || word_a == word_b)
      fail("commit case: the first commit must give a new reference to an enabled channel");
    for (int n = 0; n < num_samples; n++)
      if (int'(stimulus[n][30:24]) == source) begin
        frame_of_line[n] = source_lines.size();
        source_lines.push_back(n);
      end
    for (int w = 0; w < num_words; w++) begin
      line = int'(expected[w][67:48]);
      if (expected[w][47:46] != KIND_SYNC || expected[w][RESTART_BIT] ||
          int'(expected[w][45:39]) != source)
        continue;
      if (line < commit_line && a_frame < 0)
        a_frame = frame_of_line[line];
      if (line >= commit_line && b_frame < 0)
        b_frame = frame_of_line[line];
    end

    // The replay leaves out what lies between the first packet and the stretch that carries word
    // B, which in the commit case holds a second copy of word A.
    segment_frames = '{'{0, a_frame + RESET_REPLAY_TAIL},
                       '{b_frame - 4 * (64 + 4), b_frame + RESET_REPLAY_TAIL}};
    if (a_frame < 0 || b_frame < 0 || segment_frames[1][0] <= segment_frames[0][1] ||
        segment_frames[1][1] > source_lines.size()) begin
      fail($sformatf("commit case: channel %0d syncs on A at frame %0d and on B at %0d, too close",
                     source, a_frame, b_frame));
      return;
    end

    first = num_samples;
    last = first;
    replay_frame.delete();
    foreach (segment_frames[segment])
      for (int frame = segment_frames[segment][0]; frame < segment_frames[segment][1]; frame++)
        for (int k = 0; k < RESET_CHANNELS; k++) begin
          stimulus[last] = {1'b0, 8'(RESET_REPLAY_GAP), 1'b0, 7'(RESET_FIRST_CHANNEL + k),
                            stimulus[source_lines[frame]][23:0]};
          replay_frame[last] = frame;
          last++;
        end

    reset_all();
    plan_reset_sweep();
    for (int k = 0; k < RESET_CHANNELS; k++)
      commit_channel(RESET_FIRST_CHANNEL + k, 1'b1, word_a);
    begin_pass(first, last);
    match_mode = MATCH_LOG;
    fork
      stream(first, last);
      commit_reset_sweep(word_b, first + 4 * RESET_CHANNELS,
                         first + (a_frame - RESET_SYNC_WINDOW) * RESET_CHANNELS);
    join
    drain();

    $display("hresetn during a commit, word A at frame %0d and word B at frame %0d of channel %0d:",
             a_frame, b_frame, source);
    for (int k = 0; k < RESET_CHANNELS; k++) begin
      channel = RESET_FIRST_CHANNEL + k;
      outcome = replay_outcome(channel, a_frame, b_frame, seen);
      label = outcome == SYNCS_ON_A ? "not applied, syncs on A" :
              outcome == SYNCS_ON_B ? "applied once, syncs on B" : "syncs on neither alone";
      if (k >= RESET_SWEEP_OFFSETS) begin
        $display("  no commit, channel %2d: %s (sync frames%s)", channel, label, seen);
        if (outcome != SYNCS_ON_A)
          fail($sformatf("channel %0d, never committed again, lost word A", channel));
        continue;
      end

      $display("  edge %2d phase %.2f low %0d, channel %2d, %2d waits%s: %s (sync frames%s)",
               sweep_edge[k], sweep_phase[k], sweep_width[k], channel, sweep_waits[k],
               sweep_completed[k] ? ", ended OKAY" : "", label, seen);
      if (outcome == SYNCS_ON_B)
        applied++;
      if (outcome == SYNCS_MIXED)
        fail($sformatf("channel %0d syncs on neither word A nor word B alone (sync frames%s)",
                       channel, seen));
      else if (sweep_edge[k] == 0 && outcome != SYNCS_ON_A)
        fail($sformatf("channel %0d: a COMMIT whose address phase met hresetn was applied",
                       channel));
      else if (sweep_completed[k] && outcome != SYNCS_ON_B)
        fail($sformatf("channel %0d: a COMMIT that ended OKAY was not applied", channel));
    end
    $display("  %0d of %0d commits applied", applied, RESET_SWEEP_OFFSETS);

    // The handshake still works, on a channel outside the replay
    commit_channel(CHANNELS - 1, 1'b0, SILENT_REFERENCE);
    check_counters(1'b0);
  endtask

  // Floor exactness. With a ratio of 0 a channel syncs on the first full-window sample whose metric
  // reaches the floor. All replay channels get the same samples after their commits and so compute
  // the same metrics, which a first pass finds and a second pass uses as floors.
  // The lead of zero samples makes the first full window nearly empty, so the metric climbs through
  // the whole range. It is a whole number of symbols, which keeps the sample phases of the case.
  localparam int FLOOR_CHANNELS = 16;
  localparam int FLOOR_FIRST_CHANNEL = 40;
  localparam int FLOOR_LEAD = 4 * 64;
  localparam int FLOOR_PAIRS = 8;
  localparam int FLOOR_TAIL = 15;

  function automatic logic [255:0] with_floor(input logic [255:0] reference, input int floor);
    logic [255:0] word = reference;

    word[207:192] = 16'(floor);
    word[230:221] = 10'd0;
    return word;
  endfunction

  task automatic replay_floors(input int source, input int source_lines [$], input int last_frame,
                               input int floors [$], output int sync_frame [$],
                               output int sync_metric [$]);
    int first = num_samples;
    int last = first;
    int channels = floors.size();
    int gap = (CLOSE_CYCLES + channels - 1) / channels;
    int channel;

    if (gap < 2)
      gap = 2;
    reset_all();
    for (int k = 0; k < channels; k++)
      commit_channel(FLOOR_FIRST_CHANNEL + k, 1'b1,
                     with_floor(config_lines[source][255:0], floors[k]));
    replay_frame.delete();
    for (int frame = 0; frame <= FLOOR_LEAD + last_frame; frame++)
      for (int k = 0; k < channels; k++) begin
        stimulus[last] = {1'b0, 8'(gap), 1'b0, 7'(FLOOR_FIRST_CHANNEL + k), 24'h0};
        if (frame >= FLOOR_LEAD)
          stimulus[last][23:0] = stimulus[source_lines[frame - FLOOR_LEAD]][23:0];
        replay_frame[last] = frame;
        last++;
      end
    begin_pass(first, last);
    match_mode = MATCH_LOG;
    stream(first, last);
    drain();

    sync_frame.delete();
    sync_metric.delete();
    for (int k = 0; k < channels; k++) begin
      sync_frame.push_back(-1);
      sync_metric.push_back(-1);
    end
    for (int w = log_count - 1; w >= 0; w--) begin
      channel = int'(log_words[w][45:39]) - FLOOR_FIRST_CHANNEL;
      if (log_words[w][47:46] != KIND_SYNC || log_words[w][RESTART_BIT] || channel < 0 ||
          channel >= channels || !replay_frame.exists(log_samples[w]))
        continue;
      sync_frame[channel] = replay_frame[log_samples[w]];
      sync_metric[channel] = int'(log_words[w][33:21]);
    end
    for (int k = 0; k < channels; k++)
      if (sync_frame[k] >= 0 && sync_metric[k] < floors[k])
        fail($sformatf("floor %0d: sync at frame %0d with metric %0d", floors[k], sync_frame[k],
                       sync_metric[k]));
  endtask

  task automatic check_floor_exactness();
    int source = -1;
    int sync_line = -1;
    int case_metric;
    int source_lines [$];
    int last_frame = -1;
    int floors [$];
    int frames [$];
    int metrics [$];
    int found_frames [$];
    int found_metrics [$];
    int pick;
    bit bit_seen [2][16];
    string reached = "";
    string exercised = "";

    // First sync word of the case and the samples of its channel
    for (int w = 0; w < num_words && source < 0; w++)
      if (expected[w][47:46] == KIND_SYNC && !expected[w][RESTART_BIT]) begin
        source = int'(expected[w][45:39]);
        sync_line = int'(expected[w][67:48]);
        case_metric = int'(expected[w][33:21]);
      end
    if (source < 0) begin
      fail("floor check: the case has no sync word");
      return;
    end
    for (int n = 0; n < num_samples; n++)
      if (int'(stimulus[n][30:24]) == source) begin
        if (n == sync_line)
          last_frame = source_lines.size() + FLOOR_TAIL;
        source_lines.push_back(n);
      end
    if (last_frame >= source_lines.size()) begin
      fail($sformatf("floor check: channel %0d has too few samples after its sync", source));
      return;
    end

    // Metrics that the packet reaches. A floor of 0 syncs on the first full window.
    for (int k = 0; k < FLOOR_CHANNELS; k++)
      floors.push_back(k * case_metric / FLOOR_CHANNELS);
    replay_floors(source, source_lines, last_frame, floors, found_frames, found_metrics);
    if (found_frames[0] != SYNC_FILL)
      fail($sformatf("floor 0: sync at frame %0d, expected %0d", found_frames[0], SYNC_FILL));
    for (int k = 0; k < FLOOR_CHANNELS; k++) begin
      if (found_frames[k] < 0)
        fail($sformatf("floor %0d, below the case's metric %0d: no sync", floors[k],
                       case_metric));
      else if (k > 0 && (found_frames[k] < found_frames[k - 1] ||
                         found_metrics[k] < found_metrics[k - 1] ||
                         (found_frames[k] == found_frames[k - 1]) !=
                         (found_metrics[k] == found_metrics[k - 1])))
        fail($sformatf("floor %0d syncs at frame %0d (metric %0d), floor %0d at %0d (%0d)",
                       floors[k - 1], found_frames[k - 1], found_metrics[k - 1], floors[k],
                       found_frames[k], found_metrics[k]));
      else if (k == 0 || found_frames[k] != found_frames[k - 1]) begin
        frames.push_back(found_frames[k]);
        metrics.push_back(found_metrics[k]);
      end
    end
    foreach (metrics[r])
      reached = {reached, $sformatf(" %0d@%0d", metrics[r], frames[r])};
    $display("floor check on channel %0d, metric@frame:%s", source, reached);
    if (metrics.size() < FLOOR_PAIRS) begin
      fail($sformatf("floor check: only %0d distinct metrics reached", metrics.size()));
      return;
    end

    // Floor at some of these metrics and one above each, spread over the range
    for (int r = 0; r < FLOOR_PAIRS; r++) begin
      pick = r * (metrics.size() - 1) / (FLOOR_PAIRS - 1);
      frames[r] = frames[pick];
      metrics[r] = metrics[pick];
    end
    frames = frames[0:FLOOR_PAIRS - 1];
    metrics = metrics[0:FLOOR_PAIRS - 1];
    floors.delete();
    foreach (metrics[r]) begin
      floors.push_back(metrics[r]);
      floors.push_back(metrics[r] + 1);
    end
    replay_floors(source, source_lines, last_frame, floors, found_frames, found_metrics);
    foreach (metrics[r]) begin
      if (found_frames[2 * r] != frames[r] || found_metrics[2 * r] != metrics[r])
        fail($sformatf("floor %0d: sync at frame %0d with metric %0d, expected frame %0d",
                       metrics[r], found_frames[2 * r], found_metrics[2 * r], frames[r]));
      if (found_frames[2 * r + 1] >= 0 && found_frames[2 * r + 1] <= frames[r])
        fail($sformatf("floor %0d: sync at frame %0d with metric %0d, expected after frame %0d",
                       metrics[r] + 1, found_frames[2 * r + 1], found_metrics[2 * r + 1],
                       frames[r]));
      for (int b = 0; b < 16; b++) begin
        bit_seen[(metrics[r] >> b) & 1][b] = 1'b1;
        bit_seen[((metrics[r] + 1) >> b) & 1][b] = 1'b1;
      end
    end
    for (int b = 0; b < 16; b++)
      if (bit_seen[0][b] && bit_seen[1][b])
        exercised = {exercised, $sformatf(" %0d", b)};
    $display("  floors at and above %0d metrics, floor bits set and clear:%s", metrics.size(),
             exercised);
  endtask

  // Commits to tracking channels at every offset from their last sample, so that over the run a
  // commit lands on every pipeline stage of some sample
  function automatic int least_hits(input int hits [SWEEP_OFFSETS]);
    int least = hits[0];

    foreach (hits[k])
      if (hits[k] < least)
        least = hits[k];
    return least;
  endfunction

  function automatic bit ready_for_commit(input int channel);
    return config_lines[channel][256] && packet_state[channel] == PACKET_TRACK &&
           packet_symbols[channel] >= SWEEP_FIRST_SYMBOL &&
           packet_symbols[channel] <= SWEEP_LAST_SYMBOL;
  endfunction

  function automatic int sweep_offset(input int channel);
    int offset = cycle - channel_last_capture[channel];

    return offset < SWEEP_OFFSETS ? offset : -1;
  endfunction

  // Each channel is committed while it tracks and must send nothing more until it syncs again on
  // the next sync word of the case.
  task automatic commit_sweep(input int last_commit_sample, output int commits,
                              output int hits [SWEEP_OFFSETS]);
    int channel;
    int offset;
    int least;
    bit all_tracking;
    logic [31:0] unused;
    bit error_response;
    int waits;

    commits = 0;
    foreach (hits[k]) hits[k] = 0;

    // First packet of every channel, matched against the model
    do begin
      @(negedge hclk);
      all_tracking = 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (config_lines[c][256] && !ready_for_commit(c))
          all_tracking = 1'b0;
    end while (!all_tracking && offered < last_commit_sample);
    if (!all_tracking)
      fail("kill: not every channel tracks a packet before the commits");
    match_mode = MATCH_RULES;

    // STAGE registers hold the last reference that configure() wrote, the one every channel shares
    while (offered < last_commit_sample) begin
      @(negedge hclk);
      least = least_hits(hits);
      channel = -1;
      for (int c = 0; c < CHANNELS && channel < 0; c++) begin
        offset = sweep_offset(c);
        if (ready_for_commit(c) && offset >= 0 && hits[offset] == least)
          channel = c;
      end
      if (channel < 0)
        continue;

      hits[sweep_offset(channel)]++;
      packet_state[channel] = PACKET_COMMITTED;
      commit_end_edge[channel] = 32'h7FFF_FFFF;
      restart_channel(channel);
      master.transfer(1'b1, COMMIT, 3'b010, {23'h0, 1'b1, 1'b0, 7'(channel)}, unused,
                      error_response, waits);
      if (error_response || waits == 0)
        fail($sformatf("kill: commit of channel %0d: error %0d, %0d wait states", channel,
                       error_response, waits));
      commit_end_edge[channel] = cycle;
      commits++;
    end
  endtask

  task automatic run_kill();
    int commits;
    int hits [SWEEP_OFFSETS];
    int untracked = 0;

    reset_all();
    configure();
    begin_pass(0, num_samples);
    fork
      stream(0, num_samples);
      commit_sweep(num_samples - num_samples / 32, commits, hits);
    join
    drain();

    $display("kill: %0d commits, %0d channels synced again, %0d words from samples during a commit",
             commits, resyncs, words_in_commit);
    $display("  commits by offset from the last sample: %p", hits);
    if (least_hits(hits) == 0)
      fail("kill: some offset from the last sample got no commit");
    foreach (packet_state[c])
      if (packet_state[c] == PACKET_COMMITTED)
        untracked++;
    if (commits < SWEEP_MIN_COMMITS || resyncs != commits - untracked)
      fail($sformatf("kill: %0d commits, %0d resyncs, %0d channels not synced again at the end",
                     commits, resyncs, untracked));
    check_counters(1'b0);
    check_write_back_commits();
  endtask

  // Commits at the write-back. Storm channels take a sample every 32 cycles, the closest spacing
  // allowed, and stand 3 cycles apart, so some write-backs meet a tracker read and wait in the
  // buffer. A commit that starts 4 to 8 cycles after the channel's last sample reaches the core
  // about 14 cycles later, while that sample's words wait for their write-back. The distance
  // moves on by one from channel to channel and from round to round.
  localparam int WRITE_BACK_CHANNELS = 10;
  localparam int WRITE_BACK_FIRST_CHANNEL = 64;
  localparam int WRITE_BACK_STAGGER = 3;
  localparam int WRITE_BACK_ROUNDS = 4;
  localparam int WRITE_BACK_FIRST_OFFSET = 4;
  localparam int WRITE_BACK_OFFSETS = 5;

  int write_back_channel [$];
  int write_back_start [$];
  int write_back_end [$];

  task automatic write_back_commits(input int last_line, output int hits [WRITE_BACK_OFFSETS]);
    int channel;
    int offset;
    logic [31:0] unused;
    bit error_response;
    int waits;

    foreach (hits[k]) hits[k] = 0;
    for (int round = 0; round < WRITE_BACK_ROUNDS; round++)
      for (int k = 0; k < WRITE_BACK_CHANNELS; k++) begin
        channel = WRITE_BACK_FIRST_CHANNEL + k;
        offset = (k + round) % WRITE_BACK_OFFSETS;

        // Only a channel that has synced since its last commit
        do @(negedge hclk);
        while ((channel_accepted[channel] < SYNC_FILL + 2 ||
                cycle - channel_last_capture[channel] != WRITE_BACK_FIRST_OFFSET + offset) &&
               offered < last_line);
        if (offered >= last_line) begin
          fail($sformatf("write-back commits: the stream ended in round %0d", round));
          return;
        end

        hits[offset]++;
        restart_channel(channel);
        packet_state[channel] = PACKET_SEARCH;
        write_back_channel.push_back(channel);
        write_back_start.push_back(cycle);
        master.transfer(1'b1, COMMIT, 3'b010, {23'h0, 1'b1, 1'b0, 7'(channel)}, unused,
                        error_response, waits);
        if (error_response || waits == 0)
          fail($sformatf("write-back commits: channel %0d: error %0d, %0d wait states", channel,
                         error_response, waits));
        write_back_end.push_back(cycle);
      end
  endtask

  // The next sync of a storm channel is due STORM_SPACING samples after a sync, unless a commit
  // starts first. It is only required when one more sample of the channel comes before that
  // commit, because the commit kills the samples in the pipeline.
  function automatic bit storm_sync_due(input int sync_sample, input int last);
    int channel = int'(stimulus[sync_sample][30:24]);
    int next_start = 1 << 30;

    foreach (write_back_channel[j])
      if (write_back_channel[j] == channel && write_back_start[j] >= capture_edge[sync_sample] &&
          write_back_start[j] < next_start)
        next_start = write_back_start[j];
    for (int n = sync_sample + 1; n < last; n++)
      if (int'(stimulus[n][30:24]) == channel && capture_edge[n] >= 0 &&
          capture_edge[n] < next_start &&
          channel_ordinal[n] == channel_ordinal[sync_sample] + STORM_SPACING + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // After each commit the channel starts from zero state at one of the samples taken while the
  // commit ran. Its first sync comes from the 253rd sample from there, later ones from every
  // 253rd sample, and no word comes from its samples between the end of the commit and that sync.
  task automatic check_write_back_commits();
    int first = num_samples;
    int last;
    int frames;
    int hits [WRITE_BACK_OFFSETS];
    int channel;
    int sample;
    int during;
    int sync_sample;
    int sync_ordinal;
    int next_start;
    int shortest = 1 << 30;
    int longest = 0;
    int previous_sync [CHANNELS];
    int spaced = 0;

    reset_all();
    for (int k = 0; k < WRITE_BACK_CHANNELS; k++)
      commit_channel(WRITE_BACK_FIRST_CHANNEL + k, 1'b1, STORM_REFERENCE);

    frames = (SYNC_FILL + 2 + CLOSE_CYCLES) * (WRITE_BACK_ROUNDS + 1) + 2 * STORM_SPACING;
    last = first;
    for (int frame = 0; frame < frames; frame++)
      for (int k = 0; k < WRITE_BACK_CHANNELS; k++) begin
        stimulus[last] = {1'b0, 8'(k > 0 ? WRITE_BACK_STAGGER :
                                   CLOSE_CYCLES - WRITE_BACK_STAGGER * (WRITE_BACK_CHANNELS - 1)),
                          1'b0, 7'(WRITE_BACK_FIRST_CHANNEL + k), 24'h0};
        last++;
      end

    write_back_channel.delete();
    write_back_start.delete();
    write_back_end.delete();
    begin_pass(first, last);
    match_mode = MATCH_LOG;
    fork
      stream(first, last);
      write_back_commits(last - WRITE_BACK_CHANNELS * (SYNC_FILL + 2 * STORM_SPACING), hits);
    join
    drain();

    // First sync after each commit
    foreach (write_back_channel[j]) begin
      channel = write_back_channel[j];
      during = 0;
      sync_sample = -1;
      next_start = 1 << 30;
      for (int i = write_back_channel.size() - 1; i > j; i--)
        if (write_back_channel[i] == channel)
          next_start = write_back_start[i];
      for (int n = first; n < last; n++)
        if (int'(stimulus[n][30:24]) == channel && capture_edge[n] > write_back_start[j] &&
            capture_edge[n] <= write_back_end[j])
          during++;
      for (int w = 0; w < log_count && sync_sample < 0; w++) begin
        sample = log_samples[w];
        if (int'(log_words[w][45:39]) != channel || sample < 0 ||
            capture_edge[sample] <= write_back_start[j])
          continue;
        if (log_words[w][47:46] == KIND_SYNC && !log_words[w][RESTART_BIT])
          sync_sample = sample;
        else if (capture_edge[sample] > write_back_end[j])
          fail($sformatf("write-back commits: %s from a sample after commit %0d, before a sync",
                         describe(log_words[w]), j));
      end
      if (write_back_end[j] - write_back_start[j] < shortest)
        shortest = write_back_end[j] - write_back_start[j];
      if (write_back_end[j] - write_back_start[j] > longest)
        longest = write_back_end[j] - write_back_start[j];
      if (sync_sample < 0 || capture_edge[sync_sample] >= next_start) begin
        fail($sformatf("write-back commits: channel %0d sent no sync after commit %0d", channel,
                       j));
        continue;
      end
      sync_ordinal = channel_ordinal[sync_sample];
      if (sync_ordinal < SYNC_FILL || sync_ordinal > SYNC_FILL + during)
        fail({$sformatf("write-back commits: channel %0d syncs on sample %0d after commit %0d,",
                        channel, sync_ordinal + 1, j),
              $sformatf(" expected %0d to %0d", SYNC_FILL + 1, SYNC_FILL + 1 + during)});
    end

    // Later syncs between two commits
    foreach (previous_sync[c]) previous_sync[c] = -1;
    for (int w = 0; w < log_count; w++) begin
      sample = log_samples[w];
      channel = int'(log_words[w][45:39]);
      if (log_words[w][47:46] != KIND_SYNC || log_words[w][RESTART_BIT] || sample < 0 ||
          channel >= CHANNELS)
        continue;
      foreach (write_back_channel[j])
        if (write_back_channel[j] == channel && previous_sync[channel] >= 0 &&
            write_back_start[j] >= capture_edge[previous_sync[channel]] &&
            write_back_start[j] < capture_edge[sample]) begin
          if (storm_sync_due(previous_sync[channel], last))
            fail($sformatf("write-back commits: channel %0d sends no sync %0d samples after one",
                           channel, STORM_SPACING));
          previous_sync[channel] = -1;
        end
      if (previous_sync[channel] >= 0 &&
          channel_ordinal[sample] - channel_ordinal[previous_sync[channel]] != STORM_SPACING)
        fail({$sformatf("write-back commits: channel %0d syncs %0d samples after its last sync,",
                        channel, channel_ordinal[sample] - channel_ordinal[previous_sync[channel]]),
              $sformatf(" expected %0d", STORM_SPACING)});
      else if (previous_sync[channel] >= 0)
        spaced++;
      previous_sync[channel] = sample;
    end
    foreach (previous_sync[c])
      if (previous_sync[c] >= 0 && storm_sync_due(previous_sync[c], last))
        fail($sformatf("write-back commits: channel %0d sends no sync %0d samples after its last",
                       c, STORM_SPACING));

    $display("write-back commits: %0d on %0d storm channels, %0d to %0d cycles each, %0d syncs",
             write_back_channel.size(), WRITE_BACK_CHANNELS, shortest, longest, sync_words);
    $display("  %0d syncs %0d samples after the one before", spaced, STORM_SPACING);
    $display("  commits by start %0d to %0d cycles after the last sample: %p",
             WRITE_BACK_FIRST_OFFSET, WRITE_BACK_FIRST_OFFSET + WRITE_BACK_OFFSETS - 1, hits);
    if (write_back_channel.size() != WRITE_BACK_ROUNDS * WRITE_BACK_CHANNELS)
      fail($sformatf("write-back commits: %0d of %0d made", write_back_channel.size(),
                     WRITE_BACK_ROUNDS * WRITE_BACK_CHANNELS));
    check_counters(1'b0);
  endtask

  task automatic run_ready_drops();
    int half;
    int random_words;

    reset_all();
    configure();
    begin_pass(0, num_samples);
    half = middle_word_sample();
    ready_mode = READY_RANDOM;
    stream(0, half);
    random_words = received;
    ready_mode = READY_SINGLE_DROPS;
    stream(half, num_samples);
    drain();
    ready_mode = READY_HIGH;
    drain();
    $display("%0d words under random drops, %0d under single-cycle drops (%0d drops)", random_words,
             received - random_words, (new_word_count + 2) / 3);
    if (random_words == 0 || received == random_words)
      fail("ready_drops: one kind of drop saw no word");
    expect_all_words("ready_drops");
    check_counters(1'b1);
  endtask

  task automatic run_overflow();
    int words_before;
    int tail_start;
    int after_release;

    reset_all();
    configure();
    begin_pass(0, num_samples);
    match_mode = MATCH_SUBSEQUENCE;
    tail_start = num_samples - num_samples / 8;
    fork
      stream(0, num_samples);
      begin
        wait (received >= 8 || offered >= tail_start);
        @(negedge clk_core);
        ready_mode = READY_LOW;
        repeat (600) @(negedge clk_core);
        ready_mode = READY_HIGH;
        wait (offered >= tail_start);
        $display("middle window: %0d words dropped", missing_sync + missing_symbol);
        if (missing_sync + missing_symbol == 0)
          fail("overflow: the middle window dropped no word");
        @(negedge clk_core);
        ready_mode = READY_LOW;
      end
    join
    drain();
    if (out_valid !== 1'b1)
      fail("overflow: no word held at the end of the stream");
    words_before = received;
    @(negedge clk_core);
    ready_mode = READY_HIGH;
    drain();
    after_release = received - words_before;
    $display("tail window: %0d words held", after_release);
    if (after_release != HELD_WORDS)
      fail($sformatf("overflow: %0d words held, expected %0d", after_release, HELD_WORDS));
    for (int w = next_word; w < active_words; w++)
      count_missing(w);
    $display("  %0d words out, %0d sync and %0d symbol words dropped", matched, missing_sync,
             missing_symbol);
    check_counters(1'b1);
  endtask

  task automatic run_ahb_reset();
    int reset_at;
    logic [31:0] unused;
    bit error_response;
    int waits;
    int spare_channel = -1;

    reset_all();
    configure();
    begin_pass(0, num_samples);
    measure_latency = 1'b1;
    reset_at = middle_word_sample();
    fork
      stream(0, num_samples);
      begin
        wait (offered >= reset_at);
        @(negedge hclk);
        hresetn = 1'b0;

        // A transfer during reset must have no effect
        master.transfer(1'b1, STAGE0 + 12'h4, 3'b010, 32'h1111_2222, unused, error_response,
                        waits);
        repeat (2) @(negedge hclk);

        // Write in the first cycle after release
        hresetn = 1'b1;
        master.transfer(1'b1, STAGE0 + 12'h8, 3'b010, 32'hC0DE_5A17, unused, error_response,
                        waits);
        if (error_response || waits != 0)
          fail("first write after hresetn did not end OKAY without wait");
        master.expect_read(STAGE0 + 12'h8, 32'hC0DE_5A17, "write in the first cycle after hresetn");
        master.expect_read(STAGE0 + 12'h4, 32'h0, "write during hresetn");
        master.expect_read(STAGE0, 32'h0, "STAGE0 after hresetn");
        master.expect_read(COMMIT, 32'h0, "COMMIT after hresetn");
        master.expect_read(ID, ID_VALUE, "ID after hresetn");
        $display("hresetn pulsed at sample %0d, write in the first cycle after release read back",
                 offered);
      end
    join
    drain();
    expect_all_words("ahb_reset");
    check_counters(1'b1);
    report_latency("ahb_reset", 1'b0);

    // Commit path after the AHB reset, on a channel that carries no traffic
    for (int c = CHANNELS - 1; c >= 0 && spare_channel < 0; c--)
      if (!config_lines[c][256])
        spare_channel = c;
    if (spare_channel >= 0)
      commit_channel(spare_channel, 1'b0, 256'h0);
    else
      $display("no disabled channel, commit after hresetn not tried");

    read_after_short_bus_reset();
  endtask

  task automatic expect_taken(input string what, input int accepted, input int wrong_channel);
    int values [7];

    repeat (16) @(negedge hclk);
    read_counters(values);
    $display("%s: ACCEPTED %0d, DROP_CHANNEL %0d, expected %0d and %0d", what, values[0],
             values[3], accepted, wrong_channel);
    if (values[0] != accepted || values[3] != wrong_channel)
      fail($sformatf("%s: ACCEPTED %0d and DROP_CHANNEL %0d, expected %0d and %0d", what,
                     values[0], values[3], accepted, wrong_channel));
    if (model_accepted != accepted || model_channel != wrong_channel)
      fail($sformatf("%s: bench acceptance gives %0d and %0d", what, model_accepted,
                     model_channel));
  endtask

  // Core reset with test_mode high and scan_en low. A reset disables every channel, so the
  // samples around the release go to channel 127, where rule 1 counts them whether or not a
  // channel is enabled.
  task automatic check_test_mode_reset();
    localparam logic [6:0] TEST_CHANNEL = 7'd20;

    // Test mode out of reset
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (8) @(negedge hclk);
    master.expect_read(STATUS, 32'h0, "STATUS in test mode with rst_core_n high");
    commit_channel(TEST_CHANNEL, 1'b1, SILENT_REFERENCE);
    @(negedge clk_core);
    offer_sample(TEST_CHANNEL);
    @(negedge clk_core);
    drive_idle();
    drain();
    expect_taken("test mode, rst_core_n high", 1, 1);

    // Samples in reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    clear_acceptance();
    offer_sample(7'd127);
    @(negedge clk_core);
    offer_sample(7'd127);
    @(negedge clk_core);
    drive_idle();
    wait_core_in_reset();
    master.expect_error(1'b1, COMMIT, 3'b010, 32'h0000_0114, "COMMIT during test-mode reset");
    expect_taken("test mode, rst_core_n low", 0, 0);

    // Release, with samples at the last edge in reset and at E1
    @(negedge clk_core);
    offer_sample(7'd127);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    offer_sample(7'd127);
    @(negedge clk_core);
    drive_idle();
    drain();
    wait_core_ready();
    expect_taken("test mode, samples at the last edge in reset and at E1", 0, 1);

    // Functional mode again, where E1 and E2 are still in reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    test_mode = 1'b0;
    repeat (8) @(negedge clk_core);
    clear_acceptance();
    rst_core_n = 1'b1;
    offer_sample(7'd127);
    @(negedge clk_core);
    offer_sample(7'd127);
    @(negedge clk_core);
    offer_sample(7'd127);
    @(negedge clk_core);
    drive_idle();
    drain();
    wait_core_ready();
    expect_taken("functional mode, samples at E1, E2 and E3", 0, 1);
  endtask

  // Words in flight through a test-mode reset. In test mode the pin reaches the flops without the
  // synchronizer, so the first edge that samples it low empties the output register and pipeline.
  bit quiet_watch = 1'b0;
  int quiet_violations;

  always @(negedge clk_core)
    if (quiet_watch && out_valid !== 1'b0)
      quiet_violations++;

  function automatic int words_in_flight(input int reset_edge, input bit in_pipeline);
    int sample;
    int count = 0;

    for (int w = next_word; w < active_words; w++) begin
      sample = int'(expected[w][67:48]);
      if (capture_edge[sample] < 0)
        break;
      if ((capture_edge[sample] + WORD_LATENCY >= reset_edge) == in_pipeline)
        count++;
    end
    return count;
  endfunction

  task automatic check_test_mode_flight();
    int reset_edge = -1;
    int at_packer = 0;
    int in_pipeline = 0;
    int received_before;
    int values [7];
    int after_reset [7] = '{0, 0, 0, 1, 0, 0, 0};
    logic [47:0] held;

    configure();
    begin_pass(0, num_samples);
    fork
      stream(0, num_samples);
      begin
        do @(negedge clk_core); while (out_valid !== 1'b1 && offered < num_samples);
        ready_mode = READY_LOW;
        test_mode = 1'b1;

        // Reset once the output register and FIFO hold two words and another is in the pipeline
        do begin
          @(negedge clk_core);
          at_packer = words_in_flight(cycle + 1, 1'b0);
          in_pipeline = words_in_flight(cycle + 1, 1'b1);
        end while ((at_packer < 2 || in_pipeline < 1) && offered < num_samples);
        #(period_ns / 4.0);
        held = out_data;
        if (out_valid !== 1'b1)
          fail("test-mode reset: no word held in the output register before the reset");
        rst_core_n = 1'b0;
        reset_edge = cycle + 1;
        clear_acceptance();
        stop_stream = 1'b1;

        @(negedge clk_core);
        if (out_valid !== 1'b0)
          fail($sformatf("test-mode reset: out_valid %b after the first edge in reset, %s",
                         out_valid, describe(held)));
        received_before = received;
        quiet_violations = 0;
        quiet_watch = 1'b1;
      end
    join
    stop_stream = 1'b0;
    $display("test-mode reset at edge %0d: %0d words in the output register and FIFO, %0d later",
             reset_edge, at_packer, in_pipeline);
    if (at_packer < 2 || in_pipeline < 1)
      fail("test-mode reset: the case ran out before enough words were in flight");

    // Samples at the last edge in reset and at E1, then the link stays quiet with out_ready high
    @(negedge clk_core);
    offer_sample(7'd127);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    offer_sample(7'd127);
    @(negedge clk_core);
    drive_idle();
    ready_mode = READY_HIGH;
    repeat (2 * DRAIN_CYCLES) @(negedge clk_core);
    quiet_watch = 1'b0;
    if (quiet_violations != 0 || received != received_before)
      fail($sformatf("test-mode reset: out_valid high in %0d cycles after it, %0d words taken",
                     quiet_violations, received - received_before));

    wait_core_ready();
    repeat (16) @(negedge hclk);
    read_counters(values);
    $display("after the test-mode reset: ACCEPTED %0d, DROP_CHANNEL %0d, other counters %0d",
             values[0], values[3], values[1] + values[2] + values[4] + values[5] + values[6]);
    if (values != after_reset || model_channel != 1 || model_accepted != 0)
      fail("test-mode reset: the sample at E1 was not the only one counted after the reset");
    test_mode = 1'b0;
  endtask

  task automatic run_core_reset();
    int values [7];
    int first_part;
    int reset_edge;

    // Traffic, then rst_core_n alone
    reset_all();
    configure();
    first_part = middle_word_sample();
    begin_pass(0, num_samples);
    measure_latency = 1'b1;
    stream(0, first_part);
    fork
      stream(first_part, first_part + 64 < num_samples ? first_part + 64 : num_samples);
      begin
        repeat (20) @(negedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b0;
        reset_edge = cycle;
      end
    join
    for (int w = 0; w < active_words; w++) begin
      int sample = int'(expected[w][67:48]);
      if (capture_edge[sample] >= 0 && capture_edge[sample] < reset_edge - LATENCY_LIMIT && w >= next_word)
        fail($sformatf("word %0d from sample %0d lost before the core reset", w, sample));
    end
    $display("core reset after %0d of %0d words", matched, active_words);
    if (matched == 0)
      fail("core_reset: no word before the reset");
    measure_latency = 1'b0;

    // The register side keeps working
    wait_core_in_reset();
    master.expect_error(1'b1, COMMIT, 3'b010, 32'h0000_0103, "COMMIT during core reset");
    master.write(STAGE0 + 12'hC, 32'h3C3C_A5A5);
    master.expect_read(STAGE0 + 12'hC, 32'h3C3C_A5A5, "STAGE3 during core reset");
    master.expect_read(ID, ID_VALUE, "ID during core reset");
    repeat (8) @(negedge hclk);
    read_counters(values);
    if (values[0] != 0)
      fail($sformatf("ACCEPTED reads %0d during core reset", values[0]));

    // A sample at the second edge after release is ignored
    clear_acceptance();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    offer_extra(7'd127);
    drain();
    wait_core_ready();
    repeat (16) @(negedge hclk);
    read_counters(values);
    $display("sample at the second edge after release: DROP_CHANNEL %0d, expected 0", values[3]);
    if (values[3] != 0 || model_channel != 0)
      fail("sample at the second edge after release was taken");

    // A sample at the third edge is the first one taken
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    clear_acceptance();
    rst_core_n = 1'b1;
    @(negedge clk_core);
    offer_extra(7'd127);
    drain();
    wait_core_ready();
    repeat (16) @(negedge hclk);
    read_counters(values);
    $display("sample at the third edge after release: DROP_CHANNEL %0d, expected 1", values[3]);
    if (values[3] != 1 || model_channel != 1)
      fail("sample at the third edge after release was not taken");

    check_test_mode_reset();

    // Core reset with a word held in the output register
    configure();
    begin_pass(0, num_samples);
    fork
      stream(0, num_samples);
      begin
        wait (out_valid === 1'b1 || offered == num_samples);
        ready_mode = READY_LOW;
        repeat (6) @(negedge clk_core);
        if (out_valid !== 1'b1)
          fail("no word held in the output register");
        rst_core_n = 1'b0;
        repeat (6) @(negedge clk_core);
        if (out_valid !== 1'b0)
          fail("out_valid did not fall in core reset with out_ready low");
        $display("core reset with a word held at sample %0d", offered);
        stop_stream = 1'b1;
      end
    join
    repeat (8) @(negedge clk_core);
    ready_mode = READY_HIGH;
    stop_stream = 1'b0;

    // Whole case again after release
    clear_acceptance();
    rst_core_n = 1'b1;
    drain();
    wait_core_ready();
    configure();
    begin_pass(0, num_samples);
    measure_latency = 1'b1;
    stream(0, num_samples);
    drain();
    expect_all_words("core_reset replay");
    check_counters(1'b1);
    report_latency("core_reset", 1'b0);

    check_test_mode_flight();
    check_commit_core_reset();
  endtask

  task automatic run_ahb_map();
    logic [11:0] read_only [10] = '{ID, CONFIG, STATUS, ACCEPTED, DROP_BACK_TO_BACK, DROP_CLOSE,
                                   DROP_CHANNEL, SYNC_EVENTS, FIFO_DROP_SYNC, FIFO_DROP_SYMBOL};
    logic [11:0] unmapped [8] = '{12'h010, 12'h03C, 12'h060, 12'h07C, 12'h09C, 12'h0A0, 12'h100,
                                  12'hFFC};

    reset_all();

    // Reset values
    master.expect_read(ID, ID_VALUE, "ID");
    master.expect_read(CONFIG, CONFIG_VALUE, "CONFIG");
    master.expect_read(STATUS, 32'h0, "STATUS");
    master.expect_read(COMMIT, 32'h0, "COMMIT reset value");
    for (int w = 0; w < 8; w++)
      master.expect_read(STAGE0 + 12'(4 * w), 32'h0, "STAGE reset value");
    for (int k = 0; k < 7; k++)
      master.expect_read(ACCEPTED + 12'(4 * k), 32'h0, "counter reset value");

    // Staging registers
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      master.write(STAGE0 + 12'(4 * (bit_index % 8)), 32'h1 << bit_index);
      master.expect_read(STAGE0 + 12'(4 * (bit_index % 8)), 32'h1 << bit_index, "STAGE walking one");
    end
    for (int w = 0; w < 8; w++)
      master.write(STAGE0 + 12'(4 * w), 32'hA5A5_0000 ^ (32'h0101_0101 * w));
    for (int w = 0; w < 8; w++)
      master.expect_read(STAGE0 + 12'(4 * w), 32'hA5A5_0000 ^ (32'h0101_0101 * w), "STAGE pattern");
    // Commits and their wait states
    commit_channel(5, 1'b1, 256'h0);
    $display("COMMIT write: %0d wait states", master.last_waits);
    master.expect_read(COMMIT, 32'h0000_0105, "COMMIT readback");
    master.expect_read(STATUS, 32'h0, "STATUS after commit");
    master.write(STAGE0 + 12'h1C, 32'h0000_0142);
    master.expect_read(STAGE0 + 12'h1C, 32'h0000_0142, "STAGE7 after commit");
    master.expect_error(1'b1, ID, 3'b010, 32'h0000_0123, "write to ID after commit");
    master.expect_read(COMMIT, 32'h0000_0105, "COMMIT after STAGE write and read");
    master.expect_read(COMMIT, 32'h0000_0105, "COMMIT after COMMIT read");
    commit_channel(79, 1'b0, 256'h0);
    master.expect_read(COMMIT, 32'h0000_004F, "COMMIT readback");
    commit_channel(5, 1'b0, 256'h0);

    // Error responses
    for (int w = 0; w < 8; w++)
      master.write(STAGE0 + 12'(4 * w), ~(32'hA5A5_0000 ^ (32'h0101_0101 * w)));
    foreach (unmapped[k]) begin
      master.expect_error(1'b0, unmapped[k], 3'b010, 32'h0, "unmapped read");
      master.expect_error(1'b1, unmapped[k], 3'b010, 32'hFFFF_FFFF, "unmapped write");
    end
    foreach (read_only[k])
      master.expect_error(1'b1, read_only[k], 3'b010, 32'h0000_0000, "write to read-only");
    master.expect_error(1'b0, 12'h001, 3'b010, 32'h0, "misaligned read");
    master.expect_error(1'b0, 12'h042, 3'b010, 32'h0, "misaligned read");
    master.expect_error(1'b1, 12'h043, 3'b010, 32'h0, "misaligned write");
    master.expect_error(1'b1, 12'h00D, 3'b010, 32'h0000_0101, "misaligned COMMIT write");
    master.expect_error(1'b0, STAGE0, 3'b000, 32'h0, "byte read");
    master.expect_error(1'b0, STAGE0, 3'b001, 32'h0, "halfword read");
    master.expect_error(1'b1, STAGE0, 3'b000, 32'h0, "byte write");
    master.expect_error(1'b1, STAGE0 + 12'h4, 3'b001, 32'h0, "halfword write");
    master.expect_error(1'b1, STAGE0 + 12'h8, 3'b011, 32'h0, "doubleword write");
    master.expect_error(1'b1, COMMIT, 3'b010, 32'h0000_0150, "COMMIT channel 80");
    master.expect_error(1'b1, COMMIT, 3'b010, 32'h0000_007F, "COMMIT channel 127");
    for (int w = 0; w < 8; w++)
      master.expect_read(STAGE0 + 12'(4 * w), ~(32'hA5A5_0000 ^ (32'h0101_0101 * w)),
                         "STAGE after failed writes");
    master.expect_read(COMMIT, 32'h0000_0005, "COMMIT after refused COMMIT writes");
    master.expect_read(ID, ID_VALUE, "ID after failed write");
    master.expect_read(CONFIG, CONFIG_VALUE, "CONFIG after failed write");

    // IDLE and BUSY
    master.idle_cycle(2'b00);
    master.idle_cycle(2'b01);
    for (int k = 0; k < 7; k++)
      master.expect_read(ACCEPTED + 12'(4 * k), 32'h0, "counter without traffic");
  endtask

  // Core reset against a waiting COMMIT. A reset enters at the clk_core edge from which the core is
  // in reset, the second edge that samples rst_core_n low. It may still end in OKAY if it enters no
  // more than LATE_RESET_HCLK_CYCLES hclk cycles and LATE_RESET_CORE_CYCLES clk_core cycles before
  // the hclk edge that ends the transfer, because the slave cannot see it in time. An earlier one
  // must end in ERROR.
  localparam int LATE_RESET_HCLK_CYCLES = 3;
  localparam int LATE_RESET_CORE_CYCLES = 1;

  // Reset points in hclk cycles after the COMMIT address phase
  localparam real COMMIT_RESET_FIRST = 0.7;
  localparam real COMMIT_RESET_LAST = 5.0;
  localparam real COMMIT_RESET_END = 13.0;
  localparam int SHORT_RESET_CYCLES = 2;
  localparam int SHORT_RESET_PHASES = 4;
  localparam int TAIL_RESET_PHASES = 2;
  localparam int LONG_RESET_CYCLES = 10;
  localparam int LONG_RESET_PHASES = 2;
  localparam logic [6:0] COMMIT_CHANNEL = 7'd7;
  localparam logic [6:0] RUNNING_FIRST = 7'd1;
  localparam int RUNNING_CHANNELS = 2;
  localparam int RUNNING_GAP = 17;
  localparam int PROBE_SAMPLES = 2;
  localparam int PROBE_SPACING = 40;
  localparam int STATUS_RESETS = 24;
  localparam int STATUS_READS = 16;
  localparam int BOTH_RESET_POINTS = 40;
  localparam int BUS_WAIT_LIMIT = 64;

  real core_rise_time = 0.0;
  real core_period_seen = 0.941;
  bit running_on = 1'b0;
  int reset_trials;
  int reset_okay;
  int reset_error;
  int reset_in_wait;
  int reset_must_error;
  int reset_early_okay;
  int reset_enabled;

  always @(posedge clk_core) begin
    if (core_rise_time > 0.0)
      core_period_seen = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  function automatic real late_reset_ns();
    return LATE_RESET_HCLK_CYCLES * HCLK_PERIOD_NS + LATE_RESET_CORE_CYCLES * core_period_seen;
  endfunction

  // Fraction of a clk_core period from the last rising edge, for times up to one hclk period ahead
  function automatic real core_fraction(input real t);
    real since = t - core_rise_time;

    return (since - core_period_seen * $floor(since / core_period_seen)) / core_period_seen;
  endfunction

  // Keeps a reset edge clear of the clk_core edges, so that the synchronizer samples it one way
  task automatic clear_core_edge();
    real since = $realtime - core_rise_time;

    if (since < 0.05 || since > core_period_seen - 0.05)
      #(0.1);
  endtask

  // Next point a quarter period after or before a rising clk_core edge
  task automatic wait_core_quarter();
    real since = $realtime - core_rise_time;
    real quarter = core_period_seen / 4.0;

    if (since < quarter)
      #(quarter - since);
    else if (since < 3.0 * quarter)
      #(3.0 * quarter - since);
    else
      #(5.0 * quarter - since);
  endtask

  // rst_core_n low from now for width clk_core periods
  task automatic pulse_core_reset(input int width, output real entry);
    real fall = $realtime;

    rst_core_n = 1'b0;
    @(posedge clk_core);
    @(posedge clk_core);
    entry = $realtime;
    #(fall + width * core_period_seen - $realtime);
    rst_core_n = 1'b1;
  endtask

  // COMMIT of the staged word. Stops the run if the bus hangs.
  task automatic commit_staged(input logic [6:0] channel, input bit enable, input string what,
                               output bit error_response, output int waits);
    logic [31:0] unused;

    master.transfer(1'b1, COMMIT, 3'b010, {23'h0, enable, 1'b0, channel}, unused, error_response,
                    waits);
    if (waits > BUS_WAIT_LIMIT) begin
      fail($sformatf("%s: COMMIT of channel %0d got no response, the bus hangs", what, channel));
      finish_run();
    end
  endtask

  task automatic enable_running_channels();
    bit error_response;
    int waits;

    for (int k = 0; k < RUNNING_CHANNELS; k++) begin
      @(negedge hclk);
      commit_staged(RUNNING_FIRST + 7'(2 * k), 1'b1, "running channel", error_response, waits);
      if (error_response || waits == 0)
        fail($sformatf("commit of running channel %0d: error %0d, %0d wait states",
                       RUNNING_FIRST + 7'(2 * k), error_response, waits));
    end
  endtask

  // Each running channel gets a sample every RUNNING_CHANNELS x RUNNING_GAP cycles
  task automatic running_samples();
    int slot = 0;

    while (running_on) begin
      @(negedge clk_core);
      if (slot % RUNNING_GAP == 0)
        offer_sample(RUNNING_FIRST + 7'(2 * ((slot / RUNNING_GAP) % RUNNING_CHANNELS)));
      else
        drive_idle();
      slot++;
    end
    @(negedge clk_core);
    drive_idle();
  endtask

  task automatic read_acceptance(output int values [4]);
    logic [31:0] data;

    for (int k = 0; k < 4; k++) begin
      master.read(ACCEPTED + 12'(4 * k), data);
      values[k] = int'(data[15:0]);
    end
  endtask

  // The COMMIT channel gets PROBE_SAMPLES samples PROBE_SPACING cycles apart and the first running
  // channel one sample between them. Returns ACCEPTED before them and its rise.
  task automatic probe_commit_channel(input string what, output int first_accepted,
                                      output int taken);
    int earlier [4];
    int later [4];

    repeat (16) @(negedge hclk);
    read_acceptance(earlier);
    for (int c = 0; c < PROBE_SAMPLES * PROBE_SPACING; c++) begin
      @(negedge clk_core);
      if (c % PROBE_SPACING == 0)
        offer_sample(COMMIT_CHANNEL);
      else if (c == PROBE_SPACING / 2)
        offer_sample(RUNNING_FIRST);
      else
        drive_idle();
    end
    @(negedge clk_core);
    drive_idle();
    repeat (16) @(negedge hclk);
    read_acceptance(later);

    first_accepted = earlier[0];
    taken = later[0] - earlier[0];
    for (int k = 1; k < 4; k++)
      if (later[k] != earlier[k])
        fail($sformatf("%s: drop counter at 0x%03h went from %0d to %0d", what,
                       ACCEPTED + 12'(4 * k), earlier[k], later[k]));
  endtask

  function automatic string response_name(input bit error_response);
    if (error_response)
      return "ERROR";
    return "OKAY";
  endfunction

  // One COMMIT = 0x107 with rst_core_n low for width cycles from delay_ns after its address phase
  // (moved on to the next quarter point of the clk_core period), the address-phase edge in the
  // given quarter of the clk_core period. The running channels take samples meanwhile.
  task automatic commit_meets_core_reset(input int quarter, input real delay_ns, input int width);
    bit error_response;
    int waits;
    int attempts = 0;
    real address_time;
    real fall;
    real end_time;
    real entry;
    real before_end;
    int first_accepted;
    int taken;
    string label;
    string faults = "";

    enable_running_channels();
    running_on = 1'b1;
    fork
      running_samples();
      begin
        do begin
          @(negedge hclk);
          attempts++;
        end while (int'($floor(core_fraction($realtime + HCLK_PERIOD_NS / 2.0) * 4.0)) != quarter &&
                   attempts < 16);
        if (attempts == 16)
          fail($sformatf("no hclk edge in quarter %0d of the clk_core period", quarter));
        fork
          begin
            commit_staged(COMMIT_CHANNEL, 1'b1, "COMMIT meeting a core reset", error_response,
                          waits);
            end_time = $realtime;
          end
          begin
            @(posedge hclk);
            address_time = $realtime;
            #(delay_ns);
            wait_core_quarter();
            fall = $realtime;
            pulse_core_reset(width, entry);
          end
        join
        running_on = 1'b0;
      end
    join

    before_end = end_time - entry;
    label = $sformatf("%0d-cycle core reset from %.2f hclk cycles after the COMMIT address phase (at %0d/4 of clk_core), entering %.2f ns before the end",
                      width, (fall - address_time) / HCLK_PERIOD_NS, quarter, before_end);
    reset_trials++;
    if (error_response)
      reset_error++;
    else
      reset_okay++;
    if (before_end > 0.0)
      reset_in_wait++;
    if (before_end > late_reset_ns())
      reset_must_error++;
    if (!error_response && before_end > late_reset_ns()) begin
      reset_early_okay++;
      faults = $sformatf(" (allowed only within %.2f ns of the end)", late_reset_ns());
    end

    wait_core_ready();
    clear_acceptance();
    probe_commit_channel(label, first_accepted, taken);
    if (first_accepted != 0)
      faults = {faults, $sformatf(", ACCEPTED %0d before the probe", first_accepted)};
    if (taken >= PROBE_SAMPLES)
      reset_enabled++;
    if (taken != 0)
      faults = {faults, $sformatf(", then ACCEPTED rose by %0d for %0d samples of channel %0d and one of channel %0d, all disabled by the reset",
                                  taken, PROBE_SAMPLES, COMMIT_CHANNEL, RUNNING_FIRST)};
    if (faults != "")
      fail($sformatf("%s: %s%s", label, response_name(error_response), faults));
  endtask

  // Two-cycle core resets at every phase against hclk, with STATUS read in every hclk cycle
  task automatic status_after_short_resets();
    real fall;
    real entry;
    real read_time;
    real first_seen;
    real earliest = 1.0e9;
    real latest = 0.0;
    int shown = 0;
    int ones;
    int reads_after;

    for (int k = 0; k < STATUS_RESETS; k++) begin
      wait_core_ready();
      @(negedge hclk);
      fall = 1.0e12;
      ones = 0;
      reads_after = 0;
      fork
        begin
          for (int c = 0; c < STATUS_READS; c++) begin
            master.drive(1'b1, 1'b0, STATUS, 32'h0);
            @(posedge hclk);
            read_time = $realtime;
            @(negedge hclk);
            if (hreadyout !== 1'b1 || hresp !== 1'b0 || $isunknown(hrdata))
              fail($sformatf("STATUS read %0d around core reset %0d: hreadyout %b hresp %b hrdata 0x%08h",
                             c, k, hreadyout, hresp, hrdata));
            else if (read_time > fall) begin
              reads_after++;
              if (hrdata[0] && ones == 0)
                first_seen = read_time - entry;
              if (hrdata[0])
                ones++;
            end
          end
          master.drive(1'b0, 1'b0, 12'h0, 32'h0);
        end
        begin
          repeat (2) @(posedge hclk);
          #(k * HCLK_PERIOD_NS / STATUS_RESETS);
          clear_core_edge();
          fall = $realtime;
          pulse_core_reset(SHORT_RESET_CYCLES, entry);
        end
      join
      if (ones == 0)
        fail($sformatf("two-cycle core reset %0d/%0d of an hclk period after an hclk edge: STATUS[0] read 0 in all %0d reads after it",
                       k, STATUS_RESETS, reads_after));
      else begin
        shown++;
        if (first_seen < earliest)
          earliest = first_seen;
        if (first_seen > latest)
          latest = first_seen;
      end
    end
    wait_core_ready();
    $display("STATUS[0] read 1 after %0d of %0d two-cycle core resets, first read %.2f to %.2f ns after the core entered reset",
             shown, STATUS_RESETS, earliest, latest);
  endtask

  // COMMIT in the first hclk cycle after hresetn, with rst_core_n released from three hclk cycles
  // before its address phase to two after. The commit either ends in ERROR and leaves the channel
  // disabled, or ends in OKAY and enables it.
  task automatic commit_after_both_resets();
    real offset;
    real address_time;
    real release_time;
    bit error_response;
    int waits;
    int first_accepted;
    int taken;
    int okay = 0;
    string label;

    for (int k = 0; k < BOTH_RESET_POINTS; k++) begin
      offset = (-3.0 + 5.0 * k / BOTH_RESET_POINTS) * HCLK_PERIOD_NS;
      @(negedge hclk);
      rst_core_n = 1'b0;
      hresetn = 1'b0;
      fork
        begin
          repeat (4) @(negedge hclk);
          hresetn = 1'b1;
          commit_staged(COMMIT_CHANNEL, 1'b1, "COMMIT in the first cycle after hresetn",
                        error_response, waits);
        end
        begin
          #(4.5 * HCLK_PERIOD_NS + offset);
          clear_core_edge();
          rst_core_n = 1'b1;
          release_time = $realtime;
        end
        begin
          @(posedge hresetn);
          @(posedge hclk);
          address_time = $realtime;
        end
      join

      label = $sformatf("COMMIT in the first cycle after hresetn, rst_core_n released %.2f hclk cycles from its address phase",
                        (release_time - address_time) / HCLK_PERIOD_NS);
      wait_core_ready();
      clear_acceptance();
      probe_commit_channel(label, first_accepted, taken);
      if (!error_response)
        okay++;
      if (taken != (error_response ? 0 : PROBE_SAMPLES))
        fail($sformatf("%s: %s, then ACCEPTED rose by %0d for %0d samples of channel %0d and one of the disabled channel %0d",
                       label, response_name(error_response), taken, PROBE_SAMPLES, COMMIT_CHANNEL,
                       RUNNING_FIRST));
    end
    $display("COMMIT in the first cycle after hresetn: %0d OKAY, %0d ERROR over %0d core releases",
             okay, BOTH_RESET_POINTS - okay, BOTH_RESET_POINTS);
  endtask

  task automatic check_commit_core_reset();
    int short_points = int'($floor((COMMIT_RESET_LAST - COMMIT_RESET_FIRST) * HCLK_PERIOD_NS /
                                   (period_ns / 2.0))) + 1;
    int tail_points = int'($floor((COMMIT_RESET_END - COMMIT_RESET_LAST) * HCLK_PERIOD_NS /
                                  period_ns));
    int long_points = int'($floor((COMMIT_RESET_END - COMMIT_RESET_FIRST) * HCLK_PERIOD_NS /
                                  period_ns)) + 1;
    bit error_response;
    int waits;
    int first_accepted;
    int taken;

    reset_all();
    status_after_short_resets();
    commit_after_both_resets();

    // The bus reset cleared the staging registers
    for (int w = 0; w < 8; w++)
      master.write(STAGE0 + 12'(4 * w), SILENT_REFERENCE[32 * w +: 32]);
    reset_trials = 0;
    reset_okay = 0;
    reset_error = 0;
    reset_in_wait = 0;
    reset_must_error = 0;
    reset_early_okay = 0;
    reset_enabled = 0;

    // Two-cycle resets every half clk_core period early in the wait and every period later on,
    // ten-cycle resets every period
    for (int quarter = 0; quarter < SHORT_RESET_PHASES; quarter++)
      for (int k = 0; k < short_points; k++)
        commit_meets_core_reset(quarter, COMMIT_RESET_FIRST * HCLK_PERIOD_NS + k * period_ns / 2.0,
                                SHORT_RESET_CYCLES);
    for (int phase = 0; phase < TAIL_RESET_PHASES; phase++)
      for (int k = 1; k <= tail_points; k++)
        commit_meets_core_reset(2 * phase, COMMIT_RESET_LAST * HCLK_PERIOD_NS + k * period_ns,
                                SHORT_RESET_CYCLES);
    for (int phase = 0; phase < LONG_RESET_PHASES; phase++)
      for (int k = 0; k < long_points; k++)
        commit_meets_core_reset(2 * phase + 1, COMMIT_RESET_FIRST * HCLK_PERIOD_NS + k * period_ns,
                                LONG_RESET_CYCLES);
    $display("COMMIT with a core reset: %0d resets, %0d in the wait, %0d of them more than %.2f ns before the end",
             reset_trials, reset_in_wait, reset_must_error, late_reset_ns());
    $display("  %0d OKAY, %0d ERROR, %0d OKAY too early, channel %0d enabled after %0d",
             reset_okay, reset_error, reset_early_okay, COMMIT_CHANNEL, reset_enabled);
    if (reset_must_error == 0 || reset_in_wait == reset_must_error)
      fail("COMMIT with a core reset: the resets did not reach both parts of the wait");

    // The probe sees an enabled channel
    @(negedge hclk);
    commit_staged(COMMIT_CHANNEL, 1'b1, "COMMIT without a core reset", error_response, waits);
    probe_commit_channel("COMMIT without a core reset", first_accepted, taken);
    if (error_response || taken != PROBE_SAMPLES)
      fail($sformatf("COMMIT without a core reset: %s, then ACCEPTED rose by %0d for %0d samples of channel %0d and one of the disabled channel %0d",
                     response_name(error_response), taken, PROBE_SAMPLES, COMMIT_CHANNEL,
                     RUNNING_FIRST));
  endtask

  // STAGE0 or COMMIT read in the first cycle after hresetn low at one or two edges
  task automatic read_after_short_bus_reset();
    logic [11:0] addresses [2] = '{STAGE0, COMMIT};
    string names [2] = '{"STAGE0", "COMMIT"};
    string widths [2] = '{"one hclk edge", "two hclk edges"};
    logic [31:0] data;
    bit error_response;
    int waits;
    string label;

    for (int edges = 1; edges <= 2; edges++)
      for (int r = 0; r < 2; r++) begin
        master.write(STAGE0, 32'h1234_5678);
        @(negedge hclk);
        commit_staged(7'd3, 1'b1, "COMMIT before hresetn", error_response, waits);
        if (error_response)
          fail("COMMIT of channel 3 before hresetn got ERROR");
        master.expect_read(STAGE0, 32'h1234_5678, "STAGE0 before hresetn");
        master.expect_read(COMMIT, 32'h0000_0103, "COMMIT before hresetn");

        @(negedge hclk);
        hresetn = 1'b0;
        repeat (edges) @(negedge hclk);
        hresetn = 1'b1;
        master.transfer(1'b0, addresses[r], 3'b010, 32'h0, data, error_response, waits);
        label = $sformatf("%s read in the first cycle after hresetn low at %s", names[r],
                          widths[edges - 1]);
        if (error_response || waits != 0)
          fail($sformatf("%s: error %0d, %0d wait states", label, error_response, waits));
        else if (data !== 32'h0)
          fail($sformatf("%s: 0x%08h, expected 0", label, data));
        master.expect_read(addresses[r], 32'h0, $sformatf("%s, second read", label));
      end
  endtask

  // Directed packet runs
  // Each channel takes one sample in a frame of 32 cycles, zero unless the run sets it, with a
  // floor and ratio of 0, so every full window in search syncs. Every word of these channels is
  // compared with a list drawn from the packet rules, by the accepted sample that it comes from.
  localparam int DIRECTED_CHANNELS = 4;
  localparam real ZERO_LENGTH_WATCHDOG_US = 600.0;

  typedef struct {
    int ordinal;
    bit sync;
    bit restart;
    int index;
  } directed_word_t;

  int directed_count;
  int directed_channel [DIRECTED_CHANNELS];
  int directed_last [DIRECTED_CHANNELS];
  int directed_line [DIRECTED_CHANNELS][$];
  directed_word_t directed_words [DIRECTED_CHANNELS][$];
  logic [47:0] seen_words [DIRECTED_CHANNELS][$];
  int seen_ordinals [DIRECTED_CHANNELS][$];

  task automatic add_directed(input int channel, input int length, input int last_ordinal,
                              input int floor = 0, input logic [191:0] phases = '0);
    directed_channel[directed_count] = channel;
    directed_last[directed_count] = last_ordinal;
    directed_line[directed_count].delete();
    directed_words[directed_count].delete();
    seen_words[directed_count].delete();
    seen_ordinals[directed_count].delete();
    directed_count++;
    commit_channel(channel, 1'b1, {35'h0, 1'b0, 12'(length), 16'(floor), phases});
  endtask

  function automatic int directed_slot(input int channel);
    for (int k = 0; k < directed_count; k++)
      if (directed_channel[k] == channel)
        return k;
    return -1;
  endfunction

  // A channel past its last sample leaves its slot idle
  function automatic int directed_stimulus();
    int last = 0;
    int gap = 0;
    int frames = 0;

    for (int k = 0; k < directed_count; k++)
      if (directed_last[k] >= frames)
        frames = directed_last[k] + 1;
    for (int frame = 0; frame < frames; frame++)
      for (int k = 0; k < directed_count; k++) begin
        gap += CLOSE_CYCLES / directed_count;
        if (frame <= directed_last[k]) begin
          stimulus[last] = {1'b0, 8'(gap), 1'b0, 7'(directed_channel[k]), 24'h0};
          directed_line[k].push_back(last);
          last++;
          gap = 0;
        end
      end
    return last;
  endfunction

  function automatic void set_sample(input int k, input int ordinal, input int i);
    stimulus[directed_line[k][ordinal]][21:12] = 10'(i);
  endfunction

  function automatic void expect_word(input int k, input int ordinal, input bit sync,
                                     input bit restart, input int index);
    directed_word_t word;

    word.ordinal = ordinal;
    word.sync = sync;
    word.restart = restart;
    word.index = index;
    directed_words[k].push_back(word);
  endfunction

  // Symbol words on the on-time samples of a packet without timing moves, up to the last sample
  function automatic void expect_symbols(input int k, input int sync_ordinal, input int count);
    for (int s = 0; s < count && sync_ordinal + 4 * (s + 1) <= directed_last[k]; s++)
      expect_word(k, sync_ordinal + 4 * (s + 1), 1'b0, 1'b0, s);
  endfunction

  // Packets of zero samples, as in the storm: a sync on the 253rd sample, and the next on the
  // 253rd sample after it or on the 61st after the on-time one that ends max(length, 12) symbols,
  // whichever comes later
  function automatic int zero_packet_spacing(input int span);
    return 4 * span + END_WAIT + 1 > SYNC_FILL + 1 ? 4 * span + END_WAIT + 1 : SYNC_FILL + 1;
  endfunction

  function automatic void expect_zero_packets(input int k, input int length);
    int symbols = length == 0 ? LONGEST_PACKET : length;
    int span = symbols > PEAK_SEARCH_SYMBOLS ? symbols : PEAK_SEARCH_SYMBOLS;

    for (int start = SYNC_FILL; start <= directed_last[k]; start += zero_packet_spacing(span)) begin
      expect_word(k, start, 1'b1, 1'b0, 0);
      expect_symbols(k, start, symbols);
    end
  endfunction

  function automatic string describe_expected(input directed_word_t word);
    if (!word.sync)
      return $sformatf("SYMBOL index %0d from its %0d. sample", word.index % 16, word.ordinal + 1);
    return $sformatf("%s from its %0d. sample", word.restart ? "RESTART SYNC" : "SYNC",
                     word.ordinal + 1);
  endfunction

  function automatic bit directed_match(input directed_word_t word, input logic [47:0] seen,
                                        input int ordinal);
    if (ordinal != word.ordinal)
      return 1'b0;
    if (word.sync)
      return seen[47:46] == KIND_SYNC && seen[RESTART_BIT] == word.restart;
    return seen[47:46] == KIND_SYMBOL && seen[19:16] == 4'(word.index);
  endfunction

  task automatic stream_directed(input string label, input int last);
    int k;
    int count;
    int w;

    begin_pass(0, last);
    match_mode = MATCH_LOG;
    stream(0, last);
    drain();

    for (int n = 0; n < log_count; n++) begin
      k = directed_slot(int'(log_words[n][45:39]));
      if (k < 0) begin
        fail($sformatf("%s: word of a channel outside the run: %s", label, describe(log_words[n])));
        continue;
      end
      seen_words[k].push_back(log_words[n]);
      seen_ordinals[k].push_back(log_samples[n] >= 0 ? channel_ordinal[log_samples[n]] : -1);
    end

    // First difference of each channel
    for (k = 0; k < directed_count; k++) begin
      count = seen_words[k].size() < directed_words[k].size() ? seen_words[k].size() :
              directed_words[k].size();
      w = 0;
      while (w < count && directed_match(directed_words[k][w], seen_words[k][w], seen_ordinals[k][w]))
        w++;
      if (w < count)
        fail($sformatf("%s: word %0d of channel %0d is %s from its %0d. sample, expected %s", label,
                       w, directed_channel[k], describe(seen_words[k][w]), seen_ordinals[k][w] + 1,
                       describe_expected(directed_words[k][w])));
      else if (seen_words[k].size() > count)
        fail($sformatf("%s: channel %0d sends %0d words, %0d expected, the first extra %s from its %0d. sample",
                       label, directed_channel[k], seen_words[k].size(), count,
                       describe(seen_words[k][count]), seen_ordinals[k][count] + 1));
      else if (directed_words[k].size() > count)
        fail($sformatf("%s: channel %0d sends %0d words, %0d expected, the first missing %s", label,
                       directed_channel[k], count, directed_words[k].size(),
                       describe_expected(directed_words[k][count])));
    end
    check_counters(1'b0);
  endtask

  // Metric of the sync word from an accepted sample, -1 without one
  function automatic int directed_metric(input int k, input int ordinal);
    for (int w = 0; w < seen_words[k].size(); w++)
      if (seen_ordinals[k][w] == ordinal && seen_words[k][w][47:46] == KIND_SYNC)
        return int'(seen_words[k][w][33:21]);
    return -1;
  endfunction

  // Packet length 0 stands for 4096 symbols, so the 12-bit index wraps at the end. Two channels of
  // length 0 must end after exactly 4096 symbol words and sync again on the next sample, one of
  // length 4095 a symbol earlier, and one of length 1 syncs every 253 samples meanwhile.
  localparam int ZERO_LENGTH_CHANNELS [DIRECTED_CHANNELS] = '{8, 9, 10, 11};
  localparam int ZERO_LENGTH_LENGTHS [DIRECTED_CHANNELS] = '{0, 4095, 0, 1};

  task automatic run_zero_length();
    int syncs;
    int symbols;
    int last;

    reset_all();
    directed_count = 0;
    for (int k = 0; k < DIRECTED_CHANNELS; k++)
      add_directed(ZERO_LENGTH_CHANNELS[k], ZERO_LENGTH_LENGTHS[k],
                   SYNC_FILL + 4 * LONGEST_PACKET + 9);
    for (int k = 0; k < DIRECTED_CHANNELS; k++)
      expect_zero_packets(k, ZERO_LENGTH_LENGTHS[k]);
    last = directed_stimulus();
    stream_directed("zero_length", last);

    for (int k = 0; k < DIRECTED_CHANNELS; k++) begin
      syncs = 0;
      symbols = 0;
      for (int w = 0; w < seen_words[k].size(); w++)
        if (seen_words[k][w][47:46] == KIND_SYNC)
          syncs++;
        else if (syncs == 1)
          symbols++;
      $display("channel %0d, length %0d: %0d sync words, %0d symbol words after the first",
               ZERO_LENGTH_CHANNELS[k], ZERO_LENGTH_LENGTHS[k], syncs, symbols);
    end
  endtask

  // End of the near search
  // A lone (1, 0) symbol gives a metric of 1 in every bin, and in the oldest segment it passes the
  // test of any metric below 32. Channels 20 and 22 have one on their 49th sample, so they sync on
  // their 253rd with metric 1, and their later windows of that phase hold metric 1.
  // Channel 20 gets a strong symbol on the 12th on-time sample after the sync (index 11), with a
  // lone one at the oldest position of that window, and restarts there. On its first sample with
  // index 12 since the restart it gets a slightly stronger one, whose metric is above the peak but
  // by no more than an eighth, so it must not restart. Channel 22 gets the same symbol on its first
  // sample with index 12 since the sync, where the peak is 1, and must restart. The strong symbols
  // give metrics of 16 to 31, so they cannot restart a packet from a later window, whose oldest
  // segment is empty. Channels 21 and 23 take the samples of those two windows alone, with a floor
  // of 2 that keeps them in search on the lone symbols. Each syncs on its window, and its metric
  // shows at the ports. Their own windows were taken in search, with the DC estimate running, so
  // their metrics stand for those of channels 20 and 22 within a few units.
  localparam int LONE_LEVEL = 10;
  localparam int RESTART_LEVEL = 150;
  localparam int LATE_LEVEL = 160;
  localparam int WITNESS_FLOOR = 2;
  localparam int SEARCH_LONG_LENGTH = 40;
  localparam int SEARCH_LAST = SYNC_FILL + 4 * PEAK_SEARCH_SYMBOLS;
  localparam int AFTER_SYNC = SEARCH_LAST + 1;
  localparam int AFTER_RESTART = SEARCH_LAST + 4 * PEAK_SEARCH_SYMBOLS + 1;

  task automatic run_search_end();
    int last;
    int restart_metric;
    int late_metric;
    int after_sync_metric;

    reset_all();
    directed_count = 0;
    add_directed(20, SEARCH_LONG_LENGTH, AFTER_RESTART + 11);
    add_directed(21, 1, AFTER_RESTART, WITNESS_FLOOR);
    add_directed(22, SEARCH_LONG_LENGTH, AFTER_SYNC + 11);
    add_directed(23, 1, AFTER_SYNC, WITNESS_FLOOR);
    last = directed_stimulus();
    for (int k = 0; k < 4; k += 2)
      set_sample(k, SEARCH_LAST - SYNC_FILL, LONE_LEVEL);
    set_sample(0, SEARCH_LAST, RESTART_LEVEL);
    for (int k = 0; k < 2; k++) begin
      set_sample(k, AFTER_RESTART - SYNC_FILL, LONE_LEVEL);
      set_sample(k, AFTER_RESTART, LATE_LEVEL);
    end
    for (int k = 2; k < 4; k++) begin
      set_sample(k, AFTER_SYNC - SYNC_FILL, LONE_LEVEL);
      set_sample(k, AFTER_SYNC, LATE_LEVEL);
    end

    expect_word(0, SYNC_FILL, 1'b1, 1'b0, 0);
    expect_symbols(0, SYNC_FILL, PEAK_SEARCH_SYMBOLS - 1);
    expect_word(0, SEARCH_LAST, 1'b1, 1'b1, 0);
    expect_symbols(0, SEARCH_LAST, SEARCH_LONG_LENGTH);
    expect_word(1, AFTER_RESTART, 1'b1, 1'b0, 0);
    expect_word(2, SYNC_FILL, 1'b1, 1'b0, 0);
    expect_symbols(2, SYNC_FILL, PEAK_SEARCH_SYMBOLS);
    expect_word(2, AFTER_SYNC, 1'b1, 1'b1, 0);
    expect_symbols(2, AFTER_SYNC, SEARCH_LONG_LENGTH);
    expect_word(3, AFTER_SYNC, 1'b1, 1'b0, 0);
    stream_directed("search_end", last);

    for (int k = 0; k < 4; k += 2)
      if (directed_metric(k, SYNC_FILL) != 1)
        fail($sformatf("search_end: channel %0d syncs with metric %0d, expected 1 from its lone symbol",
                       directed_channel[k], directed_metric(k, SYNC_FILL)));
    restart_metric = directed_metric(0, SEARCH_LAST);
    late_metric = directed_metric(1, AFTER_RESTART);
    after_sync_metric = directed_metric(3, AFTER_SYNC);
    $display("search_end: restart on the sample with index 11 at metric %0d, then metrics %0d and %0d on the first samples with index 12",
             restart_metric, late_metric, after_sync_metric);
    if (restart_metric < 16)
      fail($sformatf("search_end: restart at metric %0d, expected 16 or more", restart_metric));
    if (late_metric <= restart_metric ||
        late_metric > restart_metric + (restart_metric >> FAR_MARGIN_SHIFT) || after_sync_metric <= 1)
      fail("search_end: the samples with index 12 are not above the peak by at most an eighth, so the run shows nothing");
  endtask

  // Packet end and kept peak
  // Channels 30 and 32 take zero samples with lengths 1 and 64, so every full window in search
  // syncs with metric 0, and the search keeps a peak of 0. A sync then waits until the window holds
  // no sample from before the first sync word: channel 30 syncs again 253 samples after it, and
  // channel 32, whose packet ends later, on the 61st sample after the end, since the packet's tail
  // fills the window until then. Channel 31 syncs on two lone
  // symbols at metric 2 and ends its packet of length 1. A strong symbol 148 samples after that
  // sync word beats the peak that the search keeps, with a lone symbol in the oldest segment of
  // its window, and syncs at once. Channel 33 takes rectangular symbols of alternating sign
  // against a reference of phases 0 and 4, with an amplitude that rises by one port LSB a symbol.
  // The window of each new symbol then correlates higher than the one before, so its first sample
  // restarts the packet, on through the channel's last sample, 348 samples after the sync word.
  localparam int BOUND_CHANNELS [DIRECTED_CHANNELS] = '{30, 31, 32, 33};
  localparam int BOUND_LENGTHS [DIRECTED_CHANNELS] = '{1, 1, 64, 12};
  localparam int BOUND_LAST = 700;
  localparam int KEPT_LONE_FIRST = 48;
  localparam int KEPT_LONE_SECOND = 160;
  localparam int KEPT_STRONG = SYNC_FILL + 148;
  localparam int RAMP_BASE = 60;
  localparam int RAMP_LAST = SYNC_FILL + 348;

  task automatic check_packet_bounds();
    logic [191:0] alternating = '0;
    int last;
    int level;
    int ramp_restarts = 0;
    int previous_metric = -1;
    int kept_before = kept_peak_syncs;
    int raised_before = raised_restarts;

    reset_all();
    directed_count = 0;
    for (int k = 1; k < 64; k += 2)
      alternating[3 * k + 2] = 1'b1;
    add_directed(BOUND_CHANNELS[0], BOUND_LENGTHS[0], BOUND_LAST);
    add_directed(BOUND_CHANNELS[1], BOUND_LENGTHS[1], KEPT_STRONG + 4);
    add_directed(BOUND_CHANNELS[2], BOUND_LENGTHS[2], BOUND_LAST);
    add_directed(BOUND_CHANNELS[3], BOUND_LENGTHS[3], RAMP_LAST, 0, alternating);
    last = directed_stimulus();
    set_sample(1, KEPT_LONE_FIRST, LONE_LEVEL);
    set_sample(1, KEPT_LONE_SECOND, LONE_LEVEL);
    set_sample(1, KEPT_STRONG, RESTART_LEVEL);
    for (int n = 0; n <= RAMP_LAST; n++) begin
      level = RAMP_BASE + n / 4;
      set_sample(3, n, (n / 4) % 2 == 0 ? level : -level);
    end

    expect_zero_packets(0, BOUND_LENGTHS[0]);
    expect_word(1, SYNC_FILL, 1'b1, 1'b0, 0);
    expect_symbols(1, SYNC_FILL, BOUND_LENGTHS[1]);
    expect_word(1, KEPT_STRONG, 1'b1, 1'b0, 0);
    expect_symbols(1, KEPT_STRONG, BOUND_LENGTHS[1]);
    expect_zero_packets(2, BOUND_LENGTHS[2]);
    expect_word(3, SYNC_FILL, 1'b1, 1'b0, 0);
    for (int n = SYNC_FILL + 4; n <= RAMP_LAST; n += 4)
      expect_word(3, n, 1'b1, 1'b1, 0);
    stream_directed("packet bounds", last);

    for (int w = 0; w < seen_words[3].size(); w++)
      if (seen_words[3][w][47:46] == KIND_SYNC && seen_words[3][w][RESTART_BIT]) begin
        ramp_restarts++;
        previous_metric = int'(seen_words[3][w][33:21]);
      end
    $display("packet bounds: channel %0d syncs at metric %0d after a packet at %0d, %0d restarts on channel %0d, the last at metric %0d",
             BOUND_CHANNELS[1], directed_metric(1, KEPT_STRONG), directed_metric(1, SYNC_FILL),
             ramp_restarts, BOUND_CHANNELS[3], previous_metric);
    if (kept_peak_syncs == kept_before || raised_restarts == raised_before)
      fail("packet bounds: no sync against a kept peak or no restart was checked");
  endtask

  // Summary
  task automatic finish_run();
    $display("packet rules: %0d first sync words within %0d samples of the one before, %0d restarts, %0d of them after %0d symbols",
             kept_peak_syncs, SYNC_FILL, raised_restarts, far_restarts, PEAK_SEARCH_SYMBOLS);
    if (raised_restarts > 0)
      $display("  latest restart %0d samples after the first sync word", latest_restart);
    errors += master.errors;
    $display("run %s on case %s: %0d words received, %0d matched, %0d errors, %0d clk_core cycles",
             test_name, case_name, received, matched, errors, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string default_case(input string test);
    case (test)
      "workload", "ready_drops", "overflow": return "workload";
      "order2": return "order2";
      "core_reset", "ahb_reset", "d8psk": return "d8psk";
      "errors": return "errors";
      "commit": return "commit";
      "kill": return "kill";
      "offsets": return "offsets";
      "sync_timing": return "sync_timing";
      "sync_timing_bins7": return "sync_timing_bins7";
      "symbol_timing": return "symbol_timing";
      "short_packets": return "short_packets";
      "noise_syncs": return "noise_syncs";
      "payload_restarts": return "payload_restarts";
      "restart_dc_fit": return "restart_dc_fit";
      "far_crossing": return "far_crossing";
      "chained_restarts": return "chained_restarts";
      "early_settle": return "early_settle";
      "dc_after_signal": return "dc_after_signal";
      "late_restart_dc": return "late_restart_dc";
      default: return "";
    endcase
  endfunction

  initial begin
    static real watchdog_us = 400.0;

    $timeformat(-9, 3, " ns", 0);

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    if (test_name == "zero_length")
      watchdog_us = ZERO_LENGTH_WATCHDOG_US;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    case_name = default_case(test_name);
    void'($value$plusargs("case=%s", case_name));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %.0f us", watchdog_us));
        finish_run();
      end
    join_none

    if (test_name != "ahb_map" && test_name != "zero_length" && test_name != "search_end")
      load_case(case_name);
    else
      case_name = "none";

    case (test_name)
      "workload": run_workload();
      "order2": run_order2();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "errors": run_errors();
      "ready_drops": run_ready_drops();
      "overflow": run_overflow();
      "ahb_map": run_ahb_map();
      "commit": run_commit();
      "kill": run_kill();
      "offsets": run_offsets();
      "d8psk": run_d8psk();
      "sync_timing": run_timed_case("sync_timing");
      "sync_timing_bins7": run_sync_timing_bins7();
      "symbol_timing": run_timed_case("symbol_timing");
      "short_packets": run_timed_case("short_packets", 1'b1);
      "noise_syncs": run_timed_case("noise_syncs", 1'b1);
      "payload_restarts": run_timed_case("payload_restarts", 1'b1);
      "restart_dc_fit": run_timed_case("restart_dc_fit", 1'b1, 1'b1);
      "far_crossing": run_scene_case("far_crossing", NO_LIMIT, NO_LIMIT);
      "chained_restarts": run_scene_case("chained_restarts", NO_LIMIT, NO_LIMIT);
      "early_settle": run_scene_case("early_settle", NO_LIMIT, NO_LIMIT);
      "dc_after_signal": run_scene_case("dc_after_signal", FIT_LOST_DECISIONS, NO_LIMIT);
      "late_restart_dc": run_scene_case("late_restart_dc", NO_LIMIT, LATE_RESTART_PER_MILLE);
      "zero_length": run_zero_length();
      "search_end": run_search_end();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
