// ----------------------------------------------------------------------
// zsw_bank.sv  Segment bank SRAM with read capture register
// ----------------------------------------------------------------------
module zsw_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] sram_read_data;

  // Port 0 only writes and port 1 only reads, so web0 is tied low and
  // dout0 is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (sram_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read capture
  // The register holds a word only in the cycle after this bank's own
  // read and zero otherwise, so the readout can OR the banks together.
  logic read_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_taken ? sram_read_data : '0;
  end

endmodule
