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

For the present netlist:

=============================== ==============================
Figure                          Value
=============================== ==============================
standard cells from synthesis   9,536.5 um2
macros (20 x 8.36 x 28 um,      4,990.2 um2
5 x 5.51 x 11.2 um)
core                            256.23 x 101.25 um
die                             258.39 x 103.41 um (ratio 2.499)
utilization at floorplan        55.99%
slice width                     51.246 um
=============================== ==============================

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

Pitch check: a slice of 51.25 um holds 528 pins, 0.097 um a pin, which is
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
and 1 stand back to back. The table stands at the slice's east edge, level
with the top of the row, next to the parser, and backs onto bank 3 of the next
slice. The register file's pins are all on its west edge (M4), so mirrored
pairs share one channel for their pins and the hold buffers that these pins
need.

The width left in a slice after the macros (each rounded up to whole sites)
is shared out 38%, 38% and 24% to channels A, B and T. At a slice of
51.25 um that gives 4.59, 4.59 and 3.02 um, above the least of 2.7 um that the
flow accepts. The row's top edge is 36% of the core height below the core's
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

=========== ======== ======== ========================================
Layer       Width    Pitch    Use
=========== ======== ======== ========================================
M1, M2      0.018    row      followpins on every row
M5          0.12     5.4      straps, vias down to M2
M6          0.288    10.8     straps
M7          0.544    10.8     straps
M8          1.6      10.0     straps, VDD and VSS 5 um apart
M9          1.6      10.0     straps under the bump array
M5 (macro)  0.12     2.16     over each macro, vias onto its M4 stripes
=========== ======== ======== ========================================

Widths and pitches are in um. M6 and M7 are at half the density of M5, so
that the crossbar keeps most of M6. The macros' VDD and VSS are M4 stripes
across their whole width, so they are joined by M5 straps of a macro grid and
by no M4 ring, which would short them. The macro grid's halo is half the rows'
keep-out, so that the core straps still reach the last rail beside a macro.

Cut pitches follow the deck rather than the via rules: 0.078 um between M6
and M7 (V6 spacing) and 0.114 um between M8 and M9. M8 and M9 have no
resistance in the platform's RC file, so the flow gives them 8.4e-3 and
8.9e-3 ohm a square for any drop analysis. Signals route on M2 to M7 only.

The bumps are one 50 um array starting 25 um from the die's lower-left
corner, VDD and VSS alternating as a checkerboard, VDD first. The M8 and M9
straps are offset so that a VDD strap runs a quarter pitch (2.5 um) before
each bump column and row and a VSS strap a quarter pitch after it. Every bump
therefore has a strap of its own net within 2.5 um of its centre.
``flow/bumps.tcl`` reads the M9 straps from the database and writes one
source point a bump, on the nearest strap of its net, to
``build/flow/power_sources.toml`` for the sign-off configuration. It fails if
that strap is over 4 um from the bump. The present die has ten bumps, at
x = 25 to 225 um and y = 25 and 75 um.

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

After a first global placement the flops are stitched into 16 chains. Chains
never mix ``clk`` and ``axi_clk``, so no lockup latch is needed, and each
clock gets a share of the chains by its flop count. Within a clock the flops
are dealt into vertical strips of equal count and each strip is walked in a
serpentine over bands of ten rows, so chain lengths differ by one flop at
most. No chain ends on the first stage of a synchronizer (``stage_q`` of
``pfu_sync``). SDFH has only QN, so every stage inverts. Each chain has a
buffer at its ``scan_in`` and ``scan_out`` port, and the ties that the RTL
put on ``scan_out`` are removed.

============ ====== ==============
Clock        Chains Flops a chain
============ ====== ==============
clk          15     1,173 to 1,174
axi_clk      1      66
============ ====== ==============

The AXI domain is too small for a full chain, so the longest chain, which sets
the shift time, is 1/15 rather than 1/16 of the flops.

Placement and global route
--------------------------

Global placement is timing driven at a target density of 0.62, once before
the chains are stitched and once more, from those places, with the chains in.
Detailed placement follows repair of slew and load and a setup repair on
ideal clocks. A global route on M2 to M7 then judges congestion and the
crossbar's tracks.

No region holds any cell. The placer keeps each ingress under its pins but
draws the egress pools towards the middle, where the five buses meet, and the
allocator sits east of the middle, in the south band. Holding the egress
registers in their own columns and the allocator in the middle slice cost
172 ps and 45,000 tracks of overflow at global route (run record "First
placement of the synthesized netlist"), so the flow leaves them free. Router
fences cannot do it either, since a fence is closed to every cell outside its
group and synthesis names registers only.

The crossbar's five 260-bit buses cross every slice boundary. The flow counts
the nets whose routes cross each boundary on each horizontal layer
(``9_groute.crossbar.rpt``):

========== ========== ========== ==========
Boundary   M2         M4         M6
========== ========== ========== ==========
52.33 um   14.7%      35.4%      45.4%
103.57 um  20.2%      46.1%      57.6%
154.82 um  23.4%      48.6%      58.5%
206.06 um  19.3%      36.4%      43.1%
========== ========== ========== ==========

The figures are shares of the layer's tracks over the whole core height,
supply straps and macro blockages included. The middle cuts carry the most,
about 1,900 nets on M4 and M6 together.

Flow stages
-----------

========= =============================== ===================================
Stage     Script                          Result
========= =============================== ===================================
1         ``floorplan.tcl``               outline, rows and tracks
2         ``pins.tcl``                    pins from ``pfu.pins``
3         ``macros.tcl``                  macro row
4         ``taps.tcl``                    keep-outs and taps
5         ``grid.tcl``                    power grid up to M9
6         ``scan_swap.tcl``               scan flops and test enables
7         ``place.tcl``                   global placement, chains
8         ``detail.tcl``                  repair, detailed placement
9         ``groute.tcl``                  global route, congestion, timing
========= =============================== ===================================

Every stage reads the previous stage's database and writes its own ``.odb``
and ``.def`` under ``build/flow/``, so a change reruns the flow from the first
stage it touches. A stage runs again when the content of one of its inputs
changes (scripts, settings, the netlist, the constraints, the previous
stage's database), by the hashes in its ``.sum`` file, and not when only a
date changes. All runs are held to 4 threads.

``flow/settings.tcl`` holds every size and margin above, by stage.
``make flow-check`` runs ``flow/check.tcl`` on the floorplan and on the placed
design, and fails on a utilization off 56%, a die that is not 2.5:1 with the
long edge north, a pin off its edge, layer, order or fifth, a macro that
overlaps, leaves the grid or faces its pins away from a shared channel, a row
or cell in a keep-out, a chain count, balance, clock mix or synchronizer end
that misses the scan rules, and signal wires above M7. It also holds the
settings themselves to these targets.
