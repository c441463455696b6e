// Control outputs of bfw after reset, with data inputs left unknown
`timescale 1ps / 1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 400;
  localparam int CHAIN_FLUSH = 3;
  localparam int AHB_WAIT_LIMIT = 40;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] chain_in_data = 'x;
  logic        chain_in_valid = 1'b0;
  logic        chain_in_first = 1'b0;
  logic        chain_in_last = 1'b0;
  logic [4:0]  chain_in_tag = 'x;
  logic [63:0] chain_out_data;
  logic        chain_out_valid;
  logic        chain_out_first;
  logic        chain_out_last;
  logic [4:0]  chain_out_tag;
  logic [63:0] wt_data;
  logic [5:0]  wt_exp;
  logic [4:0]  wt_tag;
  logic        wt_last;
  logic        wt_valid;
  logic        wt_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 'x;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'bx;
  logic [2:0]  hsize = 'x;
  logic [31:0] hwdata = 'x;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 'x;
  logic [8:0]  scan_out;

  bfw dut (.*);

  always #470 clk = ~clk;
  always #1250 hclk = ~hclk;

  function automatic bit unknown(input logic [15:0] value);
    return ^value === 1'bx;
  endfunction

  int errors = 0;
  int clk_cycles = 0;
  bit checking = 1'b0;

  // Compute domain outputs, sampled mid-cycle
  always @(negedge clk) begin
    clk_cycles++;
    wt_ready <= $urandom_range(1);
    if (clk_cycles > CHAIN_FLUSH && unknown({chain_out_valid, chain_out_first, chain_out_last})) begin
      $display("reset-x: cycle %0d: chain_out valid/first/last = %b%b%b", clk_cycles, chain_out_valid,
               chain_out_first, chain_out_last);
      errors++;
    end
    if (checking && unknown({wt_valid, wt_last, scan_out})) begin
      $display("reset-x: cycle %0d: wt_valid %b, wt_last %b, scan_out %b", clk_cycles, wt_valid, wt_last,
               scan_out);
      errors++;
    end
  end

  // Fabric domain outputs
  always @(negedge hclk) begin
    if (checking && unknown({hreadyout, hresp, irq})) begin
      $display("reset-x: %0t ps: hreadyout %b, hresp %b, irq %b", $time, hreadyout, hresp, irq);
      errors++;
    end
  end

  // One AHB-Lite transfer, from the address phase to the end of the data phase
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited = 0;
    @(negedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= 3'd2;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= 'x;
    hwrite <= 1'bx;
    hsize <= 'x;
    hwdata <= write ? data : 'x;
    while (hreadyout !== 1'b1) begin
      if (++waited > AHB_WAIT_LIMIT) begin
        $display("reset-x: FAIL: no response to the transfer at 0x%03h", address);
        $fatal(1);
      end
      @(negedge hclk);
    end
    read_data = hrdata;
    if (hresp !== 1'b0) begin
      $display("reset-x: transfer at 0x%03h ended with hresp %b", address, hresp);
      errors++;
    end
    hwdata <= 'x;
  endtask

  logic [31:0] read_data;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge hclk);
    hresetn <= 1'b1;
    checking = 1'b1;

    // A read in the first cycle after the release, then an interrupt enable and a status read
    ahb_transfer(1'b0, 12'h000, 'x, read_data);
    if (read_data !== 32'h4246_5701) begin
      $display("reset-x: ID read 0x%08h after reset", read_data);
      errors++;
    end
    ahb_transfer(1'b1, 12'h020, 32'hf, read_data);
    ahb_transfer(1'b0, 12'h018, 'x, read_data);

    repeat (CHECK_CYCLES) @(negedge clk);
    if (errors) begin
      $display("reset-x: FAIL: %0d unknown control outputs in %0d cycles", errors, clk_cycles);
      $fatal(1);
    end
    $display("reset-x: PASS: control outputs known on %0d clk cycles after release", clk_cycles - RESET_CYCLES);
    $finish;
  end

endmodule
