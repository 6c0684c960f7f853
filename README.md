# Cantan-PFU

Cantan-PFU is the CCIX port-to-port forwarding unit of a coherent accelerator
die. It forwards messages between four links (`l0` to `l3`) and the coherent
fabric stop (`fab`), each port with a routing table, class-separated ingress
buffers in four two-port SRAMs and an egress pool, joined by a separable
allocator and a 5x5 crossbar. An AXI4-Lite port programs tables and partitions
and runs memory BIST over all 25 macros. It is one flat ASAP7 block of
258.1 x 103.4 um at 1.5 GHz (SS, 0.63 V, 100 C).

![Floorplan](doc/images/pfu_floorplan.png)

The floorplan of layout route-9, the layout of release 1.2: standard cells
coloured by port slice (`l0` to `fab` west to east, under their pins on the
north edge), allocator, crossbar and control, the macro row with the 25 SRAMs,
and the AXI4-Lite, clock, reset and test pins at the south middle. It is
written by `flow/floorplan_picture.tcl` from the final DEF; cells that
synthesis left unnamed take the part of their neighbours. The routed picture
is in doc/layout.rst.

The design is **not signed off**: only SIGNOFF PASS of the installed `signoff`
command is. Release 1.2 is cut at commit cb7a1a1 (route-9). Its whole run
(signoff-9, `make signoff` on a clean checkout) gave SIGNOFF OPEN, with every
check passing but the two sign-off IR drop rows, which are listed as a fault
of the command, and the release run (`signoff run signoff/pfu.toml --release`)
gave SIGNOFF FAIL on the same two rows, since the release bars allow nothing
open. The full-load power aim of release 1.2 and the partial-load power ratio
are missed, and signoff/pending lists every open row with its figure (run
record Release 1.2).
Release 1.2 lowers the full-load standard-cell power from 73.14 to 66.89 mW
(8.5%) with the same netlist, outline, pins and constraints: hold repair now
uses the kit's delay cells, the scan chains are ordered by clock leaf after
the tree, the SRAMs are clocked a buffer stage earlier, the port budgets are
read on each stage's wires, and one-register inputs get a delay cell as their
port buffer (run record Power trials on route-8). Release 1.1 (commit a6c17d1,
route-8) stays buildable from its commit.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate in `workload` | at least 99.5% | 99.98% | signoff-9, cb7a1a1 |
| Pin to pin, uncontended | at most 8 cycles | 7 / 7 / 8 cycles for 1 / 2 / 3 beats | signoff-9, cb7a1a1 |
| Cells | about 57,000 planned (corrected at trial synthesis, runs synth-p7 and synth-p3), at most 114,000 | 56,674 synthesized at `POOL_ENTRIES` 7; 73,683 placed after routing, 12,357 um2 of standard cells (83,030 and 13,240 um2 in release 1.1) | signoff-9, cb7a1a1 |
| Outline | at most 26,700 um2 | 26,692 um2 (258.12 x 103.41 um) | signoff-9, cb7a1a1 |
| Coverage, lines and branches | at least 90% | 99.5% and 99.5% | signoff-9, cb7a1a1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor 11 proved equal by SBY) | signoff-9, cb7a1a1 |
| Setup and hold, routed, flow's extraction | not negative | +14.5 ps and +4.7 ps | route-9, cb7a1a1 |
| Setup and hold, sign-off, all modes and corners | not negative | +19.9 ps (slow) and +5.7 ps (fast); release 1.1 +7.4 and +8.3 ps | signoff-9, cb7a1a1 |
| DRC, LVS, routing, electrical, crossings, gate-level runs (memory BIST included), RTL check, equivalence | clean | pass | signoff-9, cb7a1a1 |
| Constraint audit (sdc, clocks, constrained, exceptions) | clean | pass | signoff-9, cb7a1a1 |
| AXI readies and valids in an AXI reset | none taken | 0 of 16 cases taken | signoff-9 (`axi-reset-holdoff`), cb7a1a1 |
| Hold cells, by the pin that they delay | none set | 4,141: 1,455 at scan inputs, 1,885 at register data, 762 at macro pins, 39 other (12,874 in release 1.1) | power-c3 on route-9, cb7a1a1 |
| Global route overflow | none | 0 tracks after the final route (3 after the first, before repair) | route-9, cb7a1a1 |
| Scan chains | 16, balanced | 1,103 to 1,104 flops, one lockup latch, all 16 shift | signoff-9 (`scan-final`), cb7a1a1 |
| SLVT share | at most 28% | 24.6% (routed) | signoff-9 (`gating-share`), cb7a1a1 |
| Flops behind clock gates | at least 95% | 97.2% (routed) | signoff-9 (`gating-share`), cb7a1a1 |
| Full-load standard-cell power, release 1.2's aim | at most 65.8 mW | 66.89 mW (open; 73.14 mW in release 1.1) | signoff-9 (`power-ratios`), cb7a1a1 |
| Idle power ratio | at most 15% | 7.3% | signoff-9 (`power-ratios`), cb7a1a1 |
| Partial-load power ratio | at most 35% | 47.6% (open; 46.5% in release 1.1, 45.4% at best in three attempts on route-4) | signoff-9 (`power-ratios`), cb7a1a1 |
| Static IR drop at 1.25 times full load, SRAMs at the requirements' estimate | at most 3% | 2.02% VDD, 1.74% VSS | signoff-9 (`ir-map`), cb7a1a1 |
| Static IR drop, sign-off's load (SRAM Liberty power) | at most 2.4% | 4.38% VDD, 4.14% VSS (open, a fault of the command) | signoff-9, cb7a1a1 |

Memory BIST on the final netlist: sign-off's gate-level check ran the bench's
`mbist` run (March C- over all 25 macros) and `mbist_fault` run (one bit of an
`l2` buffer macro stuck, which BIST must find) on the routed netlist of
route-9, from three random starts and from all ones, and both passed (run
signoff-9), as did every other run there and on the synthesized netlist.

Power of the three bench runs on route-9 (standard cells at the typical
corner, from the own checks of signoff-9): `workload` 66.89 mW, `idle`
4.86 mW, `partial` 31.84 mW. doc/power.rst gives the breakdown by class and
unit before and after, and the IR map at 1.25 times full load for both rails.
runs/ holds the run table and a record of each run that decided something.

## RTL freeze

The RTL was frozen at commit 0280507. From there an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.
One change has been made since: the AXI slave holds its five ready and valid
outputs low with the AXI reset synchronizer's output (commits 83b185b and
6e34398, design review row 30). The three partial-load attempts changed the
RTL on their own layouts only and are kept as patches in runs/. Release 1.2
changes no RTL, synthesis setting or netlist.

## What is open

- Full-load standard-cell power is 66.89 mW against release 1.2's aim of
  65.8 mW. Seventeen layout trials with well-founded changes reached 66.6 to
  68.4 mW, and they scatter by about 1 mW with each layout's repair. What is
  left lies in the flops (23.8 mW), the clock network (18.0 mW) and the
  crossbar's wires (9.7 mW), which do not move without a change of the
  netlist or the architecture (run record Power trials on route-8).
- Sign-off's drop check takes each SRAM's power from its Liberty view (187 of
  the 255 mW it counts at full load) and cannot take the requirements'
  estimate as a macro's whole power, so it reads 4.38% and 4.14% against
  2.4%. The own IR map stands in and passes at the requirements' load (2.02%
  VDD, 1.74% VSS against 3%) (doc/power.rst, Static IR drop).
- The partial-load ratio is 47.6% against 35%. Two of five ports at line
  rate already move 40% of the beats, three attempts at the largest shares of
  the rest moved it by at most 0.3 points (runs/partial_load_attempts.rst),
  and release 1.2's saving lay mostly in the slices that idle at partial
  load, which raised it by 1.1 points.
- The bench found that egress pool entries 5 and 6 never fill in normal
  operation (design review, row 29).
- Mutant 11 (the core reset synchronizer's output stuck at 1 on `release_q`)
  survives in sign-off, which could not decide it in its time; an SBY proof
  shows it changes no output for any reset of the specified length
  (doc/verification.rst).
- The global route ends with no overflow on route-9, but with little margin:
  nine of seventeen trials on the same netlist ended with one to four tracks
  over on single gcell edges, which the detailed router closed.
- The crossing of `rst_n` past its synchronizer, through the test-mode
  bypass that the layout now keeps, is listed with a reason and not verified,
  as is that of `axi_rst_n`.
- Release 1.2's `--release` run fails while these rows are open
  (run record Release 1.2).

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
| `make flow-groute-trial TRIAL=NAME ...` | routes the saved global route design again with one change to the router's capacity, for trials (flow/groute_trial.tcl) |
| `make flow-check` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make early`, `make early-synth` | sign-off's early check on the placed DEF, or on the synthesized netlist |
| `make model` | the Murphi models (outside CI) |
| `make route`, `make gds`, `make views`, `make views-check` | the routed layout, the GDS, the hand-off views (database and DEF, GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin order) and their checks |
| `make power-ratios`, `make ir-map`, `make power-breakdown`, `make gating-share` | the own power, IR and gating checks on the final layout |
| `make power-estimate` | a layout's power with another run's activity (`POWER_ESTIMATE_SAIF`), for ranking layout trials |
| `make axi-reset-holdoff` | the AXI reset hold-off check, with its bad case |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks; `SIGNOFF_JOBS=N` caps the sign-off command's parallel tools (about 2 GB each) |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and
registers), doc/integration.rst (for the chip team, with the hand-off views),
doc/design_review.rst, doc/verification.rst, doc/model_check.rst,
doc/layout.rst, doc/power.rst. tools/README.rst names the synthesis,
simulation, place-and-route and equivalence tools and the step each runs.
