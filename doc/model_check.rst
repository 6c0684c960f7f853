Model checking
==============

The credit protocol and the forwarding pipeline are checked with two Murphi
models before their RTL is trusted. ``model/pfu_message.m`` works at the level
of messages and credits: senders, ingress credit accounting, whole-message
grants against pool and link credits, the egress reservation and the link
controller. ``model/pfu_pipeline.m`` follows one ingress, the allocator and one
egress edge by edge through the stages of the design specification, with its
pointers, route array, request registers, pool and counters. Both run on rumur
(Debian package ``rumur``). ``make model`` generates, compiles and runs the
checkers with 4 threads and a limit of 300 s per run, and fails on any error,
deadlock, uncovered cover property or time-out. The rules are in
``model/model.mk`` and the output goes to ``build/model/``.

Message model
-------------

The model has two inputs, one egress and two classes (class 0 stands for
requests, class 1 for snoops). It is run in two configurations, chosen by the
constant ``RUN``, because the full product did not finish in 300 s.

Ingress run
  Input 0 is the managed port. Its sender holds credits, ``P_rx_crd`` is a
  counter of credits on the wire, and the ingress keeps ``outstanding``,
  ``occupied`` and the derived ``free`` per class, with a circular queue of
  slots per class. Software toggles ``PORT_ENABLE`` at any time (it takes
  effect between messages) and rewrites the class 0 partition between 3 and 4
  slots while the port is disabled and empty. The sender may end a three-beat
  message early, which drops it. Class 0 is sent in one-beat messages and
  class 1 in one- and three-beat messages. The egress sends each class in
  order, and the link gives its credits back at once.

Egress run
  Both inputs send whole messages with their credits returned as beats leave.
  Each class has a three-beat source on one input and a one-beat source on the
  other. The allocator is the separable round robin of the specification with
  the pool rule, the three-free-entries rule, the reservation and the hold.
  The link controller returns credits one at a time whenever it likes, and
  may stop class 0 for good at any moment.

==================== ============================================
Size                 Value
==================== ============================================
inputs, egresses     2, 1
classes              2
partition            3 slots per class (class 0 also 4)
message lengths      1 and 3 beats
pool                 4 entries
link buffer          3 beats per class
order tag            1 bit per message
==================== ============================================

Checks:

* credits are conserved per class: sender plus wire equals ``outstanding``;
* ``outstanding + occupied`` never exceeds the partition, and ``occupied``
  equals the number of written slots;
* a beat never arrives without a credit and never lands on a written slot;
* the beats taken by a grant are the granted message, in order;
* pool entries are accounted: free plus granted and unsent equals the pool;
* order within a class from the managed port to the egress;
* starvation: each waiting long message counts the grants at its egress that
  could have been its own, and the count must stay at or below 5 (see below);
* liveness ``classes with link credits drain``: from every state the model can
  reach a state in which every class that still gets link credits has
  drained and, in the ingress run, all its credits are back upstream. This is
  rumur's "always possibly" liveness, not a fairness property, so starvation
  is caught by the counter and blocking by the liveness.

Pipeline model
--------------

One ingress and one egress, two classes of 3 slots, a pool of 4 entries and 3
link buffer slots per class. One rule is one ``clk`` edge. Its choices are the
sender's beat on the rx pins (none, next beat, or a new header) and whether
the link controller returns a class 0 credit in that cycle. Class 0 carries
one- and three-beat messages, and its link credits are under the model's
control. Class 1 carries one-beat messages, and its link credits come back as
soon as the link controller has room.

========= ===================================================================
Edge      Modelled action
========= ===================================================================
E1        rx register, credit accounting (``outstanding`` to ``occupied``)
E2        buffer write at the class tail, header slot to the table stage
E3        route array written, one- and two-beat messages offered
E4        grant registered (last beat of a three-beat message written here)
E5        buffer read at the class head, ``P_rx_crd`` registered
E6        crossbar input register
E7        tx register or pool, pool entry return register
E8        pool entry counted at the allocator, usable by the grant at E9
========= ===================================================================

The model registers a credit at the edge of its read (E5), one edge before
the RTL does (E6, design specification, Pipeline and latency). A slot is
therefore reused one cycle sooner in the model, which is the harder case for
the buffer.

``P_tx_crd`` is captured at the edge that ends its cycle and counted at the
next one, in both the egress counter and the allocator's net count. The
allocator keeps the head and next request per class. A grant holds the
egress for the message's length. The egress sends a pool message first, once
all its beats are in the pool and its link credits cover it, and sends an
arriving header straight to tx when tx is between messages, no message of its
class is in the pool and the credits cover it. Idle fields are undefined.

Checks: conservation of ingress credits, partition bounds and written slots
as above, no write to a written slot, no read of an empty slot, the granted
message at the buffer head, the tag and beat index of every beat on tx,
order within a class, contiguous tx framing, no tx beat without a link
credit, pool accounting (free, granted, read, crossbar, pool and return
register add up to the pool), the allocator's net link count against the
egress count, link controller credit accounting, and one-beat messages of one
class granted on consecutive edges whenever the second is complete, no other
class is eligible and the pool and link credits allow it.

What the models leave out
-------------------------

* Three classes, more than two inputs and more than one egress.
* Routing table contents: an invalid route drops a message from its header,
  which the model does the same way as a beat arriving at a disabled port.
  Class 3, ``DROP_COUNT`` and ``ERR_STATUS`` are left to the testbench.
* Resets, BIST, AXI and table access contention.
* Partition overlap checks and base changes: only the class 0 size changes.
* Two-beat messages, and three-beat messages in class 1 of the pipeline model.
* The pipeline model has no enable or disable, no reservation and only the
  valid-low framing drop. Its pool is 4 entries in ``make model``. A run with
  6 entries passed by hand (table below). With 7 entries it did not finish in
  400 s (over 16 million states), so the default ``POOL_ENTRIES`` is not
  checked at the pipeline level.
* Pin-to-pin latency is not asserted in either model.

Results
-------

All runs use 4 threads on the project machine.

=============================== =========== ============ ====== ========
Run                             States      Rules fired  Time   Memory
=============================== =========== ============ ====== ========
message, ingress                  3,712,910   20,645,770  102 s  250 MB
message, egress                     519,196    2,476,345   15 s   35 MB
pipeline, pool of 4               4,930,261   25,473,522   93 s  300 MB
pipeline, pool of 6 (by hand)    10,877,209   56,233,794  269 s  675 MB
=============================== =========== ============ ====== ========

``make model`` runs the first three and takes about four minutes with
compilation. On a busy machine the times grew by up to 40%, still inside the
limit. Every cover property is hit, among them a disabled port holding
beats with credits outstanding, a four-slot partition with every credit out,
a hold waiting for pool entries, a starved class holding pool entries and
back-to-back one-beat grants.

Decisions
---------

These points are open in the specification. The models use them, and the
design specification should state them.

* Each egress keeps one reservation per class. A message of two or more beats
  that is complete at the head of its class queue and refused by the pool
  rule takes its class's reservation if that is free. Of several such
  messages, the first in the egress's round-robin order of inputs takes it.
* While a class holds a reservation at an egress, no other message of that
  class is granted to that egress, so arriving link credits of the class count
  toward the reserved message.
* A reserved message whose net link credits cover it takes the egress hold.
  While the hold is taken, no other message is granted to that egress, and
  the reserved message is granted as soon as the pool has room for it. The
  grant clears both. When two reservations are ready, the hold goes round the
  classes in round-robin order.
* Requests are masked by the pool rule, the reservation and the hold before
  the class and input round robins, so a refused request never takes a turn.
* A message is offered to the allocator at the later of its route write (E3)
  and its last beat's write. When its valid drops inside a message, the
  ingress moves the class tail back to the header's slot and frees every slot
  of the message, and a header dropped at E3 is not offered.
* The allocator refills its next register in the edge that moves the next
  request up to the head, from the route array or from the table output for
  a message that completes in that edge.
* A pool entry is returned when its beat enters the tx register. The
  allocator counts it at the next edge, so for beat k of a message granted at
  edge g that goes straight to tx, the entry can be granted again at
  g + 5 + k.
* An accepted partition write sets the class's head and tail to its base.
* The egress counts ``P_tx_crd`` of cycle t from edge t + 2 in both its own
  counter and the allocator's net count.

Findings
--------

The models found two faults in the reservation as first written and showed
two conditions to be implied by others.

One reservation per egress starves a long message of another class. A
three-beat request takes the egress's only reservation and its class then
gets no link credits. A three-beat snoop at the other input cannot reserve,
and one-beat snoops from the first input keep taking its link credits and
pool entries. Per-class reservations fix this, and the faulty variant is kept
as fault 6 below.

A hold with fixed class priority starves the other class. With reservations
per class, class 0 three-beat messages from input 1 took the hold one after
another while a class 1 three-beat message with all its credits waited
behind them. The hold now goes round the classes. With that, a long message
holding its link credits sees at most five grants to other messages at its
egress. Five is reached and a limit of four fails, so the model asserts five.
The figure holds for two inputs and two classes.

In the pipeline model the bypass condition "no message of its class in the
pool" never decides. The allocator's net link count already makes every
older message of the class ready first, and a variant without the condition
passed. The condition stays in the design as a cheap guard. At a pool of 4
entries a three-beat message is never granted without its link credits, so
the egress's own credit check is also implied there. From 6 entries the
three-free-entries rule grants such messages, and fault 3 below needs that
size to show.

Counterexamples
---------------

``make model-faults`` builds each known-bad variant by setting the constant
``FAULT`` (and sometimes ``RUN`` or ``POOL``) and passes only when the checker
stops on the expected error. All eleven stop as expected. Each becomes a
testbench case, described here by what the bench drives and what it must see.

=================  ==================================  ===========================
Variant            Change from the design              Checker stops on
=================  ==================================  ===========================
message fault 1    enable forgets ``outstanding``      ``credits conserved``
message fault 2    partition write ignores             ``outstanding and occupied
                   ``outstanding``                     within the partition``
message fault 3    enable acts inside a message        ``buffer data``
message fault 4    per-class pool cap                  deadlock
message fault 5    no reservation                      ``message starved at the
                                                       egress``
message fault 6    one reservation per egress          same
message fault 7    no three-free-entries rule          deadlock
pipeline fault 1   request at the header's E3          ``request for a message in
                                                       the buffer``
pipeline fault 2   head request only                   ``one-beat messages granted
                                                       back to back``
pipeline fault 3   tx starts on one link credit        ``tx beat without link
                   (pool of 6)                         credit``
pipeline fault 4   pool entry returned when its beat   ``pool entries accounted``
                   arrives
=================  ==================================  ===========================

Every variant fails within a few seconds, after some hundreds to some
hundred thousand states (the count changes from run to run with the thread
schedule).

Message fault 1, enable returns the whole partition
  The port is enabled, returns one class 0 credit, is disabled and enabled
  again, and hands out the partition a second time. Bench: enable ``l0``, let
  the link model take its credits without sending, disable, enable, and check
  that no further credit arrives while the link model holds the partition
  size. Repeat with beats in the buffer (the egress without link credits), so
  that the second enable returns only ``size - outstanding - occupied``.

Message fault 2, partition write ignores outstanding
  Class 0 is set to 4 slots, the port is enabled and all 4 credits go out,
  the port is disabled, and a write of size 3 is accepted. Bench: the same
  sequence through ``PART_0_0``. The second write must get SLVERR and read
  back 4.

Message fault 3, enable acts inside a message
  A disable is written between the first and last beat of a three-beat
  snoop, and the stranded beats later form the head of the queue. Bench:
  write ``PORT_ENABLE`` to 0 while a three-beat message is on ``l0_rx``. The
  message must be forwarded whole, the next message dropped and counted, and
  ``PORT_STATUS`` must show the port enabled until the ``eop`` beat.

Message fault 4, per-class pool cap of ``POOL_ENTRIES - 2``
  A three-beat snoop takes the reservation and the hold but is never admitted,
  and the egress stops. Bench: build with ``POOL_ENTRIES`` 4 (and 3), send one
  three-beat message of each class to one egress with link credits, and check
  that all are forwarded.

Message fault 5, no reservation
  A three-beat snoop from input 0 waits with its link credits while one-beat
  snoops from input 1 and one-beat requests from input 0 keep the pool short
  of three free entries. Bench: ``POOL_ENTRIES`` 4, ``l1`` sends one-beat
  snoops to ``fab`` at line rate, ``l0`` sends one-beat requests and one
  three-beat snoop to ``fab``. The three-beat snoop must leave ``fab`` within
  a fixed number of cycles of its link credits being present (the bench can
  use 64).

Message fault 6, one reservation per egress
  As in Findings. Bench: the starved-class run with ``POOL_ENTRIES`` 4. The
  link model stops request credits at ``fab``, ``l1`` sends a three-beat
  request and one-beat snoops to ``fab``, and ``l0`` sends a three-beat snoop
  to ``fab``. The snoop must be forwarded.

Message fault 7, no three-free-entries rule
  A three-beat request is granted without link credits, the link controller
  then stops requests, and a reserved three-beat snoop waits forever for
  three free entries. Bench: in the starved-class run, send requests to
  ``fab`` until its request credits stop, then three-beat snoops and
  responses from two inputs. They must keep flowing at ``fab``, and the
  requests may use at most ``POOL_ENTRIES - 3`` pool entries.

Pipeline fault 1, request at the header
  A three-beat request has its header and second beat on ``l0_rx`` in
  consecutive cycles and valid low in the third. The faulty allocator was
  offered the message at E3 of the header, in the edge that drops it. Bench:
  that sequence with an empty class queue and a free egress holding link
  credits. Nothing may appear on any ``P_tx``, ``DROP_COUNT_0`` must rise by 2
  and ``ERR_STATUS_0`` bit 3 must set, the two credits must come back on
  ``l0_rx_crd``, and a following message must be forwarded intact.

Pipeline fault 2, allocator with the head request only
  Two one-beat requests on consecutive cycles with link credits at the egress
  are granted two cycles apart. Bench: one-beat messages of one class from
  ``l0`` to ``l1`` at line rate. After the first, ``l1_tx_valid`` must be high
  in every cycle.

Pipeline fault 3, tx starts on one link credit
  With 6 pool entries a three-beat request is granted without link credits and
  waits in the pool. One credit arrives and the faulty egress starts it.
  Bench: ``POOL_ENTRIES`` 7, the link model of the egress holds no request
  credits, send a three-beat request, then return one credit at a time with
  gaps. The message must start only after the third credit and leave on
  three consecutive cycles.

Pipeline fault 4, pool entry returned on arrival
  A one-beat request granted without link credits enters the pool and its
  entry is returned at once, so the pool is counted larger than it is.
  Bench: ``POOL_ENTRIES`` 4, no request credits at the egress, one one-beat
  request, then snoops to the same egress at line rate for a few hundred
  cycles before the request credits return. Every beat must arrive intact and
  the request must follow.

The fixed-priority hold of Findings is a further bench case: with
``POOL_ENTRIES`` 4, ``l1`` sends three-beat requests to ``fab`` back to back,
``l0`` sends one three-beat snoop to ``fab``, and the link model returns
request credits in bursts of three. The snoop must be forwarded within the
same fixed number of cycles as in message fault 5.

Running
-------

``make model`` checks the design and ``make model-faults`` checks that every
faulty variant is caught. Both need ``rumur`` and ``cc``. Counterexample
traces are in ``build/model/*.log``, one state change per fired rule.
