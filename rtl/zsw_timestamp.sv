// ----------------------------------------------------------------------
// zsw_timestamp.sv  Sample time base
// ----------------------------------------------------------------------
module zsw_timestamp
  import zsw_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  output time_t pair_time
);

  // A pair reaches the packing stage STAGES + 3 clocks after the edge that
  // took it, so its time runs that many pairs behind the pair being taken.
  localparam logic [46:0] PAIR_OFFSET = 47'(STAGES + 3);

  // Pair counter
  // Times are even, so bit 0 is not counted.
  logic [46:0] pair_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= -PAIR_OFFSET;
    end else begin
      pair_count <= pair_count + 47'd1;
    end
  end

  assign pair_time = {pair_count, 1'b0};

endmodule
