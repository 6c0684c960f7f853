Route-8: channel density and global route overflow
==================================================

Route-8 (commit 089cf5b) is route-7 with one placement change. Global route
ends with no overflow after the first and the final route, where route-7 left
5 and 6 tracks.

Cause
-----

Route-7's congestion report put the tightest area of its final route in
channel A of ``l2`` (116.3, 55.9 um), at 117% of what detailed routing can
fill, and 3.4% of the die above 100%. Three of its six overflowing gcell
edges lay in the column just west of that channel, over ``l2``'s bank 3,
where M6 is the only horizontal layer. The trials before this run had looked
at the load on M6 over the bank and at the router's capacity there
(run record Global route overflow: trials after route-7). The channels themselves had not been looked at:
the placer had filled the channels to 38% to 72% of their area, with 47 to
116 registers in each.

============== ========= =========== ============
Channel        Width     Route-7     Route-8
============== ========= =========== ============
A, ``l0``      4.11 um   48% (47)    27% (8)
B, ``l0``      4.82 um   62% (82)    26% (13)
A, ``l1``      4.11 um   62% (48)    25% (25)
B, ``l1``      4.82 um   65% (70)    30% (8)
T, ``l1``      3.20 um   52% (83)    19% (22)
A, ``l2``      4.11 um   57% (61)    28% (6)
B, ``l2``      4.82 um   63% (80)    30% (13)
B, ``l3``      4.82 um   72% (116)   40% (19)
T, ``fab``     3.20 um   38% (72)    62% (96)
============== ========= =========== ============

Cell area over channel area between the row's south and north edges, with the
number of registers in parentheses, from the global route stage of each run
(a selection; the other channels follow the same pattern). The T channel of
``fab`` lies east of the last bank and is not capped.

A channel carries the pins of one or two banks, so its wires already fill its
vertical tracks. Each cell placed in it adds pins and wires that must turn
east or west inside the row, where only M6 passes over the banks on either
side.

Fix
---

A partial blockage of 35% density now covers each channel between two buffer
macros over the row's height, as the 40% blockages already did at the
mouths (flow/place.tcl, ``channel_density``). The spans between a slice's
bank 0 and the next slice's bank 3 take in the table macro and the space
under it. Like the mouth blockages, they guide global placement only.

Three trials took the placement and the rest of the flow up to global route
from route-7's scan stage, each with one cap:

========== ======= ======= ========= ========= ===========================
Cap        First   Final   Setup     Hold      Tightest area
========== ======= ======= ========= ========= ===========================
none       5       6       +1.97     +8.77     117%, 3.4% of die over 100%
25%        2       4       +10.02    +2.90     114%, 1.3%
35%        0       0       +0.90     +8.62     115%, 1.2%
45%        2       4       +7.38     +8.89     115%, 0.9%
========== ======= ======= ========= ========= ===========================

Overflow in tracks after the first and the final global route, slack in ps at
the end of the global route stage. The first row is route-7, and the others
are runs layout-c25, route-8 and layout-c45. Every cap took the densest
areas down, and only the 35% cap left no edge over. The overflow does not
fall evenly with the cap, so the result at 35% has little margin, and a
change of netlist or placement may bring a track or two back.

The 35% trial was taken through detailed routing and is route-8: the whole
flow by make from commit 089cf5b gave a final DEF identical to the trial's.

Results
-------

============================== ================ ================
Figure                         Route-7          Route-8
============================== ================ ================
Overflow, first / final route  5 / 6            0 / 0
M6 nets across ``l1`` | ``l2`` 859              754
Detailed route, first pass     7,172            6,481
Detailed route, final          0                0
Setup, hold (flow, final)      +6.94, +6.65 ps  +7.25, +9.06 ps
Utilization after repair       71.5%            71.0%
============================== ================ ================

Before the repair at global route the worst setup path is the ingress
free-list update of ``l2`` (-23.66 ps), and repair closed it. The final worst setup path runs from
``l2``'s table macro to its ingress occupancy flags (+7.25 ps), and the grant
loop has +9.62 ps.
