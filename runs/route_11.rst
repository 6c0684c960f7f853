Partition end, BIST select and scan_en
======================================

Route-11 is a new layout from synthesis, made for one RTL change and one
change to the constraints, so that the block is laid out once for both. We
chose a new run over a metal-only fix on release 1.3's spares: the partition
fix adds a carry into the accept logic of all five slices, and a whole run
rebuilds everything from the committed RTL and scripts with the same flow
that made release 1.3. Nothing else changed.

The synthesis, place-and-route, simulation and equivalence tools, and the
step that each runs, are named in tools/README.rst.

Partition end
-------------

A ``PART`` write whose base plus size was 128 or more was accepted. The
partition check formed the window's end as ``{1'b0, part_base_q} +
part_size_q`` in 7 bits, so base 3 with size 126 gave 1 and passed the test
``part_end <= 64``, and the overlap test used the same wrapped end. The end
is now formed and compared in 8 bits. The stored windows' ends were widened
too, although an accepted window ends at 64 or below. The other pointer and
window sums (the last slot, the free count, the offer pointer) work on
accepted windows only, whose ends fit their widths.

The bench's new run ``partition_end`` writes nine windows whose ends lie
between 128 and 190 on ``l0``, ``l1``, ``l2``, ``l3`` and ``fab``, each above
the port's other two windows so that only the end can refuse it, and expects
SLVERR and the register unchanged. On the design before the fix, in the
team's simulator, every one of the nine got OKAY::

    ERROR    45.621 ns: l3 class 2 ending at 128 (base 43 size 85): response 00, expected 10
    ERROR    85.581 ns: l3 class 2: PART reads 00007f3f after a refused write of base 63 size 127, 0000552b before
    ERROR   743.922 ns: l1 class 2: 47 of 120 credits after 44 cycles
    BENCH FAIL (29 errors)

With the fix the run passes in 1,347 cycles.

BIST select
-----------

Both ``func`` and ``mbist`` held each port's BIST select flop constant, on
the reason that it changes only while every macro is idle. It does not: the
select rises in the edge before the first March write (w0 at address 0)
reaches the macros, so its path to the enable, address and data pins of the
port's five macros must settle in one ``clk`` cycle, and neither mode timed
it. ``mbist`` now leaves the select free, so the select and both sides of
the macro muxes are timed there. The flow already timed the select while it
repaired, since it frees the mode pins from detailed placement on, so the
layout needed no change for it.

``make flow-bist-select`` times every macro pin reached from a select flop in
``mbist`` at both corners on the final layout, and fails when a macro is not
reached or a slack is negative. On ``mbist`` as it was, with the select held,
it finds no path and fails; on route-11::

    setup: 1705 macro pins of 25 macros timed from the select flops, worst slack 34.19 ps
    hold: 1705 macro pins of 25 macros timed from the select flops, worst slack 26.13 ps

scan_en
-------

The other case analyses were read for the same fault. ``test_mode`` is set
before a test and kept through it, and the tester holds ``rst_n`` and
``axi_rst_n`` high from before the first shift to the end of a test, so
their reasons hold. ``shift`` held ``scan_en`` at 1, but ``scan_en`` falls one
shift period before each capture edge, so that change was timed in no mode.
``shift`` now leaves it free with the scan pins' budget, which times
``scan_en`` at every scan enable and clock-gate test enable, and capture at
the 10 ns shift clock.

On route-11a, the first layout with the partition fix, this found one hold
miss that the flow could not see, since the flow's constraints give
``scan_en`` no delay::

    scan_en -> g_port[1].u_port.u_ingress.free_q[0][6]$_SDFF_PP0_/SE -33.341766

The flop sits beside the ``scan_en`` port buffer and its clock arrives late.
The flow now gives ``scan_en`` a minimum input delay of 0 when it frees the
mode pins, so hold repair sees it, and its setup is left to the shift
mode's period. Route-11 has no hold miss in ``shift`` on the flow's
extraction.

Results
-------

============================================ ============= ============= =============
Figure                                       route-10      route-11a     route-11
============================================ ============= ============= =============
Synthesized cells                            56,674        56,540        56,540
Flow setup, hold (final stage)               +14.5, +5.4   +12.1, +6.1   +16.0, +6.6
``mbist`` select to macro, setup and hold    not timed     not run       +34.2, +26.1
``shift`` hold from ``scan_en``              not timed     -33.3         no miss
Global route overflow, final                 0             not read      1 track
``partition_end`` run                        fails         not run       passes
============================================ ============= ============= =============

Slacks are in ps. The route-11 global route leaves one gcell edge one track
over the router's adjusted capacity, with free tracks on the layer, and
detailed routing is clean.
