// ----------------------------------------------------------------------
// zsw_scoreboard.sv  Received segments checked against the model
// ----------------------------------------------------------------------

package zsw_bench_pkg;
  import zsw_model_pkg::*;

  // ====================================================================
  // Random numbers, repeatable from +seed
  // ====================================================================

  class zsw_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // uniform in low..high, both included
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ====================================================================
  // One segment as the stream delivered it
  // ====================================================================

  class zsw_received;
    int          number;
    bit [31:0]   words[$];
    longint      first_offer;
    longint      last_transfer;
    longint      ack_edge;
    zsw_segment  expected;

    function new(int segment_number, longint offered);
      number      = segment_number;
      first_offer = offered;
      ack_edge    = -1;
      expected    = null;
    endfunction

    function int channel();
      return (words.size() > 1) ? int'(words[1][26:24]) : -1;
    endfunction

    function bit [47:0] start_time();
      return (words.size() > 1) ? {words[1][15:0], words[0]} : 48'h0;
    endfunction
  endclass

  // ====================================================================
  // Scoreboard of one reset epoch
  // ====================================================================

  class zsw_scoreboard;
    zsw_model     model;
    zsw_received  received[$];
    bit           cut;                   // ended by a reset of the clk domain
    bit           verbose;
    string        errors[$];

    // stream activity per cycle, from the first edge out of reset
    bit           trace_valid[$];
    bit           trace_ready[$];

    // checks that directed runs ask for
    int           expect_bank[string];
    int           expect_qualified[string];

    // results
    int           drops_certain;
    int           drops_possible;
    int           checked_idle;
    int           write_latency;
    int           qualify_latency;
    longint       waiting_cycles;
    longint       waiting_words;

    function new(zsw_model epoch_model);
      model           = epoch_model;
      cut             = 0;
      verbose         = $test$plusargs("verbose");
      drops_certain   = 0;
      drops_possible  = 0;
      checked_idle    = 0;
      write_latency   = -1;
      qualify_latency = -1;
      waiting_cycles  = 0;
      waiting_words   = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    static function string key(int ch, bit [47:0] start);
      return $sformatf("%0d/%0d", ch, start);
    endfunction

    function void trace(bit valid, bit ready);
      trace_valid.push_back(valid);
      trace_ready.push_back(ready);
    endfunction

    // cycle n of the trace is the one after edge first_edge + n
    function bit valid_at(longint at);
      longint n = at - model.first_edge;
      if (n < 0 || n >= trace_valid.size()) return 0;
      return trace_valid[n];
    endfunction

    // ------------------------------------------------------------------
    // Contents
    // ------------------------------------------------------------------

    function void check_contents();
      foreach (received[i]) begin
        zsw_received r = received[i];
        zsw_segment s;
        if (r.words.size() < 3) begin
          error($sformatf("segment %0d offered at %0d has %0d words", r.number, r.first_offer,
                          r.words.size()));
          continue;
        end
        s = model.find(r.channel(), r.start_time());
        if (s == null) begin
          error($sformatf("segment %0d offered at edge %0d: no window of ch%0d starts at %0d (header %08h %08h)",
                          r.number, r.first_offer, r.channel(), r.start_time(), r.words[0], r.words[1]));
          continue;
        end
        foreach (received[j])
          if (j < i && received[j].expected == s)
            error($sformatf("%s sent twice, as segments %0d and %0d", s.name(), received[j].number,
                            r.number));
        r.expected = s;
        s.sent = 1;
        if (s.qualified == 0)
          error($sformatf("%s sent as segment %0d at edge %0d but no accept qualified it",
                          s.name(), r.number, r.first_offer));
        if (s.drop_required)
          error($sformatf("%s sent as segment %0d, but two segments of its channel were open or closing",
                          s.name(), r.number));
        if (r.words.size() != s.words.size())
          error($sformatf("%s: %0d words received, %0d expected", s.name(), r.words.size(),
                          s.words.size()));
        foreach (s.words[w])
          if (w < r.words.size() && r.words[w] != s.words[w]) begin
            error($sformatf("%s segment %0d word %0d: %08h received, %08h expected", s.name(),
                            r.number, w, r.words[w], s.words[w]));
            break;
          end
      end
    endfunction

    // ------------------------------------------------------------------
    // Windows that are missing, and drops
    // ------------------------------------------------------------------

    function bit is_received(zsw_segment s);
      return s.sent;
    endfunction

    function void check_missing();
      int first = 0;
      while (first < model.segments.size()) begin
        int last = first;
        int last_received = -1;
        int first_missing_yes = -1;
        bit required = 0;
        while (last + 1 < model.segments.size() && model.segments[last + 1].index != 0) last++;
        for (int i = first; i <= last; i++)
          if (is_received(model.segments[i])) last_received = i;
        for (int i = first; i <= last; i++) begin
          zsw_segment s = model.segments[i];
          if (s.drop_required) required = 1;
          if (s.qualified == 2 && !is_received(s)) begin
            if (i < last_received)
              error($sformatf("%s missing, a later segment of its window was sent", s.name()));
            else if (first_missing_yes < 0)
              first_missing_yes = i;
          end
        end
        if (first_missing_yes >= 0) begin
          drops_certain++;
          if (!model.segments[first_missing_yes].drop_allowed)
            error($sformatf("%s qualified at edge %0d never sent", model.segments[first_missing_yes].name(),
                            model.segments[first_missing_yes].accept_edge + model.first_edge));
        end else if (required) begin
          drops_certain++;
        end else if (last_received < last && model.segments[last].drop_allowed) begin
          drops_possible++;
        end
        first = last + 1;
      end
    endfunction

    // ------------------------------------------------------------------
    // Segment numbers and banks
    // ------------------------------------------------------------------

    function void check_numbers();
      int depth = model.depth_pairs;
      foreach (received[i]) begin
        zsw_received a = received[i];
        string k;
        if (a.expected == null) continue;
        k = key(a.expected.channel, a.expected.start_time);
        if (expect_bank.exists(k) && expect_bank[k] != a.number / 8)
          error($sformatf("%s in bank %0d, bank %0d expected", a.expected.name(), a.number / 8,
                          expect_bank[k]));
        foreach (received[j]) begin
          zsw_received b = received[j];
          longint a_open, b_open, a_free, b_free;
          if (j <= i || b.expected == null) continue;
          // a segment exists from its first pair plus S + 2 at the latest until its ack
          a_open = a.expected.first_pair + depth + 2 + model.first_edge;
          b_open = b.expected.first_pair + depth + 2 + model.first_edge;
          a_free = (a.ack_edge < 0) ? 64'h7FFF_FFFF_FFFF : a.ack_edge;
          b_free = (b.ack_edge < 0) ? 64'h7FFF_FFFF_FFFF : b.ack_edge;
          if (a.number == b.number && a_open < b_free && b_open < a_free)
            error($sformatf("segment number %0d held by %s and %s at once", a.number,
                            a.expected.name(), b.expected.name()));
          // both channels write their banks while their pairs pass the packer
          if (a.number / 8 == b.number / 8 && a.expected.channel != b.expected.channel &&
              a.expected.first_pair <= b.expected.last_pair() &&
              b.expected.first_pair <= a.expected.last_pair())
            error($sformatf("bank %0d written by %s and %s at once", a.number / 8,
                            a.expected.name(), b.expected.name()));
        end
      end
      foreach (expect_qualified[k]) begin
        bit found = 0;
        foreach (model.segments[i])
          if (key(model.segments[i].channel, model.segments[i].start_time) == k) begin
            found = 1;
            if (model.segments[i].qualified != expect_qualified[k]) begin
              error($sformatf("bench: %s at edge %0d qualified %0d (accept %0d, aging %0d), the run meant %0d",
                              model.segments[i].name(), model.segments[i].first_pair + model.first_edge,
                              model.segments[i].qualified, model.segments[i].accept_edge + model.first_edge,
                              model.segments[i].aged_first + model.first_edge, expect_qualified[k]));
            end
          end
        if (!found) error($sformatf("bench: the run meant a segment %s that has no window", k));
      end
    endfunction

    // ------------------------------------------------------------------
    // Timing of the stream
    // ------------------------------------------------------------------

    // edge at which a segment is both closed and qualified
    function longint ready_at(zsw_segment s);
      return s.ready_edge + model.first_edge;
    endfunction

    // The readout counts as idle when no other word is on the stream and
    // no other segment is ready in the cycles before the offer.
    function bit idle_for(zsw_received r);
      longint ready = ready_at(r.expected);
      for (longint at = ready - 6; at < ready + 5; at++)
        if (valid_at(at)) return 0;
      foreach (received[i]) begin
        zsw_received o = received[i];
        if (o == r || o.expected == null || o.expected.qualified == 0) continue;
        if (o.expected.qualified == 1 || !o.expected.ready_exact) begin
          if (o.last_transfer >= ready - 6 && o.first_offer <= ready + 5) return 0;
          continue;
        end
        if (ready_at(o.expected) <= ready + 5 && o.last_transfer >= ready - 6)
          return 0;
      end
      return 1;
    endfunction

    function void check_timing();
      longint waiting[];
      longint length = trace_valid.size();
      int gaps = 0;
      waiting = new[length + 1];

      foreach (received[i]) begin
        zsw_received r = received[i];
        zsw_segment s = r.expected;
        if (s == null || s.qualified != 2 || !s.ready_exact) continue;
        if (r.first_offer < ready_at(s) + 5)
          error($sformatf("%s offered at edge %0d, before it was closed and qualified (edge %0d) plus 5",
                          s.name(), r.first_offer, ready_at(s)));
        if (verbose)
          $display("segment %0d %s: first pair %0d flush %0d header1 %0d offered %0d last %0d ready %0d accept %0d idle %0d",
                   r.number, s.name(), s.first_pair + model.first_edge, s.flush_slot + model.first_edge,
                   s.header1_slot + model.first_edge, r.first_offer, r.last_transfer, ready_at(s),
                   s.accept_edge + model.first_edge, idle_for(r));
        if (idle_for(r)) begin
          checked_idle++;
          if (r.first_offer != ready_at(s) + 5) begin
            error($sformatf("%s offered at edge %0d with the readout idle, expected %0d (closed %0d, accept %0d)",
                            s.name(), r.first_offer, ready_at(s) + 5, s.closed_edge + model.first_edge,
                            s.accept_edge + model.first_edge));
          end else begin
            if (s.latency > write_latency) write_latency = s.latency;
            if (s.accept_edge + QUALIFY_DELAY > s.closed_edge) begin
              int latency = int'(r.first_offer - (s.accept_edge + model.first_edge) - 5);
              if (latency > qualify_latency) qualify_latency = latency;
            end
          end
        end

        // cycles in which this segment waits for the stream
        for (longint at = ready_at(s) + 5; at < r.last_transfer; at++) begin
          longint n = at - model.first_edge;
          if (n >= 0 && n < length) waiting[n]++;
        end
      end

      for (longint n = 0; n < length; n++) begin
        if (waiting[n] > 0 && trace_ready[n]) begin
          waiting_cycles++;
          if (trace_valid[n]) waiting_words++;
          else if (gaps++ < 5)
            error($sformatf("no word offered in the cycle after edge %0d while a qualified segment waits",
                            n + model.first_edge));
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Everything for one epoch
    // ------------------------------------------------------------------

    function void check();
      model.build();
      foreach (model.problems[i]) error(model.problems[i]);
      check_contents();
      check_numbers();
      if (!cut) begin
        check_missing();
        check_timing();
      end
    endfunction
  endclass

endpackage
