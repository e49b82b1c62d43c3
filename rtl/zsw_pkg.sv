// ----------------------------------------------------------------------
// zsw_pkg.sv  Sizes and shared types of the ZSW block
// ----------------------------------------------------------------------
package zsw_pkg;

  // Block sizes
  localparam int CHANNELS      = 8;
  localparam int BANKS         = 8;
  localparam int SLOTS         = 8;
  localparam int PRETRIGGER    = 40;
  localparam int STAGES        = PRETRIGGER / 2;
  localparam int SEGMENT_PAIRS = 82;

  // Shared types
  typedef logic [2:0]  bank_t;
  typedef logic [2:0]  slot_t;
  typedef logic [5:0]  segment_t;
  typedef logic [8:0]  address_t;
  typedef logic [31:0] word_t;
  typedef logic [11:0] sample_t;
  typedef logic [23:0] pair_t;
  typedef logic [47:0] time_t;

endpackage
