// ----------------------------------------------------------------------
// zsw_registers.sv  Configuration and status registers, clk side
// ----------------------------------------------------------------------
module zsw_registers
  import zsw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        request,
  input  logic                        request_write,
  input  logic [3:0]                  request_address,
  input  logic [31:0]                 request_data,
  output logic                        acknowledge,
  output logic [31:0]                 response_data,
  output logic                        clk_ready,

  input  logic [6:0]                  free_count,
  input  logic [BANKS-1:0]            held,
  input  logic [CHANNELS-1:0]         drop,
  input  logic                        bad_ack,

  output logic [CHANNELS-1:0]         channel_enable,
  output logic [CHANNELS-1:0][11:0]   pedestal,
  output logic [CHANNELS-1:0][11:0]   threshold,
  output logic [4:0]                  pre_pairs,
  output logic [7:0]                  post_pairs,
  output logic [15:0]                 trigger_before,
  output logic [15:0]                 trigger_after,
  output logic [14:0]                 age_samples
);

  // ======================================================================
  // Register map
  // ======================================================================
  // Index {haddr[6], haddr[4:2]}, channel registers in the upper half
  localparam logic [3:0] ID_INDEX       = 4'd0;
  localparam logic [3:0] CONTROL_INDEX  = 4'd1;
  localparam logic [3:0] WINDOW_INDEX   = 4'd2;
  localparam logic [3:0] TRIGGER_INDEX  = 4'd3;
  localparam logic [3:0] AGE_INDEX      = 4'd4;
  localparam logic [3:0] STATUS_INDEX   = 4'd5;
  localparam logic [3:0] DROPS_INDEX    = 4'd6;
  localparam logic [3:0] BAD_ACKS_INDEX = 4'd7;

  localparam logic [31:0] ID_VALUE = {16'h5A53, 8'h01, 8'(PRETRIGGER)};

  logic        request_synced;
  logic        access;
  logic        write_access;
  logic [4:0]  pre_field;
  logic [3:0]  drop_total;
  logic [3:0]  drop_count;
  logic [15:0] drops;
  logic [15:0] bad_acks;
  logic [16:0] drops_sum;
  logic [31:0] read_value;

  // ======================================================================
  // Handshake
  // ======================================================================
  // The acknowledge follows the synchronized request, so each request
  // level is served once, at the edge where the two first differ.
  zsw_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign access       = request_synced & ~acknowledge;
  assign write_access = access & request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      clk_ready   <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      clk_ready   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_value;
    end
  end

  // ======================================================================
  // Configuration
  // ======================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      pre_field      <= 5'd4;
      post_pairs     <= 8'd8;
      trigger_before <= 16'h0040;
      trigger_after  <= 16'h0040;
      age_samples    <= 15'h1000;
    end else if (write_access) begin
      case (request_address)
        CONTROL_INDEX: begin
          channel_enable <= request_data[CHANNELS-1:0];
        end
        WINDOW_INDEX: begin
          pre_field  <= request_data[4:0];
          post_pairs <= request_data[23:16];
        end
        TRIGGER_INDEX: begin
          trigger_before <= request_data[15:0];
          trigger_after  <= request_data[31:16];
        end
        AGE_INDEX: begin
          age_samples <= request_data[14:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal  <= '0;
      threshold <= {CHANNELS{12'h7FF}};
    end else if (write_access && request_address[3]) begin
      pedestal[request_address[2:0]]  <= request_data[11:0];
      threshold[request_address[2:0]] <= request_data[27:16];
    end
  end

  // A pre extension above the history depth acts as the full depth
  assign pre_pairs = (pre_field > 5'(STAGES)) ? 5'(STAGES) : pre_field;

  // ======================================================================
  // Status counters
  // ======================================================================
  always_comb begin
    drop_total = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      drop_total = drop_total + 4'(drop[c]);
    end
  end

  assign drops_sum = {1'b0, drops} + {13'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      drops      <= '0;
      bad_acks   <= '0;
    end else begin
      drop_count <= drop_total;
      drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      if (bad_ack && bad_acks != 16'hFFFF) begin
        bad_acks <= bad_acks + 16'd1;
      end
    end
  end

  // ======================================================================
  // Read multiplexer
  // ======================================================================
  always_comb begin
    read_value = '0;
    if (request_address[3]) begin
      read_value[11:0]  = pedestal[request_address[2:0]];
      read_value[27:16] = threshold[request_address[2:0]];
    end else begin
      case (request_address[2:0])
        ID_INDEX[2:0]:       read_value = ID_VALUE;
        CONTROL_INDEX[2:0]:  read_value[CHANNELS-1:0] = channel_enable;
        WINDOW_INDEX[2:0]:   read_value = {8'd0, post_pairs, 11'd0, pre_field};
        TRIGGER_INDEX[2:0]:  read_value = {trigger_after, trigger_before};
        AGE_INDEX[2:0]:      read_value[14:0] = age_samples;
        STATUS_INDEX[2:0]:   read_value = {16'd0, held, 1'b0, free_count};
        DROPS_INDEX[2:0]:    read_value[15:0] = drops;
        BAD_ACKS_INDEX[2:0]: read_value[15:0] = bad_acks;
        default:             read_value = '0;
      endcase
    end
  end

  // ======================================================================
  // Invariants
  // ======================================================================
  // The reset only disables this check, so its synchronous use is waived.
  // The held fields must not move from the edge at which the synchronizer
  // first takes the request until the acknowledge falls.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
                   request_synced || acknowledge |->
                   $stable({request_write, request_address, request_data}) &&
                   $past($stable({request_write, request_address, request_data})));
  /* verilator lint_on SYNCASYNCNET */

endmodule
