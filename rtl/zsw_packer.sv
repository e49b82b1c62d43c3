// ----------------------------------------------------------------------
// zsw_packer.sv  Pair packing, close words and header mux
// ----------------------------------------------------------------------
module zsw_packer
  import zsw_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // History output
  input  logic        pair_valid,
  input  pair_t       pair_data,
  input  time_t       pair_time,

  // Window decisions
  input  logic        open_segment,
  input  bank_t       open_bank,
  input  slot_t       open_slot,
  input  logic        append,
  input  logic        segment_end,
  output logic [1:0]  entry_busy,
  output bank_t [1:0] entry_bank,
  output logic        segment_full,

  // Write slot
  output logic        slot_valid,
  output bank_t       slot_bank,
  output address_t    slot_address,
  output word_t       slot_data,

  // Segment close
  output logic        close,
  output segment_t    close_segment,
  output logic [5:0]  close_words
);

  // Packing stage register
  logic  pair_clk;
  pair_t pair;

  zsw_clock_gate u_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair <= pair_data;
  end

  // Segment entries
  // At most two segments are open or closing. The open one, if any, is
  // always the newest entry.
  typedef enum logic [1:0] {
    FREE    = 2'd0,
    OPEN    = 2'd1,
    HEADER0 = 2'd2,
    HEADER1 = 2'd3
  } entry_state_t;

  entry_state_t [1:0] state;
  slot_t [1:0]        entry_slot;
  time_t [1:0]        entry_start;
  logic [1:0][6:0]    entry_pairs;
  logic               newest;
  logic               new_entry;

  assign new_entry    = (state[0] == FREE) ? 1'b0 : 1'b1;
  assign segment_full = state[newest] == OPEN && entry_pairs[newest] == 7'(SEGMENT_PAIRS);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_busy[i] = state[i] != FREE;
    end
  end

  // Data words
  // The partial word keeps zeros above its filled bits, so a flush writes
  // it as it stands.
  logic [1:0]  phase;
  logic [23:0] partial;
  logic [5:0]  word_index;
  word_t       packed_word;
  logic        word_done;
  logic        flush;

  assign word_done = append && phase != 2'd0;
  assign flush     = segment_end && phase != 2'd0;

  always_comb begin
    case (phase)
      2'd3:    packed_word = {pair[7:0], partial[23:0]};
      2'd2:    packed_word = {pair[15:0], partial[15:0]};
      default: packed_word = {pair, partial[7:0]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= 2'd0;
      word_index <= '0;
    end else begin
      if (open_segment) begin
        phase      <= 2'd3;
        word_index <= 6'd2;
      end else if (append) begin
        phase <= phase - 2'd1;
        if (word_done) begin
          word_index <= word_index + 6'd1;
        end
      end else if (segment_end) begin
        phase <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_segment) begin
      partial <= pair;
    end else if (append) begin
      case (phase)
        2'd3:    partial <= {8'd0, pair[23:8]};
        2'd2:    partial <= {16'd0, pair[23:16]};
        2'd1:    partial <= '0;
        default: partial <= pair;
      endcase
    end
  end

  // Close word order
  // The slot takes a data word first, then a flush, then the header words
  // of the older closing segment. A segment that closes now can send
  // header word 0 at once.
  logic older;
  logic older_pending;
  logic newest_pending;
  logic header_entry;
  logic header_second;
  logic take_header;

  assign older          = !newest;
  assign older_pending  = state[older] == HEADER0 || state[older] == HEADER1;
  assign newest_pending = state[newest] == HEADER0 || state[newest] == HEADER1
                       || (state[newest] == OPEN && segment_end);
  assign header_entry   = older_pending ? older : newest;
  assign header_second  = state[header_entry] == HEADER1;
  assign take_header    = (older_pending || newest_pending) && !word_done && !flush;

  // Entry update
  entry_state_t [1:0] state_next;
  logic [1:0][6:0]    pairs_next;

  always_comb begin
    state_next = state;
    pairs_next = entry_pairs;
    for (int i = 0; i < 2; i++) begin
      if (take_header && header_entry == 1'(i)) begin
        state_next[i] = header_second ? FREE : HEADER1;
      end else if (state[i] == OPEN && segment_end) begin
        state_next[i] = HEADER0;
      end
      if (append && newest == 1'(i)) begin
        pairs_next[i] = entry_pairs[i] + 7'd1;
      end
      if (open_segment && new_entry == 1'(i)) begin
        state_next[i] = OPEN;
        pairs_next[i] = 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= {FREE, FREE};
      entry_pairs <= '0;
      newest      <= 1'b0;
    end else begin
      state       <= state_next;
      entry_pairs <= pairs_next;
      if (open_segment) begin
        newest <= new_entry;
      end

      // An opening always finds a free entry
      assert (!open_segment || state[0] == FREE || state[1] == FREE);

      // Pairs go only into an open segment
      assert (!append || state[newest] == OPEN);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (open_segment && new_entry == 1'(i)) begin
        entry_bank[i]  <= open_bank;
        entry_slot[i]  <= open_slot;
        entry_start[i] <= pair_time;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Header word 1 and header mux
  // ----------------------------------------------------------------------

  // Reserved flags, 0 in this revision
  logic fill_flag;
  logic continuation_flag;

  assign fill_flag         = 1'b0;
  assign continuation_flag = 1'b0;

  // Header word 1 is built when header word 0 of the same segment takes
  // the slot, and no other header word can come between the two.
  logic [6:0]  header_pairs;
  logic [15:0] header_start;
  word_t       header_word1;

  always_ff @(posedge clk) begin
    if (take_header && !header_second) begin
      header_pairs <= entry_pairs[header_entry];
      header_start <= entry_start[header_entry][47:32];
    end
  end

  assign header_word1 = {fill_flag,
                         continuation_flag,
                         3'b000,
                         3'(CHANNEL),
                         header_pairs, 1'b0,
                         header_start};

  // Write slot
  logic slot_header1;
  logic data_write;

  assign data_write = word_done || flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= 1'b0;
      slot_header1 <= 1'b0;
    end else begin
      slot_valid   <= data_write || take_header;
      slot_header1 <= take_header && header_second;
    end
  end

  always_ff @(posedge clk) begin
    if (data_write) begin
      slot_bank    <= entry_bank[newest];
      slot_address <= {entry_slot[newest], word_index};
      slot_data    <= word_done ? packed_word : {8'd0, partial};
    end else begin
      slot_bank    <= entry_bank[header_entry];
      slot_address <= {entry_slot[header_entry], 5'd0, header_second};
      slot_data    <= header_second ? header_word1 : entry_start[header_entry][31:0];
    end
  end

  // ----------------------------------------------------------------------
  // Segment close
  // ----------------------------------------------------------------------

  // The close pulse comes while header word 1 sits in the crossbar
  // register, so the segment is closed at the edge at which its bank
  // writes it.
  logic [7:0] count;
  logic [9:0] words_rounded;

  assign count         = slot_data[23:16];
  assign words_rounded = {2'd0, count} + {1'b0, count, 1'b0} + 10'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close         <= 1'b0;
      close_segment <= '0;
      close_words   <= '0;
    end else begin
      close         <= slot_valid && slot_header1;
      close_segment <= {slot_bank, slot_address[8:6]};
      close_words   <= 6'(words_rounded >> 3);
    end
  end

endmodule
