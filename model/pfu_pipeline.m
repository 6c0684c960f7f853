-- CONSTANTS

const
  -- Known-bad variant for make model-faults, 0 for the design:
  -- 1 request at the header, 2 allocator holds the head only,
  -- 3 tx starts on one link credit, 4 pool entry returned on arrival
  FAULT: 0;

  REQUEST_AT_HEADER: 1;
  HEAD_ONLY: 2;
  TX_ON_ONE_CREDIT: 3;
  SHORT_POOL_LOOP: 4;

  CLASSES: 2;
  SIZE: 3;               -- partition of each class
  BUFFER: 6;
  POOL: 4;
  LINK_SLOTS: 3;
  LONG: 3;
  TAGS: 2;
  FREE_AFTER_GRANT: 3;

-- TYPES

type
  class_t: 0..CLASSES-1;
  slot_t: 0..BUFFER-1;
  count_t: 0..SIZE;
  length_t: 1..LONG;
  beat_t: 0..LONG-1;
  tag_t: 0..TAGS-1;
  pool_t: 0..POOL;
  link_t: 0..LINK_SLOTS;
  net_t: -POOL..LINK_SLOTS;
  send_t: enum { QUIET, NEXT, SHORT_0, LONG_0, SHORT_1 };

  beat_rec: record        -- data carried by a beat
    tag: tag_t;
    beat: beat_t;
    length: length_t;
  end;

  bus_rec: record         -- beat with its class, between stages
    valid: boolean;
    class: class_t;
    data: beat_rec;
  end;

  request_rec: record     -- head or next message in the allocator
    valid: boolean;
    length: length_t;
    tag: tag_t;
  end;

  pool_queue: record
    count: pool_t;
    beat: array[0..POOL-1] of beat_rec;
  end;

  unit_rec: record
    -- SENDER
    sender_credits: array[class_t] of count_t;
    sender_open: boolean;
    sender_class: class_t;
    sender_length: length_t;
    sender_beat: beat_t;
    sender_tag: array[class_t] of tag_t;

    -- RX REGISTER AND PARSER
    rx: bus_rec;
    rx_open: boolean;                     -- message open on the rx pins
    rx_class: class_t;
    rx_start: slot_t;
    rx_count: count_t;                    -- beats captured so far
    crd: array[class_t] of boolean;       -- P_rx_crd register

    -- BUFFER AND ROUTE ARRAY
    slot: array[slot_t] of beat_rec;
    route: array[slot_t] of length_t;
    head: array[class_t] of slot_t;
    tail: array[class_t] of slot_t;
    outstanding: array[class_t] of count_t;
    occupied: array[class_t] of count_t;
    table_valid: boolean;                 -- header between E2 and E3
    table_class: class_t;
    table_slot: slot_t;
    unloaded: array[class_t] of count_t;  -- complete, not yet in the allocator
    request_slot: array[class_t] of slot_t;

    -- ALLOCATOR
    head_request: array[class_t] of request_rec;
    next_request: array[class_t] of request_rec;
    class_pointer: class_t;
    pool_free: pool_t;
    net: array[class_t] of net_t;
    read_class: class_t;
    read_left: 0..LONG;

    -- CROSSBAR AND EGRESS
    read_data: bus_rec;                   -- macro output
    crossbar: bus_rec;                    -- crossbar input register
    pool: array[class_t] of pool_queue;
    pool_return: boolean;
    tx: bus_rec;
    tx_left: 0..LONG-1;                   -- beats to follow the one on tx
    tx_from_pool: boolean;
    tx_pointer: class_t;
    link_capture: array[class_t] of boolean;
    link_credits: array[class_t] of link_t;

    -- LINK CONTROLLER
    link_free: array[class_t] of link_t;
    link_expect_tag: array[class_t] of tag_t;
    link_open: boolean;
    link_class: class_t;
    link_next_beat: beat_t;

    -- OBSERVER
    follow: boolean;                      -- one-beat grant, one-beat behind
    follow_class: class_t;
  end;

-- STATE

var
  u: unit_rec;

-- HELPERS

function base(c: class_t): slot_t;
begin
  return c * SIZE;
end;

function advance(c: class_t; s: slot_t): slot_t;
begin
  return (s + 1 = base(c) + SIZE) ? base(c) : s + 1;
end;

function pool_rule(var o: unit_rec; c: class_t; l: length_t): boolean;
begin
  return o.pool_free >= l
         & (o.net[c] >= l | o.pool_free - l >= FREE_AFTER_GRANT);
end;

function eligible(var o: unit_rec; c: class_t): boolean;
begin
  return o.head_request[c].valid & o.read_left <= 1
         & pool_rule(o, c, o.head_request[c].length);
end;

-- Length of the oldest complete message of class c not yet granted.
function oldest_length(var o: unit_rec; c: class_t): length_t;
begin
  if o.head_request[c].valid then
    return o.head_request[c].length;
  end;
  if o.next_request[c].valid then
    return o.next_request[c].length;
  end;
  return o.route[o.request_slot[c]];
end;

function waiting(var o: unit_rec; c: class_t): 0..SIZE+2;
begin
  return (o.head_request[c].valid ? 1 : 0) + (o.next_request[c].valid ? 1 : 0)
         + o.unloaded[c];
end;

procedure pop(c: class_t);
begin
  for k := 0 to POOL-2 do
    u.pool[c].beat[k] := u.pool[c].beat[k+1];
  end;
  undefine u.pool[c].beat[POOL-1];
  u.pool[c].count := u.pool[c].count - 1;
end;

function send_class(send: send_t): class_t;
begin
  return (send = SHORT_1) ? 1 : 0;
end;

function send_length(send: send_t): length_t;
begin
  return (send = LONG_0) ? LONG : 1;
end;

function needed(l: length_t): length_t;
begin
  return (FAULT = TX_ON_ONE_CREDIT) ? 1 : l;
end;

-- CLOCK

-- One rule is one clk edge. Its choices are what the pins carried in the
-- cycle before it: the sender's beat, and whether the link controller
-- returned a class 0 credit. Class 1 link credits come back as soon as the
-- link controller has room, to keep the state space small.
ruleset send: send_t; credit: boolean do
rule "clock edge"
  (u.sender_open & (send = QUIET | send = NEXT))
  | (!u.sender_open & send != NEXT
     & (send = QUIET | u.sender_credits[send_class(send)] >= send_length(send)))
==>
var o: unit_rec;
    c: class_t;
    l: length_t;
    pins: bus_rec;
    drop: boolean;
    granted: boolean;
    grant_class: class_t;
    taken: boolean;
    r: slot_t;
begin
  o := u;

  -- RX PINS
  undefine pins;
  pins.valid := false;
  if o.sender_open & send = NEXT then
    pins.valid := true;
    pins.class := o.sender_class;
    pins.data.tag := o.sender_tag[o.sender_class];
    pins.data.beat := o.sender_beat + 1;
    pins.data.length := o.sender_length;
  elsif !o.sender_open & send != QUIET then
    pins.valid := true;
    pins.class := send_class(send);
    pins.data.tag := o.sender_tag[pins.class];
    pins.data.beat := 0;
    pins.data.length := send_length(send);
  end;
  drop := o.rx_open & !pins.valid;

  -- SENDER
  for c2: class_t do
    if o.crd[c2] then
      u.sender_credits[c2] := u.sender_credits[c2] + 1;
    end;
  end;
  undefine u.sender_class;
  undefine u.sender_length;
  undefine u.sender_beat;
  u.sender_open := false;
  if pins.valid then
    c := pins.class;
    u.sender_credits[c] := u.sender_credits[c] - 1;
    if pins.data.beat = pins.data.length - 1 then
      u.sender_tag[c] := (pins.data.tag + 1) % TAGS;
    else
      u.sender_open := true;
      u.sender_class := c;
      u.sender_length := pins.data.length;
      u.sender_beat := pins.data.beat;
    end;
  end;

  -- LINK CONTROLLER
  if o.tx.valid then
    c := o.tx.class;
    if o.link_open then
      assert "tx message contiguous"
             c = o.link_class & o.tx.data.beat = o.link_next_beat;
    else
      assert "tx message starts with its header" o.tx.data.beat = 0;
      assert "order within class" o.tx.data.tag = o.link_expect_tag[c];
    end;
    u.link_free[c] := u.link_free[c] + 1;
    undefine u.link_class;
    undefine u.link_next_beat;
    u.link_open := false;
    if o.tx.data.beat = o.tx.data.length - 1 then
      u.link_expect_tag[c] := (o.tx.data.tag + 1) % TAGS;
    else
      u.link_open := true;
      u.link_class := c;
      u.link_next_beat := o.tx.data.beat + 1;
    end;
  else
    assert "tx message contiguous" !o.link_open;
  end;

  -- LINK CREDIT CAPTURE
  for c2: class_t do
    u.link_capture[c2] := (c2 = 1 | credit) & o.link_free[c2] > 0;
    if u.link_capture[c2] then
      u.link_free[c2] := u.link_free[c2] - 1;
    end;
    if o.link_capture[c2] then
      u.link_credits[c2] := u.link_credits[c2] + 1;
      u.net[c2] := u.net[c2] + 1;
    end;
  end;

  -- POOL CREDIT RETURN
  if o.pool_return then
    u.pool_free := u.pool_free + 1;
  end;

  -- BUFFER READ
  undefine u.read_data;
  u.read_data.valid := false;
  if o.read_left > 0 then
    c := o.read_class;
    assert "slot read before it was written" !isundefined(o.slot[o.head[c]].tag);
    u.read_data.valid := true;
    u.read_data.class := c;
    u.read_data.data := o.slot[o.head[c]];
    undefine u.slot[o.head[c]];
    undefine u.route[o.head[c]];
    u.head[c] := advance(c, o.head[c]);
    u.occupied[c] := u.occupied[c] - 1;
    u.read_left := o.read_left - 1;
    if u.read_left = 0 then
      undefine u.read_class;
    end;
  end;

  -- ALLOCATOR GRANT
  granted := false;
  c := o.class_pointer;
  for k: class_t do
    if !granted & eligible(o, c) then
      granted := true;
      grant_class := c;
    end;
    c := (c + 1) % CLASSES;
  end;

  if o.follow then
    if !(exists c2: class_t do c2 != o.follow_class & eligible(o, c2) end)
       & o.pool_free >= 1 & o.net[o.follow_class] >= 1 then
      assert "one-beat messages granted back to back"
             granted & grant_class = o.follow_class;
    end;
  end;
  u.follow := false;
  undefine u.follow_class;

  if granted then
    l := o.head_request[grant_class].length;
    r := u.head[grant_class];
    assert "granted message at the buffer head"
           !isundefined(u.slot[r].tag)
           & u.slot[r].tag = o.head_request[grant_class].tag
           & u.slot[r].beat = 0;
    u.pool_free := u.pool_free - l;
    u.net[grant_class] := u.net[grant_class] - l;
    u.read_class := grant_class;
    u.read_left := l;
    u.class_pointer := (grant_class + 1) % CLASSES;
  end;

  -- EGRESS
  undefine u.tx;
  undefine u.tx_left;
  undefine u.tx_from_pool;
  u.tx.valid := false;
  taken := false;
  if o.tx.valid & o.tx_left > 0 then
    c := o.tx.class;
    u.tx.valid := true;
    u.tx.class := c;
    u.tx_left := o.tx_left - 1;
    u.tx_from_pool := o.tx_from_pool;
    if o.tx_from_pool then
      assert "pool beat present" o.pool[c].count > 0;
      u.tx.data := o.pool[c].beat[0];
      pop(c);
    else
      assert "bypass beat follows" o.crossbar.valid & o.crossbar.class = c;
      u.tx.data := o.crossbar.data;
      taken := true;
    end;
  else
    -- a message in the pool goes first, once all its beats are there
    c := o.tx_pointer;
    for k: class_t do
      if !u.tx.valid & o.pool[c].count > 0 then
        l := o.pool[c].beat[0].length;
        if o.pool[c].count >= l & o.link_credits[c] >= needed(l) then
          u.tx.valid := true;
          u.tx.class := c;
          u.tx.data := o.pool[c].beat[0];
          u.tx_left := l - 1;
          u.tx_from_pool := true;
          u.tx_pointer := (c + 1) % CLASSES;
          pop(c);
        end;
      end;
      c := (c + 1) % CLASSES;
    end;

    if !u.tx.valid & o.crossbar.valid then
      c := o.crossbar.class;
      l := o.crossbar.data.length;
      if o.crossbar.data.beat = 0 & o.link_credits[c] >= needed(l)
         & o.pool[c].count = 0 then
        u.tx := o.crossbar;
        u.tx_left := l - 1;
        u.tx_from_pool := false;
        taken := true;
      end;
    end;
  end;

  u.pool_return := (FAULT = SHORT_POOL_LOOP) ? o.crossbar.valid : u.tx.valid;
  if u.tx.valid then
    assert "tx beat without link credit" u.link_credits[u.tx.class] > 0;
    u.link_credits[u.tx.class] := u.link_credits[u.tx.class] - 1;
  else
    undefine u.tx_left;
    undefine u.tx_from_pool;
  end;

  if o.crossbar.valid & !taken then
    c := o.crossbar.class;
    assert "pool over-allocated" u.pool[0].count + u.pool[1].count < POOL;
    u.pool[c].beat[u.pool[c].count] := o.crossbar.data;
    u.pool[c].count := u.pool[c].count + 1;
  end;

  -- CROSSBAR INPUT REGISTER
  u.crossbar := o.read_data;

  -- ROUTE ARRAY
  -- A header dropped in the cycle of its table read never reaches the route
  -- array, but the faulty variant has already offered it.
  u.table_valid := false;
  undefine u.table_class;
  undefine u.table_slot;
  if o.table_valid then
    c := o.table_class;
    if !(drop & o.rx_start = o.table_slot) then
      u.route[o.table_slot] := o.slot[o.table_slot].length;
      if o.slot[o.table_slot].length = 1 then
        u.unloaded[c] := u.unloaded[c] + 1;
      end;
    end;
    if FAULT = REQUEST_AT_HEADER & o.slot[o.table_slot].length > 1 then
      u.unloaded[c] := u.unloaded[c] + 1;
    end;
  end;

  -- BUFFER WRITE AND FRAMING
  if drop then
    -- valid fell inside a message, so all of it is dropped
    c := o.rx_class;
    r := o.rx_start;
    for k := 1 to LONG do
      if k < o.rx_count then
        undefine u.slot[r];
        undefine u.route[r];
        r := advance(c, r);
      end;
    end;
    u.tail[c] := o.rx_start;
    u.occupied[c] := u.occupied[c] - o.rx_count;
  elsif o.rx.valid then
    c := o.rx.class;
    assert "slot overwritten" isundefined(o.slot[o.tail[c]].tag);
    u.slot[o.tail[c]] := o.rx.data;
    u.tail[c] := advance(c, o.tail[c]);
    if o.rx.data.beat = 0 then
      u.table_valid := true;
      u.table_class := c;
      u.table_slot := o.tail[c];
    elsif o.rx.data.beat = o.rx.data.length - 1 & FAULT != REQUEST_AT_HEADER then
      u.unloaded[c] := u.unloaded[c] + 1;
    end;
  end;

  -- ALLOCATOR REGISTERS
  if granted then
    u.head_request[grant_class] := o.next_request[grant_class];
    undefine u.next_request[grant_class];
    u.next_request[grant_class].valid := false;
  end;

  -- Without the next register the slice sees the grant one cycle late.
  for c2: class_t do
    if u.unloaded[c2] > 0 & !(FAULT = HEAD_ONLY & granted & grant_class = c2)
       & (!u.head_request[c2].valid
          | (!u.next_request[c2].valid & FAULT != HEAD_ONLY)) then
      r := u.request_slot[c2];
      assert "request for a message in the buffer" !isundefined(u.route[r]);
      l := u.route[r];
      if !u.head_request[c2].valid then
        u.head_request[c2].valid := true;
        u.head_request[c2].length := l;
        u.head_request[c2].tag := u.slot[r].tag;
      else
        u.next_request[c2].valid := true;
        u.next_request[c2].length := l;
        u.next_request[c2].tag := u.slot[r].tag;
      end;
      for k := 1 to LONG do
        if k <= l then
          r := advance(c2, r);
        end;
      end;
      u.request_slot[c2] := r;
      u.unloaded[c2] := u.unloaded[c2] - 1;
    end;
  end;

  if granted & o.head_request[grant_class].length = 1 then
    if waiting(u, grant_class) > 0 then
      if oldest_length(u, grant_class) = 1 then
        u.follow := true;
        u.follow_class := grant_class;
      end;
    end;
  end;

  -- RX REGISTER AND PARSER
  u.rx := pins;
  if drop then
    u.rx_open := false;
    undefine u.rx_class;
    undefine u.rx_start;
    undefine u.rx_count;
  end;
  if pins.valid then
    c := pins.class;
    assert "beat without credit" u.outstanding[c] > 0;
    u.outstanding[c] := u.outstanding[c] - 1;
    u.occupied[c] := u.occupied[c] + 1;
    if pins.data.beat = 0 then
      u.rx_class := c;
      u.rx_start := u.tail[c];
      u.rx_count := 1;
    else
      u.rx_count := o.rx_count + 1;
    end;
    u.rx_open := pins.data.beat < pins.data.length - 1;
    if !u.rx_open then
      undefine u.rx_class;
      undefine u.rx_start;
      undefine u.rx_count;
    end;
  end;

  -- CREDIT RETURN
  for c2: class_t do
    u.crd[c2] := SIZE - u.outstanding[c2] - u.occupied[c2] > 0;
    if u.crd[c2] then
      u.outstanding[c2] := u.outstanding[c2] + 1;
    end;
  end;
end;
end;

-- RESET

startstate
begin
  undefine u;
  u.sender_open := false;
  u.rx.valid := false;
  u.rx_open := false;
  u.table_valid := false;
  u.class_pointer := 0;
  u.pool_free := POOL;
  u.read_left := 0;
  u.read_data.valid := false;
  u.crossbar.valid := false;
  u.pool_return := false;
  u.tx.valid := false;
  u.tx_pointer := 0;
  u.link_open := false;
  u.follow := false;
  for c: class_t do
    u.sender_credits[c] := 0;
    u.sender_tag[c] := 0;
    u.crd[c] := false;
    u.head[c] := base(c);
    u.tail[c] := base(c);
    u.outstanding[c] := 0;
    u.occupied[c] := 0;
    u.unloaded[c] := 0;
    u.request_slot[c] := base(c);
    u.head_request[c].valid := false;
    u.next_request[c].valid := false;
    u.net[c] := 0;
    u.pool[c].count := 0;
    u.link_capture[c] := false;
    u.link_credits[c] := 0;
    u.link_free[c] := LINK_SLOTS;
    u.link_expect_tag[c] := 0;
  end;
end;

-- PROPERTIES

function written(c: class_t): count_t;
var n: count_t;
begin
  n := 0;
  for k := 0 to SIZE-1 do
    if !isundefined(u.slot[base(c) + k].tag) then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(c: class_t): 0..POOL;
var n: 0..POOL;
begin
  n := u.pool[c].count;
  if u.read_left > 0 & u.read_class = c then
    n := n + u.read_left;
  end;
  if u.read_data.valid & u.read_data.class = c then
    n := n + 1;
  end;
  if u.crossbar.valid & u.crossbar.class = c then
    n := n + 1;
  end;
  return n;
end;

invariant "credits conserved"
  forall c: class_t do
    u.sender_credits[c] + (u.crd[c] ? 1 : 0) = u.outstanding[c]
  end;

invariant "outstanding and occupied within the partition"
  forall c: class_t do
    u.outstanding[c] + u.occupied[c] <= SIZE
  end;

invariant "occupied counts the written slots"
  forall c: class_t do
    u.occupied[c] = written(c) + ((u.rx.valid & u.rx.class = c) ? 1 : 0)
  end;

invariant "pool entries accounted"
  u.pool_free + in_flight(0) + in_flight(1) + (u.pool_return ? 1 : 0) = POOL;

invariant "allocator link credits net of granted beats"
  forall c: class_t do
    u.net[c] = u.link_credits[c] - in_flight(c)
  end;

invariant "link credits accounted"
  forall c: class_t do
    u.link_free[c] + (u.link_capture[c] ? 1 : 0) + u.link_credits[c]
      + ((u.tx.valid & u.tx.class = c) ? 1 : 0) = LINK_SLOTS
  end;

cover "one-beat messages granted back to back" u.follow;

cover "message waits in the pool for link credits"
  exists c: class_t do
    u.pool[c].count > 0 & u.link_credits[c] < u.pool[c].beat[0].length
  end;

cover "long message dropped after two beats"
  u.rx_open & u.rx_count = 2;
