# Cantan-PFU

Cantan-PFU is the CCIX port-to-port forwarding unit of a coherent accelerator
die. It forwards messages between four links (`l0` to `l3`) and the coherent
fabric stop (`fab`), each port with a routing table, class-separated ingress
buffers in four two-port SRAMs and an egress pool, joined by a separable
allocator and a 5x5 crossbar. An AXI4-Lite port programs tables and partitions
and runs memory BIST over all 25 macros. It is one flat ASAP7 block of
258.4 x 103.1 um at 1.5 GHz (SS, 0.63 V, 100 C).

![Floorplan](doc/images/pfu_floorplan.png)

The floorplan of layout route-6: standard cells coloured by port slice (`l0`
to `fab` west to east, under their pins on the north edge), allocator,
crossbar and control, the macro row with the 25 SRAMs, and the AXI4-Lite,
clock, reset and test pins at the south middle. It is written by
`flow/floorplan_picture.tcl` from the final DEF; cells that synthesis left
unnamed take the part of their neighbours. The routed picture is in
doc/layout.rst.

The design is **not signed off**: only SIGNOFF PASS of the installed `signoff`
command is. The last whole run (signoff-5, `make signoff` on a clean checkout
of 92764be) gave SIGNOFF OPEN, with every check passing but the two sign-off
IR drop rows, which are listed as a fault of the command. The partial-load power
ratio, the global route overflow and the AXI reset hold-off stay open, and
signoff/pending lists every open row with its figure.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate in `workload` | at least 99.5% | 99.98% | signoff-5, 92764be |
| Pin to pin, uncontended | at most 8 cycles | 7 / 7 / 8 cycles for 1 / 2 / 3 beats | bench, 94d1e8c |
| Cells | about 57,000 planned (corrected at trial synthesis, runs synth-p7 and synth-p3), at most 114,000 | 56,499 synthesized at `POOL_ENTRIES` 7 (56,290 without buffers and ties) | signoff-5, 92764be |
| Outline | at most 26,700 um2 | 26,650 um2 (258.39 x 103.14 um) | signoff-5, 92764be |
| Coverage, lines and branches | at least 90% | 99.5% and 99.5% | signoff-5, 92764be |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; 29 of 30 and 20 of 20 with the exact enable latency check | signoff-5, 92764be; mutants-6 |
| Setup and hold, routed, flow's extraction | not negative | +14.6 ps and +6.1 ps | route-6, 92764be |
| Setup and hold, sign-off, all modes and corners | not negative | +22.0 ps (slow) and +8.0 ps (fast) | signoff-5, 92764be |
| DRC, LVS, routing, electrical, crossings, gate-level runs (memory BIST included), RTL check, equivalence | clean | pass | signoff-5, 92764be |
| Constraint audit (sdc, clocks, constrained, exceptions) | clean | pass | signoff-5, 92764be |
| Global route overflow | none | 8 tracks (open; detailed routing clean) | route-6, 92764be |
| Scan chains | 16, balanced | 1,103 to 1,104 flops, one lockup latch, all 16 shift | scan-final on route-6, 92764be |
| SLVT share | at most 28% | 24.6% (routed) | power-5, route-6 |
| Flops behind clock gates | at least 95% | 97.2% (routed) | power-5, route-6 |
| Idle power ratio | at most 15% | 6.3% | power-5, route-6 |
| Partial-load power ratio | at most 35% | 46.5% (open; 45.4% at best in three attempts) | power-5, route-6 |
| Static IR drop at 1.25 times full load, SRAMs at the requirements' estimate | at most 3% | 2.31% VDD, 2.03% VSS | power-5, route-6 |
| Static IR drop, sign-off's load (SRAM Liberty power) | at most 2.4% | 4.64% VDD, 4.27% VSS (open, a fault of the command) | signoff-5, 92764be |

Memory BIST on the final netlist: sign-off's gate-level check ran the bench's
`mbist` run (March C- over all 25 macros) and `mbist_fault` run (one bit of an
`l2` buffer macro stuck, which BIST must find) on the routed netlist of
route-6, from three random starts and from all ones, and both passed (run
signoff-5), as did every other run there and on the synthesized netlist.

Power of the three bench runs on route-6 (standard cells at the typical
corner, run power-5): `workload` 74.40 mW, `idle` 4.70 mW, `partial`
34.62 mW. doc/power.rst gives the breakdown by unit and the IR map at 1.25
times full load for both rails. runs/ holds the run table and a record of each
run that decided something.

## RTL freeze

The RTL is frozen at commit 0280507. From there an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit. No
RTL change has been made since. The three partial-load attempts changed the
RTL on their own layouts only and are kept as patches in runs/.

## What is open

- The AXI readies are not held off by the reset synchronizer's output, so a
  write or read whose ready is high when `axi_rst_n` falls is taken at the
  next `axi_clk` edge and lost (`make axi-reset-holdoff`, 6 of 6 cases; design
  review, row 30). The fix is an RTL change that needs a new layout and a
  whole sign-off run.
- Sign-off's drop check takes each SRAM's power from its Liberty view (187 of
  the 262 mW it counts at full load) and cannot take the requirements'
  estimate as a macro's whole power, so it reads 4.64% and 4.27% against 2.4%.
  The own IR map stands in and passes at the requirements' load (2.31% and
  2.03% against 3%). At sign-off's load the map reads 4.21% and 3.88% on the
  same layout (doc/power.rst, Static IR drop).
- The partial-load ratio is 46.5% against 35%. Two of five ports at line rate
  already move 40% of the beats, and three attempts at the largest shares of
  the rest moved it by at most 0.3 points (runs/partial_load_attempts.rst).
- Global route leaves 8 tracks of overflow in the channels of `l1` and `l2`,
  where detailed routing is clean (doc/layout.rst, Placement and global route).
- The review of the grid change found four minor faults that are not fixed in
  route-6 (design review, row 27), and the bench found that egress pool
  entries 5 and 6 never fill in normal operation (row 29).
- Mutant 11 (the core reset synchronizer's output stuck at 1 on `release_q`)
  survives in sign-off, which could not decide it in its time; an SBY proof
  shows it changes no output for any reset of the specified length
  (doc/verification.rst).
- No release has been cut. Hand-off views are built and checked from the
  final layout (`make views`, `make views-check`; doc/integration.rst), but
  release 1.0 waits for the AXI reset fix and a new whole sign-off run.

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
| `make route`, `make gds`, `make views`, `make views-check` | the routed layout, the GDS, the hand-off views (database and DEF, GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order) and their checks |
| `make power-ratios`, `make ir-map`, `make power-breakdown`, `make gating-share` | the own power, IR and gating checks on the final layout |
| `make axi-reset-holdoff` | the AXI reset hold-off check (open) |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and
registers), doc/integration.rst (for the chip team, with the hand-off views),
doc/design_review.rst, doc/verification.rst, doc/model_check.rst,
doc/layout.rst, doc/power.rst. tools/README.rst names the synthesis,
simulation, place-and-route and equivalence tools and the step each runs.
