Release 1.4
===========

Release 1.4 of Cantan-PFU is commit 60ca26a, layout route-11. It mends two
faults of release 1.3 in one layout, made anew from synthesis (run record
Partition end, BIST select and scan_en): the partition check forms a
window's end in 8 bits, and the ``mbist`` and ``shift`` modes time the BIST
select and ``scan_en`` at their transitions, with the flow's hold repair
seeing ``scan_en``. The limits now set the planned size of 57,000 cells, so
that sign-off's size bar is 85,500, and CI runs the coverage check. The
spare-cell plan, the outline rule, the pins, the grid and the flow's stages
are release 1.3's.

It was built from a clean checkout in a fresh build folder with the
installed tools alone, and its final DEF was the same, bit for bit, as that
of route-11 in the working tree. Two runs were made there, side by side:

* run signoff-11: ``make signoff SIGNOFF_JOBS=7``, which synthesizes, lays out
  to GDS, writes the hand-off views, runs the sign-off command whole with
  ``--record`` and then the project's own checks. The sign-off command took
  4,873 s;
* run release-1.4: ``signoff run signoff/pfu.toml -j 5 --release`` on the
  same build, started once the GDS and views were written.

======================= ===================================================
Run                     Verdict
======================= ===================================================
signoff-11              SIGNOFF OPEN: 26 passed; open: ir
release-1.4             SIGNOFF FAIL: 27 passed; failed: ir
======================= ===================================================

The block is therefore not signed off. Both runs fail only the two drop rows
of ``ir``, sign-off's IR drop at its own load, which signoff/pending lists as
a fault of the command. The release bars allow no open row, so the release
run reads them as failed, with the same figures (4.54% and 4.1643%). Its
``record`` check compared 23 figures with those that signoff-11 wrote to
runs/signoff.csv, and all agreed. It took 8,670 s at ``-j 5`` beside
signoff-11, whose sign-off command took 4,873 s at ``-j 7``; the three modes'
constraint audits were its longest part, ending at 8,655 s.

Report of signoff-11
--------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  crossings    10 of 10 items passed, 517 s
    PASS  bench        16 of 16 items passed, 871 s
    PASS  equiv        6 of 6 items passed, 942 s
    PASS  parasitics   3 of 3 items passed, 965 s
    PASS  electrical   19 of 19 items passed, 966 s
    PASS  corners      14 of 14 items passed, 968 s
    PASS  slack        60 of 60 items passed, 969 s
    PASS  rtl          6 of 6 items passed, 1003 s
    PASS  coverage     3 of 3 items passed, 1078 s
    PASS  macros       11 of 11 items passed, 1078 s
    PASS  routing      6 of 6 items passed, 1363 s
    PASS  power        4 of 4 items passed, 1394 s
    PASS  gatesim      24 of 24 items passed, 1591 s
    PASS  drc          3 of 3 items passed, 1614 s
    OPEN  ir           0 of 2 items passed, 1622 s
            fail drop/VDD: 4.54 % (at most 2.4), 31.8 mV at g_port[4].u_port.u_ingress.u_table.u_sram.u_macro
            fail drop/VSS: 4.1643 % (at most 2.4), 29.1 mV at g_port[4].u_port.u_ingress.u_buffer.g_bank[1].u_sram.u_macro
    PASS  mutants      2 of 2 items passed, 1727 s
    PASS  exceptions   3 of 3 items passed, 4869 s
    PASS  clocks       24 of 24 items passed, 4870 s
    PASS  constrained  26 of 26 items passed, 4871 s
    PASS  sdc          30 of 30 items passed, 4873 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfu (not signed off): 26 passed; open: ir

``lock`` reads N/A because the clean checkout sits where no locked copy of
the limits lies beside it. ``make lock`` in the working tree passes.

The worst slack in each mode, from the ``slack`` items:

========= ======================== ======================== ========================
Mode      Setup, slow              Hold, fast               Path of the setup figure
========= ======================== ======================== ========================
func      +21.0 ps                 +6.2 ps                  ``l0`` table read to an
                                                            occupancy counter
shift     +4,673 ps                +6.2 ps                  a lockup latch to a scan
                                                            input
mbist     +21.0 ps                 +6.2 ps                  as ``func``
========= ======================== ======================== ========================

With ``scan_en`` free, ``shift`` also times the functional paths at its
10 ns period, so its hold figure is the functional one. Sign-off timed
143,013 endpoints against release 1.3's 122,800.

Own checks
----------

The project's own checks of signoff-11, after the sign-off command::

    PASS  xcheck (0 s)
    PASS  xcheck-bad (1 s)
    PASS  xcheck-gates (0 s)
    PASS  axi-reset-holdoff (0 s)
    PASS  scan-final (29 s)
    PASS  flow-spares (5 s)
    PASS  flow-bist-select (15 s)
    PASS  equivalence-final (29 s)
    PASS  views-check (144 s)
    PASS  gating-share (17 s)
    OPEN  power-ratios: partial load is 47.60% of full-load standard-cell power against 35% ...
    PASS  ir-map (241 s)
    own checks: 11 passed, 1 open, 0 failed
    make signoff rc=0 in 7729 s

The open row's text is release 1.3's, as committed at 60ca26a; the figures
that the check printed were::

    power: workload     66.888            reference (full load)
    power: idle          4.492     6.72%  at most 15% pass
    power: partial      31.890    47.68%  at most 35% FAIL
    power: sign-off workload power 254.294 mW in all, 66.987 mW of cells; ours 251.932 mW in all, 66.888 mW of cells

and the pending rows now carry them. ``flow-bist-select`` read::

    setup: 1705 macro pins of 25 macros timed from the select flops, worst slack 34.19 ps
    hold: 1705 macro pins of 25 macros timed from the select flops, worst slack 26.13 ps
    bist select: the held-select case fails as it must

and ``ir-map`` 14.27 mV (2.04%) on VDD and 12.27 mV (1.75%) on VSS at 1.25
times full load. Gating was 17,164 of 17,749 registers (96.70%) and SLVT
17,547 of 76,189 cells (23.03%).

Against release 1.3
-------------------

==================================== ================== ==================
Figure                               release 1.3        release 1.4
==================================== ================== ==================
synthesized cells (bar 85,500)       56,674             56,540
placed cells after routing           75,093             76,189
standard-cell area                   12,522 um2         12,611 um2
die                                  26,692 um2         26,650 um2
wire length                          771,080 um         796,926 um
setup, hold (sign-off)               +19.5, +5.7 ps     +21.0, +6.2 ps
timed endpoints                      122,800            143,013
full-load standard-cell power        66.90 mW           66.89 mW
idle, partial ratio                  7.27%, 47.60%      6.72%, 47.68%
sign-off power (SRAM Liberty)        254.6 mW           254.3 mW
sign-off IR drop, VDD and VSS        4.38%, 4.14%       4.54%, 4.16%
own IR map, VDD and VSS              2.02%, 1.74%       2.04%, 1.75%
SLVT share                           24.15%             23.03%
hold cells                           4,141              4,247
==================================== ================== ==================

What was not run: the metal-only ECO rehearsal, whose patch names
route-10's nets, runs at release 1.3's commit e765621 and was not run on
route-11.
