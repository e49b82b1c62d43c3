-- ----------------------------------------------------------------------
-- segment_pipeline.m  Segment pool and descriptors, cycle by cycle
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  CHANNELS    : 2;
  BANKS       : 2;
  SLOTS       : 2;
  SEGMENTS    : BANKS * SLOTS;
  TIME        : 16;
  BEFORE      : 0;
  AFTER       : 1;
  LATENCY     : 1;
  OPEN_DELAY  : 2;
  AGE         : 5;
  FILL        : 3;
  WORDS       : 3;
  CLOSE_WORDS : 3;
  DECIDE      : 1;
  STREAM      : 1;

type
  channel_t   : 0..CHANNELS-1;
  bank_t      : 0..BANKS-1;
  slot_t      : 0..SLOTS-1;
  segment_t   : 0..SEGMENTS-1;
  time_t      : 0..TIME-1;
  trigger_t   : LATENCY..LATENCY+1;
  pair_t      : 0..FILL-1;
  word_t      : 0..WORDS-1;
  left_t      : 1..CLOSE_WORDS;
  wait_t      : 0..DECIDE;
  count_t     : 0..STREAM;
  ack_t       : 0..SEGMENTS;

  state_t     : enum { FREE, OPEN, CLOSED, DRAINING, DELIVERED };
  window_t    : enum { IDLE, PENDING, OPEN_WINDOW, CONTINUE, DROP };
  event_t     : enum { NONE, START, STOP };

  -- Times are kept as their distance back from the current cycle
  descriptor_t : record
    state     : state_t;
    qualified : boolean;
    age       : time_t;
    owner     : channel_t;
  end;

  ready_t : record
    valid     : boolean;
    slot      : slot_t;
  end;

  holder_t : record
    valid     : boolean;
    channel   : channel_t;
  end;

  opening_t : record
    valid     : boolean;
    slot      : slot_t;
    channel   : channel_t;
  end;

  closing_t : record
    valid     : boolean;
    segment   : segment_t;
    left      : left_t;
  end;

  channel_r : record
    window    : window_t;
    wait      : wait_t;
    segment   : segment_t;
    pair      : pair_t;
    current   : bank_t;
    closing   : array [0..1] of closing_t;
  end;

  stage_t : record
    valid     : boolean;
    time      : time_t;
  end;

  compare_t : record
    valid     : boolean;
    time      : time_t;
    match     : array [segment_t] of boolean;
  end;

  readout_r : record
    busy      : boolean;
    segment   : segment_t;
    index     : word_t;
    next      : segment_t;
  end;

  word_r : record
    segment   : segment_t;
    index     : word_t;
  end;

  receiver_r : record
    busy      : boolean;
    segment   : segment_t;
    index     : word_t;
  end;

  registers_t : record
    descriptor : array [segment_t] of descriptor_t;
    freeing    : array [segment_t] of boolean;
    free_map   : array [segment_t] of boolean;
    ready      : array [bank_t] of ready_t;
    opening    : array [bank_t] of opening_t;
    holder     : array [bank_t] of holder_t;
    channel    : array [channel_t] of channel_r;
    trigger    : stage_t;
    bounds     : stage_t;
    compare    : compare_t;
    readout    : readout_r;
    stream     : array [0..STREAM-1] of word_r;
    count      : count_t;
    receiver   : receiver_r;
  end;

var
  r : registers_t;

-- ======================================================================
-- Functions
-- ======================================================================

function bank_of(s : segment_t) : bank_t;
begin
  return s / SLOTS;
end;

function segment_of(b : bank_t; k : slot_t) : segment_t;
begin
  return b * SLOTS + k;
end;

function older(t : time_t) : time_t;
begin
  return (t + 1) % TIME;
end;

-- Segment ages stop at AGE + 1. Past AGE + 1 > BEFORE + LATENCY + 4 no
-- trigger can match a segment, and aging sees no difference.
function older_segment(t : time_t) : time_t;
begin
  return t > AGE ? t : t + 1;
end;

-- Start in [T - BEFORE, T + AFTER] mod TIME, both given as ages
function in_window(start : time_t; t : time_t) : boolean;
begin
  return (t + TIME + BEFORE - start) % TIME <= BEFORE + AFTER;
end;

function holds(h : holder_t; c : channel_t) : boolean;
begin
  return h.valid & h.channel = c;
end;

function in_opening(o : opening_t; s : segment_t) : boolean;
begin
  return o.valid & segment_of(bank_of(s), o.slot) = s;
end;

function eligible(d : descriptor_t) : boolean;
begin
  return d.state = CLOSED & d.qualified;
end;

function distance(early : segment_t; late : segment_t) : segment_t;
begin
  return (late + SEGMENTS - early) % SEGMENTS;
end;

-- The next window of a channel is announced only after the last one
-- ended. Windows that follow with a one-pair gap overflow the close queue.
function channel_event_allowed(window : window_t; e : event_t) : boolean;
begin
  switch window
    case IDLE:
      return e = NONE | e = START;
    case PENDING:
      return e = NONE;
    else
      return e != START;
  end;
end;

-- A word can reach a segment whose open is still on its way to the
-- descriptors, so the open register counts as open.
function open_for(d : descriptor_t; o : opening_t; s : segment_t; c : channel_t) : boolean;
begin
  return (d.state = OPEN & d.owner = c) | (in_opening(o, s) & o.channel = c);
end;

procedure check_write(d : descriptor_t; o : opening_t; h : holder_t; s : segment_t; c : channel_t);
begin
  if !open_for(d, o, s, c) then
    error "word for a segment that is not open for this channel";
  end;
  if !holds(h, c) then
    error "word into a bank the channel does not hold";
  end;
end;

-- The pool takes the ready segment and sends the open up to the
-- descriptors, which see it one edge later.
procedure take_ready(q : registers_t; b : bank_t; c : channel_t);
var s : segment_t;
begin
  s := segment_of(b, q.ready[b].slot);
  if q.descriptor[s].state != FREE | q.freeing[s] | in_opening(q.opening[b], s) then
    error "segment opened while its descriptor is not free";
  end;
  r.opening[b].valid := true;
  r.opening[b].slot := q.ready[b].slot;
  r.opening[b].channel := c;
  r.free_map[s] := false;
end;

procedure push_closing(var ch : channel_r; s : segment_t; left : left_t);
var i : 0..1;
begin
  if ch.closing[1].valid then
    error "close queue overflow";
  end;
  i := ch.closing[0].valid ? 1 : 0;
  ch.closing[i].valid := true;
  ch.closing[i].segment := s;
  ch.closing[i].left := left;
end;

procedure clear_segment(var d : descriptor_t);
begin
  undefine d.qualified;
  undefine d.age;
  undefine d.owner;
end;

-- ======================================================================
-- One clock cycle
-- ======================================================================

procedure cycle(e0 : event_t; e1 : event_t; late : trigger_t; rd_ready : boolean;
                ack : ack_t);
var q        : registers_t;
var event    : array [channel_t] of event_t;
var request  : array [channel_t] of boolean;
var grant    : array [channel_t] of holder_t;
var granted  : array [bank_t] of boolean;
var taken    : array [bank_t] of boolean;
var qualify  : array [segment_t] of boolean;
var b        : bank_t;
var s        : segment_t;
var found    : boolean;
var consumed : boolean;
var room     : boolean;
var last     : boolean;
var w        : word_r;
var keep     : boolean;
begin
  q := r;
  event[0] := e0;
  event[1] := e1;
  for k : bank_t do
    taken[k] := false;
    granted[k] := false;
  end;

  -- Ages move one cycle back
  for k : segment_t do
    r.freeing[k] := false;
    if !isundefined(q.descriptor[k].age) then
      r.descriptor[k].age := older_segment(q.descriptor[k].age);
    end;
  end;

  -- ====================================================================
  -- Descriptor opens from the open register
  -- ====================================================================

  for k : bank_t do
    r.opening[k].valid := false;
    undefine r.opening[k].slot;
    undefine r.opening[k].channel;
    if q.opening[k].valid then
      s := segment_of(k, q.opening[k].slot);
      if q.descriptor[s].state != FREE then
        error "open reached a descriptor that is not free";
      end;
      r.descriptor[s].state := OPEN;
      r.descriptor[s].qualified := false;
      r.descriptor[s].age := OPEN_DELAY;
      r.descriptor[s].owner := q.opening[k].channel;
    end;
  end;

  -- ====================================================================
  -- Trigger match pipeline
  -- ====================================================================

  -- Descriptor update
  for k : segment_t do
    qualify[k] := false;
    if q.compare.valid
       & (q.descriptor[k].state = OPEN | q.descriptor[k].state = CLOSED)
       & !q.descriptor[k].qualified then
      if q.compare.match[k] then
        if !in_window(q.descriptor[k].age, q.compare.time) then
          error "qualified segment starts outside the trigger window";
        end;
        if q.descriptor[k].age <= OPEN_DELAY then
          error "qualified a segment whose descriptor opened after the comparison";
        end;
        qualify[k] := true;
      elsif in_window(q.descriptor[k].age, q.compare.time) then
        error "trigger missed a segment in its window";
      end;
    end;
  end;

  -- Comparisons
  if q.bounds.valid then
    r.compare.valid := true;
    r.compare.time := older(q.bounds.time);
    for k : segment_t do
      r.compare.match[k] :=
        (q.descriptor[k].state = OPEN | q.descriptor[k].state = CLOSED)
        & !q.descriptor[k].qualified
        & in_window(q.descriptor[k].age, q.bounds.time);
    end;
  else
    r.compare.valid := false;
    undefine r.compare.time;
    undefine r.compare.match;
  end;

  -- Bounds copies
  r.bounds := q.trigger;
  if q.trigger.valid then
    r.bounds.time := older(q.trigger.time);
  end;

  -- Input register, one accept every fourth cycle at most
  if late <= LATENCY then
    r.trigger.valid := true;
    r.trigger.time := older(late);
  else
    r.trigger.valid := false;
    undefine r.trigger.time;
  end;

  -- ====================================================================
  -- Claim arbiter, fixed channel priority
  -- ====================================================================

  for c : channel_t do
    request[c] := false;
    switch q.channel[c].window
      -- A dropping window makes no claim, because a bank granted as it
      -- ends would be held with nothing to write
      case PENDING:
        request[c] := !(exists k : bank_t do holds(q.holder[k], c) end);
      case OPEN_WINDOW:
        request[c] := q.channel[c].pair = FILL-1 & event[c] = NONE
                      & !q.ready[bank_of(q.channel[c].segment)].valid;
    end;
    grant[c].valid := false;
    undefine grant[c].channel;
    if request[c] then
      found := false;
      for k : bank_t do
        if !found & !q.holder[k].valid & q.ready[k].valid & !granted[k] then
          found := true;
          granted[k] := true;
          grant[c].valid := true;
          grant[c].channel := k;
          r.holder[k].valid := true;
          r.holder[k].channel := c;
        end;
      end;
    end;
  end;

  -- ====================================================================
  -- Channels
  -- ====================================================================

  for c : channel_t do
    alias ch : r.channel[c] do

    -- Write slot, data words first
    if q.channel[c].window = OPEN_WINDOW & q.channel[c].pair = FILL-1 then
      s := q.channel[c].segment;
      check_write(q.descriptor[s], q.opening[bank_of(s)], q.holder[bank_of(s)], s, c);
    elsif q.channel[c].closing[0].valid then
      s := q.channel[c].closing[0].segment;
      check_write(q.descriptor[s], q.opening[bank_of(s)], q.holder[bank_of(s)], s, c);
      if q.channel[c].closing[0].left = 1 then
        r.descriptor[s].state := CLOSED;
        undefine r.descriptor[s].owner;
        ch.closing[0] := q.channel[c].closing[1];
        ch.closing[1].valid := false;
        undefine ch.closing[1].segment;
        undefine ch.closing[1].left;
      else
        ch.closing[0].left := q.channel[c].closing[0].left - 1;
      end;
    end;

    -- Window
    switch q.channel[c].window

      case IDLE:
        if event[c] = START then
          ch.window := PENDING;
          ch.wait := DECIDE;
        end;

      case PENDING:
        if grant[c].valid then
          ch.current := grant[c].channel;
        end;
        if q.channel[c].wait > 0 then
          ch.wait := q.channel[c].wait - 1;
        else
          undefine ch.wait;
          if !isundefined(q.channel[c].current)
             & holds(q.holder[q.channel[c].current], c)
             & q.ready[q.channel[c].current].valid then
            b := q.channel[c].current;
            s := segment_of(b, q.ready[b].slot);
            taken[b] := true;
            take_ready(q, b, c);
            ch.window := OPEN_WINDOW;
            ch.segment := s;
            ch.pair := 1;
          else
            ch.window := DROP;
          end;
        end;

      case CONTINUE:
        b := q.channel[c].current;
        if !(holds(q.holder[b], c) & q.ready[b].valid) then
          error "continuation bank has no ready segment";
        end;
        s := segment_of(b, q.ready[b].slot);
        taken[b] := true;
        take_ready(q, b, c);
        ch.window := OPEN_WINDOW;
        ch.segment := s;
        ch.pair := 1;

      case OPEN_WINDOW:
        s := q.channel[c].segment;
        if event[c] = STOP | q.channel[c].pair = FILL-1 then
          push_closing(ch, s, q.channel[c].pair = FILL-1 ? CLOSE_WORDS-1 : CLOSE_WORDS);
          undefine ch.segment;
          undefine ch.pair;
          if event[c] = NONE then
            if q.ready[bank_of(s)].valid then
              ch.window := CONTINUE;
            elsif grant[c].valid then
              ch.window := CONTINUE;
              ch.current := grant[c].channel;
            else
              ch.window := DROP;
            end;
          end;
        else
          ch.pair := q.channel[c].pair + 1;
        end;

      case DROP:
    end;

    -- Pairs opened in this cycle may also be the last of the window
    if q.channel[c].window != IDLE & q.channel[c].window != PENDING
       & event[c] = STOP then
      if ch.window = OPEN_WINDOW & q.channel[c].window != OPEN_WINDOW then
        push_closing(ch, ch.segment, CLOSE_WORDS);
        undefine ch.segment;
        undefine ch.pair;
      end;
      ch.window := IDLE;
    end;

    end;
  end;

  -- Bank release when nothing needs it any more
  for c : channel_t do
    alias ch : r.channel[c] do
    for k : bank_t do
      if holds(q.holder[k], c) then
        keep := (ch.window != IDLE & !isundefined(ch.current) & ch.current = k)
                | (ch.window = OPEN_WINDOW & bank_of(ch.segment) = k);
        for i : 0..1 do
          if ch.closing[i].valid & bank_of(ch.closing[i].segment) = k then
            keep := true;
          end;
        end;
        if !keep then
          r.holder[k].valid := false;
          undefine r.holder[k].channel;
        end;
      end;
    end;
    if !isundefined(ch.current)
       & !((holds(q.holder[ch.current], c) & r.holder[ch.current].valid)
           | (grant[c].valid & grant[c].channel = ch.current)) then
      undefine ch.current;
    end;
    end;
  end;

  -- ====================================================================
  -- Aging, qualification wins
  -- ====================================================================

  for k : segment_t do
    if qualify[k] then
      r.descriptor[k].qualified := true;
      undefine r.descriptor[k].age;
    elsif q.descriptor[k].state = CLOSED & !q.descriptor[k].qualified
          & q.descriptor[k].age > AGE then
      if (q.trigger.valid & in_window(q.descriptor[k].age, q.trigger.time))
         | (q.bounds.valid & in_window(q.descriptor[k].age, q.bounds.time))
         | (late <= LATENCY & in_window(q.descriptor[k].age, late)) then
        error "aged a segment that a trigger in flight matches";
      end;
      r.descriptor[k].state := FREE;
      clear_segment(r.descriptor[k]);
      r.freeing[k] := true;
    end;
  end;

  -- ====================================================================
  -- Readout and stream
  -- ====================================================================

  consumed := q.count > 0 & rd_ready;
  if consumed then
    w := q.stream[0];
    if q.receiver.busy then
      if !(w.segment = q.receiver.segment & w.index = q.receiver.index) then
        error "stream word out of order";
      end;
    elsif w.index != 0 then
      error "stream segment does not start at its first word";
    end;
    if w.index = WORDS-1 then
      if q.descriptor[w.segment].state = DRAINING then
        error "last word on the stream before its segment is delivered";
      end;
      r.receiver.busy := false;
      undefine r.receiver.segment;
      undefine r.receiver.index;
    else
      r.receiver.busy := true;
      r.receiver.segment := w.segment;
      r.receiver.index := w.index + 1;
    end;
    for i : 0..STREAM-1 do
      if i + 1 < STREAM then
        r.stream[i] := q.stream[i+1];
      end;
    end;
    undefine r.stream[STREAM-1];
    r.count := q.count - 1;
  end;

  room := q.count - (consumed ? 1 : 0) < STREAM;

  -- Round-robin pick from the pointer, first read in the same cycle
  if !q.readout.busy & room then
    found := false;
    for d : segment_t do
      if !found & eligible(q.descriptor[(q.readout.next + d) % SEGMENTS]) then
        found := true;
        s := (q.readout.next + d) % SEGMENTS;
      end;
    end;
    if found then
      for k : segment_t do
        if distance(q.readout.next, k) < distance(q.readout.next, s) & eligible(q.descriptor[k]) then
          error "readout skipped a segment in round-robin order";
        end;
      end;
      r.descriptor[s].state := DRAINING;
      clear_segment(r.descriptor[s]);
      r.readout.busy := true;
      r.readout.segment := s;
      r.readout.index := 1;
      r.readout.next := (s + 1) % SEGMENTS;
      r.stream[r.count].segment := s;
      r.stream[r.count].index := 0;
      r.count := r.count + 1;
    end;
  elsif q.readout.busy & room then
    s := q.readout.segment;
    r.stream[r.count].segment := s;
    r.stream[r.count].index := q.readout.index;
    r.count := r.count + 1;
    if q.readout.index = WORDS-1 then
      r.descriptor[s].state := DELIVERED;
      r.readout.busy := false;
      undefine r.readout.segment;
      undefine r.readout.index;
    else
      r.readout.index := q.readout.index + 1;
    end;
  end;

  -- ====================================================================
  -- Ack
  -- ====================================================================

  if ack < SEGMENTS then
    s := ack;
    if q.descriptor[s].state = DELIVERED then
      r.descriptor[s].state := FREE;
      r.freeing[s] := true;
    end;
  end;

  -- ====================================================================
  -- Free map, one edge after the descriptor
  -- ====================================================================

  for k : segment_t do
    if q.freeing[k] then
      if q.free_map[k] | in_opening(q.opening[bank_of(k)], k) then
        error "segment freed twice";
      end;
      r.free_map[k] := true;
    end;
  end;

  -- ====================================================================
  -- Ready segments from the free map as it was
  -- ====================================================================

  for k : bank_t do
    r.ready[k].valid := false;
    undefine r.ready[k].slot;
    if !taken[k] then
      for j : slot_t do
        if !r.ready[k].valid & q.free_map[segment_of(k, j)] then
          r.ready[k].valid := true;
          r.ready[k].slot := j;
        end;
      end;
    end;
  end;
end;

-- ======================================================================
-- Reset
-- ======================================================================

startstate "reset"
begin
  for s : segment_t do
    r.descriptor[s].state := FREE;
    clear_segment(r.descriptor[s]);
    r.freeing[s] := false;
    r.free_map[s] := true;
  end;
  for b : bank_t do
    r.ready[b].valid := true;
    r.ready[b].slot := 0;
    r.opening[b].valid := false;
    undefine r.opening[b].slot;
    undefine r.opening[b].channel;
    r.holder[b].valid := false;
    undefine r.holder[b].channel;
  end;
  for c : channel_t do
    r.channel[c].window := IDLE;
    undefine r.channel[c].wait;
    undefine r.channel[c].segment;
    undefine r.channel[c].pair;
    undefine r.channel[c].current;
    for i : 0..1 do
      r.channel[c].closing[i].valid := false;
      undefine r.channel[c].closing[i].segment;
      undefine r.channel[c].closing[i].left;
    end;
  end;
  r.trigger.valid := false;
  undefine r.trigger.time;
  r.bounds.valid := false;
  undefine r.bounds.time;
  r.compare.valid := false;
  undefine r.compare.time;
  undefine r.compare.match;
  r.readout.busy := false;
  undefine r.readout.segment;
  undefine r.readout.index;
  r.readout.next := 0;
  undefine r.stream;
  r.count := 0;
  r.receiver.busy := false;
  undefine r.receiver.segment;
  undefine r.receiver.index;
end;

-- ======================================================================
-- Inputs of one cycle
-- ======================================================================

-- late > LATENCY means no trigger accept, ack = SEGMENTS means no ack.
-- Acks of segments that are not delivered change nothing but a counter,
-- so only acks of delivered segments are offered, received or not.
ruleset e0 : event_t; e1 : event_t; late : trigger_t; rd_ready : boolean;
        ack : ack_t do
  rule "cycle"
    channel_event_allowed(r.channel[0].window, e0)
    & channel_event_allowed(r.channel[1].window, e1)
    & (late > LATENCY | (late <= LATENCY & !r.trigger.valid & !r.bounds.valid & !r.compare.valid))
    & (ack = SEGMENTS | r.descriptor[ack].state = DELIVERED)
  ==>
  begin
    cycle(e0, e1, late, rd_ready, ack);
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "open segment in a bank its writer holds"
  forall s : segment_t do
    r.descriptor[s].state = OPEN ->
      (r.holder[bank_of(s)].valid & r.holder[bank_of(s)].channel = r.descriptor[s].owner)
  end;

invariant "channel writes only into banks it holds"
  forall c : channel_t do
    (r.channel[c].window = OPEN_WINDOW -> holds(r.holder[bank_of(r.channel[c].segment)], c))
    & forall i : 0..1 do
        r.channel[c].closing[i].valid ->
          (holds(r.holder[bank_of(r.channel[c].closing[i].segment)], c)
           & open_for(r.descriptor[r.channel[c].closing[i].segment],
                      r.opening[bank_of(r.channel[c].closing[i].segment)],
                      r.channel[c].closing[i].segment, c))
      end
  end;

invariant "segment open in one channel"
  forall c : channel_t do forall d : channel_t do
    (c != d & r.channel[c].window = OPEN_WINDOW & r.channel[d].window = OPEN_WINDOW)
      -> r.channel[c].segment != r.channel[d].segment
  end end;

-- An open or a free on its way between the pool and the descriptors is
-- the only difference the two may have.
invariant "free map matches descriptors once settled"
  forall s : segment_t do
    r.free_map[s] = (r.descriptor[s].state = FREE & !r.freeing[s]
                     & !in_opening(r.opening[bank_of(s)], s))
  end;

invariant "segment in one stage at most"
  forall s : segment_t do
    !(r.freeing[s] & in_opening(r.opening[bank_of(s)], s))
    & (r.freeing[s] -> r.descriptor[s].state = FREE)
    & (in_opening(r.opening[bank_of(s)], s) -> r.descriptor[s].state = FREE)
  end;

invariant "segment on its way up in a bank its opener holds"
  forall b : bank_t do
    r.opening[b].valid -> holds(r.holder[b], r.opening[b].channel)
  end;

invariant "ready segment free"
  forall b : bank_t do
    r.ready[b].valid -> r.free_map[segment_of(b, r.ready[b].slot)]
  end;

invariant "qualified bit only on open or closed segments"
  forall s : segment_t do
    (r.descriptor[s].state = OPEN | r.descriptor[s].state = CLOSED)
      != isundefined(r.descriptor[s].qualified)
  end;

invariant "readout holds the draining segment"
  forall s : segment_t do
    (r.descriptor[s].state = DRAINING) = (r.readout.busy & r.readout.segment = s)
  end;

-- Every non-free segment has an owner that moves it on: a channel for
-- an open one, the readout for a draining one, aging, the readout or the
-- receiver for the rest. A held bank always serves its holder.
invariant "open segment written by a channel"
  forall s : segment_t do
    r.descriptor[s].state = OPEN ->
      exists c : channel_t do
        (r.channel[c].window = OPEN_WINDOW & r.channel[c].segment = s)
        | (r.channel[c].closing[0].valid & r.channel[c].closing[0].segment = s)
        | (r.channel[c].closing[1].valid & r.channel[c].closing[1].segment = s)
      end
  end;

invariant "held bank in use by its holder"
  forall b : bank_t do
    r.holder[b].valid ->
      (r.channel[r.holder[b].channel].window != IDLE
       | exists i : 0..1 do
           r.channel[r.holder[b].channel].closing[i].valid
           & bank_of(r.channel[r.holder[b].channel].closing[i].segment) = b
         end)
  end;
