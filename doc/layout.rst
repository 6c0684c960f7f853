Cantan-PFU layout
=================

The block is laid out flat in ASAP7 as five port slices side by side under
the north edge, with the 25 SRAM macros in one row across the middle of the
die. Each slice is a column under its own fifth of the north pins: rx
registers and parser above the macro row, its four buffer macros and its
table macro in the row, and the crossbar input registers beside the macro
pins. The egress pools and tx registers are in the north band too, drawn
towards the middle where the crossbar buses meet. Control, AXI and BIST sit
in the band below the row, near the middle, where the clock and test pins
enter, and the allocator in the same band east of them. The floorplan
follows the data flow given in the design specification (Floorplan).

The flow is a small Tcl library in ``flow/`` that the router runs stage by
stage from ``flow/flow.mk``. The tools themselves are named only in
``tools/``.

Outline
-------

The core is sized from the synthesized netlist at run time. Cell area from
synthesis plus the macro outlines is 56% of the core, and the die (core plus
a margin of 1.08 um on each side) has a ratio of 2.5 with the long edge
north. The height is rounded to whole rows (0.27 um) and the width to five
times the site (0.27 um), so that every slice starts on a site.

For the netlists of route-7 to route-10 and of route-11:

=============================== ============================== ==============================
Figure                          Route-7 to route-10            Route-11
=============================== ============================== ==============================
standard cells from synthesis   9,515.9 um2                    9,498.7 um2
macros (20 x 8.36 x 28 um,      4,990.2 um2                    4,990.2 um2
5 x 5.51 x 11.2 um)
core                            255.96 x 101.25 um             256.23 x 100.98 um
die                             258.12 x 103.41 um (2.496)     258.39 x 103.14 um (2.505)
utilization at floorplan        55.97%                         56.0%
slice width                     51.192 um                      51.246 um
=============================== ============================== ==============================

The estimate in the specification (11,500 um2 of cells) would give a core of
about 270 x 110 um. The flow follows the netlist, so the outline moves with
each synthesis.

Pins
----

All 2,640 message pins are on the north edge, each port in its own fifth of
the core width, west to east ``l0``, ``l1``, ``l2``, ``l3``, ``fab``. Their
order and layers are in ``flow/pfu.pins``, one pin a line, which is the order
handed to the neighbours. Within a port:

* data bits run from 255 in the west to 0 in the east, each rx bit on M5 next
  to the tx bit of the same index on M7, so that a bank's write data and the
  tx register bits above it share one stretch of the edge;
* the control pins (class, eop, sop, valid and the credits) follow at the
  east end, above the table macro and the parser that reads them.

Pitch check: a slice of 51.19 um holds 528 pins, 0.097 um a pin, which is
0.194 um between pins of one layer. That is 4 M5 tracks (0.048 um) or 3 M7
tracks (0.064 um), against a least spacing of 2 tracks. The tracks under the
core's M5 and M7 straps (with 0.048 um on each side) are left free, so that a
pin's wire runs straight down into the core. They take 8% of the M5 tracks
and 12% of the M7 tracks. The flow places the pins in file order on the first
free track that keeps the order and the spacing, and packs the same list from
the east first to learn the latest place for each pin, so the spread never
runs out of edge.

The 144 south pins (AXI, clocks, resets, test and scan) are on M5 at
0.384 um, 55 um centred on the middle, with ``clk`` and ``axi_clk`` at the
centre where the clock tree's root will be.

Macros
------

The macros are found by master name and by the ``g_port[p]`` and
``g_bank[b]`` parts of their instance names, and placed from the slice
geometry. Each slice holds, west to east:

============ ========= ===========================================
Position     Orient    Pins face
============ ========= ===========================================
bank 3       MY        east, channel A
bank 2       R0        west, channel A
bank 1       MY        east, channel B
bank 0       R0        west, channel B
table        R0        west, channel T
============ ========= ===========================================

Bank 3 holds data bits 255:192 and sits westmost, under those pins. Banks 2
and 1 stand back to back, 0.064 um apart. Their footprints are rounded up to
whole sites, and abutted footprints left their M1 to M3 obstructions 0.01 um
apart, which the router reported as 15 spacing faults, so one more site is
left between them. The table stands at the slice's east edge, level with the
top of the row, next to the parser, and backs onto bank 3 of the next slice.
The register file's pins are all on its west edge (M4), so mirrored pairs
share one channel for their pins and the hold buffers that these pins need.

The width left in a slice after the macros (each rounded up to whole sites)
is shared out 34%, 40% and 26% to channels A, B and T. At a slice of 51.19 um
that gives 4.10, 4.81 and 3.19 um, above the least of 2.7 um that the flow
accepts. Channel B has the largest share because global route overflowed at
its mouths in ``l1`` and ``l2`` (run route-7). Channel T has pins on one side
only, so it gives up the width, and it stays above the first split's 3.02 um
because the ingress control crosses the row there, between the parser in the
north band and the route array in the south band (see Placement and global
route). The row's top edge is 36% of the core height below the core's
top, on a 2.16 um grid from the die origin, which keeps the macros' M4 pins on
tracks and their edges on row boundaries. The row then spans y = 36.72 to
64.72 um, leaving 37.6 um for the north band and 35.6 um for the south band.

Rows are cut 0.54 um (two rows) around every macro. That margin is the
macros' keep-out, and the check holds every row and cell out of it.

Taps
----

The tap cell serves as end cap too, so every row piece, the short ones in the
channels included, starts and ends on a tap, with taps 25 um apart between.
The flow then adds a tap to any row still without one and fails if a stretch
of a row lies beyond 30 um of a tap, since rows under 14 um beside a macro can
otherwise be left with none.

Power grid
----------

============= ======== ========= ========================================
Layer         Width    Pitch     Use
============= ======== ========= ========================================
M1, M2        0.018    row       followpins on every row
M5            0.12     5.4       straps, vias down to M2
M6            0.288    5.4       straps, one more at the north and south
                                 edges
M7            0.544    10.8      straps, one more at the west and east
                                 edges
M8            2.0      6.25      straps, VDD and VSS 3.125 um apart
M9            2.0      6.25      straps under the bump array
M5 (buffer)   0.12     2.16      over each buffer macro, vias onto its M4
                                 stripes
M5 (table)    0.12     1.08      over each table macro
M5 (channel)  0.12     as needed over rows beside a macro, vias down to M2
============= ======== ========= ========================================

Widths and pitches are in um. M6 is at the density of M5, twice that of the
first grid, which dropped 16.6% on VDD at 1.25 times full load once fed from
the bump pads (see the design review, row 22). Each rail's M6 straps take
about 9% of the layer's tracks, so the crossbar keeps most of M6. Doubling the
M5 straps as well took the drop down by a further 0.2 points, but its via
stacks down to M2 block M3 and M4, and the grant loop then missed setup by
14 ps at global route, against 14 ps to spare without them. M7 stays at half
the density, because a wider M7 gained under 0.1 points and M7 carries the
north pins. M8 and M9 are at the deck's largest width (2 um) and carry power
only. Their pair pitch of 6.25 um divides the 50 um bump pitch, so every bump
sees the same straps, and leaves 1.125 um between the rails against the 1 um
that wide metal needs. The macros' VDD and VSS are M4 stripes across their
whole width, so they are joined by M5 straps of a macro grid and by no M4
ring, which would short them. The macro grid's halo is half the rows'
keep-out, so that the core straps still reach the last rail beside a macro.

Three additions followed the first routed layout of this grid (run
route-4). Rows in a channel beside a macro end in the macro's keep-out, up to
4.5 um from an M5 strap of their net, and drew their current along the thin
M2 rail. ``flow/channel_straps.tcl`` finds every rail end beside a macro that
lies more than 1.75 um from an M5 strap of its net and draws a short M5 strap over the
channel's rows there, one across the middle of a row piece short enough for it
to reach both ends, else one at each end. It copies the grid's own via stacks
down to the rails, with the M3 fill that the grid draws where two stacked
pads cross, and adds vias up to the M6 straps it spans. A strap moves in a step at a time
while another strap is within 0.1 um, and the stage fails if none fits. At
each core edge one net's outermost M6 and M7 straps lay half a pitch further
in than the other's, which left the north rows 3.3 um of M5 from VDD and the
``fab`` table macro 10 um from a VSS strap on M7. That net gets one edge strap
more, on M6 midway between the two outermost straps and on M7 where its next
strap would fall, held inside the core. The table macros, which draw twice a
buffer macro's current for their area, get M5 straps at 1.08 um.

Route-7 holds the rows at the east and west core edges to the same reach as
those beside a macro. There the outermost M5 straps lay 4.8 um (VSS) and
2.1 um (VDD) from the row ends at the east edge, and 3.0 um (VSS) at the west
edge. Each such net gets one more full-height M5 strap at that edge, two strap
widths clear of the other net's. The pin placement keeps off every edge strap
on M5 and M7, as it keeps off the regular ones.

Cut pitches follow the deck rather than the via rules: 0.078 um between M6
and M7 (V6 spacing) and 0.114 um between M8 and M9. M8 and M9 have no
resistance in the platform's RC file, so the flow gives them 8.4e-3 and
8.9e-3 ohm a square for any drop analysis. Signals route on M2 to M7 only.

The bumps are one 50 um array starting 25 um from the die's lower-left
corner, VDD and VSS alternating as a checkerboard, VDD first. The M8 and M9
straps are offset so that a VDD strap runs a quarter pitch (1.5625 um) before
each bump column and row and a VSS strap a quarter pitch after it. Each bump
has a 16 um square pad on M9, which contacts every strap of its net that lies
wholly under it, two straps a bump. ``flow/bumps.tcl`` reads the M9
straps from the database and writes, for each such strap, feed points one
strap width apart along the pad (eight a strap), to
``build/flow/power_sources.toml`` for the sign-off configuration. It fails if
a bump's pad holds no strap of its net or reaches past the die. The present
die has ten bumps, at x = 25 to 225 um and y = 25 and 75 um.

Scan
----

After the floorplan every flop is rebuilt as the ASAP7 scan flop of the same
drive and threshold voltage (DFFHQN to SDFH), keeping its name and the nets of
D, CLK and QN, and SE goes to ``scan_en``. Clock gates that synthesis
inferred come with their test enable tied low and are moved to ``scan_en``
too. The flops with an asynchronous reset have no scan twin and stay out of
the chains:

* ``u_core_reset_sync.stage_q[0]``, ``u_core_reset_sync.stage_q[1]``
* ``u_axi_reset_sync.stage_q[0]``, ``u_axi_reset_sync.stage_q[1]``

Chains
~~~~~~

After a first global placement the 17,674 scan flops are stitched into 16
chains of equal length, whatever their clock, so the lengths differ by one
flop at most. The ``clk`` flops are dealt west to east into 16 vertical strips,
one a chain, and each strip is walked up its west half and down its east half
in a serpentine over bands of ten rows. Both ends of every chain therefore
lie at the south edge, near the scan pins. Each chain has a buffer at its
``scan_in`` and ``scan_out`` port, and the ties that the RTL put on
``scan_out`` are removed.

The 66 ``axi_clk`` flops form one segment at the start of the chain whose
strip holds their centre, and a lockup latch follows the segment:

* The latch is a DLLx1, which is transparent while its clock is low.
* Its clock is the net of the last ``axi_clk`` flop of the segment, and it is
  placed between that flop and the first ``clk`` flop.
* The ``clk`` flop takes each bit half a shift period after the ``axi_clk``
  flop launched it, so the chain shifts correctly while the two clock trees
  differ by less than half a period (5 ns in shift).
* The latch passes a bit within the same cycle and adds no stage to the chain.

No chain ends on the first stage of a synchronizer (``sync_first_stages`` in
the settings). Where a walk would end on one, the last other flop of that
segment is moved to the end. SDFH has only QN, so every stage inverts, and a
chain of an odd number of flops delivers its input inverted.

============= ======= ==================================================
Chain         Flops   Clocks
============= ======= ==================================================
0 to 7, 9     1,105   ``clk``
8             1,105   66 on ``axi_clk``, lockup latch, 1,039 on ``clk``
10 to 15      1,104   ``clk``
============= ======= ==================================================

The stitching writes ``scan_chains.txt`` beside the placement, one line a
chain with its flops, latches and clocks, for the shift simulation.

Once the clock tree is built, each chain takes its flops again in a new order
(``scan_order.tcl``, called from the clock tree stage). A scan input is driven
straight by the previous flop's output, so a hop between flops on different
clock leaves needs hold delay wherever the later leaf arrives late, while a
hop within a leaf needs none. The flops after a chain's last lockup latch are
grouped by their leaf net, the leaves are walked in the same loop over their
centres, and the flops of a leaf are taken nearest first. Every chain keeps
its flops, its length, its ``axi_clk`` segment and latch, and does not end on
a synchronizer's first stage. On route-8 the 5,776 hops within a leaf carried
35 hold cells and the 11,857 across leaves 5,495. In route-9 the hops across
leaves fell from 11,890 to 3,236, and the hold cells at scan inputs from
5,562 to 1,455.

Before, each clock had its own chains, so the 66 ``axi_clk`` flops made a
chain of their own and the other 15 chains were longer. On the same netlist
and flow scripts:

=============================== ============= ============
Figure                          Per clock     Balanced
=============================== ============= ============
chains on ``clk``               15            16
longest chain (shift cycles)    1,174         1,105
chain length, pin to pin        32,456 um     31,116 um
lockup latches                  0             1
worst setup slack, placed       10.2 ps       7.7 ps
cell area, placed               16,774 um2    16,669 um2
=============================== ============= ============

Chain length is the Manhattan length from each ``scan_in`` pin through the
cells of the chain to its ``scan_out`` pin. Slack is on ideal clocks in the
functional mode.

The latch's paths after the clock tree, with estimated parasitics:

================================= ============== ============== ==============
Path                              Shift, slow    Shift, fast    Func, slow
================================= ============== ============== ==============
``axi_clk`` flop to latch, hold   62 ps          28 ps          62 ps
latch to ``clk`` flop, hold       5,061 ps       5,015 ps       61 ps
latch to ``clk`` flop, setup      4,791 ps                      458 ps
================================= ============== ============== ==============

In the functional mode the latch opens on the ``axi_clk`` fall, which is a
``clk`` edge, so its path into the ``clk`` flop holds by a gate delay rather
than half a period. That path carries data only in shift.

The lockup latch is the design's only latch. The sign-off configuration must
list it (``scan_lockup_*``) as an allowed latch, and the scan shift paths
between ``axi_clk`` and ``clk`` need no crossing entry, because the two clocks
are related.

Chain check
~~~~~~~~~~~

``flow/check.tcl`` traces each chain from ``scan_in[i]`` through buffers,
inverters and delay cells, from SI pins to QN pins and through latches, to
``scan_out[i]``. The placed design fails the check on:

* a chain that breaks, branches, meets a cell twice or ends on another port;
* whole chains whose lengths differ by more than one flop;
* a change of clock between two flops without exactly one latch between them,
  or a latch between two flops of one clock;
* a lockup latch that is not transparent low, is clocked from another clock
  than the flop that launches into it, or adds more than 10 um to its link;
* a chain that ends on a synchronizer's first stage;
* a scan flop or latch in no chain, or a scan flop whose SE is not on
  ``scan_en``.

``make scan-check`` runs the check on the placed design. It first runs the
fault case, ``tests/cases/scan_faults.tcl``, which copies the placed database
and makes five faults in six chains:

================================================ ==================================
Fault                                            Check output expected
================================================ ==================================
SI of the 501st flop left open                   chain breaks after 500 cells
700th flop fed from the 699th flop's input       chain branches after 699 cells
last flop moved to the end of another chain      chains range from 1,104 to 1,106
lockup latch taken out, its nets joined          change of clock with 0 latches
last flop renamed ``u_fault_sync.stage_q[0]``    chain ends on the synchronizer
================================================ ==================================

The first two faults also leave 1,011 flops in no chain, which the check
reports as well. The case passes only if the check fails and prints every
expected line (``make scan-check-fault``).

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-shift`` writes a netlist from a stage's database (``SCAN_STAGE``,
8_detail by default) and simulates a shift through every chain. A finished
netlist can be given directly as ``SCAN_NETLIST``. The netlist runs with the
cell models that synthesis writes and the bench's macro models. Synthesis
writes no clock gate model, and the clock tree resizes the gates to other
drives and threshold voltages, so a model is written at run time for every
clock gate in the libraries. Taps, fill and decap cells have no model and are
left out of the netlist.

The bench holds ``scan_en``, ``test_mode``, ``rst_n`` and ``axi_rst_n`` high
and runs both clocks in phase at 10 ns. The functional inputs are left open,
so the functional logic is unknown, while every flop takes SI. The clock gate
model latches ENA or SE while the clock is low, so an unknown enable still
opens the gate during shift. Chain c gets a walking one at bit c, so that
swapped or joined chains are seen, followed by bits from a shift register
seeded by c. Each chain shifts for twice the longest chain plus 32 cycles
(2,242), and each ``scan_out`` is compared, from the chain's length on, with
its input delayed by that length and inverted for an odd length. An unknown
bit is a miss. A failing chain is tried at every other length, to tell a lost
or extra flop from a break.

The run prints a line a chain and a total, and takes about 15 s:

.. code-block:: text

   scan shift: chain  8, 1105 flops, pass, 1138 bits compared
   scan shift: chain 10, 1104 flops, pass, 1139 bits compared
   scan shift: all 16 chains pass over 2242 cycles

The fault case's netlist holds its first two faults. ``make scan-shift-fault``
passes only if the simulation fails on exactly those two chains:

.. code-block:: text

   scan shift: chain  0, 1105 flops, FAIL, 1138 of 1138 bits wrong, 1138 unknown, output matches no chain length
   scan shift: chain  1, 1105 flops, FAIL, 582 of 1138 bits wrong, 0 unknown, output matches a chain of 1104 flops
   scan shift: 2 of 16 chains fail over 2242 cycles

The shift simulation runs at zero delay, so it proves the chains' order,
lengths and inversions, and timing in shift is left to the sign-off modes. It
passes on the placed netlist and on the netlist after the clock tree.

=================== ====================================================
Target              Runs
=================== ====================================================
``scan-check``      the fault case of the check, then the check on the
                    stage's DEF
``scan-shift``      the fault case of the shift, then the shift on the
                    stage's netlist
``scan``            both
=================== ====================================================

``SCAN_STAGE``, ``SCAN_NETLIST`` and ``SCAN_CHAINS`` choose the stage, the
netlist and the chain list, and the outputs go to ``build/scan/``.

Placement and global route
--------------------------

Global placement is timing driven at a target density of 0.62, once before
the chains are stitched and once more, from those places, with the chains in.
Detailed placement follows a buffer on every port, repair of slew and load and
a setup repair on ideal clocks. The global route after the clock tree judges
congestion and the crossbar's tracks.

No region holds any cell. The placer keeps each ingress under its pins but
draws the egress pools towards the middle, where the five buses meet, and the
allocator sits east of the middle, in the south band. Holding the egress
registers in their own columns and the allocator in the middle slice cost
172 ps and 45,000 tracks of overflow at global route (run record "First
placement of the synthesized netlist"), so the flow leaves them free. Router
fences cannot do it either, since a fence is closed to every cell outside its
group and synthesis names registers only.

Five things are done for the routes:

* Partial blockages of 40% density cover the mouths of the channels between
  the buffer macros, 5.4 um deep above and below the row and 2.16 um past the
  macro edges on each side. The macro pins leave their channels there and turn
  east or west on M2 and M4, and the first placement packed those mouths. The
  blockages guide global placement only and are removed before legalization,
  which would take them for hard ones.
* Partial blockages of 35% density cover each channel between two buffer
  macros over the row's height, the table macro and the space under it
  included. A channel's wires already fill its vertical tracks with the pins
  of one or two banks, and each cell placed there adds wires that must turn
  east or west inside the row, where only M6 passes over the banks. The
  placer had filled the channels to 38% to 72%, and now leaves 19% to 40%
  (run route-8).
* Two rows at each mouth (0.54 um above and below the macro row, over the
  same width) are kept empty by hard blockages through every stage, stopping
  short of each tap, so that repair cannot fill them again (run route-6).
* Channel B is 4.81 um wide and channel T 3.19 um. The ingress control
  crosses the row beside the table, and with T at its first 3.02 um the last
  overflow stood above it, in the north band at x = 144 um. B then held the
  overflow at its mouths, and took width from T (run route-7).
* The global router keeps back 35% of M2, 30% of M3, 10% of M4, 15% of M5 and
  M7 and 10% of M6. The router counts capacity in whole tracks of a 0.57 um
  gcell, so 15% on M6 took two of its nine tracks (23%) and 10% takes one.
  The detailed router closes with no violation in half a minute on every run,
  so these reserves are enough.

Global route overflow in tracks over the adjusted capacity:

================================================ ===== ===== ===== =====
Layout                                           M2    M4    M6    All
================================================ ===== ===== ===== =====
first placement, reserves 50/30/20/15/15/15 %    23    8     21    52
channel mouths blocked                           32    7     21    60
and M6 at 10 %, M2 at 45 %                       2     0     1     3
after the clock tree and hold repair             2     3     0     5
and channel T widened, M2 at 35 %, M4 at 10 %    0     0     0     0
and the port nets kept by the ports              2     0     0     2
================================================ ===== ===== ===== =====

The last two rows differ only in which net of a buffered port keeps the
port's name, which moved a few cells. The remaining overflow is one track on
each of two M2 gcell edges, at the north mouth of channel B in slice 1 and
north of bank 2 in slice 3, with free tracks on both, and the detailed router
closes without a violation. It is not zero. Lower M2 reserves (30% and 25%),
a placement density of 0.60, routing without timing weights and a second full
global route after the repair each left between one and six edges, at other
places, so the overflow at this level moves with any change rather than
standing at one fault.

The grid additions of route-5 and the port buffers of route-6 brought it back
to 8 to 9 tracks (run record Grid strengthening after route-4, Global route overflow). It sits
in the channels of ``l1`` and ``l2``, on horizontal gcell edges that straddle
the macro row's north edge or a macro's pin edge, where the macro blocks M2 and
M4 in part of the gcell. The empty mouth rows took it from 9 to 4 tracks in a
trial and to 8 in route-6, with detailed routing clean every time.

Route-7 made two more changes. Channel B grew from 4.10 to 4.81 um, which took
the first global route of the same netlist from 8 tracks to 2 (trial
layout-b1). The repairs at global route add buffers, and the incremental
reroute after them stopped with 14 tracks, where a whole route of the
repaired design leaves 7 (trial layout-b2), so the guides now come from a
whole route. Route-7 read 5 tracks at the first route and 6 at the last,
3 on M4 and 3 on M6, with detailed routing clean:

================================ ============ ==========================
Gcell (x, y in um)               Capacity     Where
================================ ============ ==========================
111.15, 32.49                    25           south of ``l2`` bank 3
111.15, 36.48 / 43.32 / 49.02    7 to 8       ``l2`` bank 3, pin edge
137.37, 43.32                    8            ``l2`` bank 0, pin edge
135.66, 75.81                    21           north band above ``l2``
================================ ============ ==========================

Three of the six lie in the last gcell over ``l2``'s bank 3 before its pin
edge: the macro covers the whole width of that gcell, and its pins lie 0.10 um into the
next one. One straddles the pin edge of bank 0, which covers 0.40 um of the
0.57 um gcell. Over a bank the macro blocks M1 to M4, so M6 is the only
horizontal layer there, and route-7's guides fill it with 7 to 9 nets in
every gcell row across bank 3, half of them with no pin in the macro row.
The 0.57 um gcells and the 0.054 um sites meet only every 5.13 um, so the
macro edges cannot be put on gcell boundaries without moving the banks by up
to 2.5 um. After three attempts (empty mouth rows, the wider B channel and
the whole final route) the overflow stood at 6 tracks.

Later trials (run record Global route overflow: trials after route-7) routed route-7's design again with
more rounds, other reserves, M6 obstructions over the banks and a share taken
off M6 over the macros, and placed it again with the space under each table
macro kept empty (``keep_under_tables``, off in the flow). They gave 2 to 9
tracks. Without the M4 and M6 reserves the saved design routes with none,
but the whole stage with its repairs leaves 1 (run layout-r0), and that
changes only the capacity that the count is made against, so it is not
taken as a fix. The gcells over ``l2``'s bank 3 came back in every trial
that overflowed.

Route-8 found the cause in the channels beside those gcells. Route-7's
tightest area was channel A of ``l2``, at 117% of what detailed routing can
fill, with 61 registers and 57% of its area in cells. With the cell density
inside the channels capped at 35%, global route ends with no overflow after
the first and the final route, and 1.2% of the die stays above 100%, against
3.4% before (run record Route-8: channel density and global route overflow). Caps of 25% and 45% left 4 tracks each, so
the figure of 0 has little margin and may move with the netlist.

It moves with the repairs too. Route-9's first global route, before its
repair, left 3 tracks and its final route none. Of the seventeen power trials
on route-8's netlist (run record Power trials on route-8), nine ended with one
to four tracks on single gcell edges, each with free tracks left, and the
detailed router closed every one of them with no violation. One such edge, at
x = 160 um under ``l3``'s bank 3, was crossed by the crossbar's read data of
``fab`` and ``l2``, and moving the cells from under it did not clear it (trial
layout-c4b).

The crossbar's five 260-bit buses cross every slice boundary. The flow counts
the nets whose routes cross each boundary on each horizontal layer
(``10_groute.crossbar.rpt``, run route-9):

========== ========== ========== ==========
Boundary   M2         M4         M6
========== ========== ========== ==========
52.27 um   16.4%      36.7%      36.9%
103.46 um  24.1%      48.9%      48.7%
154.66 um  24.2%      46.7%      49.2%
205.85 um  20.0%      36.5%      37.9%
========== ========== ========== ==========

The figures are shares of the layer's tracks over the whole core height,
supply straps and macro blockages included. The middle cuts carry the most,
about 1,800 nets on M4 and M6 together.

Spare cells
-----------

The final stage builds the spare clusters that the design specification
plans (Spare cells) from ``flow/spares.plan`` (``flow/spares.tcl``), on the
routed layout before fill. It maps the free runs of sites in every row, after
cells, macros and hard blockages, and gives each cell of a cluster, the
widest first, the run nearest the cluster's point, its inputs on the
cluster's two tie nets. No cell of the design moves. An incremental global
route and a detailed route then route the 188 tie nets with the design's
wires in place, and the stage fails on any violation that the router or the
antenna check leaves. The spares are then fixed (``LOCKED``, which the DEF
writes as ``FIXED``), and the fill goes round them. The gates, ties and tie
nets are ``dont_touch`` for any later repair; the flops are not, since the
clock tree builder stops on a ``dont_touch`` flop.

The stage writes ``spares.txt`` (each cluster's centre) and
``spares_placed.txt`` (each spare's master, place, orientation and pins).
``make flow-spares`` holds the final DEF to the plan and to that list: the
count and master of each kind in each cluster, fixed, not moved, unused, no
input open. A copy of the final DEF with one spare removed, one moved, one
taken into use and one input open must fail on all four.

The clusters were first placed in the placement stage, before legalization
(run route-10a). They pushed their neighbours aside, the clock tree and the
repairs came out different, and full-load power rose by 1.03 mW over route-9
(67.92 mW), in the clock, logic, hold and repair classes and none in the
spares. Put into the free sites of the legal placement instead (trial
layout-w1), they still changed the tree and repair that followed. Put in
last, they leave the design as the stages before closed it.

Timing in all modes
-------------------

From detailed placement on, the flow times the functional constraints with
``scan_en``, ``test_mode`` and the BIST select flops (``bist_sel_q``) free
instead of held by case analysis. Repair then sees the shift paths (a flop's
output to the next flop's scan input) and both sides of the macro muxes, which
the shift and mbist modes time. Held as in ``func``, hold repair left 617
endpoints short by up to 31 ps in ``shift`` and ``mbist`` at the fast
corner, and 73 setup misses of up to 36 ps in ``mbist``. The shift mode
times ``scan_en`` with no minimum delay, so the flow gives it an input delay
of 0 for hold, and none for setup, which the shift mode's 10 ns period
leaves slack to spare. Without it, one scan enable beside the ``scan_en``
port buffer missed hold by 33 ps (run route-11a). The final report reads the
functional constraints as sign-off does, and ``make flow-bist-select`` times
the BIST select to every macro in ``mbist``.

Every port that switches reaches the logic through a buffer, placed at the
core edge next to its pin and kept from repair, which took some of them out
again on the ports with the least slack. An input that feeds one register's
data pin alone (1,321 of them, the rx data and framing) gets an
``HB3xp67`` delay cell, and every other port a ``BUFx2``. Those registers are
clocked 12 to 30 ps after the mean arrival from which the input delay counts,
so each needed a hold cell behind a plain port buffer.

The bypass cells of the two reset synchronizers are marked ``dont_touch``
before the first repair: for each reset pin, the cells from its port buffer
up to the cell that meets the synchronizer's output, and the inverter of
``test_mode`` that feeds them (five cells). Every layout then keeps
synthesis's form of the bypass, which the crossing entries of the sign-off
configuration describe.

Clock tree
----------

The slice gates (``u_ingress_gate`` and ``u_egress_gate`` of each port) and
the flops that load their enables are moved to the slice's branch point, at
the middle of the slice just south of the macro row, before the tree is
built. The rx registers and the ``P_tx_crd`` capture registers stay on the
ungated trunk, and the leaf gates where synthesis put them.

The SRAMs' clock pins (45) are taken off their nets before the tree is built,
since the tree builder would put them on a tree of their own. Afterwards each
macro gets a ``BUFx12f`` beside its pins, fed from the tree two buffer levels
above the leaf of the nearest register of the same gated clock
(``macro_clock_levels``), so the macro is clocked about one buffer stage
before its registers. Their inputs need 50 ps of hold, and the table read was
the worst setup path of route-8, while the macro inputs had 34 ps of setup
slack or more. Hung on the leaf net directly, a macro's clock pins (25 fF
each) slowed its edge to 205 ps.

=============================== ==============================
Setting                         Value
=============================== ==============================
clock wire estimate             M5 (``set_wire_rc -clock``)
root buffer                     ``BUFx24``
tree buffers                    ``BUFx4`` to ``BUFx16f``
skew limit                      30 ps
slew aim at the registers       50 ps at the slow corner
=============================== ==============================

The ``axi_clk`` tree is small (69 sinks, about 100 ps), and the crossing
between ``pfu_axi_slave`` and ``pfu_csr`` is timed as synchronous, so its
root gets a chain of ``BUFx4`` until its mean arrival is within a buffer of
that of ``clk``. Eight buffers were needed (285 ps for ``clk`` and 289 ps for
``axi_clk`` at the slow corner).

Then ``clock_tree_built`` is set and the constraints are read again on the
placement's wire estimate, so that the port budgets count from the register
nearest the mean arrival. Every later stage reads them again once its own
parasitics are in. Read before the wires, they had picked a register that
arrived 14.8 ps after the mean at the slow corner on route-8's final layout
(8.5 ps at the fast one), so the flow timed the ports against a later edge
than sign-off. Setup is repaired to 15 ps, then hold at both corners (slow
and fast Liberty, the SRAMs' one view in both) to 4 ps, with the kit's delay
cells (``HB1xp67`` to ``HB4xp67``), which are free for hold repair alone. The
estimate is made again after the hold cells and both repairs run once more,
because the timer's incremental view fell behind after thousands of buffers
and hid a 116 ps setup miss.

=============================== ============================================
Figure                          Value
=============================== ============================================
``clk`` tree                    623 buffers (516 at the leaves), 25 macro
                                buffers
mean arrival after the tree     287.0 ps (``clk``), 294.5 ps (``axi_clk``,
                                eight buffers at its root), slow corner,
                                placement estimate
macro clock pins                from 221 ps, against 350 ps at the latest
                                register (slow, placement estimate)
worst register clock pin slew   47.9 ps at the slow corner, routed
hold cells                      4,141 (route-9), 12,874 on route-8
=============================== ============================================

The hold cells of route-9 by the pin that they delay: 1,455 at scan inputs,
1,885 at register data and enables, 762 at macro pins, 27 before output
ports and 12 on paths to more than one kind, against 5,562, 3,855, 3,428, 0
and 29 on route-8 (run record Power trials on route-8 gives each step).

Routing
-------

The global route repairs setup and hold on the route estimates and routes
the changed nets again. Detailed routing runs on M2 to M7 with 8 threads, M8
and M9 being the supply grid's. The antenna check follows, and a repair with
another detailed route where it finds a violation. The platform's technology
LEF has no antenna rules, so it finds none. The stage fails on any violation
that the router or the antenna check leaves.

A scripted ECO stage extracts the routed layout with the platform's RC rules
and times it. Where setup or hold slack is below the margins in the settings
(5 ps setup, 2 ps hold), it repairs on the extracted wires, places the new and
changed cells, removes the wires of every net with a changed or moved pin and
routes them again. Routing again can leave new misses, so the round repeats,
up to three times, while a margin is missed and the last round gained. On the
present layout (run route-4) one round took hold from -6.0 to +8.4 ps, with
1,461 nets routed again and no router violation.

The last stage fills the rows with ``FILLER`` and ``FILLERxp5`` cells of both
thresholds (no decap, which could break spacing to the wires), connects the
supplies and writes ``pfu_final.def``, the layout that sign-off reads. It then
extracts the parasitics (``pfu.spef``) and writes the final timing reports.

Results
-------

Worst slack in ps over both corners on the layout of run route-9; TNS was 0
wherever the slack is positive.

==================== ======= ========= ======= ===============================
Stage                Setup   TNS       Hold    Wires
==================== ======= ========= ======= ===============================
8 detail             +3.0    0         (ideal) placement estimate
9 cts                +3.7    0         +4.6    placement estimate
10 groute, first     -1.2    -3        -5.6    global routes, before repair
10 groute            +4.8    0         +6.3    global routes
12 eco, routed       +14.5   0         +4.7    extracted, no round needed
13 final             +14.5   0         +4.7    extracted, ``func``
==================== ======= ========= ======= ===============================

The final slack by corner is +14.5 ps setup and +17.1 ps hold at the slow
corner, and +141 ps setup and +4.7 ps hold at the fast one. The first global
route left 3 tracks of overflow and the final one, after the repair, none.
The detailed router left no violation (6,374 at its first pass) and the
antenna check nothing. Cell utilization is 67.6% after the routing repair,
from 56% at the floorplan, against 71.0% on route-8. The SRAMs' timing views
are typical only, so paths into and out of them are estimates. The worst
setup path is again the allocator's grant loop, and the second an output of
``fab`` (+14.8 ps). The table read, route-8's worst path, has left the worst
twenty.

Route-10, the layout of release 1.3, is route-9 with the spare cells, which
the final stage puts into free sites and whose tie nets it routes: every other
cell keeps route-9's master and place, and the final report reads +14.5 ps
setup and +5.4 ps hold. Sign-off's reading is in run record Release 1.3.

Route-11, the layout of release 1.4, is made anew from synthesis for the
partition fix, with ``scan_en`` seen by hold repair (run record Partition
end, BIST select and scan_en). Its stages read +10.3, +5.8, -20.6 (first
global route), +14.9, +16.1 and +16.0 ps of setup, and the final report
+16.0 ps setup and +6.6 ps hold. Its final global route leaves one gcell edge
one track over the router's adjusted capacity, with free tracks on the layer,
and the detailed router and the antenna check leave nothing. The picture
below is route-11's.

Route-8 ended at +7.3 ps and +9.1 ps, with its worst path on ``l2``'s table
read, and route-7 at +6.9 ps and +6.7 ps on the grant loop. Sign-off read
route-9 at +19.9 ps setup (slow) and +5.7 ps hold (fast) in all three modes
(run signoff-9, run record Release 1.2), 5.4 and 1.0 ps better than the flow.
The flow used to repair hold to 10 ps, because on the first routed layout
sign-off read a hold path 4.6 ps worse than the flow did. The cause was the
reference register of the port budgets, which the flow picked before the wires
were in (Clock tree, above).

.. image:: images/pfu_routed.png
   :width: 100%

Hand-off views
--------------

``make flow-views`` writes the hand-off views under ``build/flow/views/`` from
the final stage: the routed database and DEF, the merged GDS, the abstract LEF,
a simulation netlist and an LVS netlist, the SPEF, one SDC for each mode,
Liberty for each corner and the pin order. ``make views-check`` checks each of
them. Cantan-PFU integration notes (Hand-off views) gives the table of files
and checks.

Each timing model is written in a session of its own with one corner
loaded, and from copies of the constraints without ``set_driving_cell``, whose
delay would otherwise go into every arc of the clock port. ``make flow-gds``
writes the GDS alone (``build/flow/pfu.gds``), and ``make flow-picture`` the
placed and routed pictures from the DEF.

Metal-only ECO
--------------

A functional fix after the base is frozen is made in metal alone, on the
spares: ``make flow-eco ECO=NAME`` applies the patch ``flow/eco/NAME.patch`` to
the base's final database (``flow/eco_patch.tcl``) and writes
``build/flow/eco/NAME/``. A patch is a text file, one change a line:

=============================== ==================================================
Line                            Change
=============================== ==================================================
``net NAME``                    a new net
``connect INST PIN NET``        the pin goes onto ``NET``, off the net it was on
``disconnect INST PIN``         the pin goes off its net
=============================== ==================================================

The stage reads every line before it changes anything, and refuses a patch
that names a missing cell, pin or net. It starts an incremental global route,
makes the changes (clearing ``dont_touch`` on a spare or a tie net only while
its pin moves), removes the wires of every net whose pins changed, ends the
global route and routes those nets in detail. The router may move wires of
neighbouring nets to make room. The stage then fails unless every cell of the
base, fill included, has its master, place, orientation and status, and
unless the router and the antenna check leave no violation. It writes
``14_patch.odb``, ``pfu_final.def``, ``pfu.spef`` and the timing reports as
the final stage does, and ``make flow-eco`` streams the GDS.

``make flow-eco-check`` holds the result to the spare plan (the spares that
the patch names must be in use, every other one as placed) and lists, layer
by layer, the wires and vias that differ from the base's final DEF
(``scripts/def_layer_diff.py``, which fails if any cell differs). It also
sees both parts fail: the comparison against the layout before fill, and the
stage on ``tests/cases/eco_bad.patch``, which names a missing cell.
``make flow-eco-signoff`` runs sign-off on the patched layout with a scratch
configuration written beside it: ``signoff/pfu.toml`` with the patched DEF
and GDS, and ``[frozen]`` against a copy of the base's final DEF, keeping
``base_layers``, ``pins``, ``pin_order`` and ``outline``. The base's final
DEF stands in for its database, since sign-off reads DEF.

Run record "Metal-only ECO rehearsal" holds the rehearsal on release 1.3's
base: one net through a spare buffer and one through two spare inverters.

Flow stages
-----------

========= =============================== ====================================== ======
Stage     Script                          Result                                 Time
========= =============================== ====================================== ======
1         ``floorplan.tcl``               outline, rows and tracks               1 s
2         ``pins.tcl``                    pins from ``pfu.pins``                 5 s
3         ``macros.tcl``                  macro row                              1 s
4         ``taps.tcl``                    keep-outs and taps                     1 s
5         ``grid.tcl``                    power grid up to M9                    2 s
6         ``scan_swap.tcl``               scan flops and test enables            2 s
7         ``place.tcl``                   global placement, chains               31 s
8         ``detail.tcl``                  port buffers, reset bypasses, repair,  21 s
                                          detailed placement
9         ``cts.tcl``                     slice gates, clock trees, scan order,  172 s
                                          repair
10        ``groute.tcl``                  global route, repair, congestion       82 s
11        ``route.tcl``                   detailed route, antennas               19 s
12        ``eco.tcl``                     extraction, ECO round where needed     13 s
13        ``final.tcl``                   spare cells and their tie nets, fill,  16 s
                                          ``pfu_final.def``, SPEF, final timing
========= =============================== ====================================== ======

The times are wall times of route-9 on 4 threads (8 for stages 11 and 12;
stage 13 took 18 s on route-10 with the spares),
as the make file writes them to ``build/flow/times.txt``, with other runs
beside it. The whole flow from the netlist to the routed layout takes about
6 minutes, and 10 with other runs beside it. The GDS merge takes another 2.5 and the
views 2.

Every stage reads the previous stage's database and writes its own ``.odb``
and ``.def`` under ``build/flow/``, so a change reruns the flow from the first
stage it touches. A stage runs again when the content of one of its inputs
changes (scripts, settings, the netlist, the constraints, the previous
stage's database), by the hashes in its ``.sum`` file, and not when only a
date changes. The stages after placement take whatever the scan stitching
leaves in stage 7, lockup latches included. Each stage writes
``STAGE.timing.rpt`` (worst slack by corner and the 20 worst setup paths),
``STAGE.hold.rpt`` and ``STAGE.paths.rpt`` (one line a path), and the clock
stages ``STAGE.clock.rpt`` (latency and skew by corner).

=================== =====================================================
Target              Result
=================== =====================================================
``flow-place``      stage 8
``flow-cts``        stage 9
``flow-groute``     stage 10
``flow-route``      stage 11, the detailed route
``flow-eco``        stage 12
``flow-final``      stage 13, ``pfu_final.def`` and ``pfu.spef``
``flow-gds``        ``pfu.gds``
``flow-views``      the hand-off views
``flow-picture``    placed and routed pictures
=================== =====================================================

``flow/settings.tcl`` holds every size and margin above, by stage.
``make flow-check`` runs ``flow/check.tcl`` on the floorplan and on the placed
design, and fails on a utilization off 56%, a die that is not 2.5:1 with the
long edge north, a pin off its edge, layer, order or fifth, a macro that
overlaps, leaves the grid or faces its pins away from a shared channel, a row
or cell in a keep-out, a chain count, balance, clock mix or synchronizer end
that misses the scan rules, and signal wires above M7. It also holds the
settings themselves to these targets.

Sign-off's closing notes
------------------------

The sign-off command's notes on closing a flow (``signoff help closing``)
list traps met between a stock flow and sign-off. Those for ASAP7 and for
every kit that bear on this flow, and where the flow meets them, as read in
its scripts and settings on commit d26c734, and the notes on ECOs and spares
of signoff 1.6d's corrected text, read against commit e765621 and again
against commit 60ca26a:

=============================================== =============================================
Note                                            In this flow
=============================================== =============================================
repair at the slow and the fast corner          from the clock tree on, each stage loads both
                                                (``open_stage ... {slow fast}``)
a final report that reads one SPEF for all      ``final.tcl`` and ``eco.tcl`` read the SPEF
corners is off at the fast corner               for each corner (``read_spef -corner``)
a block's timing views written with several     each view in a session with its corner alone,
corners loaded, or with the input driving       from constraints without ``set_driving_cell``;
cell in the clock arcs                          the views check holds the three views to the
                                                order of their corners (run views-4)
a clock gate with its enable held at 1 leaves   the flow times one set of constraints with
its registers untimed in the flow               ``scan_en``, ``test_mode`` and the BIST
                                                selects free (``free_mode_pins``), and
                                                ``scan_en`` with a minimum input delay of 0
M8 and M9 carry no resistance in the platform   ``set_layer_rc`` gives them 8.4e-3 and
                                                8.9e-3 (``upper_layer_resistance``)
via spacing between M6 and M7 and between M8    ``add_pdn_connect -cut_pitch`` 0.078 and
and M9 straps                                   0.114 um (``cut_pitch``)
every flop mapped to ``DFFHQx4``, which has no  the flow may not add ``DFFHQx4``,
scan twin                                       ``DFFLQx4`` or a plain QN flop, and the scan
                                                stage swaps every DFFHQN and DFFLQN flop for
                                                SDFH and SDFL
clock wires estimated at the platform's value   ``set_wire_rc -clock -layer M5``
SRAMs on a macro tree clocked before the flops  their clock pins are taken off before the
                                                tree and hung on the register tree after
a chain that ends on a synchronizer's first     the stitching skips them; ``make flow-check``
stage, and chains that change clock             fails on one; one lockup latch (``DLLx1``)
a bump's width on the thin M9                   feed points across each bump's 16 um pad
a metal-only ECO: incremental global route,     ``flow/eco_patch.tcl`` does these steps on the
the spares reconnected, the touched nets'       final database and writes a new database,
wires destroyed, detailed route                 DEF, SPEF and GDS beside the base
spares with tied inputs and ``dont_touch``; a   the spares' inputs are on tie cells, gates
``dont_touch`` flop stops the tree builder      and tie nets are ``dont_touch``, flops are
                                                not; they are placed after the tree anyway
``[frozen]``: a removed cell counts against     the rehearsal keeps ``base_layers``, which a
placement, an added flop against clock_tree     metal-only change must, and needed no
                                                ``except``
the router moves neighbours' wires in an ECO    the layer comparison lists every net that
                                                changed, touched or not
=============================================== =============================================

The notes on partitions, pad rings, IHP and sky130 do not apply to this flat
ASAP7 block.
