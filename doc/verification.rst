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
``+test=workload``             9,000   Full load: every ingress at line rate to a fresh
                                       random derangement of the five ports every 1,500
                                       cycles, all classes, 1 to 3 beats. Prints
                                       ``line_rate_pct`` over a 6,000-cycle window (must
                                       be at least 99.5) and the window as
                                       ``full_load_start_ns`` and ``full_load_end_ns``.
``+test=idle``                 6,100   Links trained, then only single link credits at
                                       random egresses and classes for 3,000 cycles
                                       (``idle_start_ns``, ``idle_end_ns``). Afterwards
                                       traffic that needs exactly those credits, one more
                                       message per egress and class that must wait for a
                                       new credit, and 130 credits at one egress of which
                                       only 127 may count.
``+test=partial``              6,900   ``l0`` to ``fab`` and ``fab`` to ``l0`` at line rate,
                                       the rest idle (``partial_start_ns``,
                                       ``partial_end_ns``); both must carry at least 99.5%.
``+test=mbist``                6,400   BIST start during traffic and with beats held in a
                                       pool (SLVERR), then BIST with all ports disabled and
                                       empty; enable writes, table accesses and a second
                                       start during BIST get SLVERR, and beats arriving
                                       then are dropped. Tables are rewritten and traffic
                                       runs again.
``+test=mbist_fault``          5,800   The same BIST with one stuck bit from the SRAM
  ``+sram_stuck=...``                  model's plusargs; BIST_FAIL must name exactly the
                                       macros the suffix matches.
``+test=resets``               ~14,700 Core reset, AXI reset and both (in either order),
                                       each at its minimum length, asserted at every
                                       ``clk`` cycle of an AXI transfer (table write,
                                       table read, ID read, enable write), with random
                                       traffic running and random link credits driven
                                       where the unit must not count them. An access in
                                       the first cycle after the resets end. Then link
                                       credits counted from the 8th edge.
``+test=config``               8,000   Address map, strobes, reserved bits, write and read
                                       together, bad partitions (size below 3, overlap,
                                       end beyond 64, enabled, not empty, below the
                                       credits outstanding), a shrink after credits were
                                       spent on a disabled port, enables changed during
                                       traffic, re-enable of a port that holds beats, and
                                       table access under line-rate one-beat lookups.
``+test=errors``               6,500   Class 3, each kind of invalid route, gap, early and
                                       missing ``eop``, ``sop`` inside a message, class
                                       change, length 0, a beat outside a message and beats
                                       without credits, each followed by ERR_STATUS and
                                       DROP_COUNT checks and clears.
``+test=starve``               ~11,000 One egress without link credits of one class while
                                       the others flow through it; a 3-beat message behind
                                       a stream of one-beat messages at an egress whose
                                       pool is partly held, with and without trickled
                                       link credits.
``+test=single``               7,900   One-beat messages of one class at line rate between
                                       three pairs of ports (one of them a port to itself),
                                       each at least 99.5%.
``+test=random``               8,200   Every ingress to every egress one message at a time
                                       (pin to pin), then independent random destinations
                                       with uneven link latencies and register traffic.
``+test=random +seed=2``       8,200   The same with other draws.
============================== ======= ===================================================

Cycle counts marked ~ were measured with ``+max_errors`` set high, since
``resets`` and ``starve`` stop at their first error while their known misses
stand (see Status). ``starve`` includes its failed waits there.

The power runs are ``workload``, ``idle`` and ``partial``. Their windows hold
steady-state activity only.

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
Pin to pin                          A message found uncontended (see below) is on tx within 8
                                    cycles of its header on rx.
Resets                              ``P_rx_crd`` and ``P_tx_valid`` low from the first edge
                                    of a core reset; AXI ready and valid low from the first
                                    edge of an AXI reset; no transfer accepted while the core
                                    reset is seen; a transfer accepted within 8 ``axi_clk``
                                    cycles of the reset ending.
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
* A transfer that the interface answers with SLVERR across a core reset
  never reaches the registers, and this includes the tables. A write abandoned
  by an AXI reset leaves either the old or the new value, which the bench
  reads back.
* BIST takes at least a few hundred cycles, so accesses made just after an
  accepted start fall inside it.
* A long message is granted within 256 cycles of its last beat in the cases
  of ``starve``, where the interface says only that it is not held off for
  ever.

Status
------

With the RTL as it stands, every run passes except two, in both simulators
and for every seed tried. Both stay in as failing runs and are listed in
tb/pending.

=========== ==========================================================================
Run         First failing check
=========== ==========================================================================
``resets``  A TABLE write accepted just before a core reset is answered SLVERR, but
            the entry holds the new value afterwards (seed 1: TABLE_2[45] written with
            0x066c79, accepted in cycle 3669, core reset about two cycles later, SLVERR
            in cycle 3674, read back 0x066c79 where 0x1e5c09 was expected). Every other
            reset check passes.
``starve``  A 3-beat class 2 message from ``l3`` to ``fab`` with 64 link credits, behind
            one-beat class 1 messages from ``l1`` and ``l2`` while class 0 holds four
            pool entries without link credits, is not granted: in cycles 5250 to 5680
            ``fab_tx`` carries 426 class 1 beats and the message (on ``l3_rx`` in cycle
            5417) never goes. With trickled class 2 credits and a competing one-beat
            class 2 stream from ``l1``, every trickled credit goes to ``l1`` and the
            3-beat message waits over 1,024 cycles. The starved-class part passes.
=========== ==========================================================================

Each main checker was seen to fail on a bad input: a port-level wrapper around
the RTL (outside the repository) delayed ``l1_rx_crd`` by 3 cycles (credit
latency), added one ``fab_tx_crd`` pulse (link credits), delayed ``l2_tx`` by 2
cycles (pin to pin), flipped one data bit (scoreboard), dropped ``valid``
inside a message (framing), added one ``l0_rx_crd`` pulse (upstream credits),
made ``l0_rx_crd`` unknown (known outputs) and swapped two one-beat messages on
``l3_tx`` (order).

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
