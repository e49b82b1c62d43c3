// ----------------------------------------------------------------------
// zsw_tb_runs.svh  Runs of the ZSW testbench
// ----------------------------------------------------------------------

  // ====================================================================
  // Common tasks
  // ====================================================================

  // Several channels cross at one edge and one accept qualifies them
  // all. Five at most, so that banks stay free for their claims.
  task automatic plan_event(int delay, int channels = 5);
    longint at = cycle + 10;
    int first = rng.range(0, CHANNELS - 1);
    for (int i = 0; i < channels; i++) plan_pulse((first + 3 * i) % CHANNELS, at, rng.range(4, 30));
    planned_accept[at + delay] = time_at(window_first(at));
  endtask

  task automatic wait_idle();
    int idle = 0;
    while (idle < 60) begin
      wait_cycles(1);
      idle = (rd_valid === 1'b1) ? 0 : idle + 1;
    end
  endtask

  task automatic random_traffic(int permille, int shortest, int longest, int long_percent);
    for (int ch = 0; ch < CHANNELS; ch++) pulse_permille[ch] = permille;
    pulse_min          = shortest;
    pulse_max          = longest;
    pulse_long_percent = long_percent;
    samples_quiet      = 0;
  endtask

  // accepts every fourth cycle with T shortly after the minimum latency
  task automatic qualify_everything();
    quiet_write(REG_TRIGGER, 32'h4000_4000);
    trigger_period         = 4;
    trigger_recent_percent = 100;
    trigger_delay_min      = depth_pairs + 2;
    trigger_delay_max      = depth_pairs + 12;
  endtask

  // pedestal and threshold with quiet levels reachable below the threshold
  task automatic random_channel(int ch);
    int pedestal = rng.range(0, 4095);
    int low = 350 - pedestal;
    int high = 4095 - pedestal - 350;
    if (low < -2048) low = -2048;
    if (high > 2000) high = 2000;
    if (low > high) begin
      pedestal = 2048;
      low      = -1000;
      high     = 1000;
    end
    quiet_write(REG_CHANNEL0 + 12'(4 * ch), {4'h0, 12'(rng.range(low, high)), 4'h0, 12'(pedestal)});
  endtask

  // ====================================================================
  // Sustained workload
  // ====================================================================

  task automatic run_workload();
    int cycles = 36000;
    void'($value$plusargs("cycles=%d", cycles));
    start_up();
    traffic_setup(8, 24, 6, 6, 400);
    random_traffic(3, 1, 40, 4);
    trigger_period         = 4;
    trigger_recent_percent = 40;
    trigger_delay_min      = depth_pairs + 4;
    trigger_delay_max      = 100;
    ack_delay_min          = 0;
    ack_delay_max          = 40;
    for (int elapsed = 0; elapsed < cycles; elapsed += 1500) begin
      wait_cycles(1200);
      plan_event(60);
      wait_cycles(300);
    end
    audit(1);
  endtask

  // ====================================================================
  // Registers and AHB-Lite responses
  // ====================================================================

  task automatic expect_response(bit write, bit [11:0] address, bit [2:0] size, int expected);
    bit [31:0] data;
    int outcome;
    ahb_access(write, address, 32'hFFFF_FFFF, size, data, outcome);
    if (outcome != expected)
      fail($sformatf("%s of %03h size %0d ended with outcome %0d, expected %0d", write ? "write" : "read",
                     address, size, outcome, expected));
    if (outcome == 0 && !write && data !== 0 && !register_address(address))
      fail($sformatf("unmapped %03h reads %08h", address, data));
    if (outcome == 0 && !register_address(address) && ahb_waits != 0)
      fail($sformatf("unmapped %03h answered after %0d wait states", address, ahb_waits));
  endtask

  // hsel, htrans or hready keep a transfer from being taken
  task automatic not_taken(bit select, bit [1:0] trans);
    @(negedge hclk);
    hsel   = select;
    haddr  = REG_CONTROL;
    htrans = trans;
    hwrite = 1;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 0;
    htrans = 0;
    hwrite = 0;
    hwdata = 32'h0000_005A;
    repeat (4) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("slave answered hsel %0d htrans %0d", select, trans));
      @(negedge hclk);
    end
    hwdata = 0;
  endtask

  task automatic run_registers();
    bit [11:0] writable[$];
    bit [31:0] masks[$];
    bit [11:0] unmapped[$];
    bit [31:0] value;
    start_up();

    // reset values
    expect_register(REG_ID, {16'h5A53, 8'h01, 8'(2 * depth_pairs)});
    expect_register(REG_CONTROL, 32'h0000_0000);
    expect_register(REG_WINDOW, 32'h0008_0004);
    expect_register(REG_TRIGGER, 32'h0040_0040);
    expect_register(REG_AGE, 32'h0000_1000);
    expect_register(REG_STATUS, 32'h0000_0040);
    expect_register(REG_DROPS, 32'h0000_0000);
    expect_register(REG_BAD_ACKS, 32'h0000_0000);
    for (int ch = 0; ch < CHANNELS; ch++) expect_register(REG_CHANNEL0 + 12'(4 * ch), 32'h07FF_0000);

    // writable bits
    writable = '{REG_CONTROL, REG_WINDOW, REG_TRIGGER, REG_AGE};
    masks    = '{32'h0000_00FF, 32'h00FF_001F, 32'hFFFF_FFFF, 32'h0000_7FFF};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      writable.push_back(REG_CHANNEL0 + 12'(4 * ch));
      masks.push_back(32'h0FFF_0FFF);
    end
    foreach (writable[i]) begin
      bit [31:0] pattern = rng.next();
      write_register(writable[i], 32'hFFFF_FFFF);
      expect_register(writable[i], masks[i]);
      write_register(writable[i], pattern);
      expect_register(writable[i], pattern & masks[i]);
      write_register(writable[i], 32'h0);
      expect_register(writable[i], 32'h0);
    end

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_DROPS, 32'hFFFF_FFFF);
    write_register(REG_BAD_ACKS, 32'hFFFF_FFFF);
    expect_register(REG_ID, {16'h5A53, 8'h01, 8'(2 * depth_pairs)});
    expect_register(REG_STATUS, 32'h0000_0040);
    expect_register(REG_DROPS, 32'h0);
    expect_register(REG_BAD_ACKS, 32'h0);

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h060, 12'h064, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_response(0, unmapped[i], 3'd2, 0);
      expect_response(1, unmapped[i], 3'd2, 0);
      expect_response(0, unmapped[i], 3'd2, 0);
    end

    // sizes and alignment
    write_register(REG_CONTROL, 32'h0000_00A5);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_response(1, REG_CONTROL, 3'(size), 1);
        expect_response(0, REG_CONTROL, 3'(size), 1);
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_response(1, REG_CONTROL + 12'(offset), 3'd2, 1);
      expect_response(0, REG_CHANNEL0 + 12'(offset), 3'd2, 1);
      expect_response(1, REG_CHANNEL0 + 12'(4 + offset), 3'd0, 1);
      expect_response(0, 12'h100 + 12'(offset), 3'd2, 1);
    end
    expect_response(1, 12'h100, 3'd0, 1);
    expect_response(0, 12'hFFC, 3'd3, 1);
    expect_register(REG_CONTROL, 32'h0000_00A5);
    expect_register(REG_CHANNEL0, 32'h0000_0000);

    // transfers that are not taken
    not_taken(1, 2'b00);
    not_taken(1, 2'b01);
    not_taken(0, 2'b10);
    not_taken(0, 2'b11);
    expect_register(REG_CONTROL, 32'h0000_00A5);
    address_hold = 3;
    write_register(REG_CONTROL, 32'h0000_003C);
    expect_register(REG_CONTROL, 32'h0000_003C);
    address_hold = 0;

    // back-to-back transfers
    for (int i = 0; i < 4; i++) begin
      bit [31:0] pattern = rng.next() & 32'h00FF_001F;
      write_then_read(REG_WINDOW, pattern, REG_WINDOW, value);
      if (value != pattern) fail($sformatf("WINDOW reads %08h right after a write of %08h", value, pattern));
      write_then_read(REG_AGE, 32'(i), REG_ID, value);
      if (value != {16'h5A53, 8'h01, 8'(2 * depth_pairs)}) fail($sformatf("ID reads %08h", value));
    end
    write_then_read(REG_CONTROL, 32'h0, 12'h200, value);
    if (value != 0) fail($sformatf("unmapped 200 reads %08h after a write", value));

    // traffic with the registers read while it runs
    write_register(REG_CONTROL, 32'h0);
    traffic_setup(8, 16, 32, 32, 1000);
    random_traffic(3, 1, 30, 2);
    trigger_period = 4;
    repeat (12) begin
      wait_cycles(200);
      read_register(REG_STATUS, value);
      if (value[6:0] > 64 || value[31:16] != 0 || value[7] != 0)
        fail($sformatf("STATUS reads %08h", value));
      read_register(REG_DROPS, value);
      if (value != 0) fail($sformatf("DROPS reads %0d", value));
    end
    audit(1);
  endtask

  // ====================================================================
  // Each reset alone in mid-traffic
  // ====================================================================

  // outcome of a register access that may meet a reset of the clk domain
  function automatic void reset_outcome(string what, int outcome);
    if (ahb_address_in_reset && ahb_address_hclk >= reset_fall_hclk + 3 && outcome != 1)
      fail($sformatf("%s in reset ended with outcome %0d, not ERROR", what, outcome));
    if (!ahb_address_in_reset && ahb_address_settled && outcome != 0)
      fail($sformatf("%s after reset ended with outcome %0d, not OKAY", what, outcome));
    if (outcome > 1) fail($sformatf("%s ended with outcome %0d", what, outcome));
  endfunction

  task automatic traffic_for(int cycles);
    traffic_setup(rng.range(0, 16), rng.range(4, 30), 32'h4000, 32'h4000, 32'h1000);
    random_traffic(1, 1, 30, 2);
    trigger_period         = 4;
    trigger_recent_percent = 100;
    trigger_delay_min      = depth_pairs + 2;
    trigger_delay_max      = depth_pairs + 40;
    wait_cycles(cycles);
  endtask

  // The first window after a release, qualified by an accept with no
  // margin at the minimum latency, must carry the time that counts the
  // first edge out of reset as 0. Checked here as well as by the epoch's
  // scoreboard, which does not look for missing segments once a reset
  // has cut the epoch.
  task automatic time_zero_probe();
    longint at;
    bit found = 0;
    quiet_write(REG_TRIGGER, 32'h0);
    quiet_write(REG_WINDOW, 32'h0);
    channel_setup(0, 100, 300);
    quiet_write(REG_CONTROL, 32'h1);
    at = cycle + 20;
    probe(0, at, depth_pairs + 3, 0, 2);
    wait_cycles(depth_pairs + 60);
    foreach (board.received[i])
      if (board.received[i].channel() == 0 && board.received[i].start_time() == start_of(at)) found = 1;
    if (!found)
      fail($sformatf("no segment of ch0 starting at %0d, the pair taken %0d edges after the first edge out of reset",
                     start_of(at), at - first_edge));
  endtask

  // Waits for a falling edge of hclk at which a write can start whose
  // request rises 7 to 9.5 ns before a rising edge of clk
  task automatic align_request();
    forever begin
      realtime raise_at;
      realtime capture_at;
      @(negedge hclk);
      raise_at   = $realtime + 1.5 * hclk_period;
      capture_at = clk_rise;
      while (capture_at <= raise_at) capture_at += clk_rise - clk_rise_before;
      if (capture_at - raise_at > 7.0 && capture_at - raise_at < 9.5) break;
    end
  endtask

  // A write to CHANNEL7 cut by hresetn some ns after the edge that raises
  // its request, or after the clk edge that first takes it when aligned,
  // released at the next falling edge of hclk. The first access after
  // release reads TRIGGER, and CHANNEL7 then holds its old or its new
  // value.
  task automatic cut_write(real offset, bit aligned = 0);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit [31:0] unused;
    int outcome;
    int first_outcome;
    longint cut_cycle;
    new_value = rng.next() & 32'h0FFF_0FFF;
    read_register(REG_CHANNEL0 + 12'd28, old_value);
    if (aligned) align_request();
    fork
      ahb_access(1, REG_CHANNEL0 + 12'd28, new_value, 3'd2, unused, outcome, aligned);
      begin
        wait (hsel === 1'b1);
        @(posedge hclk);
        @(posedge hclk);
        if (aligned) @(posedge clk);
        #(offset);
        hresetn = 0;
      end
    join
    cut_cycle = ahb_address_cycle;
    if (outcome == 0) @(negedge hclk);
    else if (outcome != 2) fail($sformatf("write cut by hresetn %.1f ns after its request ended with outcome %0d",
                                          offset, outcome));
    hresetn = 1;
    ahb_access(0, REG_TRIGGER, 0, 3'd2, value, first_outcome, 1);
    if (first_outcome != 0 || ahb_waits > 20)
      fail($sformatf("first read after hresetn: outcome %0d after %0d wait states", first_outcome, ahb_waits));
    else if (value != register_value(settings, REG_TRIGGER))
      fail($sformatf("first read after hresetn cut at %.1f ns gives TRIGGER %08h, expected %08h", offset, value,
                     register_value(settings, REG_TRIGGER)));
    read_register(REG_CHANNEL0 + 12'd28, value);
    if (value != new_value && (outcome == 0 || value != old_value))
      fail($sformatf("CHANNEL7 reads %08h after a write of %08h cut at %.1f ns, %08h before", value, new_value,
                     offset, old_value));
    settings = apply_write(settings, REG_CHANNEL0 + 12'd28, value);
    board.model.add_change(cut_cycle, ahb_response_cycle, settings);
  endtask

  // ====================================================================
  // Short clk resets under back-to-back register transfers
  // ====================================================================

  localparam int POOL = 14;

  bit [11:0] pool_address[POOL] = '{REG_ID, REG_CONTROL, REG_WINDOW, REG_TRIGGER, REG_AGE, REG_STATUS,
                                     REG_CHANNEL0, REG_CHANNEL0 + 12'd4, REG_CHANNEL0 + 12'd8,
                                     REG_CHANNEL0 + 12'd12, REG_CHANNEL0 + 12'd16, REG_CHANNEL0 + 12'd20,
                                     REG_CHANNEL0 + 12'd24, REG_CHANNEL0 + 12'd28};
  bit [31:0] possible[POOL][16];      // values that a register may hold
  int        possible_count[POOL];
  int        stale_index[$];          // writes answered ERROR that may still land
  bit [31:0] stale_value[$];
  int        pulse_count;
  bit        stream_running;
  int        stream_served;
  int        stream_errors;
  int        stream_cut;

  function automatic bit writable(int index);
    return pool_address[index] != REG_ID && pool_address[index] != REG_STATUS;
  endfunction

  function automatic bit [31:0] pool_reset_value(int index);
    if (pool_address[index] == REG_ID) return {24'h5A5301, 8'(2 * depth_pairs)};
    if (pool_address[index] == REG_STATUS) return 32'h0000_0040;
    return register_value(reset_config(), pool_address[index]);
  endfunction

  function automatic bit may_hold(int index, bit [31:0] value);
    for (int k = 0; k < possible_count[index]; k++) if (possible[index][k] == value) return 1;
    return 0;
  endfunction

  function automatic void add_possible(int index, bit [31:0] value);
    if (may_hold(index, value)) return;
    if (possible_count[index] == 16) begin
      fail($sformatf("bench: more than 16 values possible in %03h", pool_address[index]));
      return;
    end
    possible[index][possible_count[index]] = value;
    possible_count[index]++;
  endfunction

  function automatic void set_register(int index, bit [31:0] value);
    possible[index][0]    = value;
    possible_count[index] = 1;
  endfunction

  // a value that no register may hold, so that a read of the wrong
  // register or a lost write shows
  function automatic bit [31:0] fresh_value(int index);
    bit [31:0] value;
    bit        taken;
    do begin
      value = register_value(apply_write(reset_config(), pool_address[index], rng.next()), pool_address[index]);
      taken = 0;
      for (int i = 0; i < POOL; i++) if (may_hold(i, value)) taken = 1;
    end while (taken);
    return value;
  endfunction

  // A reset clears every register, but a write answered ERROR before it
  // may still land once the domain is out of reset.
  function automatic void clear_registers();
    for (int i = 0; i < POOL; i++) set_register(i, pool_reset_value(i));
    foreach (stale_index[k]) add_possible(stale_index[k], stale_value[k]);
  endfunction

  function automatic bit in_list(bit [31:0] values[32], int count, bit [31:0] value);
    for (int k = 0; k < count; k++) if (values[k] == value) return 1;
    return 0;
  endfunction

  function automatic string value_list(bit [31:0] values[32], int count);
    string text = "";
    for (int k = 0; k < count; k++) text = {text, (k > 0) ? " or " : "", $sformatf("%08h", values[k])};
    return text;
  endfunction

  typedef struct packed {
    bit        write;
    int        index;
    bit [31:0] data;
    longint    address_hclk;
    bit        in_reset;
    bit        settled;
    longint    fall_hclk;
    int        pulses;
    int        slot;
  } stream_op_t;

  stream_op_t planned[$];
  bit [31:0]  kept[2][16];              // register contents at each address phase
  int         kept_count[2];

  function automatic stream_op_t make_op(bit write, int index);
    stream_op_t op = '0;
    op.write = write;
    op.index = index;
    op.data  = write ? fresh_value(index) : 32'h0;
    return op;
  endfunction

  // reads of every register, and writes each followed by a read-back
  function automatic void plan_random_op();
    int index = rng.range(0, POOL - 1);
    if (writable(index) && rng.chance(50)) begin
      planned.push_back(make_op(1, index));
      planned.push_back(make_op(0, index));
    end else begin
      planned.push_back(make_op(0, index));
    end
  endfunction

  task automatic drive_address(stream_op_t op);
    hsel   = 1;
    haddr  = pool_address[op.index];
    htrans = 2'b10;
    hwrite = op.write;
    hsize  = 3'd2;
  endtask

  // called at the edge that takes the address phase, hclk_edge being known
  // from the falling edge before it
  function automatic void take_address(inout stream_op_t op, input longint edge_number, input int slot);
    op.address_hclk = edge_number;
    op.in_reset     = !rst_n && !test_mode;
    op.settled      = board != null && cycle >= first_edge && edge_number >= e0_hclk + 4;
    op.fall_hclk    = reset_fall_hclk;
    op.pulses       = pulse_count;
    op.slot         = slot;
    kept[slot]       = possible[op.index];
    kept_count[slot] = possible_count[op.index];
  endfunction

  // A transfer judged by the table of section 9.4 against the rst_n
  // pulses that it met. A read must return a value that its own register
  // held at some edge between its address phase and its response.
  function automatic void judge(stream_op_t op, int outcome, bit [31:0] read_data, int waits,
                                longint response_hclk);
    bit [31:0] earlier[32];
    int        earlier_count = 0;
    bit        cut        = pulse_count != op.pulses;
    bit        must_error = op.in_reset && op.address_hclk >= op.fall_hclk + 3;
    bit        must_serve = op.settled && !cut;
    string     what = $sformatf("read of %03h", pool_address[op.index]);

    // response
    if (op.write) what = $sformatf("write of %03h", pool_address[op.index]);
    if (outcome > 1) fail($sformatf("%s near a short reset ended with outcome %0d", what, outcome));
    if (must_error && outcome != 1) fail($sformatf("%s in reset ended with outcome %0d, not ERROR", what, outcome));
    if (must_serve && outcome != 0) fail($sformatf("%s out of reset ended with outcome %0d, not OKAY", what, outcome));
    if (must_serve && nominal_clocks() && waits > 14)
      fail($sformatf("%s out of reset took %0d wait states", what, waits));
    if (outcome == 0 && nominal_clocks() && waits < 4)
      fail($sformatf("%s answered OKAY after %0d wait states", what, waits));
    if (outcome == 0) stream_served++;
    if (outcome == 1) stream_errors++;
    if (cut) stream_cut++;

    // register contents
    if (op.write && outcome == 0) begin
      for (int k = 0; k < possible_count[op.index]; k++) earlier[k] = possible[op.index][k];
      earlier_count = possible_count[op.index];
      set_register(op.index, op.data);
      if (cut && response_hclk <= reset_fall_hclk + 3)
        for (int k = 0; k < earlier_count; k++) add_possible(op.index, earlier[k]);
    end else if (op.write && outcome == 1 && !must_error) begin
      add_possible(op.index, op.data);
      stale_index.push_back(op.index);
      stale_value.push_back(op.data);
    end else if (!op.write && outcome == 0) begin
      for (int k = 0; k < kept_count[op.slot]; k++) earlier[k] = kept[op.slot][k];
      earlier_count = kept_count[op.slot];
      for (int k = 0; k < possible_count[op.index]; k++) begin
        if (!in_list(earlier, earlier_count, possible[op.index][k])) begin
          earlier[earlier_count] = possible[op.index][k];
          earlier_count++;
        end
      end
      if (!in_list(earlier, earlier_count, read_data)) begin
        if (cut) what = {what, " cut by rst_n"};
        fail($sformatf("%s reads %08h, expected %s", what, read_data, value_list(earlier, earlier_count)));
      end
    end

    // a request served out of reset comes after any stale one
    if (must_serve && outcome == 0) begin
      stale_index.delete();
      stale_value.delete();
    end
  endfunction

  // Back-to-back transfers: the next address phase is driven in the data
  // phase of the current transfer and taken at the edge that ends it.
  // The planned transfers go first, then random ones while the stream runs.
  task automatic transfer_stream();
    stream_op_t current;
    stream_op_t next;
    bit         has_next;
    longint     first_edge_number;
    int         slot = 0;
    if (planned.size() == 0 && stream_running) plan_random_op();
    if (planned.size() == 0) return;
    current = planned.pop_front();
    @(negedge hclk);
    drive_address(current);
    first_edge_number = hclk_edge + 1;
    @(posedge hclk);
    take_address(current, first_edge_number, slot);
    forever begin
      bit [31:0] read_data;
      bit        error_first = 0;
      int        waits = 0;
      int        outcome = 3;
      longint    edge_number;
      @(negedge hclk);
      if (current.write) hwdata = current.data;
      if (planned.size() == 0 && stream_running) plan_random_op();
      has_next = planned.size() > 0;
      if (has_next) begin
        next = planned.pop_front();
        drive_address(next);
      end else begin
        hsel   = 0;
        htrans = 0;
        hwrite = 0;
        haddr  = 0;
      end

      // data phase
      forever begin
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
          waits++;
        end
        if (waits > 400) begin
          fail($sformatf("no response to the access at %03h", pool_address[current.index]));
          break;
        end
        @(negedge hclk);
      end
      edge_number = hclk_edge + 1;
      @(posedge hclk);
      judge(current, outcome, read_data, waits, edge_number);
      if (!has_next) break;
      slot = 1 - slot;
      take_address(next, edge_number, slot);
      current = next;
    end
    @(negedge hclk);
    hwdata = 0;
  endtask

  // rst_n falls at any point and rises 0.6 to 5.0 ns after the first to
  // fourth rising edge of clk that follows
  task automatic short_pulses(int count);
    for (int n = 0; n < count; n++) begin
      int  width      = rng.range(1, 4);
      real release_ns = 0.6 + 0.1 * rng.range(0, 44);
      #(0.001 * rng.range(120_000, 1_100_000));
      clk_reset_on(1);
      pulse_count++;
      clear_registers();
      repeat (width - 1) @(posedge clk);
      clk_reset_off(0, release_ns);
    end
    stream_running = 0;
  endtask

  // Every sample is invalid throughout, so that the writes cannot start a
  // window and no epoch depends on the configuration.
  task automatic short_resets(int count);
    stimulus_off();
    gap_left = 1_000_000_000;
    wait_registers();
    for (int i = 0; i < POOL; i++)
      set_register(i, writable(i) ? register_value(settings, pool_address[i]) : pool_reset_value(i));
    pulse_count = 0;
    for (int i = 0; i < POOL; i++) begin
      if (writable(i)) planned.push_back(make_op(1, i));
      planned.push_back(make_op(0, i));
    end
    stream_running = 0;
    transfer_stream();

    // pulses against the stream
    stream_running = 1;
    stream_served  = 0;
    stream_errors  = 0;
    stream_cut     = 0;
    fork
      short_pulses(count);
      transfer_stream();
    join

    // every register once more, served
    wait_registers();
    for (int i = 0; i < POOL; i++) planned.push_back(make_op(0, i));
    transfer_stream();
    note($sformatf("%0d short resets: %0d transfers served, %0d ERROR, %0d cut by rst_n", pulse_count,
                   stream_served, stream_errors, stream_cut));
    gap_left = 0;
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [31:0] window_value = {8'h0, 8'd9, 11'h0, 5'd5};
    bit [31:0] channel7_value = 32'h0123_0456;
    bit [31:0] channel7_before;
    longint cut_cycle;
    int outcome;
    start_up();
    ack_delay_min = 0;
    ack_delay_max = 10;
    traffic_for(1500);

    // clk domain reset with a write in flight
    ahb_strict = 0;
    fork
      begin
        bit [31:0] unused;
        ahb_access(1, REG_WINDOW, window_value, 3'd2, unused, outcome);
      end
      begin
        wait (hsel === 1'b1);
        @(posedge hclk);
        @(negedge hclk);
        clk_reset_on();
        wait_cycles(30);
        clk_reset_off(1, 0.8);
      end
    join
    note($sformatf("write in flight at reset: outcome %0d, answered at cycle %0d, first edge out %0d",
                   outcome, ahb_response_cycle, first_edge));
    if (outcome == 0) begin
      if (ahb_response_cycle < first_edge) fail("write in flight answered OKAY before the clk domain left reset");
      settings = apply_write(settings, REG_WINDOW, window_value);
      board.model.add_change(first_edge, ahb_response_cycle, settings);
    end else if (outcome != 1) begin
      fail($sformatf("write in flight at reset ended with outcome %0d", outcome));
    end
    wait_registers();
    ahb_strict = 1;
    expect_register(REG_BAD_ACKS, 32'h1);
    expect_register(REG_DROPS, 32'h0);
    expect_register(REG_STATUS, 32'h0000_0040);
    expect_register(REG_CONTROL, 32'h0);
    expect_register(REG_WINDOW, (outcome == 0) ? window_value : 32'h0008_0004);
    expect_register(REG_CHANNEL0 + 12'd4, 32'h07FF_0000);
    time_zero_probe();
    traffic_for(1500);

    // clk domain reset right after the address phase of a write
    ahb_strict = 0;
    fork
      begin
        bit [31:0] unused;
        ahb_access(1, REG_AGE, 32'h0000_0900, 3'd2, unused, outcome);
      end
      begin
        wait (hsel === 1'b1);
        @(posedge hclk);
        #1;
        clk_reset_on(1);
        wait_cycles(20);
        clk_reset_off(1, 5.0);
      end
    join
    note($sformatf("write at reset: outcome %0d", outcome));
    if (outcome == 0) begin
      if (ahb_response_cycle < first_edge) fail("write answered OKAY before the clk domain left reset");
      settings = apply_write(settings, REG_AGE, 32'h0000_0900);
      board.model.add_change(first_edge, ahb_response_cycle, settings);
    end else if (outcome != 1) begin
      fail($sformatf("write at reset ended with outcome %0d", outcome));
    end
    wait_registers();
    ahb_strict = 1;
    expect_register(REG_AGE, (outcome == 0) ? 32'h0000_0900 : 32'h0000_1000);
    expect_register(REG_BAD_ACKS, 32'h1);
    time_zero_probe();
    traffic_for(1000);

    // clk domain reset with accesses during it and right after it. The
    // unmapped and size rules hold in reset as well.
    ahb_strict = 0;
    clk_reset_on();
    repeat (4) begin
      ahb_access(0, REG_STATUS, 0, 3'd2, value, outcome);
      reset_outcome("read of STATUS", outcome);
    end
    begin
      bit [31:0] unused;
      ahb_access(1, REG_CONTROL, 32'hFF, 3'd2, unused, outcome);
      reset_outcome("write of CONTROL", outcome);
    end
    expect_response(0, 12'h100, 3'd2, 0);
    expect_response(1, 12'h024, 3'd2, 0);
    expect_response(0, 12'h7FC, 3'd2, 0);
    expect_response(0, REG_CONTROL, 3'd1, 1);
    expect_response(1, REG_CHANNEL0 + 12'd2, 3'd2, 1);
    expect_response(0, 12'h101, 3'd2, 1);
    if (!ahb_address_in_reset) fail("bench: the accesses in reset came after its release");
    clk_reset_off(1);
    do begin
      ahb_access(0, REG_TRIGGER, 0, 3'd2, value, outcome);
      reset_outcome("read of TRIGGER", outcome);
      if (outcome == 0 && value != 32'h0040_0040) fail($sformatf("TRIGGER reads %08h after reset", value));
    end while (outcome != 0 && !ahb_address_settled);
    ahb_strict = 1;
    wait_registers();
    expect_register(REG_BAD_ACKS, 32'h1);
    expect_register(REG_STATUS, 32'h0000_0040);
    time_zero_probe();

    // Writes whose address phase comes 1 to 3 hclk edges after rst_n
    // falls, before the slave can know of it. Either answer is allowed,
    // and a write served after the reset may stand.
    for (int gap = 0; gap < 3; gap++) begin
      bit [31:0] unused;
      ahb_strict = 0;
      @(negedge hclk);
      clk_reset_on(1);
      repeat (gap) @(negedge hclk);
      ahb_access(1, REG_CONTROL, 32'h0000_000F, 3'd2, unused, outcome, 1);
      reset_outcome("write of CONTROL as rst_n falls", outcome);
      wait_cycles(10);
      clk_reset_off();
      wait_registers();
      ahb_strict = 1;
      read_register(REG_CONTROL, value);
      if (value != 32'h0 && value != 32'h0000_000F)
        fail($sformatf("CONTROL reads %08h after a write as rst_n fell", value));
      write_register(REG_CONTROL, 32'h0);
    end
    traffic_for(1500);

    // hclk domain reset with a write in flight, channel 7 off so that
    // either outcome of the write leaves the samples alone
    quiet_write(REG_CONTROL, 32'h7F);
    read_register(REG_CHANNEL0 + 12'd28, channel7_before);
    fork
      begin
        bit [31:0] unused;
        ahb_access(1, REG_CHANNEL0 + 12'd28, channel7_value, 3'd2, unused, outcome);
        if (outcome != 2) fail($sformatf("write cut by hresetn ended with outcome %0d", outcome));
      end
      begin
        wait (hsel === 1'b1);
        @(posedge hclk);
        @(negedge hclk);
        @(negedge hclk);
        hclk_reset_on();
      end
    join
    cut_cycle = ahb_address_cycle;
    repeat (12) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or hresp high in hclk reset");
    end

    // release with a write in the first cycle, and no accepts near it
    trigger_period = 0;
    wait_cycles(10);
    @(negedge hclk);
    hresetn = 1;
    begin
      bit [31:0] unused;
      ahb_access(1, REG_TRIGGER, 32'h4000_3FFF, 3'd2, unused, outcome, 1);
    end
    if (outcome != 0 || ahb_waits > 20)
      fail($sformatf("first write after hresetn: outcome %0d after %0d wait states", outcome, ahb_waits));
    settings = apply_write(settings, REG_TRIGGER, 32'h4000_3FFF);
    board.model.add_change(ahb_address_cycle, ahb_response_cycle, settings);
    wait_cycles(10);
    trigger_period = 4;
    expect_register(REG_TRIGGER, 32'h4000_3FFF);
    read_register(REG_CHANNEL0 + 12'd28, value);
    if (value != channel7_before && value != (channel7_value & 32'h0FFF_0FFF))
      fail($sformatf("CHANNEL7 reads %08h after a write cut by hresetn", value));
    settings = apply_write(settings, REG_CHANNEL0 + 12'd28, value);
    board.model.add_change(cut_cycle, ahb_response_cycle, settings);
    expect_register(REG_CONTROL, 32'h7F);
    wait_cycles(1000);

    // hresetn at 46 points from the edge that raises a write's request to
    // 60 ns after it, before and after the request reaches the synchronizer
    for (int point = 0; point < 46; point++) cut_write(0.7 + 1.3 * point);

    // The request cut just after the synchronizer first took it, late in
    // the hclk cycle, so that the release comes before its acknowledge
    for (int point = 0; point < 4; point++) cut_write(0.1 + 0.1 * point, 1);
    wait_cycles(200);

    // test_mode holds both resets released
    test_mode = 1;
    wait_cycles(2);
    rst_n = 0;
    @(negedge hclk);
    hresetn = 0;
    wait_cycles(20);
    expect_register(REG_CONTROL, 32'h7F);
    wait_cycles(20);
    rst_n = 1;
    @(negedge hclk);
    hresetn = 1;
    wait_cycles(2);
    test_mode = 0;
    expect_register(REG_TRIGGER, 32'h4000_3FFF);
    wait_cycles(500);
    audit(1);

    // short resets of the clk domain under register transfers
    short_resets(400);
  endtask

  // ====================================================================
  // Windows: extension, merging, continuation
  // ====================================================================

  // Short windows close together on one channel, each run once for every
  // segment with only that segment qualified. The readout is then idle
  // for it, so its first word shows the exact edge at which its header
  // word 1 was written. Patterns give length, gap, length and so on.
  task automatic close_patterns();
    int patterns[$][$] = '{'{1, 1, 3, 1, 1},
                           '{4, 1, 3, 1, 1},
                           '{1, 1, 1, 1, 1},
                           '{5, 1, 3, 1, 1},
                           '{4, 1, 4, 1, 4},
                           '{3, 1, 3, 1, 2},
                           '{2, 2, 6, 1, 1},
                           '{85, 1, 2},
                           '{9, 2, 1, 1, 6}};
    int age = settings.age;
    int ch = 0;
    stimulus_off();
    quiet_write(REG_WINDOW, 32'h0);
    quiet_write(REG_TRIGGER, 32'h0);
    quiet_write(REG_AGE, 32'd200);
    foreach (patterns[p]) begin
      longint starts[$];
      longint at = cycle + 20;
      for (int k = 0; k < patterns[p].size(); k += 2) begin
        for (int offset = 0; offset < patterns[p][k]; offset += SEGMENT_PAIRS) starts.push_back(at + offset);
        if (k + 1 < patterns[p].size()) at += patterns[p][k] + patterns[p][k + 1];
      end
      foreach (starts[target]) begin
        at = cycle + 20;
        for (int k = 0, longint from = at; k < patterns[p].size(); k += 2) begin
          plan_pulse(ch, from, patterns[p][k]);
          if (k + 1 < patterns[p].size()) from += patterns[p][k] + patterns[p][k + 1];
        end
        begin
          longint first = at + starts[target] - starts[0];
          planned_accept[first + depth_pairs + 3] = time_at(first);
        end
        ch = (ch + 1) % CHANNELS;
        wait_cycles(patterns[p][0] > SEGMENT_PAIRS ? 250 : 150);
      end
    end
    quiet_write(REG_AGE, 32'(age));
  endtask

  task automatic run_windows();
    int pres[$]  = '{0, 4, 16, 20, 31, 1, 16, 8};
    int posts[$] = '{0, 8, 0, 5, 255, 1, 40, 3};
    int lengths[$] = '{81, 82, 83, 164, 165, 246, 247, 2, 1};
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) channel_setup(ch, rng.range(0, 1000), rng.range(100, 900));
    write_register(REG_CONTROL, 32'hFF);
    settle();
    ack_delay_min = 0;
    ack_delay_max = 30;
    qualify_everything();
    foreach (pres[setting]) begin
      int pre;
      int post;
      int reach;
      longint at;
      quiet_write(REG_WINDOW, {8'h0, 8'(posts[setting]), 11'h0, 5'(pres[setting])});
      random_channel(setting % CHANNELS);
      pre   = pres[setting] > depth_pairs ? depth_pairs : pres[setting];
      post  = posts[setting];
      reach = pre + post;

      // single crossings, pairs of crossings around the reach
      at = cycle + 40;
      plan_pulse(0, at, 1);
      for (int gap = 1; gap <= 4; gap++) begin
        plan_pulse(1 + gap % 2, at + 20 * gap, 1);
        plan_pulse(1 + gap % 2, at + 20 * gap + reach + gap - 1, 1);
      end
      plan_pulse(3, at, 3);
      plan_pulse(3, at + 3 + post, 2);
      plan_pulse(4, at, 1);
      plan_pulse(4, at + post + 1, 1);
      plan_pulse(4, at + 2 * post + 2 + pre, 1);

      // windows of given lengths, for fills and continuations, one at a
      // time so that the readout keeps up
      foreach (lengths[i]) begin
        int pulse = lengths[i] - reach;
        if (pulse >= 1) plan_pulse(5 + i % 3, at + 100 + 300 * i, pulse);
      end
      wait_cycles(400 + 300 * lengths.size() + reach);
      wait_idle();

      // random traffic for a while with this setting
      random_traffic(1, 1, 40, 3);
      wait_cycles(800);
      stimulus_off();
      trigger_period = 4;
    end
    close_patterns();
    audit(1);
  endtask

  // ====================================================================
  // Banks: a full bank, no free segment, windows back to back
  // ====================================================================

  task automatic run_banks();
    bit [31:0] value;
    longint at;
    longint zone;
    longint hold_end;
    int spacing[$] = '{2, 3, 9, 2, 14, 4, 12, 5, 2, 16, 3, 10, 6, 2, 12, 8, 3, 14};
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) channel_setup(ch, 100, 300);
    write_register(REG_WINDOW, {8'h0, 8'd4, 11'h0, 5'd4});
    write_register(REG_AGE, 32'h7000);
    write_register(REG_CONTROL, 32'hFF);
    settle();
    qualify_everything();
    ack_hold = 1;

    // one window of nine segments fills bank 0 and goes on in another
    // bank, while channels 1 to 3 cross as bank 0 fills
    at = cycle + 20;
    plan_pulse(0, at, 8 * SEGMENT_PAIRS + 20 - 8);
    for (int i = 0; i < 8; i++)
      board.expect_bank[zsw_scoreboard::key(0, start_of(at - 4 + SEGMENT_PAIRS * i))] = 0;
    for (int ch = 1; ch < 4; ch++) plan_pulse(ch, at + 7 * SEGMENT_PAIRS - 20 + 10 * ch, 2);
    wait_cycles(8 * SEGMENT_PAIRS + 20 + 150);

    // every other channel crosses in one cycle: channel c gets bank c
    at = cycle + 20;
    for (int ch = 1; ch < CHANNELS; ch++) begin
      plan_pulse(ch, at, 5);
      board.expect_bank[zsw_scoreboard::key(ch, start_of(at - 4))] = ch;
    end
    wait_cycles(200);

    // no free segment: windows until the pool is empty, then some more
    zone = cycle;
    for (int round = 0; round < 20; round++) begin
      at = cycle + 10;
      for (int ch = 0; ch < CHANNELS; ch++) plan_pulse(ch, at + 3 * ch, rng.range(1, 20));
      wait_cycles(120);
      read_register(REG_STATUS, value);
      if (value[6:0] == 0) break;
    end
    if (value[6:0] != 0) fail($sformatf("pool not empty with every segment held: STATUS %08h", value));
    repeat (2) begin
      at = cycle + 10;
      for (int ch = 0; ch < CHANNELS; ch++) plan_pulse(ch, at + 5 * ch, rng.range(1, 10));
      wait_cycles(120);
    end
    read_register(REG_DROPS, value);
    if (value < 16) fail($sformatf("DROPS reads %0d after 16 windows with no free segment", value));
    ack_hold = 0;
    wait_cycles(150);
    board.model.allow_drops(zone, cycle);
    expect_register(REG_STATUS, 32'h0000_0040);

    // short windows back to back on channel 0 while 1 to 7 hold the other banks
    quiet_write(REG_WINDOW, 32'h0);
    quiet_write(REG_TRIGGER, 32'h0);
    quiet_write(REG_AGE, 32'd240);
    trigger_period = 0;
    ack_delay_min  = 0;
    ack_delay_max  = 0;
    at = cycle + 20;
    for (int ch = 1; ch < CHANNELS; ch++) plan_pulse(ch, at, 1000);
    at += 100;
    foreach (spacing[i]) begin
      plan_pulse(0, at, 1);
      planned_accept[at + depth_pairs + 3 + rng.range(0, 3)] = time_at(at);
      board.expect_bank[zsw_scoreboard::key(0, start_of(at))] = 7;
      at += spacing[i];
    end
    wait_cycles(1200);

    // Channel 0 crosses again near the cycle in which its first window's
    // header word 1 takes its slot, at the full pre extension, while 1 to 7
    // hold the other banks. Bank 7 goes back and must be claimed again.
    quiet_write(REG_WINDOW, 32'(depth_pairs));
    at = cycle + 20;
    hold_end = at + 1400;
    for (int ch = 1; ch < CHANNELS; ch++) plan_pulse(ch, at, 1400);
    at += 30;
    for (int offset = -3; offset <= 3; offset++) begin
      for (int k = 0; k < 2; k++) begin
        plan_pulse(0, at, 1);
        planned_accept[at + 10] = time_at(at - depth_pairs);
        board.expect_bank[zsw_scoreboard::key(0, start_of(at - depth_pairs))] = 7;
        at += (k == 0) ? depth_pairs + 6 + offset : 150;
      end
    end
    wait_cycles(int'(hold_end - cycle) + 300);
    quiet_write(REG_WINDOW, 32'h0);

    // the whole pool once for each of three lengths
    quiet_write(REG_AGE, 32'h20);
    wait_cycles(60);
    expect_register(REG_STATUS, 32'h0000_0040);
    quiet_write(REG_AGE, 32'h7000);
    pool_sweep(1, 0, 0, 0, 40);
    pool_sweep(28, 6, 40, 0, 70);
    pool_sweep(82, 40, 10, 1, 120);

    // STATUS shows the banks held. Channel 2 fills bank 0 and goes on in
    // bank 1 after channel 6 has let it go. Nothing is qualified, so the
    // free count follows the segments opened.
    quiet_write(REG_AGE, 32'h20);
    wait_cycles(60);
    expect_register(REG_STATUS, 32'h0000_0040);
    quiet_write(REG_AGE, 32'h7000);
    trigger_period = 0;
    at = cycle + 20;
    plan_pulse(2, at, 900);
    plan_pulse(6, at + 300, 200);
    expect_status(at + 150, 8'h01, 61, 62);
    expect_status(at + 400, 8'h03, 56, 58);
    expect_status(at + 550, 8'h01, 53, 54);
    expect_status(at + 620, 8'h03, 52, 53);
    expect_status(at + 780, 8'h02, 50, 51);
    expect_status(at + 1000, 8'h00, 50, 50);

    // With every segment delivered and held, each window of one pair is
    // dropped and counted, until DROPS saturates
    quiet_write(REG_AGE, 32'h20);
    wait_cycles(60);
    quiet_write(REG_AGE, 32'h7000);
    pool_sweep(1, 0, 0, 0, 40, 1);

    // Each segment in turn is the only free one. It is drained, freed and
    // opened again at once, so that the readout's last segment number is
    // its own when it closes the second time. That time it is qualified
    // only after it has closed.
    for (int number = 0; number < 64; number++) begin
      for (int round = 0; round < 2; round++) begin
        at = cycle + 10;
        acknowledge(number, at);
        at += 6;
        plan_pulse(number % CHANNELS, at, 1);
        planned_accept[at + depth_pairs + (round == 0 ? 3 : 24)] = time_at(at);
        board.expect_bank[zsw_scoreboard::key(number % CHANNELS, start_of(at))] = number / 8;
        while (!delivered(number) && cycle < at + 200) wait_cycles(1);
      end
    end
    read_register(REG_DROPS, value);
    comb_from  = cycle + 10;
    comb_until = comb_from + 2000;
    while (cycle < comb_until + depth_pairs + 20) wait_cycles(1);
    board.model.allow_drops(comb_from, comb_until);
    expect_register(REG_DROPS, value + 32'd8000);
    comb_from  = cycle + 10;
    comb_until = comb_from + 14500;
    while (cycle < comb_until + depth_pairs + 20) wait_cycles(1);
    board.model.allow_drops(comb_from, comb_until);
    expect_register(REG_DROPS, 32'h0000_FFFF);
    ack_hold = 0;
    audit(1);
  endtask

  // Sixty-four windows, one at a time, fill the banks in order, each
  // qualified by its own accept at one end of the trigger window (the
  // low end, or the high end when at_high is set). Acknowledges are held
  // until the pool is empty, so every segment is drained once.
  task automatic pool_sweep(int pairs, int before_count, int after_count, bit at_high, int spacing,
                            bit keep = 0);
    bit [31:0] value;
    longint at;
    trigger_period = 0;
    quiet_write(REG_TRIGGER, {16'(after_count), 16'(before_count)});
    ack_hold = 1;
    at = cycle + 20;
    for (int j = 0; j < 64; j++) begin
      int ch = (3 * j) % CHANNELS;
      plan_pulse(ch, at, pairs);
      planned_accept[at + depth_pairs + 3 + rng.range(0, 3)] =
        at_high ? time_at(at) - 16'(after_count) : time_at(at) + 16'(before_count);
      board.expect_bank[zsw_scoreboard::key(ch, start_of(at))] = j / 8;
      at += spacing;
    end
    while (cycle < at) wait_cycles(1);
    expect_register(REG_STATUS, 32'h0000_0000);
    wait_idle();
    if (keep) return;
    ack_hold = 0;
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0000_0040);
  endtask

  function automatic bit delivered(int number);
    foreach (ack_queue[i]) if (ack_queue[i].number == number) return 1;
    return 0;
  endfunction

  // acknowledge one delivered segment at an edge, with the others held
  task automatic acknowledge(int number, longint at);
    int found = -1;
    foreach (ack_queue[i]) if (found < 0 && ack_queue[i].number == number) found = i;
    if (found < 0) begin
      fail($sformatf("bench: segment %0d is not waiting for its acknowledge", number));
      return;
    end
    ack_queue[found].ack_edge = at;
    planned_ack[at] = number;
    ack_queue.delete(found);
    ack_due.delete(found);
  endtask

  task automatic expect_status(longint at, bit [7:0] banks, int free_low, int free_high);
    bit [31:0] value;
    while (cycle < at) wait_cycles(1);
    read_register(REG_STATUS, value);
    if (value[31:16] != 0 || value[7] != 0 || value[15:8] != banks ||
        int'(value[6:0]) < free_low || int'(value[6:0]) > free_high)
      fail($sformatf("STATUS reads %08h at cycle %0d, banks %02h and %0d to %0d free expected", value,
                     ahb_address_cycle, banks, free_low, free_high));
  endtask

  // ====================================================================
  // Acknowledges
  // ====================================================================

  task automatic run_acks();
    start_up();
    traffic_setup(6, 16, 24, 24, 800);
    random_traffic(3, 1, 40, 2);
    trigger_period         = 4;
    trigger_recent_percent = 30;
    trigger_delay_min      = depth_pairs + 2;
    trigger_delay_max      = 60;

    // in the first cycle after the last word, some sent twice
    ack_delay_min      = 0;
    ack_delay_max      = 0;
    double_ack_percent = 20;
    wait_cycles(3000);

    // out of order
    double_ack_percent = 0;
    ack_delay_max      = 200;
    wait_cycles(3000);

    // while the segment drains: every segment drained here is
    // acknowledged at the edge after its first word, and its proper
    // acknowledge waits until BAD_ACKS has counted the early ones
    ack_delay_max     = 10;
    early_ack_percent = 100;
    wait_cycles(1500);
    early_ack_percent = 0;
    samples_quiet     = 1;
    wait_idle();
    wait_cycles(20);
    begin
      bit numbers[int];
      foreach (held_back[i]) numbers[held_back[i].number] = 1;
      note($sformatf("%0d segments acknowledged while they drained, %0d numbers", held_back.size(), numbers.size()));
    end
    expect_register(REG_BAD_ACKS, 32'(bad_acks_expected));
    foreach (held_back[i]) begin
      planned_ack[cycle + 5 + i] = held_back[i].number;
      held_back[i].ack_edge      = cycle + 5 + i;
    end
    held_back.delete();
    wait_cycles(100);
    samples_quiet     = 0;
    ack_delay_max     = 200;

    // held, then one every cycle. Random traffic stops while the
    // acknowledges are held, because a pool that runs empty may drop any
    // window.
    ack_hold      = 1;
    samples_quiet = 1;
    plan_event(40);
    wait_cycles(1500);
    ack_hold      = 0;
    samples_quiet = 0;
    wait_cycles(500);

    // with nothing delivered every acknowledge is bad
    drain();
    for (int i = 0; i < 24; i++) planned_ack[cycle + 5 + i] = (i < 12) ? i % 3 : rng.range(0, 63);
    bad_acks_expected += 24;
    wait_cycles(40);

    ack_delay_max = 0;
    random_traffic(3, 1, 40, 2);
    trigger_period = 4;
    wait_cycles(1000);
    audit(1);
  endtask

  // ====================================================================
  // Drains: an acknowledge inside the drain of every segment number
  // ====================================================================

  // The pool is swept once with acknowledges held, and every segment gets
  // a second acknowledge at the edge after its first word. That one must
  // find it draining, so BAD_ACKS and STATUS are read while every segment
  // is still delivered and held. A segment freed by it would otherwise
  // turn its proper acknowledge bad and leave BAD_ACKS unchanged.
  task automatic run_drains();
    bit numbers[int];
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) channel_setup(ch, 100, 300);
    write_register(REG_WINDOW, 32'h0);
    write_register(REG_AGE, 32'h7000);
    write_register(REG_CONTROL, 32'hFF);
    settle();

    // 23 words a segment, so the early acknowledge leads the last by 21
    early_ack_percent = 100;
    pool_sweep(28, 6, 40, 0, 70, 1);
    early_ack_percent = 0;
    foreach (held_back[i]) numbers[held_back[i].number] = 1;
    if (numbers.size() != 64 || held_back.size() != 64)
      fail($sformatf("%0d segments with %0d numbers acknowledged while they drained, 64 expected",
                     held_back.size(), numbers.size()));
    expect_register(REG_BAD_ACKS, 32'(bad_acks_expected));
    expect_register(REG_STATUS, 32'h0000_0000);

    // proper acknowledges, one per cycle
    foreach (held_back[i]) begin
      planned_ack[cycle + 5 + i] = held_back[i].number;
      held_back[i].ack_edge      = cycle + 5 + i;
    end
    held_back.delete();
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0000_0040);
    ack_hold = 0;
    audit(1);
  endtask

  // ====================================================================
  // Readout stalls
  // ====================================================================

  task automatic run_stalls();
    int modes[$]    = '{1, 1, 2, 3, 1, 0, 2};
    int percents[$] = '{50, 90, 0, 0, 20, 0, 0};
    start_up();
    traffic_setup(8, 20, 16, 16, 1500);
    random_traffic(2, 1, 30, 1);
    trigger_period         = 4;
    trigger_recent_percent = 40;
    trigger_delay_min      = depth_pairs + 2;
    trigger_delay_max      = 80;
    ack_delay_min          = 0;
    ack_delay_max          = 10;
    foreach (modes[i]) begin
      ready_mode    = modes[i];
      ready_percent = percents[i];
      wait_cycles(400);
      plan_event(50, 3);
      wait_cycles(800);
    end
    audit(1);
  endtask

  // ====================================================================
  // Gaps in smp_valid
  // ====================================================================

  task automatic run_gaps();
    longint at;
    start_up();
    traffic_setup(16, 30, 0, 0, 32'h1000);
    qualify_everything();
    ack_delay_min = 0;
    ack_delay_max = 20;

    // single-cycle gaps
    random_traffic(2, 1, 50, 2);
    gap_permille = 40;
    wait_cycles(2500);

    // long gaps
    gap_permille      = 0;
    long_gap_permille = 6;
    long_gap_min      = 2;
    long_gap_max      = 200;
    wait_cycles(2500);
    stimulus_off();
    trigger_period = 4;
    wait_cycles(200);

    // gaps placed against the pre and post extension and a fill
    at = cycle + 40;
    invalid_from.push_back(at);
    invalid_to.push_back(at + 9);
    plan_pulse(0, at + 12, 1);
    plan_pulse(1, at - 3, 1);
    plan_pulse(2, at - 40, 30);
    invalid_from.push_back(at + 60);
    invalid_to.push_back(at + 60);
    plan_pulse(3, at + 50, 20);
    plan_pulse(4, at + 100, SEGMENT_PAIRS + 10);
    invalid_from.push_back(at + 100 + SEGMENT_PAIRS - 16);
    invalid_to.push_back(at + 100 + SEGMENT_PAIRS - 16);
    plan_pulse(5, at + 300, SEGMENT_PAIRS - 40);
    invalid_from.push_back(at + 300 + SEGMENT_PAIRS - 46 + 30);
    invalid_to.push_back(at + 300 + SEGMENT_PAIRS - 46 + 31);
    wait_cycles(700);
    audit(1);
  endtask

  // ====================================================================
  // Trigger accepts: latency, wrap, aging, every cycle
  // ====================================================================

  // a window of one pair at an edge, with an accept a number of cycles
  // after it, and the outcome the run means
  task automatic probe(int ch, longint at, int delay, bit [15:0] offset, int outcome);
    plan_pulse(ch, at, 1);
    planned_accept[window_first(at) + delay] = time_at(window_first(at)) + offset;
    board.expect_qualified[zsw_scoreboard::key(ch, start_of(window_first(at)))] = outcome;
  endtask

  // free every closed segment that no accept has qualified, so that a
  // wide trigger window later cannot reach it
  task automatic age_out();
    int age = settings.age;
    quiet_write(REG_AGE, 32'h20);
    wait_cycles(40);
    quiet_write(REG_AGE, 32'(age));
  endtask

  task automatic run_trigger();
    longint at;
    longint starts[$];
    bit [15:0] middle;
    start_up();
    for (int ch = 0; ch < CHANNELS; ch++) channel_setup(ch, 100, 300);
    write_register(REG_WINDOW, 32'h0);
    write_register(REG_TRIGGER, 32'h0);
    write_register(REG_CONTROL, 32'hFF);
    settle();
    ack_delay_min = 0;
    ack_delay_max = 5;

    // minimum trigger latency, for both ends of the pre extension
    for (int pre = 0; pre <= depth_pairs; pre += depth_pairs) begin
      quiet_write(REG_WINDOW, {27'h0, 5'(pre)});
      at = cycle + 30;
      for (int i = 0; i < 16; i++) begin
        int ch = i % CHANNELS;
        case (i % 4)
          0: probe(ch, at + 40 * i, depth_pairs + 3, 0, 2);
          1: probe(ch, at + 40 * i, depth_pairs + 2, 0, 0);
          2: probe(ch, at + 40 * i, depth_pairs + 5, 1, 0);
          default: probe(ch, at + 40 * i, depth_pairs + 4, 0, 2);
        endcase
      end
      // a continuation, and a second window one cycle short
      plan_pulse(0, at + 700, 90 - pre);
      planned_accept[at + 700 - pre + SEGMENT_PAIRS + depth_pairs + 3] =
        time_at(at + 700 - pre + SEGMENT_PAIRS);
      board.expect_qualified[zsw_scoreboard::key(0, start_of(at + 700 - pre + SEGMENT_PAIRS))] = 2;
      plan_pulse(1, at + 900, 90 - pre);
      planned_accept[at + 900 - pre + SEGMENT_PAIRS + depth_pairs + 2] =
        time_at(at + 900 - pre + SEGMENT_PAIRS);
      board.expect_qualified[zsw_scoreboard::key(1, start_of(at + 900 - pre + SEGMENT_PAIRS))] = 0;
      wait_cycles(1100);
    end
    quiet_write(REG_WINDOW, 32'h0);

    // An accept whose window ends at a continuation's start reaches it
    // only AFTER/2 + S + 3 cycles after T, and one cycle earlier it
    // reaches the first segment alone
    quiet_write(REG_TRIGGER, {16'(2 * SEGMENT_PAIRS), 16'h0});
    at = cycle + 30;
    for (int late = 0; late < 2; late++) begin
      longint first = at + 300 * late;
      plan_pulse(2 + late, first, SEGMENT_PAIRS + 8);
      planned_accept[first + SEGMENT_PAIRS + depth_pairs + 2 + late] = time_at(first);
      board.expect_qualified[zsw_scoreboard::key(2 + late, start_of(first))] = 2;
      board.expect_qualified[zsw_scoreboard::key(2 + late, start_of(first + SEGMENT_PAIRS))] = late ? 2 : 0;
    end
    wait_cycles(750);
    quiet_write(REG_TRIGGER, 32'h0);

    // accepts in every cycle
    age_out();
    quiet_write(REG_TRIGGER, 32'h0002_0002);
    at = cycle + 20;
    for (int i = 0; i < 32; i++) begin
      plan_pulse(i % CHANNELS, at + 3 * i, 1);
      starts.push_back(at + 3 * i);
    end
    starts.shuffle();
    foreach (starts[i]) planned_accept[at + 120 + i] = time_at(starts[i]) + 16'(rng.range(-4, 4));
    for (int i = 32; i < 64; i++) planned_accept[at + 120 + i] = 16'(rng.next());
    wait_cycles(400);

    // trigger windows that wrap: T - BEFORE below zero, then T + AFTER
    // above 0xFFFF, each ending at the third of six windows
    for (int side = 0; side < 2; side++) begin
      age_out();
      starts.delete();
      at = cycle + 300;
      for (int i = 0; i < 6; i++) starts.push_back(at + 10 * i);
      middle = time_at(starts[2]);
      if (side == 0) quiet_write(REG_TRIGGER, {middle - 16'h0010, 16'h0100});
      else quiet_write(REG_TRIGGER, {middle + 16'h0100, 16'h0010});
      foreach (starts[i]) begin
        plan_pulse(i % CHANNELS, starts[i], 1);
        board.expect_qualified[zsw_scoreboard::key(i % CHANNELS, start_of(starts[i]))] = (i <= 2) ? 2 : 0;
      end
      planned_accept[at + 100] = (side == 0) ? 16'h0010 : 16'hFF00;
      wait_cycles(400);
    end

    // windows of 65,535 samples or more cover every start time, and one
    // of 65,534 misses exactly the start time T + AFTER + 1. One segment
    // and one accept each, because such an accept qualifies everything.
    begin
      bit [31:0] wide[$]    = '{32'h7FFF_8000, 32'h7FFF_8000, 32'hFFFF_FFFF, 32'h8000_9000,
                                32'hFFFE_0001, 32'h7FFF_7FFF, 32'h7FFF_7FFF};
      bit [15:0] offsets[$] = '{16'h8000, 16'h8001, 16'h1234, 16'hFFFE, 16'h0000, 16'h8000, 16'h0000};
      foreach (wide[i]) begin
        age_out();
        quiet_write(REG_TRIGGER, wide[i]);
        at = cycle + 30;
        probe(i % CHANNELS, at, depth_pairs + 13, offsets[i], (i == 5) ? 0 : 2);
        wait_cycles(150);
      end
    end

    // accepts against aging: AGE 120 first holds 61 cycles after the
    // start, and the segment is freed within the aging window after that
    age_out();
    quiet_write(REG_TRIGGER, 32'h0);
    quiet_write(REG_AGE, 32'd120);
    at = cycle + 30;
    for (int i = 0; i < 16; i++) begin
      int delay = (i < 8) ? 56 + i : 70 + i - 8;
      probe(i % CHANNELS, at + 30 * i, delay, 0, (delay <= 61) ? 2 : (delay <= 61 + AGING_WINDOW) ? 1 : 0);
    end
    wait_cycles(600);
    quiet_write(REG_AGE, 32'h1000);
    audit(1);
  endtask

  // ====================================================================
  // Configuration changes under traffic
  // ====================================================================

  task automatic run_config();
    bit [31:0] value;
    longint long_from = -1;
    start_up();
    traffic_setup(8, 16, 24, 24, 1200);
    random_traffic(3, 1, 50, 2);
    trigger_period         = 4;
    trigger_recent_percent = 40;
    trigger_delay_min      = depth_pairs + 2;
    trigger_delay_max      = 100;
    ack_delay_min          = 0;
    ack_delay_max          = 30;
    wait_cycles(600);

    // saturation at both ends
    quiet_write(REG_CHANNEL0 + 12'd8, {4'h0, 12'd1000, 4'h0, 12'd0});
    quiet_write(REG_CHANNEL0 + 12'd12, {4'h0, 12'(-1500), 4'h0, 12'd4095});
    extreme_samples[2] = 1;
    extreme_samples[3] = 1;
    wait_cycles(800);

    for (int change = 0; change < 14; change++) begin
      case (rng.range(0, 5))
        0: quiet_write(REG_CONTROL, 32'(rng.range(1, 255)));
        // Eight channels of windows 100 pairs or longer can hold every
        // bank, and the model does not follow claims, so their drops are
        // allowed.
        1: begin
          quiet_write(REG_WINDOW, {8'h0, 8'(rng.chance(20) ? rng.range(100, 255) : rng.range(0, 40)),
                                   11'h0, 5'(rng.range(0, 31))});
          if (settings.post < 100 && long_from >= 0) begin
            board.model.allow_drops(long_from, cycle);
            long_from = -1;
          end
          if (settings.post >= 100 && long_from < 0) long_from = cycle;
        end
        2: random_channel(rng.range(0, 7));
        3: quiet_write(REG_TRIGGER, {16'(rng.range(0, 40)), 16'(rng.range(0, 40))});
        4: quiet_write(REG_AGE, 32'(rng.range(400, 3000)));
        default: begin
          int ch = rng.range(0, 7);
          int low;
          int high;
          read_register(REG_CHANNEL0 + 12'(4 * ch), value);
          low  = 350 - int'(value[11:0]);
          high = 4095 - int'(value[11:0]) - 350;
          if (low < -2048) low = -2048;
          if (high > 2000) high = 2000;
          if (low <= high)
            quiet_write(REG_CHANNEL0 + 12'(4 * ch), {4'h0, 12'(rng.range(low, high)), 4'h0, value[11:0]});
        end
      endcase
      wait_cycles(700);
    end
    quiet_write(REG_CONTROL, 32'hFF);
    plan_event(60);
    wait_cycles(500);
    if (long_from >= 0) board.model.allow_drops(long_from, cycle);
    audit(1);
  endtask
