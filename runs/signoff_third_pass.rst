Third whole sign-off run
========================

Run signoff-3 is ``make signoff`` on a clean checkout of commit 547698d, in a
fresh build folder: synthesis, the layout to GDS and the hand-off views (the
same layout as run route-4), then the whole sign-off command with
``--record``, then the project's own checks. The sign-off command took
8,890 s, of which the constraint audit took about 2 h 5 min with the
configuration's patience of 4. It finished for the first time.

Report
------

::

    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        60 of 60 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.7711 % (at most 2.4), 40.4 mV at g_port[4].u_port.u_ingress.u_table.u_sram.u_macro (254.503, 58.944)
            fail drop/VSS: 8.0734 % (at most 2.4), 56.5 mV at g_port[4].u_port.u_ingress.u_table.u_sram.u_macro (254.503, 58.944)
    FAIL  exceptions   3 of 4 items passed
            fail pending/*: nothing fails under the pending row pfu:exceptions: remove the row
    FAIL  clocks       24 of 25 items passed
            fail pending/*: nothing fails under the pending row pfu:clocks: remove the row
    FAIL  constrained  26 of 27 items passed
            fail pending/*: nothing fails under the pending row pfu:constrained: remove the row
    FAIL  sdc          30 of 31 items passed
            fail pending/*: nothing fails under the pending row pfu:sdc: remove the row
    PASS  goals        1 of 1 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row pfu:record: remove the row
    SIGNOFF FAIL pfu (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The five failures are the pending rows that the checkout still carried for the
constraint audit and the record, which had never finished before. Every item
under them passed, so the rows are removed, and with the present pending list
the same results give SIGNOFF OPEN with ``ir`` alone open. The record's 21
figures are in ``runs/signoff.csv``. ``lock`` is not applicable in a checkout
that has no locked limits beside it; the configuration still includes the
locked limits file.

Worst slack per mode and corner (ns):

===== ====== ====== ======
Mode  Corner Setup  Hold
===== ====== ====== ======
func  SS     0.0172 0.0203
func  TT     0.1203 0.0147
func  FF     0.1705 0.0085
mbist SS     0.0172 0.0203
mbist FF     0.1691 0.0085
shift SS     4.7160 0.0203
shift FF     4.8615 0.0085
===== ====== ====== ======

The drop is listed with its cause in the pending list and in the power notes
(Static IR drop): sign-off adds the SRAM estimate to each macro's Liberty
power, 187 mW of the 285 mW it counts.

Notes that the report gives and that stand as weaknesses:

* Six mutants survive, two of 30 (an egress pool bit stuck at 1, and the core
  reset synchronizer's output stuck at 1 on ``release_q``) and four of 20 in
  control logic (a BIST select term, the egress ``continuing`` condition, the
  AXI reset bypass's ``test_mode`` condition and an egress slot search term).
  Both bars pass, but these survivors have no test that kills them yet.
* The DRC deck ran on 58 of the die's 286 windows, and 65,963 markers lie in
  16 rules that stock blocks break too, which are not judged.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
* The SRAMs' timing views are typical only, so paths that touch them are
  estimates.

Own checks
----------

The own checks then ran in the same ``make signoff``:

================== ======== ====================================================
Check              Result   Figure
================== ======== ====================================================
xcheck             pass     no control output unknown after reset
xcheck-bad         pass     the lost-reset case fails as it must
xcheck-gates       pass     four-state check on the gate netlist
scan-final         fail     chain 3 reported broken (see below)
equivalence-final  pass     routed netlist equal to the RTL
gating-share       pass     97.2% of flops gated, 22.6% SLVT
power-ratios       open     idle 6.2%, partial 45.7% against 35%
ir-map             open     VDD 3.27%, VSS 2.26% at 1.25 times against 3%
================== ======== ====================================================

``scan-final`` failed in the checkout because the chain trace there did not
pass the clock inverter that timing repair had put into chain 3. The trace was
fixed (commit 7155ee5), and ``scan-final`` then passed in the same build
folder on the same layout, with all 16 chains whole and shifting. The power
figures equal those of run power-3, which was made on the same layout.
