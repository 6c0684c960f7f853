Power trials on route-8
=======================

Release 1.1 (route-8) draws 73.14 mW of standard-cell power on the bench's
full-load window (run signoff-8). The aim of this work was 65.8 mW, 10% less,
with the function, outline, pins, constraints and limits unchanged. These
trials took route-8's netlist through the layout with one change or a few at a
time, and led to route-9 (run record Release 1.2).

Where the power was
-------------------

``make power-ratios power-breakdown`` on a clean build of route-8 (the build
of commit 3f345ef, run power-8) gave the same 73.14 mW and this split by class:

============== ======== ===================================================
Class          mW       What it holds
============== ======== ===================================================
clock          18.46    tree buffers and clock gates (4.60 in the trunk)
registers      23.52    the 17,654 scan flops
logic          16.34    synthesis's gates and those that repair rebuilt
hold           5.77     12,874 hold cells (7,904 BUFx2, 4,970 BUFx4)
repair         4.30     buffers of setup and slew repair
ports          4.39     2,771 port buffers (BUFx4), with the 5 fF outside
leakage        0.36
============== ======== ===================================================

The hold cells by the kind of pin that they delay:

=============== ======= ========
Endpoint        Cells   mW
=============== ======= ========
scan input      5,562   0.88
register data   3,855   2.55
macro pin       3,428   2.34
output port     0       0
mixed or other  29      0.01
=============== ======= ========

Estimate used to judge the trials
---------------------------------

A gate-level bench run takes about an hour a layout, so each trial was judged
by an estimate: its routed DEF and SPEF at the typical corner, with the
workload activity of power-8 (``make power-estimate POWER_DEF=...
POWER_SPEF=... POWER_ESTIMATE_SAIF=...``). Cells that route-8 lacks take the
activity that the timer propagates from their inputs. On route-8 itself the
estimate is the measured 73.14 mW. Two layouts were also measured on the
bench, below.

Trials
------

Each trial ran the layout from route-8's placement or clock tree stage with
the changes of the row before it, unless the row says otherwise. Slack is the
flow's final report, overflow is tracks over the adjusted capacity after the
first and the final global route, and cells exclude fill and taps.

=========== ============================================ ======= ====== ===== ====== ======== ========
Run         Change                                       Setup   Hold   Ovfl  Hold   Cells    Estimate
                                                         ps      ps           cells           mW
=========== ============================================ ======= ====== ===== ====== ======== ========
route-8     release 1.1                                  +7.25   +9.06  0/0   12,874 83,055   73.14
layout-hb   delay cells free for hold repair             +6.17   +8.80  1/0   8,146  77,882   69.51
layout-hbm  hold margin 10 to 4 ps, ECO margin 0 to 2    +4.75   +6.71  1/1   7,241  77,846   69.30
layout-so   scan chains ordered by clock leaf            +6.01   +6.19  1/0   4,563  74,886   68.34
layout-mc   macros clocked one buffer level earlier      +3.69   +6.90  1/0   3,865  74,576   68.06
layout-rp   mc with power recovery after the tree        -2.52   +6.68  1/0   3,880  74,419   67.96
layout-pb   mc with delay cells at one-register inputs,  -3.33   +6.28  3/0   4,841  75,480   66.57
            BUFx2 at the other ports
layout-cg   pb with clock gates of up to 32 flops        +1.82   +6.29  5/2   5,798  74,722   n/a
layout-c1   mc, delay cells for hold repair alone, port  +11.33  +2.42  0/0   5,345  75,144   67.63
            delay cells (HB3xp67), reset bypass kept
layout-c2   c1 with port budgets read again on wires     +18.36  +4.23  1/1   4,430  74,753   68.43
layout-c3   c2 with BUFx2 at the other ports             +14.52  +4.74  3/0   4,141  73,708   67.46
layout-c4   c3 with hold repair kept to missed ends      +17.22  +2.14  0/1   1,475  71,807   67.52
layout-c5   c4 with a setup margin of 10 ps              +12.08  +2.11  3/3   1,489  71,682   67.54
layout-c6   c4 with the tree built to 65 ps slew         +4.54   +2.41  0/0   1,883  n/a      67.18
layout-c7   c3 with the tree built to 65 ps slew         -2.36   +7.06  1/2   4,510  n/a      66.63
layout-cg16 c4 with clock gates of up to 16 flops        +5.01   +2.19  3/4   1,984  70,689   n/a
layout-c4b  c4 with cells moved from overflowing edges   +17.22  +2.14  0/1   1,475  71,807   n/a
layout-c9   c3 with leaf gates sized down after the tree +6.15   +6.25  0/1   4,299  74,488   67.21
=========== ============================================ ======= ====== ===== ====== ======== ========

Two layouts were also measured on the bench, as release 1.1 was (``make
power-ratios``, typical corner, extracted wires, the bench's windows):

=========== ============ ======== ========= ========
Run         Layout       Workload Idle      Partial
=========== ============ ======== ========= ========
power-c3    layout-c3    66.89 mW 7.27%     47.60%
power-c4    layout-c4    66.63 mW 7.29%     47.72%
=========== ============ ======== ========= ========

The estimate reads 0.6 to 0.9 mW above the bench on these layouts, since the
timer's propagated activity on the new cells is higher than the simulated
one.

The estimates of layout-cg and layout-cg16 are not given: their clock gates
and enable nets have other names than route-8's, so the activity file misses
the gated clock nets, which the timer then takes to toggle with the clock.
Route-9 is layout-c3, built again from the committed scripts.

What each trial showed
----------------------

Delay cells. The dont-use list of the flow was the platform's, whose
``*xp*_ASAP7*`` also bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``.
Hold repair therefore delayed with ``BUFx2`` and ``BUFx4``, which give 12 to
19 ps at the fast corner. A delay cell gives 11 to 30 ps for about a fifth of
the switching energy. Freed, they took the hold cells from 12,874 to 8,146 and
the estimate down 3.6 mW (layout-hb). They routed with no router violation on
every trial, and sign-off's DRC and LVS run on route-9 in release 1.2. Setup
repair also took them as buffers on late paths when they were free for every
step (Tools, Hold repair), so from layout-c1 on they are free only while hold
is repaired.

Scan hops. The chains were stitched by location before the tree was built.
On route-8, 11,857 of 17,633 scan hops joined flops on different clock leaves,
and those carried 5,495 hold cells, while the 5,776 hops within a leaf
carried 35. The chains are now ordered again after
the tree, leaf by leaf in a loop over the leaves' centres, each keeping its
own flops, its length and its lockup latch (flow/scan_order.tcl). Hops across
leaves fell to 3,219 and hold cells at scan inputs to 1,298 (layout-so). The
chain and shift checks pass on the new order.

Macro inputs. The register files and tables need 50 ps of hold at their
inputs, and each macro was clocked level with its nearest register. On
route-8 their inputs had 34 to 115 ps of setup slack at the slow corner
(write address and table enable the least), while the table read was the
worst setup path of the block (+7.2 ps). Fed from two buffer levels above the
leaf, a macro is clocked about one stage earlier: hold cells at macro pins
fell from 1,629 to 743 (layout-mc), and the table read is no longer among the
worst paths.

Hold margin. The flow repaired hold to 10 ps because sign-off once read the
worst hold 4.6 ps below the flow, on a path from ``scan_in`` (route-1). Port
budgets count from the register whose clock arrives nearest the mean, which
the constraints pick when they are read. Every stage from global route on read
them before its parasitics, so the flow picked that register on a layout
without wires. On route-8's final layout the register so picked arrives
14.8 ps after the mean at the slow corner and 8.5 ps after it at the fast one,
while the one picked with the extracted wires lies within 0.03 ps of it. The
flow therefore timed every input and output against a late edge: input hold
and output setup looked better than sign-off reads them. The stages now read
the constraints again once their parasitics are in (``read_port_budgets``,
from layout-c2 on). With that, the margins are 4 ps at the tree and global
route stages, for the change from estimated to routed wires, and 2 ps on the
routed layout. Route-9's flow and sign-off figures are compared in its
release record.

Ports. Inputs that feed one register's data pin alone (1,321 of them, the rx
data and framing) needed a hold cell behind their port buffer, because those
registers are clocked 12 to 30 ps after the mean arrival from which the input
delay counts. They now get a delay cell (``HB3xp67``) as their port buffer,
and the other ports a ``BUFx2`` in place of a ``BUFx4``. The port class fell
from 1.91 to 0.81 mW of internal power in the estimate (layout-c3).

Trials not taken:

* Power recovery after the tree (layout-rp) resized 9,340 cells, left setup
  at -12 ps before global route and -2.5 ps at the end, and gained 0.1 mW.
* Clock gates over up to 32 or 16 flops (layout-cg, layout-cg16), from
  synthesis, cut the gates from 2,558 to 1,005 or 1,425. A gate's clock pin
  loads the tree with 2.3 fF, as much as six flops, and gates of five to
  eight flops put 4.1 pF of the 9.0 pF that the tree's buffers drive on gate
  pins (layout-c4). The larger gates needed trees of their own (1,013 leaf
  buffers behind the gates in layout-cg), both layouts overflowed at global
  route and missed setup before the ECO round, and the change would have
  given a new netlist to every proof. The estimate could not judge them.
* Hold repair kept to the endpoints that miss (layout-c4) cut the hold cells
  to 1,475 with no change in the estimate, and its final global route left one
  track over (Tools, Hold repair).
* A setup margin of 10 ps (layout-c5) changed the estimate by nothing, and
  its global route overflowed by three tracks.
* A tree built to 65 ps at the slow corner (layout-c6, layout-c7) had 600
  clock buffers against 674, and the clock class of the estimate stayed at
  12.8 mW: the gates kept their sizes (Tools, Hold repair).
* Leaf gates sized down after the tree (layout-c9): 2,010 of them went back
  to the smallest size that kept their clock pins within 50 ps at the slow
  corner. The clock gates' share of the estimate fell by 0.2 mW and the
  whole by 0.25 mW, the routed clock pins reached 56 ps at the slow corner,
  and the final global route left one track over.
* Moving cells out from under an overflowing gcell edge and routing again
  (layout-c4b, three rounds) moved the edge by a micron and left the track:
  the wires there cross the edge on their way along the crossbar.

What limits the figure
----------------------

The trials that closed timing lie between 67.2 and 68.4 mW in the estimate,
and they scatter by about 1 mW with the repair of each layout. After these
changes the hold cells are under 1 mW. The rest is the flops (23.5 mW), the
clock network (18.5 mW, of which 5.3 mW in the 2,558 leaf gates and their
nets), the crossbar's logic and repair buffers (about 9 mW, set by the
5x5 crossbar's wires across the die) and the ports' 5 fF loads. None of these
moves without a change of the netlist or the architecture.
