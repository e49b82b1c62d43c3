// ----------------------------------------------------------------------
// zsw_readout.sv  Segment selection, bank reads and readout stream
// ----------------------------------------------------------------------
module zsw_readout
  import zsw_pkg::*;
#(
  localparam int BANK_BITS    = $clog2(BANKS),
  localparam int SLOT_BITS    = $clog2(SLOTS),
  localparam int SEGMENT_BITS = BANK_BITS + SLOT_BITS,
  localparam int SEGMENTS     = BANKS * SLOTS
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [SEGMENTS-1:0]           waiting,
  output logic                          drain_start,
  output logic [SEGMENT_BITS-1:0]       drain_segment,
  input  logic [5:0]                    drain_words,
  output logic                          deliver,
  output logic [SEGMENT_BITS-1:0]       deliver_segment,

  output logic [BANKS-1:0]              read_enable,
  output logic [SLOT_BITS+5:0]          read_address,
  input  logic [1:0][31:0]              read_return,

  output logic                          rd_valid,
  output logic [31:0]                   rd_data,
  output logic [SEGMENT_BITS-1:0]       rd_segment,
  output logic                          rd_last,
  input  logic                          rd_ready
);

  // A word is issued to the banks three edges before it can reach the
  // output register, and the issue decision sees a transfer one edge late,
  // so five words in flight keep one word per clock. Four of them may have
  // to wait in the buffer while rd_ready is low.
  localparam int CREDITS      = 5;
  localparam int BUFFER_DEPTH = 4;

  // Index of the lowest set bit of eight. The top bit is not needed, as it
  // is the answer whenever the lower seven are clear.
  function automatic logic [2:0] lowest_of_eight(input logic [6:0] bits);
    logic [2:0] half;
    logic       quarter_low;
    logic       upper_half;
    logic       upper_quarter;
    upper_half    = ~|bits[3:0];
    half          = upper_half ? bits[6:4] : bits[2:0];
    upper_quarter = ~|half[1:0];
    quarter_low   = upper_quarter ? half[2] : half[0];
    return {upper_half, upper_quarter, ~quarter_low};
  endfunction

  function automatic logic [5:0] lowest_of_sixty_four(input logic [63:0] bits);
    logic [6:0]      group_any;
    logic [7:0][2:0] group_lowest;
    logic [2:0]      group;
    for (int g = 0; g < 7; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      group_lowest[g] = lowest_of_eight(bits[8*g +: 7]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_lowest[group]};
  endfunction

  // ======================================================================
  // Segment selection
  // ======================================================================
  logic [SEGMENT_BITS-1:0]  pointer;
  logic [SEGMENTS-1:0]      after_pointer;
  logic [SEGMENTS-1:0]      waiting_after;
  logic [SEGMENT_BITS-1:0]  pick_after;
  logic [SEGMENT_BITS-1:0]  pick_any;
  logic [SEGMENT_BITS-1:0]  pick;
  logic                     next_valid;
  logic [SEGMENT_BITS-1:0]  next_segment;

  // Round robin over segment numbers, starting above the last one taken
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      after_pointer[s] = SEGMENT_BITS'(s) > pointer;
    end
  end

  assign waiting_after = waiting & after_pointer;
  assign pick_after    = lowest_of_sixty_four(64'(waiting_after));
  assign pick_any      = lowest_of_sixty_four(64'(waiting));
  assign pick          = (|waiting_after) ? pick_after : pick_any;

  // ======================================================================
  // Read issue
  // ======================================================================
  logic [2:0]               outstanding;
  logic                     credit;
  logic                     active;
  logic [SEGMENT_BITS-1:0]  current_segment;
  logic [5:0]               current_word;
  logic [5:0]               current_last;
  logic                     begin_segment;
  logic                     continue_segment;
  logic                     issue;
  logic                     final_word;
  logic [SEGMENT_BITS-1:0]  issue_segment;
  logic [5:0]               issue_word;

  assign credit           = outstanding < 3'(CREDITS);
  assign begin_segment    = credit & ~active & next_valid;
  assign continue_segment = credit & active;
  assign issue            = begin_segment | continue_segment;
  assign final_word       = continue_segment & (current_word == current_last);
  assign issue_segment    = begin_segment ? next_segment : current_segment;
  assign issue_word       = begin_segment ? 6'd0 : current_word;

  // A segment becomes draining at the edge that takes its first read
  assign drain_start   = begin_segment;
  assign drain_segment = next_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer      <= '1;
      next_valid   <= 1'b0;
      next_segment <= '0;
    end else if (begin_segment) begin
      next_valid <= 1'b0;
    end else if (!next_valid && |waiting) begin
      next_valid   <= 1'b1;
      next_segment <= pick;
      pointer      <= pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      current_segment <= '0;
      current_word    <= '0;
      current_last    <= '0;
    end else if (begin_segment) begin
      active          <= 1'b1;
      current_segment <= next_segment;
      current_word    <= 6'd1;
      current_last    <= drain_words + 6'd1;
    end else if (continue_segment) begin
      active       <= ~final_word;
      current_word <= current_word + 6'd1;
    end
  end

  // ======================================================================
  // Bank read pipeline
  // ======================================================================
  logic                     issue_valid;
  logic [SEGMENT_BITS-1:0]  issue_number;
  logic                     issue_last;
  logic                     access_valid;
  logic [SEGMENT_BITS-1:0]  access_segment;
  logic                     access_last;
  logic                     capture_valid;
  logic [SEGMENT_BITS-1:0]  capture_segment;
  logic                     capture_last;

  // Read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= '0;
      read_address <= '0;
      issue_valid  <= 1'b0;
      issue_number <= '0;
      issue_last   <= 1'b0;
    end else begin
      issue_valid <= issue;
      for (int b = 0; b < BANKS; b++) begin
        read_enable[b] <= issue & (issue_segment[SEGMENT_BITS-1:SLOT_BITS] == BANK_BITS'(b));
      end
      if (issue) begin
        read_address <= {issue_segment[SLOT_BITS-1:0], issue_word};
        issue_number <= issue_segment;
        issue_last   <= final_word;
      end
    end
  end

  // Bank access and capture stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid    <= 1'b0;
      access_segment  <= '0;
      access_last     <= 1'b0;
      capture_valid   <= 1'b0;
      capture_segment <= '0;
      capture_last    <= 1'b0;
    end else begin
      access_valid    <= issue_valid;
      access_segment  <= issue_number;
      access_last     <= issue_valid & issue_last;
      capture_valid   <= access_valid;
      capture_segment <= access_segment;
      capture_last    <= access_last;
    end
  end

  // The capture edge of the last word delivers the segment
  assign deliver         = access_last;
  assign deliver_segment = access_segment;

  // ======================================================================
  // Buffer and output register
  // ======================================================================
  logic [BUFFER_DEPTH-1:0][31:0]            buffer_data;
  logic [BUFFER_DEPTH-1:0][SEGMENT_BITS-1:0] buffer_segment;
  logic [BUFFER_DEPTH-1:0]                  buffer_last;
  logic [1:0]                               write_pointer;
  logic [1:0]                               read_pointer;
  logic [2:0]                               buffer_count;
  logic                                     buffer_empty;
  logic [31:0]                              capture_data;
  logic                                     head_valid;
  logic [31:0]                              head_data;
  logic [SEGMENT_BITS-1:0]                  head_segment;
  logic                                     head_last;
  logic                                     take_stall;
  logic [1:0]                               read_pointer_ready;
  logic [1:0]                               read_pointer_stall;
  logic [2:0]                               buffer_count_ready;
  logic [2:0]                               buffer_count_stall;
  logic [2:0]                               outstanding_ready;
  logic [2:0]                               outstanding_stall;
  logic [SEGMENT_BITS+32:0]                 offer_head;
  logic [SEGMENT_BITS+32:0]                 offer_kept;
  logic [SEGMENT_BITS+32:0]                 offer_ready;
  logic [SEGMENT_BITS+32:0]                 offer_stall;

  // Second level of the read return, one input per read gap. Only the
  // bank that was read holds a nonzero capture register.
  assign capture_data = read_return[0] | read_return[1];
  assign buffer_empty = buffer_count == 3'd0;

  // Every captured word enters the buffer, and a word that finds it empty
  // passes straight to the output register in the same cycle. This keeps
  // rd_ready away from the buffer's data enables.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      buffer_data[write_pointer]    <= capture_data;
      buffer_segment[write_pointer] <= capture_segment;
      buffer_last[write_pointer]    <= capture_last;
    end
  end

  assign head_valid   = ~buffer_empty | capture_valid;
  assign head_data    = buffer_empty ? capture_data : buffer_data[read_pointer];
  assign head_segment = buffer_empty ? capture_segment : buffer_segment[read_pointer];
  assign head_last    = buffer_empty ? capture_last : buffer_last[read_pointer];

  // Next state with and without rd_ready
  // rd_ready arrives 5.0 ns into the cycle from the north edge, so every
  // register that it reaches has both next values made from registers
  // alone, and rd_ready drives only the final select.
  assign take_stall = ~rd_valid & head_valid;

  assign read_pointer_ready = read_pointer + 2'(head_valid);
  assign read_pointer_stall = read_pointer + 2'(take_stall);
  assign buffer_count_ready = buffer_count + 3'(capture_valid) - 3'(head_valid);
  assign buffer_count_stall = buffer_count + 3'(capture_valid) - 3'(take_stall);
  assign outstanding_ready  = outstanding + 3'(issue) - 3'(rd_valid);
  assign outstanding_stall  = outstanding + 3'(issue);

  assign offer_head  = {head_data, head_segment, head_last};
  assign offer_kept  = {rd_data, rd_segment, rd_last};
  assign offer_ready = head_valid ? offer_head : offer_kept;
  assign offer_stall = take_stall ? offer_head : offer_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
      outstanding   <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(capture_valid);
      read_pointer  <= rd_ready ? read_pointer_ready : read_pointer_stall;
      buffer_count  <= rd_ready ? buffer_count_ready : buffer_count_stall;
      outstanding   <= rd_ready ? outstanding_ready : outstanding_stall;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid                       <= 1'b0;
      {rd_data, rd_segment, rd_last} <= '0;
    end else begin
      rd_valid                       <= rd_ready ? head_valid : rd_valid | head_valid;
      {rd_data, rd_segment, rd_last} <= rd_ready ? offer_ready : offer_stall;
    end
  end

  // Invariants
  // The reset only disables these checks, so its synchronous use is waived.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 3'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n) !(capture_valid && buffer_count == 3'(BUFFER_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) (read_enable & (read_enable - 1'b1)) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
