// ----------------------------------------------------------------------
// zsw_scan_tb.sv  Scan shift through every chain of a layout netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module zsw_scan_tb;

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  WALK_FIELD   = 64;
  localparam int  TAIL         = 128;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic [5:0]   rd_segment;
  logic         rd_last;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  int chain_length [CHAINS];
  int longest;
  int pattern_length;
  int shifts;
  int compared [CHAINS];
  int mismatches [CHAINS];

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  zsw dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .smp_valid   (1'b0),
    .smp_data    ('0),
    .trg_valid   (1'b0),
    .trg_time    ('0),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_segment  (rd_segment),
    .rd_last     (rd_last),
    .rd_ready    (1'b0),
    .ack_valid   (1'b0),
    .ack_segment ('0),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hwdata      ('0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  // Bit k of the stream into a chain: a single one in a field of zeros,
  // at a place of the chain's own, then runs of ones and zeros that grow
  // by one bit per run. Both differ between chains, so two chains of one
  // length that were crossed would still fail.
  function automatic logic stream_bit(int chain, int k);
    int run;
    int start;
    if (k < WALK_FIELD) begin
      return k == 8 + 5 * chain;
    end
    run = chain + 1;
    start = WALK_FIELD;
    for (int index = 0; ; index++) begin
      if (k < start + run) begin
        return index % 2 == 0;
      end
      start += run;
      run++;
    end
  endfunction

  // Both clocks shift in phase. The synchronizer on rst_n is reset by the
  // pin itself and not through test_mode, so rst_n is held released.
  // hresetn is held asserted, because test_mode must keep the hclk
  // registers out of reset.
  initial begin
    rst_n     = 1'b1;
    hresetn   = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    #(SHIFT_PERIOD / 2);
    forever begin
      clk  = 1'b1;
      hclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk  = 1'b0;
      hclk = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
  end

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  // Inputs change a quarter period before the rising edge. After rising
  // edge m the last flop of a chain of length L holds stream bit m - L,
  // which is read a quarter period after that edge.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, chain_length[chain]);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      compared[chain]   = 0;
      mismatches[chain] = 0;
    end
    pattern_length = longest + TAIL;
    shifts = pattern_length + longest;

    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, edge_count - 1);
      end
      @(posedge clk);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        logic expected;
        k = edge_count - chain_length[chain];
        if (k < 0 || k >= pattern_length) continue;
        expected = stream_bit(chain, k);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("SCAN chain %0d: shift %0d gave %b, expected %b (stream bit %0d)",
                     chain, edge_count, scan_out[chain], expected, k);
          end
        end
      end
    end

    // ----------------------------------------------------------------------
    // Verdict
    // ----------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d  length %5d  bits %5d  mismatches %5d",
               chain, chain_length[chain], compared[chain], mismatches[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != pattern_length) begin
        $fatal(1, "SCAN FAIL: chain %0d", chain);
      end
    end
    $display("SCAN PASS: %0d chains, %0d shifts at %.0f ns", CHAINS, shifts, SHIFT_PERIOD);
    $finish;
  end

endmodule
