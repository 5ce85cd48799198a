// AHB-Lite register slave on hclk, with the reference macros and the status counters.
// Software fills the staging buffer and writes COMMIT, which stalls the bus while a
// four-phase handshake hands the channel to the core side. The core side writes the
// staged reference into the channel's macro in a cycle without a datapath read and
// tells the input stage to enable or disable the channel and restart its search.

module demod_ahb #(
  parameter int NUM_BINS = 4
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         ahb_reset_core,
  input  logic         scan_en,

  input  logic         ref_read_valid,
  input  logic [6:0]   ref_read_chan,
  output logic [255:0] ref_data,

  output logic         commit_valid,
  output logic [6:0]   commit_chan,
  output logic         commit_enable,

  input  logic         count_accepted,
  input  logic         count_back_to_back,
  input  logic         count_close,
  input  logic         count_channel,
  input  logic         count_sync,
  input  logic         count_fifo_drop_sync,
  input  logic         count_fifo_drop_symbol
);

  localparam logic [31:0] ID_VALUE = 32'hDE0D_0001;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd80, 5'd0, 3'(NUM_BINS)};
  localparam int CHANNELS = 80;

  typedef enum logic [2:0] {
    RESPONSE_OKAY,
    ERROR_FIRST,
    ERROR_SECOND,
    COMMIT_CHECK,
    COMMIT_WAIT_IDLE,
    COMMIT_REQUEST,
    COMMIT_RELEASE
  } response_t;

  response_t   state;
  response_t   state_next;
  logic        reset;
  logic        data_reset;
  logic        core_reset_hclk;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        request;
  logic        commit_failed;
  logic [6:0]  commit_channel;
  logic        commit_channel_enable;
  logic [7:0][31:0] stage;
  logic        stage_write;
  logic [2:0]  stage_write_index;

  assign reset = !hresetn;

  // Staging buffer and COMMIT take their reset values one cycle after the
  // bus reset. The core may still apply an interrupted commit from them until
  // its copy of the request has fallen, which takes at most three clk_core
  // cycles, well inside one hclk cycle.
  always_ff @(posedge hclk) begin
    data_reset <= reset;
  end

  // Crossings from the core
  logic reset_report;
  logic reset_seen;

  demod_sync u_core_reset_sync (
    .clk     (hclk),
    .data_in (reset_report),
    .data_out(core_reset_hclk)
  );

  // The report goes back to the core one edge after the state machine has
  // acted on it, at the edge where a request raised on the old status falls.
  // That request rose an hclk period earlier, so the core has seen it by the
  // time it takes the report as seen and starts to take requests again.
  always_ff @(posedge hclk) begin
    reset_seen <= core_reset_hclk;
  end

  demod_sync u_acknowledge_sync (
    .clk     (hclk),
    .data_in (acknowledge),
    .data_out(acknowledge_synced)
  );

  // Address phase decode
  logic       transfer;
  logic       sel_id;
  logic       sel_config;
  logic       sel_status;
  logic       sel_commit;
  logic       sel_stage;
  logic       sel_counter;
  logic       mapped;
  logic       writable;
  logic       bad_format;
  logic       access_error;
  logic       read_access;
  logic [2:0] word_index;

  assign transfer = hsel & hready & htrans[1] & hreadyout;
  assign word_index = haddr[4:2];

  assign sel_id = haddr[11:2] == 10'h000;
  assign sel_config = haddr[11:2] == 10'h001;
  assign sel_status = haddr[11:2] == 10'h002;
  assign sel_commit = haddr[11:2] == 10'h003;
  assign sel_stage = haddr[11:5] == 7'h02;
  assign sel_counter = (haddr[11:5] == 7'h04) && (word_index != 3'd7);

  assign mapped = sel_id | sel_config | sel_status | sel_commit | sel_stage | sel_counter;
  assign writable = sel_commit | sel_stage;
  assign bad_format = (haddr[1:0] != 2'b00) || (hsize != 3'b010);
  assign access_error = !mapped || bad_format || (hwrite && !writable);
  assign read_access = transfer & !access_error & !hwrite;

  // Response state
  always_comb begin
    state_next = state;
    case (state)
      RESPONSE_OKAY,
      ERROR_SECOND: begin
        state_next = RESPONSE_OKAY;
        if (transfer && access_error) begin
          state_next = ERROR_FIRST;
        end else if (transfer && hwrite && sel_commit) begin
          state_next = COMMIT_CHECK;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      COMMIT_CHECK: begin
        if (hwdata[6:0] >= 7'(CHANNELS) || core_reset_hclk) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = COMMIT_WAIT_IDLE;
        end
      end
      COMMIT_WAIT_IDLE: begin
        if (core_reset_hclk) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_synced) begin
          state_next = COMMIT_REQUEST;
        end
      end
      COMMIT_REQUEST: begin
        if (acknowledge_synced || core_reset_hclk) begin
          state_next = COMMIT_RELEASE;
        end
      end
      COMMIT_RELEASE: begin
        if (!acknowledge_synced) begin
          state_next = (commit_failed || core_reset_hclk) ? ERROR_FIRST : RESPONSE_OKAY;
        end
      end
      default: begin
        state_next = RESPONSE_OKAY;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= RESPONSE_OKAY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == RESPONSE_OKAY) || (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // Handshake request
  always_ff @(posedge hclk) begin
    if (reset) begin
      request <= 1'b0;
      commit_failed <= 1'b0;
    end else begin
      request <= state_next == COMMIT_REQUEST;
      if (state == COMMIT_CHECK) begin
        commit_failed <= 1'b0;
      end else if ((state == COMMIT_REQUEST || state == COMMIT_RELEASE) && core_reset_hclk) begin
        commit_failed <= 1'b1;
      end
    end
  end

  // COMMIT register
  logic commit_load;
  logic commit_clk;

  assign commit_load = (state == COMMIT_CHECK) && (state_next == COMMIT_WAIT_IDLE);

  demod_clock_gate u_commit_gate (
    .clk        (hclk),
    .enable     (commit_load | data_reset),
    .test_enable(scan_en),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (data_reset) begin
      commit_channel <= '0;
      commit_channel_enable <= 1'b0;
    end else begin
      commit_channel <= hwdata[6:0];
      commit_channel_enable <= hwdata[8];
    end
  end

  // Staging buffer
  always_ff @(posedge hclk) begin
    if (reset) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= transfer & !access_error & hwrite & sel_stage;
    end
  end

  always_ff @(posedge hclk) begin
    stage_write_index <= word_index;
  end

  for (genvar w = 0; w < 8; w++) begin : g_stage
    logic        stage_clk;
    logic [31:0] word;

    demod_clock_gate u_gate (
      .clk        (hclk),
      .enable     ((stage_write && stage_write_index == w) | data_reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (data_reset) begin
        word <= '0;
      end else begin
        word <= hwdata;
      end
    end

    assign stage[w] = word;
  end

  // Status counters
  logic [6:0][15:0] counter_values;
  logic [7:0][15:0] counter_table;

  demod_counters #(
    .COUNT(7)
  ) u_counters (
    .clk_core  (clk_core),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .events    ({count_fifo_drop_symbol, count_fifo_drop_sync, count_sync, count_channel, count_close, count_back_to_back, count_accepted}),
    .hclk      (hclk),
    .values    (counter_values)
  );

  assign counter_table = {16'd0, counter_values};

  // Read data
  logic [31:0] stage_value;
  logic [31:0] commit_value;
  logic [31:0] read_value;
  logic        read_clk;

  // A read right behind a write to the same staging word returns the new
  // word, which is still on hwdata in this cycle. In the cycle after a bus
  // reset the staging words and COMMIT still hold their old values for the
  // core, so a read returns their reset value instead.
  assign stage_value = (stage_write && stage_write_index == word_index) ? hwdata : stage[word_index];
  assign commit_value = {23'd0, commit_channel_enable, 1'b0, commit_channel};

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_config) begin
      read_value = CONFIG_VALUE;
    end
    if (sel_status) begin
      read_value = {30'd0, request | acknowledge_synced, core_reset_hclk};
    end
    if (sel_commit && !data_reset) begin
      read_value = commit_value;
    end
    if (sel_stage && !data_reset) begin
      read_value = stage_value;
    end
    if (sel_counter) begin
      read_value = {16'd0, counter_table[word_index]};
    end
  end

  demod_clock_gate u_read_gate (
    .clk        (hclk),
    .enable     (read_access),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= read_value;
  end

  // Core side of the commit
  demod_commit_rx u_commit_rx (
    .clk           (clk_core),
    .core_reset    (core_reset),
    .ahb_reset_core(ahb_reset_core),
    .scan_en       (scan_en),
    .request       (request),
    .request_chan  (commit_channel),
    .request_enable(commit_channel_enable),
    .read_busy     (ref_read_valid),
    .reset_seen    (reset_seen),
    .reset_report  (reset_report),
    .acknowledge   (acknowledge),
    .commit_valid  (commit_valid),
    .commit_chan   (commit_chan),
    .commit_enable (commit_enable)
  );

  // Reference macros, channel c in macro c mod 2 at word c / 2
  logic [255:0] reference_read [2];
  logic         reference_select;

  for (genvar m = 0; m < 2; m++) begin : g_reference
    logic read_here;
    logic write_here;

    assign read_here = ref_read_valid && ref_read_chan[0] == m;
    assign write_here = commit_valid && commit_chan[0] == m;

    demod_sram_64x256 u_bank (
      .clk       (clk_core),
      .enable    (read_here | write_here),
      .write     (write_here),
      .address   (ref_read_valid ? ref_read_chan[6:1] : commit_chan[6:1]),
      .write_data(stage),
      .read_data (reference_read[m])
    );
  end

  always_ff @(posedge clk_core) begin
    reference_select <= ref_read_chan[0];
  end

  assign ref_data = reference_select ? reference_read[1] : reference_read[0];

endmodule
