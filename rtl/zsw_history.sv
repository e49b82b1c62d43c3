// ----------------------------------------------------------------------
// zsw_history.sv  Pre-trigger history of one channel
// ----------------------------------------------------------------------
module zsw_history
  import zsw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Pedestal stage
  input  logic              in_valid,
  input  pair_t             in_data,

  // Stages
  output logic [STAGES-1:0] stage_valid,
  output pair_t             out_data
);

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // Data stages
  // Each stage loads only when the stage before it holds a valid pair, so
  // its clock is gated by that valid bit.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic  load;
    pair_t previous;
    logic  gated_clk;
    pair_t data;

    if (k == 0) begin : g_first
      assign load     = in_valid;
      assign previous = in_data;
    end else begin : g_next
      assign load     = stage_valid[k-1];
      assign previous = g_stage[k-1].data;
    end

    zsw_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= previous;
    end
  end

  assign out_data = g_stage[STAGES-1].data;

endmodule
