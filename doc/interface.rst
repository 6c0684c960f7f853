Cantan-PFU interface
====================

Cantan-PFU forwards CCIX messages between four links (``l0`` to ``l3``) and the
coherent fabric stop (``fab``). This note gives everything that is seen at the
pins and in the registers, so that the block can be verified from it alone.
Internal structure is in the design specification.

Clocks are ``clk`` (1.5 GHz) and ``axi_clk`` (750 MHz, divided by two from the
same source, its rising edges on every other ``clk`` rising edge). A cycle below
is a ``clk`` cycle unless it says otherwise. Inputs are sampled and outputs
change at the rising edge.

Ports
-----

Message ports
~~~~~~~~~~~~~

Each of ``l0``, ``l1``, ``l2``, ``l3`` and ``fab`` (written ``P`` below) has the
same interface.

============== ===== ===== ==================================================
Port           Dir   Width Meaning
============== ===== ===== ==================================================
P_rx_valid     in    1     beat valid
P_rx_sop       in    1     first beat of a message (the header)
P_rx_eop       in    1     last beat of a message
P_rx_class     in    2     0 request, 1 snoop, 2 response, 3 illegal
P_rx_data      in    256   beat
P_rx_crd       out   3     one credit per class (bit = class) per cycle
P_tx_valid     out   1     beat valid
P_tx_sop       out   1     first beat of a message
P_tx_eop       out   1     last beat of a message
P_tx_class     out   2     message class
P_tx_data      out   256   beat
P_tx_crd       in    3     link controller's credit return, one per class
============== ===== ===== ==================================================

The port number ``p`` used in registers and in the routing table is 0 to 3
for ``l0`` to ``l3`` and 4 for ``fab``.

AXI4-Lite port
~~~~~~~~~~~~~~

All on ``axi_clk``. There is no ``prot`` signal.

=============== ===== ===== ========================================
Port            Dir   Width Meaning
=============== ===== ===== ========================================
s_axi_awaddr    in    12    write address
s_axi_awvalid   in    1
s_axi_awready   out   1
s_axi_wdata     in    32
s_axi_wstrb     in    4
s_axi_wvalid    in    1
s_axi_wready    out   1
s_axi_bresp     out   2     00 OKAY, 10 SLVERR
s_axi_bvalid    out   1
s_axi_bready    in    1
s_axi_araddr    in    12    read address
s_axi_arvalid   in    1
s_axi_arready   out   1
s_axi_rdata     out   32
s_axi_rresp     out   2     00 OKAY, 10 SLVERR
s_axi_rvalid    out   1
s_axi_rready    in    1
=============== ===== ===== ========================================

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==================================================
Port           Dir   Width Meaning
============== ===== ===== ==================================================
clk            in    1     core clock, 1.5 GHz
axi_clk        in    1     AXI clock, ``clk`` divided by two outside
rst_n          in    1     core reset, active low, asynchronous assertion
axi_rst_n      in    1     AXI reset, active low, asynchronous assertion
scan_en        in    1     scan shift enable; 0 in functional use
test_mode      in    1     bypasses the reset synchronizers; 0 in functional use
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs (0 in the RTL, driven by the
                           chains after scan insertion)
============== ===== ===== ==================================================

Messages
--------

A message is 1 to 3 beats of 256 bits. Its beats are on consecutive cycles
in both directions: ``valid`` stays high from the ``sop`` beat to the ``eop``
beat, ``sop`` is set on the first beat only and ``eop`` on the last beat only.
A one-beat message has both. The class is the same on every beat of a
message.

The first beat is the header. The unit reads three fields of it and
forwards every bit of every beat unchanged.

========== =============================================================
Bits       Field
========== =============================================================
[5:0]      target agent ID
[13:8]     requester ID
[17:16]    length in beats, 1 to 3 (0 is a framing error)
others     not read
========== =============================================================

Requests and snoops are routed by the target agent ID and responses by the
requester ID, so a response retraces the request's path.

Routing table
~~~~~~~~~~~~~

Each port has a table of 64 entries of 21 bits, indexed by agent ID. An entry
has one field of 7 bits per class: class 0 in bits [6:0], class 1 in [13:7],
class 2 in [20:14]. In each field:

========== =============================================================
Bits       Meaning
========== =============================================================
[2:0]      egress port number (0 to 4); 5 to 7 make the route invalid
[3]        valid
[6:4]      spare: stored and read back, not used
========== =============================================================

An egress equal to the ingress port is allowed (the message goes back out on
the link it came from). The tables are not reset and hold no defined value
after power-up or after memory BIST.

Ingress
-------

Credits
~~~~~~~

Credits count beats. Each ingress buffer holds 64 beats, split among the
three classes by the partition registers (base and size of a window for
each class). For each class the ingress keeps:

* ``size``: the partition size;
* ``outstanding``: credits given upstream and not yet used by a beat;
* ``occupied``: slots of the buffer that hold a beat of this class;
* ``free``: slots that are neither occupied nor advertised, always equal to
  ``size - outstanding - occupied``.

While the port is enabled, every cycle in which ``free`` of class ``c`` is
above zero is followed by one credit on ``P_rx_crd[c]``. A returned credit
moves one slot from free to outstanding. A beat that arrives with a credit
moves one slot from outstanding to occupied if it is stored, or to free if it
is dropped. A beat that leaves the buffer, and a stored beat of a dropped
message, moves one slot from occupied to free.

So credits outstanding plus occupied slots never exceed the partition size,
whatever the order of enables, disables and traffic. In particular:

* After reset every class is free for its whole size, and the port is
  disabled. The first enable returns ``size`` credits per class, one per
  cycle, starting no later than 4 cycles after ``s_axi_bvalid`` of the
  write rises. The exact edge is given in Enable and disable.
* Re-enabling a port that still holds beats returns only the slots that are
  neither outstanding nor occupied; the remaining beats return their credits
  as they leave.
* Credit latency: take a cycle ``t0`` in which the port is enabled and
  ``free`` of class ``c`` is zero. While the port stays enabled, the credits
  of class ``c`` returned from ``t0`` up to cycle ``t + 3`` are at least the
  beats of class ``c`` that left the buffer from ``t0`` up to cycle ``t``.
  So every beat that leaves comes back as a credit within 3 cycles. Slots
  freed by dropped beats are returned as well, one credit per cycle, but
  are not bound by this rule.

A beat "leaves" the buffer when it is read for forwarding, which is never
later than 2 cycles before it appears on ``P_tx_data`` of its egress.

Enable and disable
~~~~~~~~~~~~~~~~~~

Ports leave core reset disabled, since the tables are not reset. A write of
``PORT_ENABLE`` takes effect at the first edge, from edge 1 after the write
edge on a port that had work or edge 2 on an idle one, before which no message
is left open on rx. Beats sampled from that edge on are handled by the new
state. A message is open from its header to the beat or missing ``valid``
that ends it. A ``sop`` inside a message opens the next message at once, so
the change waits for the end of that one too. The first credit of an enable
comes one edge after the change takes effect. After a disable, the credit
registered at that edge is still on ``P_rx_crd`` in the following cycle.
Idle and had work are defined below, and for an enabled port in Table access.

While a port is disabled:

* it returns no credits;
* it sets no ``ERR_STATUS`` bit;
* every beat that arrives is dropped and counted in ``DROP_COUNT``, and a beat
  that carries a credit moves that slot from outstanding to free;
* messages already in its buffer are still forwarded, and its egress works
  as usual.

A ``PORT_ENABLE`` write is made at the second ``clk`` edge after the
``axi_clk`` edge that accepts it (``awready`` and ``wready`` high), and
``s_axi_bvalid`` rises two ``clk`` edges after the write. The request reaches
the core one ``clk`` edge after it is raised, so the write edge is always an
``axi_clk`` edge, whichever phase the crossing starts in.

When the write enables a port that is receiving no message, the first credit
of each class with free slots comes at a fixed ``clk`` edge after the write
edge, at which ``P_rx_crd`` rises. The edge depends only on whether the
ingress had work in the cycles just before the write edge, and is the same
for every port:

=================================================================== ============
Ingress before the write edge                                       First credit
=================================================================== ============
idle: no beat on ``P_rx`` in the three cycles up to the write edge, edge 3
and no beat held in its buffer in the two cycles before it
had work: a beat on ``P_rx`` in one of the three cycles up to the   edge 2
write edge, or a beat held in its buffer in one of the two cycles
before it
=================================================================== ============

Edges are counted from the write edge (edge 0). A cycle here ends at an
edge, so a beat on ``P_rx`` in the cycle that ends at the write edge is the
one sampled at that edge. On an idle port the first credit comes one cycle
after ``s_axi_bvalid`` rises, and on one that had work at the edge at which
``s_axi_bvalid`` rises.

Message checks and drops
~~~~~~~~~~~~~~~~~~~~~~~~

A message is stored and forwarded only if all its beats arrive correctly.
The ingress drops the whole message, counts every received beat of it in
``DROP_COUNT`` and sets the sticky bit in ``ERR_STATUS`` in these cases:

================================================= ====================== =====
Case                                              Beats dropped          Bit
================================================= ====================== =====
class 3 on the header                             the message (by its    0
                                                  framing)
valid route bit 0, or egress 5 to 7, for the      the message            1
class
a beat of class ``c`` while ``outstanding`` of    the message            2
``c`` is 0 (beat without credit)
framing: length field 0; ``valid`` low before     the message, up to     3
the last beat; ``eop`` before the last beat or    the beat that ends it
missing on it; ``sop`` inside a message; class
changes inside a message
a beat outside a message (valid without ``sop``   that beat              3
when no message is open)
================================================= ====================== =====

A message ends at the first of: its ``eop`` beat, its last beat by the
length field, a cycle without ``valid``. A ``sop`` inside a message ends the
open message (which is dropped) and starts a new one. A beat without a
credit changes no credit count. The credits of the other beats of a dropped
message are freed as described above, so upstream loses no credit.

A message with several faults sets the bits of one or more of them.

Class 3 beats have no credits and change no count.

Order and latency
~~~~~~~~~~~~~~~~~

Within one class, messages from one ingress to one egress leave in the order
they arrived. Between classes and between ingress ports the order is free.

An uncontended message (its class queue in the ingress empty, its egress
free, the egress holding link credits for it) goes from pin to pin in at
most 8 cycles: if its header is on ``P_rx`` in cycle ``t``, the header is on
``P_tx`` of its egress no later than cycle ``t + 8``. A message is offered to
the allocator only once its last beat has been received, so one- and
two-beat messages take 7 cycles and three-beat messages take 8.

Egress
------

The egress sends whole messages, beat after beat, and sends a message only
when it holds link credits of the message's class for every beat of it. Each
cycle of ``P_tx_crd[c]`` high gives one credit of class ``c``. The egress
counts up to 127 credits per class; credits above that are lost, which is a
fault of the link controller.

The egress pool holds ``POOL_ENTRIES`` beats. A message of ``L`` beats is
granted to an egress only when the pool has ``L`` free entries and either its
class holds link credits for all ``L`` beats (counting credits already
promised to messages granted before) or at least three entries stay free
after the grant. A class that gets no link credits can therefore fill the
pool only down to three free entries, and never stops the other two classes.

When several ingress ports have messages for one egress, the egress takes
them in round-robin order of the ports, and each ingress picks among its three
classes in round-robin order. A message that cannot be granted takes no turn.
A message that holds its egress (below) is picked first by its ingress, and
two such messages at one ingress take turns. With every ingress at line rate
to distinct egresses (a derangement), every egress runs at line rate.

Long messages
~~~~~~~~~~~~~

Whole-message grants alone would let a stream of one-beat messages take every
pool entry and every link credit as it comes back, so that a two- or
three-beat message never finds enough of either at once. Each egress therefore
keeps one reservation per class and one hold:

* A message of two or three beats that waits complete at the head of its class
  queue and is refused by the rule above is a candidate. A candidate that is
  still refused one cycle later takes the reservation of its class at its
  egress, if no other message holds it. Of several candidates of one class,
  the first in round-robin order of the ingress ports takes it, starting after
  the port granted last at that egress.
* While class ``c`` is reserved at an egress, no other message of class ``c``
  is granted to that egress, so every link credit of class ``c`` that arrives
  there counts for the reserved message.
* In the cycle after the link credits of its class cover the reserved
  message, the egress takes its hold for it. While the hold lasts, no other
  message is granted to that egress, and the reserved message is granted in
  the first cycle in which the pool has room for it and neither its ingress
  nor the egress is still taken by the grant of an earlier message. That
  grant ends the reservation and the hold.
* An egress holds for one class at a time. When the reserved messages of
  several classes have their link credits, the hold goes round the classes
  in order, starting after the class that held last.

A class whose link credits have stopped keeps its reservation but never takes
the hold, so it stops only its own class at that egress. A reserved message
with its link credits waits for at most one hold of each other class, and a
hold lasts only until enough beats with link credits have left the pool, so a
long message is never passed for ever.

Registers
---------

Addresses are byte addresses; every register is 32 bits and must be accessed
whole. A write with ``s_axi_wstrb`` other than ``1111``, and any access to an
address not listed, gets SLVERR and has no effect. Reserved bits read 0 and
are ignored on writes. A write to an RO register gets SLVERR and has no
effect. Write-one-to-clear bits are marked W1C.

============= =================== ====== ========================================
Address       Name                Access Fields
============= =================== ====== ========================================
0x000         ID                  RO     [15:0] 0x5046, [19:16] POOL_ENTRIES,
                                         [23:20] version 1
0x004         PORT_ENABLE         RW     [4:0] enable per port, reset 0
0x008         PORT_STATUS         RO     [4:0] enable in effect, [12:8] ingress
                                         empty, [20:16] egress empty
0x010         BIST_CTRL           WO     [0] start (reads 0)
0x014         BIST_STATUS         RO     [0] busy, [1] done, [2] fail
0x018         BIST_FAIL           RO     [24:0] failing macro mask
0x020+4p      ERR_STATUS_p        W1C    [3:0] per the drop table, reset 0
0x040+4p      DROP_COUNT_p        RW     [15:0] dropped beats, saturating at
                                         0xFFFF; a write of any value clears it
0x100+16p+4c  PART_p_c            RW     [5:0] base, [14:8] size (0 to 64)
0x400+256p+4a TABLE_p[a]          RW     [20:0] entry for agent ID ``a``
============= =================== ====== ========================================

``p`` is the port number (0 to 4), ``c`` the class (0 to 2) and ``a`` the agent
ID (0 to 63).

Partitions
~~~~~~~~~~

After core reset the partitions of every port are class 0 at base 0 size 22,
class 1 at base 22 size 21, class 2 at base 43 size 21. A write of
``PART_p_c`` is accepted only when all of these hold, and otherwise gets
SLVERR and changes nothing:

* port ``p`` is disabled (in effect) and its ingress is empty;
* size is at least 3, and base + size is at most 64;
* the window does not overlap the windows of the other two classes of the
  port;
* size is not below ``outstanding`` of that class.

An accepted write sets ``free`` to ``size - outstanding``.

Port empty
~~~~~~~~~~

The ingress of a port is empty when its buffer holds no beat and no message
is being received or waiting in its pipeline. The egress is empty when its
pool holds no beat and no beat is on its way to it.

Table access
~~~~~~~~~~~~

``TABLE_p[a]`` reads and writes the routing table of port ``p``. The table
macro is single-ported, and a lookup by the parser has priority. The access
takes the first edge, from the earliest edge given below, at which the parser
of that port does not look up. If none of the 32 edges from the earliest edge
is free, the access is cancelled at the last of them without effect and
answered with SLVERR, so the other registers stay reachable under line-rate
single-beat traffic. A lookup in a cycle before a table write takes effect
sees the old entry, and one after it the new entry.

The access reaches port ``p`` at the second ``clk`` edge after the
``axi_clk`` edge that accepts it, the edge at which a ``PORT_ENABLE`` write
would be made (edge 0 below). As for that write, the earliest edge is edge 1
on a port that had work and edge 2 on an idle one:

=============================================================== ============
Ingress before edge 0                                           Earliest edge
=============================================================== ============
idle                                                            edge 2
had work                                                        edge 1
=============================================================== ============

Idle and had work are as in Enable and disable. An enabled port counts as
idle only if, in addition, no beat arrived on ``P_rx`` in the 16 cycles up to
edge 0 and ``P_rx_crd`` is low in the cycles that end at edges 0 and 1. An
enabled port that is neither may take edge 1 or edge 2. The access is made
at the earliest edge, or at the first later edge without a lookup. A write
takes effect at that edge, and a read registers its entry one edge later.

Memory BIST
~~~~~~~~~~~

A write of 1 to ``BIST_CTRL[0]`` starts March C- over all 25 macros at once.
It is accepted only when every port is disabled in effect, every ingress and
every egress is empty, and BIST is not already running; otherwise it gets
SLVERR and has no effect. A write of 0 has no effect and gets OKAY. An
accepted start sets busy and clears done, fail and BIST_FAIL. From the
acceptance until busy clears:

* writes of ``PORT_ENABLE`` and all ``TABLE`` accesses get SLVERR and have no
  effect;
* arriving beats are dropped as on a disabled port.

When it ends, busy is 0, done is 1, fail is the OR of BIST_FAIL. BIST takes
under 2,000 cycles. Macro numbering in BIST_FAIL: bit ``4p + b`` is buffer bank
``b`` of port ``p`` (bank ``b`` holds data bits ``[64b+63:64b]``), and bit
``20 + p`` is the routing table of port ``p``. BIST leaves March data in the
tables and buffers, so software writes the tables again afterwards.

Meeting requests
----------------

========================================= =======================================
Requests that meet                        Outcome
========================================= =======================================
two or more ingress ports, one egress     round robin between ports; order between
                                          ports is free, order within a class and
                                          port is kept
AXI table access and a parser lookup      the lookup first; the access waits up to
                                          32 edges, then SLVERR without effect
AXI write and AXI read waiting together   the write first, and the read sees it
enable or disable against traffic         takes effect at the first edge, from
                                          edge 1 or 2, with no message left open
                                          on rx
partition write against traffic           SLVERR unless disabled in effect and
                                          empty
BIST start against traffic                SLVERR unless every port is disabled and
                                          empty and every egress is empty
enable or table access during BIST        SLVERR, no effect
``P_tx_crd`` in the cycle of a grant      both counted, the credit is kept
drop against a clear of its count or bit  a bit set or a beat counted at the write
                                          edge is kept, and earlier ones are
                                          cleared. A fault decided by the beat
                                          (or missing ``valid``) sampled at edge
                                          ``s`` sets its bit at ``s + 2`` and
                                          counts its dropped beats one per edge
                                          from ``s + 3``, after beats still being
                                          counted. For a route fault, ``s`` is
                                          one edge after its header is sampled.
core reset alone                          see below
AXI reset alone                           see below
both resets                               each as alone, in any order
========================================= =======================================

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers. ``rst_n`` must stay low for at least 16 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles. Either may be asserted at
any time, alone or together.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

* Clears the data path, the pools, all credit counts, the partitions,
  ``PORT_ENABLE``, the error and drop registers and BIST. No message is kept.
  The tables keep their contents.
* From the first ``clk`` edge after ``rst_n`` falls: ``P_rx_crd`` and
  ``P_tx_valid`` are low, arriving beats are ignored and ``P_tx_crd`` is not
  counted.
* After release, all ports are disabled, so no credit is returned until
  software enables a port. ``P_tx_crd`` is counted, and arriving beats are
  taken, from the 8th ``clk`` rising edge after ``rst_n`` is seen high (edge 1
  is the first rising edge with ``rst_n`` high); a link controller that
  leaves reset with the unit must not return credits before then. Link
  controllers reset their credit counts with the unit.
* The AXI side sees the core reset through a register on ``axi_clk`` that
  samples the pipelined core reset, so the AXI handshake never changes
  asynchronously. While the reset is seen, ``awready``, ``wready`` and
  ``arready`` are low. A response already waiting (``bvalid`` or ``rvalid``
  high) is held until it is taken. Accesses are accepted again within 8
  ``axi_clk`` cycles after ``rst_n`` rises.
* A transfer in flight across the core reset ends as given in Transfers
  across a core reset.

Transfers across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges below are ``clk`` rising edges counted from the fall of ``rst_n``.
Edge 1 is the first rising edge after the fall, or the one after it when the
fall comes within a setup time of that edge. The core finishes every access
in one edge:

==================== ===========================================================
Access               Edge that finishes it
==================== ===========================================================
register write       the edge that writes the register (``PORT_ENABLE``,
                     ``BIST_CTRL``, ``ERR_STATUS_p``, ``DROP_COUNT_p``)
``PART_p_c`` write   the edge at which the slice takes the new window, or refuses
                     it
``TABLE_p[a]`` write the edge at which the table macro takes the entry, or the
                     end of the 32-cycle wait
read                 the edge at which its answer is first registered, or the end
                     of the 32-cycle wait of a table read
==================== ===========================================================

From edge 3 on the core finishes no access until the reset has ended. A
transfer that is in flight when ``rst_n`` falls, or that is accepted before
the AXI side sees the reset, therefore ends in one of two ways:

* Its access was finished at edge 2 or earlier. The transfer gets the response
  it would get without the reset, and the access has taken effect. The reset
  then clears what the access wrote, except a table entry, which keeps the
  written value.
* Its access was not finished by edge 2. The transfer gets SLVERR, and the
  access never takes effect, at any later time either.

The AXI side sees the reset at the first ``axi_clk`` edge at or after edge 3,
and its ready outputs are low from there on. A transfer accepted at that
``axi_clk`` edge, or at the one before it, always gets SLVERR, because its
access cannot be finished by edge 2.

The response thus always tells what a write did. A ``TABLE`` write answered
OKAY has left the new entry, and one answered SLVERR has left the old one.
Which of the two a transfer gets depends on how far its access had come at
edge 2, which the host cannot know, so software that writes tables across a
core reset reads the response, or the entry, afterwards.

AXI reset (``axi_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~

* Ends the transfer in flight without a response: all AXI ``ready`` and
  ``valid`` outputs fall with ``axi_rst_n``, without waiting for an
  ``axi_clk`` edge, and stay low until release. A transfer whose ready is
  high when ``axi_rst_n`` falls is therefore not taken.
* The configuration lives in the core domain and is kept. A core access that
  was already started completes, and its answer is discarded; one that was
  not started is cancelled.
* Traffic is not affected.
* Accesses are accepted again within 8 ``axi_clk`` cycles after ``axi_rst_n``
  rises.

Integration notes
-----------------

Pins, clocks, reset order, credit start, port budgets, power, scan and the
BIST procedure as the chip sees them are in Cantan-PFU integration notes.
