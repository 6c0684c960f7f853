Cantan-PFU verification
=======================

The top-level testbench ``pfu_tb`` (tb/pfu_tb.sv) drives the unit at its pins
and checks every output against a reference model written from Cantan-PFU
interface. The model, ``pfu_ref_pkg`` in model/pfu_ref.sv, is the scoreboard:
it follows every rx beat through the framing, credit, enable and route rules
of the interface, predicts the fate of each message, and matches each tx
message against the messages it expects at that egress. The bench never looks
inside ``dut``. Its stimulus comes from a private random generator seeded by
``+seed``, so a netlist simulation that reseeds ``$urandom`` sees the same
traffic as the RTL. Two simulators may still order the draws of processes that
wake on the same edge differently, so their figures can differ slightly.

The bench
---------

Each port has two link models:

* An upstream sender that sends a message only when it holds credits of its
  class for every beat. Tests either queue explicit messages (also malformed
  ones, or ones sent without credits on purpose) or let the sender generate
  traffic at a given rate, with classes, lengths and destinations drawn per
  message. Message headers carry a unique tag in bits [255:224], which the unit
  does not read, so every tx message can be traced to its rx message.
* A downstream link controller that returns ``P_tx_crd`` for each beat it
  receives after a random latency, with initial credits given from the 8th
  ``clk`` edge after the core reset ends. Tests can withhold the credits of a
  class, hand out single credits, or set the initial count.

An AXI4-Lite master runs writes and reads on separate channels, with random
valid and ready timing, and the model predicts each response (OKAY, SLVERR or
either) and the read data. All outputs are sampled at the falling edge of
``clk``, where they have settled, and the logic on the rising edges uses only
these samples. Inputs change a quarter period after the rising edge, because
clock-gated flops in the unit sample slightly after the edge itself.

``clk`` takes its period from ``+period_ns`` (0.66667 ns by default) and
``axi_clk`` is generated beside it, rising with every other ``clk`` rising
edge. Scan inputs are held at 0.

Runs
----

Every run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL``
and raises ``$error``. The first error ends the run (``+max_errors=N`` lets a
run go on for debugging). Each run has a cycle watchdog. ``+seed=N`` draws
another stimulus, and ``+trace_axi`` and ``+trace_port=P`` print the AXI
handshakes and the beats of one port.

============================== ======= ===================================================
Plusargs                       Cycles  What it does
============================== ======= ===================================================
``+test=workload``             8,809   Full load: every ingress at line rate to a fresh
                                       random derangement of the five ports every 1,500
                                       cycles, all classes, 1 to 3 beats. Prints
                                       ``line_rate_pct`` over a 6,000-cycle window (must
                                       be at least 99.5) and the window as
                                       ``full_load_start_ns`` and ``full_load_end_ns``.
``+test=idle``                 6,733   Links trained, then only single link credits at
                                       random egresses and classes for 3,000 cycles
                                       (``idle_start_ns``, ``idle_end_ns``). Afterwards
                                       traffic that needs exactly those credits, one more
                                       message per egress and class that must wait for a
                                       new credit, exact link credits beside a held pool
                                       at every egress and class, and 130 credits at one
                                       egress of which only 127 may count.
``+test=partial``              6,747   ``l0`` to ``fab`` and ``fab`` to ``l0`` at line rate,
                                       the rest idle (``partial_start_ns``,
                                       ``partial_end_ns``); both must carry at least 99.5%.
``+test=mbist``                6,865   BIST start during traffic and with beats held in a
                                       pool (SLVERR), then BIST with all ports disabled and
                                       empty; enable writes, table accesses and a second
                                       start during BIST get SLVERR, and beats arriving
                                       then are dropped. BIST runs again after a core
                                       reset released on the other ``clk`` edge of the
                                       ``axi_clk`` period. Tables are rewritten and
                                       traffic runs again.
``+test=mbist_fault``          6,131   The same BIST with one stuck bit from the SRAM
  ``+sram_stuck=...``                  model's plusargs; BIST_FAIL must name exactly the
                                       macros the suffix matches, in both BIST runs.
``+test=resets``               18,321  Core reset, AXI reset and both (in either order),
                                       each at its minimum length, asserted at every
                                       ``clk`` cycle of an AXI transfer (table write,
                                       table read, ID read, enable write), with random
                                       traffic running and random link credits driven
                                       where the unit must not count them. The AXI reset
                                       alone is also swept over a partition write that
                                       gets SLVERR. An access in the first cycle after
                                       the resets end. A read raised at the first
                                       ``axi_clk`` edge after an AXI reset alone, with
                                       ``test_mode`` at 0 and at 1. The AXI reset
                                       dropped with a ready high (write, read) and with
                                       a write and a read response waiting. Then link
                                       credits counted from the 8th edge.
``+test=config``               18,427  Partition windows on every port in two class
                                       orders (random sizes, windows written touching a
                                       neighbour, one beat into it, past the end of the
                                       buffer and below 3 beats) with traffic through
                                       them, then a core reset.
                                       Address map, strobes, reserved bits, write and read
                                       together, bad partitions (size below 3, overlap,
                                       end beyond 64, enabled, not empty, below the
                                       credits outstanding), a shrink after credits were
                                       spent on a disabled port, enables changed during
                                       traffic, an enable of every port while a beat
                                       arrives at the write edge, re-enable of a port
                                       that holds beats (with credits of another class
                                       to return),
                                       table access under line-rate one-beat lookups,
                                       table reads on every port under lookups in most
                                       cycles, and table writes on every port whose wait
                                       ends near the end of a burst of lookups.
``+test=errors``               6,237   Class 3, each kind of invalid route, gap, early and
                                       missing ``eop``, ``sop`` inside a message, class
                                       change, length 0, a beat outside a message and beats
                                       without credits, each followed by ERR_STATUS and
                                       DROP_COUNT checks and clears. In the second round an
                                       invalid route and a ``sop`` inside a message are
                                       followed at once by a good message of the same
                                       class.
``+test=partition_end``        1,347   Partition writes whose base plus size is 128 to
                                       190 on four ports, each on a window that no
                                       other window overlaps, must get SLVERR and leave
                                       the register as read before. Windows ending at 64
                                       are then accepted, and an enable returns exactly
                                       each window's size in credits.
``+test=starve``               31,815  One egress without link credits of one class while
                                       the others flow through it; a 3-beat message behind
                                       a stream of one-beat messages at an egress whose
                                       pool is partly held; at every egress and class, a
                                       3-beat message against one-beat streams of its class
                                       from all other ingress ports while that class gets a
                                       link credit every 16 cycles (from two sources each);
                                       and at every egress and class, that class trickled
                                       while the other two carry traffic.
``+test=single``               26,929  One-beat messages of one class at line rate between
                                       three pairs of ports (one of them a port to itself),
                                       each at least 99.5%. A backlog of one-beat messages
                                       that leaves at line rate once link credits return,
                                       the class turns of every ingress, and beats of all
                                       zeros, all ones and alternate bits held in the pool
                                       of every egress beside a one-beat stream.
``+test=random``               7,881   Every ingress to every egress one message at a time
                                       (pin to pin), then independent random destinations
                                       with uneven link latencies and register traffic.
============================== ======= ===================================================

Cycle counts are from Verilator, where the twelve runs take about 6 s
together. The power runs are ``workload``, ``idle`` and
``partial``. Their windows hold steady-state activity only, and the checks
added after the ``idle`` window do not change it.

Directed checks
~~~~~~~~~~~~~~~

Besides the checkers below, some runs check a rule of their own:

============================= ==================================================================
Run and check                 Rule
============================= ==================================================================
``idle``: exact link credits  Four one-beat messages of a class without link credits hold an
                              egress pool down to three free entries. A message of another class
                              of 1 to 3 beats, given exactly the link credits for its length,
                              is delivered within 40 cycles.
``single``: backlog           About 25 one-beat messages held at ``l1`` for ``l3`` leave within
                              their count plus 16 cycles of the first returned link credit.
``single``: class turns       An ingress grants class 1, then holds one-beat messages of classes
                              2 and 0 for an egress without link credits. When both classes get
                              link credits in the same cycle, its first four credit returns are
                              classes 2, 0, 2, 0.
``single``: pool entries      At every egress a 3-beat and a 1-beat message wait in the pool
                              without link credits while a one-beat stream of another class runs.
                              Given 4 link credits, they are delivered within 16 cycles although
                              the stream goes on. This is repeated with the credits at each of the
                              five offsets from a gap in the stream, so that at one of them a
                              stream beat waits in pool entry 4.
``resets``: AXI release       A read raised at the first ``axi_clk`` edge after an AXI reset alone
                              is taken at a later edge without ``test_mode`` than with it.
``starve``: long message      A 3-beat message is delivered within 256 cycles of its last beat.
``starve``: trickled class    While one class gets a link credit every 16 cycles at an egress,
                              the other two carry at least 50% of its line rate.
``config``: partitions        Each refused partition write leaves base and size as they were
                              (read back), and each accepted one takes effect.
============================= ==================================================================

Checkers
--------

These run in every run, on every cycle:

=================================== ==========================================================
Checker                             Rule
=================================== ==========================================================
Scoreboard                          Each tx message matches, in data, class and length, the
                                    oldest expected message of its ingress and class for that
                                    egress. No message is lost or duplicated, and nothing
                                    that should be dropped comes out.
Per-class order                     A message overtaking an older one of the same ingress,
                                    class and egress fails.
Tx framing                          ``sop`` first, ``valid`` held to ``eop``, ``eop`` on the
                                    beat the length field gives, one class per message.
Link credits                        No tx beat without a link credit (credits above 127 are
                                    lost), and a message starts only with credits for all
                                    its beats.
Upstream credits                    Credits outstanding never exceed the partition size, and
                                    with the beats that must still be in the buffer they
                                    never exceed it either. No credit from a disabled port.
Credit latency                      From a cycle in which a class holds its whole partition
                                    upstream, credits returned cover every beat that left the
                                    buffer 3 cycles earlier (a beat seen on tx in cycle t left
                                    by t - 2). After an enable, the first credit of each class
                                    with free slots comes within 4 cycles of ``bvalid``.
Enable latency                      A PORT_ENABLE write is made at the second ``clk`` edge
                                    after the ``axi_clk`` edge that accepts it. On a port
                                    that was disabled and receives no message, the first
                                    credit of each class with free slots is set exactly 3
                                    edges after the write edge if its buffer was empty at
                                    the accept, or exactly 2 with a beat on rx in the three
                                    cycles up to the write edge. It is set exactly 2 edges
                                    after it on a port that surely holds beats in its buffer
                                    (more beats still to leave for one egress than the pool,
                                    the pipeline and two more can take). Other ports are
                                    left to the bound above.
Pin to pin                          A message found uncontended (see below) is on tx within 8
                                    cycles of its header on rx.
Resets                              ``P_rx_crd`` and ``P_tx_valid`` low from the first edge
                                    of a core reset; AXI ready and valid low at every edge
                                    of an AXI reset, the first included, with ``axi_rst_n``
                                    sampled with them; no transfer accepted while the core
                                    reset is seen; a transfer accepted within 8 ``axi_clk``
                                    cycles of the reset ending, and none at the first three
                                    ``axi_clk`` edges after the AXI reset ends (the first
                                    one with ``test_mode``).
AXI protocol                        No response without an accepted request, and a response
                                    held unchanged until it is taken.
Known outputs                       After reset, ``P_rx_crd``, ``P_tx_valid``, the AXI ready
                                    and valid outputs and the response codes are never
                                    unknown, and a tx beat has no unknown bit (four-state
                                    simulators only).
=================================== ==========================================================

After traffic drains, every enabled port must hold all its credits upstream
again, and ERR_STATUS, DROP_COUNT and PORT_STATUS of every port are read and
compared with the model.

A message counts as uncontended when, at its header, its ingress has nothing
pending, its egress has nothing pending and has been idle for 8 cycles, and
the egress holds link credits for it, and when no other header for that
egress arrives within 8 cycles either side and no other header arrives on its
ingress within the next 8 cycles. Under full load few messages qualify, so
``random`` sends 75 messages one at a time to cover every pair of ports.

Interpretations
---------------

Where the interface leaves a point open we check the reading below. Each is
written as the sentence we propose for Cantan-PFU interface.

* A beat is counted against the credits of the class on its own class pins,
  also when that class differs from its message's.
* An address with bits [1:0] other than 00 is not listed and gets SLVERR.
* A write to a read-only register has no effect. Its response is not
  checked.
* Read data that comes with SLVERR has no meaning and may be unknown.
* After reset, valid, ready and credit outputs are never unknown, and the
  other outputs are known whenever their valid is high.
* Drops and errors reach DROP_COUNT and ERR_STATUS within 16 cycles of the
  end of the message, and a PORT_ENABLE write takes effect within 8 cycles of
  its ``bvalid``. Registers read inside these windows may show either value.
* The empty flags of PORT_STATUS are checked only where the bench can know
  them: an ingress is empty 16 cycles after its last rx beat once all its
  messages are out, and an egress is empty when nothing is pending for it.
* Drops on a disabled port set no ERR_STATUS bit.
* A table access finds a free cycle if, in every 8 cycles of its wait, the
  port's rx carries at least two cycles without a header. With a header in
  every cycle it must end with SLVERR, and never before 32 cycles.
* A write abandoned by an AXI reset leaves either the old or the new value,
  which the bench reads back.
* Round robin among the classes of an ingress goes on from the class granted
  last, also across cycles without a grant.
* The AXI reset is released through a synchronizer of at least two stages,
  so ready rises at the third ``axi_clk`` edge after ``axi_rst_n`` rises at the
  earliest and no transfer is accepted before the fourth. ``test_mode``
  bypasses the synchronizer, so ready may rise at the first edge.
* A message in an egress pool whose class has its link credits leaves within
  16 cycles, also while another class streams through that egress.
* A class that gets a link credit every 16 cycles at an egress leaves the
  other two classes at least half of that egress's line rate.
* BIST takes at least a few hundred cycles, so accesses made just after an
  accepted start fall inside it.
* A long message is granted within 256 cycles of its last beat in the cases
  of ``starve``, where the interface says only that it is not held off for
  ever.

Status
------

With the RTL as it stands, all twelve runs pass in Verilator and in the team's
simulator. In the team's simulator ``partition_end`` fails on the design with
the window end formed in 7 bits, where all nine writes of 128 or more were
accepted. The runs that gained checks for mutants (``idle``, ``mbist``,
``resets``, ``config``, ``errors``, ``starve`` and ``single``) also pass with
seeds 2 to 5. After the pool-entry and AXI-release checks were added, all
eleven runs passed again in both simulators, ``single`` and ``resets`` with
seeds 1 to 5 in Verilator, and the four caught mutants of the patched copy
also fail in the team's simulator. After the enable latency checker and the
enables with a beat at the write edge were added, all eleven runs passed
again in both simulators, ``config``, ``resets`` and ``mbist`` also with seeds
2 to 5 in Verilator, and ``+m100`` fails ``config`` in both at the same edge.
The eleven runs make 799 enable latency checks in Verilator, 6 of them on an
ingress with work (in ``config``, a beat at the write edge on each port and
one re-enable of ``l1`` with beats in its buffer).

Each main checker was seen to fail on a bad input: a port-level wrapper around
the RTL (outside the repository) delayed ``l1_rx_crd`` by 3 cycles (credit
latency), added one ``fab_tx_crd`` pulse (link credits), delayed ``l2_tx`` by 2
cycles (pin to pin), flipped one data bit (scoreboard), dropped ``valid``
inside a message (framing), added one ``l0_rx_crd`` pulse (upstream credits),
made ``l0_rx_crd`` unknown (known outputs) and swapped two one-beat messages on
``l3_tx`` (order).

Coverage
--------

The sign-off coverage check merges all runs and counts the lines and branches
of the RTL, each module once. The bar is 90% of each. It runs in ``make ci``
as well as in the whole sign-off, so a change that drops coverage below the
bar fails CI.

=========== ============= ======== ====================================================
Item        Covered       Figure   Not reached
=========== ============= ======== ====================================================
Lines       1,025 of 1030 99.5%    pfu_allocator.sv 286 to 288, pfu_csr.sv 263 and 264
Branches    427 of 429    99.5%    pfu_allocator.sv 286, pfu_csr.sv 263
=========== ============= ======== ====================================================

What is not reached cannot be reached from the pins:

* The queue refill in ``pfu_allocator`` taken when a request is granted, its
  second queue entry is full and the ingress offers a new message in the same
  cycle. The ingress learns of a grant one cycle late, so it offers a message
  only when its count of queued messages leaves room, and in a cycle with a
  grant and a full queue that count is still two.
* The ``default`` arm of the control state machine in ``pfu_csr``, which only
  an unused state code reaches.

The runs reach every other line and branch, so no run was added for coverage.
The stimulus added to existing runs is in ``errors`` (a good message right
after a dropped one of its class, which reuses the dropped message's slots),
``resets`` (a partition write cut off by the AXI reset, and an AXI reset
with ``test_mode`` at 1, which reaches the bypass arm of the reset
synchronizers) and ``single`` (a backlog of one-beat messages).

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a run fails or hangs. The bars are
26 of 30 and 14 of 20.

=========== ============ ============ ============
Draw        Caught       Before the   Bar
                         last checks
=========== ============ ============ ============
All         29 of 30     29 of 30     26 of 30
Control     20 of 20     19 of 20     14 of 20
=========== ============ ============ ============

The one that survives is 11, which our own proof shows equal (see Mutant
proofs) while the sign-off proof does not finish on the whole design.
Survivor 100 made an idle ingress answer an enable or a table request one
cycle sooner. Cantan-PFU interface now gives that latency exactly (Enable and
disable), and the enable latency checker catches it in every run.

Survivors of earlier draws got a check from the interface where one exists:

=============================================== =====================================================
Survivor                                        Check added
=============================================== =====================================================
BIST element register toggling while idle       ``mbist``: BIST again after a core reset released on
(``pfu_mbist``)                                 the other ``clk`` edge of the ``axi_clk`` period
Partition writes on ports that no run had       ``config``: partition windows on every port in two
partitioned (accept stuck, refused window       class orders, with refused writes that would move
taken, base written to the wrong class,         base and size
overlap test off by one)
Class round robin of an ingress (pointer not    ``single``: class turns of every ingress after a
kept, or kept for the wrong input)              class 1 grant
Allocator link credit count one low, or not     ``idle``: exact link credits beside a held pool;
lowered by a 2-beat grant                       ``starve``: every class trickled at every egress
Class reservation not blocking other messages   ``starve``: long message against streams of its
of its class                                    class from every other ingress, at every egress
                                                and class
Table access re-issued after its SLVERR         ``config``: table writes whose wait ends near the
(``table_busy_q`` never set)                    end of a lookup burst, on every port, with known
                                                entries read back
=============================================== =====================================================

The draw before the last checks left six survivors. Five now fail a run and
one is proved equal (pool entries are numbered from 0):

=============================================== =====================================================
Survivor (draw number)                          Outcome
=============================================== =====================================================
Pool data bit 90 stuck at 1 when ``fab`` sends  Caught by ``single``, pool entries: a header of zeros
from pool entry 4 (3, ``pfu_egress``)           waits in entry 4.
Pool entry 4 never chosen at ``l2`` (109,       Caught by ``single``, pool entries: the stream beat
``pfu_egress``)                                 that should wait in entry 4 is lost.
Egress class pointer at ``fab`` updated only    Caught by ``single``, pool entries: the stream's lower
inside a message (101, ``pfu_egress``)          class always wins, and the parked class is not
                                                delivered within 16 cycles.
AXI reset synchronizer bypass inverted          Caught by ``resets``: without ``test_mode`` a transfer
(108, ``pfu_reset_sync``)                       is taken at the third ``axi_clk`` edge after the AXI
                                                reset, and with it the read is taken later than
                                                without it.
Core hold-off chain not cleared by the          Proved equal for every ``rst_n`` pulse of at least
synchronizer output (11, ``pfu``)               6 ``clk`` edges (below). The chain fills with zeros
                                                from the reset pipeline, and a legal core reset
                                                lasts 16.
Ingress slice-gate enable stuck on at ``l1``    Caught by the enable latency checker in every run.
(100, ``pfu_port``)                             With the gate always open, an idle ingress takes a
                                                ``PORT_ENABLE`` change one ``clk`` edge earlier, so
                                                the first credit of ``l1`` is set 2 edges after the
                                                write edge instead of 3 (in ``config`` by edge
                                                7,217 instead of 7,218). A table access on an idle
                                                ``l1`` is likewise made one edge early, which the
                                                checker does not time. The sign-off mutant check
                                                catches it too.
=============================================== =====================================================

tests/cases/mutant_survivors.patch adds the six mutants to a copy of rtl/
behind plusargs named after their draw numbers (``+m3``, ``+m11``,
``+m100``, ``+m101``, ``+m108``, ``+m109``). On that copy, outside the
repository, ``single`` and ``resets`` pass without a plusarg, ``single`` fails
with ``+m3``, ``+m101`` and ``+m109``, and ``resets`` fails with ``+m108``.
``+m11`` passes ``single``, ``resets`` and ``config``. ``+m100`` fails every
run at the first enable of ``l1``. The failing runs stop at these errors:

=========== ==========================================================================================
Plusarg     First error
=========== ==========================================================================================
``+m3``     fab_tx: message tag 10190 beat 0 data 000027ce...0400...10008, sent 000027ce...0000...10008
``+m100``   l1 class 0: first credit after the enable set by edge 7217, expected edge 7218 (``config``)
``+m101``   class 2 leaving the fab pool beside a class 0 stream: tag 10171 not delivered in 16 cycles
``+m108``   transfer accepted at axi_clk edge 3 after the AXI reset ends, before its synchronizer releases
``+m109``   order: tag 7970 overtook tag 7969 (fab to l2 class 0)
=========== ==========================================================================================

The ``+m109`` line is from a run with ``+verilator+noassert``, as the sign-off
mutants run without the RTL's assertions. With them on, the pool assertion
of ``pfu_egress`` fails first.

The AXI hold-off added after design review row 30 gets the same treatment.
Five mutants of ``pfu_axi_slave``, each taking the synchronizer's output off
one of the five ready and valid outputs, were run on a copy of rtl/ outside
the repository (run axi-bench). Each fails ``resets`` in the simulator,
between 3 (``arready``) and 6 edges of the AXI resets, and each passed the
monitor that began at the second edge of an AXI reset. The ``bvalid`` mutant
also fails in Verilator, which the sign-off mutants use. The other four were
not run there.

Mutant proofs
~~~~~~~~~~~~~

tb/formal/mutant_proof.sh edits a copy of rtl/pfu.sv with a sed script, cuts
every submodule of both copies and proves with SBY (``abc pdr``) that the two
drive every output and every input of the cut submodules alike. Inputs and the
outputs of the cut submodules are free and shared. The rules are in
tb/formal/reset_proof.sv: both resets low at the start, ``test_mode`` held,
``clk`` toggling every step, and every ``rst_n`` pulse at least
``RESET_EDGES`` rising ``clk`` edges long (16 unless set). Outputs are
compared from the end of the first reset on.

================================================== =========== ===========================
Edit                                               Rule        Result
================================================== =========== ===========================
tb/formal/release_q.sed (survivor 11)              16 edges    PASS, about 10 s
tb/formal/release_q.sed                            6 edges     PASS
tb/formal/release_q.sed                            5 edges     FAIL, so the mutant shows
                                                               only under a short reset
tests/cases/release_q_early.sed (``run`` one edge  16 edges    FAIL, the bad input
early)
================================================== =========== ===========================

Four-state reset check
----------------------

A separate testbench, ``pfu_xcheck_tb`` (tb/pfu_xcheck_tb.sv, file list
tb/pfu_xcheck_tb.f), checks in the four-state simulator that no control output
is unknown once reset has acted. Every register and memory starts unknown.
Both resets fall at time zero and are held for their minimum lengths. The
inputs that a low valid leaves open (``P_rx_sop``, ``P_rx_eop``,
``P_rx_class``, ``P_rx_data``, the AXI addresses, write data and strobes, and
``scan_in``) are driven unknown throughout. After release the testbench reads
ID, enables every port and reads PORT_STATUS, so that the credit counters are
seen in use.

Outputs are sampled at every falling edge of ``clk``:

=================================================== ============================================
Output                                              Must be known
=================================================== ============================================
``P_rx_crd``, ``P_tx_valid``                        from the first ``clk`` edge of the core reset
``s_axi_awready``, ``wready``, ``arready``,         from the first ``axi_clk`` edge of the AXI
``bvalid``, ``rvalid``                              reset
``P_tx_sop``, ``eop``, ``class``, ``data``          while ``P_tx_valid`` is high
``s_axi_bresp``                                     while ``s_axi_bvalid`` is high
``s_axi_rresp``                                     while ``s_axi_rvalid`` is high
``s_axi_rdata``                                     while ``rvalid`` is high with OKAY
``scan_out``                                        not checked (driven by the chains after scan
                                                    insertion)
=================================================== ============================================

The check also fails if the ID read, the enable write or the PORT_STATUS read
goes wrong, if no credit comes back after the enable, or if the run does not
reach its verdict.

============================ ======================================================================
Target                       What it runs
============================ ======================================================================
``make xcheck``              the RTL; output in build/verif/xcheck/rtl
``make xcheck-gates``        the synthesized netlist with the cell models that synthesis writes
``make xcheck-bad``          a copy of the RTL made under build/verif/xcheck/bad and changed by
                             tests/cases/xcheck_lost_reset.sed, which removes the reset of the
                             ingress free-slot counters; passes only if the check fails on an
                             unknown output
============================ ======================================================================

scripts/xcheck/xcheck.sh runs the simulator through the ``sim-NAME`` and
``gatesim-NAME`` targets of the tool include and judges the log: a run without
its verdict line is a failure, and the bad input counts as caught only when the
simulator ran and named an unknown output. The targets live in
scripts/xcheck/xcheck.mk.

On the RTL and on the synthesized netlist the check passes::

  XCHECK checked 145 clk cycles after reset, 0 unknown samples, 110 credit cycles
  XCHECK PASS

On the spoiled copy the credit outputs turn unknown as soon as the enable
lets the free-slot counters reach them::

  XCHECK ERROR cycle 52: l0_rx_crd is unknown (3 bits, value X)
  ...
  XCHECK ERROR cycle 52: fab_rx_crd is unknown (3 bits, value X)
  XCHECK ERROR cycle 146: no credit returned after the enable
  XCHECK FAIL (6 errors)
  xcheck: bad input caught as expected (5 unknown outputs)

Not covered
-----------

* DROP_COUNT saturation at 0xFFFF, which needs 65,535 dropped beats.
* Link credits returned by a controller that sends more than 127 at once
  beyond the one case in ``idle``.
* Table writes that change a route in use by traffic. The bench writes only
  entries that its traffic does not use while traffic runs.
* Scan and the ``shift`` mode, which are checked by the scan simulation.
* Error cases that combine two faults in one message, whose bits the
  interface does not order.
* Clock periods other than the one given by ``+period_ns``.
* Egress pool entries 5 and 6. A beat is written into the lowest free entry,
  and at most four entries are full when one is written: beats without link
  credits are limited to four by the grant rule, and a beat with its credits
  leaves as the next one arrives. Entry 4 is written when a beat arrives in
  the cycle in which four held beats start to leave, which ``single``
  brings about. Entries 5 and 6 can fill only after a link controller fault:
  a credit above 127 that comes while beats are in flight is counted by the
  allocator and dropped by the egress, so the allocator grants beats that
  must wait.

Running
-------

tb/pfu_tb.f lists the sources in compile order from the project root (model,
SRAM and clock-gate models, RTL, bench). The sign-off command builds the bench
with Verilator; by hand::

  verilator --binary --timing -j 4 -Wno-fatal --top-module pfu_tb \
      -Mdir build/tb/vl -f tb/pfu_tb.f
  build/tb/vl/Vpfu_tb +test=workload +period_ns=0.66667

tools/README.rst gives the command for the team's simulator, which takes the
same file list.
