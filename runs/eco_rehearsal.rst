Metal-only ECO rehearsal
========================

The metal-only ECO stage (Cantan-PFU layout notes, Metal-only ECO) was
rehearsed on route-10, the base of release 1.3, with a patch that keeps the
logic. The result is not released: it shows that the stage works and what a
metal-only fix costs, before the first real one (design review row 29's
credit-overflow case) is made on this base.

The synthesis, place-and-route, simulation and equivalence tools, and the
step that each runs, are named in tools/README.rst.

The patch
---------

``flow/eco/rehearsal.patch`` (commit e765621) makes two changes, each on a
net beside a spare cluster with ample slack on route-10:

* slice 4's table read data bit 4 (net ``_016154_``, 377 ps of setup slack,
  37 ps of hold slack) reaches its three loads through the ``BUFx2`` of
  cluster ``s1_06``, 3.0 um away;
* a csr net (``_029549_``, 429 ps of setup slack, 38 ps of hold slack)
  reaches its two loads through the inverters of clusters ``csr_1`` and
  ``csr_2``.

Three spares are taken into use, three new nets made and 14 lines applied.

Run eco-rehearsal
-----------------

``make flow-eco flow-eco-check`` on route-10's final database in the working
tree (commit e765621), then ``make flow-eco-signoff`` (``signoff run`` on the
scratch configuration ``build/flow/eco/rehearsal/pfu_eco.toml`` with
``-j 3`` and ``--only frozen,equiv,lvs,drc,routing,antenna,slack,electrical,
structure,placement``, out ``build/signoff/eco_rehearsal``), signoff 1.6d.

============================== ===========================================================
Step                           Result
============================== ===========================================================
the stage (``14_patch``)       16 s wall, of it 1.6 s of global and 2.1 s of detailed
                               routing; 8 nets touched (5 had wires), no router
                               violation (2 at the first pass), no antenna violation;
                               all 347,243 cells of the base unchanged
GDS                            96 s
spare check                    1,410 spares as planned and where placed; the 3 named in
                               the patch in use, the rest unused
layers changed                 see below; components identical
timing, flow's extraction      worst setup +14.51 ps and hold +5.35 ps, as the base's
paths through the patched      setup 377.5 to 367.7 ps and hold 36.6 to 40.8 ps through
nets                           the buffer; setup 428.8 to 338.5 ps and hold 37.5 to
                               75.4 ps through the two inverters (``csr_2`` lies about
                               18 um from ``csr_1``)
============================== ===========================================================

The layers that the patch changed, from the base's final DEF to the patched
one (``scripts/def_layer_diff.py``, ``layers.txt``):

========= ================ ============== ======
Layer     Segments removed Segments added Nets
========= ================ ============== ======
M2        30               39             8
M3        19               26             7
M4        1                8              5
M5        0                9              2
M6        0                2              2
V1        16               20             8
V2        24               32             7
V3        2                10             5
V4        0                6              2
V5        0                4              2
========= ================ ============== ======

Eight nets changed, all of them touched by the patch: the router moved no
other net's wires. M1, M7 to M9, the vias V6 to V8 and every supply shape
are unchanged, as are all cells and fill. The masks of a real fix of this
size would be M2 to M6 and V1 to V5.

Sign-off on the patched layout:

::

    signoff 1.6d: pfu_eco (block, asap7); logs in build/signoff/eco_rehearsal
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 65 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  frozen       4 of 4 items passed, 260 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 803 s
    PASS  routing      6 of 6 items passed, 1473 s
    PASS  electrical   19 of 19 items passed, 1561 s
    PASS  slack        60 of 60 items passed, 1565 s
    PASS  drc          3 of 3 items passed, 2287 s
    figures: die_area_um2=26692 core_area_um2=25916 cell_area_um2=12522 wire_length_um=7.7112e+05 period_ns=0.66667 setup_slack_ns=0.019458 hold_slack_ns=0.005747
    SIGNOFF PARTIAL pfu_eco (not signed off): 9 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The run took 38 minutes beside the two release runs. ``frozen`` passed all
four items it was given: ``base_layers``, ``pins``, ``pin_order`` and
``outline``, each with 0 changes, and its figures read ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and
``nets_rerouted`` 8. ``equiv`` proved the patched netlist equal to the
synthesized one, so the buffer and the inverter pair kept the logic. Worst
slack: setup +19.5 ps at the slow corner in ``func`` and ``mbist`` (+4,686 ps
in ``shift``), hold +5.7 ps at the fast corner in all three modes. The checks'
notes are those of every sign-off run of the block: LVS traced the GDS's
metal and vias to the cells' pins with no device extracted, since ASAP7 has no
LVS deck; the DRC deck ran on 58 of the die's 286 windows, and 66,336 markers
lie in the 15 rules that stock blocks also break; equiv compared with
``scan_en`` and ``test_mode`` at 0 and without the scan outputs; paths at the
SRAMs are estimates from their typical views.
The other checks were not run on the patched layout, which is not released.

On route-10a
------------

The stage was first rehearsed on route-10a (run record Spare cells in the
base), with a patch of the same kind on route-10a's nets (``_016165_``
through ``spare_s1_06_buf2``, ``_029502_`` through ``spare_csr_1_inv`` and
``spare_csr_2_inv``). There the router moved the wires of one neighbouring
net besides the eight touched, on M2 to M6 and V1 to V5, and sign-off with
the same checks passed all nine that ran: ``frozen`` 4 of 4 (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0,
``nets_rerouted`` 9), structure, placement, LVS, equiv, electrical, slack
(60 of 60; +17.9 ps setup at the slow corner, +5.7 ps hold at the fast one),
routing and DRC.
