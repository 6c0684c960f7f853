First placement of the synthesized netlist
==========================================

This run took the first full netlist (56,872 cells, 17,678 flops,
``POOL_ENTRIES`` = 7) through floorplan, pins, macros, taps, power grid,
scan, placement and global route, with ``make flow-groute flow-check
flow-sources flow-picture``. Timing is at the slow corner in ``func`` with
``constraints/pfu_func.sdc`` and ideal clocks.

Results
-------

============================== ===================================
Figure                         Value
============================== ===================================
die                            258.39 x 103.41 um (ratio 2.499)
utilization at floorplan       55.99%
utilization after placement    64.8% (taps, scan flops, repair)
worst setup slack, placed      +10.2 ps (TNS 0)
worst setup, global route      +7.9 ps (TNS 0)
worst hold slack, placed       -8.0 ps (ideal clocks, before the tree)
SLVT cells after placement     23.3% (11.2% from synthesis)
scan chains                    15 x 1,173 to 1,174 on clk, 1 x 66 on axi_clk
global route overflow          52 tracks on 49 gcell edges, none past
                               the layers' raw tracks
============================== ===================================

Overflow by layer, in gcell edges over the adjusted capacity: M2 23, M4 8,
M6 21, none on M3, M5 and M7. The hot spots are the pin edge of bank 0 in
slice 1 (x = 86.1 to 87.8 um along the whole macro row), the east edge of the
same macro beside the table channel (x = 94.1 um), and the slice boundary at
x = 155 um just below the row. The crossbar takes up to 58.5% of the M6
tracks and 48.6% of the M4 tracks at the middle cuts
(``9_groute.crossbar.rpt``).

The worst placed paths, from ``8_detail.paths.rpt``:

========= ====== ==========================================================
Slack ps  Cells  Start and end
========= ====== ==========================================================
10.19     12     ``g_port[3].u_port.u_ingress.part_base_q[0]`` to
                 ``g_port[3].u_port.u_ingress.part_ok_q``
14.54     24     ``u_allocator.read_class[1]`` to
                 ``g_port[0].u_port.u_ingress.offer_q[0][5]``
16.06     15     ``g_port[2]`` table macro to
                 ``g_port[2].u_port.u_ingress.occupied_q[0][6]``
17.24     20     ``u_allocator.link_q[12][5]`` to
                 ``u_allocator.link_q[1][6]``
========= ====== ==========================================================

Faults found on the way
-----------------------

* Pin placement first ran out of edge on a slice of 50.8 um. Each pin was
  put on the first free track at or after its even share of the edge, so the
  pins pushed east past a strap never caught up. The placer now packs each
  port's list from the east first, and no pin goes later than its place in
  that packing.
* The grid left the last M2 rail below each buffer macro without a via,
  because the macro grid's halo (0.54 um) cut the core's M5 straps over it.
  The macro grid's halo is now half the rows' keep-out.
* The first run of the check reported broken chains. Its walk stopped at
  flops whose QN also drives a tx port, taking the port for the end of the
  chain. It now stops only at ``scan_out``.

Registers held to their slices
------------------------------

The placer keeps each ingress under its pins, but pulls every egress pool
towards the middle, where the five crossbar buses meet, and the allocator to
the east. Centres of the named registers, against the centre of the
column they belong to:

=============== =============== ===============
Registers       Placed centre   Column centre
=============== =============== ===============
``l0`` egress   64.5 um         27.7 um
``l1`` egress   88.3 um         78.9 um
``l2`` egress   114.7 um        130.2 um
``l3`` egress   137.5 um        181.4 um
``fab`` egress  167.7 um        232.7 um
allocator       196.7 um        129.2 um
=============== =============== ===============

We tried holding them where the plan puts them. Region fences cannot do it,
because the router's placer closes a region that holds cells to every other
cell, and synthesis names registers only, so the gates of a slice could not
join its fence. Instead the egress registers of each slice were spread over
90% of its column and the allocator's over the middle slice, with their order
kept, and locked while the gates were placed again:

=============================== =========== ==========
Figure                          Free        Anchored
=============================== =========== ==========
setup slack after placement     +10.2 ps    +4.7 ps
setup slack after global route  +7.9 ps     -172.1 ps
TNS after global route          0           -49,176 ps
overflow (adjusted capacity)    52          45,254
M6 tracks at x = 154.8 um       58.5%       91.8%
=============================== =========== ==========

Each egress mux then draws all five buses into its own column, and the cut
at x = 154.8 um carried 1,452 nets on M6 instead of 925. The flow keeps the
free placement. The pools' tx
wires run up to 90 um to their pins instead, within the output budget.

Check on a bad input
--------------------

One pin of ``8_detail.def`` was moved into another port's fifth, and the
check was run on that copy:

::

    mkdir -p build/flow_check
    sed '/- l2_rx_data\[100\] /,/FIXED/s/( 134124 103368 )/( 30012 103368 )/' \
        build/flow/8_detail.def > build/flow_check/moved_pin.def
    make flow-check FLOW_CHECKED_DEF=build/flow_check/moved_pin.def

The floorplan part passed and the placed part stopped make with exit 1:

::

    CHECK FAIL: pin l2_rx_data[100] is out of order
    CHECK FAIL: pin l2_rx_data[100] lies outside the fifth of l2
    CHECK FAILED: 2 faults

Not done or not checked
-----------------------

* No clock tree, detailed route, hold repair or extraction yet, so hold and
  the port budgets are not judged.
* No IR drop run. The grid passes the connectivity check on VDD and VSS.
* The channels beside the macro pins are nearly empty after placement. The
  hold buffers that the register files' pins need will go there, which
  the tree stage must confirm.
* The SLVT share rose from 11% to 23% in the setup repair, against a limit
  of 28%.
* ``signoff run --early`` on ``8_detail.def`` passed (lock, placement taps,
  exceptions, constrained, sdc).
