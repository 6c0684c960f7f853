Route-7: AXI reset hold-off, edge straps and global route overflow
==================================================================

Route-7 (commit 3843798, layout scripts and RTL as of f5e8c04) is the
layout of release 1.0. It carries the fix of a serious fault in the AXI
slave, the last two grid faults of design review row 27, and three changes
aimed at the global route overflow.

AXI reset hold-off
------------------

A write or read whose ready was high when ``axi_rst_n`` fell was taken at the
next ``axi_clk`` edge and lost, because the readies came from registers that
the synchronized reset cleared only at that edge (design review row 30). Each
of the five AXI ready and valid outputs is now ANDed with the synchronizer's
output, which falls at once with ``axi_rst_n``. A first version also took the
reset into the slave's take conditions. Sign-off's crossing check then found
40 registers reached asynchronously by ``axi_rst_n``. The flops clear at that
edge anyway, so the take conditions went back as they were, and the six
synchronously reset registers that the check still lists (accept, request
and response flops) are entered as a crossing with its reason, as the core
reset's are.

========================================== ============ ==================
Check                                      Before       Route-7
========================================== ============ ==================
``make axi-reset-holdoff``, design         6 of 6 taken 0 of 16 taken
same bench, old slave (bad case)           not run      16 of 16 fail
bench ``resets``, AXI monitor              from edge 2  every edge
sign-off ``crossings``                     pass         pass (with entry)
========================================== ============ ==================

The main bench's monitor now checks the outputs at every edge of an AXI
reset, the first included, and the ``resets`` test drops ``axi_rst_n`` with a
ready high and with a write and a read response waiting. Each of the five
mutants that remove one AND fails the bench, and all five passed the old
monitor.

Edge straps
-----------

The rows at the east core edge ended 4.8 um from a VSS and 2.1 um from a VDD
M5 strap, and at the west edge 3.0 um from a VSS strap, where rows beside a
macro are held to 1.75 um. The grid now draws a full-height M5 strap at each
edge for each net that lies too far, two strap widths clear of the other net.
A first try put the two nets 0.12 um apart, and the grid generator dropped
those straps without a message. The flow now checks each edge strap's place
against the other net's straps and stops on a clash (seen failing once, on a
VSS strap 0.24 um from a VDD strap). The north pins also keep off all edge
straps on M5 and M7, where seven M7 pins lay on the M7 edge straps before.

Global route overflow
---------------------

Route-6 read 8 tracks after the first global route and 11 after the
incremental reroute that follows the repairs. The first trial of this session
(route-7a, the new netlist on route-6's scripts) read 8 and 37. The overflow
sat at the mouths and pin edges of the B channels of ``l1`` and ``l2``.

============ ================================== ======= ======= ====== ======
Run          Change                             First   Final   Setup  Hold
============ ================================== ======= ======= ====== ======
route-7a     AXI fix on route-6's scripts       8       37      +2.98  +8.54
layout-b1    B channels 4.86 um, edge straps    2       14      +7.64  +7.65
layout-b2    and guides from a whole route      2       7       +10.21 +7.24
route-7      as b2, final RTL                   5       6       +6.94  +6.65
============ ================================== ======= ======= ====== ======

Overflow in tracks over the adjusted capacity, slack in ps from the flow's
final report. Detailed routing was clean on every run. Channel B took width
from channel T, whose west side has the table's pins only. The incremental
reroute after the repairs works only near them and stopped after its passes,
where a whole route of the repaired design converges further, at a cost of
seven seconds. Route-7's six tracks lie in gcells that straddle the pin edges
of ``l2`` banks 3 and 0 (capacity 7 to 8) and in two busy gcells beside the
row. The overflow stays open with this figure, after the empty mouth rows of
route-6 and the two changes here (Cantan-PFU layout notes, Placement and
global route).

Timing
------

Setup fell from +14.59 ps on route-6 to +6.94 ps. The trial route-7a shows
that the loss comes with the netlist that synthesis made after the RTL change
(56,699 cells against 56,499), on the allocator's grant loop, and the channel
and grid changes gave some of it back. Hold is +6.65 ps. The die is 258.12 by
103.41 um (26,692 um2), sized by the flow from the new netlist's area.
