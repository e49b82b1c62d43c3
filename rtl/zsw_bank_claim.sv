// ----------------------------------------------------------------------
// zsw_bank_claim.sv  Bank claim arbiter and holder map
// ----------------------------------------------------------------------
module zsw_bank_claim
  import zsw_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Windows and packers
  input  logic [CHANNELS-1:0]                      pending,
  input  logic [CHANNELS-1:0]                      claim_wanted,
  input  logic [CHANNELS-1:0]                      open_wanted,
  input  logic [CHANNELS-1:0][1:0]                 entry_busy,
  input  logic [CHANNELS-1:0][1:0][BANK_BITS-1:0]  entry_bank,

  // Segment pool
  input  logic [BANKS-1:0]                         bank_free,
  output logic [CHANNELS-1:0]                      open,
  output logic [CHANNELS-1:0][BANK_BITS-1:0]       open_bank,

  output logic [BANKS-1:0]                         held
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

  logic [CHANNELS-1:0]                     grant;
  logic [CHANNELS-1:0][BANK_BITS-1:0]      grant_bank;
  logic [CHANNELS-1:0][1:0]                hold_valid;
  logic [CHANNELS-1:0][1:0][BANK_BITS-1:0] hold_bank;
  logic [CHANNELS-1:0][1:0]                hold_ready;
  logic [CHANNELS-1:0][1:0]                hold_unused;
  logic [CHANNELS-1:0][1:0]                hold_valid_next;
  logic [CHANNELS-1:0][1:0][BANK_BITS-1:0] hold_bank_next;
  logic [CHANNELS-1:0]                     release_valid;
  logic [CHANNELS-1:0][BANK_BITS-1:0]      release_bank;
  logic [CHANNELS-1:0]                     bank_ready;
  logic [CHANNELS-1:0]                     hold_full;
  logic [CHANNELS-1:0]                     request;
  logic [BANKS-1:0]                        available;
  logic [CHANNELS-1:0][3:0]                request_rank;
  logic [BANKS-1:0][3:0]                   bank_rank;
  logic [CHANNELS-1:0][BANKS-1:0]          match;
  logic [CHANNELS-1:0]                     grant_next;
  logic [CHANNELS-1:0][BANK_BITS-1:0]      grant_bank_next;
  logic [BANKS-1:0]                        granted;
  logic [BANKS-1:0]                        released;

  // ======================================================================
  // Banks held by each channel
  // ======================================================================
  // A channel's list sits here beside the ready segments and the grants,
  // so that its claims and openings take no round trip through the
  // channels. Entry 0 is the longer-held bank. A bank granted in this
  // cycle is not in the list yet, but its ready segment is valid, so the
  // channel can open in it now.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 2; i++) begin
        hold_ready[c][i] = hold_valid[c][i] & bank_free[hold_bank[c][i]];
      end
      bank_ready[c] = (|hold_ready[c]) | grant[c];
    end
  end

  // Openings
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      open[c] = open_wanted[c] & bank_ready[c];
      if (hold_ready[c][0]) begin
        open_bank[c] = hold_bank[c][0];
      end else if (hold_ready[c][1]) begin
        open_bank[c] = hold_bank[c][1];
      end else begin
        open_bank[c] = grant_bank[c];
      end
    end
  end

  // Releases by channel
  // A bank goes back once none of the channel's open segments or pending
  // close words are in it, and either no window is pending or it has no
  // ready segment. The list drops it at the edge that registers the
  // release, one edge before held clears, and the claims count it as
  // available from that edge on.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 2; i++) begin
        hold_unused[c][i] = hold_valid[c][i]
                         & ~(entry_busy[c][0] & (entry_bank[c][0] == hold_bank[c][i]))
                         & ~(entry_busy[c][1] & (entry_bank[c][1] == hold_bank[c][i]))
                         & (~pending[c] | ~bank_free[hold_bank[c][i]]);
      end
    end
  end

  // List update
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hold_valid_next[c] = hold_valid[c];
      hold_bank_next[c]  = hold_bank[c];
      if (hold_unused[c][0]) begin
        hold_valid_next[c]   = {1'b0, hold_valid[c][1]};
        hold_bank_next[c][0] = hold_bank[c][1];
      end else if (hold_unused[c][1]) begin
        hold_valid_next[c][1] = 1'b0;
      end
      if (grant[c]) begin
        if (!hold_valid_next[c][0]) begin
          hold_valid_next[c][0] = 1'b1;
          hold_bank_next[c][0]  = grant_bank[c];
        end else begin
          hold_valid_next[c][1] = 1'b1;
          hold_bank_next[c][1]  = grant_bank[c];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid    <= '0;
      hold_bank     <= '0;
      release_valid <= '0;
      release_bank  <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      hold_bank  <= hold_bank_next;
      for (int c = 0; c < CHANNELS; c++) begin
        release_valid[c] <= |hold_unused[c];
        release_bank[c]  <= hold_unused[c][0] ? hold_bank[c][0] : hold_bank[c][1];
      end
    end
  end

  // ======================================================================
  // Claim arbiter
  // ======================================================================
  // A channel claims while a window is pending, it holds fewer than two
  // banks and none of them has a ready segment. A granted bank joins the
  // list one edge later, so the grant counts as a ready bank in its own
  // cycle to avoid a second claim.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hold_full[c] = (&hold_valid[c]) | (grant[c] & (|hold_valid[c]));
      request[c]   = claim_wanted[c] & ~hold_full[c] & ~bank_ready[c];
    end
  end

  // A bank released at the last edge is still marked held in this cycle,
  // but no channel's list has it any more, so it may be claimed again now.
  assign available = bank_free & (~held | released);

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
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !grant[c] || !(&hold_valid[c]));
    assert property (@(posedge clk) disable iff (!rst_n) !open[c] || bank_free[open_bank[c]]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) (granted & held & ~released) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (released & ~held) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
