// ----------------------------------------------------------------------
// zsw_crossbar.sv  Write crossbar from channel slots to banks
// ----------------------------------------------------------------------
module zsw_crossbar
  import zsw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Channel write slots
  input  logic     [CHANNELS-1:0]       slot_valid,
  input  bank_t    [CHANNELS-1:0]       slot_bank,
  input  address_t [CHANNELS-1:0]       slot_address,
  input  word_t    [CHANNELS-1:0]       slot_data,

  // Bank write ports
  output logic     [BANKS-1:0]          write_enable,
  output address_t [BANKS-1:0]          write_address,
  output word_t    [BANKS-1:0]          write_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [CHANNELS-1:0] select;
    address_t            address;
    word_t               data;
    logic                write_clk;

    // Word aimed at this bank
    always_comb begin
      address = '0;
      data    = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        select[c] = slot_valid[c] && slot_bank[c] == bank_t'(b);
        address   = address | (select[c] ? slot_address[c] : '0);
        data      = data | (select[c] ? slot_data[c] : '0);
      end
    end

    // Output register beside the bank
    logic     enable_q;
    address_t address_q;
    word_t    data_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= |select;

        // No bank takes words from two channels
        assert ((select & (select - 1'b1)) == '0);
      end
    end

    zsw_clock_gate u_gate (
      .clk       (clk),
      .enable    (|select),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      address_q <= address;
      data_q    <= data;
    end

    assign write_enable[b]  = enable_q;
    assign write_address[b] = address_q;
    assign write_data[b]    = data_q;
  end

endmodule
