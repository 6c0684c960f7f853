# Cantan-PFU

Cantan-PFU is the CCIX port-to-port forwarding unit of a coherent accelerator
die. It forwards messages between four links (`l0` to `l3`) and the coherent
fabric stop (`fab`), each port with a routing table, class-separated ingress
buffers in four two-port SRAMs and an egress pool, joined by a separable
allocator and a 5x5 crossbar. An AXI4-Lite port programs tables and partitions
and runs memory BIST over all 25 macros. It is one flat ASAP7 block at
1.5 GHz (SS, 0.63 V, 100 C).

![Routed layout](doc/images/pfu_routed.png)

The design is **not signed off**. It is routed to GDS with setup and hold met
in every mode and corner, and the last whole sign-off run (signoff-3, `make
signoff` on a clean checkout) passed every check but static IR drop. Static IR
drop and the partial-load power ratio miss their limits, and signoff/pending
lists them with their figures.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate in `workload` | at least 99.5% | 99.98% | bench, 94d1e8c |
| Pin to pin, uncontended | at most 8 cycles | 7 / 7 / 8 cycles for 1 / 2 / 3 beats | bench, 94d1e8c |
| Cells | about 57,000 planned (corrected at trial synthesis, runs synth-p7 and synth-p3), at most 114,000 | 56,499 at `POOL_ENTRIES` 7 | signoff-3, 547698d |
| Coverage, lines and branches | at least 90% | 99.5% and 99.3% | coverage run, 94d1e8c |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | mutant run, 94d1e8c |
| Setup slack, routed, flow's extraction | not negative | +13.3 ps | route-4, 51cc66f |
| Hold slack, routed, fast corner | not negative | +8.4 ps | route-4, 51cc66f |
| Setup and hold, sign-off, all modes and corners | not negative | +17.2 ps (slow) and +8.5 ps (fast) | signoff-3, 547698d |
| DRC, LVS, routing, electrical, crossings, gate-level runs, RTL check | clean | pass | signoff-3, 547698d |
| Constraint audit (sdc, clocks, constrained, exceptions) | clean | pass | signoff-3, 547698d |
| Global route overflow | none | 10 tracks (detailed routing clean) | route-4, 51cc66f |
| Scan chains | 16, balanced | 1,103 to 1,104 flops, one lockup latch, all shift | route-4, 7155ee5 |
| SLVT share | at most 28% | 22.6% (routed) | power-3, route-4 layout |
| Flops behind clock gates | at least 95% | 97.2% (routed) | power-3, route-4 layout |
| Idle power ratio | at most 15% | 6.2% | power-3, route-4 layout |
| Partial-load power ratio | at most 35% | 45.7% (open) | power-3, route-4 layout |
| Static IR drop, SRAMs at the requirements' estimate | at most 3% at 1.25 times full load | 3.27% VDD (open), 2.26% VSS | power-3, route-4 layout |
| Static IR drop, sign-off's load | at most 2.4% at full load | 5.77% VDD, 8.07% VSS (open) | signoff-3, 547698d |

runs/ holds the run table and the run records, one for each whole sign-off
run and one for the power grid rework.

## RTL freeze

The RTL is frozen at commit 0280507. The bench, coverage, mutants, gate-level
runs on the synthesized and routed netlists, the RTL-to-netlist check and
equivalence all pass on it (run signoff-3). From here on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit.

## What is open

- Static IR drop at the requirements' SRAM power is 3.27% on VDD against 3%
  (VSS 2.26%). The worst pins are the row ends in the channel between the `l1`
  and `l2` buffer SRAMs, 4.5 um from the nearest VDD strap on M5
  (doc/power.rst, Static IR drop).
- Sign-off's own drop check reads 5.77% and 8.07% against 2.4%, because it
  adds the 1.1 mW SRAM estimate to each register file's Liberty power (about
  7.2 mW), 187 mW for the SRAMs where the requirements count 24 mW. The
  locked `macro_mw` limit therefore misstates the requirements' load.
- The partial-load ratio is 45.7% against 35%. Two of five ports at line rate
  already move 40% of the beats (review finding 7 expected a floor near 40%).
- Six mutants survive with no test that kills them yet (2 of 30 and 4 of 20,
  both within their bars), listed in the record of the third whole sign-off
  run in runs/.

## Building

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, simulation, place-and-route and equivalence tools named in
tools/README.rst, Verilator, OpenROAD and, for `make model`, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and the four-state check through sign-off, synthesis and its proof, the layout to the final DEF with a slack gate, the check of the sign-off configuration's feed points against the grid, the routed netlist's proof, the floorplan and scan checks, the scan shift simulation, and the early check on the placed DEF |
| `make bench` | sign-off's lock, design and bench checks |
| `make synth`, `make equivalence` | synthesis and its proof against the RTL |
| `make flow-groute` | layout through global route |
| `make flow-check` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make early`, `make early-synth` | sign-off's early check on the placed DEF, or on the synthesized netlist |
| `make model` | the Murphi models (outside CI) |
| `make route`, `make gds`, `make views` | the routed layout, the GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC) |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and
registers), doc/design_review.rst, doc/verification.rst, doc/model_check.rst,
doc/layout.rst.
