// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module demod_scan_tb;

  localparam int CHAINS = 8;
  localparam int BUS_CHAIN = 7;
  localparam int CHECKED_BITS = 128;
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
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  demod dut (.*);

  // Both clocks run at the 100 MHz shift rate, apart in phase as they would be on a tester
  always #5 clk_core = !clk_core;

  initial begin
    #3;
    forever #5 hclk = !hclk;
  end

  int length [CHAINS];
  int failures [CHAINS];
  int checked [CHAINS];

  // SDFHx1 drives only QN, so every flop of a chain inverts and a chain of odd length
  // delivers each bit inverted.
  task automatic shift(input int chain);
    bit sent [$];
    bit expected;

    for (int cycle = 0; cycle < length[chain] + CHECKED_BITS; cycle++) begin
      if (chain == BUS_CHAIN)
        @(negedge hclk);
      else
        @(negedge clk_core);
      if (cycle >= length[chain]) begin
        expected = sent[cycle - length[chain]] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          failures[chain]++;
          if (failures[chain] <= REPORT_LIMIT)
            $display("FAIL chain %0d, bit %0d after %0d shifts: scan_out is %b, expected %b",
                     chain, cycle - length[chain], cycle, scan_out[chain], expected);
        end
      end
      sent.push_back(1'($urandom_range(1)));
      scan_in[chain] = sent[cycle];
    end
  endtask

  initial begin
    int total_failures;
    int total_checked;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || length[chain] <= 0) begin
        $display("FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift(index);
      join_none
    end
    wait fork;

    total_failures = 0;
    total_checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, %0d bits checked, %0d wrong", chain,
               chain == BUS_CHAIN ? "hclk" : "clk_core", length[chain], checked[chain],
               failures[chain]);
      total_failures += failures[chain];
      total_checked += checked[chain];
      if (checked[chain] != CHECKED_BITS)
        total_failures++;
    end
    $display("scan shift: %0d chains, %0d bits checked, %0d failures", CHAINS, total_checked,
             total_failures);
    if (total_failures > 0)
      $error("scan shift failed");
    $finish;
  end

  // Watchdog
  initial begin
    int longest;

    #1;
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    #((longest + CHECKED_BITS + 10) * 10.0);
    $display("FAIL: time-out");
    $fatal(1);
  end

endmodule
