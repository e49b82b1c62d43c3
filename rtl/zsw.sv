// ----------------------------------------------------------------------
// zsw.sv  Zero-suppressing segment writer, top level
// ----------------------------------------------------------------------
module zsw
  import zsw_pkg::*;
(
  // Clocks and reset
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,

  // Samples
  input  logic         smp_valid,
  input  logic [191:0] smp_data,

  // Trigger accept
  input  logic         trg_valid,
  input  logic [15:0]  trg_time,

  // Readout stream
  output logic         rd_valid,
  output logic [31:0]  rd_data,
  output logic [5:0]   rd_segment,
  output logic         rd_last,
  input  logic         rd_ready,

  // Segment acknowledge
  input  logic         ack_valid,
  input  logic [5:0]   ack_segment,

  // AHB-Lite slave
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in is connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Resets and scan
  // ----------------------------------------------------------------------

  logic reset_released;
  logic reset_sync_rst_n;
  logic clk_rst_n;
  logic hclk_rst_n;

  // The synchronizer's own flip-flops are on a scan chain, so test mode
  // holds their reset released as well.
  assign reset_sync_rst_n = rst_n | test_mode;

  zsw_sync #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (reset_sync_rst_n),
    .d     (1'b1),
    .q     (reset_released)
  );

  assign clk_rst_n  = reset_released | test_mode;
  assign hclk_rst_n = hresetn | test_mode;
  assign scan_out   = '0;

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  logic                        request;
  logic                        request_write;
  logic [3:0]                  request_address;
  logic [31:0]                 request_data;
  logic                        acknowledge;
  logic [31:0]                 response_data;
  logic                        clk_ready;

  logic [CHANNELS-1:0]         channel_enable;
  sample_t [CHANNELS-1:0]      pedestal;
  sample_t [CHANNELS-1:0]      threshold;
  logic [4:0]                  pre_pairs;
  logic [7:0]                  post_pairs;
  logic [15:0]                 trigger_before;
  logic [15:0]                 trigger_after;
  logic [14:0]                 age_samples;

  logic [6:0]                  free_count;
  logic [BANKS-1:0]            held;
  logic [CHANNELS-1:0]         drop;
  logic                        bad_ack;

  zsw_ahb u_ahb (
    .hclk            (hclk),
    .rst_n           (hclk_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .clk_ready       (clk_ready)
  );

  zsw_registers u_registers (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .clk_ready       (clk_ready),
    .free_count      (free_count),
    .held            (held),
    .drop            (drop),
    .bad_ack         (bad_ack),
    .channel_enable  (channel_enable),
    .pedestal        (pedestal),
    .threshold       (threshold),
    .pre_pairs       (pre_pairs),
    .post_pairs      (post_pairs),
    .trigger_before  (trigger_before),
    .trigger_after   (trigger_after),
    .age_samples     (age_samples)
  );

  // ----------------------------------------------------------------------
  // Time base
  // ----------------------------------------------------------------------

  time_t pair_time;

  zsw_timestamp u_timestamp (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .pair_time (pair_time)
  );

  // ----------------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------------

  logic [CHANNELS-1:0]             pending;
  logic [CHANNELS-1:0]             claim_wanted;
  logic [CHANNELS-1:0]             open_wanted;
  logic [CHANNELS-1:0][1:0]        entry_busy;
  bank_t [CHANNELS-1:0][1:0]       entry_bank;

  logic [BANKS-1:0]                ready_valid;
  logic [CHANNELS-1:0]             open_segment;
  bank_t [CHANNELS-1:0]            open_bank;
  slot_t [CHANNELS-1:0]            open_slot;
  logic [CHANNELS-1:0]             close;
  segment_t [CHANNELS-1:0]         close_segment;
  logic [CHANNELS-1:0][5:0]        close_words;

  logic [CHANNELS-1:0]             slot_valid;
  bank_t [CHANNELS-1:0]            slot_bank;
  address_t [CHANNELS-1:0]         slot_address;
  word_t [CHANNELS-1:0]            slot_data;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic              pair_valid;
    pair_t             pair_data;
    logic              crossing;
    logic [STAGES-1:0] history_valid;
    pair_t             history_data;
    logic              append;
    logic              segment_end;
    logic              segment_full;

    zsw_frontend u_frontend (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .sample_valid (smp_valid),
      .sample_pair  (smp_data[24*c +: 24]),
      .enable       (channel_enable[c]),
      .pedestal     (pedestal[c]),
      .threshold    (threshold[c]),
      .pair_valid   (pair_valid),
      .pair_data    (pair_data),
      .crossing     (crossing)
    );

    zsw_history u_history (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .scan_en     (scan_en),
      .in_valid    (pair_valid),
      .in_data     (pair_data),
      .stage_valid (history_valid),
      .out_data    (history_data)
    );

    zsw_window u_window (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .crossing      (crossing),
      .history_valid (history_valid),
      .pre_pairs     (pre_pairs),
      .post_pairs    (post_pairs),
      .pending       (pending[c]),
      .claim_wanted  (claim_wanted[c]),
      .open_wanted   (open_wanted[c]),
      .open_segment  (open_segment[c]),
      .drop          (drop[c]),
      .entry_busy    (entry_busy[c]),
      .segment_full  (segment_full),
      .append        (append),
      .segment_end   (segment_end)
    );

    zsw_packer #(
      .CHANNEL (c)
    ) u_packer (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .scan_en       (scan_en),
      .pair_valid    (history_valid[STAGES-1]),
      .pair_data     (history_data),
      .pair_time     (pair_time),
      .open_segment  (open_segment[c]),
      .append        (append),
      .open_bank     (open_bank[c]),
      .open_slot     (open_slot[c]),
      .segment_end   (segment_end),
      .entry_busy    (entry_busy[c]),
      .entry_bank    (entry_bank[c]),
      .segment_full  (segment_full),
      .slot_valid    (slot_valid[c]),
      .slot_bank     (slot_bank[c]),
      .slot_address  (slot_address[c]),
      .slot_data     (slot_data[c]),
      .close         (close[c]),
      .close_segment (close_segment[c]),
      .close_words   (close_words[c])
    );
  end

  // ----------------------------------------------------------------------
  // Bank claims, segment pool and segment manager
  // ----------------------------------------------------------------------

  logic [BANKS-1:0]       opened;
  slot_t [BANKS-1:0]      opened_slot;
  logic [BANKS*SLOTS-1:0] freed;
  logic [BANKS*SLOTS-1:0] waiting;
  logic                   drain_start;
  segment_t               drain_segment;
  logic [5:0]             drain_words;
  logic                   deliver;
  segment_t               deliver_segment;

  zsw_bank_claim u_bank_claim (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .pending      (pending),
    .claim_wanted (claim_wanted),
    .open_wanted  (open_wanted),
    .entry_busy   (entry_busy),
    .entry_bank   (entry_bank),
    .bank_free    (ready_valid),
    .open         (open_segment),
    .open_bank    (open_bank),
    .held         (held)
  );

  zsw_segment_pool u_segment_pool (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .open        (open_segment),
    .open_bank   (open_bank),
    .ready_valid (ready_valid),
    .open_slot   (open_slot),
    .opened      (opened),
    .opened_slot (opened_slot),
    .freed       (freed),
    .free_count  (free_count)
  );

  zsw_segment_manager u_segment_manager (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .trg_valid       (trg_valid),
    .trg_time        (trg_time),
    .ack_valid       (ack_valid),
    .ack_segment     (ack_segment),
    .trigger_before  (trigger_before),
    .trigger_after   (trigger_after),
    .age_samples     (age_samples),
    .opened          (opened),
    .opened_slot     (opened_slot),
    .freed           (freed),
    .close           (close),
    .close_segment   (close_segment),
    .close_words     (close_words),
    .waiting         (waiting),
    .drain_start     (drain_start),
    .drain_segment   (drain_segment),
    .drain_words     (drain_words),
    .deliver         (deliver),
    .deliver_segment (deliver_segment),
    .bad_ack         (bad_ack)
  );

  // ----------------------------------------------------------------------
  // Write crossbar, banks and readout
  // ----------------------------------------------------------------------

  logic [BANKS-1:0]            write_enable;
  address_t [BANKS-1:0]        write_address;
  word_t [BANKS-1:0]           write_data;
  logic [BANKS-1:0]            read_enable;
  address_t                    read_address;
  word_t [BANKS-1:0]           read_data;
  word_t [1:0]                 read_return;

  zsw_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_bank     (slot_bank),
    .slot_address  (slot_address),
    .slot_data     (slot_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    zsw_bank u_bank (
      .clk           (clk),
      .rst_n         (clk_rst_n),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  // First level of the read return
  // The four banks beside each read gap are ORed there, so that only one
  // word crosses from each gap to the readout.
  assign read_return[0] = read_data[0] | read_data[1] | read_data[2] | read_data[3];
  assign read_return[1] = read_data[4] | read_data[5] | read_data[6] | read_data[7];

  zsw_readout u_readout (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .waiting         (waiting),
    .drain_start     (drain_start),
    .drain_segment   (drain_segment),
    .drain_words     (drain_words),
    .deliver         (deliver),
    .deliver_segment (deliver_segment),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_return     (read_return),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_segment      (rd_segment),
    .rd_last         (rd_last),
    .rd_ready        (rd_ready)
  );

endmodule
