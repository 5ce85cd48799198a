// Core side of the commit handshake

module demod_commit_rx (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       ahb_reset_core,
  input  logic       scan_en,
  input  logic       request,
  input  logic [6:0] request_chan,
  input  logic       request_enable,
  input  logic       read_busy,
  output logic       acknowledge,
  output logic       commit_valid,
  output logic [6:0] commit_chan,
  output logic       commit_enable
);

  logic request_synced;
  logic ready_for_request;
  logic command_loaded;
  logic load_command;
  logic command_clk;

  demod_sync u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_synced)
  );

  // A bus reset clears the acknowledge while the old request may still be
  // high here. We take a request only after seeing it low once, so that an
  // interrupted commit is never applied a second time.
  always_ff @(posedge clk) begin
    if (ahb_reset_core) begin
      ready_for_request <= 1'b0;
    end else if (!request_synced) begin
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
