// ----------------------------------------------------------------------
// zsw_timestamp.sv  Sample time base
// ----------------------------------------------------------------------
module zsw_timestamp
  import zsw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [15:0] time_now,
  output time_t       pair_time
);

  // A pair reaches the packing stage STAGES + 3 clocks after the edge that
  // took it, so its time runs that many pairs behind time_now.
  localparam logic [46:0] PAIR_OFFSET = 47'(STAGES + 3);

  // Pair counters
  // Times are even, so bit 0 is not counted. Only the low 16 bits of the
  // current time are used, for aging.
  logic [14:0] now_count;
  logic [46:0] pair_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_count  <= '0;
      pair_count <= -PAIR_OFFSET;
    end else begin
      now_count  <= now_count + 15'd1;
      pair_count <= pair_count + 47'd1;
    end
  end

  assign time_now  = {now_count, 1'b0};
  assign pair_time = {pair_count, 1'b0};

endmodule
