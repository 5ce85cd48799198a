// Four-state reset check of demod, for the RTL and for a netlist
`timescale 1ns/1ps

module demod_xstate_tb;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int CHANNEL = 5;
  localparam int SAMPLES = 300;
  localparam int SAMPLE_GAP = 34;
  localparam int MAX_WAITS = 64;
  localparam int REPORT_LIMIT = 10;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        in_valid = 1'b0;
  logic [6:0]  in_chan = '0;
  logic [9:0]  in_i = '0;
  logic [9:0]  in_q = '0;
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  demod dut (.*);

  // One slave on the bus, so hready follows hreadyout. An unknown hreadyout before the
  // bus reset is taken as 1, so that no unknown enters from the testbench.
  assign hready = hreadyout !== 1'b0;

  always #0.4705 clk_core = !clk_core;

  initial begin
    #1.3;
    forever #2 hclk = !hclk;
  end

  // Checks
  bit core_checked = 0;
  bit bus_checked = 0;
  bit core_in_reset = 0;
  bit bus_in_reset = 0;
  int checks = 0;
  int failures = 0;
  int valid_cycles = 0;
  int words = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("FAIL %t: %s", $realtime, message);
  endfunction

  // Outputs change only at rising edges, so they are read at the falling edges.
  always @(negedge clk_core) begin
    if (core_checked) begin
      checks++;
      if ($isunknown(out_valid))
        fail($sformatf("out_valid is %b", out_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (core_in_reset && out_valid !== 1'b0)
        fail("out_valid is not 0 during core reset");
      if (out_valid === 1'b1) begin
        valid_cycles++;
        if ($isunknown(out_data))
          fail($sformatf("out_data is %h while out_valid is 1", out_data));
        if (out_ready)
          words++;
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_checked) begin
      checks++;
      if ($isunknown(hreadyout) || $isunknown(hresp))
        fail($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      if (bus_in_reset && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout is not 1 or hresp is not 0 during bus reset");
    end
  end

  // Resets
  // The core reset passes two synchronizer stages before the first flop takes it, and a
  // gated flop needs one more edge to open its gate, so the outputs are judged from the
  // sixth edge on.
  task automatic core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (6) @(negedge clk_core);
    core_checked = 1;
    core_in_reset = 1;
    repeat (cycles) @(negedge clk_core);
    core_in_reset = 0;
    rst_core_n = 1'b1;
  endtask

  task automatic bus_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    bus_checked = 1;
    bus_in_reset = 1;
    repeat (cycles) @(negedge hclk);
    bus_in_reset = 0;
    hresetn = 1'b1;
  endtask

  // Bus writes
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    int waits;

    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < MAX_WAITS) begin
      waits++;
      @(negedge hclk);
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("write of %h to 0x%03h ended with hreadyout %b, hresp %b after %0d waits",
                     data, address, hreadyout, hresp, waits));
  endtask

  // Channel set-up
  // Threshold 0 declares sync on the first sample that may declare one, the 253rd, and
  // max_len 16 ends tracking soon, so that the channel syncs again.
  task automatic enable_channel();
    for (int w = 0; w < 6; w++)
      bus_write(12'h040 + 12'(4 * w), 32'h9e37_79b9 * (w + 1));
    bus_write(12'h058, 32'h0010_0000);
    bus_write(12'h05c, 32'h0);
    bus_write(12'h00c, 32'h100 | CHANNEL);
  endtask

  // Samples on the amplitude-200 circle, three eighths of a turn apart
  localparam logic signed [9:0] CIRCLE [8] = '{200, 141, 0, -141, -200, -141, 0, 141};

  task automatic send_samples(input int count);
    int angle;

    angle = 0;
    for (int n = 0; n < count; n++) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_chan = 7'(CHANNEL);
      in_i = CIRCLE[angle];
      in_q = CIRCLE[(angle + 6) % 8];
      angle = (angle + 3) % 8;
      @(negedge clk_core);
      in_valid = 1'b0;
      repeat (SAMPLE_GAP - 2) @(negedge clk_core);
    end
  endtask

  // Sequence
  initial begin
    int ready;
    bit unknown_at_start;
    int valid_before_reset;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("out_ready=%d", ready)) begin
      $display("FAIL: no +out_ready=0 or +out_ready=1 given");
      $fatal(1);
    end
    out_ready = ready[0];

    // A start that is not unknown would make every later check meaningless.
    repeat (4) @(negedge hclk);
    unknown_at_start = $isunknown(out_valid) || $isunknown(hreadyout) || $isunknown(hresp);
    if (!unknown_at_start)
      fail("no control output is unknown before the first reset, so the start was not all X");

    core_reset(20);
    repeat (20) @(negedge clk_core);
    bus_reset(4);
    repeat (4) @(negedge hclk);

    // Traffic, then each reset alone while samples keep arriving
    enable_channel();
    fork
      send_samples(SAMPLES);
      begin
        repeat ((SAMPLES - 20) * SAMPLE_GAP) @(negedge clk_core);
        valid_before_reset = valid_cycles;
        core_reset(20);
        repeat (20) @(negedge clk_core);
        bus_reset(4);
      end
    join
    repeat (40) @(negedge clk_core);

    if (valid_before_reset == 0)
      fail("out_valid never rose, so out_data was never checked");
    $display("xstate out_ready=%0d: %0d checks, %0d failures, %0d cycles with out_valid, %0d words taken",
             ready, checks, failures, valid_cycles, words);
    if (failures > 0)
      $error("four-state reset check failed");
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0 + SAMPLES * SAMPLE_GAP * 1.0);
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
