Grid strengthening after route-4
================================

On the route-4 layout the own IR map read 3.27% on VDD at 1.25 times full
load against 3% (run power-3), and sign-off's drop check, now at the SRAMs'
Liberty power alone, read 5.27% on VDD and 7.37% on VSS against 2.4%
(``signoff run --only power,ir`` on route-4, run so-ir-4). We looked for where
the drop builds up at each load and strengthened those places.

Where the drop was
------------------

Own map, requirements' load. The worst VDD pins were the row ends under and
beside the ``l1`` table macro (x 94 to 104 um, y 36 to 65 um). Rows beside a
macro end in its keep-out, and these rows ended 4.5 um from the nearest VDD
strap on M5, so their current ran along the 0.018 um M2 rail. Once those rows
had straps (below), the worst VDD pin moved to the top row of the north band,
at 18.6 mV against about 11 mV three rows lower. The VDD M6 and M7 straps ended
at y = 98.8 and 99.4 um, while VSS had an M6 strap at 101.5 um, so the top
VDD rows hung 3.3 um of thin M5 below their last M6 strap.

Sign-off's load. Sign-off counts 187 of its 261.5 mW as SRAM Liberty power
(8.25 mW a buffer macro, 4.2 mW a table macro), against 24 mW for the
requirements' estimates, and its worst pins on both rails were the ``fab``
table macro at the east edge (254.5, 58.9):

* The east strip beyond the last bump column (x = 225 um) is 33 um wide. Its
  last VDD M7 strap ran over the ``fab`` table macro (x = 252.2 um), but the
  last VSS M7 strap was at x = 246.8 um, 5 um west of the macro, because the
  next one (257.6 um) fell outside the core. So VSS read worse than VDD
  although the nearest bump of VSS (225, 75) is closer to the macro than that
  of VDD (225, 25).
* The table macros draw 4.2 mW in 62 um2, twice a buffer macro's current for
  its area, through two VDD and three VSS M5 straps of the 2.16 um macro grid,
  each landing on its M4 stripes.

Trials
------

The trials rebuilt the route-4 layout's grid with a copy of the flow's own
grid script, fed it at the configuration's feed points and solved it with
OpenROAD's grid analysis at sign-off's resistances, once with the own map's
load (cells at 1.25 times sign-off's cell power, SRAMs at 1.25 times the
estimates, 123 mW) and once with sign-off's (261.5 mW). The trial script is a
scratch copy and is not kept. Worst drop in % of 0.70 V, VDD / VSS:

============================================== ============== ==============
Grid                                           Estimate load  Sign-off load
                                               1.25x, 3%      1.0x, 2.4%
============================================== ============== ==============
route-4 grid                                   3.30 / 2.62    5.27 / 7.37
channel straps and M6 edge straps (g1)         2.53 / 2.11    5.26 / 7.12
and M7 edge straps (g2)                        2.53 / 2.09    5.26 / 4.27
and M5 at 1.08 um over the table macros (g3)   2.53 / 2.09    4.61 / 4.25
============================================== ============== ==============

The harness reproduced sign-off's figures on route-4 to the second decimal
(5.27 / 7.37 against run so-ir-4), so the table compares like with like. The
own map's own figures differ a little, because it takes cell power from the
``workload`` window at the typical corner.

A first layout with the channel straps alone drew a strap at every rail end
beyond 1.35 um (51 straps, 2,121 via stacks). Its detailed route failed with
2,394 violations, all "Rect Only" on M3 where the M2-M3 and M3-M4 vias of a
stack cross and one on M5 spacing, 0.06 um between a channel strap and a core
strap. The grid generator draws an M3 fill over each such crossing, so the
script now draws the same fill, and keeps 0.1 um from any other strap. The
rule was then changed to one strap across the middle of a row piece short
enough for it (30 straps, 1,197 stacks), with the reach at 1.75 um, where a
one-sided rail end drops about as much as the middle of an open-core rail
between straps 5.4 um apart.

Layouts
-------

================ ======== ======== ========= ================================
Layout           Setup    Hold     Overflow  Notes
                 (ps)     (ps)     (tracks)
================ ======== ======== ========= ================================
route-4          +13.26   +8.42    10        before
flow-ir-1        +17.08   +7.55    5         channel straps, M6 edge straps
route-5          +7.12    +7.31    9         all three changes and the BIST
                                             select polarity; kept
================ ======== ======== ========= ================================

All routed with no router violation. Setup is the flow's figure after the ECO
stage; route-5 gives away 6.1 ps of route-4's 13.3 ps, under half. The worst
paths are the allocator's grant loop (``link_q`` to ``hold_valid_q``) in every
layout, and the run-to-run spread of that loop between layouts with the same
grid near the loop is about 10 ps (flow-ir-1 against route-5 differ only by the
M7 edge straps at the die edges and the table straps, neither near the
allocator), so the loss is not taken as caused by the grid.

The own IR map on flow-ir-1, with the route-4 activity file (most cells keep
their names), read 2.16% on both rails at 1.25 times. The figures of the kept
layout are in the record of the fourth whole sign-off run.

Global route overflow
---------------------

Overflow stayed between 4 and 19 tracks in every layout, with detailed
routing clean each time. The congested gcells are of two kinds, in the
channels of ``l1`` and ``l2`` (the slices under the middle of the crossbar):

* horizontal edges in the gcell row that straddles the macro row's north edge
  (y = 64.41 to 64.98 um) at channel mouths, where the macro blocks M2 and M4
  in the lower half of the gcell and the channel's wires turn;
* horizontal edges of gcells over a macro's pin edge inside the row, whose
  capacity is 7 or 8 tracks (M6 alone with its adjustment) while the global
  router brings the pins' M4 stubs and M6 traffic through them.

Two trials aimed at them, neither kept:

=============================================== ========= =======================
Trial                                           Overflow  Setup at global route
=============================================== ========= =======================
M6 layer adjustment 0.05 instead of 0.1          19        +5.46 ps
two rows kept empty at each mouth, every stage   4         +8.39 ps
=============================================== ========= =======================

The second reached the fewest tracks but not zero, and left the gcells that
straddle the macro's north edge, so it does not remove the cause. It came after
the kept layout had gone into the whole sign-off run and was not taken into it.
Overflow is therefore still open at 9 tracks on route-5.

Review of the change
--------------------

The change went through an independent review (design review, row 27). It
found no serious fault and four minor ones, which are listed there with their
fixes and are not in route-5:

* rail ends at the core's east and west edges are not treated like those beside
  a macro, so 166 VSS rail ends at the east edge lie 4.83 um from a VSS M5
  strap (14.3 mV at 1.25 times, not the worst pin);
* the M7 edge straps lie on the tracks of seven north M7 pins, which the
  router passed by jogging;
* 13 VSS channel straps end inside an M6 VSS strap and get one or two of
  their four M5-M6 vias;
* a strap across the middle of a row piece can be moved past the reach
  without a message, which does not happen in route-5.
