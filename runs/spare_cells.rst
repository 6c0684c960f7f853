Spare cells in the base
=======================

Release 1.3 adds 1,410 spare cells in 94 clusters to release 1.2's layout
(route-9), so that a later functional fix needs metal and via masks only. The
plan is in Cantan-PFU design specification (Spare cells), and how the flow
places them in Cantan-PFU layout notes (Spare cells). The RTL, netlist,
outline, pins, constraints and every stage before the spares are release
1.2's. Three placements were tried, each on the same plan and netlist.

The synthesis, place-and-route, simulation and equivalence tools, and the
step that each runs, are named in tools/README.rst.

======================= ============================================== =========== ========== ==========
Run                     Where the spares go                            Flow setup  Flow hold  Full load
======================= ============================================== =========== ========== ==========
route-9 (release 1.2)   none                                           +14.5 ps    +4.7 ps    66.89 mW
route-10a               placement stage, after repair, legalized with  +15.4 ps    +6.9 ps    67.92 mW
                        the design's cells
layout-w1               placement stage, into free sites after         +11.8 ps    +6.4 ps    not run
                        legalization
route-10                final stage, into free sites of the routed     +14.5 ps    +5.4 ps    66.90 mW
                        layout before fill
======================= ============================================== =========== ========== ==========

Flow setup and hold are the final stage's worst slack over both corners, on
the flow's own extraction. Full load is standard-cell power of the bench's
``workload`` run at the typical corner, from the final netlist with extracted
parasitics (``make power-ratios``), as release 1.2's was measured.

Route-10a
---------

Commit 07a3611 placed each cluster in the placement stage, after its repair:
at its grid point or named logic, moved to the emptiest window of its size
within 3.24 um (measured in bins of 0.54 um), in rows of 2.2 um, and then
legalized with the rest of the design and locked. The stage's own timing was
unchanged, but legalization moved the neighbours of each cluster, and the
clock tree, the hold and setup repairs and the routes that followed all
differed from route-9's.

Its power, by class, against route-9 (``make power-breakdown``, workload, mW):

=============== ========= ========== ==========
Class           route-9   route-10a  Change
=============== ========= ========== ==========
clock           17.97     18.44      +0.47
registers       23.82     23.72      -0.10
logic           16.07     15.92      -0.15
hold cells      1.50      1.82       +0.32
repair buffers  3.96      4.45       +0.49
port buffers    3.19      3.17       -0.02
leakage         0.38      0.39       +0.01
total           66.89     67.92      +1.03
=============== ========= ========== ==========

Hold cells rose from 4,141 to 4,505, those at macro pins from 762 to 1,004.
The spares themselves do not switch, since every input is tied, so none of
the 1.03 mW is theirs beyond their leakage: the rise is the scatter of a new
tree and new repairs, of the size that seventeen layout trials on route-8
showed (run record Power trials on route-8). Idle was 7.13% and partial
47.31% of full load. 67.92 mW misses release 1.3's bound of 67.4 mW.

Sign-off on route-10a, with ``--only`` (run base-try, signoff 1.6d, 4 jobs):
placement, structure, grid, LVS, crossings (8 of 8), equiv, macros,
electrical, slack (60 of 60), routing, gate-level runs (22 of 22) and DRC
passed; antenna is not applicable. The run was stopped in the constraint
audit of ``clocks`` once route-10a was left, so ``clocks`` has no result on
it. The project's own checks on it: spares, scan (16 chains shift, the spare
flops off the chains), the routed netlist's proof against the RTL
(equivalent), the views check (20 of 20) and the gating and SLVT shares
(96.70% and 24.43%) passed.

Layout-w1
---------

Trial layout-w1 put each cell of a cluster into the free sites of the legal
placement nearest the cluster's point, after legalization, so that no cell of
the placement stage moved. The clock tree and repairs that followed still
differed: its final global route left 2 tracks of overflow before the
detailed route, and its final setup slack fell to +11.8 ps. Its power
estimate with route-10a's activity (``make power-estimate``) was 68.09 mW,
against 67.92 mW for route-10a itself with the same activity, so it was not
taken to the bench.

Route-10
--------

Commit e765621 places the spares in the final stage, after the routed ECO
stage and before fill: each cell of a cluster, the widest first, takes the
free run of sites nearest the cluster's point, and an incremental global
route and a detailed route route the 188 tie nets alone. Every one of the
78,837 other cells of route-10's final DEF has the master and place that it
has in route-9's, and the clock tree and the design's wires are route-9's but
where the router made room for the tie nets (3.6 s of detailed routing, no
violation). The clusters' centres lie within 0.88 um of their points, and no
point of a band is more than 12.8 um from a cluster's centre.

Route-10's power (run power-10, ``make power-ratios`` in the working tree) is
66.899 mW at full load against route-9's 66.888 mW, with idle at 7.27% and
partial at 47.60%, as route-9's; by class it is within 0.01 mW of route-9 in
every class (Cantan-PFU power, Spare cells in release 1.3). The flow's final
slack is +14.51 ps setup and +5.35 ps hold, against +14.52 and +4.74 ps on
route-9: the tie nets shifted the hold of a few nearby paths by less than a
picosecond. Hold cells are route-9's 4,141, and the global route is
route-9's (3 tracks over after the first route, none after the final one).

The spare check passed on route-10 and its bad copy failed on all four
faults. The flow and scan checks on the routed layout passed, with the 94
spare flops off the chains and tied low, and their fault case with one spare
flop's scan enable moved onto ``scan_en`` failed as it must. Route-10 is the
layout of release 1.3 (run record Release 1.3).

Cells and area, route-9 against route-10:

======================= =========== ============ ============
Figure                  route-9     route-10     of it spares
======================= =========== ============ ============
cells after routing     73,683      75,093       1,410
standard-cell area      12,357 um2  12,522 um2   164.5 um2
======================= =========== ============ ============

The spares' area is 94 clusters of 1.75 um2 (6.48 um of row at 0.27 um).
The cell counts and areas are sign-off's figures (runs signoff-9 and
signoff-10), without taps and fill.
