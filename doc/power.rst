Cantan-PFU power, IR drop and clock gating
==========================================

The block is gated per port slice, so its power follows the beats it moves.
We measure that with our own scripts in ``scripts/power/``, which cover the
targets that the sign-off command does not judge: the share of flops behind
clock gates, the SLVT share, the idle and partial-load power ratios, and the
static IR drop at 1.25 times full-load power together with its map. Each script
prints its figure beside its limit and exits with an error when the limit is
missed or when an input, a report section or a parse is missing. The targets
are those of the design specification (Clock gating, Power, Power grid and IR
drop).

Clock gating and Vt share
-------------------------

``make gating-share`` reads a netlist (a DEF or a Verilog netlist,
``GATING_NETLIST``, by default the routed DEF) with the typical Liberty. It
takes each cell's role from its Liberty pins: a register has a register clock
pin, a clock gate has a clock pin that clocks no register, and buffers and
inverters pass the clock on. From each clock port (``clk``, ``axi_clk``) it
walks through buffers, inverters and the clock pins of gates to the register
clock pins. A register counts as gated when at least one gate lies on that
path. Registers that the walk never reaches count as ungated. Every register
that is not gated is listed in ``build/power/gating/ungated.txt``.

The SLVT share is the number of SLVT cells over all standard cells, without
taps, fillers and decaps.

=============================== ================= ================= ==============
Netlist                         Gated registers   SLVT cells        Limits
=============================== ================= ================= ==============
synthesis                       17,163 of 17,654  6,809 of 56,674   95% / 28%
                                (97.2%)           (12.0%)
synthesis, release 1.4          17,163 of 17,654  6,315 of 56,540   95% / 28%
                                (97.2%)           (11.2%)
routed layout, route-9          17,164 of 17,655  18,135 of 73,683  95% / 28%
                                (97.22%)          (24.61%)
routed layout, route-10         17,164 of 17,749  18,135 of 75,093  95% / 28%
(spares counted)                (96.70%)          (24.15%)
routed layout, route-11         17,164 of 17,749  17,547 of 76,189  95% / 28%
(spares counted)                (96.70%)          (23.03%)
=============================== ================= ================= ==============

The synthesis figures are those that synthesis prints for the netlist of
releases 1.1 to 1.3 and for that of release 1.4. The routed ones are those of
the own checks of runs signoff-9 and signoff-10, and of run power-11 in the
working tree for route-11. Route-8 had
20.80% SLVT of 83,030 cells: route-9 has 9,350 fewer cells, most of them LVT
hold cells, and repair after the tree set about 860 more cells to SLVT.

Both pass. The 510 ungated registers are more than the specification counts
(about 75). Most of them are in the allocator (295), the csr (79), the AXI
slave (32) and BIST (19), which have no gate of their own in the netlist,
beside the rx valid and link-credit capture registers, the slice-gate enable
registers and the reset pipelines that the specification expects.

Power of the bench runs
-----------------------

The ratios are standard-cell power, from the layout's netlist with its
extracted parasitics, at the typical corner (0.70 V, 25 C), by one method for
all three runs:

1. OpenROAD writes a Verilog netlist from the layout's DEF, without taps and
   fillers. Nets that carry a port's name inside a port buffer are renamed
   first, because Verilog would join them to the port and short the buffer.
2. Yosys turns the typical Liberty of the LVT and SLVT cells into simulation
   models of their functions. The integrated clock gates are described by a
   state table, which Yosys skips, so the script writes each one as a latch
   that is open while the clock is low. The SRAMs use the bench's own models.
3. Verilator builds the unchanged testbench around that netlist with a small
   C++ main (``saif_window.cpp``). Each test runs twice, with all flops
   starting at zero. The first run gives the window's figures. The second
   writes a SAIF file of every cell pin over that window, and must print the
   same window and ``BENCH PASS``.
4. Verilator's SAIF writer counts a rise on every bit that is high at its
   first sample. The main therefore writes a second file of that sample
   alone, and ``activity.tcl`` takes its counts off the window's counts.
5. OpenROAD reads the DEF, the ``func`` constraints, the SPEF and the SAIF,
   and reports power. The check fails when fewer than 95% of the pins have
   activity from the file, since the rest would take the tool's default toggle
   rate. Standard-cell power is the total less the macro group.

Each run's window is the one the testbench prints:

============ ======================================= ==================== ========
Run          Window (figures)                        Time                 Cycles
============ ======================================= ==================== ========
workload     ``full_load_start_ns``,                 1,698.0 to 5,694.0   6,000
             ``full_load_end_ns``                    ns
idle         ``idle_start_ns``, ``idle_end_ns``      1,455.5 to 3,400.3   2,920
                                                     ns
partial      ``partial_start_ns``,                   1,654.0 to 4,318.0   4,000
             ``partial_end_ns``                      ns
============ ======================================= ==================== ========

The idle window is the stretch after bring-up in which only single link
credits arrive at the gated egresses, one every 30 to 70 cycles. The partial
window starts 300 cycles after ``l0`` and ``fab`` begin to send to each other
at line rate. Both are steady for their whole length.

Results on the routed layout of run route-11, release 1.4 (``pfu_final.def``
and its SPEF, run power-11 in the working tree at commit 60ca26a):

============ ================= ========== ====================
Run          Standard cells    Ratio      Limit
============ ================= ========== ====================
workload     66.89 mW          reference
idle         4.49 mW           6.72%      at most 15%
partial      31.89 mW          47.68%     at most 35%
============ ================= ========== ====================

Route-11 is a new layout from synthesis, with the partition check's end in
8 bits and ``scan_en`` seen by hold repair (run record Partition end, BIST
select and scan_en). Its full-load power is route-10's within 0.02 mW, and
its idle power is 0.37 mW lower.

Results on the routed layout of run route-10, release 1.3 (``pfu_final.def``
and its SPEF, run power-10 in the working tree at commit e765621, and the own
checks of the whole sign-off run signoff-10 on the same DEF):

============ ================= ========== ====================
Run          Standard cells    Ratio      Limit
============ ================= ========== ====================
workload     66.90 mW          reference
idle         4.86 mW           7.27%      at most 15%
partial      31.85 mW          47.60%     at most 35%
============ ================= ========== ====================

Route-10 is route-9 with the spare cells (Spare cells in release 1.3, below),
and its figures are route-9's within 0.01 mW.

Results on the routed layout of run route-9 (``pfu_final.def`` and its SPEF,
from the own checks of the whole sign-off run signoff-9, release 1.2, and the
same in run power-c3 on the same DEF):

============ ================= ========== ====================
Run          Standard cells    Ratio      Limit
============ ================= ========== ====================
workload     66.89 mW          reference
idle         4.86 mW           7.27%      at most 15%
partial      31.84 mW          47.60%     at most 35%
============ ================= ========== ====================

Release 1.1 (route-8) read 73.14 mW, 6.76% and 46.47% (run signoff-8), and
route-7 73.00 mW, 6.41% and 46.41% (run signoff-7). The full-load power fell
by 6.25 mW (8.5%) and the partial-load power by 2.15 mW, so the partial ratio
rose by 1.13 points. Of the full-load saving, 3.85 mW lies in the ingresses
and egresses of ``l1`` to ``l3``, which carry no beats at partial load: most
of the hold cells that went were on their rx data and macro inputs. Full-load
power recovery in release 1.2, below, gives the breakdown. Route-6 read
74.40 mW, 6.32% and 46.54% (run power-5), and the breakdown after that table
is route-4's, on which the partial-load attempts were judged.

Results on the routed layout of run route-4 (``pfu_final.def`` and its SPEF,
run power-3):

============ ================= ========== ====================
Run          Standard cells    Ratio      Limit
============ ================= ========== ====================
workload     74.20 mW          reference
idle         4.61 mW           6.22%      at most 15%
partial      33.91 mW          45.70%     at most 35%
============ ================= ========== ====================

The partial ratio misses its limit, as the specification expects. Partial load
moves beats on two of the five ingresses, egresses and crossbar buses, so the
power that follows the beats is 40% of its full-load value before any fixed
power is added. With the fixed share ``F`` of 5.8% from the idle run the
estimate is 0.4 + 0.6 F = 43.5%, and the measured ratio is 3 points above it.

``make power-breakdown`` shows where that comes from. It reads the layout and
the three SAIF files once more and sums each cell's power into a unit and a
class. Registers keep their RTL names. A cell that synthesis or the layout
added takes the unit of the nearest named register it feeds, and such a cell
between an ingress read data register (``beat_out``) and an egress register
counts as crossbar. The clock tree is split at the gates: the trunk holds the
buffers ahead of every gate and the gates clocked from them, and the gated part
the rest. Each unit's total is split into the clock tree, registers (with
their clock pins), other logic, buffers off the clock (repeaters and hold
delays) and leakage. The cells add up to the design total within 0.01 mW.

Results on the layout of run route-4 with the SAIF files of run power-3, in
mW:

=========================== ========== ======= ========= ===============
Unit                        workload   idle    partial   partial share
=========================== ========== ======= ========= ===============
ingress, ``l0`` and ``fab``  10.19      0.06    10.21     100%
ingress, ``l1`` to ``l3``    16.16      0.08    0.15      1%
egress, ``l0`` and ``fab``   6.71       0.10    6.66      99%
egress, ``l1`` to ``l3``     9.32       0.13    0.53      6%
allocator                   3.44       0.95    2.05      59%
crossbar                    9.87       0.05    5.16      52%
control (csr, AXI, BIST)    0.32       0.30    0.30      97%
clock trunk                 4.22       2.88    3.42      81%
clock behind the gates      13.78      0.06    5.34      39%
tie cells and others        0.20       0.01    0.09      46%
total                       74.20      4.61    33.91     45.7%
=========================== ========== ======= ========= ===============

=========================== ========== ======= ========= ===============
Class                       workload   idle    partial   partial share
=========================== ========== ======= ========= ===============
clock tree                  17.96      2.91    8.73      49%
registers                   23.95      1.25    10.69     45%
logic                       16.78      0.00    7.92      47%
buffers and hold delays     15.12      0.00    6.14      41%
leakage                     0.39       0.45    0.43      110%
=========================== ========== ======= ========= ===============

The slices follow the beats exactly: the two busy slices draw what they draw
at full load (16.87 mW against 16.90 mW), and the three idle ones almost
nothing. Against 40% of full load (29.68 mW) partial load spends 4.23 mW more,
and that excess comes from four places:

* the clock trunk, 1.73 mW over its 40%. It toggles in every cycle and drives
  184 leaf gates of the rx registers (37 in each slice, synthesized from the
  rx enable), 164 leaf gates of the allocator, crossbar and control, the ten
  slice gates and 470 ungated registers;
* the crossbar, 1.21 mW over. The buses of ``l0`` and ``fab`` start at the two
  ends of the die and drive the multiplexers of all five egresses. At partial
  load a bus costs 2.58 mW, against 1.97 mW for the average bus at full load;
* the allocator, 0.67 mW over. It has no gate of its own, so its 295 ungated
  registers draw 0.86 mW even at idle;
* the control registers, 0.17 mW over, and the idle egresses, 0.40 mW over.

Even with none of this excess the ratio would be 40%, because every beat costs
the same energy at partial and at full load. The specification's 35% needs
the energy of a beat on ``l0`` and ``fab`` to be about a quarter below that of
an average beat at full load, while the floorplan puts those two ports at the
ends of the die, which makes their beats the dearest. The figure stays listed
as a miss with this cause.

The ``workload`` run is the specification's full load as written: all five
ingresses at line rate, all three classes, lengths 1 to 3, random data, and a
random derangement of the destinations drawn again every 1,500 cycles (five
of them in the window).

Three changes aimed at the excess were each measured on a layout of their
own, each on top of the one before. They are kept apart from the design with
their run record (Partial-load attempts), and none of them reaches the limit:

* one gate for each port's rx register in place of 37 leaf gates on the
  trunk (run partial-1);
* a gate for the allocator and crossbar that opens with any slice gate, as
  the clock gating plan of the specification has it (run partial-2);
* the rx gate and the flops that sample the link pins placed with the slice
  gates at each branch point, so that the trunk ends there (run partial-3).

=============== ========== ======= ======== ========== ==========
Run             Full load  Idle    Partial  Setup      Hold
=============== ========== ======= ======== ========== ==========
power-3         74.20 mW   6.22%   45.70%   13.26 ps   8.42 ps
partial-1       73.37 mW   5.17%   45.46%   16.08 ps   4.28 ps
partial-2       75.85 mW   2.75%   45.39%   16.60 ps   8.24 ps
partial-3       74.08 mW   2.72%   45.60%   9.99 ps    7.79 ps
=============== ========== ======= ======== ========== ==========

The trunk falls from 3.42 mW to 1.27 mW at partial load in run partial-2, but
the rx and switch trees behind the new gates take 1.91 mW of it back, since
they toggle whenever their port, or any port, moves beats. The gains show in
full only at idle. Layout partial-2 also came out of the clock tree stage
with about 3,900 more hold buffers than route-4, mostly on the ingress data
paths, which raised its full-load power.

Full-load power recovery in release 1.2
---------------------------------------

Release 1.2 aimed at 10% less full-load standard-cell power than release 1.1
(73.14 mW), which is 65.8 mW, with the function, outline, pins, constraints
and limits unchanged. Route-9 reaches 66.89 mW, 8.5% less, and the aim stays
a listed miss. The trials behind it are in the run record Power trials on
route-8. They were ranked with ``make power-estimate``, which reads a layout
with the workload activity of another run on the same netlist and lets the
timer propagate it to the cells that the file does not name. It read 0.6 to
0.9 mW above the bench on the two layouts measured both ways. By class, in mW (``make power-breakdown``, route-8 in run power-8,
route-9 in run power-c3):

=========== ========= ========= ========= =========
Class       Workload  Workload  Partial   Partial
            route-8   route-9   route-8   route-9
=========== ========= ========= ========= =========
clock       18.46     17.97     9.22      9.04
registers   23.52     23.82     10.34     10.47
logic       16.34     16.07     7.94      7.92
hold        5.77      1.50      2.06      0.59
repair      4.30      3.96      2.39      2.25
ports       4.39      3.19      1.64      1.16
leakage     0.36      0.38      0.40      0.41
total       73.14     66.89     33.98     31.84
=========== ========= ========= ========= =========

The buffers off the clock are split by who put them in: hold repair (hold),
setup and slew repair (repair) and the port buffers (ports). By unit at full
load, in mW:

=========================== ========= =========
Unit                        Route-8   Route-9
=========================== ========= =========
ingress, ``l0`` and ``fab``  9.90      7.76
ingress, ``l1`` to ``l3``    15.23     11.75
egress, ``l0`` and ``fab``   6.79      6.57
egress, ``l1`` to ``l3``     9.45      9.08
allocator                   3.65      3.51
crossbar                    9.10      9.68
control                     0.32      0.32
clock trunk                 4.60      4.52
clock behind the gates      13.91     13.50
others                      0.21      0.21
total                       73.14     66.89
=========================== ========= =========

The hold cells by the pin that they delay, with their full-load power:

=============== ================ ================
Endpoint        Route-8          Route-9
=============== ================ ================
scan input      5,562, 0.88 mW   1,455, 0.15 mW
register data   3,855, 2.55 mW   1,885, 0.50 mW
macro pin       3,428, 2.34 mW   762, 0.84 mW
output port     0                27, 0.01 mW
mixed           29, 0.01 mW      12, 0.00 mW
=============== ================ ================

Five changes made the difference (Cantan-PFU layout, Scan and Clock tree):

* the kit's delay cells for hold repair, which the platform's dont-use list
  had barred;
* scan chains ordered leaf by leaf after the tree, so that neighbours mostly
  share a clock leaf;
* macros clocked about one buffer stage before their registers, which take
  50 ps of hold at their inputs;
* port budgets read again on each stage's wires, which let the hold margin go
  from 10 to 4 ps, and 2 ps on the routed layout;
* a delay cell as the port buffer of each input that feeds one register, and
  a ``BUFx2`` at every other port.

What remains is the flops (23.8 mW), the clock network (18.0 mW, 5.3 mW of it
in the 2,558 leaf gates and their nets), the crossbar (9.7 mW, its buses
crossing the die) and the 5 fF outside each output. The trials that closed
timing scattered by about 1 mW with each layout's repair. Larger clock gates
from synthesis, smaller leaf gates after the tree, power recovery, a looser
tree slew and a lower setup margin were tried and not taken.

Sign-off's own power check on the same layout (run signoff-3) gives
261.5 mW for ``workload``, of which 187.1 mW are macros, so 74.4 mW of
standard cells against our 74.2 mW. ``make power-ratios`` prints that figure
beside ours from ``POWER_SIGNOFF_REPORT`` (by default
``build/signoff/pfu/report.json``), and says so when there is none.

The SRAMs' typical Liberty gives 185 mW for the 25 macros in ``workload`` on
the routed layout (run power-3), against the requirements' estimate of 24 mW
at an access every cycle. Neither enters the ratios. The IR analysis uses the
estimate.

Spare cells in release 1.3
--------------------------

Release 1.3 aims to hold full-load standard-cell power at release 1.2's
66.89 mW plus 0.5 mW for the spare cells, 67.4 mW at most, measured as
release 1.2's was. Route-10 reads 66.90 mW (run power-10), within it. The
spares' inputs are all tied, so they do not switch, and their cost is their
leakage and that of their ties. By class, in mW (``make power-breakdown``,
route-9 in run power-c3, route-10a in run power-10a, route-10 in run
power-10):

=========== ========= ========= ========= ========= =========
Class       Workload  Workload  Workload  Partial   Partial
            route-9   route-10a route-10  route-9   route-10
=========== ========= ========= ========= ========= =========
clock       17.97     18.44     17.97     9.04      9.04
registers   23.82     23.72     23.82     10.47     10.47
logic       16.07     15.92     16.08     7.92      7.92
hold        1.50      1.82      1.50      0.59      0.59
repair      3.96      4.45      3.96      2.25      2.25
ports       3.19      3.17      3.19      1.16      1.16
leakage     0.38      0.39      0.38      0.41      0.42
total       66.89     67.92     66.90     31.84     31.85
=========== ========= ========= ========= ========= =========

Route-10a placed the spares before legalization, which moved their
neighbours; the tree and the repairs that followed cost 1.03 mW, which
missed the bound. Route-10 puts them into free sites of the routed layout,
and every other cell keeps route-9's master and place (run record Spare
cells in the base). Hold cells are route-9's 4,141 (1,455 at scan inputs,
1,885 at register data, 762 at macro pins).

The 94 spare flops have their clock tied low, so the gating walk reaches
none of them, and ``make gating-share`` counts them as ungated registers:
17,164 of 17,749 registers are gated, 96.70%, against 95% at least. Without
them the share is route-9's 97.22% (17,164 of 17,655). Their SLVT share is
0, being LVT, so SLVT falls to 18,135 of 75,093 cells, 24.15%.

Static IR drop
--------------

``make ir-map`` analyses each rail with OpenROAD's ``analyze_power_grid``:

* Current comes from the ``workload`` window's activity on the routed netlist
  with its SPEF, at the typical corner, and from the requirements' estimate for
  the macros (1.1 mW per buffer macro and 0.4 mW per table macro, set as
  ``IR_MACRO_MW`` in ``scripts/power/power.mk``). The macros are read without
  their Liberty, so that the estimate is their whole power. With
  ``IR_MACRO_MW=liberty`` they are read with it instead, which is sign-off's
  load, for the cross-check below.
* Static drop is linear in current. To reach 1.25 times full-load power, each
  cell is given a user power of 0.25 times its own, which the analysis adds to
  the power it finds, and each macro 1.25 times its estimate. The drop reported
  is then the drop at 1.25 times, judged against 3% of 0.70 V (21 mV).
* Each rail is fed at the points of ``power.sources`` in the sign-off
  configuration, which ``flow/bumps.tcl`` writes along the M9 straps under
  each bump's 16 um pad, each as a square of the M9 strap width on the strap.
  A point on another layer fails the check.
* M8 and M9 take M7's sheet resistance (0.401 ohm a square), as sign-off's drop
  check does, since the kit gives them none. The other layers and the cuts
  take the kit's figures.

The worst drop is at a cell or macro pin, where the current is drawn, so the
script takes it from the pin voltages. It also draws the map below from them,
one 2 um bin a pixel, coloured by the worst drop in the bin.

.. image:: images/pfu_ir_map.png
   :alt: Static IR drop of VDD and VSS at 1.25 times full load

The map above is route-11's (run ir-11, on the DEF and the ``workload``
activity of run power-11), which reads 14.27 mV (2.04%) on VDD and 12.27 mV
(1.75%) on VSS. Route-10's (run ir-10) read 14.15 mV (2.02%) and 12.17 mV
(1.74%) at the same pins as route-9, since the spares draw only their
leakage. Results on the layout of run route-9 (run ir-9, on the DEF and the
``workload`` activity of run power-c3, the same layout as signoff-9's),
against the earlier grids:

============ =================== =================== =================== ============
Rail         First grid          Rebuilt grid        Present grid        Limit
             (power-2, route-3)  (power-3, route-4)  (ir-9, route-9)
============ =================== =================== =================== ============
VDD          106.0 mV (15.2%)    22.86 mV (3.27%)    14.14 mV (2.02%)    21 mV (3%)
VSS          53.8 mV (7.7%)      15.80 mV (2.26%)    12.17 mV (1.74%)    21 mV (3%)
============ =================== =================== =================== ============

Both rails pass, VDD with a margin of 1.0 point and VSS of 1.3. Route-8 read
16.14 mV (2.31%) and 12.82 mV (1.83%) on the same grid (run signoff-8), with
6.3 mW more standard-cell power at full load, route-7 16.04 mV (2.29%) and
12.76 mV (1.82%) (run signoff-7), and route-6 16.15 mV (2.31%) and 14.23 mV
(2.03%) (run power-5-ir). The present grid adds four things to the rebuilt
one (run records Grid strengthening after route-4 and Route-7: AXI reset hold-off, edge straps and global route overflow): short M5 straps over the
channel rows that ended up to 4.5 um from a strap of their net, one more M6
and M7 strap at each core edge for the net that lay half a pitch further in,
M5 straps at 1.08 um over the table macros, and M5 straps at the east and
west core edges for the nets whose outermost strap lay beyond 1.75 um of the
row ends. On route-9 the worst VDD pin is a port buffer in the top row at the
west end (x = 9.6 um), and the worst VSS pin a filler in the north band (x =
76.5 um), with no hot spot standing out in the map.

Sign-off's drop check takes each SRAM's power from its Liberty view, 8.2 mW
for a buffer macro and 4.2 mW for a table macro at full load, 187 mW of the
255 mW it counts (run signoff-9), against 24 mW for the requirements'
estimates. It cannot take the estimate as a macro's whole power, so its
figures are well above the requirement's load, and its two drop rows stay open
as a fault of the command. On route-9 it reads 4.38% on VDD and 4.14% on VSS
against 2.4% (run signoff-9), worst at the ``l3`` table macro for VDD and at a
``fab`` buffer macro for VSS, on route-8 4.44% and 4.18% (run signoff-8) and on
route-7 4.46% and 4.17% (run signoff-7).
The grid took these from 5.27% and 7.37% on route-4 and from 4.64% and 4.27%
on route-6, where the worst VDD pin was the ``fab`` table macro at the east
edge. Route-7 adds M5 straps at the east and west core edges.

The map stands in for sign-off, so it was run once at sign-off's own load on
the route-6 layout: the macros read with their Liberty
(``IR_MACRO_MW=liberty``), at 1.0 times, with the same sheet and cut
resistances:

========================= ================ ================ ================
Run on route-6            Load             VDD              VSS
========================= ================ ================ ================
sign-off (signoff-5)      262.0 mW         4.64%            4.27%
own map (ir-xcheck-6)     259.4 mW         4.21%            3.88%
own map's solve with      262.0 mW         4.63%            4.27%
sign-off's per-cell load
(ir-xcheck-6b)
========================= ================ ================ ================

The map reads 9% of the figure below sign-off at the same worst pins. Its own
load is within 1% of sign-off's in total (cells 74.4 mW both, macros 185.0
against 187.1 mW), but comes from the bench's gate-level ``workload`` window
at the typical corner rather than from sign-off's own activity run. With
sign-off's per-cell powers given to the map's own solve (the same DEF, feed
points and resistances), it matches sign-off to 0.01 points. So the map's grid
model and feed are the same as sign-off's, and the difference lies in how the
two activity runs spread the load over the cells near the worst pins. We keep
the map's load, which is the one the requirement names, and read its margin
(2.31% against 3% on route-6, 2.29% on route-7, 2.31% on route-8, 2.02% on
route-9) with this difference in mind. The cross-check was not repeated on
route-7, route-8 or route-9. If the same 9% applies there, the map's 2.02%
stands for about 2.2%, still below 3%.

Clock-pin slew
--------------

No constraint file sets ``set_max_transition``, with or without
``-clock_path``, so the SDC does not limit clock-path slew and there is no
clock-pin slew script. If such a limit is added, the slew at every pin of the
clock tree must be measured at each corner and mode on the final layout.

Running the checks
------------------

``scripts/power/power.mk`` holds the targets. They need OpenROAD, Verilator,
Yosys and ImageMagick (``magick``, which turns the map into a PNG). The layout
files are variables: ``POWER_DEF`` (default ``build/flow/pfu_final.def``),
``POWER_SPEF`` (default ``build/flow/pfu.spef``, and empty for parasitics
estimated from placement) and ``GATING_NETLIST`` (default the DEF). The
figures here come from copies of the routed DEF and SPEF taken while the
layout was still changing, given as ``POWER_DEF`` and ``POWER_SPEF``. Every
tool run is held to 4 threads.

===================== =============================================================
Target                What it does
===================== =============================================================
``gating-share``      gated-register share and SLVT share of ``GATING_NETLIST``
``power-activity``    gate-level bench and the three SAIF files
``power-ratios``      power of the three runs and the two ratios
``ir-map``            IR drop of both rails at 1.25 times, and the map
                      ``build/power/ir/pfu_ir_map.png``
``power-bad-inputs``  the bad-input cases below, each of which must fail
===================== =============================================================

The gate-level bench takes about 30 minutes to build for 80,000 cells, and is
built again only when the DEF, the cell models, the main or the testbench
change. Each run then takes about a minute, and each power report three to
eight minutes. The map in this document is copied from
``build/power/ir/pfu_ir_map.png``.

Bad inputs
~~~~~~~~~~

Every script has been seen to fail. ``make power-bad-inputs`` runs the cases
in ``tests/cases/power_bad_inputs.tcl`` on the fixtures in
``tests/fixtures/power/``, and each passes only when its script exits with an
error and prints the expected words.

=============================== ===================================================
Case                            Bad input and expected failure
=============================== ===================================================
``gating_ungated``              four registers, one behind a gate, three of six
                                cells SLVT: ``GATING FAIL`` and ``VT FAIL``
``gating_clock_port_missing``   a clock port the netlist lacks
``ratios_idle_high``            idle at 30% of full load: ``POWER RATIOS FAIL``
``ratios_run_missing``          no power figures for the runs
``activity_bench_fails``        a bench that prints ``BENCH FAIL``
``activity_window_missing``     a bench that prints no window figures
``power_other_scope``           a SAIF file of another scope: no pin annotated
``ir_vss_missing``              sources without ``sources.VSS``
``ir_source_off_top_layer``     a feed point on M8
=============================== ===================================================

Notes
-----

* The flops start at zero in the gate-level runs. From a random start the
  testbench flags the tx beats it samples at the first clock edge, before the
  reset has acted, on the RTL as well.
* On the placed layout before the clock tree (global route, parasitics
  estimated from placement) the same method gave 45.1 mW for ``workload``,
  an idle ratio of 4.0% and a partial ratio of 47.6%. The routed layout adds
  the clock tree, hold buffers and extracted wires.
* The ratios use the typical Liberty. The IR figure rests on the SRAM
  estimates and on the M8 and M9 resistance above.
