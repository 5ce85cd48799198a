// Core side of the commit handshake and of the core reset report

module demod_commit_rx (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       ahb_reset_core,
  input  logic       scan_en,
  input  logic       request,
  input  logic [6:0] request_chan,
  input  logic       request_enable,
  input  logic       read_busy,
  input  logic       reset_seen,
  output logic       reset_report,
  output logic       acknowledge,
  output logic       commit_valid,
  output logic [6:0] commit_chan,
  output logic       commit_enable
);

  logic request_synced;
  logic reset_seen_synced;
  logic report_queued;
  logic ready_for_request;
  logic command_loaded;
  logic load_command;
  logic command_clk;

  demod_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_synced)
  );

  demod_sync u_reset_seen_sync (
    .clk     (clk),
    .data_in (reset_seen),
    .data_out(reset_seen_synced)
  );

  // Core reset report
  // The report rises with the core reset and falls once the slave's copy has
  // come back and the request is low, so a two-cycle reset still reaches an
  // hclk edge. A reset that comes while the copy of the last report is still
  // high waits in report_queued until it has fallen. Raised at once, it could
  // be taken back by that stale copy before any hclk edge had seen it.
  always_ff @(posedge clk) begin
    if (ahb_reset_core) begin
      reset_report <= 1'b0;
      report_queued <= 1'b0;
    end else if (reset_report) begin
      if (reset_seen_synced && !core_reset && !request_synced) begin
        reset_report <= 1'b0;
      end
    end else if (!reset_seen_synced) begin
      reset_report <= core_reset | report_queued;
      report_queued <= 1'b0;
    end else if (core_reset) begin
      report_queued <= 1'b1;
    end
  end

  // After either reset a request is taken only once it has been seen low.
  // After a core reset the slave must also have seen the report, because it
  // aborts every request that is up until then, and the core must not apply
  // those. The report is cleared in the same cycle as this flag is set.
  always_ff @(posedge clk) begin
    if (core_reset || ahb_reset_core) begin
      ready_for_request <= 1'b0;
    end else if (!request_synced && !report_queued && (!reset_report || reset_seen_synced)) begin
      ready_for_request <= 1'b1;
    end
  end

  // Qualified capture of channel and enable
  assign load_command = request_synced & ready_for_request & !command_loaded & !acknowledge & !core_reset & !ahb_reset_core;

  demod_clock_gate u_gate (
    .clk        (clk),
    .enable     (load_command),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    commit_chan <= request_chan;
    commit_enable <= request_enable;
  end

  // Apply in a cycle without a reference read, then acknowledge
  assign commit_valid = command_loaded & request_synced & !read_busy & !core_reset & !ahb_reset_core;

  always_ff @(posedge clk) begin
    if (core_reset || ahb_reset_core) begin
      command_loaded <= 1'b0;
      acknowledge <= 1'b0;
    end else if (commit_valid) begin
      command_loaded <= 1'b0;
      acknowledge <= 1'b1;
    end else if (load_command) begin
      command_loaded <= 1'b1;
    end else if (!request_synced) begin
      command_loaded <= 1'b0;
      acknowledge <= 1'b0;
    end
  end

endmodule
