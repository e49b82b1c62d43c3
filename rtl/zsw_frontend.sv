// ----------------------------------------------------------------------
// zsw_frontend.sv  Sample port register, pedestal and crossing flag
// ----------------------------------------------------------------------
module zsw_frontend
  import zsw_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  // Sample port
  input  logic    sample_valid,
  input  pair_t   sample_pair,

  // Configuration
  input  logic    enable,
  input  sample_t pedestal,
  input  sample_t threshold,

  // Pedestal stage
  output logic    pair_valid,
  output pair_t   pair_data,
  output logic    crossing
);

  // Port registers
  logic  port_valid;
  pair_t port_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_pair <= sample_pair;
  end

  // Crossing limit
  // A sample x crosses when x > pedestal + threshold, which is the compare
  // before saturation. Saturation only matters at threshold 2047, where no
  // sample can cross, so that case forces the limit to the top.
  logic signed [13:0] limit_sum;
  sample_t            limit_next;
  logic               limit_always_next;
  sample_t            limit;
  logic               limit_always;

  assign limit_sum = $signed({2'b00, pedestal}) + $signed({{2{threshold[11]}}, threshold});

  always_comb begin
    limit_next        = limit_sum[11:0];
    limit_always_next = 1'b0;
    if (threshold == 12'h7FF || limit_sum >= 14'sd4095) begin
      limit_next = 12'hFFF;
    end else if (limit_sum < 14'sd0) begin
      limit_next        = '0;
      limit_always_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    limit        <= limit_next;
    limit_always <= limit_always_next;
  end

  // Pedestal subtraction
  logic [1:0][12:0] difference;
  pair_t            subtracted;
  logic [1:0]       above;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      difference[i] = {1'b0, port_pair[12*i +: 12]} - {1'b0, pedestal};
      case (difference[i][12:11])
        2'b01:   subtracted[12*i +: 12] = 12'h7FF;
        2'b10:   subtracted[12*i +: 12] = 12'h800;
        default: subtracted[12*i +: 12] = difference[i][11:0];
      endcase
      above[i] = limit_always || port_pair[12*i +: 12] > limit;
    end
  end

  // Pedestal stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      crossing   <= 1'b0;
    end else begin
      pair_valid <= port_valid;
      crossing   <= enable && port_valid && (|above);
    end
  end

  always_ff @(posedge clk) begin
    pair_data <= subtracted;
  end

endmodule
