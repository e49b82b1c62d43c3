// ----------------------------------------------------------------------
// zsw_segment_pool.sv  Free map and ready segments beside the claims
// ----------------------------------------------------------------------
module zsw_segment_pool
  import zsw_pkg::*;
#(
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int SEGMENTS  = BANKS * SLOTS
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Channels and claim arbiter
  input  logic [CHANNELS-1:0]                 open,
  input  logic [CHANNELS-1:0][BANK_BITS-1:0]  open_bank,
  output logic [BANKS-1:0]                    ready_valid,
  output logic [CHANNELS-1:0][SLOT_BITS-1:0]  open_slot,

  // Descriptors
  output logic [BANKS-1:0]                    opened,
  output logic [BANKS-1:0][SLOT_BITS-1:0]     opened_slot,
  input  logic [SEGMENTS-1:0]                 freed,

  output logic [6:0]                          free_count
);

  logic [SEGMENTS-1:0]                  free_map;
  logic [BANKS-1:0][SLOT_BITS-1:0]      ready_slot;
  logic [BANKS-1:0][CHANNELS-1:0]       bank_openers;
  logic [BANKS-1:0]                     bank_open;
  logic [SEGMENTS-1:0]                  taken;
  logic [BANKS-1:0]                     bank_any_free;
  logic [BANKS-1:0][SLOT_BITS-1:0]      bank_lowest_free;
  logic [BANKS-1:0][3:0]                bank_free_next;
  logic [BANKS-1:0][3:0]                bank_free_count;
  logic [6:0]                           free_total;

  // Opens by bank
  // Bank ownership lets each bank take its open from whichever channel
  // names it, with an OR instead of a channel priority.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        bank_openers[b][c] = open[c] & (open_bank[c] == BANK_BITS'(b));
      end
      bank_open[b] = |bank_openers[b];
    end
  end

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      taken[s] = bank_open[s / SLOTS] & (ready_slot[s / SLOTS] == SLOT_BITS'(s % SLOTS));
    end
  end

  // Slots of the openings, to the packers
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      open_slot[c] = ready_slot[open_bank[c]];
    end
  end

  // Free map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~taken) | freed;
    end
  end

  // Ready segment per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_any_free[b]    = |free_map[b*SLOTS +: SLOTS];
      bank_lowest_free[b] = '0;
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (free_map[b*SLOTS + i]) begin
          bank_lowest_free[b] = SLOT_BITS'(i);
        end
      end
    end
  end

  // A bank that opens a segment shows no ready segment for one cycle, and
  // its next free slot is offered from the updated map one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid <= '0;
      ready_slot  <= '0;
    end else begin
      ready_valid <= bank_any_free & ~bank_open;
      ready_slot  <= bank_lowest_free;
    end
  end

  // Opens to the descriptors
  // These registers launch the long wire up the spine, so nothing stands
  // between them and the descriptors but the slot decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened      <= '0;
      opened_slot <= '0;
    end else begin
      opened      <= bank_open;
      opened_slot <= ready_slot;
    end
  end

  // Free count
  always_comb begin
    free_total = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_free_next[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        bank_free_next[b] = bank_free_next[b] + 4'(free_map[b*SLOTS + i]);
      end
      free_total = free_total + 7'(bank_free_count[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free_count <= {BANKS{4'(SLOTS)}};
      free_count      <= 7'(SEGMENTS);
    end else begin
      bank_free_count <= bank_free_next;
      free_count      <= free_total;
    end
  end

  // Invariants
  // The reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar b = 0; b < BANKS; b++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) (bank_openers[b] & (bank_openers[b] - 1'b1)) == '0);
  end

  assert property (@(posedge clk) disable iff (!rst_n) (bank_open & ~ready_valid) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (freed & free_map) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
