Global route overflow: trials after route-7
===========================================

Route-7, the layout of release 1.0, ends its global route with 6 tracks over
the adjusted capacity (5 after the first route), while detailed routing is
clean. Three attempts had taken it from 11 to 6 (run record Route-7: AXI reset hold-off, edge straps and global route overflow). The
trials here looked for its cause once more and for a fourth fix. All of them
start from route-7's saved stages, and none was taken: the release layout is
unchanged.

Trials of the router alone (run gr-trials, commit 49a4605) route route-7's
repaired design again, whole, with one change to the router's capacity, by
``make flow-groute-trial`` (flow/groute_trial.tcl). The placement trials
(runs layout-u0 and layout-u1) redo placement to global route from route-7's
scan stage with the keep-out under the table macros of flow/place.tcl, by the
flow's own stage scripts with ``keep_under_tables`` set to 1.

Where the overflow lies
-----------------------

In route-7 and in every whole reroute of its design, two or three of the
overflowing gcell edges lie in the column x = 111.15 to 111.72 um, the last
gcell over ``l2``'s bank 3 before its pin edge (111.82 um). In route-7 one
more lies at the pin edge of ``l2``'s bank 0; the rest lie in the north and
south bands. Over a
bank the buffer macro blocks M1 to M4, so M6 is the only horizontal layer
there, with 7 to 8 tracks a gcell after its 10% reserve. The guides of
route-7 fill it: 7 to 9 nets in every gcell row over the whole width of
``l2``'s bank 3, fewer only where a power strap takes the tracks.

Of the 274 nets that cross the middle of that bank on M6, 134 have no pin in
the macro row at all, and 120 carry a read register's output (``beat_out``)
into the crossbar. The boundary between ``l1`` and ``l2`` is the busiest of
the crossbar: 859 nets cross it on M6 and 1,053 on M4 over the core's height
(route-7's crossbar report). Some read registers of ``l2`` sit west of bank 3,
below ``l1``'s table macro, so their read data also crosses the bank on M6.

The router ends its rounds against overflow once every edge over its adjusted
capacity still has free tracks (tools/README.rst, Global routing), so a
layout reaches zero only where no edge is left over at that point.

Trials of the router alone
--------------------------

======================================================= ========= ==========
Trial (run gr-trials unless named)                      Overflow  Rounds
======================================================= ========= ==========
whole reroute, reserves as in the flow                  5         26
the same, up to 100 rounds                              5         26
M6 reserve 0 (10% before)                               3         24
M4 and M6 reserves 0                                    0         15
M6 share of 0.2 taken off over each macro (a region)    2,308     9
M6 obstruction on one gcell row in six over each bank   4         25
the same, one row in four                               9         23
gcell origin 0.24 um up (run gr-origin)                 5         26
routability-driven placement (run layout-p1)            5 / 6     26
======================================================= ========= ==========

Overflow in tracks. Run gr-origin added ``-grid_origin {0 240}`` to the route
of the trial script, and run layout-p1 added ``-routability_driven`` to both
placements of flow/place.tcl, each for that run only; layout-p1 reads 5 after the first route
and 6 at the end, as route-7. Neither change is kept.

* More rounds change nothing: the router stops at the same point.
* The region adjustment left about one track on each edge inside the region,
  whatever the share, so the router moved most wires off the macros and the
  edges that stayed overflowed. It cannot model a smaller share over the
  macros, and the flow does not use it.
* M6 obstructions over the banks push through traffic into the bands, but
  the overflow moves with it and does not fall below 4.
* The gcell origin moved only the written guides; the gcells stayed.
* The placer's routing estimate stayed under its target, so the
  routability-driven placement swelled no cell and placed every cell where
  route-7 has it.
* Only removing the M4 and M6 reserves gives no overflow on the saved
  design. That changes only the capacity that the count is made against:
  every edge over it had free tracks before, and the detailed router already
  closes clean with the reserves (run record Route-7: AXI reset hold-off, edge straps and global route overflow). Run layout-r0 took the
  whole global route stage, repairs included, and the rest of the flow from
  route-7's clock tree with both reserves at 0: the first route read 0 tracks
  and the last 1, detailed routing closed clean from 7,523 violations in its
  first pass (route-7: 7,172), and the flow ended at +7.56 ps setup and
  +6.84 ps hold (route-7: +6.94 and +6.65). So even without the reserves the
  repairs leave an edge over, and it is not taken as a fix.

Placement trials
----------------

======== ========= ==================================== ======= ======= ========= =======
Run      Commit    Change                               First   Final   Setup     Hold
======== ========= ==================================== ======= ======= ========= =======
route-7  3843798   none                                 5       6       +1.97     +8.77
u0       49a4605   top 0.6 um under each table empty    3       2       -5.31     +4.88
u1       ceb878a   whole space under each table empty   4       7       -20.08    -3.84
======== ========= ==================================== ======= ======= ========= =======

Overflow in tracks after the first route and at the end of the global route
stage; slack in ps from the flow's report at global route, slow corner for
setup and fast for hold. The keep-out of layout-u0 cut the blockage around
each tap row, and a tap column crosses the space in every row, so only the
top 0.6 um under each table stayed empty; ceb878a cuts it around the taps'
x spans. Layout-u1 keeps the space under each table (5.51 by 16.8 um, less
any tap column) empty through every stage. Its reroute after the repairs read 29 tracks and its final route 7.
Its setup fell by 22 ps on the allocator's grant loop, which the new
placement moved, and its worst hold path, into a buffer macro of ``l3``,
missed by 3.84 ps. The overflow at ``l2``'s bank 3 stayed.

Reading
-------

A change as small as layout-u0's, 0.6 um of blockage under each table, moved
the overflow from 6 to 2 tracks and the setup slack by 7 ps, and the full
keep-out moved it back to 7. Across all trials with the reserves it lies
between 2 and 9 tracks, and the gcells at ``l2``'s bank 3 return in every
one of them. The overflow therefore follows the load of M6 over the banks beside the busiest crossbar
boundary, and no trial removed that load. It stayed open at route-7's 6
tracks, which is the figure of release 1.0; layout-u0's 2 tracks came
with a setup loss, from a blockage whose effect was not understood then.

At that point the reading was that only a change of the floorplan (another
macro row height or pin order) or less crossbar traffic through the row
would remove it.

Layout-u0's result pointed elsewhere: the cells near the macro row, not the
through traffic, decided the figure. Route-8 took that up. Route-7's
tightest area lay in channel A of ``l2``, next to the overflowing gcells over
bank 3, and the placer had filled the channels to 38% to 72% of their area.
With the cell density inside the channels capped at 35% for global
placement, global route ends with no overflow after the first and the final
route (run record Route-8: channel density and global route overflow).
