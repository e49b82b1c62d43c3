// ----------------------------------------------------------------------
// zsw_segment_manager.sv  Segment descriptors, trigger match, aging and ack
// ----------------------------------------------------------------------
module zsw_segment_manager
  import zsw_pkg::*;
#(
  localparam int BANK_BITS    = $clog2(BANKS),
  localparam int SLOT_BITS    = $clog2(SLOTS),
  localparam int SEGMENT_BITS = BANK_BITS + SLOT_BITS,
  localparam int SEGMENTS     = BANKS * SLOTS
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   trg_valid,
  input  logic [15:0]                            trg_time,
  input  logic                                   ack_valid,
  input  logic [SEGMENT_BITS-1:0]                ack_segment,

  input  logic [15:0]                            trigger_before,
  input  logic [15:0]                            trigger_after,
  input  logic [14:0]                            age_samples,

  input  logic [BANKS-1:0]                       opened,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]        opened_slot,
  output logic [SEGMENTS-1:0]                    freed,
  input  logic [CHANNELS-1:0]                    close,
  input  logic [CHANNELS-1:0][SEGMENT_BITS-1:0]  close_segment,
  input  logic [CHANNELS-1:0][5:0]               close_words,

  output logic [SEGMENTS-1:0]                    waiting,
  input  logic                                   drain_start,
  input  logic [SEGMENT_BITS-1:0]                drain_segment,
  output logic [5:0]                             drain_words,
  input  logic                                   deliver,
  input  logic [SEGMENT_BITS-1:0]                deliver_segment,

  output logic                                   bad_ack
);

  // ======================================================================
  // Descriptor state
  // ======================================================================
  // The codes make every decode below a two-input gate.
  typedef enum logic [2:0] {
    FREE      = 3'b000,
    OPENED    = 3'b001,
    CLOSED    = 3'b011,
    DRAINING  = 3'b110,
    DELIVERED = 3'b100
  } segment_state_t;

  segment_state_t [SEGMENTS-1:0]        state;
  segment_state_t [SEGMENTS-1:0]        state_next;
  logic [SEGMENTS-1:0]                  qualified;
  logic [SEGMENTS-1:0][15:0]            start;
  logic [SEGMENTS-1:0][5:0]             words;

  logic [SEGMENTS-1:0]                  live;
  logic [SEGMENTS-1:0]                  free;
  logic [SEGMENTS-1:0]                  delivered;
  logic [SEGMENTS-1:0]                  match;
  logic [SEGMENTS-1:0]                  qualify;
  logic [SEGMENTS-1:0]                  aged;

  logic [SEGMENTS-1:0]                  open_here;
  logic [SEGMENTS-1:0]                  close_here;
  logic [SEGMENTS-1:0]                  drain_here;
  logic [SEGMENTS-1:0]                  deliver_here;
  logic [SEGMENTS-1:0]                  ack_here;

  logic [BANKS-1:0]                     bank_close;
  logic [BANKS-1:0][SLOT_BITS-1:0]      bank_close_slot;
  logic [BANKS-1:0][5:0]                bank_close_words;

  logic                                 ack_pending;
  logic [SEGMENT_BITS-1:0]              ack_number;

  logic [14:0]                          time_count;
  logic [15:0]                          time_last;
  logic [15:0]                          open_time;

  logic [15:0]                          age_low;
  logic [15:0]                          age_high;
  logic                                 age_wrapped;
  logic [16:0]                          age_low_sum;
  logic [SLOT_BITS-1:0]                 age_phase;
  logic [SLOT_BITS-1:0]                 checked_phase;
  logic [BANKS-1:0][15:0]               age_value;
  logic [BANKS-1:0]                     age_in_range;
  logic [BANKS-1:0]                     age_expired;

  // Decodes
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      live[s]      = state[s][0] & ~state[s][2];
      free[s]      = ~state[s][0] & ~state[s][2];
      delivered[s] = state[s][2] & ~state[s][1];
      waiting[s]   = state[s][1] & ~state[s][2] & qualified[s];
    end
  end

  // ======================================================================
  // Opening and closing
  // ======================================================================
  // Bank ownership lets each bank take its close from whichever channel
  // names it, with an AND-OR instead of a channel priority.
  always_comb begin
    bank_close       = '0;
    bank_close_slot  = '0;
    bank_close_words = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (close[c] && close_segment[c][SEGMENT_BITS-1:SLOT_BITS] == BANK_BITS'(b)) begin
          bank_close[b]       = 1'b1;
          bank_close_slot[b]  = bank_close_slot[b] | close_segment[c][SLOT_BITS-1:0];
          bank_close_words[b] = bank_close_words[b] | close_words[c];
        end
      end
    end
  end

  // Time count
  // The count holds the time of the pair taken at the last edge, so it
  // starts one pair before time 0. An open reaches the descriptors one
  // edge after the pool took it, and its first pair was taken STAGES + 3
  // edges before that.
  localparam logic [15:0] OPEN_OFFSET = 16'(2 * (STAGES + 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '1;
    end else begin
      time_count <= time_count + 15'd1;
    end
  end

  assign time_last = {time_count, 1'b0};
  assign open_time = time_last - OPEN_OFFSET;

  // Per-segment events
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      open_here[s]    = opened[s / SLOTS] & (opened_slot[s / SLOTS] == SLOT_BITS'(s % SLOTS));
      close_here[s]   = bank_close[s / SLOTS] & (bank_close_slot[s / SLOTS] == SLOT_BITS'(s % SLOTS));
      drain_here[s]   = drain_start & (drain_segment == SEGMENT_BITS'(s));
      deliver_here[s] = deliver & (deliver_segment == SEGMENT_BITS'(s));
      ack_here[s]     = ack_pending & (ack_number == SEGMENT_BITS'(s));
    end
  end

  // ======================================================================
  // Trigger match
  // ======================================================================
  zsw_trigger_match u_trigger_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .trg_valid      (trg_valid),
    .trg_time       (trg_time),
    .trigger_before (trigger_before),
    .trigger_after  (trigger_after),
    .start          (start),
    .live           (live),
    .match          (match)
  );

  assign qualify = match & live;

  // ======================================================================
  // Aging
  // ======================================================================
  // The bounds hold the time of the pair taken two edges ago. An accept
  // sets its qualified bit three edges after it is taken, so an accept in
  // the cycle in which aging first holds still wins against the freeing.
  assign age_low_sum = {1'b0, time_last} - {2'b00, age_samples};

  always_ff @(posedge clk) begin
    age_low     <= age_low_sum[15:0];
    age_high    <= time_last;
    age_wrapped <= age_low_sum[16];
  end

  // One comparator per bank checks the bank's slots in turn, so a segment
  // is freed between 3 and 10 edges after aging first holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_phase     <= '0;
      checked_phase <= '0;
    end else begin
      age_phase     <= age_phase + 1'b1;
      checked_phase <= age_phase;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_age
    assign age_value[b] = start[{BANK_BITS'(b), age_phase}];

    zsw_time_range u_range (
      .value      (age_value[b]),
      .low        (age_low),
      .high       (age_high),
      .wrapped    (age_wrapped),
      .everything (1'b0),
      .in_range   (age_in_range[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_expired <= '0;
    end else begin
      age_expired <= ~age_in_range;
    end
  end

  // Results belong to the slot checked one edge earlier
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      aged[s] = age_expired[s / SLOTS] & (checked_phase == SLOT_BITS'(s % SLOTS));
    end
  end

  // ======================================================================
  // Acknowledge
  // ======================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      bad_ack     <= 1'b0;
    end else begin
      ack_pending <= ack_valid;
      bad_ack     <= ack_pending & ~delivered[ack_number];
    end
  end

  always_ff @(posedge clk) begin
    ack_number <= ack_segment;
  end

  // ======================================================================
  // Descriptor update
  // ======================================================================
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      state_next[s] = state[s];
      case (state[s])
        OPENED: begin
          if (close_here[s]) begin
            state_next[s] = CLOSED;
          end
        end
        CLOSED: begin
          if (drain_here[s]) begin
            state_next[s] = DRAINING;
          end else if (aged[s] && !qualified[s] && !qualify[s]) begin
            state_next[s] = FREE;
          end
        end
        DRAINING: begin
          if (deliver_here[s]) begin
            state_next[s] = DELIVERED;
          end
        end
        DELIVERED: begin
          if (ack_here[s]) begin
            state_next[s] = FREE;
          end
        end
        default: begin
          if (open_here[s]) begin
            state_next[s] = OPENED;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= {SEGMENTS{FREE}};
      qualified <= '0;
    end else begin
      state     <= state_next;
      qualified <= (qualified | qualify) & ~open_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) begin
      if (open_here[s]) begin
        start[s] <= open_time;
      end
      if (close_here[s]) begin
        words[s] <= bank_close_words[s / SLOTS];
      end
    end
  end

  assign drain_words = words[drain_segment];

  // ======================================================================
  // Frees to the pool
  // ======================================================================
  // The free map at the foot takes each free one edge after the
  // descriptor, over the wire down the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed <= '0;
    end else begin
      for (int s = 0; s < SEGMENTS; s++) begin
        freed[s] <= ~free[s] & (state_next[s] == FREE);
      end
    end
  end

  // ======================================================================
  // Invariants
  // ======================================================================
  // The reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar s = 0; s < SEGMENTS; s++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !open_here[s] || state[s] == FREE);
    assert property (@(posedge clk) disable iff (!rst_n) !close_here[s] || state[s] == OPENED);
    assert property (@(posedge clk) disable iff (!rst_n) !drain_here[s] || (state[s] == CLOSED && qualified[s]));
    assert property (@(posedge clk) disable iff (!rst_n) !deliver_here[s] || state[s] == DRAINING);

    // A match applies to the start time it was compared with
    assert property (@(posedge clk) disable iff (!rst_n)
                     qualify[s] |-> start[s] == $past(start[s]) && !$past(open_here[s]));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
