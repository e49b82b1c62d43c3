// ----------------------------------------------------------------------
// zsw_xcheck_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module zsw_xcheck_tb;

  localparam real CLK_PERIOD  = 11.111;
  localparam real HCLK_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         smp_valid;
  logic [191:0] smp_data;
  logic         trg_valid;
  logic [15:0]  trg_time;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic [5:0]   rd_segment;
  logic         rd_last;
  logic         rd_ready;
  logic         ack_valid;
  logic [5:0]   ack_segment;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  zsw dut (.*);

  // one slave on the bus, so its own ready is the bus ready
  assign hready = hreadyout;

  always #(CLK_PERIOD / 2.0)  clk  = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  logic clk_checked  = 1'b0;
  logic hclk_checked = 1'b0;
  int   errors = 0;

  initial begin
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    smp_valid   = 1'b0;
    smp_data    = '0;
    trg_valid   = 1'b0;
    trg_time    = '0;
    rd_ready    = 1'b0;
    ack_valid   = 1'b0;
    ack_segment = '0;
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = 2'b00;
    hwrite      = 1'b0;
    hsize       = 3'b010;
    hwdata      = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // samples, triggers, readout and acks at random once the clk domain runs
  always @(posedge clk) begin
    if (rst_n) begin
      smp_valid   <= ($urandom_range(7) != 0);
      smp_data    <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      trg_valid   <= ($urandom_range(15) == 0);
      trg_time    <= $urandom;
      rd_ready    <= ($urandom_range(3) != 0);
      ack_valid   <= ($urandom_range(31) == 0);
      ack_segment <= $urandom;
    end
  end

  // AHB-Lite master: enable every channel with a low threshold, then read
  // across the register map
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr  <= address;
    do @(posedge hclk); while (hready !== 1'b1);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    do @(posedge hclk); while (hready !== 1'b1);
  endtask

  initial begin
    @(posedge rst_n);
    repeat (20) @(posedge hclk);
    ahb_transfer(1'b1, 12'h004, 32'h0000_00ff);
    for (int channel = 0; channel < 8; channel++)
      ahb_transfer(1'b1, 12'h040 + 12'(4 * channel), 32'h0020_0000);
    forever begin
      repeat ($urandom_range(4)) @(posedge hclk);
      ahb_transfer(1'b0, {$urandom_range(31), 2'b00} + 12'h000, 32'h0);
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always @(negedge clk) begin
    if (clk_checked && $isunknown({rd_valid, rd_last, scan_out})) begin
      errors++;
      $error("unknown clk-domain control output: rd_valid=%b rd_last=%b scan_out=%b", rd_valid, rd_last, scan_out);
    end
    if (clk_checked && rd_valid === 1'b1 && $isunknown(rd_segment)) begin
      errors++;
      $error("rd_segment unknown while rd_valid is high: %b", rd_segment);
    end
  end

  always @(negedge hclk) begin
    if (hclk_checked && $isunknown({hreadyout, hresp})) begin
      errors++;
      $error("unknown AHB control output: hreadyout=%b hresp=%b", hreadyout, hresp);
    end
  end

  initial begin
    @(posedge hresetn);
    repeat (2) @(posedge hclk);
    hclk_checked = 1'b1;
  end

  initial begin
    @(posedge rst_n);
    repeat (4) @(posedge clk);
    clk_checked = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (errors == 0) $display("XCHECK PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
    else             $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
