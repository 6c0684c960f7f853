# Cantan-PFU

Cantan-PFU is the CCIX port-to-port forwarding unit of a coherent accelerator
die. It forwards messages between four links (`l0` to `l3`) and the coherent
fabric stop (`fab`), each port with a routing table, class-separated ingress
buffers in four two-port SRAMs and an egress pool, joined by a separable
allocator and a 5x5 crossbar. An AXI4-Lite port programs tables and partitions
and runs memory BIST over all 25 macros. It is one flat ASAP7 block of
258.1 x 103.4 um at 1.5 GHz (SS, 0.63 V, 100 C).

![Floorplan](doc/images/pfu_floorplan.png)

The floorplan of layout route-10, the layout of release 1.3: standard cells
coloured by port slice (`l0` to `fab` west to east, under their pins on the
north edge), allocator, crossbar and control, the macro row with the 25 SRAMs,
and the AXI4-Lite, clock, reset and test pins at the south middle. Each white
ring marks one of the 94 spare cell clusters. It is written by
`flow/floorplan_picture.tcl` from the final DEF; cells that synthesis left
unnamed take the part of their neighbours. The routed picture is in
doc/layout.rst.

The design is **not signed off**: only SIGNOFF PASS of the installed `signoff`
command is. Release 1.3 is cut at commit e765621 (route-10). Its whole run
(signoff-10, `make signoff` on a clean checkout) gave SIGNOFF OPEN, with every
check passing but the two sign-off IR drop rows, which are listed as a fault
of the command, and the release run (`signoff run signoff/pfu.toml --release`)
gave SIGNOFF FAIL on the same two rows, since the release bars allow nothing
open, with its record check agreeing on all 23 figures (run record Release
1.3). The partial-load power ratio and release 1.2's full-load power
aim stay missed, and signoff/pending lists every open row with its figure.

Release 1.3 puts 1,410 spare cells in 94 clusters into release 1.2's layout,
so that a later functional fix needs metal and via masks only: one each of
NAND2, NOR2, INV, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, AO22, BUFx2, BUFx4f
and a scan flop, with a TIEHI and a TIELO, in each cluster, on a 3 x 13 grid
over each standard-cell band and at the credit counters, the allocator, the
csr and the AXI slave (doc/specification.rst, Spare cells). They go into the
free sites of the routed layout before fill, so every other cell keeps
release 1.2's place, and full-load power moves from 66.89 to 66.90 mW (run
record Spare cells in the base). A metal-only ECO stage (`make flow-eco`)
applies a patch of nets and pins to the final database and routes only what
it touches; it was rehearsed on route-10 with a change that keeps the logic,
and sign-off's `frozen` check found the base layers, pins, pin order and
outline unchanged (run record Metal-only ECO rehearsal). Releases 1.2
(commit cb7a1a1, route-9) and 1.1 (commit a6c17d1, route-8) stay buildable
from their commits.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate in `workload` | at least 99.5% | 99.98% | signoff-10, e765621 |
| Pin to pin, uncontended | at most 8 cycles | 7 / 7 / 8 cycles for 1 / 2 / 3 beats | signoff-10, e765621 |
| Cells | about 57,000 planned (corrected at trial synthesis, runs synth-p7 and synth-p3); sign-off's size bar is 1.5 times that, 85,500 synthesized | 56,674 synthesized at `POOL_ENTRIES` 7; 75,093 placed after routing, 73,683 of the design and 1,410 spares; 12,522 um2 of standard cells, 12,357 of the design and 164.5 of spares (release 1.2: 73,683 and 12,357 um2) | signoff-10, e765621 |
| Outline | at most 26,700 um2 | 26,692 um2 (258.12 x 103.41 um) | signoff-10, e765621 |
| Coverage, lines and branches | at least 90% | 99.5% and 99.5% | signoff-10, e765621 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor 11 proved equal by SBY) | signoff-10, e765621 |
| Setup and hold, routed, flow's extraction | not negative | +14.5 ps and +5.4 ps | route-10, e765621 |
| Setup and hold, sign-off, all modes and corners | not negative | +19.5 ps (slow) and +5.7 ps (fast); release 1.2 +19.9 and +5.7 ps | signoff-10, e765621 |
| DRC, LVS, routing, electrical, crossings, gate-level runs (memory BIST included), RTL check, equivalence, with the spares in | clean | pass | signoff-10, e765621 |
| Constraint audit (sdc, clocks, constrained, exceptions) | clean | pass | signoff-10, e765621 |
| AXI readies and valids in an AXI reset | none taken | 0 of 16 cases taken | signoff-10 (`axi-reset-holdoff`), e765621 |
| Spare cells | about 2% of the placed cells, in clusters no more than about 20 um from any point of a band, kept as placed | 1,410 cells in 94 clusters of 15 (1.9% of 75,093), unused, fixed and where placed; no point of a band more than 12.8 um from a cluster | signoff-10 (`flow-spares`), e765621 |
| Metal-only ECO stage, rehearsed | base layers, pins, pin order and outline unchanged | `frozen` 4 of 4 with 0 changes; 8 nets rerouted on M2 to M6 and V1 to V5; equiv, LVS, DRC, routing, slack, electrical, structure and placement pass; stage 16 s | eco-rehearsal, e765621 |
| Hold cells, by the pin that they delay | none set | 4,141: 1,455 at scan inputs, 1,885 at register data, 762 at macro pins, 39 other (as release 1.2) | power-10 on route-10, e765621 |
| Global route overflow | none | 0 tracks after the final route (3 after the first, before repair) | route-10, e765621 |
| Scan chains | 16, balanced | 1,103 to 1,104 flops, one lockup latch, all 16 shift; the 94 spare flops are off the chains, tied low | signoff-10 (`scan-final`), e765621 |
| SLVT share | at most 28% | 24.15% (routed; the spares are LVT) | signoff-10 (`gating-share`), e765621 |
| Flops behind clock gates | at least 95% | 96.70% (routed, the 94 tied-off spare flops counted as ungated; 97.22% without them) | signoff-10 (`gating-share`), e765621 |
| Full-load standard-cell power, release 1.3's bound | at most 67.4 mW | 66.90 mW (66.89 mW in release 1.2) | signoff-10 (`power-ratios`), e765621 |
| Full-load standard-cell power, release 1.2's aim | at most 65.8 mW | 66.90 mW (open; 73.14 mW in release 1.1) | signoff-10 (`power-ratios`), e765621 |
| Idle power ratio | at most 15% | 7.27% | signoff-10 (`power-ratios`), e765621 |
| Partial-load power ratio | at most 35% | 47.60% (open; 47.60% in release 1.2, 45.4% at best in three attempts on route-4) | signoff-10 (`power-ratios`), e765621 |
| Static IR drop at 1.25 times full load, SRAMs at the requirements' estimate | at most 3%, and 2.7% for release 1.3 | 2.02% VDD, 1.74% VSS | signoff-10 (`ir-map`), e765621 |
| Static IR drop, sign-off's load (SRAM Liberty power) | at most 2.4% | 4.38% VDD, 4.14% VSS (open, a fault of the command) | signoff-10, e765621 |

Memory BIST on the final netlist: sign-off's gate-level check ran the bench's
`mbist` run (March C- over all 25 macros) and `mbist_fault` run (one bit of an
`l2` buffer macro stuck, which BIST must find) on the routed netlist of
route-10, spares included, from three random starts and from all ones, and
both passed (run signoff-10), as did every other run there and on the
synthesized netlist.

Power of the three bench runs on route-10 (standard cells at the typical
corner, from the own checks of signoff-10): 66.90 mWS. doc/power.rst gives
the breakdown by class and unit, and the IR map at 1.25 times full load for
both rails. runs/ holds the run table and a record of each run that decided
something.

## RTL freeze

The RTL was frozen at commit 0280507. From there an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.
One change has been made since: the AXI slave holds its five ready and valid
outputs low with the AXI reset synchronizer's output (commits 83b185b and
6e34398, design review row 30). The three partial-load attempts changed the
RTL on their own layouts only and are kept as patches in runs/. Releases 1.2
and 1.3 change no RTL, synthesis setting or netlist; the next RTL fix, for
design review row 29, is to be made in metal on release 1.3's spares.

## What is open

- Sign-off's drop check takes each SRAM's power from its Liberty view (most
  of the power it counts at full load) and cannot take the requirements'
  estimate as a macro's whole power, so it reads 4.38% VDD, 4.14% VSS against 2.4%. It was
  tried again on route-10 with signoff 1.6d. The own IR map stands in and
  passes at the requirements' load (2.02% VDD, 1.74% VSS against 3%) (doc/power.rst,
  Static IR drop).
- The partial-load ratio is 47.60% against 35%. Two of five ports at
  line rate already move 40% of the beats, three attempts at the largest
  shares of the rest moved it by at most 0.3 points
  (runs/partial_load_attempts.rst), and release 1.2's saving lay mostly in
  the slices that idle at partial load, which raised it by 1.1 points.
- Full-load standard-cell power is 66.90 mW, within release 1.3's bound of
  67.4 mW, but above release 1.2's aim of 65.8 mW, which stays missed.
  Seventeen layout trials on route-8 reached 66.6 to 68.4 mW, scattering by
  about 1 mW with each layout's repair; what is left lies in the flops, the
  clock network and the crossbar's wires (run record Power trials on route-8).
- The spares are not tested: their flops are tied off and on no scan chain,
  and no pattern covers their gates. A fix that uses one brings it into test
  only as far as it wires it into a chain (doc/specification.rst, Spare
  cells).
- The bench found that egress pool entries 5 and 6 never fill in normal
  operation (design review, row 29). Its fix is to be made in metal on
  release 1.3's spares, as a release of its own.
- Mutant 11 (the core reset synchronizer's output stuck at 1 on `release_q`)
  survives in sign-off, which could not decide it in its time; an SBY proof
  shows it changes no output for any reset of the specified length
  (doc/verification.rst).
- The global route ends with no overflow on route-10 (as on route-9), but
  with little margin: nine of seventeen trials on route-8 and both spare
  placements that moved cells (route-10a, layout-w1) ended their final
  global route with one to four tracks over on single gcell edges, which the
  detailed router closed.
- The crossing of `rst_n` past its synchronizer, through the test-mode
  bypass that the layout keeps, is listed with a reason and not verified, as
  is that of `axi_rst_n`.
- Release 1.3's `--release` run fails while these rows are open
  (run record Release 1.3).

## Building

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, simulation, place-and-route and equivalence tools named in
tools/README.rst, Verilator, OpenROAD and, for `make model`, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and the four-state check through sign-off, synthesis and its proof, the layout to the final DEF with the spare check and a slack gate, the check of the sign-off configuration's feed points against the grid, the routed netlist's proof, the floorplan and scan checks, the scan shift simulation, and the early check on the placed DEF |
| `make bench` | sign-off's lock, design and bench checks |
| `make coverage` | sign-off's coverage check (also in `make ci`) |
| `make synth`, `make equivalence` | synthesis and its proof against the RTL |
| `make flow-groute` | layout through global route |
| `make flow-groute-trial TRIAL=NAME ...` | routes the saved global route design again with one change to the router's capacity, for trials (flow/groute_trial.tcl) |
| `make flow-check` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make early`, `make early-synth` | sign-off's early check on the placed DEF, or on the synthesized netlist |
| `make model` | the Murphi models (outside CI) |
| `make flow-spares` | holds the spare cells at the final DEF to the plan (flow/spares.plan) and to their places, and sees a bad copy fail |
| `make flow-eco ECO=NAME`, `make flow-eco-check`, `make flow-eco-signoff` | the metal-only ECO stage with the patch flow/eco/NAME.patch on the final database, its checks (spares, layers changed, bad patch), and sign-off on its result with `[frozen]` against the base |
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
