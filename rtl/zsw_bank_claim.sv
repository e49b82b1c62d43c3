// ----------------------------------------------------------------------
// zsw_bank_claim.sv  Bank claim arbiter and holder map
// ----------------------------------------------------------------------
module zsw_bank_claim
  import zsw_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [CHANNELS-1:0]                 claim_request,
  input  logic [BANKS-1:0]                    bank_free,
  input  logic [CHANNELS-1:0]                 release_valid,
  input  logic [CHANNELS-1:0][BANK_BITS-1:0]  release_bank,
  output logic [CHANNELS-1:0]                 grant,
  output logic [CHANNELS-1:0][BANK_BITS-1:0]  grant_bank,
  output logic [BANKS-1:0]                    held
);

  // The k-th requesting channel in channel order takes the k-th available
  // bank from the bottom. Ranks are counted in parallel instead of chaining
  // eight priority pickers, which would not fit in one cycle.
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair_sum [4];
    logic [2:0] quad_sum [2];
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
    return {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  endfunction

  logic [CHANNELS-1:0]                 request;
  logic [BANKS-1:0]                    available;
  logic [CHANNELS-1:0][3:0]            request_rank;
  logic [BANKS-1:0][3:0]               bank_rank;
  logic [CHANNELS-1:0][BANKS-1:0]      match;
  logic [CHANNELS-1:0]                 grant_next;
  logic [CHANNELS-1:0][BANK_BITS-1:0]  grant_bank_next;
  logic [BANKS-1:0]                    granted;
  logic [BANKS-1:0]                    released;

  // Candidates
  // A channel sees its own grant one cycle late, so its request in the
  // grant cycle is ignored to avoid a second bank.
  assign request   = claim_request & ~grant;
  assign available = bank_free & ~held;

  // Ranks
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      request_rank[c] = count_ones(8'(request & ((CHANNELS'(1) << c) - CHANNELS'(1))));
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b] = count_ones(8'(available & ((BANKS'(1) << b) - BANKS'(1))));
    end
  end

  // Matching
  always_comb begin
    granted = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant_bank_next[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        match[c][b] = request[c] & available[b] & (request_rank[c] == bank_rank[b]);
        grant_bank_next[c] = grant_bank_next[c] | ({BANK_BITS{match[c][b]}} & BANK_BITS'(b));
        granted[b] = granted[b] | match[c][b];
      end
      grant_next[c] = |match[c];
    end
  end

  // Releases
  always_comb begin
    released = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        released[b] = released[b] | (release_valid[c] & (release_bank[c] == BANK_BITS'(b)));
      end
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant      <= '0;
      grant_bank <= '0;
      held       <= '0;
    end else begin
      grant      <= grant_next;
      grant_bank <= grant_bank_next;
      held       <= (held & ~released) | granted;
    end
  end

  // Invariants
  // The reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) (granted & held) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (released & ~held) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
