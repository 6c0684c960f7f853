Release 1.0
===========

Release 1.0 of Cantan-PFU is commit 56cc750, layout route-7. It was built
from a clean checkout of that commit in a fresh build folder with the
installed tools alone. Two runs were made there:

* run signoff-7: ``make signoff SIGNOFF_JOBS=7``, which synthesizes, lays out
  to GDS, writes the hand-off views, runs the sign-off command whole with
  ``--record`` and then the project's own checks. The final DEF was the same,
  bit for bit, as that of route-7 in the working tree. The sign-off command
  took 9,328 s, most of it in the constraint audit;
* run release-1.0: ``signoff run signoff/pfu.toml -j 7 --release`` on the
  same build, side by side with the first.

======================= ===================================================
Run                     Verdict
======================= ===================================================
signoff-7               SIGNOFF OPEN: 26 passed; open: ir
release-1.0             SIGNOFF FAIL: 27 passed; failed: ir
======================= ===================================================

The block is therefore not signed off. Both runs fail only the two drop rows
of ``ir``, sign-off's IR drop at its own load, which signoff/pending lists as
a fault of the command. The release bars allow no open row, so the release
run reads them as failed. Its ``record`` check compared the 23 figures with
those that signoff-7 wrote to runs/signoff.csv, and all agreed, so the two
runs read the same build alike.

An earlier attempt, run signoff-6 on commit f5e8c04, ran the two side by side
at the default number of tools. The machine ran out of memory after 29
minutes and the recording run was killed, and the project's power bench
stopped on a Verilator internal error at a fork in the bench, which the
sign-off command's own builds do not hit. Commit e093652 moved that sample
into a block of its own, and 56cc750 added ``SIGNOFF_JOBS`` to cap the tools.

Report of signoff-7
-------------------

::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        60 of 60 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.4589 % (at most 2.4), 31.2 mV at g_port[3].u_port.u_ingress.u_table.u_sram.u_macro (203.041, 58.944)
            fail drop/VSS: 4.1747 % (at most 2.4), 29.2 mV at g_port[4].u_port.u_ingress.u_buffer.g_bank[1].u_sram.u_macro (230.926, 50.64)
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfu (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout that has no locked limits beside it;
the configuration still includes the locked limits file.

Worst slack per mode and corner (ns):

===== ====== ======== ======== ============ ============
Mode  Corner Setup    Hold     Output setup Output hold
===== ====== ======== ======== ============ ============
func  SS     0.013269 0.012705 0.05411      0.087835
func  TT     0.12168  0.008004 0.12328      0.060824
func  FF     0.17062  0.005989 0.15675      0.043948
mbist SS     0.013269 0.012705 0.05411      0.087835
mbist TT     0.12168  0.008004 0.12328      0.060824
mbist FF     0.17445  0.005989 0.15675      0.043948
shift SS     4.7154   0.012705 6.6796       0.087835
shift TT     4.8095   0.008004 6.7618       0.060824
shift FF     4.8618   0.005989 6.802        0.043948
===== ====== ======== ======== ============ ============

The worst setup path is the allocator's grant loop
(``u_allocator.link_q[8][5]`` to ``u_allocator.link_q[3][5]``), and the worst
hold path a scan shift step inside the ``l1`` egress pool. Against signoff-5
setup fell from +22.0 to +13.3 ps and hold from +8.0 to +6.0 ps. The setup
loss comes with the netlist that synthesis made after the AXI reset change
(run record Route-7: AXI reset hold-off, edge straps and global route overflow, Timing), and is less than half of the margin.

Notes that the report gives and that stand as weaknesses:

* Mutant 11 (the core reset synchronizer's output stuck at 1 on
  ``release_q``) survives, since sign-off could not decide it in its time. An
  SBY proof shows that it changes no output for any reset of the specified
  length (Cantan-PFU verification, mutants).
* The DRC deck ran on 58 of the die's 286 windows, and 68,853 markers lie in
  16 rules that stock blocks break too, which are not judged.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
* The SRAMs' timing views are typical only, so paths that touch them are
  estimates.
* The crossings of ``rst_n`` and ``axi_rst_n`` into the registers that take
  the synchronized reset directly are listed with a reason and not verified.

Own checks of signoff-7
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
                            RTL
views-check        pass     18 checks, 7 bad-input cases fail as they must
gating-share       pass     97.22% of flops gated, 19.23% SLVT
power-ratios       open     idle 6.41%, partial 46.41% against 35%
ir-map             pass     2.29% VDD and 1.82% VSS at 1.25 times full load
================== ======== ====================================================

Figures of the targets table
----------------------------

============================================== ====================================
Target (limit)                                 Release 1.0
============================================== ====================================
line rate in ``workload`` (at least 99.5%)     99.98%
pin to pin, uncontended (at most 8 cycles)     7 / 7 / 8 cycles for 1 / 2 / 3 beats
cells (at most 114,000)                        56,674 synthesized (56,469 without
                                               buffers and ties)
outline (at most 26,700 um2)                   26,692 um2, 258.12 x 103.41 um
coverage, lines and branches (at least 90%)    99.5% and 99.5%
mutants (26 of 30, 14 of 20 in control)        29 of 30, 20 of 20
setup and hold, sign-off (not negative)        +13.3 ps and +6.0 ps
setup and hold, flow (not negative)            +6.9 ps and +6.7 ps (route-7)
global route overflow (none)                   6 tracks, open
scan chains (16, balanced)                     1,103 to 1,104 flops
SLVT share (at most 28%)                       19.23%
flops behind clock gates (at least 95%)        97.22%
idle power ratio (at most 15%)                 6.41%
partial-load power ratio (at most 35%)         46.41%, open
IR drop at 1.25 times full load (at most 3%)   2.29% VDD, 1.82% VSS
sign-off IR drop (at most 2.4%)                4.46% VDD, 4.17% VSS, open (tool)
power, sign-off's workload                     260.1 mW, 187.1 mW of it SRAM
                                               Liberty power; standard cells
                                               73.0 mW
============================================== ====================================

What is open
------------

* Sign-off's IR drop at its own load, 4.46% and 4.17% against 2.4%. Sign-off
  takes each SRAM's power from its Liberty view and cannot take the
  requirements' estimate as a macro's whole power. The own IR map stands in.
* The partial-load power ratio, 46.41% against 35%, after three recorded
  attempts (run record Partial-load attempts).
* Global route overflow, 6 tracks, after three attempts (run record Route-7: AXI reset hold-off, edge straps and global route overflow)
  and the trials of run record Global route overflow: trials after route-7.
* Egress pool entries 5 and 6 never fill in normal operation (design review
  row 29).
* Mutant 11 survives in sign-off and is proved equal by SBY.

Checks run again on the release layout
--------------------------------------

Two checks were run again on route-7 in the working tree, whose final DEF is
the one of signoff-7, after the sign-off command's guide on closing a flow
was revised:

* run ir-retry: ``signoff run signoff/pfu.toml -j 4 --only power,ir`` with
  signoff 1.6d, the version of signoff-7. ``power`` passed at 260.09 mW, and
  ``ir`` read 4.4589% at the ``l3`` table macro and 4.1747% at a ``fab``
  buffer macro, the figures of signoff-7 to the last digit, so the two rows
  stay ``tool:`` rows. The verdict was SIGNOFF PARTIAL, as for any ``--only``
  run;
* run views-4: ``make views-check`` (commit 61033e9) with a new check that
  holds the three timing views to the order of their corners. The guide
  warns that a view written with several corners loaded can carry the slow
  corner's delays as the fast view's. The flow writes each view in a session
  of its own and without the input driving cell, and the check reads every
  delay table of the three views (5,580 each): typical lies below slow by a
  mean ratio of 0.73 (at most 0.78), and fast below typical by 0.79 (at most
  0.83). A fast view made from the slow one, its bad case, fails on all 5,580
  tables. 20 of 20 checks passed, 8 bad-input cases among them.
