Release 1.3
===========

Release 1.3 of Cantan-PFU is commit e765621, layout route-10. It is release
1.2's layout (commit cb7a1a1, route-9) with 1,410 spare cells in 94 clusters,
so that a later functional fix needs metal and via masks only, and the flow
gains a metal-only ECO stage (run records Spare cells in the base and
Metal-only ECO rehearsal). The RTL, netlist, outline, pins, layers, modes,
constraints and limits are unchanged, and every cell of route-9 keeps its
master and place. It was built from a clean checkout in a fresh build folder
with the installed tools alone, and its final DEF was the same, bit for bit,
as that of route-10 in the working tree. Two runs were made there:

* run signoff-10: ``make signoff SIGNOFF_JOBS=7``, which synthesizes, lays out
  to GDS, writes the hand-off views, runs the sign-off command whole with
  ``--record`` and then the project's own checks. The sign-off command took
  about 7,340 s;
* run release-1.3: ``signoff run signoff/pfu.toml -j 5 --release`` on the
  same build. A first start at ``-j 7``, beside signoff-10, the rehearsal's
  sign-off and a gate-level bench build, was killed by the kernel's
  out-of-memory killer after six and a half minutes (its main process held
  9.4 GB), with six checks passed; it was started again, from the beginning,
  at 10:04, beside signoff-10 and the gate-level bench build of signoff-10's
  own power check.

======================= ===================================================
Run                     Verdict
======================= ===================================================
signoff-10              SIGNOFF OPEN: 26 passed; open: ir
release-1.3             SIGNOFF FAIL: 27 passed; failed: ir
======================= ===================================================

The block is therefore not signed off. Both runs fail only the two drop rows
of ``ir``, sign-off's IR drop at its own load, which signoff/pending lists as
a fault of the command. The release bars allow no open row, so the release
run reads them as failed. Its ``record`` check compared 23 figures with those
that signoff-10 wrote to runs/signoff.csv, and all agreed. Run at ``-j 5``,
the release run could not run the three modes' constraint audits at once;
the ``mbist`` audit started at 11:56, after the other two, and the run ended
at 13:32, after 208 minutes.

Report of signoff-10
--------------------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  crossings    8 of 8 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 491 s
    PASS  rtl          6 of 6 items passed, 960 s
    PASS  bench        15 of 15 items passed, 1133 s
    PASS  coverage     3 of 3 items passed, 1485 s
    PASS  macros       11 of 11 items passed, 1705 s
    PASS  parasitics   3 of 3 items passed, 1711 s
    PASS  electrical   19 of 19 items passed, 1712 s
    PASS  slack        60 of 60 items passed, 1720 s
    PASS  corners      14 of 14 items passed, 1720 s
    PASS  gatesim      22 of 22 items passed, 1931 s
    PASS  power        4 of 4 items passed, 2145 s
    PASS  routing      6 of 6 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2276 s
    OPEN  ir           0 of 2 items passed, 2427 s
            fail drop/VDD: 4.3794 % (at most 2.4), 30.7 mV at g_port[3].u_port.u_ingress.u_table.u_sram.u_macro (203.041, 58.944)
            fail drop/VSS: 4.1386 % (at most 2.4), 29 mV at g_port[4].u_port.u_ingress.u_buffer.g_bank[1].u_sram.u_macro (230.926, 50.64)
    PASS  mutants      2 of 2 items passed, 2496 s
    PASS  exceptions   3 of 3 items passed, 7328 s
    PASS  clocks       24 of 24 items passed, 7330 s
    PASS  constrained  26 of 26 items passed, 7330 s
    PASS  sdc          30 of 30 items passed, 7335 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pfu (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a checkout that has no locked limits beside it;
the configuration still includes the locked limits file, and ``signoff lock``
passes in the working tree. The ``ir`` rows print their pending reasons after
the figures, left out here: sign-off takes each SRAM's power from its Liberty
view and reads 4.38% and 4.14%, as on route-9 (run signoff-9), so the two
``tool:`` rows stand, tried again with signoff 1.6d on route-10.

Every check that the spares could trouble passed with them in: structure
(no unread input or badly driven net beyond those listed before), equiv and
rtl (the routed netlist against the synthesized one and the RTL), LVS,
electrical, placement, routing, DRC, the gate-level runs and the constraint
audit, which found nothing unconstrained.

Worst slack per mode and corner (ns):

===== ====== ======== ======== ============ ============
Mode  Corner Setup    Hold     Output setup Output hold
===== ====== ======== ======== ============ ============
func  SS     0.019458 0.018039 0.055512     0.082567
func  TT     0.12329  0.010581 0.12498      0.057299
func  FF     0.17074  0.005747 0.16412      0.04011
mbist SS     0.019458 0.018039 0.055512     0.082567
mbist TT     0.12329  0.010581 0.12498      0.057299
mbist FF     0.17391  0.005747 0.16412      0.04011
shift SS     4.6857   0.018039 6.6959       0.082567
shift TT     4.7902   0.010581 6.78         0.057299
shift FF     4.845    0.005747 6.8218       0.04011
===== ====== ======== ======== ============ ============

The worst setup path is still the allocator's grant loop (``link_q[7][5]``
to ``link_q[5][2]``), 0.5 ps below signoff-9's, and the worst hold path the
same scan hop in ``fab``'s egress pool (``entry_beat_q[1][249]``), at the
same +5.7 ps. The layout keeps all of release 1.2's margins. The flow's final
report read +14.5 ps setup and +5.4 ps hold.

Own checks of signoff-10
------------------------

================== ======== ====================================================
Check              Result   Figure
================== ======== ====================================================
xcheck             pass     no control output unknown after reset
xcheck-bad         pass     the lost-reset case fails as it must
xcheck-gates       pass     four-state check on the gate netlist
axi-reset-holdoff  pass     0 of 16 cases with a handshake in an AXI reset; the
                            old slave fails 16 of 16
scan-final         pass     16 chains of 1,103 to 1,104 flops, one lockup
                            latch, all 16 shift over 2,240 cycles; the 94 spare
                            flops off the chains and tied low; the fault case
                            with a spare flop's scan enable on ``scan_en``
                            fails as it must
flow-spares        pass     1,410 spares in 94 clusters as planned, fixed
                            where placed, none in use; the bad copy fails on
                            all four faults
equivalence-final  pass     routed netlist (views, without taps, spares in)
                            equal to the RTL, 33 s in the checker
views-check        pass     20 checks, the bad-input cases fail as they must
gating-share       pass     96.70% of flops gated (the spare flops counted
                            as ungated), 24.15% SLVT
power-ratios       open     66.90 mW full load, idle 7.27%, partial 47.60%
                            against 35%; sign-off's own figure 67.44 mW of
                            cells
ir-map             pass     2.02% VDD and 1.74% VSS at 1.25 times full load
================== ======== ====================================================

Figures against release 1.2
---------------------------

============================================== =============== ===============
Target (limit)                                 Release 1.2     Release 1.3
============================================== =============== ===============
line rate in ``workload`` (at least 99.5%)     99.98%          99.98%
cells, synthesized (at most 114,000)           56,674          56,674
cells, placed after routing                    73,683          75,093, of them
                                                               1,410 spares
standard-cell area after routing               12,357 um2      12,522 um2, of
                                                               it 164.5 um2
                                                               spares
spare cells (about 2% of placed cells)         none            1,410 (1.9%)
hold cells                                     4,141           4,141
outline (at most 26,700 um2)                   26,692 um2      26,692 um2
coverage, lines and branches (at least 90%)    99.5%, 99.5%    99.5%, 99.5%
mutants (26 of 30, 14 of 20 in control)        29 of 30,       29 of 30,
                                               20 of 20        20 of 20
setup and hold, sign-off (not negative)        +19.9, +5.7 ps  +19.5, +5.7 ps
setup and hold, flow (not negative)            +14.5, +4.7 ps  +14.5, +5.4 ps
global route overflow (none)                   0 (3 before     0 (3 before
                                               repair)         repair)
scan chains (16, balanced, shift)              1,103 to 1,104  1,103 to 1,104
SLVT share (at most 28%)                       24.61%          24.15%
flops behind clock gates (at least 95%)        97.22%          96.70% (97.22%
                                                               without the
                                                               spare flops)
full-load standard-cell power (at most         66.89 mW        66.90 mW
67.4 mW for release 1.3)
idle ratio (at most 15%)                       7.27%           7.27%
partial ratio (at most 35%; set beside 47.60%) 47.60%          47.60%
own IR map, VDD and VSS (at most 2.7%)         2.02%, 1.74%    2.02%, 1.74%
sign-off IR, VDD and VSS (at most 2.4%)        4.38%, 4.14%    4.38%, 4.14%
sign-off power at full load                    254.6 mW        254.6 mW
worst clock pin slew, typical (at most 60 ps)  31.7 ps         31.7 ps
routed wire length                             769,929 um      771,080 um
excepted endpoints                             284             284
============================================== =============== ===============

The wire length grew by 1,151 um, the spares' tie nets and the router's room
for them. Sign-off counts 67.44 mW of cells at full load, against 67.43 mW on
route-9; its total (254.6 mW) is the same to 0.1 mW.

Spare cells by kind and cluster
-------------------------------

From ``make flow-spares`` on the final DEF (``build/flow/spares_counts.txt``):

======= ======================= ======
Kind    Cell                    Count
======= ======================= ======
nand2   ``NAND2x1_ASAP7_75t_L`` 94
nor2    ``NOR2x1_ASAP7_75t_L``  94
inv     ``INVx1_ASAP7_75t_L``   94
and2    ``AND2x2_ASAP7_75t_L``  94
or2     ``OR2x2_ASAP7_75t_L``   94
aoi21   ``AOI21x1_ASAP7_75t_L`` 94
oai21   ``OAI21x1_ASAP7_75t_L`` 94
xor2    ``XOR2x1_ASAP7_75t_L``  94
xnor2   ``XNOR2x1_ASAP7_75t_L`` 94
ao22    ``AO22x1_ASAP7_75t_L``  94
buf2    ``BUFx2_ASAP7_75t_L``   94
buf4    ``BUFx4f_ASAP7_75t_L``  94
flop    ``SDFHx1_ASAP7_75t_L``  94
tiehi   ``TIEHIx1_ASAP7_75t_L`` 94
tielo   ``TIELOx1_ASAP7_75t_L`` 94
total                           1,410
======= ======================= ======

=================================== ========= ======
Clusters                            Clusters  Cells
=================================== ========= ======
grid, south band (3 rows, 13 cols)  39        585
grid, north band (3 rows, 13 cols)  39        585
egress credit counters, per slice   2 each    30 each
allocator                           3         45
csr                                 2         30
AXI slave                           1         15
total                               94        1,410
=================================== ========= ======

No point of either band lies more than 12.8 um from a cluster's centre, and
each cluster's centre lies within 0.88 um of its grid point or named logic.
All are unused.

Power beside release 1.2
------------------------

Standard-cell power of the bench's runs at the typical corner, in mW, by
class (``make power-breakdown``; route-9 in run power-c3, route-10 in run
power-10 on the same DEF as signoff-10, whose own checks gave the same
totals):

=========== ========= ========= ======== ======== ========= =========
Class       Workload  Workload  Idle     Idle     Partial   Partial
            route-9   route-10  route-9  route-10 route-9   route-10
=========== ========= ========= ======== ======== ========= =========
clock       17.97     17.97     3.14     3.14     9.04      9.04
registers   23.82     23.82     1.28     1.28     10.47     10.47
logic       16.07     16.08     0.00     0.00     7.92      7.92
hold        1.50      1.50      0.00     0.00     0.59      0.59
repair      3.96      3.96      0.00     0.00     2.25      2.25
ports       3.19      3.19      0.00     0.00     1.16      1.16
leakage     0.38      0.38      0.44     0.44     0.41      0.42
total       66.89     66.90     4.86     4.86     31.84     31.85
=========== ========= ========= ======== ======== ========= =========

The spares do not switch, and their leakage and that of their tie cells is
below the last digit of the table; the 0.01 mW at full load is the tie nets'
small changes to neighbouring wires. Route-10a, which placed the spares in the
placement stage, read 67.92 mW (run record Spare cells in the base).

Weaknesses that stand
---------------------

* Mutant 11 (the core reset synchronizer's output stuck at 1 on
  ``release_q``) survives, since sign-off could not decide it in its time. An
  SBY proof shows that it changes no output for any reset of the specified
  length (Cantan-PFU verification, mutants).
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins and extracted no devices.
* The SRAMs' timing views are typical only, so paths that touch them are
  estimates.
* The crossings of ``rst_n`` and ``axi_rst_n`` past their synchronizers are
  listed with a reason and not verified.
* The spares are untested: their flops are tied off and on no chain, and no
  pattern covers their gates.
* The metal-only ECO stage was rehearsed on a change that keeps the logic; a
  functional patch has not yet been made with it.
