// Input stage. Port samples are checked against the acceptance rules, and an accepted
// sample reads its channel's carrier word, has its DC estimate removed and is turned by
// the channel's NCO phase in a 12-iteration CORDIC, then quantized to a 6-bit symbol.
// The history keeps that symbol, and the tracker gets a copy turned back by the bin of
// the channel's packet. A control pipeline carries every accepted sample on to cycle 13
// for the tracker, and a commit kills the in-flight samples of its channel so that none
// of them writes back.

module demod_input #(
  parameter int NUM_BINS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [6:0]  in_chan,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic        commit_valid,
  input  logic [6:0]  commit_chan,
  input  logic        commit_enable,
  input  logic        carrier_write_valid,
  input  logic [6:0]  carrier_write_chan,
  input  logic [63:0] carrier_write_data,
  output logic        s6_valid,
  output logic [6:0]  s6_chan,
  output logic [2:0]  s6_group,
  output logic [5:0]  s6_word,
  output logic        s7_valid,
  output logic        s7_live,
  output logic [11:0] s7_symbol,
  output logic [11:0] s12_turned_symbol,
  output logic        s8_fresh,
  output logic        s13_valid,
  output logic        s13_live,
  output logic [6:0]  s13_chan,
  output logic [1:0]  s13_phase,
  output logic        s13_fresh,
  output logic [15:0] s13_timestamp,
  output logic [63:0] s13_carrier,
  output logic        count_accepted,
  output logic        count_back_to_back,
  output logic        count_close,
  output logic        count_channel
);

  localparam int NUM_CHANNELS = 80;
  localparam int LAST_STAGE = 13;
  localparam int CLOSE_WINDOW = 31;
  localparam int CARRIER_SLOTS = 6;

  localparam logic signed [15:0] ANGLE [0:11] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163, 16'sd81, 16'sd41, 16'sd20, 16'sd10, 16'sd5
  };

  // Port registers

  // in_valid is captured without a reset gate so that no logic sits between the pin and
  // its register. A registered copy of the reset qualifies it instead, which gives the
  // same rule: a sample captured at an edge counts only if reset was low before that edge.
  logic              port_valid_raw;
  logic              port_reset;
  logic [6:0]        port_chan;
  logic signed [9:0] port_i;
  logic signed [9:0] port_q;

  always_ff @(posedge clk) begin
    port_valid_raw <= in_valid;
    port_reset <= reset;
    port_chan <= in_chan;
    port_i <= in_i;
    port_q <= in_q;
  end

  // Timestamp counter
  logic [15:0] timestamp;

  always_ff @(posedge clk) begin
    if (reset)
      timestamp <= '0;
    else
      timestamp <= timestamp + 16'd1;
  end

  // Control pipeline
  logic       stage_valid [1:LAST_STAGE];
  logic       stage_live [1:LAST_STAGE];
  logic       stage_fresh [1:LAST_STAGE];
  logic [6:0] stage_chan [1:LAST_STAGE];
  logic [1:0] stage_phase [3:LAST_STAGE];
  logic       stage_live_now [1:LAST_STAGE];
  logic       stage_clock [1:LAST_STAGE];
  logic [2:0] stage_bin [3:7];
  logic [62:0] carrier2;

  logic       accept;
  logic       entry_live;
  logic       entry_fresh;
  logic [1:0] sample_phase;

  for (genvar k = 1; k <= LAST_STAGE; k++) begin : g_stage
    logic       feed_valid;
    logic       feed_live;
    logic       feed_fresh;
    logic [6:0] feed_chan;
    logic       kill;
    logic       gate_enable;

    if (k == 1) begin : g_entry
      assign feed_valid = accept;
      assign feed_live = entry_live;
      assign feed_fresh = entry_fresh;
      assign feed_chan = port_chan;
    end
    else begin : g_follow
      assign feed_valid = stage_valid[k - 1];
      assign feed_live = stage_live_now[k - 1];
      assign feed_fresh = stage_fresh[k - 1];
      assign feed_chan = stage_chan[k - 1];
    end

    assign kill = commit_valid & (commit_chan == stage_chan[k]);
    assign stage_live_now[k] = stage_live[k] & ~kill;
    assign gate_enable = feed_valid | stage_valid[k] | reset;

    demod_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[k])
    );

    logic       valid;
    logic       live;
    logic       fresh;
    logic [6:0] chan;

    always_ff @(posedge stage_clock[k]) begin
      if (reset) begin
        valid <= 1'b0;
        live <= 1'b0;
      end
      else begin
        valid <= feed_valid;
        live <= feed_live;
      end
      fresh <= feed_fresh;
      chan <= feed_chan;
    end

    assign stage_valid[k] = valid;
    assign stage_live[k] = live;
    assign stage_fresh[k] = fresh;
    assign stage_chan[k] = chan;

    if (k >= 3) begin : g_phase
      logic [1:0] phase;

      always_ff @(posedge stage_clock[k]) begin
        if (k == 3)
          phase <= sample_phase;
        else
          phase <= stage_phase[k - 1];
      end

      assign stage_phase[k] = phase;
    end

    if (k >= 3 && k <= 7) begin : g_bin
      logic [2:0] packet_bin;

      always_ff @(posedge stage_clock[k]) begin
        if (k == 3)
          packet_bin <= carrier2[31:29];
        else
          packet_bin <= stage_bin[k - 1];
      end

      assign stage_bin[k] = packet_bin;
    end
  end

  // Recent acceptances beyond the pipeline
  logic       recent_valid [LAST_STAGE + 1:CLOSE_WINDOW];
  logic [6:0] recent_chan [LAST_STAGE + 1:CLOSE_WINDOW];
  logic       recent_busy;
  logic       recent_enable;
  logic       recent_clock;

  always_comb begin
    recent_busy = 1'b0;
    for (int k = LAST_STAGE + 1; k <= CLOSE_WINDOW; k++)
      recent_busy = recent_busy | recent_valid[k];
  end

  assign recent_enable = stage_valid[LAST_STAGE] | recent_busy | reset;

  demod_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (recent_enable),
    .test_enable (scan_en),
    .gated_clk   (recent_clock)
  );

  always_ff @(posedge recent_clock) begin
    for (int k = LAST_STAGE + 1; k <= CLOSE_WINDOW; k++) begin
      if (reset)
        recent_valid[k] <= 1'b0;
      else if (k == LAST_STAGE + 1)
        recent_valid[k] <= stage_valid[LAST_STAGE];
      else
        recent_valid[k] <= recent_valid[k - 1];
    end
    recent_chan[LAST_STAGE + 1] <= stage_chan[LAST_STAGE];
    for (int k = LAST_STAGE + 2; k <= CLOSE_WINDOW; k++)
      recent_chan[k] <= recent_chan[k - 1];
  end

  // Acceptance
  logic [NUM_CHANNELS - 1:0] channel_enable;
  logic [NUM_CHANNELS - 1:0] state_valid;
  logic [127:0]              enable_lookup;
  logic [127:0]              state_lookup;
  logic                      port_valid;
  logic                      channel_legal;
  logic                      back_to_back;
  logic                      recent_same;
  logic                      entry_kill;

  assign enable_lookup = {{(128 - NUM_CHANNELS){1'b0}}, channel_enable};
  assign state_lookup = {{(128 - NUM_CHANNELS){1'b0}}, state_valid};

  assign port_valid = port_valid_raw & ~port_reset;
  assign channel_legal = port_chan < 7'(NUM_CHANNELS);
  assign back_to_back = stage_valid[1];

  always_comb begin
    recent_same = 1'b0;
    for (int k = 2; k <= LAST_STAGE; k++)
      recent_same = recent_same | (stage_valid[k] & (stage_chan[k] == port_chan));
    for (int k = LAST_STAGE + 1; k <= CLOSE_WINDOW; k++)
      recent_same = recent_same | (recent_valid[k] & (recent_chan[k] == port_chan));
  end

  assign accept = port_valid & channel_legal & ~back_to_back & ~recent_same & enable_lookup[port_chan];
  assign entry_kill = commit_valid & (commit_chan == port_chan);
  assign entry_live = ~entry_kill;
  assign entry_fresh = ~state_lookup[port_chan] | entry_kill;

  // Drop and accept counters
  logic count_enable;
  logic count_clock;

  assign count_enable = port_valid_raw | count_accepted | count_back_to_back | count_close | count_channel | reset;

  demod_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      count_accepted <= 1'b0;
      count_back_to_back <= 1'b0;
      count_close <= 1'b0;
      count_channel <= 1'b0;
    end
    else begin
      count_accepted <= accept;
      count_back_to_back <= port_valid & channel_legal & back_to_back;
      count_close <= port_valid & channel_legal & ~back_to_back & recent_same;
      count_channel <= port_valid & ~channel_legal;
    end
  end

  // Channel enable and state-valid flags
  logic enable_gate_enable;
  logic enable_clock;
  logic state_gate_enable;
  logic state_clock;

  assign enable_gate_enable = commit_valid | reset;
  assign state_gate_enable = commit_valid | stage_valid[LAST_STAGE] | reset;

  demod_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (enable_clock)
  );

  demod_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge enable_clock) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset)
        channel_enable[c] <= 1'b0;
      else if (commit_valid && commit_chan == 7'(c))
        channel_enable[c] <= commit_enable;
    end
  end

  always_ff @(posedge state_clock) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (reset)
        state_valid[c] <= 1'b0;
      else if (commit_valid && commit_chan == 7'(c))
        state_valid[c] <= 1'b0;
      else if (s13_valid && s13_live && s13_chan == 7'(c))
        state_valid[c] <= 1'b1;
    end
  end

  // Carrier macro and write buffer
  logic        carrier_enable;
  logic        carrier_write;
  logic [6:0]  carrier_address;
  logic [63:0] carrier_write_word;
  logic [63:0] carrier_read_data;

  demod_write_buffer #(
    .WIDTH        (64),
    .ADDRESS_BITS (7)
  ) u_carrier_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_valid     (accept),
    .read_address   (port_chan),
    .write_valid    (carrier_write_valid),
    .write_address  (carrier_write_chan),
    .write_data     (carrier_write_data),
    .ram_enable     (carrier_enable),
    .ram_write      (carrier_write),
    .ram_address    (carrier_address),
    .ram_write_data (carrier_write_word)
  );

  demod_sram_128x64 u_carrier_ram (
    .clk        (clk),
    .enable     (carrier_enable),
    .write      (carrier_write),
    .address    (carrier_address),
    .write_data (carrier_write_word),
    .read_data  (carrier_read_data)
  );

  // Stage 1: sample and carrier word
  logic signed [9:0] sample_x1;
  logic signed [9:0] sample_y1;
  logic [62:0]       carrier_word;

  always_ff @(posedge stage_clock[1]) begin
    sample_x1 <= port_i;
    sample_y1 <= port_q;
  end

  assign carrier_word = stage_fresh[1] ? '0 : carrier_read_data[62:0];

  // Stage 2: DC removal, NCO and pre-rotation
  logic signed [9:0]  sample_x2;
  logic signed [9:0]  sample_y2;

  always_ff @(posedge stage_clock[2]) begin
    sample_x2 <= sample_x1;
    sample_y2 <= sample_y1;
    carrier2 <= carrier_word;
  end

  logic [15:0]        nco_phase;
  logic [12:0]        nco_freq;
  logic signed [13:0] dc_i;
  logic signed [13:0] dc_q;
  logic               dc_hold;
  logic signed [9:0]  offset_i;
  logic signed [9:0]  offset_q;
  logic signed [10:0] clean_x;
  logic signed [10:0] clean_y;
  logic signed [10:0] negated_x;
  logic signed [10:0] negated_y;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [15:0] dc_i_next;
  logic signed [15:0] dc_q_next;
  logic [1:0]         quadrant;
  logic signed [10:0] start_x;
  logic signed [10:0] start_y;
  logic [62:0]        carrier_next;

  assign nco_phase = carrier2[15:0];
  assign nco_freq = carrier2[28:16];
  assign dc_i = carrier2[45:32];
  assign dc_q = carrier2[59:46];
  assign sample_phase = carrier2[61:60];
  assign dc_hold = carrier2[62];

  assign offset_i = dc_i[13:4];
  assign offset_q = dc_q[13:4];
  assign clean_x = 11'(sample_x2) - 11'(offset_i);
  assign clean_y = 11'(sample_y2) - 11'(offset_q);
  assign negated_x = 11'(offset_i) - 11'(sample_x2);
  assign negated_y = 11'(offset_q) - 11'(sample_y2);

  assign error_i = (16'(sample_x2) <<< 4) - 16'(dc_i);
  assign error_q = (16'(sample_y2) <<< 4) - 16'(dc_q);
  assign dc_i_next = 16'(dc_i) + (error_i >>> 5);
  assign dc_q_next = 16'(dc_q) + (error_q >>> 5);

  assign carrier_next[15:0] = nco_phase + {{3{nco_freq[12]}}, nco_freq};
  assign carrier_next[31:16] = carrier2[31:16];
  // The tracker sets dc_hold from sync to the end of the packet, so that the estimate
  // does not follow the slow phasor of the payload.
  assign carrier_next[45:32] = dc_hold ? dc_i : dc_i_next[13:0];
  assign carrier_next[59:46] = dc_hold ? dc_q : dc_q_next[13:0];
  assign carrier_next[61:60] = sample_phase + 2'd1;
  assign carrier_next[62] = dc_hold;

  // The quadrant is that of theta + 1/8 turn, so the residual angle is just the low
  // 14 bits of theta read as a signed number.
  assign quadrant = nco_phase[15:14] + {1'b0, nco_phase[13]};

  always_comb begin
    case (quadrant)
      2'd0: begin
        start_x = clean_x;
        start_y = clean_y;
      end
      2'd1: begin
        start_x = clean_y;
        start_y = negated_x;
      end
      2'd2: begin
        start_x = negated_x;
        start_y = negated_y;
      end
      default: begin
        start_x = negated_y;
        start_y = clean_x;
      end
    endcase
  end

  // CORDIC angle path

  // The angle path runs one stage ahead of the X and Y path, so each rotation stage
  // starts with its three directions already in registers.
  logic [2:0]         angle_turn [0:3];
  logic signed [15:0] angle_end [0:3];

  for (genvar j = 0; j < 4; j++) begin : g_angle
    logic signed [15:0] z [0:3];

    if (j == 0) begin : g_theta
      assign z[0] = {{2{nco_phase[13]}}, nco_phase[13:0]};
    end
    else begin : g_register
      logic signed [15:0] angle;

      always_ff @(posedge stage_clock[2 + j]) begin
        angle <= angle_end[j - 1];
      end

      assign z[0] = angle;
    end

    for (genvar k = 0; k < 3; k++) begin : g_step
      assign angle_turn[j][k] = ~z[k][15];
      assign z[k + 1] = z[k][15] ? z[k] + ANGLE[3 * j + k] : z[k] - ANGLE[3 * j + k];
    end

    assign angle_end[j] = z[3];
  end

  // CORDIC rotation path, stages 3 to 6
  logic signed [14:0] rotated_x [3:6];
  logic signed [14:0] rotated_y [3:6];
  logic signed [15:0] rounded_x;
  logic signed [15:0] rounded_y;

  assign rotated_x[3] = {{2{start_x[10]}}, start_x, 2'b00};
  assign rotated_y[3] = {{2{start_y[10]}}, start_y, 2'b00};

  for (genvar j = 0; j < 4; j++) begin : g_rotate
    logic signed [14:0] x [0:3];
    logic signed [14:0] y [0:3];
    logic signed [14:0] x_start;
    logic signed [14:0] y_start;
    logic [2:0]         turn;

    always_ff @(posedge stage_clock[3 + j]) begin
      x_start <= rotated_x[3 + j];
      y_start <= rotated_y[3 + j];
      turn <= angle_turn[j];
    end

    assign x[0] = x_start;
    assign y[0] = y_start;

    for (genvar k = 0; k < 3; k++) begin : g_step
      localparam int SHIFT = 3 * j + k;

      assign x[k + 1] = turn[k] ? x[k] + (y[k] >>> SHIFT) : x[k] - (y[k] >>> SHIFT);
      assign y[k + 1] = turn[k] ? y[k] - (x[k] >>> SHIFT) : y[k] + (x[k] >>> SHIFT);
    end

    if (j < 3) begin : g_next
      assign rotated_x[4 + j] = x[3];
      assign rotated_y[4 + j] = y[3];
    end
    else begin : g_round
      // The last iteration adds the quantizer's rounding constant in the same sum.
      assign rounded_x = turn[2] ? 16'(x[2]) + 16'(y[2] >>> 11) + 16'sd32 : 16'(x[2]) - 16'(y[2] >>> 11) + 16'sd32;
      assign rounded_y = turn[2] ? 16'(y[2]) - 16'(x[2] >>> 11) + 16'sd32 : 16'(y[2]) + 16'(x[2] >>> 11) + 16'sd32;
    end
  end

  // History address from channel and sample phase
  logic [8:0] history_index;
  logic [2:0] group_next;
  logic [5:0] word_next;

  assign history_index = {stage_chan[5], stage_phase[5]};
  assign group_next = 3'(history_index % 9'd5);
  assign word_next = 6'(history_index / 9'd5);

  always_ff @(posedge stage_clock[6]) begin
    s6_group <= group_next;
    s6_word <= word_next;
  end

  // Stage 7: quantized symbol
  function automatic logic [5:0] quantize(input logic signed [15:0] rounded);
    logic signed [9:0] scaled;
    scaled = rounded[15:6];
    if (scaled > 10'sd31)
      return 6'd31;
    else if (scaled < -10'sd31)
      return 6'h21;
    else
      return scaled[5:0];
  endfunction

  always_ff @(posedge stage_clock[7]) begin
    s7_symbol <= {quantize(rounded_y), quantize(rounded_x)};
  end

  // Stages 7 to 12: symbol turned back by the packet's bin
  // The NCO carries no bin offset, so that the history keeps the search's view of the signal.
  // The tracker's differential product needs the offset taken out, and turning the new symbol
  // back by the bin's turn over one symbol does that. The turn takes the CORDIC output at 1/8 of
  // the symbol's LSB and rounds once, as the symbol itself is rounded. cos and sin are in 1/256.
  // No bin reaches 7 units, but the table has an entry for it, so that every value of the bin
  // register reads a defined turn in synthesis and in the equivalence reference.
  localparam logic [8:0] TURN_COS [0:7] = '{9'd256, 9'd254, 9'd248, 9'd238, 9'd224, 9'd207, 9'd186, 9'd163};
  localparam logic [7:0] TURN_SIN [0:7] = '{8'd0, 8'd32, 8'd64, 8'd94, 8'd123, 8'd151, 8'd175, 8'd197};

  function automatic logic [5:0] saturate6(input logic signed [23:0] value);
    logic signed [12:0] scaled;
    scaled = value[23:11];
    if (scaled > 13'sd31)
      return 6'd31;
    else if (scaled < -13'sd31)
      return 6'h21;
    else
      return scaled[5:0];
  endfunction

  logic signed [12:0] fine_x7;
  logic signed [12:0] fine_y7;

  always_ff @(posedge stage_clock[7]) begin
    fine_x7 <= 13'((rounded_x - 16'sd32) >>> 3);
    fine_y7 <= 13'((rounded_y - 16'sd32) >>> 3);
  end

  logic signed [3:0]  bin_units7;
  logic [2:0]         bin_size7;
  logic signed [9:0]  turn_cos7;
  logic signed [8:0]  turn_sin7;
  logic signed [23:0] product_ic7;
  logic signed [23:0] product_qs7;
  logic signed [23:0] product_qc7;
  logic signed [23:0] product_is7;
  logic signed [23:0] turned_i7;
  logic signed [23:0] turned_q7;
  logic [11:0]        turned [9:12];
  logic [11:0]        turned8;

  assign bin_units7 = 4'(2 * int'(stage_bin[7]) - (NUM_BINS - 1));
  assign bin_size7 = bin_units7[3] ? 3'(-bin_units7) : 3'(bin_units7);
  assign turn_cos7 = $signed({1'b0, TURN_COS[bin_size7]});
  assign turn_sin7 = bin_units7[3] ? -$signed({1'b0, TURN_SIN[bin_size7]}) : $signed({1'b0, TURN_SIN[bin_size7]});
  assign product_ic7 = fine_x7 * turn_cos7;
  assign product_qs7 = fine_y7 * turn_sin7;
  assign product_qc7 = fine_y7 * turn_cos7;
  assign product_is7 = fine_x7 * turn_sin7;
  assign turned_i7 = product_ic7 + product_qs7 + 24'sd1024;
  assign turned_q7 = product_qc7 - product_is7 + 24'sd1024;

  always_ff @(posedge stage_clock[8]) begin
    turned8 <= {saturate6(turned_q7), saturate6(turned_i7)};
  end

  for (genvar k = 9; k <= 12; k++) begin : g_turned
    logic [11:0] symbol;

    always_ff @(posedge stage_clock[k]) begin
      symbol <= (k == 9) ? turned8 : turned[k - 1];
    end

    assign turned[k] = symbol;
  end

  assign s12_turned_symbol = turned[12];

  // Carrier word delay slots

  // C' is only needed again in cycle 13, so it waits in a small ring of slots instead of
  // ten pipeline stages. Samples are at least two cycles apart, so at most five are
  // between stages 3 and 12 and six slots are never overrun.
  logic [62:0]              carrier_slot [0:CARRIER_SLOTS - 1];
  logic [CARRIER_SLOTS - 1:0] write_slot;
  logic [CARRIER_SLOTS - 1:0] read_slot;
  logic [62:0]              carrier_pick;
  logic [62:0]              carrier13;

  for (genvar s = 0; s < CARRIER_SLOTS; s++) begin : g_slot
    logic        slot_enable;
    logic        slot_clock;
    logic [62:0] word;

    assign slot_enable = stage_valid[2] & write_slot[s];

    demod_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= carrier_next;
    end

    assign carrier_slot[s] = word;
  end

  // Slot pointers are one-hot rings
  always_ff @(posedge stage_clock[2]) begin
    if (reset)
      write_slot <= CARRIER_SLOTS'(1);
    else if (stage_valid[2])
      write_slot <= {write_slot[CARRIER_SLOTS - 2:0], write_slot[CARRIER_SLOTS - 1]};
  end

  always_comb begin
    carrier_pick = '0;
    for (int s = 0; s < CARRIER_SLOTS; s++)
      carrier_pick = carrier_pick | ({63{read_slot[s]}} & carrier_slot[s]);
  end

  always_ff @(posedge stage_clock[LAST_STAGE]) begin
    if (reset)
      read_slot <= CARRIER_SLOTS'(1);
    else if (stage_valid[LAST_STAGE - 1])
      read_slot <= {read_slot[CARRIER_SLOTS - 2:0], read_slot[CARRIER_SLOTS - 1]};
    carrier13 <= carrier_pick;
  end

  // Stage outputs
  assign s6_valid = stage_valid[6];
  assign s6_chan = stage_chan[6];
  assign s7_valid = stage_valid[7];
  assign s7_live = stage_live_now[7];
  assign s8_fresh = stage_fresh[8];
  assign s13_valid = stage_valid[LAST_STAGE];
  assign s13_live = stage_live_now[LAST_STAGE];
  assign s13_chan = stage_chan[LAST_STAGE];
  assign s13_phase = stage_phase[LAST_STAGE];
  assign s13_fresh = stage_fresh[LAST_STAGE];
  assign s13_carrier = {1'b0, carrier13};

  // The pipeline never stalls, so the timestamp of cycle 0 is the counter less 13.
  assign s13_timestamp = timestamp - 16'(LAST_STAGE);

endmodule
