Cantan-PFU design specification
===============================

Cantan-PFU forwards CCIX messages between the four links of a die (``l0`` to
``l3``) and its coherent fabric stop (``fab``) without involving the local home
agent. It is one flat ASAP7 block of about 57,000 cells and 25 SRAM macros,
closed at 1.5 GHz at SS, 0.63 V and 100 C. Five identical port slices are
joined by a separable allocator and a 5x5 crossbar. An AXI4-Lite port on a
half-rate clock programs the routing tables and buffer partitions and starts
memory BIST.

Everything seen at the pins and in the registers is specified in Cantan-PFU
interface, and we do not repeat it here.

Figures marked *(estimate)* rest on the SRAMs' abstract views, which have a
typical Liberty only (used with a 10% derate) and no GDS. Figures not yet
measured are marked *measured in run ...* and are filled in from that run.

Structure
---------

================================ ==================== ==========================================
Instance                         Module               Contents
================================ ==================== ==========================================
``g_port[p].u_port``             pfu_port             one slice, p = 0 to 3 for the links, 4 for fab
``u_port.u_ingress``             pfu_ingress          rx register, parser, checks, pointers,
                                                      route array, credit counters
``u_ingress.u_buffer``           pfu_ingress_buffer   four fakeregfile_64x64 (``g_bank[b]``)
``u_ingress.u_table``            pfu_route_table      one fakeram7_64x21
``u_port.u_egress``              pfu_egress           pool, link credit counters, tx register
``u_allocator``                  pfu_allocator        separable allocator and credit accounting
``u_crossbar``                   pfu_crossbar         five 5:1 muxes of 260 bits
``u_axi_slave``                  pfu_axi_slave        AXI4-Lite protocol on ``axi_clk``
``u_csr``                        pfu_csr              registers on ``clk``
``u_mbist``                      pfu_mbist            March C- over all 25 macros
================================ ==================== ==========================================

SRAMs, clock gates and synchronizers sit behind the wrappers pfu_sram_2p_64x64,
pfu_sram_1p_64x21, pfu_clock_gate, pfu_sync and pfu_reset_sync. pfu_sync is a
two-flop synchronizer, whose ``q`` takes ``d`` two ``clk`` edges later. No
instance uses it.

Port slice
~~~~~~~~~~

A slice holds the ingress and the egress of one port and fills one column of
the floorplan under that port's fifth of the north edge. It registers the BIST
bus once (``bist_sel_q`` and the rest) before the bus fans out to its five
macros, and it reports its enable in effect and its empty flags to the
control. Every partition and table check is made in the slice, which also
holds the partition registers.

Ingress
~~~~~~~

The rx register takes every beat. The parser reads the class, the length and
either the target ID (requests and snoops) or the requester ID (responses)
from the header, and the table is read with that ID in the next cycle. Beats
are written at the tail of their class queue as they arrive, and a route array
in flops, indexed by buffer slot, keeps the egress and length of every header.
The ingress checks each message for class, route, credit and framing, and
offers it to the allocator only once its last beat has arrived and passed. A
message that fails is dropped whole and the class tail is wound back to its
first slot, so a broken message never reaches an egress. The ingress keeps
the credit counters of its three classes (see Credits).

Buffer partitions
~~~~~~~~~~~~~~~~~

The buffer holds 64 beats of 256 bits in four two-port banks, bank ``b``
holding bits ``[64b+63:64b]``, so one beat can be written and one read in every
cycle. Each class is a circular queue in its window ``[base, base+size)``,
with head and tail pointers that carry a wrap bit. The windows are static
while a port is enabled, so no class can take a slot of another. Their reset
values and the checks on a write are given under Partition checks.

Route table
~~~~~~~~~~~

Each slice has one single-ported 64x21 table, read by the parser for every
header of an enabled port and written or read from AXI in a cycle that the
parser does not use (see Table access). The entry layout is in Cantan-PFU
interface, Routing table. The table is not reset. A route is used only if its
valid bit is set and its egress is 0 to 4.

Allocator
~~~~~~~~~

The allocator is separable and input-first. Each input picks one of its
eligible classes in round-robin order, then each egress picks one of the
inputs that chose it in round-robin order, all in one cycle. A grant holds
the egress and the input for the whole message. For each input and class the
allocator keeps the route and length of the head message and of the one
behind it, so a one-beat grant can be followed by the next grant in the next
cycle. For each egress it keeps the free pool entries, the link credits of
each class net of beats granted and not yet sent, one reservation per class
(valid, input and length) and the hold (valid, class and a class pointer).
Egress pool sizing and Long messages below give their rules.

A request is masked by the pool rule, the reservations and the hold before
the two round robins, so a request that cannot be granted never takes a turn.
The reservation and hold masks come from registers alone, and new
reservations and holds are chosen from registered state and written to
registers, so the one-cycle grant loop (request registers, credit checks,
class pick, input pick, grant and counter registers) has the same depth as
without them. The grant of the cycle only clears a reservation or a hold.

Crossbar
~~~~~~~~

Each egress has one 5:1 mux of 260 bits (data, class, sop and eop), placed in
its own slice and selected by the grant, delayed to meet the data. Its inputs
are the read-data registers of the five slices, which sit beside their buffer
macros. Every ingress bus therefore runs the full width of the die (see Crossbar
tracks).

Egress pool
~~~~~~~~~~~

The pool holds ``POOL_ENTRIES`` beats of 260 bits in flops, behind leaf clock
gates per entry. Beats keep their order within a class, and a message is sent
only when the egress holds link credits of its class for every beat, so tx
beats of one message are always on consecutive cycles. A beat goes straight
into the tx register when nothing older of its class waits and the tx side is
free, and into the pool otherwise. The egress counts link credits per class
up to 127. ``P_tx_crd`` is captured in registers on the clock trunk, ahead of
the slice gate.

Control
~~~~~~~

``pfu_axi_slave`` runs the AXI4-Lite protocol on ``axi_clk``. It answers a
partial ``wstrb`` with SLVERR itself and passes every other access to
``pfu_csr`` on ``clk`` by a four-phase request and acknowledge. The csr
decodes the address, holds ``PORT_ENABLE``, the error and drop registers and
the BIST control, and forwards partition writes and table accesses to the
slice. The register map is in Cantan-PFU interface, Registers.

Memory BIST
~~~~~~~~~~~

``pfu_mbist`` runs March C- over all 25 macros at once, one operation per
cycle, since the table macro has a single port. March C- takes 10 operations
per word, so 64 words take 640 cycles, plus a few cycles for the bus
registers and the compare, well inside the 2,000 cycles that the interface
allows. Each wrapper has a 2:1 mux in front of its macro pins and a sticky
fail flag. A plusarg of the SRAM models sticks one bit of one macro, so a
bench run can show that BIST finds it. Every macro enable is low in every
cycle without an access, in the data path and in BIST alike.

Pipeline and latency
--------------------

En is the nth rising edge of ``clk`` after the header is on the rx pins
(cycle 0). The table below follows a header that finds its class queue empty,
its egress free and link credits waiting.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Edge
     - Registered at this edge
     - Place
   * - E1
     - header in the rx register (leaf gate enabled by ``P_rx_valid``)
     - north band, trunk clock
   * - E2
     - beat written at the class tail, table address and ``ce`` taken by the
       table macro
     - macro row
   * - E3
     - table data decoded to an egress, route array written, request
       registered if the message is complete
     - south band
   * - E4
     - grant
     - allocator
   * - E5
     - buffer read at the class head (the beat leaves the buffer)
     - macro row
   * - E6
     - read data beside the macros (crossbar input register), ``P_rx_crd``
       pulse
     - macro row channels, south band
   * - E7
     - crossbar output into the tx register, or into the pool
     - north band

After E7 the header is on the ``P_tx`` pins, in cycle 7. Later beats follow
one per cycle. Because a message is offered only when complete, its length
sets the edge of the request:

====== ============================================ ================= =====
Length Request registered                           Header on tx pins Limit
====== ============================================ ================= =====
1      E3                                           cycle 7           8
2      E3 (the eop beat is in the rx register       cycle 7           8
       after E2)
3      E4 (the eop beat is in the rx register       cycle 8           8
       after E3)
====== ============================================ ================= =====

Three-beat messages use the whole limit, so no stage can be added anywhere on
this path. The credit of a beat is registered at E6, one edge after its read,
so it is on ``P_rx_crd`` in the cycle after the beat leaves the buffer,
2 cycles inside the bound. While a port is enabled, every cycle in which a
beat of class ``c`` is read is followed by a pulse on ``P_rx_crd[c]``.

Three paths cannot be pipelined, because each is one of the stages above. The
macro figures are from the typical view with the 10% derate.

============ ======================================================= ==================================
Path         Content                                                 Budget at 667 ps, 20 ps uncertainty
============ ======================================================= ==================================
E2 to E3     table clock-to-output, ID decode, route array and       647 ps less the macro's 240 ps
             request registers                                       *(estimate)*, about 400 ps
E3 to E4     request wires to the middle of the die, allocation,     647 ps, with wires of up to
             grant register                                          half the width
E4 to E5     grant wires back to the slice, head pointer select,     647 ps less the macro's 55 ps
             BIST mux, macro setup                                   setup *(estimate)*, about 590 ps
============ ======================================================= ==================================

Throughput
----------

Line rate is one beat per port per cycle in each direction, so
256 bit x 1.5 GHz = 384 Gbit/s = 48 GB/s per link each way. Three things keep
an egress at that rate:

* the next-message copy in the allocator, so one-beat grants follow each
  other without a gap;
* a pool deep enough for the pool-credit loop (below);
* full load defined as every ingress sending to a fresh derangement of the
  ports in each epoch, so every egress is offered one beat per cycle.

Independent uniform destinations saturate an input-queued switch well below
line rate, so the ``random`` run serves as a contention test and not as full
load.

Egress pool sizing
------------------

Pool entries are our own credits toward an egress. The allocator takes one
per beat at the grant and gets it back only when the beat has left the pool.
Counted edge by edge for a beat that goes straight to the tx register:

==== ===============================================================
Edge Step of the pool-credit loop
==== ===============================================================
E4   grant registered, the allocator takes the message's entries
E5   buffer read
E6   crossbar input register
E7   beat into the tx register, its entry freed, release registered in
     the egress
E8   release registered at the allocator, in the middle of the die
E9   first grant that can use the entry again
==== ===============================================================

The loop is therefore 5 cycles, and the entry of a beat that flowed in cycle
``t`` can be granted again at ``t + 5``. At one beat per cycle, a grant thus
finds the beats of the 4 cycles before it still holding their entries. It
also needs all ``L`` entries of its message at once, although its later beats
flow 1 and 2 cycles later. Full rate needs

    entries >= (loop - 1) + L = 4 + 3 = 7

for messages of up to 3 beats. Seven entries, the default, have no spare, so
any stage added to the loop costs line rate and the loop must stay at exactly
5 cycles.

With fewer entries the pool-credit loop sets the rate of any egress that is
offered a beat every cycle, contended or not. With 3 entries:

* one-beat messages reuse each entry every 5 cycles, 3/5 = 60%;
* three-beat messages wait for all 3 entries, which come back at 5, 6 and 7
  cycles, so 3 beats every 7 cycles, 43%;
* two-beat messages leave one entry stranded and get 2 beats every 5 cycles,
  40%.

So 3 entries give about half rate. The requirements' cell estimates (80,000
at 7 entries, 53,000 at 3) put one entry at about
(80,000 - 53,000) / (4 x 5) = 1,350 cells.

We synthesize first at 7. If that comes out above about 110,000 cells, the
largest flat ASAP7 block that sign-off fits, we take the largest value that
fits. The line-rate goal of the ``workload`` run holds only at 7.

=================================== ==========================================
First synthesis at 7 entries        56,872 cells (run synth-p7)
Trial synthesis at 3 entries        46,836 cells (run synth-p3)
``POOL_ENTRIES`` chosen             7, the nearest to 80,000 cells
Planned size, corrected             about 57,000 cells at 7 entries
=================================== ==========================================

The first estimates counted an entry at about 1,350 cells, where trial
synthesis gives (56,872 - 46,836) / 20 = 502. The planned size is therefore
corrected at trial synthesis to about 57,000 cells at 7 entries, with no
logic added or removed. Sign-off's size check allows 1.5 times the planned
size, so the bar is 85,500 synthesized cells.

Class isolation
~~~~~~~~~~~~~~~

A message of ``L`` beats is granted to an egress only when the pool has ``L``
free entries and either its class holds link credits for all ``L`` beats, net
of beats already granted, or at least 3 entries stay free after the grant.
Beats without link credits wait in the pool, so a class whose link credits
have stopped can fill the pool only down to 3 free entries. Three entries
hold the longest message, and a message whose class has its link credits
leaves the pool within the loop, so the other two classes always get
through. At 3 entries the second branch never applies, and only messages
with link credits are granted.

Long messages
~~~~~~~~~~~~~

Whole-message grants alone can starve a long message. One-beat messages from
other inputs take each pool entry and each link credit as it comes back, so
a three-beat message never sees 3 of either at once. This also happens within
one class when the link returns credits one at a time.

Each egress therefore keeps one reservation per class and one hold. The
rule as seen from outside is in Cantan-PFU interface, Long messages. The
allocator makes it in these steps, cycle by cycle:

1. A head message of two or three beats is refused when the pool rule fails
   at its egress. The refused long heads of each egress and class are
   registered every cycle.
2. A free reservation of class ``c`` at egress ``o`` goes to the first input
   among the registered refused heads, in round-robin order from the
   egress's input pointer (the input after the last one granted there), if
   that head is still refused. The reservation registers the input and the
   length. A refused head is never granted in the same cycle, so the
   reserved message is still the head of its queue when the reservation
   takes effect.
3. While class ``c`` is reserved at ``o``, every other request of class
   ``c`` to ``o`` is masked. The net link count of class ``c`` at ``o``
   then only grows, since only the reserved message can take from it.
4. An egress without a hold looks at its reserved classes whose net link
   count covers the registered length, starting at the class after the one
   that held last, and registers the first as its hold, unless the reserved
   message is granted in that cycle.
5. While the hold lasts, every other request to ``o`` is masked, and the
   reserved message is picked first at its input (two such messages at one
   input take turns in the class round robin). It is granted once the pool
   has room for it and neither its input nor the egress is still issuing the
   beats of an earlier grant. Its grant clears the reservation and the hold
   at the same edge.

A reservation thus takes effect two cycles after its message is first
refused, and a hold one cycle after the link credits are there. A reserved
message that fits the pool before it holds is granted in the ordinary way,
which also clears its reservation.

A single reservation per egress is not enough, because a class whose link
credits have stopped could keep it and leave the long messages of the other
classes unprotected. With one per class, such a class keeps only its own
reservation and never takes the hold. A fixed class order for the hold is
not enough either, since one class that keeps reserving would hold the
egress from a ready long message of another, so the hold goes round the
classes. The wait is bounded, because a reserved message with its link
credits waits for at most one hold of each other class, and a hold lasts only
until enough beats with link credits have left the pool, while no grant adds
to it. The three-free rule leaves at least 3 entries that only such beats use,
so the room always comes.

Credits
-------

Credits count beats. For each class the ingress keeps ``size``,
``outstanding`` (credits given upstream and not yet used), ``occupied``
(slots holding a beat) and

    free = size - outstanding - occupied

and while the port is enabled it returns one credit per cycle whenever
``free`` is above zero. The moves between the three counts are listed in
Cantan-PFU interface, Credits. The same rule gives the initial credits after
reset or a partition write, the credit of a leaving beat, the slots of a
dropped message, and the credits on re-enable.

Re-enable never over-returns. The counts are kept through disable and
enable, and a credit is only ever taken from ``free``, so
``outstanding + occupied <= size`` at all times and the link can never hold
more credits than there are empty slots. For example, with a partition of 22,
no credits outstanding and 10 beats held behind a blocked egress, re-enable
returns 12 credits and the other 10 follow as those beats leave. Returning
``size - outstanding`` would have given 22, and the link would have
overwritten 10 unread beats.

Enable and disable take effect only between messages on rx. A disabled port
returns no credits and drops what arrives, and a dropped beat that carried a
credit moves its slot from ``outstanding`` to ``free``.

Partition checks
~~~~~~~~~~~~~~~~

After core reset the windows are class 0 at base 0 size 22, class 1 at base 22
size 21 and class 2 at base 43 size 21. A partition write is refused with
SLVERR and changes nothing unless all of these hold:

========================================= ==============================================
Check                                     Reason
========================================= ==============================================
port disabled in effect and ingress empty the pointers restart at ``base`` without
                                          losing a beat
size at least 3                           a three-beat message needs 3 credits at once,
                                          so a smaller class could never receive one
base + size at most 64                    the window must lie in the buffer
no overlap with the other two windows     one class would overwrite another
size not below ``outstanding``            the link may still spend its old credits
========================================= ==============================================

An accepted write sets ``free`` to ``size - outstanding``. The slice answers
within 4 cycles of the request.

Table access
------------

The table macro has one port and the parser has priority. An AXI table access
takes the first cycle in which that port's parser does not look up, which is
any cycle whose rx register holds no header of an enabled port. Only unbroken
single-beat headers keep the table busy, and under line-rate single-beat
traffic they can do so forever. The slice therefore counts 32 edges from the
earliest edge of the access (Table access in the interface). If none of them
is free, it answers at the last one with the timeout
flag and the csr returns SLVERR without effect, so the AXI port and every
other register stay reachable. The bound of 32 cycles (21 ns) keeps every AXI
access short, and any gap in the traffic within it is used. A disabled port
never looks up, so software that programs a table with its port disabled
never waits.

From the acceptance of a BIST start until BIST ends, table accesses and
``PORT_ENABLE`` writes get SLVERR without effect.

Clocks
------

================ ========= ========== =========================================
Clock            Period    Source     Use
================ ========= ========== =========================================
``clk``          666.67 ps pin        core, every port except AXI
``axi_clk``      1,333 ps  pin        AXI slave, divided by two outside
both, ``shift``  10 ns     tester     scan shift at 100 MHz
================ ========= ========== =========================================

Uncertainty is 20 ps for setup and 8 ps for hold, with 5% on-chip variation
(10% on the SRAM macros, whose view is typical only). Port budgets are link
ports 267 ps, fabric port 333 ps and AXI 667 ps. SLVT cells are at most 28%
of all cells, and LVT is unrestricted.

``axi_clk`` comes from the ``clk`` source, and its rising edges coincide with
every other ``clk`` rising edge. No clock is asynchronous, so the crossing
between ``pfu_axi_slave`` and ``pfu_csr`` is timed as synchronous. Every path
across it gets one ``clk`` period in the worst alignment. The two clock trees
are built to the same insertion delay at the crossing registers, which sit
together in the south band.

The crossing uses a four-phase request and acknowledge. Neither side knows
which ``clk`` edge lines up with an ``axi_clk`` edge, because the divider's
phase is not defined after reset. A one-``clk`` pulse can fall between two
``axi_clk`` edges and be missed, and a one-``axi_clk`` pulse spans two ``clk``
edges and is seen twice. A level held until the other side answers is seen
exactly once whatever the phase. Address and data are held stable while the
request is up, so they are ordinary timed paths. The csr raises ``ack`` only
while ``req`` is high. A request that it has not started is cancelled when
``req`` falls, and one that it has started completes without ``ack``, which
discards the answer.

Resets
------

What each reset does at the pins is given in Cantan-PFU interface, Resets.
Both resets enter a ``pfu_reset_sync`` on their own clock (asynchronous
assertion, release after two edges, bypassed by ``test_mode``). Behind it the
two domains differ.

* In the core domain a two-stage pipeline of plain flops (one beside the
  synchronizer, one at the root of each unit) carries a synchronous reset,
  because the ASAP7 scan flops have no asynchronous reset and the core's
  reset reaches some 17,000 flops. A hold-off is asserted directly by the
  synchronizer output and released by a five-flop chain, so it ends only
  after the pipelined reset has ended everywhere.
* The AXI slave holds about a hundred flops, so the synchronizer output
  resets them directly at the next ``axi_clk`` edge, with no pipeline. The
  same output is ANDed into every AXI ``ready`` and ``valid`` output, so
  these fall with ``axi_rst_n`` and no handshake happens at the edge where
  the flops take their reset. On release the readies rise only once a valid
  has been seen, one edge after the flops leave reset.

The core hold-off forces ``P_rx_crd`` and ``P_tx_valid`` low after their
registers and blocks the capture of rx beats and ``P_tx_crd``. Signals
between the domains (``req``, ``ack`` and the core reset seen by the AXI side)
are cleared by synchronous resets only, so the other domain never samples an
asynchronous edge.

The AXI side sees the core reset as the csr's own pipelined reset, a ``clk``
register, registered once on ``axi_clk``. It can then never see the core
leave reset before the csr has. While it sees the core in reset, its
``ready`` outputs are low and an accepted transfer whose core access has not
completed is answered with SLVERR. A response already waiting is held until
it is taken, and only ``axi_rst_n`` forces the AXI ``valid`` outputs low.

Release of the core reset, with edge 1 the first ``clk`` rising edge with
``rst_n`` high:

====== ============================================================
Edge   Event
====== ============================================================
1, 2   synchronizer stages
3, 4   reset pipeline stages, edge 4 the last at which a flop is held
5      logic runs, ports disabled
7      hold-off chain ends
8      first capture of ``P_tx_crd``, counted at edge 9
====== ============================================================

A credit captured before the counters run would be lost, so the capture
starts 3 edges after the last pipelined reset. The link controller must not
return credits before edge 8, as Cantan-PFU integration notes
says.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must last until every flop behind it has taken a reset edge and
the four-phase handshake is idle. We count the worst chain of each, in edges
of its own clock after the reset pin falls.

``rst_n``, in ``clk`` edges:

===================================================================== =====
Step                                                                  Edge
===================================================================== =====
synchronizer output low, hold-offs act at once                        0
pipelined reset at every unit                                         2
slice-gate enable registers forced on                                 3
every gated flop takes its reset                                      4
AXI side's register sees the csr's reset (next ``axi_clk`` edge)      4
AXI side drops ``req`` and its readies at its next edge               6
csr, still in reset, sees ``req`` low                                 7
===================================================================== =====

``axi_rst_n``, in ``axi_clk`` edges:

===================================================================== =====
Step                                                                  Edge
===================================================================== =====
synchronizer output low, AXI ``ready`` and ``valid`` low at once      0
every AXI flop takes its reset, ``req`` low                           1
csr sees ``req`` low at its next ``clk`` edge                         2
===================================================================== =====

The longest chains are 7 ``clk`` and 2 ``axi_clk`` edges. We specify
16 ``clk`` and 8 ``axi_clk`` cycles, at least twice each chain, so that a
third pipeline stage added in the layout does not eat the margin. Both are
10.7 ns, so one reset pulse from the die serves both domains.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Case analysis
   * - func
     - 0
     - 0
     - 1.5 GHz and 750 MHz
     - ``bist_sel_q`` = 0, the data path drives the macros
   * - shift
     - free
     - 1
     - 10 ns both
     - reset synchronizers bypassed, ``rst_n`` and ``axi_rst_n`` = 1
   * - mbist
     - 0
     - 0
     - 1.5 GHz and 750 MHz
     - none on ``bist_sel_q``, so both sides of the macro muxes and the
       select itself are timed

In ``func`` the select flops are held through their output pin, which is QN
on the kit's flops, so the case value there is 1. In ``mbist`` the select is
left free because it rises in the edge before the first March write (w0 at
address 0) reaches the macros, so its path to the enable, address and data
pins of all five macros of its port must settle in one ``clk`` cycle.

``test_mode`` is set before a test and kept through it, so every mode holds
it. ``scan_en`` changes one shift period before a capture edge and again
before the next shift, so ``shift`` leaves it free with the scan pins' budget
and times both sides of the scan muxes at 10 ns. The tester holds ``rst_n``
and ``axi_rst_n`` high from before the first shift to the end of a test. A
release before the first load changes nothing that the load does not set, so
``shift`` holds them too.

Scan
----

Every flop outside the reset synchronizers is a scan flop. There are 16
chains of equal length, stitched by location after the first global
placement, each a strip of the die walked up its west half and down its east
half so that both ends sit near the south scan pins. Once the clock tree is
built, each chain takes its own flops again leaf by leaf, so that neighbours
in a chain mostly share a clock leaf and need no hold delay. The
``axi_clk`` flops start one chain, and a lockup latch (``DLLx1``, open while
``axi_clk`` is low) joins them to the ``clk`` flops that follow. No chain
ends on the first stage of a synchronizer.

ASAP7 ``SDFHx1`` has only a QN output, so each chain inverts once per flop and
the scan shift test expects that parity. Clock-gate test enables are tied to
``scan_en``, so every flop shifts in ``shift``.

Our count from the register list is about 16,500 flops at 7 pool entries
(1,820 of them in each slice's pool) and about 150 on ``axi_clk``. That gives
16 chains of about 1,100 flops, or 11 us per load at 100 MHz. Chain lengths:
1,104 to 1,105 flops, with one lockup latch (run route-1).

Clock gating
------------

At least 95% of flops sit behind clock gates, in two levels.

================= =========================================== ===================================
Level             Where                                       Enable
================= =========================================== ===================================
slice gate        at each slice's branch point, ingress and   registered next to the gate,
                  egress apart, and one each for allocator,   computed a cycle ahead
                  csr, AXI slave and BIST
leaf gate         register groups: pipeline stages, pool      from the group's own logic,
                  entries, route array rows, rx data          in the same cycle
================= =========================================== ===================================

The slice gates sit near the root, so their clock arrives early, and an
enable coming from a late leaf flop would lose that difference. Each slice
gate therefore takes its enable from a register beside it, clocked from the
same branch point, loaded one cycle before the gate must open. The ingress
gate register loads ``P_rx_valid`` straight from the pin at E1, so the
ingress is clocked at E2. The egress gate opens from the grant at E4, three
cycles before the beat arrives. The allocator gate is open while any slice
gate is.

The rx registers and the ``P_tx_crd`` capture registers hang off the trunk
ahead of the slice gates, because a beat or a link credit can arrive in any
cycle. A captured credit opens the egress gate for the next cycle, in which
the counter takes it.

Ungated flops are the rx valid and ``P_tx_crd`` capture flops (20), the slice
gate enable registers (14), the reset synchronizers, pipelines and hold-off
chains (about 40). About 75 of 16,500, so the share is near 99.5%, against a
limit of 825 ungated flops. Share: 97.2% of flops behind a clock gate in the
synthesized netlist of the fixed RTL, so about 490 flops are ungated. That is
more than the list above because the RTL has no unit gates for the allocator,
the csr, the AXI slave and BIST. Their ungated flops are the difference: 295 in
the allocator, 79 in the csr, 32 in the AXI slave, 19 in BIST and 25 in the
slices' BIST bus registers. The share still passes its limit.

Power
-----

The three bench runs give the activity, and the ratios are standard-cell power
at the typical corner, from the final netlist with extracted parasitics, by
one method for all three runs.

.. list-table::
   :header-rows: 1
   :widths: 12 60 10

   * - Run
     - Traffic
     - Ratio limit
   * - ``workload``
     - every ingress at line rate, all classes, lengths 1 to 3, random data,
       a fresh derangement of destinations per epoch
     - reference
   * - ``idle``
     - links trained, credit returns only
     - at most 15%
   * - ``partial``
     - ``l0`` to ``fab`` and ``fab`` to ``l0`` at line rate, the rest idle
     - at most 35%

Let ``F`` be the share of full-load power that is fixed (trunk clock,
leakage, ungated flops). At idle every slice gate is closed, so the idle
ratio is close to ``F`` and the limit asks for ``F`` below about 15%.

Partial load cannot reach 35%. It moves beats on 2 of the 5 ingresses, 2 of
the 5 egresses and 2 of the 5 crossbar buses, so the power that follows the
beats is 2/5 = 40% of its full-load value, and

    partial ratio = F + 0.4 x (1 - F) = 0.4 + 0.6 x F

which is at least 40% for any ``F``, and about 49% at ``F`` = 15%. No gating
gets below the 40% while power follows the beats moved. We gate per port and
keep ``F`` as low as we can, and the ratio is measured from the first routed
layout and listed with this cause if it misses.

============ ====================== ==============================
Ratio        Limit                  Result
============ ====================== ==============================
idle         at most 15%            6.6% (run power-2)
partial      at most 35%            46.1%, open (run power-2)
============ ====================== ==============================

Power grid and IR drop
----------------------

Static drop is linear in current, so 3% at 1.25 times full-load power is
3 / 1.25 = 2.4% at 1.0 times. Sign-off checks 2.4% per rail on the
``workload`` power, which is 15 mV at 0.63 V. The block is hardened as one
level, so the whole limit is its own.

SRAM power for the analysis is the requirements' estimate, at an access every
cycle: 20 x 1.1 mW = 22 mW for the buffer macros and 5 x 0.4 mW = 2 mW for the
tables, 24 mW in all *(estimate)*.

============ ===============================================================
Layer        Use
============ ===============================================================
M1, M2       followpins on every row
M3           via landings only
M4           macro supply stripes only, inside the macros
M5           straps; straps over each macro with vias onto its M4 stripes,
             twice as dense over the table macros; short channel straps
M6           straps taking under 10% of the tracks a rail, which the crossbar
             needs, and one edge strap at the north and south edges
M7           straps, and one edge strap at the west and east edges
M8, M9       2 um straps (the layers' widest), M9 under every bump
============ ===============================================================

An M4 ring around a buffer macro would short its M4 supply stripes, so the
macros are fed from M5 only. A table macro draws about twice a buffer macro's
current for its area, so its M5 straps are at 1.08 um instead of 2.16 um.

Rows beside a macro end in its keep-out, and a row in a channel can end up to
4.5 um from the nearest M5 strap of its net. Its current then runs along the
0.018 um M2 rail, which was the worst drop of the first rebuilt grid. Where a
rail end lies more than 1.75 um from such a strap, a short M5 strap of that
net is drawn over the channel's rows, with via stacks down to the rails and
vias up to the M6 straps. At 1.75 um a one-sided rail end drops about as much
as the middle of an open-core rail between straps 5.4 um apart. The straps run
only the height of the macro row, so the open core keeps its stacks.

At each core edge the two nets' outermost straps on a layer lie half a pitch
apart. On M6 this left the north rows 3.3 um of M5 from their VDD strap, and on
M7 the ``fab`` table macro at the east edge 10 um from its VSS strap. The net
that is further in at an edge therefore gets one more strap there.

Bumps are one array at a 50 um pitch, VDD and VSS alternating in a
checkerboard, starting 25 um from the die's lower-left corner. On the die of
258.4 x 103.1 um that is columns at x = 25, 75, 125, 175 and 225 um and rows
at y = 25 and 75 um, so 10 bumps, 5 per rail. Each bump is a 16 um square pad
on M9, which contacts the straps of its net that lie wholly under it. M8 and
M9 straps are 2 um wide at a pair pitch of 6.25 um, which divides the bump
pitch, so every pad holds two straps of its net, and the sign-off
configuration lists 80 feed points a rail along them. The first grid, fed at
one point a bump on a 1.6 um strap, dropped 16.6% on VDD at 1.25 times full
load with the SRAM estimates (design review, row 22).

Sign-off takes each SRAM's power from its Liberty view, about 8.3 mW for a
buffer macro and 4.2 mW for a table macro at full load, against the
requirements' 1.1 and 0.4 mW. Its drop check therefore sees about 262 mW where
the requirements count about 98 mW at full load, and it cannot take the
estimate as a macro's whole power. The own IR map, which uses the estimates,
stands in for the requirement. Both figures are given in Cantan-PFU power, IR
drop and clock gating (Static IR drop).

Floorplan
---------

Outline
~~~~~~~

The outline comes from the first synthesis at 56% utilization, macros
included, with the die at 2.5:1 and the long edge north. The plan's estimate
is about 11,500 um2 of cells and 5,000 um2 of macros (20 x 8.36 x 28 um plus
5 x 5.51 x 11.2 um = 4,990 um2 from the abstract views, *(estimate)*):

    core area = (11,500 + 5,000) / 0.56 = 29,460 um2

With a 1.08 um margin around the core and the die at 2.5:1, this gives a core
of 272.7 x 108.0 um (400 rows of 0.27 um) and a die of about 274.9 x 110.2 um,
at 56.0%. The synthesized cell area (9,537 um2, run synth-p7) gave a die of
258.39 x 103.41 um, a core 256.2 um wide and slice columns of 51.25 um, used
from here on (run route-1).

The core is cut into three bands and five slice columns of
272.7 / 5 = 54.5 um:

=========== ========== ==========================================================
Band        Height     Contents
=========== ========== ==========================================================
north band  about 39   rx and tx registers, parser, egress pool, crossbar mux of
            um (36%)   each slice, ``P_tx_crd`` capture
macro row   29.1 um    four buffer macros and the table of each slice, with
                       the read-data registers in the channels
south band  about 40   ingress control (pointers, route array, credit counters,
            um         partition registers), allocator at the middle, control,
                       AXI and BIST at the middle of the south edge
=========== ========== ==========================================================

The north band holds about 1,100 um2 of cells per slice: 1,820 pool flops at
0.36 um2 (``SDFHx1``), 530 rx and tx flops, and the pool and crossbar muxes.
At a density near the block's average of about 50% that is 2,200 um2, or
40 um of a 54.5 um column, so we give it 36% of the core height. The macro
row is the 28 um buffer macro with a 0.54 um halo above and below. These
heights are set from the estimate and revisited after the first placement.

North-edge pins
~~~~~~~~~~~~~~~

Each port has 264 inputs and 264 outputs, so 5 x 528 = 2,640 pins go north,
each port in its own fifth of the edge and in the neighbors' order, which
the pin-order file records. The rx side of a port (``P_rx_*`` and
``P_rx_crd``, 264 pins) is on M5 and the tx side (``P_tx_*`` and
``P_tx_crd``, 264 pins) on M7, bit by bit alternately, so ``rx_data[i]`` and
``tx_data[i]`` sit side by side.

========================================= ==========================================
Item                                      Value
========================================= ==========================================
M5 pitch, M7 pitch (ASAP7 technology LEF) 0.048 um, 0.064 um
edge per port                             54.5 um
pins per layer per port                   264, one every 54.5 / 264 = 0.206 um
in tracks                                 4.3 M5 tracks, 3.2 M7 tracks per pin
least spacing (2 tracks)                  264 x 0.096 = 25.3 um on M5,
                                          264 x 0.128 = 33.8 um on M7
========================================= ==========================================

Spread evenly, the pins leave 3 of every 4 M5 tracks and 2 of every 3 M7
tracks free at the edge. A pin never sits on the track of a supply strap of
its layer, and even at the least spacing the M7 side needs only 62% of its
fifth. The south edge holds 144 pins (106 AXI, 32 scan, and the clocks,
resets, ``scan_en`` and ``test_mode``) on M5 at 0.384 um, 55 um centered on
the middle, with ``clk`` and ``axi_clk`` in the center.

Slices and macros
~~~~~~~~~~~~~~~~~

Each slice column holds its four buffer macros in one row, mirrored in pairs
so that the pin edges (the west edge, on M4) of each pair face a shared
channel. The table macro stands at the slice's east edge, level with the top
of the row, next to the parser.

=========================================== ===========
Width in a slice                            um
=========================================== ===========
four buffer macros, 4 x 8.36                33.4
table macro                                 5.5
gap between the back-to-back banks          0.1
two pair channels and the table channel     12.2
total                                       51.25
=========================================== ===========

The spare 12.2 um goes 34%, 40% and 26% to the two pair channels (4.1 and
4.8 um) and the table channel (3.2 um). The table channel keeps more than its
pins need because the ingress control crosses the row there, between the
parser in the north band and the route array in the south band. The second
pair channel is the widest because global route overflowed at its mouths in
the middle slices (Cantan-PFU layout notes, Placement and global route).
Each pair channel carries the address, data and enables of two macros. Their
128 read-data registers, which are the crossbar input registers, were planned
inside the channel, but the placement caps the cell density there at 35%,
because the wires of cells inside a channel must turn east or west within
the row, and global route overflowed beside the densest channels. On route-8
a pair channel holds 6 to 25 registers, and the others sit outside it. M5 to
M7 pass over the macros, which block M1 to M4.

Crossbar tracks
~~~~~~~~~~~~~~~

Each ingress bus must reach all five egress muxes, so every vertical cut of
the die carries all five buses, 5 x 260 = 1,300 wires. The horizontal layers
offer 1 / 0.064 = 15.6 tracks per um on M6 and 1 / 0.048 = 20.8 on M4, 36.5
together. A band for the buses alone would need 1,300 / 36.5 = 36 um at full
use and about 51 um at 70%, which the outline does not have. The buses run
east-west on M6 over the north band and the macro row instead, and on M4
where it is free.

============================= ======= ============ ============
Region                        Height  M6 tracks    M4 tracks
============================= ======= ============ ============
north band                    39 um   609          812
macro row                     29 um   455          blocked
top 14 um of the south band   14 um   219          292
============================= ======= ============ ============

M6 over the north band and the macro row gives 1,064 tracks, about 960 after
the straps. The other 340 wires need 26% of the 1,323 tracks of M4 in the
north band and of M4 and M6 at the top of the south band. The first global
route judges this, and its congestion map is kept with the run. If it fails,
selection moves to the slice boundaries. A cut with ``w`` slices to the west
and ``e`` to the east then carries 2 x min(w, e) x 260 wires, which is 1,040
at the two middle cuts and 520 at the outer ones.

Allocator, control and clock entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator sits at the top of the south band at the middle of the die, so
its request and grant wires reach at most half the width and the grant
reaches the read logic of every slice in one cycle. Control, AXI and BIST sit
at the middle of the south band next to their pins.

The clock enters at the south middle, where the root is. The trunk runs north
to the top of the south band and along a spine to a branch point at each
slice center. Each branch point holds the slice's gates and their enable
registers, and an ungated branch runs north through a macro channel to the
rx and ``P_tx_crd`` capture registers in the north band. ``axi_clk`` has its
own small tree in the south band.

Spare cells
-----------

From release 1.3 on, the block carries spare cells, so that a late functional
fix can be made in the metal and via layers alone, on the base's cells as
they stand. The plan below is flow/spares.plan; the placement stage builds
it, and the spare check counts it at the final DEF.

**Mix.** Each cluster holds one of each of these, all LVT:

=========== ===================== =====================================================
Kind        Cell                  Use in a fix
=========== ===================== =====================================================
``nand2``   ``NAND2x1``           any gate, with an inverter
``nor2``    ``NOR2x1``            any gate, with an inverter
``inv``     ``INVx1``             polarity, or a pair as a delay
``and2``    ``AND2x2``            a qualifying term
``or2``     ``OR2x2``             a merging term
``aoi21``   ``AOI21x1``           and-or with inverted output
``oai21``   ``OAI21x1``           or-and with inverted output
``xor2``    ``XOR2x1``            a compare or a parity bit
``xnor2``   ``XNOR2x1``           a compare
``ao22``    ``AO22x1``            a 2:1 mux with an inverter for the select
``buf2``    ``BUFx2``             a buffer of the flow's port drive
``buf4``    ``BUFx4f``            a buffer for a longer net or more loads
``flop``    ``SDFHx1``            a state bit, the same scan flop as the design's
``tiehi``   ``TIEHIx1``           holds the inputs of ``nand2``, ``and2``, ``oai21``
``tielo``   ``TIELOx1``           holds every other spare input
=========== ===================== =====================================================

Drives are the smallest whole ones the kit offers for each function: the flow
keeps fractional drives (``xp33`` to ``xp67``) out of the design for their pin
density, and a fix rarely drives more than a few loads. The two buffers cover
a short and a long net. The Vt is LVT, the design's base Vt, in which most of
its flops and gates stand: SLVT would leak several times as much in 1,410 idle
cells and count against the SLVT limit, while a fix that needs the speed of
SLVT can't get it in metal anyway, since the Vt is in the base layers.

**Ties.** Each cluster has its own ``TIEHIx1`` and ``TIELOx1``; every input of
a spare is on one of the two tie nets ``spare_C_hi`` and ``spare_C_lo``, and
every output is open. A fix that takes a spare moves its inputs off the tie
net and keeps the cluster's ties for the constants that it may need. Both tie
levels have loads in every cluster, so that both stay routed.

**Count and place.** 94 clusters of 15 cells, 1,410 cells, about 2% of the
placed cells (route-9 had 73,683 after routing):

* a grid of 3 rows by 13 columns over each of the two standard-cell bands,
  78 clusters. The grid pitch is 19.7 um across and 11.2 um (south) or
  11.8 um (north) up, and keeps 2.16 um from the macro row's edges, where the
  channel mouths are. With the clusters where route-10 placed them, no point
  of a band lies more than 12.8 um from a cluster's centre, within the 20 um
  asked;
* 16 more where a fix is likeliest: two at each slice's egress link credit
  counters (``credit_q``, 10), three along the allocator, two in the csr and
  one in the AXI slave. Each sits at the centre of the registers or cells of
  its part, split west to east.

The spares go in last, into the free sites of the routed layout before fill:
each cell of a cluster, the widest first, takes the free run of sites
nearest the cluster's point, so that no cell, tree or wire of the design
moves for them, and only their tie nets are routed. Placed before
legalization instead (run route-10a), the same clusters pushed their
neighbours aside, and the clock tree and repair that followed came out
different: 1.03 mW more at full load, none of it in the spares, which do not
switch. The global route of route-9 overflowed in one spot only, at the top
of the south band under ``l2``, and its guides put the most wires just above
the macro row in the north band and around the allocator. Placed last, the
clusters add only their short tie nets to that, and the grid rows keep
2.16 um from the macro row's edges all the same.

**Names.** ``spare_C_K``, with the cluster ``C`` (``s0_00`` to ``s2_12`` in
the south, ``n0_00`` to ``n2_12`` in the north, ``credit0_1`` to
``credit4_2``, ``allocator_1`` to ``allocator_3``, ``csr_1``, ``csr_2``,
``axi_1``) and the kind ``K`` from the table.

**Kept as placed.** The spares are fixed once placed (LOCKED, written FIXED
in the DEF), and fill goes round them. The gates, ties and tie nets are also
dont_touch, so that a repair in a later ECO resizes, removes or buffers none
of them. The flops are not dont_touch, because the clock tree builder stops
on a dont_touch flop; with their clock tied low they lie on no timed path,
so no repair sees them. The final stage writes each spare's place and pins
when it places them, and the spare check reads the final DEF and fails if a
spare is missing, extra, of another master, not fixed, moved since then, in
use, or has an input on no net.

**Spare flops.** The flops are tied off: clock, data, scan input and scan
enable all on ``spare_C_lo``, and they are on no scan chain. The choice and
its costs:

============================ ====================================== ======================================
Cost                         Tied off (chosen)                      As sinks of a clock leaf
============================ ====================================== ======================================
clock power                  none                                   about 2.5 uW each at full load
                                                                    (0.49 fF clock pin and about 1 fJ of
                                                                    internal energy a cycle, plus the
                                                                    leaf's share), 0.24 mW for 94
                                                                    *(estimate)*
gating share                 counted as 94 ungated registers        gated or not as their leaf is
skew once a fix uses one     its clock pin joins the nearest leaf   none: already balanced
                             of the right clock and gate, one more
                             0.5 fF on that leaf, about 1 ps there
test coverage of the spares  none until used; a used flop joins a   shift and capture test the flop,
                             chain by the same fix, which also       but its logic stays untested
                             moves that chain's length by one
============================ ====================================== ======================================

A fix that uses a spare flop therefore takes three extra connections: the
clock from a leaf net of the logic it joins, the scan input and output from a
neighbour in a chain, and the scan enable from ``scan_en``.

**How a fix uses them.** A fix is written as a patch (new nets, and pins
connected or disconnected) and applied by the flow's metal-only ECO stage to
the base's final database, which routes only the nets that it touches; see
Cantan-PFU layout notes (Metal-only ECO).

Verification
------------

The RTL is frozen at commit 0280507, the fix of the reset race and the
long-message starvation. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, written in its commit.

The Murphi models (``make model``) come first: one at the message level for
credits, class isolation, reservations and order, and one of the
ingress-allocator-egress pipeline cycle by cycle. They check ownership of
buffer slots and credits, data, order and deadlock. Their results, and what
had to be decided, are in the model checking notes (Results and
Findings); the per-class reservation and the hold that goes round the classes
(Allocator) came from them.

The self-checking testbench is written from this note and Cantan-PFU
interface by someone other than the RTL's author. Its checkers are active in
every run: order within a class from each ingress to each egress, pin-to-pin
latency of uncontended messages, the credit pulse of every read, the link
credit counts against each partition, and the register answers.

================= ==================================================================
Run               Case
================= ==================================================================
``workload``      full load, ``line_rate_pct`` (at least 99.5%) and the power window
``idle``          links trained, credit returns only, link credits into gated
                  egresses
``partial``       ``l0`` and ``fab`` to each other at line rate
``mbist``         March C- on all macros, start refused mid-traffic, enable and
                  table accesses refused during BIST
``mbist_fault``   one stuck bit, found and reported in ``BIST_FAIL``
``resets``        each reset alone and both, mid-traffic, at minimum length, from a
                  random start, in each cycle of an AXI transfer, and an access in
                  the first cycle after each
``config``        enable, disable and partition writes mid-traffic, re-enable with
                  beats held, partition checks
``errors``        every drop case, ``DROP_COUNT``, ``ERR_STATUS``, credits after drops
``partition_end`` partition writes whose end is 128 or more, refused
``starve``        one egress starved of one class's link credits, long messages
                  against one-beat traffic
``single``        one-beat messages in one class at line rate, table access under it
``random``        independent uniform destinations, contention and order
================= ==================================================================
