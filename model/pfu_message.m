-- CONSTANTS

const
  -- Known-bad variant for make model-faults, 0 for the design:
  -- 1 enable forgets outstanding, 2 partition write ignores outstanding,
  -- 3 enable acts mid-message, 4 per-class pool cap, 5 no reservation,
  -- 6 one reservation per egress, 7 no three-free rule
  FAULT: 0;

  FORGET_ON_ENABLE: 1;
  PARTITION_UNCHECKED: 2;
  ENABLE_MID_MESSAGE: 3;
  CLASS_CAP: 4;
  NO_RESERVATION: 5;
  ONE_RESERVATION: 6;
  NO_THREE_FREE: 7;

  -- RUN picks the configuration: in the ingress run input 0 is the managed
  -- port and input 1 is idle, in the egress run both inputs send whole
  -- messages and one class can lose its link credits.
  RUN: 0;

  INGRESS_RUN: 0;
  EGRESS_RUN: 1;

  INPUTS: 2;
  CLASSES: 2;
  BUFFER: 7;
  SIZE: 3;               -- partition size after reset
  POOL: 4;
  LINK_SLOTS: 3;
  LONG: 3;
  TAGS: 2;
  WAIT_LIMIT: 5;
  STARVED: 0;            -- class whose link credits can stop
  FREE_AFTER_GRANT: 3;

-- TYPES

type
  input_t: 0..INPUTS-1;
  class_t: 0..CLASSES-1;
  slot_t: 0..BUFFER-1;
  count_t: 0..BUFFER;
  length_t: 1..LONG;
  beat_t: 0..LONG-1;
  tag_t: 0..TAGS-1;
  pool_t: 0..POOL;
  link_t: 0..LINK_SLOTS;
  net_t: -POOL..LINK_SLOTS;
  wait_t: 0..WAIT_LIMIT;

  beat_rec: record
    tag: tag_t;
    beat: beat_t;
    length: length_t;
  end;

  queue_rec: record
    base: slot_t;
    size: count_t;
    head: slot_t;
    tail: slot_t;
    outstanding: count_t;
    occupied: count_t;
    ready: count_t;        -- complete messages from the head
    next_tag: tag_t;
  end;

  rx_rec: record
    open: boolean;
    class: class_t;
    length: length_t;
    received: 0..LONG;
    stored: 0..LONG;
    drop: boolean;
  end;

  port_rec: record
    enable_req: boolean;   -- PORT_ENABLE bit
    enabled: boolean;      -- enable in effect
    queue: array[class_t] of queue_rec;
    slot: array[slot_t] of beat_rec;
    rx: rx_rec;
    credits: array[class_t] of count_t;   -- held by the sender
    wire: array[class_t] of count_t;      -- P_rx_crd on the way
  end;

  granted_rec: record
    input: input_t;
    tag: tag_t;
    length: length_t;
  end;

  granted_queue: record
    count: pool_t;
    entry: array[0..POOL-1] of granted_rec;
  end;

  egress_rec: record
    queue: array[class_t] of granted_queue;   -- crossbar and pool, per class
    pending: array[class_t] of pool_t;        -- granted and not yet sent
    pool_free: pool_t;                        -- pool credits at the allocator
    link_credits: array[class_t] of link_t;
    withheld: boolean;
    expect: array[class_t] of tag_t;
    reserved: array[class_t] of boolean;
    reserved_input: array[class_t] of input_t;
    hold: boolean;
    hold_class: class_t;
    hold_pointer: class_t;
    input_pointer: input_t;
  end;

-- STATE

var
  port: port_rec;                                   -- input 0, ingress run
  traffic: array[input_t] of array[class_t] of 0..SIZE;  -- egress run
  egress: egress_rec;
  class_pointer: array[input_t] of class_t;
  wait: array[input_t] of array[class_t] of wait_t;

-- MANAGED PORT

function free(c: class_t): count_t;
begin
  return port.queue[c].size - port.queue[c].outstanding - port.queue[c].occupied;
end;

function advance(c: class_t; s: slot_t): slot_t;
begin
  if s + 1 = port.queue[c].base + port.queue[c].size then
    return port.queue[c].base;
  end;
  return s + 1;
end;

function retreat(c: class_t; s: slot_t): slot_t;
begin
  if s = port.queue[c].base then
    return port.queue[c].base + port.queue[c].size - 1;
  end;
  return s - 1;
end;

function written(c: class_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if !isundefined(port.slot[s].tag) then
      if s >= port.queue[c].base
         & s < port.queue[c].base + port.queue[c].size then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure close_message();
begin
  undefine port.rx;
  port.rx.open := false;
  port.enabled := port.enable_req;
end;

procedure receive_beat();
var c: class_t;
begin
  c := port.rx.class;
  alias q: port.queue[c] do
    assert "beat without credit" q.outstanding > 0;
    q.outstanding := q.outstanding - 1;
    port.credits[c] := port.credits[c] - 1;

    if FAULT = ENABLE_MID_MESSAGE & !port.enabled then
      port.rx.drop := true;
    end;

    if !port.rx.drop then
      assert "slot overwritten" isundefined(port.slot[q.tail].tag);
      port.slot[q.tail].tag := q.next_tag;
      port.slot[q.tail].beat := port.rx.received;
      port.slot[q.tail].length := port.rx.length;
      q.tail := advance(c, q.tail);
      q.occupied := q.occupied + 1;
      port.rx.stored := port.rx.stored + 1;
    end;
    port.rx.received := port.rx.received + 1;

    if port.rx.received = port.rx.length then
      if !port.rx.drop then
        q.ready := q.ready + 1;
        q.next_tag := (q.next_tag + 1) % TAGS;
      end;
      close_message();
    end;
  end;
end;

-- A message cut short is dropped whole: the tail steps back over its beats.
procedure drop_message();
var c: class_t;
begin
  c := port.rx.class;
  alias q: port.queue[c] do
    while port.rx.stored > 0 do
      q.tail := retreat(c, q.tail);
      assert "dropped beat" port.slot[q.tail].beat = port.rx.stored - 1;
      undefine port.slot[q.tail];
      q.occupied := q.occupied - 1;
      port.rx.stored := port.rx.stored - 1;
    end;
  end;
  close_message();
end;

-- HEADS SEEN BY THE ALLOCATOR

-- In the egress run each class has a long source on one input and a
-- one-beat source on the other.
function traffic_length(p: input_t; c: class_t): length_t;
begin
  return ((c = 0) = (p = 1)) ? LONG : 1;
end;

function managed(p: input_t): boolean;
begin
  return RUN = INGRESS_RUN & p = 0;
end;

function ready(p: input_t; c: class_t): boolean;
begin
  if managed(p) then
    return port.queue[c].ready > 0;
  end;
  return traffic[p][c] > 0;
end;

function head_length(p: input_t; c: class_t): length_t;
begin
  if managed(p) then
    return port.slot[port.queue[c].head].length;
  end;
  return traffic_length(p, c);
end;

-- EGRESS ACCOUNTING

function net(c: class_t): net_t;
begin
  return egress.link_credits[c] - egress.pending[c];
end;

function pool_rule(c: class_t; l: length_t): boolean;
begin
  if egress.pool_free < l then
    return false;
  end;
  if FAULT = CLASS_CAP then
    return egress.pending[c] + l <= POOL - 2;
  end;
  if FAULT = NO_THREE_FREE then
    return true;
  end;
  return net(c) >= l | egress.pool_free - l >= FREE_AFTER_GRANT;
end;

function eligible(p: input_t; c: class_t): boolean;
begin
  if !ready(p, c) then
    return false;
  end;
  if egress.hold & !(egress.hold_class = c & egress.reserved_input[c] = p) then
    return false;
  end;
  if egress.reserved[c] & egress.reserved_input[c] != p then
    return false;
  end;
  return pool_rule(c, head_length(p, c));
end;

function refused_long(p: input_t; c: class_t): boolean;
begin
  if !ready(p, c) then
    return false;
  end;
  return head_length(p, c) > 1 & !pool_rule(c, head_length(p, c));
end;

function any_reserved(): boolean;
begin
  return exists c: class_t do egress.reserved[c] end;
end;

-- ALLOCATOR

procedure take_reservations();
var p: input_t;
    c: class_t;
begin
  if FAULT != NO_RESERVATION then
    for r: class_t do
      if !egress.reserved[r] & !(FAULT = ONE_RESERVATION & any_reserved()) then
        p := egress.input_pointer;
        for k: input_t do
          if !egress.reserved[r] & refused_long(p, r) then
            egress.reserved[r] := true;
            egress.reserved_input[r] := p;
          end;
          p := (p + 1) % INPUTS;
        end;
      end;
    end;
  end;

  -- The hold goes round the classes, or one class that keeps reserving
  -- would keep the egress from a long message of the other.
  c := egress.hold_pointer;
  for k: class_t do
    if !egress.hold & egress.reserved[c] then
      if net(c) >= head_length(egress.reserved_input[c], c) then
        egress.hold := true;
        egress.hold_class := c;
        egress.hold_pointer := (c + 1) % CLASSES;
      end;
    end;
    c := (c + 1) % CLASSES;
  end;
end;

-- A grant counts against every other waiting long head that could have used
-- it: one of its own class, or one of another class that holds its link
-- credits and is not behind a reservation of its own class.
procedure count_waits(winner_input: input_t; winner_class: class_t);
begin
  for p: input_t do
    for c: class_t do
      if !ready(p, c) | (p = winner_input & c = winner_class) then
        wait[p][c] := 0;
      elsif head_length(p, c) > 1 then
        if c = winner_class
           | (net(c) >= head_length(p, c)
              & !(egress.reserved[c] & egress.reserved_input[c] != p)) then
          assert "message starved at the egress" wait[p][c] < WAIT_LIMIT;
          wait[p][c] := wait[p][c] + 1;
        end;
      end;
    end;
  end;
end;

procedure grant(p: input_t; c: class_t);
var l: length_t;
    t: tag_t;
    n: pool_t;
begin
  count_waits(p, c);
  l := head_length(p, c);

  if managed(p) then
    alias q: port.queue[c] do
      t := port.slot[q.head].tag;
      for k := 0 to LONG-1 do
        if k < l then
          assert "buffer data"
                 port.slot[q.head].tag = t & port.slot[q.head].beat = k
                 & port.slot[q.head].length = l;
          undefine port.slot[q.head];
          q.head := advance(c, q.head);
        end;
      end;
      q.occupied := q.occupied - l;
      q.ready := q.ready - 1;
    end;
  else
    t := 0;
    traffic[p][c] := traffic[p][c] - 1;
  end;

  n := egress.queue[c].count;
  assert "pool over-allocated" n < POOL & egress.pool_free >= l;
  egress.queue[c].entry[n].input := p;
  egress.queue[c].entry[n].tag := t;
  egress.queue[c].entry[n].length := l;
  egress.queue[c].count := n + 1;
  egress.pending[c] := egress.pending[c] + l;
  egress.pool_free := egress.pool_free - l;

  if egress.reserved[c] & egress.reserved_input[c] = p then
    egress.reserved[c] := false;
    undefine egress.reserved_input[c];
    if egress.hold & egress.hold_class = c then
      egress.hold := false;
      undefine egress.hold_class;
    end;
  end;

  class_pointer[p] := (c + 1) % CLASSES;
  egress.input_pointer := (p + 1) % INPUTS;
end;

rule "allocate"
  exists p: input_t do exists c: class_t do eligible(p, c) end end
==>
var p: input_t;
    c: class_t;
    done: boolean;
begin
  take_reservations();

  done := false;
  p := egress.input_pointer;
  for j: input_t do
    c := class_pointer[p];
    for k: class_t do
      if !done & eligible(p, c) then
        grant(p, c);
        done := true;
      end;
      c := (c + 1) % CLASSES;
    end;
    p := (p + 1) % INPUTS;
  end;
end;

-- MANAGED PORT TRAFFIC

-- Class 0 is sent in one-beat messages and class 1 in both lengths. A
-- header with an invalid route is dropped the same way as one that arrives
-- at a disabled port, so only the second is modelled.
ruleset c: class_t; long: boolean do
  rule "send header"
    RUN = INGRESS_RUN
    & !port.rx.open
    & (c = 1 | !long)
    & port.credits[c] >= (long ? LONG : 1)
  ==>
  begin
    port.rx.open := true;
    port.rx.class := c;
    port.rx.length := long ? LONG : 1;
    port.rx.received := 0;
    port.rx.stored := 0;
    port.rx.drop := !port.enabled;
    receive_beat();
  end;
end;

rule "send beat"
  RUN = INGRESS_RUN & port.rx.open
==>
begin
  receive_beat();
end;

rule "end message early"
  RUN = INGRESS_RUN & port.rx.open
==>
begin
  drop_message();
end;

ruleset c: class_t do
  rule "return credit"
    RUN = INGRESS_RUN & port.enabled & free(c) > 0
  ==>
  begin
    port.queue[c].outstanding := port.queue[c].outstanding + 1;
    port.wire[c] := port.wire[c] + 1;
  end;

  rule "credit reaches sender"
    port.wire[c] > 0
  ==>
  begin
    port.wire[c] := port.wire[c] - 1;
    port.credits[c] := port.credits[c] + 1;
  end;
end;

-- TRAFFIC INPUTS

-- Whole messages whose credits come back as their beats leave, so the
-- sender needs no state of its own.
ruleset p: input_t; c: class_t do
  rule "traffic message"
    RUN = EGRESS_RUN
    & (traffic[p][c] + 1) * traffic_length(p, c) <= SIZE
  ==>
  begin
    traffic[p][c] := traffic[p][c] + 1;
  end;
end;

-- SOFTWARE

rule "write PORT_ENABLE"
  RUN = INGRESS_RUN
==>
begin
  port.enable_req := !port.enable_req;
  if !port.rx.open | FAULT = ENABLE_MID_MESSAGE then
    if FAULT = FORGET_ON_ENABLE & port.enable_req & !port.enabled then
      for c: class_t do
        port.queue[c].outstanding := 0;
      end;
    end;
    port.enabled := port.enable_req;
  end;
end;

ruleset size: SIZE..SIZE+1 do
  rule "write PART class 0"
    RUN = INGRESS_RUN
    & !port.enabled
    & !port.rx.open
    & forall c: class_t do port.queue[c].occupied = 0 end
    & port.queue[0].size != size
    & (size >= port.queue[0].outstanding | FAULT = PARTITION_UNCHECKED)
  ==>
  begin
    alias q: port.queue[0] do
      q.size := size;
      q.head := q.base;
      q.tail := q.base;
    end;
  end;
end;

-- EGRESS AND LINK CONTROLLER

-- In the ingress run the link gives its credits back at once.
ruleset c: class_t do
  rule "send on tx"
    egress.queue[c].count > 0
    & egress.link_credits[c] >= egress.queue[c].entry[0].length
  ==>
  var l: length_t;
  begin
    alias g: egress.queue[c] do
      l := g.entry[0].length;
      if managed(g.entry[0].input) then
        assert "order within class" g.entry[0].tag = egress.expect[c];
        egress.expect[c] := (g.entry[0].tag + 1) % TAGS;
      end;
      if RUN = EGRESS_RUN then
        egress.link_credits[c] := egress.link_credits[c] - l;
      end;
      egress.pending[c] := egress.pending[c] - l;
      egress.pool_free := egress.pool_free + l;

      for k := 0 to POOL-2 do
        g.entry[k] := g.entry[k+1];
      end;
      undefine g.entry[POOL-1];
      g.count := g.count - 1;
    end;
  end;

  rule "link returns credit"
    RUN = EGRESS_RUN
    & egress.link_credits[c] < LINK_SLOTS
    & !(egress.withheld & c = STARVED)
  ==>
  begin
    egress.link_credits[c] := egress.link_credits[c] + 1;
  end;
end;

rule "link withholds class"
  RUN = EGRESS_RUN & !egress.withheld
==>
begin
  egress.withheld := true;
end;

-- RESET

startstate
begin
  undefine port;
  port.rx.open := false;
  port.enable_req := false;
  port.enabled := false;
  for c: class_t do
    port.queue[c].base := c * (SIZE + 1);
    port.queue[c].size := SIZE;
    port.queue[c].head := c * (SIZE + 1);
    port.queue[c].tail := c * (SIZE + 1);
    port.queue[c].outstanding := 0;
    port.queue[c].occupied := 0;
    port.queue[c].ready := 0;
    port.queue[c].next_tag := 0;
    port.credits[c] := 0;
    port.wire[c] := 0;
  end;

  undefine egress;
  for c: class_t do
    egress.queue[c].count := 0;
    egress.pending[c] := 0;
    egress.link_credits[c] := (RUN = INGRESS_RUN) ? LINK_SLOTS : 0;
    egress.reserved[c] := false;
    egress.expect[c] := 0;
  end;
  egress.pool_free := POOL;
  egress.withheld := false;
  egress.hold := false;
  egress.hold_pointer := 0;
  egress.input_pointer := 0;

  for p: input_t do
    class_pointer[p] := 0;
    for c: class_t do
      wait[p][c] := 0;
      traffic[p][c] := 0;
    end;
  end;
end;

-- PROPERTIES

invariant "credits conserved"
  forall c: class_t do
    port.credits[c] + port.wire[c] = port.queue[c].outstanding
  end;

invariant "outstanding and occupied within the partition"
  forall c: class_t do
    port.queue[c].outstanding + port.queue[c].occupied <= port.queue[c].size
  end;

invariant "occupied counts the written slots"
  forall c: class_t do
    port.queue[c].occupied = written(c)
  end;

invariant "pool entries accounted"
  egress.pool_free + egress.pending[0] + egress.pending[1] = POOL;

invariant "hold belongs to a reservation"
  egress.hold -> egress.reserved[egress.hold_class];

cover "disabled port holding beats and credits"
  RUN != INGRESS_RUN
  | (!port.enabled
     & port.queue[1].occupied > 0
     & port.queue[1].outstanding > 0);

cover "four-slot partition with every credit out"
  RUN != INGRESS_RUN | port.queue[0].outstanding = SIZE + 1;

cover "part of a message in the buffer"
  RUN != INGRESS_RUN | (port.rx.open & port.rx.stored = 2);

cover "hold waiting for pool entries"
  RUN != EGRESS_RUN | (egress.hold & egress.pool_free < LONG);

cover "starved class holding pool entries"
  RUN != EGRESS_RUN | (egress.withheld & net(STARVED) < 0);

liveness "classes with link credits drain"
  forall c: class_t do
    (egress.withheld & c = STARVED)
    | ((RUN = EGRESS_RUN
        | (port.queue[c].occupied = 0
           & port.queue[c].outstanding = port.queue[c].size
           & !(port.rx.open & port.rx.class = c)))
       & forall p: input_t do traffic[p][c] = 0 end
       & egress.queue[c].count = 0)
  end;
