// ----------------------------------------------------------------------
// zsw_tb.sv  Self-checking top-level testbench of the ZSW block
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module zsw_tb;
  import zsw_model_pkg::*;
  import zsw_bench_pkg::*;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         smp_valid;
  logic [191:0] smp_data;
  logic         trg_valid;
  logic [15:0]  trg_time;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic [5:0]   rd_segment;
  logic         rd_last;
  logic         rd_ready;
  logic         ack_valid;
  logic [5:0]   ack_segment;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  zsw dut (.*);

  // another slave's wait state, when forced
  logic hready_low;
  assign hready = hready_low ? 1'b0 : hreadyout;

  // ====================================================================
  // Clocks and counters
  // ====================================================================

  real    clk_period  = 11.111;
  real    hclk_period = 20.0;
  longint cycle       = 0;     // latest rising edge of clk
  longint hclk_edge   = 0;     // latest rising edge of hclk
  realtime clk_rise        = 0;     // times of the last two rising edges of clk
  realtime clk_rise_before = 0;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    #3.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ====================================================================
  // Bench state
  // ====================================================================

  zsw_random      rng;
  string          test_name;
  int             depth_pairs;         // S, from the ID register
  int             errors;
  zsw_config_t    settings;            // configuration as the bench wrote it

  // clk domain reset and epochs
  longint         first_edge;          // first edge out of reset
  longint         e0_hclk;             // hclk edges seen at that edge
  longint         reset_fall_hclk;
  bit             monitoring;
  zsw_scoreboard  board;
  zsw_scoreboard  boards[$];

  // stream monitor
  bit             prev_valid;
  bit             prev_ready;
  bit             prev_last;
  bit [31:0]      prev_data;
  bit [5:0]       prev_segment;
  longint         offer_edge;
  zsw_received    assembling;

  // sample knobs
  bit             samples_quiet;
  bit             settling;            // a configuration write may be landing
  int             pulse_permille[CHANNELS];
  int             pulse_min;
  int             pulse_max;
  int             pulse_long_percent;
  int             long_left;
  bit             random_samples[CHANNELS];
  bit             extreme_samples[CHANNELS];
  int             pulse_left[CHANNELS];
  bit             pulse_directed[CHANNELS];
  int             gap_permille;
  int             long_gap_permille;
  int             long_gap_min;
  int             long_gap_max;
  int             gap_left;
  longint         plan_edge[$];
  int             plan_channel[$];
  int             plan_length[$];
  longint         invalid_from[$];
  longint         invalid_to[$];
  longint         comb_from;           // every channel crosses at even edges in this interval
  longint         comb_until;

  // trigger knobs
  int             trigger_period;
  int             trigger_recent_percent;
  int             trigger_delay_min;
  int             trigger_delay_max;
  bit [15:0]      planned_accept[longint];

  // acknowledge knobs
  bit             ack_hold;
  int             ack_delay_min;
  int             ack_delay_max;
  int             double_ack_percent;
  int             early_ack_percent;         // acknowledges while a segment drains
  bit             early_acked[int];          // segments that had one, by number
  zsw_received    held_back[$];              // their acknowledges after the last word
  zsw_received    ack_queue[$];
  longint         ack_due[$];
  int             planned_ack[longint];      // bad, or good ones taken off the queue
  int             bad_acks_expected;

  // rd_ready knobs
  int             ready_mode;          // 0 high, 1 random, 2 long stalls, 3 toggling
  int             ready_percent;
  int             stall_left;
  bit             ready_now;

  // AHB results of the last transfer
  longint         ahb_address_cycle;
  longint         ahb_response_cycle;
  longint         ahb_address_hclk;
  int             ahb_waits;
  bit             ahb_strict;
  bit             ahb_address_in_reset;
  bit             ahb_address_settled;
  int             address_hold;

  // activity
  longint         stalled_cycles;
  longint         invalid_pairs;
  longint         accepts_sent;
  longint         acks_sent;

  // figures
  int             figure_write_latency;
  int             figure_qualify_latency;
  longint         figure_waiting_cycles;
  longint         figure_waiting_words;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // ====================================================================
  // Edge counters and the first edge out of reset
  // ====================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_before = clk_rise;
    clk_rise = $realtime;
    if (cycle == first_edge) e0_hclk = hclk_edge;
  end

  always @(posedge hclk) hclk_edge = hclk_edge + 1;

  // time of the pair taken at an edge, low 16 bits
  function automatic bit [15:0] time_at(longint at);
    return 16'(2 * (at - first_edge));
  endfunction

  // ====================================================================
  // Stimulus values
  // ====================================================================

  function automatic bit [11:0] sample_value(int ch, bit high);
    int amount;
    int value;
    amount = signed12(settings.threshold[ch]);
    if (high) amount = amount + 1 + rng.range(0, 300);
    else amount = amount - rng.range(0, 300);
    if (amount > 2047) amount = 2047;
    if (amount < -2048) amount = -2048;
    value = amount + int'(settings.pedestal[ch]);
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return 12'(value);
  endfunction

  function automatic bit [23:0] pair_value(int ch, bit high);
    int which = rng.range(0, 9);
    // the lowest level sits below the old and the new threshold alike
    if (settling && !high) return 24'h000_000;
    if (random_samples[ch] && !samples_quiet) return 24'(rng.next());
    if (extreme_samples[ch]) return high ? 24'hFFF_FFF : 24'h000_000;
    if (!high) return {sample_value(ch, 0), sample_value(ch, 0)};
    if (which == 0) return {sample_value(ch, 0), sample_value(ch, 1)};
    if (which == 1) return {sample_value(ch, 1), sample_value(ch, 0)};
    return {sample_value(ch, 1), sample_value(ch, 1)};
  endfunction

  // ====================================================================
  // clk domain: drivers and stream monitor, at the falling edge
  // ====================================================================

  always @(negedge clk) clk_cycle();

  task automatic clk_cycle();
    longint next = cycle + 1;
    bit     in_reset = !rst_n && !test_mode;
    bit     in_epoch = (board != null) && !in_reset;
    bit     valid;
    bit [191:0] data;

    // word transferred at the last rising edge
    if (in_epoch && prev_valid && prev_ready && cycle > first_edge)
      take_word(prev_data, prev_segment, prev_last);

    // outputs
    if (monitoring && (in_reset || board == null || cycle < first_edge)) begin
      if (rd_valid !== 1'b0 || rd_last !== 1'b0) fail("rd_valid or rd_last high in reset");
    end else if (in_epoch && cycle > first_edge) begin
      if (prev_valid && !prev_ready) begin
        stalled_cycles++;
        if (rd_valid !== 1'b1) fail("rd_valid dropped while the word was stalled");
        else if (rd_data !== prev_data || rd_segment !== prev_segment || rd_last !== prev_last)
          fail($sformatf("stalled word changed: %08h/%0d/%0d to %08h/%0d/%0d", prev_data, prev_segment,
                         prev_last, rd_data, rd_segment, rd_last));
      end else if (rd_valid === 1'b1) begin
        offer_edge = cycle;
      end
    end

    // rd_ready for this cycle
    case (ready_mode)
      0: ready_now = 1;
      1: ready_now = rng.chance(ready_percent);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          ready_now = 0;
        end else begin
          ready_now = 1;
          if (rng.chance(4)) stall_left = rng.range(1, 120);
        end
      end
      default: ready_now = !ready_now;
    endcase
    rd_ready = ready_now;
    if (board != null && cycle >= first_edge) board.trace(rd_valid === 1'b1, ready_now);

    // samples for the next edge
    valid = 1;
    if (gap_left > 0) begin
      gap_left--;
      valid = 0;
    end else if (long_gap_permille > 0 && rng.range(0, 999) < long_gap_permille) begin
      gap_left = rng.range(long_gap_min, long_gap_max) - 1;
      valid = 0;
    end else if (gap_permille > 0 && rng.range(0, 999) < gap_permille) begin
      valid = 0;
    end
    foreach (invalid_from[i]) if (next >= invalid_from[i] && next <= invalid_to[i]) valid = 0;
    for (int i = plan_edge.size() - 1; i >= 0; i--) begin
      if (plan_edge[i] == next) begin
        pulse_left[plan_channel[i]] = plan_length[i];
        pulse_directed[plan_channel[i]] = 1;
        plan_edge.delete(i);
        plan_channel.delete(i);
        plan_length.delete(i);
      end
    end
    if (long_left > 0) long_left--;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bit high;
      if (samples_quiet && !pulse_directed[ch]) pulse_left[ch] = 0;
      // one long pulse at a time, to keep the readout ahead of the banks
      if (!samples_quiet && pulse_left[ch] == 0 && pulse_permille[ch] > 0 &&
          rng.range(0, 999) < pulse_permille[ch]) begin
        if (long_left == 0 && rng.chance(pulse_long_percent)) begin
          pulse_left[ch] = rng.range(100, 400);
          long_left = pulse_left[ch] + 200;
        end else begin
          pulse_left[ch] = rng.range(pulse_min, pulse_max);
        end
      end
      high = pulse_left[ch] > 0 || (next >= comb_from && next < comb_until && next % 2 == 0);
      if (pulse_left[ch] > 0) pulse_left[ch]--;
      if (pulse_left[ch] == 0) pulse_directed[ch] = 0;
      data[24*ch +: 24] = pair_value(ch, high);
    end
    smp_valid = valid;
    smp_data  = data;

    // trigger accept for the next edge
    trg_valid = 0;
    trg_time  = 16'(rng.next());
    if (planned_accept.exists(next)) begin
      trg_valid = 1;
      trg_time  = planned_accept[next];
      planned_accept.delete(next);
    end else if (trigger_period > 0 && next % trigger_period == 0) begin
      trg_valid = 1;
      if (rng.chance(trigger_recent_percent))
        trg_time = time_at(next - rng.range(trigger_delay_min, trigger_delay_max)) +
                   16'(rng.range(-8, 8));
    end

    // acknowledge for the next edge
    ack_valid   = 0;
    ack_segment = 6'(rng.next());
    if (planned_ack.exists(next)) begin
      ack_valid   = 1;
      ack_segment = 6'(planned_ack[next]);
      planned_ack.delete(next);
    end else if (!ack_hold && ack_queue.size() > 0) begin
      int pick = -1;
      foreach (ack_queue[i])
        if (ack_due[i] <= next && (pick < 0 || rng.chance(30))) pick = i;
      if (pick >= 0) begin
        ack_valid   = 1;
        ack_segment = 6'(ack_queue[pick].number);
        ack_queue[pick].ack_edge = next;
        if (rng.chance(double_ack_percent) && !planned_ack.exists(next + 1)) begin
          planned_ack[next + 1] = ack_queue[pick].number;
          bad_acks_expected++;
        end
        ack_queue.delete(pick);
        ack_due.delete(pick);
      end
    end

    // record what the next edge takes
    if (in_epoch && next >= first_edge) begin
      board.model.add_pair(next, valid, data);
      if (trg_valid) board.model.add_accept(next, trg_time);
      if (!valid) invalid_pairs++;
      if (trg_valid) accepts_sent++;
      if (ack_valid) acks_sent++;
    end

    prev_valid   = rd_valid === 1'b1;
    prev_ready   = ready_now;
    prev_last    = rd_last;
    prev_data    = rd_data;
    prev_segment = rd_segment;
  endtask

  task automatic take_word(bit [31:0] data, bit [5:0] number, bit last);
    if (assembling == null) begin
      assembling = new(int'(number), offer_edge);
      // A segment has at least three words, so an acknowledge at the next
      // edge comes before its last word and must count as bad.
      if (early_ack_percent > 0 && !last && !planned_ack.exists(cycle + 1) && rng.chance(early_ack_percent)) begin
        planned_ack[cycle + 1] = int'(number);
        early_acked[int'(number)] = 1;
        bad_acks_expected++;
      end
    end else if (int'(number) != assembling.number)
      fail($sformatf("rd_segment changed from %0d to %0d inside a segment", assembling.number, number));
    assembling.words.push_back(data);
    if (last || assembling.words.size() > 64) begin
      if (!last) fail($sformatf("segment %0d has no rd_last after 64 words", assembling.number));
      assembling.last_transfer = cycle;
      board.received.push_back(assembling);
      // A segment acknowledged while it drained is held delivered until
      // BAD_ACKS has been read, so that a segment freed by that early
      // acknowledge shows in both BAD_ACKS and the free count.
      if (early_acked.exists(assembling.number)) begin
        early_acked.delete(assembling.number);
        held_back.push_back(assembling);
      end else begin
        ack_queue.push_back(assembling);
        ack_due.push_back(cycle + 1 + rng.range(ack_delay_min, ack_delay_max));
      end
      assembling = null;
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic clk_reset_on(bit at_once = 0);
    if (!at_once) begin
      @(negedge clk);
      #(rng.range(1, int'(clk_period / 2.0) - 1));
    end
    rst_n = 0;
    reset_fall_hclk = hclk_edge;
    monitoring = 1;
    if (board != null) begin
      board.cut = 1;
      // the pair and accept driven for the coming edge are not taken
      while (board.model.pairs.size() > 0 &&
             board.model.first_edge + board.model.pairs.size() - 1 > cycle)
        void'(board.model.pairs.pop_back());
      while (board.model.accepts.size() > 0 &&
             board.model.accepts[board.model.accepts.size() - 1].cycle + board.model.first_edge > cycle)
        void'(board.model.accepts.pop_back());
    end
    board = null;
    assembling = null;
    ack_queue.delete();
    ack_due.delete();
    planned_ack.delete();
    bad_acks_expected = 0;
    settings = reset_config();
  endtask

  // Acknowledges at the two edges before the first edge out of reset are
  // ignored and the one at that edge counts as bad, so BAD_ACKS reads 1.
  // rst_n rises after_edge ns after a rising edge of clk, or 1 ns after
  // the falling edge when none is given.
  task automatic clk_reset_off(bit acks_at_release = 0, real after_edge = 0.0);
    zsw_model model;
    real rise_at = (after_edge > 0.5) ? after_edge : clk_period / 2.0 + 1.0;
    @(posedge clk);
    #0.5;
    if (acks_at_release) begin
      for (longint at = cycle + 1; at <= cycle + 3; at++) planned_ack[at] = 9;
      planned_accept[cycle + 3] = 16'h0000;
      plan_pulse(0, cycle + 3, 2);
      bad_acks_expected = 1;
    end
    #(rise_at - 0.5);
    rst_n = 1;
    first_edge = cycle + 3;
    model = new(depth_pairs, first_edge);
    board = new(model);
    boards.push_back(board);
  endtask

  task automatic hclk_reset_on();
    @(negedge hclk);
    hresetn = 0;
    hsel = 0;
    htrans = 0;
  endtask

  // wait until an access to a register must be served
  task automatic wait_registers();
    while (board == null || cycle < first_edge) @(posedge clk);
    while (hclk_edge < e0_hclk + 3) @(posedge hclk);
  endtask

  task automatic start_up();
    rst_n   = 0;
    hresetn = 0;
    hsel    = 0;
    htrans  = 0;
    haddr   = 0;
    hwrite  = 0;
    hsize   = 0;
    hwdata  = 0;
    repeat (10) @(posedge hclk);
    monitoring = 1;
    reset_fall_hclk = hclk_edge;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    settling = 1;
    clk_reset_off();
    wait_registers();
    read_id();
  endtask

  // end of a configuration written with the samples at their lowest level
  task automatic settle();
    wait_cycles(depth_pairs + 12);
    settling = 0;
  endtask

  // ====================================================================
  // AHB-Lite master
  // ====================================================================

  // outcome: 0 OKAY, 1 ERROR, 2 cut by hresetn, 3 no response
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [2:0] size, output bit [31:0] read_data, output int outcome,
                            input bit at_once = 0);
    bit error_first = 0;
    if (!at_once) @(negedge hclk);
    hsel   = 1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    // another slave's wait state holds the address phase
    if (address_hold > 0) begin
      hready_low = 1;
      repeat (address_hold) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("slave answered an address phase with hready low");
      end
      hready_low = 0;
    end
    @(posedge hclk);
    if (hready !== 1'b1) fail("hready low at an address phase");
    ahb_address_cycle    = cycle;
    ahb_address_hclk     = hclk_edge;
    ahb_address_in_reset = !rst_n && !test_mode;
    ahb_address_settled  = board != null && cycle >= first_edge && hclk_edge >= e0_hclk + 4;
    @(negedge hclk);
    hsel   = 0;
    htrans = 0;
    hwrite = 0;
    haddr  = 0;
    if (write) hwdata = data;
    ahb_waits = 0;
    outcome   = 3;
    forever begin
      if (!hresetn && !test_mode) begin
        outcome = 2;
        break;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first) fail("ERROR response without its first cycle");
        if (hresp !== 1'b1 && error_first) fail("ERROR response with hresp low in its second cycle");
        outcome   = (hresp === 1'b1) ? 1 : 0;
        read_data = hrdata;
        break;
      end
      if (hresp === 1'b1) begin
        if (error_first) fail("ERROR response longer than two cycles");
        error_first = 1;
      end else begin
        if (error_first) fail("hresp fell inside an ERROR response");
        ahb_waits++;
      end
      if (ahb_waits > 400) begin
        fail($sformatf("no response to the access at %03h", address));
        break;
      end
      @(negedge hclk);
    end
    if (outcome != 2) @(posedge hclk);
    ahb_response_cycle = cycle;
    hwdata = 0;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    int outcome;
    ahb_access(1, address, data, 3'd2, unused, outcome);
    if (outcome != 0) fail($sformatf("write of %08h to %03h ended with outcome %0d", data, address, outcome));
    if (ahb_strict && nominal_clocks() && (ahb_waits < 4 || ahb_waits > 10) && register_address(address))
      fail($sformatf("write to %03h took %0d wait states", address, ahb_waits));
    settings = apply_write(settings, address, data);
    if (board != null) board.model.add_change(ahb_address_cycle, ahb_response_cycle, settings);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    int outcome;
    ahb_access(0, address, 0, 3'd2, data, outcome);
    if (outcome != 0) fail($sformatf("read of %03h ended with outcome %0d", address, outcome));
    if (ahb_strict && nominal_clocks() && (ahb_waits < 4 || ahb_waits > 10) && register_address(address))
      fail($sformatf("read of %03h took %0d wait states", address, ahb_waits));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  // the wait-state bounds hold at the clocks of the specification
  function automatic bit nominal_clocks();
    return hclk_period > 19.8 && hclk_period < 20.2 && clk_period > 11.0 && clk_period < 11.2;
  endfunction

  // a write whose response overlaps the address phase of a read
  task automatic write_then_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address,
                                 output bit [31:0] read_data);
    @(negedge hclk);
    hsel   = 1;
    haddr  = write_address;
    htrans = 2'b10;
    hwrite = 1;
    hsize  = 3'd2;
    @(posedge hclk);
    ahb_address_cycle = cycle;
    @(negedge hclk);
    hwdata = data;
    haddr  = read_address;
    hwrite = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) fail("ERROR response to a write followed by a read");
      @(negedge hclk);
    end
    @(posedge hclk);
    ahb_response_cycle = cycle;
    settings = apply_write(settings, write_address, data);
    if (board != null) board.model.add_change(ahb_address_cycle, ahb_response_cycle, settings);
    @(negedge hclk);
    hsel   = 0;
    htrans = 0;
    haddr  = 0;
    hwdata = 0;
    ahb_waits = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) fail("ERROR response to a read after a write");
      ahb_waits++;
      if (ahb_waits > 400) break;
      @(negedge hclk);
    end
    read_data = hrdata;
    if (hresp === 1'b1) fail("ERROR response to a read after a write");
    @(posedge hclk);
  endtask

  function automatic bit register_address(bit [11:0] address);
    return address <= REG_BAD_ACKS || (address >= REG_CHANNEL0 && address < REG_CHANNEL0 + 32);
  endfunction

  task automatic read_id();
    bit [31:0] id;
    read_register(REG_ID, id);
    if (id[31:8] !== 24'h5A5301) fail($sformatf("ID reads %08h", id));
    if (id[7:0] != 8'd40) fail($sformatf("ID gives D = %0d, the delivered revision has 40", id[7:0]));
    depth_pairs = int'(id[7:0]) / 2;
    if (board != null) board.model.depth_pairs = depth_pairs;
  endtask

  // ====================================================================
  // Sequencer tasks
  // ====================================================================

  // act between edges, away from the drivers at the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  task automatic plan_pulse(int ch, longint at, int length);
    plan_edge.push_back(at);
    plan_channel.push_back(ch);
    plan_length.push_back(length);
  endtask

  // configuration write with every channel quiet around it
  task automatic quiet_write(bit [11:0] address, bit [31:0] data);
    int saved_period = trigger_period;
    bit saved_quiet = samples_quiet;
    samples_quiet  = 1;
    settling       = 1;
    trigger_period = 0;
    wait_cycles(int'(settings.post) + depth_pairs + 12);
    write_register(address, data);
    wait_cycles(depth_pairs + 12);
    settling       = 0;
    samples_quiet  = saved_quiet;
    trigger_period = saved_period;
  endtask

  task automatic stimulus_off();
    samples_quiet  = 1;
    trigger_period = 0;
    for (int ch = 0; ch < CHANNELS; ch++) pulse_permille[ch] = 0;
    gap_permille      = 0;
    long_gap_permille = 0;
  endtask

  task automatic channel_setup(int ch, int pedestal, int threshold);
    write_register(REG_CHANNEL0 + 12'(4 * ch), {4'h0, 12'(threshold), 4'h0, 12'(pedestal)});
  endtask

  // every channel enabled, with the samples quiet while it is set up
  task automatic traffic_setup(int pre, int post, int before_count, int after_count, int age);
    samples_quiet  = 1;
    settling       = 1;
    trigger_period = 0;
    wait_cycles(int'(settings.post) + depth_pairs + 12);
    for (int ch = 0; ch < CHANNELS; ch++) channel_setup(ch, rng.range(20, 600), rng.range(50, 700));
    write_register(REG_WINDOW, {8'h0, 8'(post), 11'h0, 5'(pre)});
    write_register(REG_TRIGGER, {16'(after_count), 16'(before_count)});
    write_register(REG_AGE, 32'(age));
    write_register(REG_CONTROL, 32'hFF);
    wait_cycles(depth_pairs + 12);
    settling = 0;
  endtask

  // window of one crossing with every pair valid: its first pair
  function automatic longint window_first(longint crossing_edge);
    int pre = settings.pre > depth_pairs ? depth_pairs : int'(settings.pre);
    return crossing_edge - pre;
  endfunction

  function automatic bit [47:0] start_of(longint at);
    return 48'(2 * (at - first_edge));
  endfunction

  // ====================================================================
  // End of a run: drain, acknowledge, audit
  // ====================================================================

  task automatic drain();
    int idle = 0;
    stimulus_off();
    ready_mode = 0;
    ack_hold   = 0;
    wait_cycles(int'(settings.post) + depth_pairs + 40);
    while (idle < 150) begin
      wait_cycles(1);
      idle = (rd_valid === 1'b1 || ack_queue.size() > 0 || planned_ack.size() > 0) ? 0 : idle + 1;
    end
  endtask

  task automatic audit(bit check_free);
    bit [31:0] value;
    drain();
    read_register(REG_BAD_ACKS, value);
    if (value != 32'(bad_acks_expected))
      fail($sformatf("BAD_ACKS reads %0d, %0d bad acknowledges were sent", value, bad_acks_expected));
    read_register(REG_DROPS, value);
    board.check();
    if (value < saturated(board.drops_certain) || value > saturated(board.drops_certain + board.drops_possible))
      fail($sformatf("DROPS reads %0d, the run dropped %0d windows and may have dropped %0d more",
                     value, board.drops_certain, board.drops_possible));
    if (check_free) begin
      write_register(REG_AGE, 32'h10);
      wait_cycles(40);
      expect_register(REG_STATUS, 32'h0000_0040);
    end
  endtask

  function automatic bit [31:0] saturated(int count);
    return (count > 32'hFFFF) ? 32'hFFFF : 32'(count);
  endfunction

  task automatic finish();
    foreach (boards[i]) begin
      if (boards[i].errors.size() == 0 && boards[i].model.segments.size() == 0) boards[i].check();
      foreach (boards[i].errors[j]) fail(boards[i].errors[j]);
      note($sformatf("epoch %0d: %0d windows, %0d segments sent, %0d checked with the readout idle, %0d drops",
                     i, count_windows(boards[i]), boards[i].received.size(), boards[i].checked_idle,
                     boards[i].drops_certain));
      if (boards[i].write_latency > figure_write_latency) figure_write_latency = boards[i].write_latency;
      if (boards[i].qualify_latency > figure_qualify_latency)
        figure_qualify_latency = boards[i].qualify_latency;
      figure_waiting_cycles += boards[i].waiting_cycles;
      figure_waiting_words  += boards[i].waiting_words;
    end
    note($sformatf("%0d accepts, %0d acknowledges with %0d bad, %0d invalid pairs, %0d stalled words",
                   accepts_sent, acks_sent, bad_acks_expected, invalid_pairs, stalled_cycles));
    $display("FIGURE pretrigger_samples %0d", 2 * depth_pairs);
    if (figure_write_latency >= 0) $display("FIGURE write_latency_cycles %0d", figure_write_latency);
    if (figure_qualify_latency >= 0) $display("FIGURE qualify_latency_cycles %0d", figure_qualify_latency);
    if (test_name == "workload") begin
      if (figure_waiting_cycles == 0 || figure_write_latency < 0 || figure_qualify_latency < 0)
        fail("the workload measured no throughput or latency");
      else
        $display("FIGURE readout_words_per_kcycle %0d", 1000 * figure_waiting_words / figure_waiting_cycles);
      $display("FIGURE cycles %0d", cycle);
    end
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic int count_windows(zsw_scoreboard b);
    int count = 0;
    foreach (b.model.segments[i]) if (b.model.segments[i].index == 0) count++;
    return count;
  endfunction

  // ====================================================================
  // Runs
  // ====================================================================

  `include "zsw_tb_runs.svh"

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", limit_us));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    longint seed;
    seed                   = 1;
    errors                 = 0;
    depth_pairs            = 16;
    first_edge             = 64'h7FFF_FFFF_FFFF;
    e0_hclk                = 0;
    monitoring             = 0;
    board                  = null;
    assembling             = null;
    settings               = reset_config();
    prev_valid             = 0;
    prev_ready             = 0;
    prev_last              = 0;
    prev_data              = 0;
    prev_segment           = 0;
    offer_edge             = 0;
    samples_quiet          = 1;
    settling               = 0;
    pulse_min              = 1;
    pulse_max              = 30;
    pulse_long_percent     = 0;
    long_left              = 0;
    gap_permille           = 0;
    long_gap_permille      = 0;
    long_gap_min           = 2;
    long_gap_max           = 50;
    gap_left               = 0;
    comb_from              = 0;
    comb_until             = 0;
    trigger_period         = 0;
    trigger_recent_percent = 50;
    trigger_delay_min      = 20;
    trigger_delay_max      = 100;
    ack_hold               = 0;
    ack_delay_min          = 0;
    ack_delay_max          = 20;
    double_ack_percent     = 0;
    early_ack_percent      = 0;
    early_acked.delete();
    held_back.delete();
    bad_acks_expected      = 0;
    ready_mode             = 0;
    ready_percent          = 50;
    stall_left             = 0;
    ready_now              = 1;
    ahb_strict             = 1;
    address_hold           = 0;
    hready_low             = 0;
    stalled_cycles         = 0;
    invalid_pairs          = 0;
    accepts_sent           = 0;
    acks_sent              = 0;
    figure_write_latency   = -1;
    figure_qualify_latency = -1;
    figure_waiting_cycles  = 0;
    figure_waiting_words   = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      pulse_permille[ch] = 0;
      random_samples[ch] = 0;
      extreme_samples[ch] = 0;
      pulse_left[ch]     = 0;
      pulse_directed[ch] = 0;
    end
    rst_n       = 0;
    hresetn     = 0;
    smp_valid   = 0;
    smp_data    = 0;
    trg_valid   = 0;
    trg_time    = 0;
    rd_ready    = 0;
    ack_valid   = 0;
    ack_segment = 0;
    hsel        = 0;
    haddr       = 0;
    htrans      = 0;
    hwrite      = 0;
    hsize       = 0;
    hwdata      = 0;
    scan_en     = 0;
    test_mode   = 0;
    scan_in     = 0;

    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    rng = new(seed);

    case (test_name)
      "workload":  run_workload();
      "registers": run_registers();
      "resets":    run_resets();
      "windows":   run_windows();
      "banks":     run_banks();
      "acks":      run_acks();
      "drains":    run_drains();
      "stalls":    run_stalls();
      "gaps":      run_gaps();
      "trigger":   run_trigger();
      "config":    run_config();
      default:     fail($sformatf("no run named %s", test_name));
    endcase
    finish();
  end

endmodule
