// Per-channel tracker. A searching channel declares sync when the best bin's metric reaches the
// threshold and its history is full, or the metric beats the peak of the packet before, and a
// tracking channel slices the on-time sample and runs the carrier and early-late loops on the
// others. Every sample in track is also compared with the peak. For 12 symbols after a sync word
// any higher metric restarts the packet, up to 96 symbols only one that meets the sync rule 1/8
// above the peak, and a restart sends a second sync word, marked as a restart. The word is read in cycle 6,
// so that the DC fit knows in cycle 9 which window positions moved the estimate. The turned new
// symbol and the previous one meet in cycle 12, the slicer finishes in cycle 14 and the early-late
// update in cycle 15. The DC step of a sync or restart is added to the estimate in cycle 19, and
// both words are written back from cycle 20.

module demod_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        s6_valid,
  input  logic [6:0]  s6_chan,
  input  logic        s8_fresh,
  input  logic        s13_valid,
  input  logic        s13_live,
  input  logic [6:0]  s13_chan,
  input  logic [1:0]  s13_phase,
  input  logic        s13_fresh,
  input  logic [15:0] s13_timestamp,
  input  logic [63:0] s13_carrier,
  input  logic [12:0] corr_metric,
  input  logic [2:0]  corr_bin,
  input  logic [11:0] turned_symbol0,
  input  logic [11:0] corr_symbol1,
  input  logic [15:0] corr_threshold,
  input  logic [11:0] corr_max_len,
  input  logic        corr_modulation,
  input  logic         fit_window_valid,
  input  logic [23:0]  fit_window_total,
  input  logic [143:0] fit_moved_sums,
  input  logic [167:0] fit_moved_prefixes,
  input  logic [11:0]  fit_own,
  output logic [63:0]  fit_mask,
  input  logic [159:0] fit_segment_sums,
  input  logic [79:0]  fit_grid_sums,
  input  logic [79:0]  fit_next_segment_sums,
  input  logic [39:0]  fit_next_grid_sums,
  input  logic        commit_valid,
  input  logic [6:0]  commit_chan,
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic        carrier_write_valid,
  output logic [6:0]  carrier_write_chan,
  output logic [63:0] carrier_write_data,
  output logic        count_sync
);

  localparam int STATE_BITS = 64;
  localparam logic [11:0] PEAK_SEARCH_SYMBOLS = 12'd12;
  localparam logic [11:0] FAR_SEARCH_SYMBOLS = 12'd96;
  localparam logic [11:0] END_COUNT = 12'd255;
  // For 60 samples after a packet end its tail still fills the window, so a sync must beat its peak.
  localparam logic [11:0] END_WAIT_COUNT = 12'd195;
  localparam logic [3:0]  MOVED_ALL = 4'd15;

  // Tracker word, read in cycle 6 and carried to cycle 13
  // Samples are at least two cycles apart, so each rank holds a word for two cycles.
  logic                    read_pending [7:12];
  logic                    read_gate_enable;
  logic                    read_clock;
  logic [STATE_BITS - 1:0] state8;
  logic [STATE_BITS - 1:0] state10;
  logic [STATE_BITS - 1:0] state_read;
  logic                    state8_clock;
  logic                    state10_clock;
  logic                    state_clock;
  logic [63:0]             state_ram_data;

  assign read_gate_enable = s6_valid | read_pending[7] | read_pending[8] | read_pending[9]
                          | read_pending[10] | read_pending[11] | read_pending[12] | reset;

  demod_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset) begin
      for (int c = 7; c <= 12; c++)
        read_pending[c] <= 1'b0;
    end
    else begin
      read_pending[7] <= s6_valid;
      for (int c = 8; c <= 12; c++)
        read_pending[c] <= read_pending[c - 1];
    end
  end

  demod_clock_gate u_state8_gate (
    .clk         (clk),
    .enable      (read_pending[7]),
    .test_enable (scan_en),
    .gated_clk   (state8_clock)
  );

  demod_clock_gate u_state10_gate (
    .clk         (clk),
    .enable      (read_pending[9]),
    .test_enable (scan_en),
    .gated_clk   (state10_clock)
  );

  demod_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (read_pending[11]),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state8_clock) begin
    state8 <= state_ram_data[STATE_BITS - 1:0];
  end

  always_ff @(posedge state10_clock) begin
    state10 <= state8;
  end

  always_ff @(posedge state_clock) begin
    state_read <= state10;
  end

  // Cycle 8: window positions that moved the estimate, for the DC fit
  // In track the positions taken since the first sync word were held, and a restart's fit takes
  // them out. Positions older than the packet before's end were held too: in search the index
  // counts down from 255 at that end, and a sync keeps their share in the moved field.
  logic [STATE_BITS - 1:0] early_state;
  logic [6:0]              early_held;
  logic [6:0]              early_limit;
  logic [6:0]              restart_held;
  logic [7:0]              restart_reach;
  logic [3:0]              early_moved;

  assign early_state = s8_fresh ? '0 : state8;
  assign early_moved = early_state[38:35];
  assign restart_held = early_state[9] ? 7'd64 : 7'(early_state[8:3]) + 7'd1;
  assign restart_reach = 8'(restart_held) + {2'b00, early_moved, 2'b00};
  assign early_held = early_state[0] ? restart_held : 7'd0;

  function automatic logic [6:0] search_limit(input logic [11:0] count);
    logic [7:0] since;
    since = 8'd255 - ((count > END_COUNT) ? 8'd255 : count[7:0]);
    return 7'(since[7:2]) + 7'd1;
  endfunction

  always_comb begin
    if (!early_state[0])
      early_limit = search_limit(early_state[23:12]);
    else if (early_moved == MOVED_ALL || restart_reach > 8'd64)
      early_limit = 7'd64;
    else
      early_limit = restart_reach[6:0];
  end

  // The correlator's segment trees sum the whole window in cycle 8 and the moved positions in
  // cycle 9, so the mask is all ones but in cycle 9.
  logic [63:0] early_mask;
  logic        fit_mask_clock;

  always_comb begin
    for (int k = 0; k < 64; k++)
      early_mask[k] = (7'(k) >= early_held) & (7'(k) < early_limit);
  end

  demod_clock_gate u_fit_mask_gate (
    .clk         (clk),
    .enable      (read_pending[8] | read_pending[9] | reset),
    .test_enable (scan_en),
    .gated_clk   (fit_mask_clock)
  );

  always_ff @(posedge fit_mask_clock) begin
    if (reset || !read_pending[8])
      fit_mask <= '1;
    else
      fit_mask <= early_mask;
  end

  // Stage 12: real products of the new symbol and the previous one
  // The whole complex product missed the clock in cycle 12 by about 90 ps at SS, so the
  // two adds wait for cycle 13.
  logic signed [5:0]  i0;
  logic signed [5:0]  q0;
  logic signed [5:0]  i1;
  logic signed [5:0]  q1;
  logic signed [11:0] product_ii;
  logic signed [11:0] product_qq;
  logic signed [11:0] product_qi;
  logic signed [11:0] product_iq;

  assign i0 = turned_symbol0[5:0];
  assign q0 = turned_symbol0[11:6];
  assign i1 = corr_symbol1[5:0];
  assign q1 = corr_symbol1[11:6];

  logic product_clock;

  demod_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (read_pending[12]),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_ii <= i0 * i1;
    product_qq <= q0 * q1;
    product_qi <= q0 * i1;
    product_iq <= i0 * q1;
  end

  // Stage 13: state fields
  logic [STATE_BITS - 1:0] state;
  logic                    track;
  logic [8:0]              fill;
  logic [1:0]              on_phase;
  logic [11:0]             index;
  logic [2:0]              sync_bin;
  logic [7:0]              early_late;
  logic [3:0]              moved_quarters;
  logic [12:0]             peak;
  logic [11:0]             dc_step;

  assign state = s13_fresh ? '0 : state_read;
  assign track = state[0];
  assign fill = state[9:1];
  assign on_phase = state[11:10];
  assign index = state[23:12];
  assign sync_bin = state[26:24];
  assign early_late = state[34:27];
  assign moved_quarters = state[38:35];
  assign peak = state[51:39];
  assign dc_step = state[63:52];

  // Stage 13: sync and timing decisions
  logic        live;
  logic [8:0]  fill_next;
  logic [11:0] index_next;
  logic [12:0] index_count;
  logic [12:0] packet_length;
  logic        word_due;
  logic        full;
  logic        sync;
  logic        near;
  logic        new_peak;
  logic        on_time;
  logic        early;
  logic        late;
  logic        packet_end;
  logic        track_next;
  logic [12:0] peak_next;
  logic        dc_hold_next;
  logic [11:0] dc_step_next;
  logic [STATE_BITS - 1:0] state_next;

  assign live = s13_valid & s13_live;
  assign fill_next = (fill == 9'd256) ? fill : fill + 9'd1;
  assign index_next = index + 12'd1;
  assign index_count = 13'(index) + 13'd1;
  assign packet_length = {corr_max_len == 12'd0, corr_max_len};
  // A sync clears fill, so that it counts the samples since the packet's first sync word, in
  // track and after the packet end.
  assign full = fill >= 9'd252;

  // Segment tests
  // A window with silence at its old end (a packet arriving) or its new end (a packet leaving)
  // can reach the energy-relative threshold on a sidelobe. The best bin's oldest segment must
  // reach 1/16 of the metric, and for a sync its newest 1/32, since the newest positions carry
  // most of the running average's movement. After a sync the newest positions are turned by the
  // NCO, so a restart tests the oldest segment alone.
  function automatic logic [10:0] segment_magnitude(input logic [19:0] sums);
    logic [9:0] size_re;
    logic [9:0] size_im;
    size_re = sums[9] ? 10'(-$signed(sums[9:0])) : sums[9:0];
    size_im = sums[19] ? 10'(-$signed(sums[19:10])) : sums[19:10];
    return (size_re >= size_im) ? 11'(size_re) + 11'(size_im[9:1]) : 11'(size_im) + 11'(size_re[9:1]);
  endfunction

  logic oldest_ok;
  logic newest_ok;

  assign oldest_ok = segment_magnitude(fit_segment_sums[159:140]) >= 11'(corr_metric[12:4]);
  assign newest_ok = segment_magnitude(fit_segment_sums[19:0]) >= 11'(corr_metric[12:5]);
  // Sync rule
  // Until the window holds only samples taken after the first sync word of the packet before, and
  // for 60 samples after its end, a sync must beat that packet's peak, which the word keeps, by
  // more than an eighth, so that a sidelobe of its access code or its tail cannot start a packet.
  logic        sync_rule;
  logic        above_peak;
  logic        above_margin;
  logic        recent_end;
  logic [13:0] peak_margin;

  assign sync_rule = ({3'b000, corr_metric} >= corr_threshold) & oldest_ok & newest_ok;
  assign above_peak = corr_metric > peak;
  assign peak_margin = 14'(peak) + 14'(peak[12:3]);
  assign above_margin = {1'b0, corr_metric} > peak_margin;
  assign recent_end = index > END_WAIT_COUNT;
  assign sync = ~track & ((full & ~recent_end) | (above_margin & (peak != 13'd0))) & sync_rule;

  // Peak search and timing
  // For 12 symbols after a sync word any higher metric whose oldest segment passes restarts the
  // packet. Later, up to 96 symbols, a restart needs the sync rule and a metric 1/8 above the
  // peak, which catches the peak of a word whose sidelobe or other signal ahead started the packet,
  // while the payload of a weak packet rarely gets there. Such a far restart starts the packet
  // afresh: fill and moved count from it, and its step holds only what it adds.
  logic far_peak;
  logic far_restart;

  assign far_peak = above_margin & sync_rule & (index < FAR_SEARCH_SYMBOLS);
  assign near = index < PEAK_SEARCH_SYMBOLS;
  assign new_peak = track & (near ? above_peak & oldest_ok : far_peak);
  assign far_restart = new_peak & ~near;
  assign on_time = track & ~new_peak & (s13_phase == on_phase);
  assign early = track & ~new_peak & (s13_phase == on_phase - 2'd1);
  assign late = track & ~new_peak & (s13_phase == on_phase + 2'd1);
  assign word_due = {1'b0, index} < packet_length;
  assign packet_end = on_time & (index_count >= packet_length) & (index_count >= 13'(PEAK_SEARCH_SYMBOLS));
  assign track_next = track & ~packet_end;

  assign peak_next = (~new_peak & (track | ~full | recent_end)) ? peak : 13'd0;
  assign dc_hold_next = sync | (s13_carrier[62] & ~packet_end);

  // Search count after a packet end, and the moved positions a sync keeps for its restarts
  logic [11:0] count_next;
  logic [6:0]  sync_limit;
  logic [3:0]  moved_next;

  assign count_next = (index == 12'd0) ? 12'd0 : index - 12'd1;
  assign sync_limit = search_limit(index);
  assign moved_next = (sync_limit >= 7'd60) ? MOVED_ALL : 4'(sync_limit[6:2]);

  // Positions of this phase held since the first sync word, for a restart's old step
  logic [6:0] held;
  logic       fit;

  assign held = fill[8] ? 7'd64 : 7'(fill[7:2]) + 7'd1;
  assign fit = sync | new_peak;

  // The DC step field carries the step to be replaced (0 on a sync or a far restart) until the fit's step
  // takes its place in cycle 18. Out of track it is 0.
  assign dc_step_next = (track_next & ~sync & ~far_restart) ? dc_step : 12'd0;

  always_comb begin
    if (sync)
      state_next = {dc_step_next, corr_metric, moved_next, 8'd0, corr_bin, 12'd0, s13_phase, 9'd0, 1'b1};
    else if (far_restart)
      state_next = {dc_step_next, corr_metric, 4'd0, 8'd0, corr_bin, 12'd0, s13_phase, 9'd0, 1'b1};
    else if (new_peak)
      state_next = {dc_step_next, corr_metric, moved_quarters, 8'd0, corr_bin, 12'd0, s13_phase, fill_next, 1'b1};
    else if (packet_end)
      state_next = {dc_step_next, peak_next, 4'd0, early_late, sync_bin, END_COUNT, on_phase, fill_next, 1'b0};
    else if (on_time)
      state_next = {dc_step_next, peak_next, moved_quarters, early_late, sync_bin, index_next, on_phase, fill_next, track};
    else if (track)
      state_next = {dc_step_next, peak_next, moved_quarters, early_late, sync_bin, index, on_phase, fill_next, 1'b1};
    else
      state_next = {dc_step_next, peak_next, 4'd0, early_late, sync_bin, count_next, on_phase, fill_next, 1'b0};
  end

  // Stage 13: complex product and magnitudes
  // The negated sums are formed in parallel, so the magnitude is a select on the sign and
  // no negation follows the adders.
  logic signed [12:0] product_re;
  logic signed [12:0] product_im;
  logic signed [12:0] negated_re;
  logic signed [12:0] negated_im;
  logic [11:0]        size_re;
  logic [11:0]        size_im;

  assign product_re = 13'(product_ii) + 13'(product_qq);
  assign product_im = 13'(product_qi) - 13'(product_iq);
  assign negated_re = 13'sd0 - 13'(product_ii) - 13'(product_qq);
  assign negated_im = 13'(product_iq) - 13'(product_qi);
  assign size_re = product_re[12] ? 12'(negated_re) : 12'(product_re);
  assign size_im = product_im[12] ? 12'(negated_im) : 12'(product_im);

  // Stage 13: 8-PSK axis tests
  // tan(22.5 degrees) is taken as 53/128 on both axes. The tests are registered to keep
  // the multiply out of the cycle-14 carrier update.
  logic [18:0] scaled_re;
  logic [18:0] scaled_im;
  logic [18:0] lifted_re;
  logic [18:0] lifted_im;
  logic        axis_re;
  logic        axis_im;

  assign scaled_re = 19'(size_re) * 19'd53;
  assign scaled_im = 19'(size_im) * 19'd53;
  assign lifted_re = {size_re, 7'd0};
  assign lifted_im = {size_im, 7'd0};
  assign axis_re = lifted_im < scaled_re;
  assign axis_im = lifted_re < scaled_im;

  // Stage 13: early-late move on the on-time sample
  logic early_move;

  assign early_move = $signed(early_late) <= -8'sd64;

  // Stage 14 registers
  logic                    stage14_valid;
  logic                    emit_sync;
  logic                    emit_restart;
  logic                    emit_symbol;
  logic                    gate14_enable;
  logic                    clock14;
  logic [6:0]              chan14;
  logic [1:0]              phase14;
  logic [15:0]             timestamp14;
  logic [12:0]             metric14;
  logic [2:0]              bin14;
  logic [3:0]              index14;
  logic                    modulation14;
  logic signed [12:0]      re14;
  logic signed [12:0]      im14;
  logic [11:0]             size_re14;
  logic [11:0]             size_im14;
  logic                    axis_re14;
  logic                    axis_im14;
  logic                    early_move14;
  logic                    on_time14;
  logic                    early14;
  logic                    late14;
  logic                    fit14;
  logic                    packet_end14;
  logic [STATE_BITS - 1:0] state14;
  logic [62:0]             carrier14;

  assign gate14_enable = live | stage14_valid | reset;

  demod_clock_gate u_gate14 (
    .clk         (clk),
    .enable      (gate14_enable),
    .test_enable (scan_en),
    .gated_clk   (clock14)
  );

  always_ff @(posedge clock14) begin
    if (reset) begin
      stage14_valid <= 1'b0;
      emit_sync <= 1'b0;
      emit_restart <= 1'b0;
      emit_symbol <= 1'b0;
    end
    else begin
      stage14_valid <= live;
      emit_sync <= live & (sync | new_peak);
      emit_restart <= live & new_peak;
      emit_symbol <= live & on_time & word_due;
    end
    chan14 <= s13_chan;
    phase14 <= s13_phase;
    timestamp14 <= s13_timestamp;
    metric14 <= corr_metric;
    bin14 <= corr_bin;
    index14 <= index[3:0];
    modulation14 <= corr_modulation;
    re14 <= product_re;
    im14 <= product_im;
    size_re14 <= size_re;
    size_im14 <= size_im;
    axis_re14 <= axis_re;
    axis_im14 <= axis_im;
    early_move14 <= early_move;
    on_time14 <= on_time;
    early14 <= early;
    late14 <= late;
    fit14 <= fit;
    packet_end14 <= packet_end;
    state14 <= state_next;
    carrier14 <= {dc_hold_next, s13_carrier[61:32], (sync | new_peak) ? corr_bin : s13_carrier[31:29],
                  s13_carrier[28:0]};
  end

  // Stage 14: slicer
  logic [2:0]         decision;
  logic signed [13:0] error;
  logic [12:0]        soft_value;
  logic signed [13:0] wide_re;
  logic signed [13:0] wide_im;

  assign wide_re = 14'(re14);
  assign wide_im = 14'(im14);

  always_comb begin
    if (!modulation14) begin
      decision = {2'b00, ~im14[12]};
      error = wide_im;
    end
    else if (axis_re14) begin
      decision = re14[12] ? 3'd4 : 3'd0;
      error = re14[12] ? -wide_im : wide_im;
    end
    else if (axis_im14) begin
      decision = im14[12] ? 3'd6 : 3'd2;
      error = im14[12] ? wide_re : -wide_re;
    end
    else begin
      case ({re14[12], im14[12]})
        2'b00: begin
          decision = 3'd1;
          error = wide_im - wide_re;
        end
        2'b10: begin
          decision = 3'd3;
          error = -wide_im - wide_re;
        end
        2'b11: begin
          decision = 3'd5;
          error = wide_re - wide_im;
        end
        default: begin
          decision = 3'd7;
          error = wide_im + wide_re;
        end
      endcase
    end
  end

  always_comb begin
    if (error > 14'sd4095)
      soft_value = 13'h0fff;
    else if (error < -14'sd4096)
      soft_value = 13'h1000;
    else
      soft_value = error[12:0];
  end

  // Stage 14: output word
  logic [47:0] sync_word;
  logic [47:0] symbol_word;

  assign sync_word = {2'b10, chan14, phase14, bin14, metric14, emit_restart, 4'd0, timestamp14};
  assign symbol_word = {2'b01, chan14, phase14, modulation14, decision, soft_value, index14, timestamp14};
  assign word_valid = emit_sync | emit_symbol;
  assign word_data = emit_sync ? sync_word : symbol_word;
  // Restarts are not counted as sync events
  assign count_sync = emit_sync & ~emit_restart;

  // Stage 14: early-late step and carrier update
  // For 8-PSK the error is max(a, b) + 3/8 min(a, b) of a = |re| and b = |im|, which follows
  // |z| at every step angle, so early and late samples on a constant envelope cancel. The step
  // is bounded to 32, so that one strong sample cannot carry el from 0 to a move.
  logic              re_larger;
  logic [11:0]       size_max;
  logic [11:0]       size_min;
  logic [12:0]       envelope;
  logic [12:0]       timing_error;
  logic [5:0]        timing_step;
  logic [12:0]       freq_next;

  assign re_larger = size_re14 >= size_im14;
  assign size_max = re_larger ? size_re14 : size_im14;
  assign size_min = re_larger ? size_im14 : size_re14;
  assign envelope = 13'(size_max) + 13'(size_min[11:2]) + 13'(size_min[11:3]);
  assign timing_error = modulation14 ? envelope : 13'(size_im14);
  assign timing_step = (timing_error[12:9] != 4'd0) ? 6'd32 : 6'(timing_error[8:4]);

  // Carrier pull-in
  // For the first eight 8-PSK symbols of a packet the loop step is e scaled by 2^7 over the power
  // of two at or below max(|re|, |im|), so that it no longer grows with the square of the level.
  // An on-time sample carries its own index in index14 and the next one in state14, so index < 8
  // is bit 3 of the one clear and bits 11:4 of the other clear.
  logic        pull_in;
  logic [11:0] level_bits;
  logic [3:0]  level;
  logic signed [20:0] scaled_error;
  logic signed [20:0] pulled_error;
  logic [15:0] loop_step;

  assign pull_in = modulation14 & ~index14[3] & (state14[23:16] == 8'd0);
  assign level_bits = size_re14 | size_im14;

  always_comb begin
    level = 4'd0;
    for (int b = 1; b < 12; b++)
      if (level_bits[b])
        level = 4'(b);
  end

  assign scaled_error = {error, 7'd0};
  assign pulled_error = scaled_error >>> level;
  assign loop_step = pull_in ? 16'(pulled_error) : 16'(error >>> 6);
  // 13 bits reach +-250 kHz, far past any residual, so the loop saturates there
  logic signed [16:0] freq_sum;

  assign freq_sum = 17'($signed(carrier14[28:16])) + 17'($signed(on_time14 ? loop_step : 16'd0));
  assign freq_next = (freq_sum > 17'sd4095) ? 13'h0fff : (freq_sum < -17'sd4096) ? 13'h1000 : freq_sum[12:0];

  // A packet end clears the NCO and the packet's bin, so that the next search holds the port DC
  // unturned.
  logic [31:0] nco_next;

  assign nco_next = packet_end14 ? 32'd0 : {carrier14[31:29], freq_next, carrier14[15:0]};

  // Stages 15 to 18: words wait for the DC fit
  // Each rank holds its sample for two cycles. A commit to the sample's channel in any of them
  // clears its live flag, so a killed sample writes nothing back.
  logic                    write_valid15;
  logic                    write_valid16;
  logic                    write_valid17;
  logic                    write_valid18;
  logic                    write_valid19;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid15 <= 1'b0;
      write_valid16 <= 1'b0;
      write_valid17 <= 1'b0;
      write_valid18 <= 1'b0;
      write_valid19 <= 1'b0;
    end
    else begin
      write_valid15 <= stage14_valid;
      write_valid16 <= write_valid15;
      write_valid17 <= write_valid16;
      write_valid18 <= write_valid17;
      write_valid19 <= write_valid18;
    end
  end

  logic                    live15;
  logic [6:0]              write_chan15;
  logic                    fit15;
  logic [STATE_BITS - 1:0] state15;
  logic [62:0]             carrier15;
  logic [5:0]              timing_step15;
  logic                    early15;
  logic                    late15;
  logic                    early_move15;
  logic                    leak15;
  logic                    kill14;
  logic                    kill15;
  logic                    gate15_enable;
  logic                    clock15;

  assign kill14 = commit_valid & (commit_chan == chan14);
  assign kill15 = commit_valid & (commit_chan == write_chan15);
  assign gate15_enable = stage14_valid | write_valid15 | reset;

  demod_clock_gate u_gate15 (
    .clk         (clk),
    .enable      (gate15_enable),
    .test_enable (scan_en),
    .gated_clk   (clock15)
  );

  always_ff @(posedge clock15) begin
    if (reset)
      live15 <= 1'b0;
    else if (stage14_valid)
      live15 <= ~kill14;
    else
      live15 <= live15 & ~kill15;
    if (stage14_valid) begin
      write_chan15 <= chan14;
      fit15 <= fit14;
      state15 <= state14;
      carrier15 <= {carrier14[62:32], nco_next};
      timing_step15 <= timing_step;
      early15 <= early14;
      late15 <= late14;
      early_move15 <= on_time14 & early_move14;
      leak15 <= modulation14;
    end
  end

  // Stage 15: early-late update
  // The update waits for cycle 15, where it has a cycle of its own, because the word is written
  // back only from cycle 20. For 8-PSK each early or late sample first takes el >>> 4 off el, so
  // that steps without timing information (unshaped ones, or noise) cannot walk el to a move.
  logic signed [7:0]       early_late15;
  logic signed [7:0]       leak;
  logic signed [9:0]       moved;
  logic signed [7:0]       limited;
  logic [1:0]              on_phase_next;
  logic [7:0]              early_late_next;
  logic [STATE_BITS - 1:0] state_write;

  assign early_late15 = state15[34:27];
  assign leak = leak15 ? early_late15 >>> 4 : 8'sd0;
  assign moved = early15 ? 10'(early_late15) - 10'(leak) - 10'(timing_step15)
                         : 10'(early_late15) - 10'(leak) + 10'(timing_step15);

  always_comb begin
    if (moved > 10'sd127)
      limited = 8'sd127;
    else if (moved < -10'sd128)
      limited = -8'sd128;
    else
      limited = moved[7:0];
  end

  // An earlier phase is taken on the on-time sample, after its word, so the next on-time sample
  // comes three samples later. A later phase is taken on the late sample itself, five samples
  // after the last on-time one. Either way no symbol is left without a word.
  always_comb begin
    on_phase_next = state15[11:10];
    early_late_next = early_late15;
    if (early_move15) begin
      on_phase_next = state15[11:10] - 2'd1;
      early_late_next = 8'd0;
    end
    else if (early15 | late15) begin
      early_late_next = limited;
      if (late15 & (limited >= 8'sd64)) begin
        on_phase_next = state15[11:10] + 2'd1;
        early_late_next = 8'd0;
      end
    end
  end

  assign state_write = {state15[63:35], early_late_next, state15[26:12], on_phase_next, state15[9:0]};

  logic                    live17;
  logic [6:0]              write_chan17;
  logic                    fit17;
  logic [STATE_BITS - 1:0] state17;
  logic [62:0]             carrier17;
  logic                    kill17;
  logic                    gate17_enable;
  logic                    clock17;

  assign kill17 = commit_valid & (commit_chan == write_chan17);
  assign gate17_enable = write_valid16 | write_valid17 | reset;

  demod_clock_gate u_gate17 (
    .clk         (clk),
    .enable      (gate17_enable),
    .test_enable (scan_en),
    .gated_clk   (clock17)
  );

  always_ff @(posedge clock17) begin
    if (reset)
      live17 <= 1'b0;
    else if (write_valid16)
      live17 <= live15 & ~kill15;
    else
      live17 <= live17 & ~kill17;
    if (write_valid16) begin
      write_chan17 <= write_chan15;
      fit17 <= fit15;
      state17 <= state_write;
      carrier17 <= carrier15;
    end
  end

  // DC fit
  logic [5:0] fit_step_i;
  logic [5:0] fit_step_q;

  demod_dc_fit u_dc_fit (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .window_valid      (fit_window_valid),
    .window_total      (fit_window_total),
    .moved_sums        (fit_moved_sums),
    .moved_prefixes    (fit_moved_prefixes),
    .own               (fit_own),
    .segment_sums      (fit_segment_sums),
    .grid_sums         (fit_grid_sums),
    .next_segment_sums (fit_next_segment_sums),
    .next_grid_sums    (fit_next_grid_sums),
    .held              (held),
    .old_step          (dc_step),
    .step_i            (fit_step_i),
    .step_q            (fit_step_q)
  );

  // Stages 19 and 20: DC step added to the estimate, write-back registers
  // The rank takes the words at the end of cycle 18 and the fitted estimate and step at the end
  // of cycle 19. The fit gives what is left after the packet's step, which the state still holds
  // (0 on a sync), so the new step is their saturated sum and the estimate moves by the change.
  function automatic logic [5:0] sum_step(input logic [5:0] left, input logic [5:0] previous);
    logic signed [6:0] total;
    total = 7'($signed(left)) + 7'($signed(previous));
    if (total > 7'sd31)
      return 6'd31;
    else if (total < -7'sd32)
      return 6'h20;
    else
      return total[5:0];
  endfunction

  function automatic logic [13:0] add_step(input logic [13:0] estimate, input logic [5:0] step,
                                           input logic [5:0] previous);
    logic signed [6:0]  change;
    logic signed [14:0] total;
    change = 7'($signed(step)) - 7'($signed(previous));
    total = 15'($signed(estimate)) + (15'(change) <<< 7);
    if (total > 15'sd8191)
      return 14'h1fff;
    else if (total < -15'sd8192)
      return 14'h2000;
    else
      return total[13:0];
  endfunction

  logic                    live19;
  logic [6:0]              write_chan19;
  logic                    fit19;
  logic [STATE_BITS - 1:0] state19;
  logic [62:0]             carrier19;
  logic                    kill19;
  logic                    gate19_enable;
  logic                    clock19;
  logic [13:0]             dc_i_next;
  logic [13:0]             dc_q_next;
  logic [5:0]              new_step_i;
  logic [5:0]              new_step_q;

  assign kill19 = commit_valid & (commit_chan == write_chan19);
  assign gate19_enable = write_valid18 | write_valid19 | reset;
  assign new_step_i = sum_step(fit_step_i, state19[57:52]);
  assign new_step_q = sum_step(fit_step_q, state19[63:58]);
  assign dc_i_next = add_step(carrier19[45:32], new_step_i, state19[57:52]);
  assign dc_q_next = add_step(carrier19[59:46], new_step_q, state19[63:58]);

  demod_clock_gate u_gate19 (
    .clk         (clk),
    .enable      (gate19_enable),
    .test_enable (scan_en),
    .gated_clk   (clock19)
  );

  always_ff @(posedge clock19) begin
    if (reset)
      live19 <= 1'b0;
    else if (write_valid18)
      live19 <= live17 & ~kill17;
    else
      live19 <= live19 & ~kill19;
    if (write_valid18) begin
      write_chan19 <= write_chan17;
      fit19 <= fit17;
      state19 <= state17;
      carrier19 <= carrier17;
    end
    else if (fit19) begin
      state19[63:52] <= {new_step_q, new_step_i};
      carrier19[59:32] <= {dc_q_next, dc_i_next};
    end
  end

  logic write_valid20;

  always_ff @(posedge clk) begin
    if (reset)
      write_valid20 <= 1'b0;
    else
      write_valid20 <= write_valid19;
  end

  assign carrier_write_valid = write_valid20 & live19 & ~kill19;
  assign carrier_write_chan = write_chan19;
  assign carrier_write_data = {1'b0, carrier19};

  // Tracker macro and write buffer
  logic       ram_enable;
  logic       ram_write;
  logic [6:0] ram_address;
  logic [63:0] ram_write_data;

  demod_write_buffer #(
    .WIDTH        (STATE_BITS),
    .ADDRESS_BITS (7)
  ) u_state_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_valid     (s6_valid),
    .read_address   (s6_chan),
    .write_valid    (carrier_write_valid),
    .write_address  (write_chan19),
    .write_data     (state19),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data)
  );

  demod_sram_128x64 u_state_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (state_ram_data)
  );

endmodule
