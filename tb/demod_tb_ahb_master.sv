// AHB-Lite master for the testbench, one transfer at a time
`timescale 1ns/1ps

module demod_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int MAX_WAITS = 64;

  int errors = 0;
  int last_waits = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: AHB %s", $realtime, message);
  endfunction

  // Drives the address phase at once, so the caller must be between two hclk
  // edges. Slave outputs change only at rising hclk edges, so they are read at
  // the falling edge before the edge that samples them.
  task automatic transfer(input bit is_write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output bit error_response, output int waits);
    bit first_error_cycle;

    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = is_write;
    hsize = size;
    @(posedge hclk);

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = is_write ? write_data : 32'h0;
    waits = 0;
    first_error_cycle = 1'b0;
    while (hreadyout !== 1'b1) begin
      if (hreadyout !== 1'b0 || hresp === 1'bx)
        fail($sformatf("hreadyout or hresp unknown at 0x%03h", address));
      if (first_error_cycle && hresp !== 1'b1)
        fail($sformatf("ERROR response at 0x%03h did not hold hresp", address));
      first_error_cycle = (hresp === 1'b1);
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("no response at 0x%03h after %0d wait states", address, MAX_WAITS));
        break;
      end
      @(negedge hclk);
    end
    error_response = (hresp === 1'b1);
    if (error_response && !first_error_cycle)
      fail($sformatf("one-cycle ERROR response at 0x%03h", address));
    if (first_error_cycle && !error_response)
      fail($sformatf("ERROR response at 0x%03h ended with OKAY", address));
    read_data = hrdata;
    last_waits = waits;
    @(posedge hclk);
  endtask

  // Plain accesses start at the next falling edge
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error_response;
    int waits;

    @(negedge hclk);
    transfer(1'b1, address, 3'b010, data, unused, error_response, waits);
    if (error_response)
      fail($sformatf("write 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error_response;
    int waits;

    @(negedge hclk);
    transfer(1'b0, address, 3'b010, 32'h0, data, error_response, waits);
    if (error_response)
      fail($sformatf("read of 0x%03h got ERROR", address));
    if (waits != 0)
      fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;

    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit is_write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit error_response;
    int waits;

    @(negedge hclk);
    transfer(is_write, address, size, data, unused, error_response, waits);
    if (!error_response)
      fail($sformatf("%s: %s of 0x%03h size %0d ended OKAY", what, is_write ? "write" : "read",
                     address, size));
    // A COMMIT write can only be refused once its data phase shows the channel,
    // so it may take more wait states than other ERROR responses.
    else if (waits != 1 && !(is_write && address == 12'h00C))
      fail($sformatf("%s: ERROR response with %0d wait states", what, waits));
  endtask

  // Bus inputs for the next hclk edge, for tests that abandon a transfer and so run the
  // protocol themselves. A zero start gives an IDLE address phase.
  task automatic drive(input bit start, input bit is_write, input logic [11:0] address,
                       input logic [31:0] write_data);
    hsel = start;
    haddr = address;
    htrans = start ? NONSEQ : IDLE;
    hwrite = start && is_write;
    hsize = 3'b010;
    hwdata = write_data;
  endtask

  // IDLE cycle with hsel high must give OKAY and no wait
  task automatic idle_cycle(input logic [1:0] kind);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 12'h000;
    htrans = kind;
    @(posedge hclk);

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("htrans %b: hreadyout %b hresp %b", kind, hreadyout, hresp));
    @(posedge hclk);
  endtask

endmodule
