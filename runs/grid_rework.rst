Power grid rework
=================

Run signoff-2 read 37.6% of static drop on VDD and 26.2% on VSS against
2.4%, and the own IR map read 15.2% and 7.7% at 1.25 times full load against
3%. Both were far out, so we rebuilt the grid above M5 and the way the bumps
feed it.

Cause
-----

Scratch grid trials (run ir-exp-1) took the routed layout of run route-3,
replaced its grid with each candidate, and solved both rails with OpenROAD's
grid analysis at the kit's sheet and cut resistances (M7 to M9 at
0.401 ohm a square). The load was either the requirements' estimate (cells at
1.25 times their sign-off power, each buffer SRAM 1.375 mW and each table SRAM
0.5 mW, 124 mW in all) or sign-off's own (each SRAM's Liberty power plus the
estimate, 262 mW). The trial scripts were scratch copies of
``flow/grid.tcl`` and are not kept, so their figures are indicative only.

* Fed at one point a bump, as the plan had it, the cells right beside each
  VDD bump already saw 161 mV at sign-off's load, so most of the drop lay in
  the one 1.6 um strap that took each bump's whole current.
* Fed at every M9 node, the grid below M9 still dropped 4.2% on VDD at the
  requirements' load, mostly in the macro row and at the rail ends of the
  narrow channels between SRAMs.

Trials
------

All rows but the first feed each bump over a 16 um pad on M9 (every strap of
its net under the pad). Drop in % of 0.70 V, VDD / VSS:

==================================================== ============ ============
Grid                                                 Estimate     Sign-off
                                                     load, 1.25x  load, 1.0x
==================================================== ============ ============
first grid, one point a bump                         16.6 / 8.6   34.5 / 24.0
first grid, every M9 node fed                        4.2 / 2.8    6.1 / 10.2
first grid, 16 um pads                               6.3 / 4.2    11.4 / 15.1
M8, M9 2 um at 6 um pitch                            5.0 / 3.3    7.8 / 11.7
  and M7 1.0 um                                      4.8 / 3.2    7.0 / 10.9
  and M5 at 2.7 um pitch                             3.6 / 2.5    7.8 / 9.8
  and M6 at 5.4 um pitch                             2.8 / 2.5    5.3 / 6.8
M8, M9 at 6.25 um, M5 at 2.7, M6 at 5.4              2.4 / 2.1    not run
M8, M9 at 6.25 um, M6 at 5.4 (kept)                  2.6 / 2.4    not run
==================================================== ============ ============

The rows at a 6 um pitch used a looser feed rule than the flow (any strap
touching a pad), which the review of the change found. The last two rows use
the flow's rule.

Layout
------

Doubling the M5 straps also doubles their via stacks down to M2, which block
M3 and M4. With them the flow missed setup by 13.7 ps at global route and
6.7 ps after the ECO round (grant loop, ``link_q`` to ``hold_valid_q``); the
same layout with M5 left at 5.4 um had 13.9 ps to spare at global route. The
kept grid is therefore M5 at 5.4 um, M6 at 5.4 um, M7 unchanged, and M8 and M9
at 2 um on a 6.25 um pair pitch. Run route-4 rebuilt the layout with it:

============================ ============ ============
Figure                       route-3      route-4
============================ ============ ============
Setup, global route          not recorded +12.2 ps
Setup, final                 +4.4 ps      +13.3 ps
Hold, final                  +9.0 ps      +8.4 ps
Global route overflow        not recorded 10 tracks
Router violations            0            0
Feed points a rail           5            80
============================ ============ ============

The routed ECO stage now repeats its round while slack misses and improves.
Route-4 needed one round, which took hold from -6.0 ps to +8.4 ps. The
measured drop on the final layout is in the record of the third whole sign-off
run.
