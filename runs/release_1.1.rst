Release 1.1
===========

Release 1.1 of Cantan-PFU is commit a6c17d1, layout route-8. It differs from
release 1.0 (route-7) in the cell density cap inside the macro row's channels,
which removed the global route overflow (run record Route-8: channel density and global route overflow), and in one
crossing entry of the sign-off configuration. It was built from a clean
checkout in a fresh build folder with the installed tools alone, and the
final DEF was the same, bit for bit, as that of route-8 in the working tree.
Two runs were made there, side by side:

* run signoff-8: ``make signoff SIGNOFF_JOBS=7``, which synthesizes, lays out
  to GDS, writes the hand-off views, runs the sign-off command whole with
  ``--record`` and then the project's own checks. The sign-off command took
  7,727 s;
* run release-1.1: ``signoff run signoff/pfu.toml -j 7 --release`` on the
  same build.

======================= ===================================================
Run                     Verdict
======================= ===================================================
signoff-8               SIGNOFF OPEN: 26 passed; open: ir
release-1.1             SIGNOFF FAIL: 27 passed; failed: ir
======================= ===================================================

The block is therefore not signed off. Both runs fail only the two drop rows
of ``ir``, sign-off's IR drop at its own load, which signoff/pending lists as
a fault of the command. The release bars allow no open row, so the release
run reads them as failed. Its ``record`` check compared 23 figures with those
that signoff-8 wrote to runs/signoff.csv, and all agreed.

The first whole run on route-8 (signoff-8a, commit 8657219) failed the
crossing check, 7 of 8, and was stopped after 25 minutes. The configuration
listed ``rst_n`` as reaching, past its synchronizer, the registers that take
the synchronized reset directly. In route-7's netlist the synchronizer's
test-mode bypass was one ``OA222`` cell with ``rst_n`` on two inputs, which
the case analysis (``test_mode`` low) does not block, and sign-off found 63
such registers. Route-8's repair at global route rebuilt the bypass as
``NAND2``, ``NOR2`` and ``AO21`` cells, which the case analysis blocks, so
the entry matched nothing, and sign-off fails an entry that matches nothing.
Commit a6c17d1 removed it (run xing-8: 7 of 7). The reset scheme of ``rst_n``
now verifies that the raw reset reaches only the two synchronizer flops, and
the sign-off count of excepted endpoints fell from 284 to 72. A layout whose
repair brings the old form back will fail on an unlisted crossing
(tools/README.rst, Repair and the reset bypass).

Report of signoff-8
-------------------

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.4437 % (at most 2.4), 31.1 mV at g_port[3].u_port.u_ingress.u_table.u_sram.u_macro (203.041, 58.944)
            fail drop/VSS: 4.1791 % (at most 2.4), 29.3 mV at g_port[4].u_port.u_ingress.u_buffer.g_bank[1].u_sram.u_macro (230.926, 50.64)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          30 of 30 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfu (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout that has no locked limits beside it;
the configuration still includes the locked limits file. The ``ir`` rows print
their pending reasons after the figures, left out here.

Worst slack per mode and corner (ns):

===== ====== ======== ======== ============ ============
Mode  Corner Setup    Hold     Output setup Output hold
===== ====== ======== ======== ============ ============
func  SS     0.00742  0.014647 0.060821     0.090608
func  TT     0.11357  0.010131 0.1145       0.060542
func  FF     0.16565  0.008338 0.14497      0.041537
mbist SS     0.00742  0.014647 0.060821     0.090608
mbist TT     0.11357  0.010131 0.1145       0.060542
mbist FF     0.16728  0.008338 0.14497      0.041537
shift SS     4.7067   0.014647 6.6793       0.090608
shift TT     4.8055   0.010131 6.7676       0.060542
shift FF     4.8578   0.008338 6.8073       0.041537
===== ====== ======== ======== ============ ============

The worst setup path runs from ``l2``'s table macro (``rd_out[0]``) to its
ingress occupancy flag ``occupied_q[2][6]``, as in the flow's report, and the
worst hold path is the scan input ``scan_in[13]`` into the first flop of its
chain in the allocator. Against signoff-7 setup fell from +13.3 to +7.4 ps
and hold rose from +6.0 to +8.3 ps. The setup loss is less than half of
signoff-7's margin and lies on the table read of ``l2``, on the new
placement. The grant loop, the worst path of signoff-7, is no longer the
worst.

Notes that the report gives and that stand as weaknesses:

* Mutant 11 (the core reset synchronizer's output stuck at 1 on
  ``release_q``) survives, since sign-off could not decide it in its time. An
  SBY proof shows that it changes no output for any reset of the specified
  length (Cantan-PFU verification, mutants).
* The DRC deck ran on 58 of the die's 286 windows, and 65,938 markers lie in
  14 rules that stock blocks break too, which are not judged.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
* The SRAMs' timing views are typical only, so paths that touch them are
  estimates.
* The crossing of ``axi_rst_n`` into the AXI slave's registers that take the
  synchronized reset directly is listed with a reason and not verified.

Own checks of signoff-8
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
views-check        pass     20 checks, 8 bad-input cases fail as they must
gating-share       pass     97.22% of flops gated, 20.80% SLVT
power-ratios       open     idle 6.76%, partial 46.47% against 35%
ir-map             pass     2.31% VDD and 1.83% VSS at 1.25 times full load
================== ======== ====================================================

Figures against release 1.0
---------------------------

============================================== =============== ===============
Target (limit)                                 Release 1.0     Release 1.1
============================================== =============== ===============
line rate in ``workload`` (at least 99.5%)     99.98%          99.98%
cells (at most 114,000)                        56,674          56,674
outline (at most 26,700 um2)                   26,692 um2      26,692 um2
coverage, lines and branches (at least 90%)    99.5%, 99.5%    99.5%, 99.5%
mutants (26 of 30, 14 of 20 in control)        29 of 30,       29 of 30,
                                               20 of 20        20 of 20
setup and hold, sign-off (not negative)        +13.3, +6.0 ps  +7.4, +8.3 ps
setup and hold, flow (not negative)            +6.9, +6.7 ps   +7.3, +9.1 ps
global route overflow (none)                   6 tracks        0
SLVT share (at most 28%)                       19.23%          20.80%
flops behind clock gates (at least 95%)        97.22%          97.22%
idle ratio (at most 15%)                       6.41%           6.76%
partial ratio (at most 35%)                    46.41%          46.47%
own IR map, VDD and VSS (at most 3%)           2.29%, 1.82%    2.31%, 1.83%
sign-off IR, VDD and VSS (at most 2.4%)        4.46%, 4.17%    4.44%, 4.18%
sign-off power at full load                    260.1 mW        260.5 mW
standard-cell area after routing               13,368 um2      13,240 um2
routed wire length                             789,000 um      771,070 um
============================================== =============== ===============

The standard-cell power of the three bench runs on route-8 (typical corner,
own checks of signoff-8): ``workload`` 73.14 mW, ``idle`` 4.94 mW, ``partial``
33.99 mW. Idle rose by 0.26 mW and full load by 0.14 mW against route-7.
