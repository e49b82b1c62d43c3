diff --git a/model/zsw_model.sv b/model/zsw_model.sv
index 5091626..18a17bf 100644
--- a/model/zsw_model.sv
+++ b/model/zsw_model.sv
@@ -195,13 +195,23 @@ package zsw_model_pkg;
       return $sformatf("ch%0d start %0d pairs %0d", channel, start_time, pairs);
     endfunction
 
+    // A segment that is not the last of its window is full, and the
+    // window went on past it whether or not its continuation was stored
+    function bit continued();
+      return !last_of_window;
+    endfunction
+
+    function bit continuation();
+      return index > 0;
+    endfunction
+
     // Header and data words as the bank holds them
     function void pack();
       int data_words = (12 * 2 * pairs + 31) / 32;
       bit [31:0] word;
       words.delete();
       words.push_back(start_time[31:0]);
-      words.push_back({2'b00, 3'b000, 3'(channel), 8'(2 * pairs), start_time[47:32]});
+      words.push_back({continued(), continuation(), 3'b000, 3'(channel), 8'(2 * pairs), start_time[47:32]});
       for (int w = 0; w < data_words; w++) begin
         word = 0;
         for (int b = 0; b < 32; b++) begin
diff --git a/tb/README.rst b/tb/README.rst
index 4d46fa5..17af15c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -92,6 +92,12 @@ The checks below apply in every run.
   segments of two channels whose windows pass the packer at the same time.
 * BAD_ACKS equals the acknowledges that the bench sent to segments that
   were not delivered.
+* Bit 31 (CONTINUED) of header word 1 is set in every segment that is
+  not the last of its window, and bit 30 (CONTINUATION) in every segment
+  but the first of its window. Directed cases also name the flags of
+  each segment that they must receive, and the segments that must never
+  be sent because a continuation ahead of them was dropped. These are
+  judged from the received header and then held against the model.
 * At the end every segment is free again and no bank is held (STATUS reads
   0x40).
 * ``rd_valid`` and ``rd_last`` are low in reset. Register accesses take 4 to
@@ -126,6 +132,14 @@ a segment whose close differs between the plays is not timed exactly.
 Windows that start while the pool may be empty are marked by the run as
 allowed drops.
 
+The header flags follow from the window alone. A segment that is not the
+last of its window is full and gets CONTINUED, and a segment that is not
+the first gets CONTINUATION. A drop decided by the schedule does not
+change them, so the segment ahead of a dropped continuation keeps
+CONTINUED. Each reset epoch has its own model, so a reset of the clk
+domain ends every window and the first segment after it is never a
+continuation.
+
 An accept qualifies a segment only from ``S + 3`` cycles after its first
 pair (section 6). Aging is taken to free a segment at some edge from the
 first edge at which it holds to 11 cycles later (section 7). An accept up to
@@ -155,7 +169,7 @@ registers   The same with ``hclk`` at 7.3 ns (``+hclk_ns=7.3``), faster      3.1
             than ``clk``.
 resets      ``rst_n`` alone in mid-traffic three times: with a write in     3.2, 3.3, 3.4,   LM-2, LM-6,
             flight, right after the address phase of a write, and with      4.1, 9.1, 9.3,   LM-7
-            reads, a write, unmapped accesses and wrong sizes during        9.4
+            reads, a write, unmapped accesses and wrong sizes during        9.4, 12
             reset. ``rst_n`` rises 0.8 ns and 5.0 ns after a rising edge
             of ``clk`` and 1 ns after a falling one, and each release is
             followed by a window of one pair whose accept has no margin,
@@ -182,14 +196,29 @@ resets      ``rst_n`` alone in mid-traffic three times: with a write in     3.2,
             register held between its address phase and its response. An
             OKAY needs at least 4 wait states, and a transfer that must
             be served at most 14. The samples stay invalid throughout.
+            ``rst_n`` at eight edges of a window of three segments, from
+            2 before to 90 after the opening of its continuation, each
+            followed by a window of that channel that is no continuation
+            and one that fills. ``hresetn`` pulsed across both fills of a
+            window of three segments.
 windows     Eight WINDOW settings (P 0 to 31, Q 0 to 255) with a new        4.3, 5.1, 5.2,   OP-7
-            channel setting each time: single crossings, pairs of           11.1
+            channel setting each time: single crossings, pairs of           11.1, 12
             crossings at the edge of merging, windows of 1 to 247 pairs
             for fills and continuations, random traffic. Then nine
             patterns of short windows one or two pairs apart on one
             channel, each repeated with one segment qualified at a time,
             so that the close of every segment is timed exactly and the
             two-segment limit both drops and keeps a third window.
+            Then the header flags: windows of 81, 82, 83, 164, 165 and 286
+            pairs, and full windows followed one pair later by another, on
+            every channel at once and a few cycles apart. A window ended
+            on its 82nd pair by an invalid pair, and fills decided by the
+            pre extension (P = S, Q = 10) and by the post extension alone
+            (P = 1, Q = 80). With every segment delivered and held, a
+            window of three segments takes the one free segment, so its
+            continuation is dropped and the rest is not stored, although a
+            segment is freed during it. DROPS counts one, and the next
+            window of that channel is no continuation.
 banks       A window of nine segments fills bank 0 and goes on in bank 1;   5.2, 10          OP-3, OP-4,
             channels 1 to 7 then cross in one cycle and get banks 1 to 7.                    LM-3, LM-5, OP-7
             Every segment held until the pool is empty, then windows that
@@ -318,6 +347,14 @@ The points below are known gaps of the bench.
 * A write answered ERROR near a short reset may or may not land, so the
   bench accepts either value of its register until a transfer that must
   be served has ended.
+* The flags of a segment that a reset of the clk domain cuts are never
+  seen, because the reset frees the segment before it is sent.
+* A continuation is dropped only through an empty pool. The two-segment
+  limit cannot drop one, because the filled segment and its continuation
+  make only two.
+* Each of the eight reset points around a continuation is tried on one
+  channel only, and ``hresetn`` is pulsed across the fills with no access
+  in flight.
 
 8 Surviving mutants
 ===================
diff --git a/tb/zsw_scoreboard.sv b/tb/zsw_scoreboard.sv
index bd6b6e0..352f23d 100644
--- a/tb/zsw_scoreboard.sv
+++ b/tb/zsw_scoreboard.sv
@@ -82,6 +82,7 @@ package zsw_bench_pkg;
     // checks that directed runs ask for
     int           expect_bank[string];
     int           expect_qualified[string];
+    int           expect_flags[string];  // {CONTINUED, CONTINUATION}, or -1 for never sent
 
     // results
     int           drops_certain;
@@ -91,6 +92,8 @@ package zsw_bench_pkg;
     int           qualify_latency;
     longint       waiting_cycles;
     longint       waiting_words;
+    int           flagged;
+    int           flag_errors;
 
     function new(zsw_model epoch_model);
       model           = epoch_model;
@@ -103,6 +106,8 @@ package zsw_bench_pkg;
       qualify_latency = -1;
       waiting_cycles  = 0;
       waiting_words   = 0;
+      flagged         = 0;
+      flag_errors     = 0;
     endfunction
 
     function void error(string text);
@@ -129,6 +134,11 @@ package zsw_bench_pkg;
     // Contents
     // ------------------------------------------------------------------
 
+    // the flags have their own message
+    static function bit [31:0] word_mask(int w);
+      return (w == 1) ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
+    endfunction
+
     function void check_contents();
       foreach (received[i]) begin
         zsw_received r = received[i];
@@ -159,8 +169,15 @@ package zsw_bench_pkg;
         if (r.words.size() != s.words.size())
           error($sformatf("%s: %0d words received, %0d expected", s.name(), r.words.size(),
                           s.words.size()));
+        if (s.words[1][31:30] != 0) flagged++;
+        if (r.words[1][31:30] != s.words[1][31:30]) begin
+          flag_errors++;
+          error($sformatf("%s segment %0d: CONTINUED %0d CONTINUATION %0d received, %0d %0d expected",
+                          s.name(), r.number, r.words[1][31], r.words[1][30], s.words[1][31],
+                          s.words[1][30]));
+        end
         foreach (s.words[w])
-          if (w < r.words.size() && r.words[w] != s.words[w]) begin
+          if (w < r.words.size() && ((r.words[w] ^ s.words[w]) & word_mask(w)) != 0) begin
             error($sformatf("%s segment %0d word %0d: %08h received, %08h expected", s.name(),
                             r.number, w, r.words[w], s.words[w]));
             break;
@@ -168,6 +185,43 @@ package zsw_bench_pkg;
       end
     endfunction
 
+    // ------------------------------------------------------------------
+    // Header flags that directed runs ask for
+    // ------------------------------------------------------------------
+
+    // Judged from the received header alone and then held against the
+    // model, so that a fault of the model cannot hide a case
+    function void check_flags();
+      foreach (expect_flags[k]) begin
+        zsw_received found = null;
+        zsw_segment s = null;
+        foreach (received[i])
+          if (received[i].words.size() > 1 && key(received[i].channel(), received[i].start_time()) == k)
+            found = received[i];
+        foreach (model.segments[i])
+          if (key(model.segments[i].channel, model.segments[i].start_time) == k) s = model.segments[i];
+        if (expect_flags[k] < 0) begin
+          if (found != null)
+            error($sformatf("segment %0d (%s) sent from a window whose continuation was dropped",
+                            found.number, k));
+          if (s == null || s.index == 0)
+            error($sformatf("bench: the run meant %s to be part of a dropped continuation", k));
+          continue;
+        end
+        if (found == null) begin
+          error($sformatf("bench: the run meant %s to be sent with flags %02b, and it was not", k,
+                          expect_flags[k]));
+          continue;
+        end
+        if (found.words[1][31:30] != 2'(expect_flags[k]))
+          error($sformatf("segment %0d (%s): flags %02b received, %02b meant by the run", found.number, k,
+                          found.words[1][31:30], expect_flags[k]));
+        if (s == null || s.words[1][31:30] != 2'(expect_flags[k]))
+          error($sformatf("bench: the model does not give %s the flags %02b that the run meant", k,
+                          expect_flags[k]));
+      end
+    endfunction
+
     // ------------------------------------------------------------------
     // Windows that are missing, and drops
     // ------------------------------------------------------------------
@@ -347,6 +401,7 @@ package zsw_bench_pkg;
       model.build();
       foreach (model.problems[i]) error(model.problems[i]);
       check_contents();
+      check_flags();
       check_numbers();
       if (!cut) begin
         check_missing();
diff --git a/tb/zsw_tb.sv b/tb/zsw_tb.sv
index 4167e27..5327ac0 100644
--- a/tb/zsw_tb.sv
+++ b/tb/zsw_tb.sv
@@ -762,9 +762,9 @@ module zsw_tb;
     foreach (boards[i]) begin
       if (boards[i].errors.size() == 0 && boards[i].model.segments.size() == 0) boards[i].check();
       foreach (boards[i].errors[j]) fail(boards[i].errors[j]);
-      note($sformatf("epoch %0d: %0d windows, %0d segments sent, %0d checked with the readout idle, %0d drops",
+      note($sformatf("epoch %0d: %0d windows, %0d segments sent, %0d checked with the readout idle, %0d drops, %0d with flags set, %0d with wrong flags",
                      i, count_windows(boards[i]), boards[i].received.size(), boards[i].checked_idle,
-                     boards[i].drops_certain));
+                     boards[i].drops_certain, boards[i].flagged, boards[i].flag_errors));
       if (boards[i].write_latency > figure_write_latency) figure_write_latency = boards[i].write_latency;
       if (boards[i].qualify_latency > figure_qualify_latency)
         figure_qualify_latency = boards[i].qualify_latency;
diff --git a/tb/zsw_tb_runs.svh b/tb/zsw_tb_runs.svh
index 4e21937..827ac46 100644
--- a/tb/zsw_tb_runs.svh
+++ b/tb/zsw_tb_runs.svh
@@ -853,6 +853,7 @@
     test_mode = 0;
     expect_register(REG_TRIGGER, 32'h4000_3FFF);
     wait_cycles(500);
+    flag_resets();
     audit(1);
 
     // short resets of the clk domain under register transfers
@@ -958,9 +959,246 @@
       trigger_period = 4;
     end
     close_patterns();
+    flag_windows();
+    flag_drop();
     audit(1);
   endtask
 
+  // ====================================================================
+  // Header flags: fills, continuations, drops and resets
+  // ====================================================================
+
+  // Every channel at pedestal 100 and threshold 300, every segment
+  // qualified by accepts every fourth cycle
+  task automatic flag_setup(int pre, int post);
+    samples_quiet  = 1;
+    settling       = 1;
+    trigger_period = 0;
+    wait_cycles(int'(settings.post) + depth_pairs + 12);
+    for (int ch = 0; ch < CHANNELS; ch++) channel_setup(ch, 100, 300);
+    write_register(REG_WINDOW, {8'h0, 8'(post), 11'h0, 5'(pre)});
+    write_register(REG_TRIGGER, 32'h4000_4000);
+    write_register(REG_CONTROL, 32'hFF);
+    wait_cycles(depth_pairs + 12);
+    settling               = 0;
+    trigger_period         = 4;
+    trigger_recent_percent = 100;
+    trigger_delay_min      = depth_pairs + 2;
+    trigger_delay_max      = depth_pairs + 12;
+  endtask
+
+  // flags {CONTINUED, CONTINUATION} of a window's segments, in order
+  task automatic expect_flags(int ch, longint first, int flags[$]);
+    foreach (flags[i])
+      board.expect_flags[zsw_scoreboard::key(ch, start_of(first + SEGMENT_PAIRS * i))] = flags[i];
+  endtask
+
+  // Windows that end on the 81st, 82nd and 83rd pair, fill one to three
+  // segments in a row, or follow a full window one pair later. Every
+  // length runs on two channels, once with all windows starting together
+  // and once a few cycles apart.
+  task automatic flag_lengths(int shift, int spread);
+    longint at = cycle + 20;
+    int ch[CHANNELS];
+    for (int i = 0; i < CHANNELS; i++) ch[i] = (i + shift) % CHANNELS;
+
+    plan_pulse(ch[0], at, SEGMENT_PAIRS);
+    expect_flags(ch[0], at, '{2'b00});
+
+    at += spread;
+    plan_pulse(ch[1], at, SEGMENT_PAIRS + 1);
+    expect_flags(ch[1], at, '{2'b10, 2'b01});
+
+    at += spread;
+    plan_pulse(ch[2], at, 2 * SEGMENT_PAIRS);
+    expect_flags(ch[2], at, '{2'b10, 2'b01});
+
+    at += spread;
+    plan_pulse(ch[3], at, 2 * SEGMENT_PAIRS + 1);
+    expect_flags(ch[3], at, '{2'b10, 2'b11, 2'b01});
+
+    at += spread;
+    plan_pulse(ch[4], at, 3 * SEGMENT_PAIRS + 40);
+    expect_flags(ch[4], at, '{2'b10, 2'b11, 2'b11, 2'b01});
+
+    at += spread;
+    plan_pulse(ch[5], at, SEGMENT_PAIRS - 1);
+    expect_flags(ch[5], at, '{2'b00});
+
+    at += spread;
+    plan_pulse(ch[6], at, SEGMENT_PAIRS);
+    plan_pulse(ch[6], at + SEGMENT_PAIRS + 1, SEGMENT_PAIRS + 1);
+    expect_flags(ch[6], at, '{2'b00});
+    expect_flags(ch[6], at + SEGMENT_PAIRS + 1, '{2'b10, 2'b01});
+
+    at += spread;
+    plan_pulse(ch[7], at, 2 * SEGMENT_PAIRS);
+    plan_pulse(ch[7], at + 2 * SEGMENT_PAIRS + 1, 1);
+    expect_flags(ch[7], at, '{2'b10, 2'b01});
+    expect_flags(ch[7], at + 2 * SEGMENT_PAIRS + 1, '{2'b00});
+
+    wait_cycles(4 * SEGMENT_PAIRS + 8 * spread + 60);
+    wait_idle();
+  endtask
+
+  task automatic flag_windows();
+    longint at;
+
+    // the pulse alone makes the window
+    flag_setup(0, 0);
+    flag_lengths(0, 0);
+    flag_lengths(4, 3);
+
+    // an invalid pair ends a window on its 82nd pair, and the next
+    // valid pair opens a new window
+    at = cycle + 20;
+    invalid_from.push_back(at + SEGMENT_PAIRS);
+    invalid_to.push_back(at + SEGMENT_PAIRS);
+    plan_pulse(0, at, 200);
+    plan_pulse(1, at - 1, SEGMENT_PAIRS + 1);
+    plan_pulse(2, at + 1, 100);
+    expect_flags(0, at, '{2'b00});
+    expect_flags(0, at + SEGMENT_PAIRS + 1, '{2'b10, 2'b01});
+    expect_flags(1, at - 1, '{2'b10, 2'b01});
+    expect_flags(2, at + 1, '{2'b00});
+    expect_flags(2, at + SEGMENT_PAIRS + 1, '{2'b00});
+    wait_cycles(400);
+    wait_idle();
+
+    // P = S and Q = 10: the window reaches 20 pairs ahead of its first
+    // crossing, and a crossing 20 pairs after a fill decides whether the
+    // window goes on
+    flag_setup(depth_pairs, 10);
+    at = cycle + 40;
+    plan_pulse(0, at, SEGMENT_PAIRS - depth_pairs - 10);
+    expect_flags(0, at - depth_pairs, '{2'b00});
+    plan_pulse(1, at, SEGMENT_PAIRS - depth_pairs - 9);
+    expect_flags(1, at - depth_pairs, '{2'b10, 2'b01});
+    for (int i = 0; i < 8; i++) plan_pulse(2, at + 19 * i, 1);
+    expect_flags(2, at - depth_pairs, '{2'b10, 2'b01});
+    for (int i = 0; i < 4; i++) plan_pulse(3, at + 17 * i, 1);
+    expect_flags(3, at - depth_pairs, '{2'b00});
+    plan_pulse(4, at, 2 * SEGMENT_PAIRS - depth_pairs - 10);
+    expect_flags(4, at - depth_pairs, '{2'b10, 2'b01});
+    plan_pulse(5, at, SEGMENT_PAIRS - depth_pairs - 10);
+    plan_pulse(5, at + SEGMENT_PAIRS + 1, 1);
+    expect_flags(5, at - depth_pairs, '{2'b00});
+    expect_flags(5, at + SEGMENT_PAIRS + 1 - depth_pairs, '{2'b00});
+    plan_pulse(6, at, SEGMENT_PAIRS - depth_pairs - 10);
+    plan_pulse(6, at + SEGMENT_PAIRS, 1);
+    expect_flags(6, at - depth_pairs, '{2'b10, 2'b01});
+    wait_cycles(400);
+    wait_idle();
+
+    // P = 1 and Q = 80: the post extension alone decides the fill
+    flag_setup(1, 80);
+    at = cycle + 20;
+    plan_pulse(0, at, 1);
+    expect_flags(0, at - 1, '{2'b00});
+    plan_pulse(1, at, 2);
+    expect_flags(1, at - 1, '{2'b10, 2'b01});
+    plan_pulse(2, at, 1);
+    plan_pulse(2, at + SEGMENT_PAIRS - 1, 1);
+    expect_flags(2, at - 1, '{2'b10, 2'b01});
+    plan_pulse(3, at, 1);
+    plan_pulse(3, at + SEGMENT_PAIRS + 1, 1);
+    expect_flags(3, at - 1, '{2'b00});
+    expect_flags(3, at + SEGMENT_PAIRS, '{2'b00});
+    plan_pulse(4, at, 1);
+    plan_pulse(4, at + SEGMENT_PAIRS, 1);
+    expect_flags(4, at - 1, '{2'b10, 2'b01});
+    wait_cycles(400);
+    wait_idle();
+  endtask
+
+  // With every segment delivered and held, one is acknowledged and a
+  // window of three segments takes it. Its continuation has no segment,
+  // so the rest of the window is dropped, even after a second segment is
+  // freed while it goes on. The next window of that channel is no
+  // continuation, and DROPS counts one.
+  task automatic flag_drop();
+    bit [31:0] drops;
+    longint at;
+    int ch = 5;
+    stimulus_off();
+    quiet_write(REG_WINDOW, 32'h0);
+    quiet_write(REG_AGE, 32'h20);
+    wait_cycles(60);
+    expect_register(REG_STATUS, 32'h0000_0040);
+    quiet_write(REG_AGE, 32'h7000);
+    pool_sweep(1, 0, 0, 0, 40, 1);
+    read_register(REG_DROPS, drops);
+
+    at = cycle + 10;
+    acknowledge(13, at);
+    at += 6;
+    plan_pulse(ch, at, 2 * SEGMENT_PAIRS + 20);
+    for (int i = 0; i < 3; i++)
+      planned_accept[at + SEGMENT_PAIRS * i + depth_pairs + 3] = time_at(at + SEGMENT_PAIRS * i);
+    expect_flags(ch, at, '{2'b10, -1, -1});
+    board.model.allow_drops(at + SEGMENT_PAIRS, at + 2 * SEGMENT_PAIRS);
+    acknowledge(42, at + SEGMENT_PAIRS + 30);
+
+    at += 2 * SEGMENT_PAIRS + 30;
+    plan_pulse(ch, at, 5);
+    planned_accept[at + depth_pairs + 3] = time_at(at);
+    expect_flags(ch, at, '{2'b00});
+    while (cycle < at + depth_pairs + 40) wait_cycles(1);
+    wait_idle();
+    expect_register(REG_DROPS, drops + 1);
+    ack_hold = 0;
+    wait_cycles(200);
+    expect_register(REG_STATUS, 32'h0000_0040);
+  endtask
+
+  // rst_n falls at edges around the opening of a continuation, and once
+  // after its filled segment was sent. The first window of the channel
+  // after the reset must be no continuation, and the next fills as usual.
+  // hresetn alone, pulsed across the two fills of a window, changes no
+  // flag.
+  task automatic flag_resets();
+    int offsets[$] = '{-2, 0, 1, 2, 3, 6, 40, 90};
+    longint at;
+    foreach (offsets[i]) begin
+      int ch = i % CHANNELS;
+      longint cut;
+      flag_setup(0, 0);
+      at = cycle + 20;
+      plan_pulse(ch, at, 2 * SEGMENT_PAIRS + 30);
+      if (offsets[i] >= 90) expect_flags(ch, at, '{2'b10});
+      cut = at + SEGMENT_PAIRS + depth_pairs + 2 + offsets[i];
+      while (cycle < cut - 1) wait_cycles(1);
+      clk_reset_on();
+      wait_cycles(10);
+      clk_reset_off();
+      wait_registers();
+
+      flag_setup(0, 0);
+      at = cycle + 20;
+      plan_pulse(ch, at, 4);
+      plan_pulse(ch, at + 10, SEGMENT_PAIRS + 8);
+      plan_pulse((ch + 1) % CHANNELS, at, SEGMENT_PAIRS);
+      expect_flags(ch, at, '{2'b00});
+      expect_flags(ch, at + 10, '{2'b10, 2'b01});
+      expect_flags((ch + 1) % CHANNELS, at, '{2'b00});
+      wait_cycles(2 * SEGMENT_PAIRS + 40);
+      wait_idle();
+    end
+
+    at = cycle + 20;
+    plan_pulse(3, at, 2 * SEGMENT_PAIRS + 30);
+    expect_flags(3, at, '{2'b10, 2'b11, 2'b01});
+    for (int fill = 1; fill <= 2; fill++) begin
+      while (cycle < at + SEGMENT_PAIRS * fill + depth_pairs - 6) wait_cycles(1);
+      hclk_reset_on();
+      wait_cycles(16);
+      @(negedge hclk);
+      hresetn = 1;
+    end
+    wait_cycles(200);
+    wait_idle();
+  endtask
+
   // ====================================================================
   // Banks: a full bank, no free segment, windows back to back
   // ====================================================================
