Fifth whole sign-off run
========================

Run signoff-5 is ``make signoff`` on a clean checkout of commit 92764be, in a
fresh build folder: synthesis, the layout to GDS and the hand-off views (the
same layout as run route-6, whose DEF it rebuilt bit for bit), then the whole
sign-off command with ``--record``, then the project's own checks. The
sign-off command took 6,544 s, most of it in the constraint audit.

Run signoff-4, the same on commit 1a7eb99 (route-5), was stopped after
45 minutes, when its ``electrical`` check had failed: ``fab_rx_valid`` and
``rst_n`` met logic with no buffer between. Placement had left a buffer on
those two ports, so the flow gave them no port buffer of its own, and the
repair after it took the placement buffer out and hung the logic on the port.
Route-6 gives every loaded port its own port buffer (commit 92764be). The
checks that signoff-4 had finished passed, and its drop figures were 4.64%
and 4.28%.

Report
------

::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        60 of 60 items passed
    PASS  corners      14 of 14 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.6419 % (at most 2.4), 32.5 mV at g_port[4].u_port.u_ingress.u_table.u_sram.u_macro (254.503, 58.944)
            fail drop/VSS: 4.2733 % (at most 2.4), 29.9 mV at g_port[4].u_port.u_ingress.u_buffer.g_bank[0].u_sram.u_macro (243.616, 50.64)
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          30 of 30 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfu (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two drop rows are open as a fault of the command (signoff/pending):
sign-off takes each SRAM's power from its Liberty view, 187 of the 262 mW it
counts, and cannot take the requirements' estimate as a macro's whole power.
The own IR map, which stands in, passes on the same layout (run power-5-ir).
``lock`` is not applicable in a checkout that has no locked limits beside it;
the configuration still includes the locked limits file. The record's
figures are in ``runs/signoff.csv``: setup +22.0 ps, hold +8.0 ps, 56,499
synthesized cells, die 26,650 um2, 262.0 mW.

Worst slack per mode and corner (ns):

===== ====== ======== ======== ============ ============
Mode  Corner Setup    Hold     Output setup Output hold
===== ====== ======== ======== ============ ============
func  SS     0.022022 0.019868 0.058578     0.087525
func  TT     0.12227  0.012185 0.12236      0.054437
func  FF     0.161    0.007966 0.15598      0.037507
mbist SS     0.022022 0.019868 0.058578     0.087525
mbist TT     0.12527  0.012185 0.12236      0.054437
mbist FF     0.17504  0.007966 0.15598      0.037507
shift SS     4.7398   0.019868 6.6933       0.087525
shift TT     4.8272   0.012185 6.7718       0.054437
shift FF     4.876    0.007966 6.8137       0.037507
===== ====== ======== ======== ============ ============

The worst setup path is now a table macro's read data into its slice
(``l0``), not the allocator's grant loop. Against run signoff-3 setup gained
4.8 ps and hold lost 0.5 ps.

Notes that the report gives and that stand as weaknesses:

* Mutant 11 (the core reset synchronizer's output stuck at 1 on
  ``release_q``) survives, since sign-off could not decide it in its time. An
  SBY proof shows that it changes no output for any reset of the specified
  length (Cantan-PFU verification, mutants). Mutant 100 also survived here;
  the exact enable latency check that kills it landed after this checkout
  (run mutants-6: 29 of 30 and 20 of 20).
* The DRC deck ran on 58 of the die's 286 windows, and 67,292 markers lie in
  14 rules that stock blocks break too, which are not judged.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
* The SRAMs' timing views are typical only, so paths that touch them are
  estimates.
* ``rst_n`` and ``axi_rst_n`` are timed by ``set_max_delay`` alone, with no
  port budget.

Own checks
----------

The own checks then ran in the same ``make signoff`` (7 passed, 1 open,
1 failed):

================== ======== ====================================================
Check              Result   Figure
================== ======== ====================================================
xcheck             pass     no control output unknown after reset
xcheck-bad         pass     the lost-reset case fails as it must
xcheck-gates       pass     four-state check on the gate netlist
scan-final         pass     16 chains of 1,103 to 1,104 flops, one lockup
                            latch, all shift
equivalence-final  pass     routed netlist (views, without taps) equal to the
                            RTL
views-check        fail     17 of 18: the GDS fault case (see below)
gating-share       pass     97.2% of flops gated, 24.6% SLVT
power-ratios       open     idle 6.32%, partial 46.54% against 35%
ir-map             pass     VDD 2.31%, VSS 2.03% at 1.25 times against 3%
================== ======== ====================================================

``views-check`` passed every view, and six of its seven bad-input cases failed
as they must. The seventh, the GDS with a cell taken out, failed as well, but
its expected message named the cell counts of route-4's layout (286 and 287
full adders), so the check took it for a failure for another reason. The case
now expects the message without the counts (commit c7a9cfa), and
``make views-check`` then passed all 18 items on the same layout (run
views-2). The power and IR figures equal those of runs power-5 and
power-5-ir, made on the same layout. ``axi-reset-holdoff`` came after this
checkout and is not among its checks; it fails on the design and is listed
open (design review, row 30).
