Cantan-PFU design review
========================

Before any design work the plan was reviewed by reviewers who had no part in
writing it. They were given only the requirements and the plan, and their
task was to break it. They worked concrete cases through it step by step,
recomputed its budgets, and reported only faults that they could show with a
failing case. Each finding was then fixed in the plan, which is now Cantan-PFU
design specification, or kept with the reason why no fix exists.

Rows 1 to 13 come from the first review and rows 14 to 19 from a second
review of the revised plan. Rows 20 to 22 and 27 are changes that we made to
the architecture afterwards, which went through the same review, and rows 23
to 26, 28 and 39 to 41 are faults in the plan, the design or its limits
found later by runs and checks. Rows 31 to 35 were found in the layout by the power work on route-8
(run record Power trials on route-8). Bench runs are named as in Cantan-PFU
design specification, Verification, and the Murphi models run with ``make
model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A per-class pool cap of ``POOL_ENTRIES - 2`` is 1 or 2 entries at a
       pool of 3 or 4, so a three-beat message is never granted and the
       egress hangs. At 7 entries a class without link credits holds 5
       entries and a three-beat message of another class waits behind it.
       With a 5-cycle pool-credit loop, 5 entries carry three-beat messages
       at only 60% of line rate.
     - serious
     - Grants take whole messages against pool entries. A message whose
       class lacks link credits for all its beats is granted only if 3
       entries stay free. The loop is counted edge by edge at 5 cycles, so 7
       entries give full rate with none to spare (Egress pool sizing, Class
       isolation).
     - Murphi models (class isolation, deadlock), ``starve``,
       ``line_rate_pct`` in ``workload``
   * - 2
     - After reset a link holds 22 request credits for the partition
       22/21/21. Software disables the port, widens class 0 and enables it
       again, and the port returns 32 more, so the link holds 54 credits for
       32 slots and overwrites beats not yet read. A disable in the middle of
       a message leaves half of it in the buffer.
     - serious
     - Outstanding credits are counted per class through disable and enable,
       enable and disable act only between rx messages, and ports leave reset
       disabled. Row 14 completes the credit rule.
     - ``config``, with the link model checking its credits against the
       partition, pipeline model
   * - 3
     - An idle egress has its slice gate off. A link credit pulse arrives on
       ``l3_tx_crd[1]``, the counter is not clocked and the credit is lost.
       Repeated, this drains the counters and traffic to that egress stops.
     - serious
     - ``P_tx_crd`` is captured in registers on the trunk ahead of the slice
       gate, and a captured credit opens the egress gate for the next cycle
       (Clock gating).
     - ``idle`` and ``partial``, with credit pulses into gated egresses
       followed by traffic that needs them
   * - 4
     - A table read waits behind traffic and a core reset forgets it, so
       ``RVALID`` never rises. An AXI reset alone leaves a write pending in
       the core, and its late answer completes the host's next access. Single
       pulses between the 2:1 clocks are missed or seen twice, depending on
       the phase.
     - serious
     - Four-phase request and acknowledge. A request not yet started is
       cancelled when it drops, a started one completes without an answer,
       and a transfer accepted while the core is in reset gets SLVERR
       (Clocks). The first RTL cleared the acknowledge with the core reset,
       so a table write made just before the reset was answered SLVERR. The
       acknowledge of an access that the core has made is now raised from
       the same registers that made it and held through the core reset until
       the request falls, so OKAY means made and SLVERR means not made
       (Cantan-PFU interface, Transfers across a core reset).
     - ``resets``, with each reset alone in every cycle of an AXI transfer,
       the table read back after each, and an access right after each reset
   * - 5
     - BIST is started while ``l0`` forwards to ``fab``. BIST takes over the
       macros, beats are lost and the tables are left holding March data.
     - serious
     - BIST start is accepted only while every port is disabled in effect and
       every ingress and egress is empty, and gets SLVERR otherwise. Software
       rewrites the tables after BIST.
     - ``mbist``, with a start attempted mid-traffic
   * - 6
     - Single-beat snoops from ``l0`` to ``l1`` in one class. The grant at E4
       reaches the slice after E4, so the next request is registered at E5
       and granted at E6, which is half rate. Mixing classes hides this.
     - serious
     - The allocator keeps the head and the next message of every input and
       class, so a one-beat grant is followed by the next one in the next
       cycle (Allocator).
     - ``single``
   * - 7
     - Partial load moves 2 beats per cycle each way against 5 at full load,
       so the data path alone is 40% of full-load power before any fixed
       power is added, against a limit of 35%. With independent uniform
       destinations full load saturates near 76% per port, and the ratio
       would be about 53%.
     - serious
     - No fix within the requirements. Full load is every port at line rate
       in both directions (a fresh derangement per epoch), gating is per
       port, and fixed power is kept low. Measured on the routed layout
       (run power-2): 46.1%, listed as open. The clock tree and the allocator,
       which has no clock gate, do not scale with traffic.
     - own power-ratio script on ``workload``, ``idle`` and ``partial``
   * - 8
     - Full-load power for IR was taken from independent random destinations,
       which carry about 76% of line rate. A drop of 2.4% at that power does
       not stand for 3% at 1.25 times full load.
     - serious
     - Full load is the line-rate ``workload`` run, which gives both
       ``line_rate_pct`` and the power window (Power grid and IR drop).
     - sign-off power and IR on ``workload``
   * - 9
     - The 1,300 crossbar wires need a band of 36 to 51 um at 36.5 tracks per
       um of M4 and M6. With the north band and the macro row that is 107 of
       the 110 um height, leaving no room for the rest.
     - minor
     - The buses run on M6 over the north band and the macros and on M4
       where free, with the tracks budgeted in the floorplan. Selection at
       the slice boundaries (1,040 wires at the middle cuts) is the fallback
       (Crossbar tracks).
     - first global route, congestion map and overflow in runs/
   * - 10
     - The register file's VDD and VSS are M4 stripes across its width, under
       an M4 obstruction. An M4 ring around the macro would short them.
     - minor
     - M5 straps over each macro, with vias onto its stripes (Power grid and
       IR drop).
     - sign-off power and IR on ``workload``, with the grid and short checks
   * - 11
     - A request partition of size 2 never admits a three-beat request, and
       overlapping windows let one class overwrite another.
     - minor
     - A partition write gets SLVERR and no effect for a size below 3, a
       window past slot 63, an overlap, or a size below the credits
       outstanding (Partition checks).
     - ``config``, ``errors``
   * - 12
     - For the depth of the reset pipeline after ``rst_n`` falls,
       ``tx_valid`` and ``rx_crd`` can still pulse. At release, one side's
       credits can arrive a cycle before the other side leaves reset.
     - minor
     - Outputs that accept or return are held off by the synchronizer output
       directly, and credit capture starts at a fixed edge after release
       (Resets). Row 16 fixes the edge.
     - ``resets``, at minimum length, alone and together, from a random start
   * - 13
     - With a partition of 22, the initial credits take 22 cycles, so a
       checker of the 3-cycle credit bound fails during initialization.
     - minor
     - The bound applies once the initial credits are out.
     - credit checker in every bench run, armed after the initial credits
       (``workload``, ``config``)
   * - 14
     - A port holds 10 request beats behind a blocked egress and its link
       holds no credits. Disable and enable return ``size - outstanding`` =
       22 credits, so the link sends 22 beats into 12 empty slots and
       overwrites the 10 that wait.
     - serious
     - One rule for every case: ``free = size - outstanding - occupied``, and
       one credit per cycle while ``free`` is above zero. It covers initial
       credits, leaving beats, dropped beats and re-enable, and re-enable
       never over-returns (Credits).
     - ``config``, re-enable with beats held, pipeline model
   * - 15
     - Two inputs send to one egress, one a stream of one-beat messages and
       the other a three-beat message. Each entry or link credit that comes
       back is taken by a one-beat message, so 3 are never free at once and
       the long message waits forever. Within one class the same happens
       when link credits arrive one at a time.
     - serious
     - Egress reservation, one per class at each egress. A refused long
       message whose turn has come reserves the arriving link credits of its
       class, and once it has them all, takes the egress hold, which stops
       other grants to that egress until enough entries are free. The hold
       goes round the classes (Long messages). The first RTL kept a single
       hold per egress, which a one-beat message of a class without link
       credits could keep for ever. The RTL now keeps the reservations per
       class, and only two- and three-beat messages take them.
     - ``starve``, message-level model (faults 5 and 6)
   * - 16
     - A link controller leaves reset with the unit and returns a credit in
       the first cycles after release. The capture register takes it while
       the counters are still held by the pipelined reset, and the credit is
       lost.
     - serious
     - Hold-offs are asserted by the synchronizer output but released only
       after the pipelined reset has ended everywhere. ``P_tx_crd`` is
       counted from the 8th edge after release, which Cantan-PFU interface
       specifies for the link controller (Resets).
     - ``resets``
   * - 17
     - A core reset alone drops the AXI ``ready`` outputs at an arbitrary
       point of the ``axi_clk`` cycle, so the host can see a handshake that
       the slave did not take, or the reverse.
     - serious
     - The AXI side sees the core reset only through a register on
       ``axi_clk``. Only ``axi_rst_n`` forces the AXI ``valid`` outputs low,
       and a response already waiting is held until taken. The minimum reset
       length covers the handshake (Resets, Minimum reset lengths).
     - ``resets``
   * - 18
     - After a BIST start has been accepted, a ``PORT_ENABLE`` write enables
       a port whose buffers BIST is driving, or a table write lands in a
       macro in the middle of March C-.
     - serious
     - From the acceptance of the start until BIST ends, ``PORT_ENABLE``
       writes and table accesses get SLVERR without effect (Table access).
     - ``mbist``, with enable and table accesses during BIST
   * - 19
     - Under line-rate single-beat traffic the parser looks up in every
       cycle. A table access never gets its cycle, the AXI port waits
       forever and no other register can be reached.
     - serious
     - The slice waits at most 32 cycles for a free table cycle, then the
       access gets SLVERR without effect (Table access).
     - ``single``, with table accesses under the traffic
   * - 20
     - A request raised on the header is granted before later beats arrive.
       A framing error or a beat without credit in beat 2 or 3 is then found
       after the header has left, and a broken message reaches the egress
       link.
     - serious
     - A message is offered to the allocator only when complete, so an error
       in any beat can drop the whole message. Pin to pin becomes 8 cycles
       for three-beat messages, which uses the whole limit, and stays 7 for
       one and two beats (Pipeline and latency).
     - ``errors``, latency checker in ``single`` and ``workload``,
       pipeline model
   * - 21
     - Dropping only the faulty beat leaves a header without its end in the
       buffer. The credits of dropped beats are never returned, so every
       error costs the link credits until it stops.
     - serious
     - Errors drop the whole message. Every received beat is counted in
       ``DROP_COUNT``, and the slots and credits of all its beats are freed,
       so upstream loses no credit (Credits).
     - ``errors``, message-level model
   * - 22
     - Fed from one point a bump on the 1.6 um M9 strap under it, the first
       grid dropped 16.6% on VDD and 8.6% on VSS at 1.25 times full load
       with the requirements' SRAM estimates, against 3%. Each bump's whole
       current entered one strap, and even fed at every M9 node the grid
       below dropped 4.2% on VDD (run ir-exp-1).
     - serious
     - Each bump is a 16 um pad on M9 that contacts every strap of its net
       lying wholly under it, with feed points along each. M8 and M9 are
       2 um wide at a pair pitch of 6.25 um, which divides the bump pitch so
       that every bump sees the same two straps, and M6 is at twice its
       density. The review of this change showed that the first figures came
       from a grid 0.5 um off the flow's and a looser feed rule, that a 6 um
       pitch gave VDD bumps fewer straps than VSS bumps, and that the sign-off
       configuration still held the old points, three of them on the other
       rail's strap. All three are fixed, and the configuration is checked
       against the points that the flow writes (Power grid and IR drop).
     - ``make ir-map`` on the final layout, sign-off ``ir``, and
       ``flow-sources-check`` in CI
   * - 23
     - Sign-off added the SRAM estimate of the limits (1.1 mW a buffer macro,
       0.4 mW a table macro) to each macro's Liberty power, which already
       gives about 8.3 and 4.2 mW at full load, so the SRAMs were counted
       twice and the estimate could never stand as a macro's whole power.
     - serious
     - The limits carry no macro power now, and sign-off's drop is taken at
       the Liberty's SRAM power alone (187 of 261.5 mW). The requirement is
       judged by the own IR map at the estimates, and sign-off's drop rows
       stay open as a fault of the command (Power grid and IR drop).
     - sign-off ``ir``, ``make ir-map``
   * - 24
     - The plan sized the block at about 80,000 cells at 7 pool entries and
       53,000 at 3, which put one entry at about 1,350 cells. Trial synthesis
       gave 56,872 and 46,836 cells, about 500 cells an entry, so no allowed
       pool size comes near the estimate.
     - minor
     - The planned size is corrected at trial synthesis to about 57,000 cells
       at 7 entries, with no logic added or removed. Sign-off's size bar is
       1.5 times that, 85,500 synthesized cells (Egress pool sizing).
     - runs synth-p7 and synth-p3, sign-off ``size``
   * - 25
     - The own IR map stands in for sign-off at the requirements' load, so a
       fault in the map would pass the requirement unseen. On the route-4
       layout, at sign-off's own load (the macros' Liberty power, 1.0 times,
       the same sheet and cut resistances), the map read 4.84% on VDD and
       6.93% on VSS where sign-off read 5.27% and 7.37%, at the same pins,
       and on route-6 4.21% and 3.88% against 4.64% and 4.27%.
     - minor
     - The totals agree within 1%. Given sign-off's per-cell powers, the
       map's own solve reads 4.63% and 4.27% on route-6, equal to sign-off,
       so its grid model, feed points and resistances are sound, and the 9%
       lies in how the bench's gate-level window spreads the load over the
       cells near the worst pins. The map keeps the load that the
       requirement names, and its margin (2.31% against 3%) covers the
       difference (Cantan-PFU power, IR drop and clock gating, Static IR
       drop).
     - ``make ir-map IR_MACRO_MW=liberty IR_SCALE=1.0`` against sign-off
       ``ir`` on the same layout
   * - 26
     - The plan counts about 75 flops outside the clock gates (rx valid,
       link-credit capture, slice-gate enables, reset pipelines), but the
       netlist has 510: 295 in the allocator, 79 in the csr, 32 in the AXI
       slave and 19 in BIST have no gate of their own. At full gating share
       (97.2%) the limit of 95% is still met, but these flops clock in every
       cycle of the idle and partial runs.
     - minor
     - The specification now traces the count to the units that have no gate
       of their own (Clock gating). A gate for the allocator and crossbar that
       opens with any slice gate took the ungated flops from 491 to 207 and
       the idle ratio from 6.2% to 2.8%, but moved the partial ratio by
       0.3 points and raised full-load power, so it is kept as an attempt and
       not in the design (Partial-load attempts, run partial-2).
     - ``make gating-share``, ``make power-breakdown``
   * - 27
     - Rows in the channels beside a macro ended up to 4.5 um from an M5
       strap of their net and read the worst drop of the rebuilt grid; the
       north rows hung 3.3 um below their last VDD strap on M6; the ``fab``
       table macro at the east edge lay 5 um from the last VSS strap on M7.
     - serious
     - Short M5 channel straps where a rail end beside a macro lies beyond
       1.75 um of a strap of its net, one more M6 and M7 strap at each core
       edge for the net that lies half a pitch further in, and M5 at 1.08 um
       over the table macros (Power grid and IR drop). The review of this
       change found four minor faults in route-5: core-edge rail ends were
       not treated like those beside a macro (166 VSS ends at the east edge
       lay 4.83 um from a strap, VDD ends 2.1 um), the M7 edge straps lay on
       the tracks of seven north M7 pins, 13 VSS channel straps that ended
       inside an M6 VSS strap lost one or two of their four vias to it, and a
       middle strap could be moved past the reach without a message. The last
       two were fixed in route-6: a strap end runs on over an M6 strap of its
       net, and a strap beyond the reach or without an M6 via stops the flow.
       The first two were fixed in route-7: M5 edge straps bring every row
       end at the east and west edges within the reach, and the pin placement
       keeps off every edge strap on M5 and M7.
     - run record Grid strengthening after route-4, ``make ir-map``, sign-off ``grid`` and
       ``ir``
   * - 28
     - The functional mode held each port's BIST select flop at 0 by case
       analysis on its output pin, but the kit's flops drive only QN, which
       carries the select inverted. So ``func`` timed the BIST side of the
       macro muxes and ``mbist`` the data path. Both sides met timing in one
       mode or the other, but the select's own transition was timed in
       neither (row 39).
     - minor
     - The case value follows the pin: inverted on QN (Modes).
     - sign-off ``corners`` and ``slack`` in each mode; the hand-off views'
       SDC check
   * - 29
     - No egress pool entry above entry 4 ever holds a beat in normal
       operation: when a beat is written at most four entries are full, so
       entries 5 and 6 (about 2,600 flops over the five ports) fill only after
       a link-controller fault, with more than 127 credits returned. In that
       fault the allocator also counts a credit that the egress drops, and
       the rule that keeps three entries free for other classes no longer
       holds.
     - minor
     - Open. The pool size of 7 follows the pool-credit loop of 5 cycles
       counted in the specification (Egress pool sizing), which the bench
       shows is shorter in the design. Sizing the pool to the measured loop
       changes the sizing parameter and the line-rate goal, and needs the
       same review; the fault case belongs to the link controller's error
       handling. Found while writing the bench checks of the egress pool.
     - ``single`` (pool entry walk), mutant record
   * - 30
     - A write or read whose ready is high when ``axi_rst_n`` falls is taken
       at the next ``axi_clk`` edge, while the AXI side is in reset, and is
       lost: no request reaches the core and no response follows. The
       readies are registered and cleared only by the synchronized reset at
       that edge, where the plan holds them off by the synchronizer's output
       directly. The bench's AXI monitor starts at the second edge of an AXI
       reset and does not see it.
     - serious
     - Fixed in route-7. Each AXI ready and valid output is ANDed with the
       synchronizer's output, which falls at once with ``axi_rst_n``. The
       slave's flops still clear at the next edge, and what they load there is
       never used (Resets). The bench's AXI monitor now checks every edge of
       an AXI reset, the first included, with a ready high and with responses
       waiting.
     - ``make axi-reset-holdoff`` (passes on the design and on the held-off
       model, fails on the old slave), bench ``resets``
   * - 31
     - Hold repair delays with ``BUFx2`` and ``BUFx4`` (12 to 19 ps at the
       fast corner), because the flow's dont-use list is the platform's and
       its ``*xp*_ASAP7*`` also bars the kit's delay cells ``HB1xp67`` to
       ``HB4xp67``. Route-8 carries 12,874 hold cells for 5.77 mW at full
       load, each toggling with the data that it delays.
     - minor
     - Fixed in route-9. The delay cells are free while hold is repaired, and
       only then, since setup repair took them as buffers on late paths. Each
       dont-use entry has its reason in the settings.
     - runs layout-hb and route-9, sign-off ``drc``
       and ``lvs`` on route-9
   * - 32
     - A scan input is driven straight by the previous flop's output, and the
       chains were stitched by location before the tree existed. On route-8,
       11,857 of 17,633 hops join flops on different clock leaves, and they
       carry 5,495 hold cells, which toggle with the flops' functional outputs;
       the hops within a leaf carry 35.
     - minor
     - Fixed in route-9. After the tree each chain takes its own flops leaf
       by leaf, with its length, segments and lockup latch kept. Hops across
       leaves fall to 3,236.
     - ``make scan-final`` (chain check and shift simulation), run layout-so
   * - 33
     - Repair rebuilds the core reset's test-mode bypass on some layouts: on
       route-8 it replaced synthesis's ``OA222`` by cells that the functional
       case analysis blocks, and the crossing entry written for route-7 then
       matched nothing, so sign-off's crossing check failed (run signoff-8a).
       Which form a layout gets depends on where repair works.
     - minor
     - Fixed in route-9. The bypass cells of both synchronizers are marked
       ``dont_touch`` before the first repair, so every layout keeps
       synthesis's form, and the crossing entry for ``rst_n`` beyond its
       synchronizer is back.
     - sign-off ``crossings`` (run signoff-9)
   * - 34
     - The port budgets count from the register nearest the mean clock
       arrival, which the constraints pick when they are read. From global
       route on the flow read them before its parasitics, and on route-8's
       final layout the register so picked arrives 14.8 ps after the mean at
       the slow corner and 8.5 ps at the fast one. The flow thus timed input
       hold and output setup against a late edge, up to 15 ps better than
       sign-off reads them, and padded every hold endpoint by 10 ps for it.
     - serious
     - Fixed in route-9. Each stage reads the constraints again once its
       parasitics are in, and the hold margins are 4 ps before routing and
       2 ps on the routed layout.
     - sign-off ``slack`` against the flow's final report (run signoff-9)
   * - 35
     - The register files and tables need 50 ps of hold at their inputs, and
       each macro was clocked level with its nearest register, so every input
       pin carried delay cells (3,428 on route-8) while the table read was the
       block's worst setup path (+7.2 ps). The macros' inputs had 34 ps of
       setup slack or more.
     - minor
     - Fixed in route-9. Each macro's clock buffer is fed two tree levels
       above its nearest register's leaf, about one buffer stage earlier.
     - runs layout-mc and route-9, sign-off ``slack`` (run signoff-9)
   * - 36
     - Route-9 carries no spare cells, so a functional fix after tape-out
       would need every mask again.
     - minor
     - Fixed in route-10 (release 1.3): 1,410 spare cells in 94 clusters,
       planned in the specification (Spare cells), placed last in free sites
       and held to the plan at the final DEF.
     - ``make flow-spares``; sign-off ``structure``, ``equiv``, ``lvs``,
       ``electrical`` and ``gatesim`` with the spares in (run signoff-10)
   * - 37
     - The flow has no way to make a change in metal alone: a patch would
       run through the placement stage and move or resize cells of the base.
     - minor
     - Fixed: the metal-only ECO stage (``make flow-eco``) applies a patch of
       nets and pins to the final database, routes only the touched nets and
       fails if any cell of the base changes. Rehearsed on route-10.
     - run eco-rehearsal: sign-off ``frozen`` with ``base_layers``,
       ``equiv``, ``lvs``, ``drc``, ``routing`` and ``slack``
   * - 38
     - Spares placed in the placement stage and legalized with the design
       push their neighbours aside, and the clock tree, repairs and routes
       that follow all change: on route-10a full-load power rose by 1.03 mW
       over route-9, in the clock, hold and repair classes, with no switching
       in the spares.
     - minor
     - Fixed in route-10: the spares go into free sites of the routed layout
       before fill, and only their tie nets are routed, so every cell of the
       design keeps route-9's master and place.
     - runs route-10a and route-10 (``make power-ratios``), run record Spare
       cells in the base
   * - 39
     - Both ``func`` and ``mbist`` held each port's BIST select flop
       constant, on the reason that it changes only while every macro is
       idle. It rises in the edge before the first March write (w0 at
       address 0) reaches the macros, so its path through some 340 mux
       selects a port to the enable, address and data pins of five macros
       must settle in one ``clk`` cycle, and no mode timed it. Late, the
       write is lost and BIST fails a good macro.
     - serious
     - Fixed: ``mbist`` leaves the select free, so the select and both sides
       of the macro muxes are timed at both corners (Modes).
     - ``make flow-bist-select``, which fails on the mode with the select
       held; sign-off ``slack`` in ``mbist``
   * - 40
     - ``shift`` held ``scan_en`` at 1, so its change one shift period before
       a capture edge was timed in no mode. Freed, one scan flop's ``SE`` pin
       next to the ``scan_en`` port buffer missed hold by 33 ps at the slow
       corner on the layout before the fix.
     - minor
     - Fixed: ``shift`` leaves ``scan_en`` free with the scan pins' budget,
       and the flow's hold repair sees it with no minimum delay (Modes).
     - sign-off ``slack`` in ``shift``
   * - 41
     - A ``PART`` write whose base plus size is 128 or more was accepted,
       because the window's end was formed in 7 bits and wrapped (base 3,
       size 126 gave 1). With the other classes moved to the top of the
       buffer, an enable then returned 126 credits for a 64-beat buffer,
       and traffic through the port delivered stale and invented beats.
     - serious
     - Fixed: the end is formed and compared in 8 bits, so every such write
       gets SLVERR and changes nothing.
     - bench run ``partition_end``, which fails on the design before the fix
