Trial netlist and first placement
=================================

Synthesis
---------

The first synthesis of the full RTL (commit 1bb04f6, slow corner, LVT with
SLVT) gave the cell counts below. Each pool entry adds about 2,500 cells. The
estimate of 80,000 cells is not reached at any allowed size, so we keep
``POOL_ENTRIES`` at 7, the value nearest to it and the only one that gives
line rate into a congested egress.

============= ======= ========== ======
POOL_ENTRIES  Cells   Slack (ps) SLVT
============= ======= ========== ======
3             46,836  +3
5             50,812  +1
7             56,872  +7         11.2%
============= ======= ========== ======

At 7 entries 97.1% of the 17,678 flops sit behind a clock gate.

Placement and global route
--------------------------

The placed design (run place-1, commit fbcffd7) closes setup in ``func`` at the
slow corner with +7.9 ps of worst slack after detailed placement, ideal clocks,
scan flops and clock gates in. The worst paths are the allocator's link credit
counters, which feed eligibility, the class and input picks and the counters
again in one cycle, and the partition check in the ingress::

    slack  cells  startpoint -> endpoint
     7.93     12  g_port[3].u_port.u_ingress.part_base_q[0] -> g_port[3].u_port.u_ingress.part_ok_q
     9.17     20  u_allocator.link_q[10][5] -> u_allocator.link_q[10][5]
    11.25     24  u_allocator.read_class[1] -> g_port[0].u_port.u_ingress.offer_q[0][5]

Global route left 52 tracks of overflow on 49 gcell edges after its last
iteration (17,605 after the first routes). The picture in doc/images shows the
macro row across the middle of the die with the slices' logic above and below
it. Clock tree, detailed routing and the congestion cure are not done yet.

Scan: 15 chains of 1,173 or 1,174 ``clk`` flops and one chain of 66
``axi_clk`` flops, so the chains are not balanced across the two domains
yet. The four reset synchronizer flops are not scanned.
