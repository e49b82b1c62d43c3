// ----------------------------------------------------------------------
// zsw_model.sv  Reference model of the ZSW segment writer
// ----------------------------------------------------------------------

package zsw_model_pkg;

  // ====================================================================
  // Constants and register map
  // ====================================================================

  localparam int CHANNELS      = 8;
  localparam int SEGMENT_PAIRS = 82;
  localparam int AGING_WINDOW  = 11;
  localparam int QUALIFY_DELAY = 3;

  localparam bit [11:0] REG_ID       = 12'h000;
  localparam bit [11:0] REG_CONTROL  = 12'h004;
  localparam bit [11:0] REG_WINDOW   = 12'h008;
  localparam bit [11:0] REG_TRIGGER  = 12'h00C;
  localparam bit [11:0] REG_AGE      = 12'h010;
  localparam bit [11:0] REG_STATUS   = 12'h014;
  localparam bit [11:0] REG_DROPS    = 12'h018;
  localparam bit [11:0] REG_BAD_ACKS = 12'h01C;
  localparam bit [11:0] REG_CHANNEL0 = 12'h040;

  // Margins, in clk cycles, around the interval in which a register
  // write can land. A WINDOW change acts on pairs still in the history,
  // so the sample path reaches back by the depth.
  localparam int PATH_MARGIN    = 6;
  localparam int TRIGGER_MARGIN = 4;

  typedef struct packed {
    bit [7:0]         enable;
    bit [4:0]         pre;
    bit [7:0]         post;
    bit [15:0]        before_samples;
    bit [15:0]        after_samples;
    bit [14:0]        age;
    bit [7:0][11:0]   pedestal;
    bit [7:0][11:0]   threshold;
  } zsw_config_t;

  typedef struct {
    longint      cycle;
    bit [15:0]   time16;
  } zsw_accept_t;

  typedef struct {
    longint      first;
    longint      last;
    zsw_config_t settings;
  } zsw_change_t;

  function automatic zsw_config_t reset_config();
    zsw_config_t c;
    c.enable = 8'h00;
    c.pre    = 5'd4;
    c.post   = 8'd8;
    c.before_samples = 16'h0040;
    c.after_samples  = 16'h0040;
    c.age    = 15'h1000;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      c.pedestal[ch]  = 12'h000;
      c.threshold[ch] = 12'h7FF;
    end
    return c;
  endfunction

  // Register value as read back
  function automatic bit [31:0] register_value(zsw_config_t c, bit [11:0] address);
    case (address)
      REG_CONTROL: return {24'h0, c.enable};
      REG_WINDOW:  return {8'h0, c.post, 11'h0, c.pre};
      REG_TRIGGER: return {c.after_samples, c.before_samples};
      REG_AGE:     return {17'h0, c.age};
      default: begin
        if (address >= REG_CHANNEL0 && address < REG_CHANNEL0 + 32 && address[1:0] == 0)
          return {4'h0, c.threshold[(address - REG_CHANNEL0) >> 2], 4'h0,
                  c.pedestal[(address - REG_CHANNEL0) >> 2]};
        return 32'h0;
      end
    endcase
  endfunction

  // Configuration after a write
  function automatic zsw_config_t apply_write(zsw_config_t c, bit [11:0] address, bit [31:0] data);
    zsw_config_t n = c;
    case (address)
      REG_CONTROL: n.enable = data[7:0];
      REG_WINDOW: begin
        n.pre  = data[4:0];
        n.post = data[23:16];
      end
      REG_TRIGGER: begin
        n.before_samples = data[15:0];
        n.after_samples  = data[31:16];
      end
      REG_AGE: n.age = data[14:0];
      default: begin
        if (address >= REG_CHANNEL0 && address < REG_CHANNEL0 + 32 && address[1:0] == 0) begin
          n.pedestal[(address - REG_CHANNEL0) >> 2]  = data[11:0];
          n.threshold[(address - REG_CHANNEL0) >> 2] = data[27:16];
        end
      end
    endcase
    return n;
  endfunction

  // Pedestal subtraction with saturation to 12 bits
  function automatic int subtract(bit [11:0] sample, bit [11:0] pedestal);
    int difference = int'(sample) - int'(pedestal);
    if (difference > 2047)  difference = 2047;
    if (difference < -2048) difference = -2048;
    return difference;
  endfunction

  function automatic int signed12(bit [11:0] value);
    return value[11] ? int'(value) - 4096 : int'(value);
  endfunction

  // Trigger window from T - BEFORE to T + AFTER modulo 2^16
  function automatic bit in_trigger_window(bit [15:0] start, bit [15:0] t,
                                           bit [15:0] before_samples, bit [15:0] after_samples);
    bit [15:0] offset = start - t + before_samples;
    return int'(offset) <= int'(before_samples) + int'(after_samples);
  endfunction

  // ====================================================================
  // Segment
  // ====================================================================

  class zsw_segment;
    int          channel;
    int          window;
    int          index;          // position in its window
    bit          last_of_window;
    longint      first_pair;     // edge of the first pair, counted from the first edge out of reset
    int          pairs;
    bit [47:0]   start_time;
    bit [11:0]   samples[$];
    bit [31:0]   words[$];

    // write schedule, earliest and latest over undecided drops
    longint      flush_slot;
    longint      header1_slot;
    longint      closed_edge;
    longint      closed_last;
    int          latency;
    bit          dropped[2];
    bit          dropped_sure[2];
    longint      header1_in[2];

    // qualification: 0 never, 1 maybe, 2 certainly
    int          qualified;
    longint      accept_edge;    // first accept that certainly qualifies
    bit          ready_exact;
    longint      ready_edge;
    longint      aged_first;     // earliest edge at which aging can first hold
    longint      aged_last;      // latest edge at which it first holds

    bit          drop_allowed;
    bit          drop_required;
    bit          sent;
    int          headers_left;

    function new();
      qualified      = 0;
      accept_edge    = -1;
      ready_exact    = 0;
      drop_allowed   = 0;
      drop_required  = 0;
      sent           = 0;
      last_of_window = 0;
    endfunction

    function longint last_pair();
      return first_pair + pairs - 1;
    endfunction

    // edge at which the first pair reaches the packing stage
    function longint opening(int depth);
      return first_pair + depth + 2;
    endfunction

    // first slot that a close word of this segment can take
    function longint close_slot(int depth);
      return last_pair() + depth + 4;
    endfunction

    function bit has_flush();
      return pairs % 4 != 0;
    endfunction

    function string name();
      return $sformatf("ch%0d start %0d pairs %0d", channel, start_time, pairs);
    endfunction

    // Header and data words as the bank holds them
    function void pack();
      int data_words = (12 * 2 * pairs + 31) / 32;
      bit [31:0] word;
      words.delete();
      words.push_back(start_time[31:0]);
      words.push_back({2'b00, 3'b000, 3'(channel), 8'(2 * pairs), start_time[47:32]});
      for (int w = 0; w < data_words; w++) begin
        word = 0;
        for (int b = 0; b < 32; b++) begin
          int stream_bit = 32 * w + b;
          int sample = stream_bit / 12;
          if (sample < samples.size())
            word[b] = samples[sample][stream_bit % 12];
        end
        words.push_back(word);
      end
    endfunction
  endclass

  // ====================================================================
  // Model of one reset epoch of the clk domain
  // ====================================================================

  class zsw_model;
    int          depth_pairs;            // S
    longint      first_edge;             // absolute edge number of the first edge out of reset
    zsw_config_t initial_settings;
    bit [192:0]  pairs[$];               // bit 192 is smp_valid
    zsw_accept_t accepts[$];
    zsw_change_t changes[$];
    longint      drop_zone_first[$];
    longint      drop_zone_last[$];
    zsw_segment  segments[$];
    zsw_segment  by_start[string];
    string       problems[$];

    function new(int depth, longint first);
      depth_pairs      = depth;
      first_edge       = first;
      initial_settings = reset_config();
    endfunction

    // ------------------------------------------------------------------
    // Inputs, all edges absolute
    // ------------------------------------------------------------------

    function void add_pair(longint at, bit valid, bit [191:0] data);
      if (at - first_edge != pairs.size())
        problems.push_back($sformatf("pair at edge %0d out of order", at));
      pairs.push_back({valid, data});
    endfunction

    function void add_accept(longint at, bit [15:0] t);
      zsw_accept_t a;
      a.cycle  = at - first_edge;
      a.time16 = t;
      accepts.push_back(a);
    endfunction

    function void add_change(longint first, longint last, zsw_config_t settings);
      zsw_change_t c;
      c.first    = first - first_edge;
      c.last     = last - first_edge;
      c.settings = settings;
      changes.push_back(c);
    endfunction

    function void allow_drops(longint first, longint last);
      drop_zone_first.push_back(first - first_edge);
      drop_zone_last.push_back(last - first_edge);
    endfunction

    // Settings in force at pair n. Early takes each change at the start
    // of its interval less the margin, late at its end plus the margin.
    function zsw_config_t settings_at(longint n, bit late, int margin_before, int margin_after);
      zsw_config_t c = initial_settings;
      foreach (changes[i]) begin
        if (late ? (n > changes[i].last + margin_after) : (n >= changes[i].first - margin_before))
          c = changes[i].settings;
      end
      return c;
    endfunction

    // ------------------------------------------------------------------
    // Windows and segments
    // ------------------------------------------------------------------

    function void find_segments(bit late, ref zsw_segment found[$]);
      int total = pairs.size();
      int window_count = 0;
      zsw_config_t settings[];
      settings = new[total];
      for (int n = 0; n < total; n++)
        settings[n] = settings_at(n, late, depth_pairs + PATH_MARGIN, PATH_MARGIN);

      for (int ch = 0; ch < CHANNELS; ch++) begin
        bit valid[];
        bit crossing[];
        bit in_window[];
        int last_invalid[];
        int next_invalid[];
        int marked_to = -1;
        valid        = new[total];
        crossing     = new[total];
        in_window    = new[total];
        last_invalid = new[total];
        next_invalid = new[total];

        // crossings
        for (int n = 0; n < total; n++) begin
          bit [23:0] pair;
          int threshold;
          pair      = pairs[n][24*ch +: 24];
          threshold = signed12(settings[n].threshold[ch]);
          valid[n]  = pairs[n][192];
          crossing[n] = valid[n] && settings[n].enable[ch] &&
                     (subtract(pair[11:0], settings[n].pedestal[ch]) > threshold ||
                      subtract(pair[23:12], settings[n].pedestal[ch]) > threshold);
          last_invalid[n] = valid[n] ? ((n == 0) ? -1 : last_invalid[n-1]) : n;
        end
        for (int n = total - 1; n >= 0; n--)
          next_invalid[n] = valid[n] ? ((n == total - 1) ? total : next_invalid[n+1]) : n;

        // pre and post extension
        for (int n = 0; n < total; n++) begin
          if (crossing[n]) begin
            int pre = settings[n].pre > depth_pairs ? depth_pairs : int'(settings[n].pre);
            int first = n - pre;
            int last = n + int'(settings[n].post);
            if (first <= last_invalid[n]) first = last_invalid[n] + 1;
            if (last >= next_invalid[n]) last = next_invalid[n] - 1;
            for (int m = first; m <= n; m++) in_window[m] = 1;
            for (int m = (n + 1 > marked_to + 1 ? n + 1 : marked_to + 1); m <= last; m++)
              in_window[m] = 1;
            if (last > marked_to) marked_to = last;
          end
        end

        // windows and their segments
        for (int n = 0; n < total; n++) begin
          if (in_window[n] && (n == 0 || !in_window[n-1])) begin
            int length = 0;
            int index = 0;
            while (n + length < total && in_window[n + length]) length++;
            for (int offset = 0; offset < length; offset += SEGMENT_PAIRS) begin
              zsw_segment s = new();
              s.channel    = ch;
              s.window     = window_count;
              s.index      = index++;
              s.first_pair = n + offset;
              s.pairs      = (length - offset > SEGMENT_PAIRS) ? SEGMENT_PAIRS : length - offset;
              s.start_time = 48'(2 * s.first_pair);
              s.last_of_window = (offset + SEGMENT_PAIRS >= length);
              for (int k = 0; k < s.pairs; k++) begin
                longint m;
                bit [23:0] pair;
                m    = s.first_pair + k;
                pair = pairs[m][24*ch +: 24];
                s.samples.push_back(12'(subtract(pair[11:0], settings[m].pedestal[ch])));
                s.samples.push_back(12'(subtract(pair[23:12], settings[m].pedestal[ch])));
              end
              s.pack();
              found.push_back(s);
            end
            window_count++;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Write schedule
    // ------------------------------------------------------------------

    // A data word completed by pair p takes the slot at p + S + 3. A
    // flush takes the slot at last + S + 4, which no data word can use.
    // Header words take the remaining slots, the older segment first and
    // the two words of one segment back to back.
    //
    // A segment counts toward the limit of two from its opening, at the
    // packing edge of its first pair, until its header word 1 takes the
    // slot. A header word 1 that takes the slot at the opening edge
    // itself may count or not, because the two events meet in one cycle.
    // A dropped segment writes nothing, so the schedule is played cycle
    // by cycle, once with every undecided drop kept (variant 0) and once
    // with it dropped (variant 1).
    function void schedule_channel(int ch, int variant);
      zsw_segment list[$];
      zsw_segment pending[$];
      zsw_segment last_closed;
      bit busy[longint];
      int next = 0;
      longint cycle;

      foreach (segments[i]) if (segments[i].channel == ch) list.push_back(segments[i]);
      if (list.size() == 0) return;
      foreach (list[i]) begin
        list[i].dropped[variant]      = 0;
        list[i].dropped_sure[variant] = 0;
        list[i].header1_in[variant]   = -1;
      end

      cycle = list[0].opening(depth_pairs);
      while (next < list.size() || pending.size() > 0) begin
        zsw_segment s;

        // slot of this cycle
        while (pending.size() > 0 && pending[0].dropped[variant]) void'(pending.pop_front());
        if (!busy.exists(cycle) && pending.size() > 0 && pending[0].close_slot(depth_pairs) <= cycle) begin
          pending[0].headers_left--;
          if (pending[0].headers_left == 0) begin
            pending[0].header1_in[variant] = cycle;
            last_closed = pending.pop_front();
          end
        end

        // opening at this cycle
        if (next < list.size() && list[next].opening(depth_pairs) == cycle) begin
          int sure = 0;
          int maybe = 0;
          bit zone = 0;
          s = list[next];
          next++;
          foreach (pending[i]) if (pending[i].header1_in[variant] < 0) sure++;
          if (last_closed != null && last_closed.header1_in[variant] == cycle) maybe++;
          foreach (drop_zone_first[z])
            if (s.first_pair >= drop_zone_first[z] && s.first_pair <= drop_zone_last[z]) zone = 1;
          if (s.index > 0 && list[next - 2].dropped[variant]) begin
            s.dropped[variant]      = 1;
            s.dropped_sure[variant] = list[next - 2].dropped_sure[variant];
          end else if (sure >= 2) begin
            s.dropped[variant]      = 1;
            s.dropped_sure[variant] = 1;
          end else if (sure + maybe >= 2 || zone) begin
            s.dropped[variant] = variant;
          end
          if (!s.dropped[variant]) begin
            for (int k = 0; k < s.pairs; k++)
              if (k % 4 != 0) busy[s.first_pair + k + depth_pairs + 3] = 1;
            if (s.has_flush()) begin
              if (busy.exists(s.close_slot(depth_pairs)))
                problems.push_back($sformatf("model: flush of %s meets a data word", s.name()));
              busy[s.close_slot(depth_pairs)] = 1;
            end
            s.headers_left = 2;
            pending.push_back(s);
          end
        end
        cycle++;
      end
    endfunction

    // Both variants of every channel, then each segment's own figures
    function void schedule();
      for (int variant = 0; variant < 2; variant++)
        for (int ch = 0; ch < CHANNELS; ch++) schedule_channel(ch, variant);
      foreach (segments[i]) begin
        zsw_segment s = segments[i];
        s.drop_required = s.dropped_sure[0] && s.dropped_sure[1];
        s.drop_allowed  = s.dropped[0] || s.dropped[1];
        s.flush_slot    = s.has_flush() ? s.close_slot(depth_pairs) : -1;
        s.header1_slot  = -1;
        s.closed_last   = -1;
        for (int variant = 0; variant < 2; variant++)
          if (!s.dropped[variant]) begin
            if (s.header1_slot < 0 || s.header1_in[variant] < s.header1_slot) s.header1_slot = s.header1_in[variant];
            if (s.header1_in[variant] + 2 > s.closed_last) s.closed_last = s.header1_in[variant] + 2;
          end
        if (s.header1_slot < 0) begin
          // never stored: keep it out of aging and readout timing
          s.header1_slot = s.close_slot(depth_pairs) + 1;
          s.closed_last  = s.header1_slot + 2;
        end
        s.closed_edge = s.header1_slot + 2;

        // write latency of every pair, counted to its last word's write
        s.latency = 0;
        for (int k = 0; k < s.pairs; k++) begin
          int word = (24 * k + 23) / 32;
          int completing = (32 * (word + 1) + 23) / 24 - 1;
          longint written = (completing < s.pairs) ? s.first_pair + completing + depth_pairs + 5
                                                   : s.flush_slot + 2;
          if (written - (s.first_pair + k) > s.latency)
            s.latency = int'(written - (s.first_pair + k));
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Trigger accepts and aging
    // ------------------------------------------------------------------

    function int age_limit(longint cycle, bit smallest);
      zsw_config_t early = settings_at(cycle, 0, TRIGGER_MARGIN, TRIGGER_MARGIN);
      zsw_config_t late  = settings_at(cycle, 1, TRIGGER_MARGIN, TRIGGER_MARGIN);
      return smallest ? (early.age < late.age ? early.age : late.age)
                      : (early.age > late.age ? early.age : late.age);
    endfunction

    function bit age_holds(zsw_segment s, longint cycle, bit smallest);
      bit [15:0] elapsed = 16'(2 * (cycle - s.first_pair));
      return int'(elapsed) > age_limit(cycle, smallest);
    endfunction

    // First edge at or after a given one at which aging holds. It steps
    // to the edge at which the AGE in force would first hold, or to the
    // next edge at which that AGE may change, whichever comes first.
    function longint aging_from(zsw_segment s, longint cycle, bit smallest);
      while (!age_holds(s, cycle, smallest)) begin
        longint target = s.first_pair + age_limit(cycle, smallest) / 2 + 1;
        foreach (changes[i]) begin
          if (changes[i].first - TRIGGER_MARGIN > cycle && changes[i].first - TRIGGER_MARGIN < target)
            target = changes[i].first - TRIGGER_MARGIN;
          if (changes[i].last + TRIGGER_MARGIN + 1 > cycle && changes[i].last + TRIGGER_MARGIN + 1 < target)
            target = changes[i].last + TRIGGER_MARGIN + 1;
        end
        cycle = (target > cycle) ? target : cycle + 1;
      end
      return cycle;
    endfunction

    // First edge from which aging can hold, for any AGE setting of the epoch
    function longint aging_floor(zsw_segment s);
      int smallest = initial_settings.age;
      foreach (changes[i]) if (changes[i].settings.age < smallest) smallest = changes[i].settings.age;
      return s.first_pair + smallest / 2;
    endfunction

    // First accept at or after an edge
    function int first_accept(longint cycle);
      int low = 0;
      int high = accepts.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (accepts[middle].cycle < cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function void qualify(zsw_segment s);
      bit maybe = 0;
      longint cycle;
      int seen_from = first_accept(s.first_pair + depth_pairs + 3);

      // no accept can reach it, so its aging does not matter
      s.ready_edge = s.closed_edge;
      if (seen_from >= accepts.size()) return;

      cycle = s.closed_edge;
      if (aging_floor(s) > cycle) cycle = aging_floor(s);
      cycle = aging_from(s, cycle, 1);
      s.aged_first = cycle;
      cycle = s.closed_last;
      if (aging_floor(s) > cycle) cycle = aging_floor(s);
      cycle = aging_from(s, cycle, 0);
      s.aged_last = cycle;

      // an accept sees the segment from S + 3 cycles after its first pair
      // until aging frees it, at most AGING_WINDOW cycles after it holds
      for (int i = seen_from; i < accepts.size(); i++) begin
        zsw_accept_t a;
        zsw_config_t early, late;
        bit match_early, match_late;
        a = accepts[i];
        if (a.cycle > s.aged_last + AGING_WINDOW) break;
        early = settings_at(a.cycle, 0, TRIGGER_MARGIN, TRIGGER_MARGIN);
        late  = settings_at(a.cycle, 1, TRIGGER_MARGIN, TRIGGER_MARGIN);
        match_early = in_trigger_window(s.start_time[15:0], a.time16, early.before_samples, early.after_samples);
        match_late  = in_trigger_window(s.start_time[15:0], a.time16, late.before_samples, late.after_samples);
        if (!match_early && !match_late) continue;
        if (match_early && match_late && a.cycle <= s.aged_first) begin
          s.qualified   = 2;
          s.accept_edge = a.cycle;
          s.ready_exact = !maybe;
          break;
        end
        maybe = 1;
        s.qualified = 1;
      end

      s.ready_edge = (s.qualified == 2 && s.accept_edge + QUALIFY_DELAY > s.closed_edge)
                     ? s.accept_edge + QUALIFY_DELAY : s.closed_edge;
      if (s.closed_last > s.closed_edge && s.closed_last > s.accept_edge + QUALIFY_DELAY) s.ready_exact = 0;
    endfunction

    // ------------------------------------------------------------------
    // Build everything from the recorded inputs
    // ------------------------------------------------------------------

    function void build();
      zsw_segment late_segments[$];
      segments.delete();
      by_start.delete();
      find_segments(0, segments);
      find_segments(1, late_segments);
      if (late_segments.size() != segments.size()) begin
        foreach (segments[i])
          if (i >= late_segments.size() || !same_words(segments[i], late_segments[i])) begin
            problems.push_back($sformatf("a configuration change was not quiet near %s or %s",
                                         segments[i].name(),
                                         i < late_segments.size() ? late_segments[i].name() : "none"));
            break;
          end
      end else begin
        foreach (segments[i])
          if (!same_words(segments[i], late_segments[i])) begin
            problems.push_back($sformatf("a configuration change was not quiet near %s",
                                         segments[i].name()));
            break;
          end
      end
      schedule();
      foreach (segments[i]) qualify(segments[i]);
    endfunction

    function bit same_words(zsw_segment a, zsw_segment b);
      if (a.channel != b.channel || a.first_pair != b.first_pair) return 0;
      if (a.words.size() != b.words.size()) return 0;
      foreach (a.words[i]) if (a.words[i] != b.words[i]) return 0;
      return 1;
    endfunction

    function zsw_segment find(int ch, bit [47:0] start);
      string key = $sformatf("%0d/%0d", ch, start);
      if (by_start.size() == 0)
        foreach (segments[i]) by_start[$sformatf("%0d/%0d", segments[i].channel, segments[i].start_time)] = segments[i];
      return by_start.exists(key) ? by_start[key] : null;
    endfunction
  endclass

endpackage
