-- ----------------------------------------------------------------------
-- segment_messages.m  Segment protocol as messages between units
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  CHANNELS    : 2;
  BANKS       : 2;
  SLOTS       : 2;
  SEGMENTS    : BANKS * SLOTS;
  DATA_WORDS  : 1;
  QUEUE       : 1;

type
  channel_t   : 0..CHANNELS-1;
  bank_t      : 0..BANKS-1;
  slot_t      : 0..SLOTS-1;
  segment_t   : 0..SEGMENTS-1;
  data_t      : 0..DATA_WORDS;
  queue_t     : 0..QUEUE;

  state_t     : enum { FREE, OPEN, CLOSED, DELIVERED };
  window_t    : enum { IDLE, PENDING, OPENING, OPEN_WINDOW, FILLING, DROPPING };
  request_t   : enum { CLAIM, TAKE, CONTINUE, CLOSE, RELEASE };
  reply_t     : enum { GRANT, DENY, OPENED, NO_SEGMENT };

  descriptor_t : record
    state     : state_t;
    qualified : boolean;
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

  request_r : record
    kind      : request_t;
    bank      : bank_t;
    segment   : segment_t;
  end;

  reply_r : record
    valid     : boolean;
    kind      : reply_t;
    bank      : bank_t;
    segment   : segment_t;
  end;

  closing_t : record
    valid     : boolean;
    segment   : segment_t;
  end;

  channel_r : record
    window    : window_t;
    segment   : segment_t;
    data      : data_t;
    current   : bank_t;
    held      : array [bank_t] of boolean;
    waiting   : boolean;
    closing   : array [0..1] of closing_t;
    requests  : array [0..QUEUE-1] of request_r;
    count     : queue_t;
    reply     : reply_r;
  end;

var
  descriptor : array [segment_t] of descriptor_t;
  free_map   : array [segment_t] of boolean;
  ready      : array [bank_t] of ready_t;
  holder     : array [bank_t] of holder_t;
  channel    : array [channel_t] of channel_r;
  readout_next : segment_t;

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

function distance(early : segment_t; late : segment_t) : segment_t;
begin
  return (late + SEGMENTS - early) % SEGMENTS;
end;

function holds_any(c : channel_t) : boolean;
begin
  return exists b : bank_t do holder[b].valid & holder[b].channel = c end;
end;

procedure free_segment(s : segment_t);
begin
  descriptor[s].state := FREE;
  undefine descriptor[s].qualified;
  undefine descriptor[s].owner;
  free_map[s] := true;
end;

procedure open_segment(c : channel_t; b : bank_t);
var s : segment_t;
begin
  assert ready[b].valid "open from an invalid ready segment";
  s := segment_of(b, ready[b].slot);
  assert descriptor[s].state = FREE & free_map[s] "ready segment not free";
  descriptor[s].state := OPEN;
  descriptor[s].qualified := false;
  descriptor[s].owner := c;
  free_map[s] := false;
  ready[b].valid := false;
  undefine ready[b].slot;
end;

procedure reply_bank(c : channel_t; kind : reply_t; b : bank_t);
begin
  assert !channel[c].reply.valid "second reply in flight";
  channel[c].reply.valid := true;
  channel[c].reply.kind := kind;
  channel[c].reply.bank := b;
  undefine channel[c].reply.segment;
end;

procedure reply_segment(c : channel_t; kind : reply_t; s : segment_t);
begin
  assert !channel[c].reply.valid "second reply in flight";
  channel[c].reply.valid := true;
  channel[c].reply.kind := kind;
  undefine channel[c].reply.bank;
  channel[c].reply.segment := s;
end;

procedure reply_empty(c : channel_t; kind : reply_t);
begin
  assert !channel[c].reply.valid "second reply in flight";
  channel[c].reply.valid := true;
  channel[c].reply.kind := kind;
  undefine channel[c].reply.bank;
  undefine channel[c].reply.segment;
end;

procedure send_kind(c : channel_t; kind : request_t);
var n : queue_t;
begin
  n := channel[c].count;
  assert n < QUEUE "request queue overflow";
  channel[c].requests[n].kind := kind;
  undefine channel[c].requests[n].bank;
  undefine channel[c].requests[n].segment;
  channel[c].count := n + 1;
end;

procedure send_bank(c : channel_t; kind : request_t; b : bank_t);
var n : queue_t;
begin
  n := channel[c].count;
  assert n < QUEUE "request queue overflow";
  channel[c].requests[n].kind := kind;
  channel[c].requests[n].bank := b;
  undefine channel[c].requests[n].segment;
  channel[c].count := n + 1;
end;

procedure send_close(c : channel_t; s : segment_t);
var n : queue_t;
begin
  n := channel[c].count;
  assert n < QUEUE "request queue overflow";
  channel[c].requests[n].kind := CLOSE;
  undefine channel[c].requests[n].bank;
  channel[c].requests[n].segment := s;
  channel[c].count := n + 1;
end;

-- Bank write through the crossbar, checked against the tables
procedure write_word(c : channel_t; s : segment_t);
begin
  if !(descriptor[s].state = OPEN & descriptor[s].owner = c) then
    error "word for a segment that is not open for this channel";
  end;
  if !(holder[bank_of(s)].valid & holder[bank_of(s)].channel = c) then
    error "word into a bank the channel does not hold";
  end;
end;

procedure pop(c : channel_t);
begin
  for i : 0..QUEUE-1 do
    if i + 1 < QUEUE then
      channel[c].requests[i] := channel[c].requests[i+1];
    end;
  end;
  undefine channel[c].requests[QUEUE-1];
  channel[c].count := channel[c].count - 1;
end;

-- A bank stays held while the window or a close needs it. A dropped
-- window still counts as open, so its bank is kept until it ends.
function needs_bank(c : channel_t; b : bank_t) : boolean;
begin
  if channel[c].closing[0].valid & bank_of(channel[c].closing[0].segment) = b then
    return true;
  end;
  if channel[c].closing[1].valid & bank_of(channel[c].closing[1].segment) = b then
    return true;
  end;
  switch channel[c].window
    case IDLE:
      return false;
    case OPEN_WINDOW:
      return bank_of(channel[c].segment) = b;
    else
      return channel[c].current = b;
  end;
end;

-- ======================================================================
-- Reset
-- ======================================================================

startstate "reset"
begin
  for s : segment_t do
    free_segment(s);
  end;
  for b : bank_t do
    ready[b].valid := true;
    ready[b].slot := 0;
    holder[b].valid := false;
    undefine holder[b].channel;
  end;
  for c : channel_t do
    channel[c].window := IDLE;
    undefine channel[c].segment;
    undefine channel[c].data;
    undefine channel[c].current;
    for b : bank_t do
      channel[c].held[b] := false;
    end;
    channel[c].waiting := false;
    for i : 0..1 do
      channel[c].closing[i].valid := false;
      undefine channel[c].closing[i].segment;

    end;
    undefine channel[c].requests;
    channel[c].count := 0;
    channel[c].reply.valid := false;
    undefine channel[c].reply.kind;
    undefine channel[c].reply.bank;
    undefine channel[c].reply.segment;
  end;
  readout_next := 0;
end;

-- ======================================================================
-- Aging
-- ======================================================================

-- Any closed, unqualified segment may age out at any time
ruleset s : segment_t do
  rule "age"
    descriptor[s].state = CLOSED & !descriptor[s].qualified
  ==>
  begin
    free_segment(s);
  end;
end;

-- ======================================================================
-- Ready segment refresh
-- ======================================================================

ruleset b : bank_t; k : slot_t do
  rule "refresh"
    !ready[b].valid & free_map[segment_of(b, k)]
    & forall j : slot_t do j < k -> !free_map[segment_of(b, j)] end
  ==>
  begin
    ready[b].valid := true;
    ready[b].slot := k;
  end;
end;

-- ======================================================================
-- Trigger accept
-- ======================================================================

-- A trigger may match any open or closed segment
ruleset s : segment_t do
  rule "trigger"
    (descriptor[s].state = OPEN | descriptor[s].state = CLOSED)
    & !descriptor[s].qualified
  ==>
  begin
    descriptor[s].qualified := true;
  end;
end;

-- ======================================================================
-- Channel side
-- ======================================================================

ruleset c : channel_t do

  rule "crossing"
    channel[c].window = IDLE
  ==>
  begin
    channel[c].window := PENDING;
  end;

  -- Claim repeated after every refusal while the window waits
  rule "claim"
    channel[c].window = PENDING & !channel[c].waiting
    & !(exists b : bank_t do channel[c].held[b] end)
    & channel[c].count < QUEUE
  ==>
  begin
    send_kind(c, CLAIM);
    channel[c].waiting := true;
  end;

  rule "decide"
    channel[c].window = PENDING & !channel[c].waiting
    & channel[c].count < QUEUE
  ==>
  begin
    if exists b : bank_t do channel[c].held[b] end then
      assert channel[c].held[channel[c].current] "pending window without its bank";
      send_bank(c, TAKE, channel[c].current);
      channel[c].window := OPENING;
      channel[c].waiting := true;
    else
      channel[c].window := DROPPING;
    end;
  end;

  rule "data word"
    channel[c].window = OPEN_WINDOW & channel[c].data < DATA_WORDS
  ==>
  begin
    write_word(c, channel[c].segment);
    channel[c].data := channel[c].data + 1;
  end;

  rule "window end"
    channel[c].window = OPEN_WINDOW & !channel[c].closing[1].valid
  ==>
  var i : 0..1;
  begin
    i := channel[c].closing[0].valid ? 1 : 0;
    channel[c].closing[i].valid := true;
    channel[c].closing[i].segment := channel[c].segment;
    channel[c].window := IDLE;
    undefine channel[c].segment;
    undefine channel[c].data;
  end;

  rule "dropped window end"
    channel[c].window = DROPPING
  ==>
  begin
    channel[c].window := IDLE;
  end;

  -- Fill only with an empty close queue: a segment takes 82 pairs, and
  -- the close words of the previous one are written long before.
  rule "fill"
    channel[c].window = OPEN_WINDOW & channel[c].data = DATA_WORDS
    & !channel[c].closing[0].valid & channel[c].count < QUEUE
  ==>
  begin
    channel[c].closing[0].valid := true;
    channel[c].closing[0].segment := channel[c].segment;
    send_bank(c, CONTINUE, bank_of(channel[c].segment));
    channel[c].window := FILLING;
    channel[c].waiting := true;
    undefine channel[c].segment;
    undefine channel[c].data;
  end;

  -- Flush, header word 0 and header word 1 in one step
  rule "close"
    channel[c].closing[0].valid & channel[c].count < QUEUE
  ==>
  begin
    write_word(c, channel[c].closing[0].segment);
    send_close(c, channel[c].closing[0].segment);
    channel[c].closing[0] := channel[c].closing[1];
    channel[c].closing[1].valid := false;
    undefine channel[c].closing[1].segment;
  end;

  ruleset b : bank_t do
    rule "release"
      channel[c].held[b] & !needs_bank(c, b) & channel[c].count < QUEUE
    ==>
    begin
      send_bank(c, RELEASE, b);
      channel[c].held[b] := false;
      if channel[c].current = b then
        undefine channel[c].current;
        for k : bank_t do
          if channel[c].held[k] then
            channel[c].current := k;
          end;
        end;
      end;
    end;
  end;

  -- Replies from the manager
  rule "reply"
    channel[c].reply.valid
  ==>
  begin
    switch channel[c].reply.kind
      case GRANT:
        if !(channel[c].window = PENDING & channel[c].waiting) then
          error "grant not expected";
        end;
        channel[c].held[channel[c].reply.bank] := true;
        channel[c].current := channel[c].reply.bank;
        channel[c].waiting := false;
      case DENY:
        if !(channel[c].window = PENDING & channel[c].waiting) then
          error "refusal not expected";
        end;
        channel[c].waiting := false;
      case OPENED:
        if !((channel[c].window = OPENING | channel[c].window = FILLING)
             & channel[c].waiting) then
          error "segment not expected";
        end;
        channel[c].window := OPEN_WINDOW;
        channel[c].segment := channel[c].reply.segment;
        channel[c].data := 0;
        channel[c].current := bank_of(channel[c].reply.segment);
        channel[c].held[channel[c].current] := true;
        channel[c].waiting := false;
      case NO_SEGMENT:
        if !((channel[c].window = OPENING | channel[c].window = FILLING)
             & channel[c].waiting) then
          error "refusal of a segment not expected";
        end;
        channel[c].window := DROPPING;
        channel[c].waiting := false;
    end;
    channel[c].reply.valid := false;
    undefine channel[c].reply.kind;
    undefine channel[c].reply.bank;
    undefine channel[c].reply.segment;
  end;

end;

-- ======================================================================
-- Claim arbiter and descriptors
-- ======================================================================

ruleset c : channel_t do
  rule "manager"
    channel[c].count > 0 & !channel[c].reply.valid
  ==>
  var b : bank_t;
  var s : segment_t;
  var found : boolean;
  begin
    switch channel[c].requests[0].kind

      case CLAIM:
        if holds_any(c) then
          error "claim from a channel that holds a bank";
        end;
        found := false;
        for k : bank_t do
          if !found & !holder[k].valid & ready[k].valid then
            found := true;
            b := k;
          end;
        end;
        if found then
          holder[b].valid := true;
          holder[b].channel := c;
          reply_bank(c, GRANT, b);
        else
          reply_empty(c, DENY);
        end;

      case TAKE:
        b := channel[c].requests[0].bank;
        if !(holder[b].valid & holder[b].channel = c) then
          error "take from a bank the channel does not hold";
        end;
        if ready[b].valid then
          s := segment_of(b, ready[b].slot);
          open_segment(c, b);
          reply_segment(c, OPENED, s);
        else
          reply_empty(c, NO_SEGMENT);
        end;

      case CONTINUE:
        b := channel[c].requests[0].bank;
        if !(holder[b].valid & holder[b].channel = c) then
          error "continuation from a bank the channel does not hold";
        end;
        if !ready[b].valid then
          found := false;
          for k : bank_t do
            if !found & !holder[k].valid & ready[k].valid then
              found := true;
              b := k;
            end;
          end;
          if found then
            holder[b].valid := true;
            holder[b].channel := c;
          end;
        end;
        if ready[b].valid & holder[b].valid & holder[b].channel = c then
          s := segment_of(b, ready[b].slot);
          open_segment(c, b);
          reply_segment(c, OPENED, s);
        else
          reply_empty(c, NO_SEGMENT);
        end;

      case CLOSE:
        s := channel[c].requests[0].segment;
        if !(descriptor[s].state = OPEN & descriptor[s].owner = c) then
          error "close of a segment that is not open for this channel";
        end;
        if !(holder[bank_of(s)].valid & holder[bank_of(s)].channel = c) then
          error "header into a bank the channel does not hold";
        end;
        descriptor[s].state := CLOSED;
        undefine descriptor[s].owner;

      case RELEASE:
        b := channel[c].requests[0].bank;
        if !(holder[b].valid & holder[b].channel = c) then
          error "release of a bank the channel does not hold";
        end;
        for k : slot_t do
          if descriptor[segment_of(b, k)].state = OPEN then
            error "release of a bank with an open segment";
          end;
        end;
        holder[b].valid := false;
        undefine holder[b].channel;
    end;
    pop(c);
  end;
end;

-- ======================================================================
-- Readout
-- ======================================================================

function eligible(s : segment_t) : boolean;
begin
  return descriptor[s].state = CLOSED & descriptor[s].qualified;
end;

-- Pick and read in one step, so a segment is delivered as soon as it
-- is picked
ruleset s : segment_t do
  rule "drain"
    eligible(s)
    & forall k : segment_t do
        (distance(readout_next, k) < distance(readout_next, s)) -> !eligible(k)
      end
  ==>
  begin
    descriptor[s].state := DELIVERED;
    undefine descriptor[s].qualified;
    readout_next := (s + 1) % SEGMENTS;
  end;
end;

-- ======================================================================
-- Receiver
-- ======================================================================

-- Acks in any order, wrong ones included
ruleset s : segment_t do
  rule "ack"
    true
  ==>
  begin
    if descriptor[s].state = DELIVERED then
      free_segment(s);
    end;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "bank held by one channel"
  forall b : bank_t do forall c : channel_t do
    channel[c].held[b] -> (holder[b].valid & holder[b].channel = c)
  end end;

invariant "open segment in a bank its writer holds"
  forall s : segment_t do
    descriptor[s].state = OPEN ->
      (holder[bank_of(s)].valid & holder[bank_of(s)].channel = descriptor[s].owner)
  end;

invariant "segment open in one channel"
  forall c : channel_t do forall d : channel_t do
    (c != d & channel[c].window = OPEN_WINDOW & channel[d].window = OPEN_WINDOW)
      -> channel[c].segment != channel[d].segment
  end end;

invariant "free map matches descriptors"
  forall s : segment_t do
    free_map[s] = (descriptor[s].state = FREE)
  end;

invariant "ready segment free"
  forall b : bank_t do
    ready[b].valid -> free_map[segment_of(b, ready[b].slot)]
  end;

liveness "everything can return to free"
  (forall s : segment_t do descriptor[s].state = FREE end)
  & (forall b : bank_t do !holder[b].valid end)
  & (forall c : channel_t do channel[c].window = IDLE & channel[c].count = 0 end);
