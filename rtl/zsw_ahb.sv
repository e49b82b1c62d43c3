// ----------------------------------------------------------------------
// zsw_ahb.sv  AHB-Lite slave and register request handshake
// ----------------------------------------------------------------------
module zsw_ahb (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        clk_ready
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    PENDING,
    WAIT_ACK,
    ERROR
  } ahb_state_t;

  ahb_state_t  state;
  logic        acknowledge_synced;
  logic        clk_ready_synced;
  logic [3:0]  settle;
  logic        settled;
  logic [3:0]  clk_up;
  logic        clk_down;
  logic        may_request;
  logic        selected;
  logic        word_transfer;
  logic        mapped;
  logic        pending_write;
  logic [3:0]  pending_address;
  logic        raise;

  // ======================================================================
  // Crossings from the clk domain
  // ======================================================================
  zsw_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     ({clk_ready, acknowledge}),
    .q     ({clk_ready_synced, acknowledge_synced})
  );

  // The synchronizer restarts at 0 with hresetn, which would read as an
  // acknowledge already low and a clk domain in reset. Both are trusted
  // only from the fourth edge after release, because the acknowledge of a
  // request cut by hresetn can still arrive up to 56 ns after the cut.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign settled     = settle[3];
  assign clk_down    = settled & ~clk_ready_synced;

  // A request dropped when the clk domain went into reset can still be
  // taken there once it leaves reset, and its acknowledge would then
  // complete the next transfer. After the slave has seen the clk domain
  // in reset, it raises no request until it has seen it ready at four
  // edges in a row, by which time such an acknowledge has reached the
  // synchronizer.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      clk_up <= '1;
    end else if (clk_down) begin
      clk_up <= '0;
    end else begin
      clk_up <= {clk_up[2:0], 1'b1};
    end
  end

  assign may_request = settled & clk_up[3] & clk_ready_synced & ~acknowledge_synced;

  // ======================================================================
  // Transfer decode
  // ======================================================================
  assign selected      = hsel & htrans[1] & hready;
  assign word_transfer = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign mapped        = (haddr[11:7] == 5'd0) & ~haddr[5];

  // ======================================================================
  // Transfer sequencing
  // ======================================================================
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      hrdata          <= '0;
      request         <= 1'b0;
      pending_write   <= 1'b0;
      pending_address <= '0;
    end else begin
      case (state)
        WRITE_DATA, PENDING: begin
          if (clk_down) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (may_request) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end else begin
            state <= PENDING;
          end
        end
        WAIT_ACK: begin
          if (!clk_ready_synced) begin
            request <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end else if (acknowledge_synced) begin
            request   <= 1'b0;
            hreadyout <= 1'b1;
            hrdata    <= response_data;
            state     <= IDLE;
          end
        end
        ERROR: begin
          hreadyout <= 1'b1;
          state     <= IDLE;
        end
        default: begin
          hresp <= 1'b0;
          if (selected && !word_transfer) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
            state     <= ERROR;
          end else if (selected && !mapped) begin
            hrdata <= '0;
          end else if (selected) begin
            hreadyout       <= 1'b0;
            pending_write   <= hwrite;
            pending_address <= {haddr[6], haddr[4:2]};
            if (clk_down) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else if (hwrite) begin
              state <= WRITE_DATA;
            end else if (may_request) begin
              request <= 1'b1;
              state   <= WAIT_ACK;
            end else begin
              state <= PENDING;
            end
          end
        end
      endcase
    end
  end

  // ======================================================================
  // Held request
  // ======================================================================
  // The fields have no reset and change only at the edge that raises the
  // request, so a reset of hclk alone never moves them while the clk side
  // may take them. hwdata is stable from the first data-phase cycle while
  // the transfer waits.
  always_comb begin
    case (state)
      WRITE_DATA, PENDING: raise = !clk_down && may_request;
      WAIT_ACK, ERROR:     raise = 1'b0;
      default:             raise = selected && word_transfer && mapped && !hwrite && !clk_down && may_request;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (raise) begin
      if (state == WRITE_DATA || state == PENDING) begin
        request_write   <= pending_write;
        request_address <= pending_address;
      end else begin
        request_write   <= 1'b0;
        request_address <= {haddr[6], haddr[4:2]};
      end
      request_data <= hwdata;
    end
  end

endmodule
