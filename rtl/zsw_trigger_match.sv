// ----------------------------------------------------------------------
// zsw_trigger_match.sv  Trigger input register and segment start match
// ----------------------------------------------------------------------
module zsw_trigger_match
  import zsw_pkg::*;
#(
  localparam int SEGMENTS = BANKS * SLOTS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      trg_valid,
  input  logic [15:0]               trg_time,
  input  logic [15:0]               trigger_before,
  input  logic [15:0]               trigger_after,
  input  logic [SEGMENTS-1:0][15:0] start,
  input  logic [SEGMENTS-1:0]       live,
  output logic [SEGMENTS-1:0]       match
);

  logic                   trigger_valid;
  logic [15:0]            trigger_time;
  logic [16:0]            low_sum;
  logic [16:0]            high_sum;
  logic [BANKS-1:0]       bound_valid;
  logic [BANKS-1:0][15:0] bound_low;
  logic [BANKS-1:0][15:0] bound_high;
  logic [BANKS-1:0]       bound_wrapped;
  logic [BANKS-1:0]       bound_everything;
  logic [SEGMENTS-1:0]    in_range;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid <= 1'b0;
    end else begin
      trigger_valid <= trg_valid;
    end
  end

  always_ff @(posedge clk) begin
    trigger_time <= trg_time;
  end

  // Range ends
  // The borrow of the low end and the carry of the high end tell whether
  // the range wraps. When both occur the range spans every start time.
  assign low_sum  = {1'b0, trigger_time} - {1'b0, trigger_before};
  assign high_sum = {1'b0, trigger_time} + {1'b0, trigger_after};

  // Bound copies, one per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= '0;
    end else begin
      bound_valid <= {BANKS{trigger_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      bound_low[k]        <= low_sum[15:0];
      bound_high[k]       <= high_sum[15:0];
      bound_wrapped[k]    <= low_sum[16] ^ high_sum[16];
      bound_everything[k] <= low_sum[16] & high_sum[16];
    end
  end

  // Comparisons
  for (genvar s = 0; s < SEGMENTS; s++) begin : gen_compare
    zsw_time_range u_range (
      .value      (start[s]),
      .low        (bound_low[s / SLOTS]),
      .high       (bound_high[s / SLOTS]),
      .wrapped    (bound_wrapped[s / SLOTS]),
      .everything (bound_everything[s / SLOTS]),
      .in_range     (in_range[s])
    );
  end

  // Results
  // Only descriptors that are open or closed while compared may match, so
  // a start time left over in a free descriptor never qualifies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      for (int s = 0; s < SEGMENTS; s++) begin
        match[s] <= bound_valid[s / SLOTS] & in_range[s] & live[s];
      end
    end
  end

endmodule
