// ----------------------------------------------------------------------
// zsw_time_range.sv  Modular 16-bit time range check
// ----------------------------------------------------------------------
module zsw_time_range (
  input  logic [15:0] value,
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic        wrapped,
  input  logic        everything,
  output logic        in_range
);

  logic above_low;
  logic below_high;

  assign above_low  = value >= low;
  assign below_high = value <= high;

  // A range that wraps past 2^16 is the union of its two ends
  assign in_range = everything | (wrapped ? (above_low | below_high) : (above_low & below_high));

endmodule
