// ----------------------------------------------------------------------
// zsw_window.sv  Window decision and segment needs of one channel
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
  output logic                   pending,
  output logic                   claim_wanted,
  output logic                   open_wanted,
  input  logic                   open_segment,
  output logic                   drop,

  // Packer
  input  logic [1:0]             entry_busy,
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
  logic drop_now;

  assign start        = window && !last_window;
  assign going_on     = window && last_window && last_stored;
  assign fill         = going_on && segment_full;
  assign need         = start || fill;
  assign entry_free   = !(&entry_busy);
  assign open_wanted  = need && entry_free;
  assign drop_now     = need && !open_segment;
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

  // Claims
  // The claim arbiter keeps the channel's held banks and decides the
  // claim and the opening. The pool refreshes a bank's ready segment one
  // cycle after an opening, so the cycle after an opening asks for nothing.
  logic opened;

  assign pending      = crossing || (|mark) || window;
  assign claim_wanted = pending && !opened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= open_segment;
    end
  end

endmodule
