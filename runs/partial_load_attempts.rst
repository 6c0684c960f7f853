Partial-load attempts
=====================

The specification asks for standard-cell power at partial load (``l0`` and
``fab`` forwarding to each other at line rate, the rest idle) of at most 35%
of full load. Run power-3 on the route-4 layout measured 45.70%
(33.91 mW against 74.20 mW), with idle at 6.22%. We made three changes,
each aimed at the largest share of the partial-load excess that the power
breakdown shows, and measured each on a layout of its own. All figures come
from ``make power-ratios`` (typical corner, extracted parasitics, the bench's
three windows) and ``make flow-slack`` on the routed layout.

Full-load definition
--------------------

The requirements define full load as all ports at line rate to random
destinations in all classes, and the specification (Throughput) as every
ingress sending to a fresh derangement of the ports in each epoch. The
``workload`` test does exactly that: all five ingresses send without pause,
every message picks its class from all three in turn and its length from 1
to 3 beats, beats carry random data, and the destinations are a random
derangement (no port to itself) that is drawn again every 1,500 cycles
(1.0 us). The 6,000-cycle window from cycle 400 spans five derangements
(1,100, 1,500, 1,500, 1,500 and 400 cycles) and carries 99.98% of line rate.
The ``partial`` test uses the same message mix on its two ports. The run
matches the specification's words, so it was not changed and no figure needed
measuring again.

Breakdown
---------

``make power-breakdown`` on the route-4 layout with the SAIF files of run
power-3 (mW):

=========================== ========== ======= ========= ===============
Unit                        workload   idle    partial   partial share
=========================== ========== ======= ========= ===============
ingress, ``l0`` and ``fab``  10.19      0.06    10.21     100%
ingress, ``l1`` to ``l3``    16.16      0.08    0.15      1%
egress, ``l0`` and ``fab``   6.71       0.10    6.66      99%
egress, ``l1`` to ``l3``     9.32       0.13    0.53      6%
allocator                   3.44       0.95    2.05      59%
crossbar                    9.87       0.05    5.16      52%
control (csr, AXI, BIST)    0.32       0.30    0.30      97%
clock trunk                 4.22       2.88    3.42      81%
clock behind the gates      13.78      0.06    5.34      39%
tie cells and others        0.20       0.01    0.09      46%
=========================== ========== ======= ========= ===============

The two busy slices draw their full-load power and the three idle ones almost
nothing. Against 40% of full load, partial load spends 4.23 mW more: 1.73 mW
in the clock trunk, 1.21 mW in the crossbar, 0.67 mW in the allocator,
0.40 mW in the idle egresses and 0.17 mW in the control registers. A walk of
the clock from ``clk`` found the trunk driving 178 buffers, 184 leaf gates of
the rx registers (37 a port), 164 leaf gates of the allocator, crossbar and
control, the ten slice gates and 470 ungated registers (295 of them in the
allocator).

Attempts
--------

1. **rx register gate** (commit bdc472e, patch ``0001``, run partial-1). Synthesis had put the
   rx data register of each port behind 37 leaf gates on the trunk, so 184
   gate clock pins toggled in every cycle at every port. One
   ``pfu_clock_gate`` per port, enabled by ``rx_valid`` as the leaf gates
   were, leaves five. The registers load in the same cycles.
2. **Switch gate** (commit 8d17c34, patch ``0002``, on top of 1, run partial-2). The
   allocator and the crossbar go behind one gate, as the specification's
   clock gating plan has it, open whenever any slice gate is. Its enable flop
   loads the OR of the slices' next-cycle enables. Both units change state
   only in cycles in which some slice is clocked, since requests, grants,
   reads, pool returns and captured link credits all come from clocked
   slices. Ungated registers in the synthesized netlist fell from 491 to 207.
3. **Compact trunk** (commit 1591197, patch ``0003``, on top of 2, run partial-3). The
   flow places each slice's rx gate, rx valid flop and three credit capture
   flops beside its slice gates at the branch point under the middle of the
   slice, so the trunk ends at the five branch points and no longer runs past
   the macro row into the north band of every slice.

Both RTL changes keep the bench: ``signoff run --only lock,design,bench``
passed 15 of 15 bench items on commit bdc472e and on commit 8d17c34 (lock is
not applicable in a checkout without the locked limits beside it). Synthesis
of both commits is proven equivalent to their RTL.

Results
-------

=============== ========== ======= ======== ========= ========= ========= =========
Run             Full load  Idle    Partial  Partial   Setup     Hold      Global
                (mW)                        (mW)      (ps)      (ps)      route
                                                                          setup
=============== ========== ======= ======== ========= ========= ========= =========
power-3         74.20      6.22%   45.70%   33.91     13.26     8.42      12.18
partial-1       73.37      5.17%   45.46%   33.35     16.08     4.28      10.80
partial-2       75.85      2.75%   45.39%   34.42     16.60     8.24      5.68
partial-3       74.08      2.72%   45.60%   33.78     9.99      7.79      6.37
=============== ========== ======= ======== ========= ========= ========= =========

Layout partial-3 loses 6.6 ps of setup against partial-2 on the ``fab`` rx
register (``rx_class_q`` to ``free_q``), whose gate now sits at the branch
point, and saves 0.64 mW at partial load against partial-2 but not against
partial-1. Setup and hold are the routed layout's worst slack at the slow and fast
corners. The allocator's grant loop (``link_q`` to ``link_q``) has 15.26 ps on
route-4, 19.27 ps in partial-1, 18.43 ps in partial-2 and 17.16 ps in
partial-3. Every layout routes
with no router violation.

``make power-breakdown`` (from the main line's scripts) on the first two
layouts shows where the power moved, in mW at partial load and, in
parentheses, at idle:

=========================== ============== ============== ==============
Part                        power-3        partial-1      partial-2
=========================== ============== ============== ==============
clock trunk                 3.42 (2.88)    2.30 (2.10)    1.27 (1.15)
clock behind the gates      5.34 (0.06)    5.74 (0.05)    7.25 (0.08)
buffers and hold delays     6.14           6.74           6.91
allocator                   2.05 (0.95)    1.96 (0.92)    2.07 (0.12)
crossbar                    5.16           5.11           5.20
all standard cells          33.91 (4.61)   33.35 (3.80)   34.42 (2.08)
=========================== ============== ============== ==============

The trunk falls as planned, but most of what it loses comes back behind the
new gates. The rx register of a busy port, and the allocator and crossbar
whenever any port moves beats, now have trees of their own below a gate, and
those trees are about as large as the leaf gates and trunk branches they
replace. The idle power, where every gate stays shut, shows the saving in
full. Layout partial-2 also left the clock tree stage with 18,450 hold
buffers against 14,562 on route-4 (14,661 on partial-1), most of the extra
ones on the ingress data paths, where they cost power with every beat. That
is why its full-load power rose by 1.65 mW. Layout partial-3, of the same RTL,
needed 14,243.

What limits the ratio
---------------------

Each attempt removes power that does not follow the beats, and each lowers
the idle ratio, but the partial ratio moves by a few tenths of a point. Even
with the trunk, the allocator and the control registers at zero the ratio
would be 40%, because a beat costs the same energy at both loads. The
specification's 35% needs a beat on ``l0`` and ``fab`` to cost about a quarter
less than an average beat at full load. The floorplan does the opposite: the
pin order puts those two ports at the ends of the die, and their crossbar
buses cost 2.58 mW each at line rate against 1.97 mW for the average bus at
full load. Any change that makes a beat's cost depend on the distance it
travels (a segmented crossbar, say) lowers full-load power and leaves the
partial load, which uses the longest path in both directions, where it is.

The partial ratio stays a listed miss. Attempt 2 gives the lowest partial
ratio and the lowest idle ratio and closes timing, but raises full-load power.
Attempt 1 gives the lowest power at every load.

None of the three went into the signed-off layout (route-6). The best moved
the ratio by 0.31 points, less than the spread that the hold-buffer count
alone brings between layouts of one RTL, each raised the clock tree's hold
repair or gave away setup, and each would need a whole sign-off run of its
own. The three changes are kept as patches in ``runs/partial_load_attempts/``
(written by ``git format-patch`` from the attempt commits), so that each
layout can be rebuilt: attempt 1 alone, attempt 2 on top of 1, and attempt 3
on top of 2.

Not checked
-----------

* The routed netlists of the attempts were not proven equivalent to the RTL.
* No whole sign-off run was made on any attempt.
