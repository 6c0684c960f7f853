Cantan-PFU integration notes
============================

Cantan-PFU is handed to the chip as one hardened ASAP7 block of 258.39 x
103.14 um, with its five message ports on the north edge and AXI4-Lite,
clocks, resets and test pins on the south edge. It runs at 1.5 GHz (``clk``)
and 750 MHz (``axi_clk``) at SS, 0.63 V and 100 C, and is fed from VDD and
VSS bumps on M9. These notes give what the chip team needs to place, clock,
reset, power and test the block. What the ports carry and what the registers
do is specified in Cantan-PFU interface, and we do not repeat it here.

Unless a figure names another run, the figures below come from run
signoff-11, the whole sign-off run of release 1.4 on the routed layout of run
route-11, whose own checks include ``make views-check`` on the views that
``make views`` wrote.

Pins
----

The 2,640 message pins are on the north edge, and each port has its own fifth
of the core width (51.25 um), west to east ``l0``, ``l1``, ``l2``, ``l3``,
``fab``. The rx side of a port (``P_rx_*`` and ``P_rx_crd``) is on M5 and the
tx side (``P_tx_*`` and ``P_tx_crd``) on M7, and the two alternate pin by pin.
Within each port, from west to east:

* ``P_rx_data[255]``, ``P_tx_data[255]``, and so on down to bit 0, so that
  ``rx_data[i]`` and ``tx_data[i]`` sit side by side;
* ``class[1]``, ``class[0]``, ``eop``, ``sop``, ``valid``, ``crd[2]``,
  ``crd[1]``, ``crd[0]``, each as an rx and tx pair.

The link controllers and the fabric stop must present their pins in the same
order. The pin-order file (``pfu.pins`` among the views) lists every pin as
``edge layer name``, west to east, and is the order that the layout was made
from.

The 144 south pins are on M5, 55 um centred on the middle of the edge, in this
order from west to east: ``scan_in[0]`` to ``scan_in[15]``, ``scan_en``,
``test_mode``, the AXI write address, write data and write response channels,
``axi_rst_n``, ``axi_clk``, ``clk``, ``rst_n``, the AXI read address and read
data channels, and ``scan_out[0]`` to ``scan_out[15]``.

================= ======= ====== ================= =============== ==============
Edge              Layer   Pins   Pin shape (um)    Least pitch     Mean pitch
================= ======= ====== ================= =============== ==============
north             M5      1,320  0.024 x 0.084     0.096 um        0.194 um
north             M7      1,320  0.032 x 0.070     0.128 um        0.194 um
south             M5      144    0.024 x 0.084     0.144 um        0.384 um
================= ======= ====== ================= =============== ==============

The least pitch is two tracks on M5 (0.048 um) and on M7 (0.064 um). Pins are
placed only on tracks that the block's own M5 and M7 straps leave free, which
is why the least pitch lies below the mean. Signals use M2 to M7 inside the
block, and M8 and M9 hold its power grid.

Clocks
------

================ =========== ============ ===============================================
Clock            Period      Mode         Source
================ =========== ============ ===============================================
``clk``          666.67 ps   func, mbist  chip clock source
``axi_clk``      1,333.34 ps func, mbist  ``clk`` source divided by two outside the block
both             10 ns       shift        tester
================ =========== ============ ===============================================

``axi_clk`` must come from the ``clk`` source, with each of its rising edges on
a rising edge of ``clk``, every other one. Which of the two ``clk`` edges it
takes after reset is free, because the crossing between the AXI slave and the
registers uses a four-phase handshake that works with either. The crossing is
timed as synchronous, with one ``clk`` period in the worst alignment, so the
two clocks must reach the block's pins with their rising edges aligned. The
uncertainty allowed for is 20 ps for setup and 8 ps for hold.

The insertion delay inside the block, from the clock pin to the registers, is
given in each timing model as its clock tree path. At zero input slew:

=========== ======================= =======================
Corner      ``clk``, early to late  ``axi_clk``, early to late
=========== ======================= =======================
slow        205.8 to 273.1 ps       267.9 to 281.6 ps
typical     158.5 to 205.2 ps       197.3 to 209.6 ps
fast        131.9 to 168.2 ps       155.9 to 167.5 ps
=========== ======================= =======================

The chip's tree must allow for these, because the port budgets below count
from the registers inside the block and not from its clock pins.

Resets
------

Both resets are active low and may be asserted at any time, alone or
together, without regard to the clocks. Each is released through a two-stage
synchronizer on its own clock, which ``test_mode`` bypasses.

============== ======================== ====================================
Reset          Minimum length           Clears
============== ======================== ====================================
``rst_n``      16 ``clk`` cycles        the data path, pools, credit counts,
                                        partitions, ``PORT_ENABLE``, errors,
                                        drop counts and BIST, but not the
                                        tables
``axi_rst_n``  8 ``axi_clk`` cycles     the AXI transfer in flight, but not
                                        the configuration
============== ======================== ====================================

Both lengths are 10.7 ns, so one reset pulse from the chip can serve both
domains. The block needs no order between the two, on assertion or on
release. What it does need:

* The link controllers and the fabric stop reset their credit counts with
  ``rst_n``.
* They return no link credit on ``P_tx_crd`` before the 8th ``clk`` rising
  edge after ``rst_n`` is seen high (edge 1 is the first rising edge with
  ``rst_n`` high). A credit that arrives earlier is lost.
* AXI accesses are accepted again within 8 ``axi_clk`` cycles after either
  reset is released.
* ``scan_en`` and ``test_mode`` are 0 in functional use.

The behaviour of each reset at the pins, and of a transfer that a reset
meets, is given in Cantan-PFU interface (Resets).

Credits
-------

Every port leaves core reset disabled and returns no credit until software
enables it through ``PORT_ENABLE``, because the routing tables are not reset.
The first enable returns the partition size of each class (22, 21 and 21
after reset), one credit per class per cycle on ``P_rx_crd``, starting no
later than 4 ``clk`` cycles after ``s_axi_bvalid`` of the enable write rises.
Cantan-PFU interface (Credits) gives the exact edge, counted from the edge that
writes the register. A link controller therefore sees its first credit only
after software has enabled the port.

After a disable and a new enable, a link controller keeps the credits that it
holds, since the block returns only those that it has not advertised. The
bound of 3 cycles from a beat leaving the buffer to its credit applies once
the initial credits are out (Cantan-PFU interface, Credits).

Port timing budgets
-------------------

Each port's external delay is a share of its clock's period, counted from
the mean clock arrival at the block's registers, with a hold requirement of 0
at the same point:

============ =========== ==================== =============================
Ports        Clock       Budget outside       Left inside
============ =========== ==================== =============================
``l0`` to    ``clk``     267 ps in, 267 ps    399.67 ps, uncertainty
``l3``                   out                  included
``fab``      ``clk``     333 ps in, 333 ps    333.67 ps, uncertainty
                         out                  included
``s_axi_*``  ``axi_clk`` 667 ps in, 667 ps    666.34 ps, uncertainty
                         out                  included
``scan_*``   ``clk``     30% of the period    in shift, 7 ns of 10 ns
============ =========== ==================== =============================

The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on
each output. Every port that switches goes through a buffer at the block's
edge: a ``BUFx2``, or an ``HB3xp67`` delay cell at each of the 1,321 inputs
that feed one register (the rx data and framing), which gives most of the
hold delay those registers need against an input delay of 0.

The views check times each timing model in a top of its own against these
budgets, with ideal clocks, so that the timer takes the model's arcs from its
registers (early clock tree path at capture, late at launch). Worst slack over
each group of ports:

======================== ================ ================ ================
Ports, setup / hold      slow             typical          fast
======================== ================ ================ ================
links, inputs            +123.7 / +103.0  +197.1 / +70.2   +235.1 / +54.1
links, outputs           +126.8 / +131.4  +193.3 / +93.6   +232.9 / +70.6
fabric, inputs           +99.2 / +119.2   +174.0 / +79.4   +211.8 / +59.4
fabric, outputs          +113.9 / +129.6  +165.7 / +95.5   +188.2 / +75.3
AXI, inputs              +428.4 / +58.4   +492.4 / +36.5   +530.9 / +25.0
AXI, outputs             +437.3 / +95.0   +500.1 / +64.8   +535.6 / +46.7
======================== ================ ================ ================

Slack is in ps, from the views check of run signoff-11 (the views of
route-11). Sign-off times the same budgets on the flat layout in every mode and
corner (run signoff-11). Eleven inputs
(``s_axi_wdata[31:21]``) are read by no register and nine outputs
(``s_axi_bresp[0]``, ``s_axi_rresp[0]``, ``s_axi_rdata[31:25]``) are tied, so
they have no timing arc.

Power
-----

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

Every IR figure of the block assumes the chip's bump array: a 50 um array
whose first bump is 25 um from the die's lower-left corner in both
directions, VDD and VSS alternating as a checkerboard with VDD first, each
bump a 16 um square pad on M9. Over the block that gives ten bumps:

====== =========================================== ===========================================
Rail   Bumps (x, y in um, from the die's corner)   Feed points
====== =========================================== ===========================================
VDD    (25, 25), (75, 75), (125, 25), (175, 75),    80: 8 on each of the two M9 straps under
       (225, 25)                                    each pad, 2 um apart
VSS    (25, 75), (75, 25), (125, 75), (175, 25),    80, likewise
       (225, 75)
====== =========================================== ===========================================

The block's M8 and M9 straps are 2 um wide at a pair pitch of 6.25 um, which
divides the bump pitch, so every pad covers two straps of its net. The flow's
bump script reads the M9 straps from the grid and writes the feed points, and
the sign-off configuration carries the same list as its power sources
(``make flow-sources-check`` fails when the two differ). A bump array at
another pitch or offset needs new IR figures.

SRAM power
~~~~~~~~~~

The SRAM macros have abstract views only, so their power is an estimate, at
an access every cycle:

============================ ====== ============== ============
Macro                        Count  Each           Total
============================ ====== ============== ============
``fakeregfile_64x64``        20     1.1 mW         22 mW
``fakeram7_64x21``           5      0.4 mW         2 mW
============================ ====== ============== ============

Standard cells draw 66.9 mW at full load at the typical corner (run signoff-11,
own power checks; the same in releases 1.2 and 1.3, 73.1 mW in release 1.1). Sign-off's
own power check counts the macros by their Liberty power, 187 mW of 254 mW in
all (run signoff-11), well above the estimates.

IR drop budget
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times full-load power, which is
2.4% at full load, since static drop is linear in current. The block was
analysed as the only level, fed at the feed points above, so its figures
take the whole limit. In the chip the drop of the chip's grid and package
above the bumps adds to the block's, and the 3% must be shared between the
levels: the chip's share is what the block leaves.

================ ==================== ==================== ====================
Rail             Block, 1.25 times    Limit                Run
================ ==================== ==================== ====================
VDD              14.27 mV (2.04%)     21 mV (3%)           signoff-11
VSS              12.27 mV (1.75%)     21 mV (3%)           signoff-11
================ ==================== ==================== ====================

The block takes 2.04% of VDD and 1.75% of VSS, so the chip's grid and
package have 0.96 and 1.25 points of the 3% left on the two rails. The worst
VDD pins are in the top rows of the north band, farthest from the bumps (run
signoff-11, own IR map).

Scan
----

Every flop outside the two reset synchronizers is a scan flop, in 16 chains
from ``scan_in[c]`` to ``scan_out[c]``, of 1,103 to 1,104 flops each (run
signoff-11, scan-final on route-11). Within a chain the flops follow their clock
leaves, so that neighbours mostly share a leaf. One chain starts with the ``axi_clk`` flops and passes to the
``clk`` flops through one lockup latch. The scan flop has an inverting output
only, so a chain with an odd number of flops delivers its input inverted.

Shift mode holds these pins, and times ``scan_en`` like a scan input:

============== ======= ====================================================
Pin            Value   Reason
============== ======= ====================================================
``scan_en``    free    1 selects the scan inputs and opens every clock gate;
                       it changes one shift period before a capture edge
``test_mode``  1       bypasses the reset synchronizers
``rst_n``      1       the flops' resets are not synchronized in test mode
``axi_rst_n``  1       likewise
``clk``        10 ns   in phase with ``axi_clk``
``axi_clk``    10 ns   in phase with ``clk``
============== ======= ====================================================

The scan pins, and every functional port in shift, take 30% of the 10 ns
period outside the block. The modes are ``func``, ``shift`` and ``mbist``, so
capture is timed at the 10 ns shift clock but not at speed, and no ATPG
patterns come with the block. The reset pins must be high from before the
first shift to the end of a test.

Memory BIST
-----------

BIST runs March C- over all 25 macros at once, started and read through AXI
(Cantan-PFU interface, Memory BIST):

1. Write ``PORT_ENABLE`` to 0, and read ``PORT_STATUS`` until every port is
   disabled in effect and every ingress and egress is empty.
2. Write 1 to ``BIST_CTRL[0]``. The write gets SLVERR and has no effect unless
   the conditions of step 1 hold and BIST is idle.
3. Read ``BIST_STATUS`` until busy is 0 and done is 1, which takes under 2,000
   ``clk`` cycles. Enable writes and table accesses get SLVERR meanwhile, and
   arriving beats are dropped.
4. Read the result, then write the routing tables again, since BIST leaves
   March data in them, and enable the ports.

============ ================ ======= ================================================
Address      Register         Access  Fields
============ ================ ======= ================================================
0x004        PORT_ENABLE      RW      [4:0] enable per port
0x008        PORT_STATUS      RO      [4:0] enable in effect, [12:8] ingress empty,
                                      [20:16] egress empty
0x010        BIST_CTRL        WO      [0] start
0x014        BIST_STATUS      RO      [0] busy, [1] done, [2] fail
0x018        BIST_FAIL        RO      [24:0] failing macros: bit 4p + b is buffer bank
                                      b of port p, bit 20 + p the table of port p
============ ================ ======= ================================================

Sign-off times BIST in its own mode (``mbist``) at the functional clocks,
with each port's BIST select free, since it rises in the edge before the
first March write reaches the macros. The
bench's gate-level runs, ``mbist`` among them and ``mbist_fault`` with one
stuck bit that BIST_FAIL must report, run on the routed netlist in sign-off's
gatesim check, which passed in run signoff-11. Sign-off writes that netlist
from the final DEF itself. The netlist for gate-level runs outside sign-off,
the chip's included, is the simulation netlist of the views, ``pfu.v``,
written from the same final layout: it has no taps, fill or decap, which have
no simulation models, and no supply ports.

Spare cells and metal-only fixes
--------------------------------

From release 1.3 the block carries 1,410 spare cells in 94 clusters, so that
a functional fix found after tape-out costs metal and via masks only. The
plan is in Cantan-PFU design specification (Spare cells); in short:

* each cluster holds one ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AND2x2``,
  ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``, ``AO22x1``
  (a 2:1 mux with the inverter), ``BUFx2``, ``BUFx4f`` and ``SDFHx1``, all
  LVT, and a ``TIEHIx1`` and a ``TIELOx1`` that hold every spare input; the
  outputs are open;
* 78 clusters stand on a grid of 3 rows by 13 columns over each standard-cell
  band, so that no point of a band is more than 15 um from one; 16 more sit
  at each slice's egress link credit counters (two each), along the allocator
  (three), in the csr (two) and in the AXI slave (one);
* a cell is named ``spare_C_K``: cluster ``C`` (``s0_00`` to ``s2_12`` south,
  ``n0_00`` to ``n2_12`` north, ``credit0_1`` to ``credit4_2``,
  ``allocator_1`` to ``_3``, ``csr_1``, ``csr_2``, ``axi_1``) and kind ``K``
  (``nand2``, ``nor2``, ``inv``, ``and2``, ``or2``, ``aoi21``, ``oai21``,
  ``xor2``, ``xnor2``, ``ao22``, ``buf2``, ``buf4``, ``flop``, ``tiehi``,
  ``tielo``); the tie nets are ``spare_C_hi`` and ``spare_C_lo``. The
  floorplan picture marks each cluster with a ring;
* the spares are ``FIXED`` in the DEF. They appear in every view as cells
  (the simulation and LVS netlists, the SPEF, the GDS); they are on no timed
  path, and the spare flops have their clock, data, scan input and scan
  enable tied low and are on no scan chain.

A fix is a patch of new nets and moved pins, applied to the block's final
database by the flow's metal-only ECO stage (Cantan-PFU layout notes,
Metal-only ECO), which routes only the nets that it touches and fails if any
cell of the base moves. A fix that uses a spare flop also connects its clock
to a leaf net of the clock tree near it (the leaf of the logic it joins, so
that it is gated alike), and its scan input, output and enable into a chain
next to it, or leaves it out of scan and says so. Every view is then written
again from the patched database, and the chip takes new metal and via layers
of the block's GDS. The stage was rehearsed on release 1.3's base with a
change that keeps the logic (run record "Metal-only ECO rehearsal"). Its
patch names release 1.3's nets and runs at that release's commit, e765621.
Release 1.4 is a new layout with the same spare plan.

Open misses
-----------

The block is not signed off. These misses stand on layout route-11, whose
whole sign-off run is signoff-11 (release 1.4):

===================================== ===================== ============== =============
Target                                Result                Limit          Run
===================================== ===================== ============== =============
sign-off's IR drop, VDD and VSS       4.54% and 4.16%       2.4%           signoff-11
partial-load power ratio              47.7%                 35%            signoff-11
full-load standard-cell power,        66.9 mW               65.8 mW        signoff-11
release 1.2's aim
===================================== ===================== ============== =============

Sign-off's drop is taken at the SRAMs' Liberty power, 187 of its 254 mW,
where the requirements give 24 mW, and the own IR map at the requirements'
load passes on both rails (2.04% and 1.75% against 3% at 1.25 times, run
signoff-11). The partial-load ratio misses because two of five ports at line
rate already move 40% of the beats (Cantan-PFU design specification, Power).
The full-load power fell by 8.5% from release 1.1 in release 1.2, against an
aim of 10% (Cantan-PFU power, Full-load power recovery in release 1.2), and
stays within release 1.3's bound of 67.4 mW in release 1.4.

Hand-off views
--------------

``make views`` writes every view from the final layout into
``build/flow/views/``, and ``make views-check`` reads each one back and then
makes sure that each check fails on its bad input in ``tests/cases/``. Each
timing model is written in a session with its corner alone, from constraints
without the input driving cell. The platform's extraction rules hold one
corner, and sign-off extracts ASAP7 with one set too, so one SPEF serves all
three corners.

=================== ===================== ==================================================
View                File                  Check in ``make views-check``
=================== ===================== ==================================================
routed database     ``pfu.odb``           read by the router and compared line by line
                                          with the DEF read by OpenROAD: die, every pin,
                                          cell place and net; every cell placed and in
                                          the die, every net of two pins or more routed
final DEF           ``pfu.def``           as above
GDS                 ``pfu.gds``           one top cell ``pfu`` within the die; each cell
                                          placed as often as in the DEF and drawn, but
                                          the SRAM abstracts
abstract LEF        ``pfu.lef``           pins against the pin-order file (names, edge,
                                          layer, order along the edge) and against the
                                          DEF (shapes); size against the die
timing models       ``pfu_slow.lib``,     pins and directions against the LEF; every
                    ``pfu_typical.lib``,  port timed against its budget with no negative
                    ``pfu_fast.lib``      setup or hold slack; every delay table of the
                                          fast view below the typical's and that below
                                          the slow's (by 5% of the mean at least)
simulation netlist  ``pfu.v``             ports equal to the RTL top's; cells equal to
                                          the DEF's without taps, fill and decap
LVS netlist         ``pfu_lvs.v``         ports equal to the RTL top's and the supplies;
                                          cells equal to the DEF's
parasitics          ``pfu.spef``          every name found in ``pfu.v``, every driven net
                                          with a load annotated
constraints         ``pfu_func.sdc``,     read on ``pfu.v`` without a message; both clocks
                    ``pfu_shift.sdc``,    at the mode's periods; every port with a delay,
                    ``pfu_mbist.sdc``     case value or bound
pin order           ``pfu.pins``          with the LEF, as above
=================== ===================== ==================================================

The constraints are the project's per-mode SDC files written out on the
final layout, so that the port budgets name the register that stands for the
mean clock arrival and no helper script is needed to read them.

In runs views-1 to views-4 and signoff-7 to signoff-11 every view
passed its check and every bad input failed its check with the expected
messages (the corner order and its bad case from run views-4 on):

=============================== ====================================================
Bad input                       Failure
=============================== ====================================================
DEF with one cell moved 1 mm    cell outside the die; database and DEF differ
pin order with two pins         order differs at pin 1045; a pin on the wrong
swapped and one layer changed   layer
timing model with one pin       pin missing from the Liberty; fabric inputs miss
renamed and a hold arc read     setup by 87.0 ps
as setup
fast timing model carrying the  fast is not faster than typical on all 5,580
slow view's delays              delay tables
simulation netlist without      port missing; a tap cell in the simulation netlist
``l2_rx_sop``, one cell made
a tap
SPEF with one net renamed       net not found
func SDC with a port renamed    port not found; ``clk`` at 700 ps
and the period changed
GDS with one cell removed and   cell count differs from the DEF; cell without
one cell emptied                layout
=============================== ====================================================

``make views-check`` takes about 5 minutes and ends with the line
``views check: 20 passed, 0 failed`` (run views-4). It does not judge DRC, LVS or timing of
the flat layout, which are sign-off's.
