// ----------------------------------------------------------------------
// zsw_window.sv  Window decision, bank holding and segment opening
// ----------------------------------------------------------------------
module zsw_window
  import zsw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Flags beside the history
  input  logic                   crossing,
  input  logic [STAGES-1:0]      history_valid,

  // Configuration
  input  logic [4:0]             pre_pairs,
  input  logic [7:0]             post_pairs,

  // Bank claims
  output logic                   claim_request,
  input  logic                   grant,
  input  bank_t                  grant_bank,
  output logic                   release_valid,
  output bank_t                  release_bank,

  // Segment pool
  input  logic [BANKS-1:0]       ready_valid,
  input  slot_t [BANKS-1:0]      ready_slot,
  output logic                   open_segment,
  output bank_t                  open_bank,
  output slot_t                  open_slot,
  output logic                   drop,

  // Packer
  input  logic [1:0]             entry_busy,
  input  bank_t [1:0]            entry_bank,
  input  logic                   segment_full,
  output logic                   append,
  output logic                   segment_end
);

  // Reach of a crossing
  // The crossing at the pedestal stage marks the pairs up to pre_pairs
  // behind it, as far back as they are all valid.
  logic [STAGES:1] reach;

  for (genvar k = 1; k <= STAGES; k++) begin : g_reach
    assign reach[k] = crossing && (&history_valid[k-1:0]) && (k <= int'(pre_pairs));
  end

  // Pre extension marks
  logic [STAGES-1:0] mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
    end else begin
      mark <= {mark[STAGES-2:0] | reach[STAGES-1:1], crossing};
    end
  end

  // Window decision
  logic       pair_valid;
  logic       pre;
  logic       post;
  logic       in_window;
  logic [7:0] post_count;
  logic [7:0] post_count_next;
  logic       window;

  assign pair_valid = history_valid[STAGES-1];
  assign pre        = mark[STAGES-1] || reach[STAGES];
  assign post       = post_count != '0;
  assign in_window  = pair_valid && (pre || post);

  always_comb begin
    if (!pair_valid) begin
      post_count_next = '0;
    end else if (pre) begin
      post_count_next = post_pairs;
    end else if (post) begin
      post_count_next = post_count - 8'd1;
    end else begin
      post_count_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window     <= 1'b0;
      post_count <= '0;
    end else begin
      window     <= in_window;
      post_count <= post_count_next;
    end
  end

  // Segment events
  logic last_window;
  logic last_stored;
  logic start;
  logic going_on;
  logic fill;
  logic need;
  logic store;
  logic entry_free;
  logic bank_ready;
  logic drop_now;

  assign start        = window && !last_window;
  assign going_on     = window && last_window && last_stored;
  assign fill         = going_on && segment_full;
  assign need         = start || fill;
  assign entry_free   = !(&entry_busy);
  assign open_segment = need && entry_free && bank_ready;
  assign drop_now     = need && !(entry_free && bank_ready);
  assign append       = going_on && !segment_full;
  assign store        = open_segment || append;
  assign segment_end  = last_stored && (!window || segment_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_window <= 1'b0;
      last_stored <= 1'b0;
      drop        <= 1'b0;
    end else begin
      last_window <= window;
      last_stored <= store;
      drop        <= drop_now;
    end
  end

  // Held banks
  // Entry 0 is the longer-held bank. A bank granted in this cycle is not
  // in the list yet, but its ready segment is valid, so it can open now.
  logic [1:0]  held_valid;
  bank_t [1:0] held_bank;
  logic [1:0]  held_ready;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      held_ready[i] = held_valid[i] && ready_valid[held_bank[i]];
    end
  end

  assign bank_ready = (|held_ready) || grant;

  always_comb begin
    if (held_ready[0]) begin
      open_bank = held_bank[0];
      open_slot = ready_slot[held_bank[0]];
    end else if (held_ready[1]) begin
      open_bank = held_bank[1];
      open_slot = ready_slot[held_bank[1]];
    end else begin
      open_bank = grant_bank;
      open_slot = ready_slot[grant_bank];
    end
  end

  // Claim request
  // The pool refreshes a bank's ready segment one cycle after an
  // opening, so the cycle after an opening asks for nothing.
  logic pending;
  logic opened;
  logic held_full;

  assign pending       = crossing || (|mark) || window;
  assign held_full     = (&held_valid) || (grant && (|held_valid));
  assign claim_request = pending && !held_full && !bank_ready && !opened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= open_segment;
    end
  end

  // Release
  logic [1:0] unused_bank;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      unused_bank[i] = held_valid[i]
                    && !(entry_busy[0] && entry_bank[0] == held_bank[i])
                    && !(entry_busy[1] && entry_bank[1] == held_bank[i])
                    && (!pending || !ready_valid[held_bank[i]]);
    end
  end

  // Held list update
  logic [1:0]  held_valid_next;
  bank_t [1:0] held_bank_next;

  always_comb begin
    held_valid_next = held_valid;
    held_bank_next  = held_bank;
    if (unused_bank[0]) begin
      held_valid_next   = {1'b0, held_valid[1]};
      held_bank_next[0] = held_bank[1];
    end else if (unused_bank[1]) begin
      held_valid_next[1] = 1'b0;
    end
    if (grant) begin
      if (!held_valid_next[0]) begin
        held_valid_next[0] = 1'b1;
        held_bank_next[0]  = grant_bank;
      end else begin
        held_valid_next[1] = 1'b1;
        held_bank_next[1]  = grant_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid    <= '0;
      held_bank     <= '0;
      release_valid <= 1'b0;
      release_bank  <= '0;
    end else begin
      held_valid    <= held_valid_next;
      held_bank     <= held_bank_next;
      release_valid <= |unused_bank;
      release_bank  <= unused_bank[0] ? held_bank[0] : held_bank[1];

      // A grant never finds both entries held
      assert (!grant || !(&held_valid));

      // A segment opens only where one is ready
      assert (!open_segment || ready_valid[open_bank]);
    end
  end

endmodule
