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
  localparam int PEAK_SEARCH_LIMIT = 15;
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

  // Every received word, with the stimulus line of its sample as its timestamp gives it
  logic [47:0] log_words [MAX_WORDS];
  int log_samples [MAX_WORDS];
  int log_count;
  bit have_anchor;
  logic [15:0] anchor_stamp;
  int anchor_edge;

  function automatic void restart_channel(input int channel);
    channel_restarted[channel] = 1'b1;
    channel_accepted[channel] = 0;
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

  // Packets as the link controller follows them. A restart sync word comes from the peak search
  // after a sync and replaces that sync, and the symbol words sent since then are dropped, so the
  // symbol index counts from the last sync word of either kind.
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
        else if (match_mode != MATCH_SUBSEQUENCE && (distance < 1 || distance > PEAK_SEARCH_LIMIT))
          fail($sformatf("restart sync word %0d samples of channel %0d after its sync: %s",
                         distance, channel, describe(word)));
        else
          bin_syncs[packet_bin[channel]]--;
      end else begin
        sync_words++;
        channel_syncs[channel]++;
        packet_state[channel] = PACKET_TRACK;
        packet_sync_ordinal[channel] = ordinal;
      end
      packet_symbols[channel] = 0;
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

  task automatic load_case(input string name);
    string folder;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "config.hex"});
    require_file({folder, "stimulus.hex"});
    require_file({folder, "expected.hex"});
    require_file({folder, "counts.hex"});
    if (errors != 0)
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
    if (errors != 0)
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
  endtask

  task automatic run_offsets();
    run_stream_case("offsets", 1'b0, 0.0);
    check_every_channel_synced();
    for (int b = 0; b < 8; b++)
      if (bin_syncs[b] != 0)
        $display("  bin %0d: %0d packets", b, bin_syncs[b]);
    check_packet_timing();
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
  // the start of the access code and the end of the peak search is taken as the one found.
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
  endtask

  task automatic run_errors();
    run_stream_case("errors", 1'b0, 0.0);
    if (model_back_to_back == 0 || model_close == 0 || model_channel == 0)
      fail("the errors case lacks one kind of input error");
    check_close_distances(7'd50);
    check_enable_isolation(7'd60, 7'd61);
    check_busy_counters();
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
  // syncs, and a packet length of 1 ends the packet at the next on-time sample. Each channel of
  // all-zero samples therefore sends a sync word on every fifth sample from its 253rd on.
  // A burst then repeats one sample of each acceptance outcome in four consecutive cycles.
  localparam int STORM_CHANNELS = 16;
  localparam int STORM_SYNCS = 40;
  localparam int STORM_FRAMES = SYNC_FILL + 5 * STORM_SYNCS;
  localparam int BURST_GROUPS = 1100;
  localparam logic [255:0] STORM_REFERENCE = {35'h0, 1'b0, 12'd1, 16'd0, 192'h0};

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
    $display("zero samples with a floor of 0: %0d sync words on %0d channels", sync_words,
             STORM_CHANNELS);
    if (sync_words != STORM_CHANNELS * STORM_SYNCS)
      fail($sformatf("%0d sync words, expected %0d", sync_words, STORM_CHANNELS * STORM_SYNCS));
    stream(middle, last);
    drain();
    if (model_back_to_back != BURST_GROUPS || model_close != BURST_GROUPS ||
        model_channel != BURST_GROUPS)
      fail($sformatf("burst: bench acceptance gives %0d, %0d and %0d drops", model_back_to_back,
                     model_close, model_channel));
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
          last_frame = source_lines.size() + PEAK_SEARCH_LIMIT;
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

  // Summary
  task automatic finish_run();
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

    if (test_name != "ahb_map")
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
