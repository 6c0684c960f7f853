Release 1.2
===========

Release 1.2 of Cantan-PFU is commit cb7a1a1, layout route-9. It lowers the
full-load standard-cell power of release 1.1 (commit a6c17d1, route-8) from
73.14 to 66.89 mW, with the same RTL, netlist, outline, pins, layers, modes,
constraints and limits. The changes are in the layout flow alone (run record
Power trials on route-8). It was built from a clean checkout in a fresh build
folder with the installed tools alone, and its final DEF was the same, bit for
bit, as that of route-9 in the working tree. Two runs were made there, side by
side:

* run signoff-9: ``make signoff SIGNOFF_JOBS=7``, which synthesizes, lays out
  to GDS, writes the hand-off views, runs the sign-off command whole with
  ``--record`` and then the project's own checks. The sign-off command took
  about 7,090 s;
* run release-1.2: ``signoff run signoff/pfu.toml -j 7 --release`` on the
  same build.

======================= ===================================================
Run                     Verdict
======================= ===================================================
signoff-9               SIGNOFF OPEN: 26 passed; open: ir
release-1.2             SIGNOFF FAIL: 27 passed; failed: ir
======================= ===================================================

The block is therefore not signed off. Both runs fail only the two drop rows
of ``ir``, sign-off's IR drop at its own load, which signoff/pending lists as
a fault of the command. The release bars allow no open row, so the release
run reads them as failed. Its ``record`` check compared 23 figures with those
that signoff-9 wrote to runs/signoff.csv, and all agreed. The crossings check
passed 8 of 8 with the entry for ``rst_n`` beyond its synchronizer back, on
the bypass that the layout now keeps as synthesis built it.

Report of signoff-9
-------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 46 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  crossings    8 of 8 items passed, 445 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  lvs          7 of 7 items passed, 520 s
    PASS  rtl          6 of 6 items passed, 1384 s
    PASS  bench        15 of 15 items passed, 1445 s
    PASS  coverage     3 of 3 items passed, 1530 s
    PASS  parasitics   3 of 3 items passed, 1567 s
    PASS  electrical   19 of 19 items passed, 1568 s
    PASS  slack        60 of 60 items passed, 1574 s
    PASS  corners      14 of 14 items passed, 1574 s
    PASS  macros       11 of 11 items passed, 1608 s
    PASS  routing      6 of 6 items passed, 1680 s
    PASS  power        4 of 4 items passed, 1924 s
    OPEN  ir           0 of 2 items passed, 2233 s
            fail drop/VDD: 4.3793 % (at most 2.4), 30.7 mV at g_port[3].u_port.u_ingress.u_table.u_sram.u_macro (203.041, 58.944)
            fail drop/VSS: 4.1384 % (at most 2.4), 29 mV at g_port[4].u_port.u_ingress.u_buffer.g_bank[1].u_sram.u_macro (230.926, 50.64)
    PASS  gatesim      22 of 22 items passed, 2434 s
    PASS  drc          3 of 3 items passed, 2461 s
    PASS  mutants      2 of 2 items passed, 2656 s
    PASS  exceptions   3 of 3 items passed, 7078 s
    PASS  clocks       24 of 24 items passed, 7080 s
    PASS  constrained  26 of 26 items passed, 7081 s
    PASS  sdc          30 of 30 items passed, 7086 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfu (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout that has no locked limits beside it;
the configuration still includes the locked limits file, and ``signoff lock``
passes in the working tree. The ``ir`` rows print their pending reasons after
the figures, left out here.

Worst slack per mode and corner (ns):

===== ====== ======== ======== ============ ============
Mode  Corner Setup    Hold     Output setup Output hold
===== ====== ======== ======== ============ ============
func  SS     0.019947 0.018023 0.05817      0.085237
func  TT     0.12329  0.010581 0.12404      0.056371
func  FF     0.17074  0.005747 0.16379      0.039787
mbist SS     0.019947 0.018023 0.05817      0.085237
mbist TT     0.12329  0.010581 0.12404      0.056371
mbist FF     0.17391  0.005747 0.16379      0.039787
shift SS     4.6857   0.018023 6.6986       0.085237
shift TT     4.7902   0.010581 6.7791       0.056371
shift FF     4.845    0.005747 6.8215       0.039787
===== ====== ======== ======== ============ ============

The worst setup path is the allocator's grant loop (``link_q[7][5]`` to
``link_q[5][2]``), and the worst hold path a scan hop in ``fab``'s egress pool
(``entry_beat_q[1][249]`` to ``entry_beat_q[5][222]``, scan input). The table
read, release 1.1's worst setup path, is no longer among them. Against
signoff-8, setup rose from +7.4 to +19.9 ps and hold fell from +8.3 to
+5.7 ps, which keeps more than half of release 1.1's hold margin. The flow's
hold margins went from 10 and 0 ps to 4 and 2 ps on purpose, since the margin
padded every endpoint with hold cells.

The flow's final report read +14.5 ps setup and +4.7 ps hold, its worst hold
path running from ``scan_in[1]`` into a register of ``l0``'s ingress. Sign-off
read setup 5.4 ps better and hold 1.0 ps better, and no hold path below
+5.7 ps, that one included. On the first routed layout sign-off had read hold
4.6 ps below the flow, and on route-8 0.7 ps below it: the flow now picks the
register that the port budgets count from on the layout's own wires (Cantan-PFU
layout, Clock tree), and its port paths lie on the safe side of sign-off's.

Notes that the report gives and that stand as weaknesses:

* Mutant 11 (the core reset synchronizer's output stuck at 1 on
  ``release_q``) survives, since sign-off could not decide it in its time. An
  SBY proof shows that it changes no output for any reset of the specified
  length (Cantan-PFU verification, mutants).
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
* The SRAMs' timing views are typical only, so paths that touch them are
  estimates.
* The crossings of ``rst_n`` and ``axi_rst_n`` past their synchronizers,
  through the test-mode bypasses that the layout keeps, are listed with a
  reason and not verified.

Own checks of signoff-9
-----------------------

================== ======== ====================================================
Check              Result   Figure
================== ======== ====================================================
xcheck             pass     no control output unknown after reset
xcheck-bad         pass     the lost-reset case fails as it must
xcheck-gates       pass     four-state check on the gate netlist
axi-reset-holdoff  pass     0 of 16 cases with a handshake in an AXI reset; the
                            old slave fails 16 of 16
scan-final         pass     16 chains of 1,103 to 1,104 flops, one lockup
                            latch, all 16 shift over 2,240 cycles
equivalence-final  pass     routed netlist (views, without taps) equal to the
                            RTL, 39 s in the checker
views-check        pass     20 checks, the bad-input cases fail as they must
gating-share       pass     97.22% of flops gated, 24.61% SLVT
power-ratios       open     66.89 mW full load, idle 7.27%, partial 47.60%
                            against 35%; sign-off's own figure 67.43 mW of
                            cells
ir-map             pass     2.02% VDD and 1.74% VSS at 1.25 times full load
================== ======== ====================================================

Figures against release 1.1
---------------------------

============================================== =============== ===============
Target (limit)                                 Release 1.1     Release 1.2
============================================== =============== ===============
line rate in ``workload`` (at least 99.5%)     99.98%          99.98%
cells, synthesized (at most 114,000)           56,674          56,674
cells, placed after routing                    83,030          73,683
hold cells                                     12,874          4,141
standard-cell area after routing               13,240 um2      12,357 um2
outline (at most 26,700 um2)                   26,692 um2      26,692 um2
coverage, lines and branches (at least 90%)    99.5%, 99.5%    99.5%, 99.5%
mutants (26 of 30, 14 of 20 in control)        29 of 30,       29 of 30,
                                               20 of 20        20 of 20
setup and hold, sign-off (not negative)        +7.4, +8.3 ps   +19.9, +5.7 ps
setup and hold, flow (not negative)            +7.3, +9.1 ps   +14.5, +4.7 ps
global route overflow (none)                   0               0 (3 before
                                                               repair)
SLVT share (at most 28%)                       20.80%          24.61%
flops behind clock gates (at least 95%)        97.22%          97.22%
full-load standard-cell power (aim 65.8 mW)    73.14 mW        66.89 mW
idle ratio (at most 15%)                       6.76%           7.27%
partial ratio (at most 35%)                    46.47%          47.60%
own IR map, VDD and VSS (at most 3%)           2.31%, 1.83%    2.02%, 1.74%
sign-off IR, VDD and VSS (at most 2.4%)        4.44%, 4.18%    4.38%, 4.14%
sign-off power at full load                    260.5 mW        254.6 mW
worst clock pin slew, typical (at most 60 ps)  34.6 ps         31.7 ps
routed wire length                             771,070 um      769,929 um
excepted endpoints                             72              284
============================================== =============== ===============

The excepted endpoints went back to release 1.0's 284, because the crossing
entry of ``rst_n`` beyond its synchronizer is back. The SLVT share rose with
9,350 fewer cells, most of them LVT hold cells, and about 860 more SLVT cells
from the repair after the tree.

Power before and after
----------------------

Standard-cell power of the bench's runs at the typical corner, in mW, by
class (``make power-breakdown``; route-8 in run power-8, route-9 in run
power-c3 on the same DEF as signoff-9, whose own checks gave the same totals):

=========== ========= ========= ======= ======= ========= =========
Class       Workload  Workload  Idle    Idle    Partial   Partial
            route-8   route-9   route-8 route-9 route-8   route-9
=========== ========= ========= ======= ======= ========= =========
clock       18.46     17.97     3.27    3.14    9.22      9.04
registers   23.52     23.82     1.25    1.28    10.34     10.47
logic       16.34     16.07     0.00    0.00    7.94      7.92
hold        5.77      1.50      0.00    0.00    2.06      0.59
repair      4.30      3.96      0.00    0.00    2.39      2.25
ports       4.39      3.19      0.00    0.00    1.64      1.16
leakage     0.36      0.38      0.42    0.44    0.40      0.41
total       73.14     66.89     4.94    4.86    33.98     31.84
=========== ========= ========= ======= ======= ========= =========

By unit:

=========================== ========= ========= ========= =========
Unit                        Workload  Workload  Partial   Partial
                            route-8   route-9   route-8   route-9
=========================== ========= ========= ========= =========
ingress, ``l0`` and ``fab``  9.90      7.76      9.92      7.82
ingress, ``l1`` to ``l3``    15.23     11.75     0.16      0.08
egress, ``l0`` and ``fab``   6.79      6.57      6.68      6.55
egress, ``l1`` to ``l3``     9.45      9.08      0.47      0.39
allocator                   3.65      3.51      2.08      2.05
crossbar                    9.10      9.68      5.00      5.45
control                     0.32      0.32      0.31      0.31
clock trunk                 4.60      4.52      3.77      3.68
clock behind the gates      13.91     13.50     5.48      5.41
others                      0.21      0.21      0.09      0.09
total                       73.14     66.89     33.98     31.84
=========================== ========= ========= ========= =========

Hold cells by the pin that they delay, with their full-load power:

=============== ================ ================
Endpoint        Route-8          Route-9
=============== ================ ================
scan input      5,562, 0.88 mW   1,455, 0.15 mW
register data   3,855, 2.55 mW   1,885, 0.50 mW
macro pin       3,428, 2.34 mW   762, 0.84 mW
output port     0                27, 0.01 mW
mixed           29, 0.01 mW      12, 0.00 mW
total           12,874, 5.77 mW  4,141, 1.50 mW
=============== ================ ================

The full-load power fell by 6.25 mW, 8.5%, against the aim of 10% (65.8 mW),
which stays a listed miss (signoff/pending, ``full-load-power``). The
partial-load power fell by 2.15 mW, so its ratio rose from 46.47% to 47.60%:
3.85 mW of the full-load saving lies in the ingresses and egresses of ``l1``
to ``l3``, which carry no beats at partial load, mostly the hold cells on
their rx data and macro inputs. The crossbar rose by 0.58 mW, in its repair
buffers (1.73 to 2.14 mW), which follow the placement of each layout.

Checks seen to fail
-------------------

The placement stage's guard on the reset bypasses was run once on bad
settings: with ``scan_en`` among the reset pins its walk reached 381 cells
and the stage stopped ("the reset bypasses reach 381 cells"), and with a
synchronizer name that matches nothing it stopped on "found 1 reset
synchronizer outputs". The scan order after the tree is held by the chain
check and the shift simulation of ``make scan-final``, whose bad cases are
those of Cantan-PFU layout (Chain check).

Not done or not checked
-----------------------

* The power of the layout trials was judged by an estimate; only layout-c3
  (route-9) and layout-c4 were measured on the bench before the release run.
* The flow and sign-off hold figures were compared on route-9 alone.
