# Cantan-PFU

Cantan-PFU is the CCIX port-to-port forwarding unit of a coherent accelerator
die. It forwards messages between four links (`l0` to `l3`) and the coherent
fabric stop (`fab`), each port with a routing table, class-separated ingress
buffers in four two-port SRAMs and an egress pool, joined by a separable
allocator and a 5x5 crossbar. An AXI4-Lite port programs tables and partitions
and runs memory BIST over all 25 macros. It is one flat ASAP7 block of
258.4 x 103.1 um at 1.5 GHz (SS, 0.63 V, 100 C).

![Floorplan](doc/images/pfu_floorplan.png)

The floorplan of layout route-11, the layout of release 1.4: standard cells
coloured by port slice (`l0` to `fab` west to east, under their pins on the
north edge), allocator, crossbar and control, the macro row with the 25 SRAMs,
and the AXI4-Lite, clock, reset and test pins at the south middle. Each white
ring marks one of the 94 spare cell clusters. It is written by
`flow/floorplan_picture.tcl` from the final DEF; cells that synthesis left
unnamed take the part of their neighbours. The routed picture is in
doc/layout.rst.

The design is **not signed off**: only SIGNOFF PASS of the installed `signoff`
command is. Release 1.4 is cut at commit 60ca26a (route-11). Its whole run
(signoff-11, `make signoff` on a clean checkout) gave SIGNOFF OPEN, with every
check passing in all three modes but the two sign-off IR drop rows, which are
listed as a fault of the command, and the release run (`signoff run
signoff/pfu.toml --release`, run release-1.4) gave SIGNOFF FAIL on the same
two rows, since the release bars allow nothing open, with its record check
agreeing on all 23 figures (run record Release 1.4). The
partial-load power ratio and release 1.2's full-load power aim stay missed,
and signoff/pending lists every open row with its figure.

Release 1.4 mends two faults of release 1.3 and is laid out anew from
synthesis, once for both (run record Partition end, BIST select and
scan_en):

- A `PART` write whose base plus size is 128 or more was accepted, because
  the partition check formed the window's end in 7 bits. It now gets SLVERR
  and changes nothing, and the bench's `partition_end` run, which failed on
  release 1.3's RTL, passes.
- Both `func` and `mbist` held each port's BIST select constant, although it
  rises in the edge before the first March write reaches the macros. `mbist`
  now leaves it free, so the select's path to every macro is timed
  (`make flow-bist-select`, +34.2 ps setup and +26.1 ps hold on route-11).
  `shift` held `scan_en` at 1 in the same way; it is now free and timed with
  the scan pins' budget, and the flow's hold repair sees it.

The spare cells are placed as in release 1.3: 1,410 cells in 94 clusters,
one each of NAND2, NOR2, INV, AND2, OR2, AOI21, OAI21, XOR2, XNOR2, AO22,
BUFx2, BUFx4f and a scan flop, with a TIEHI and a TIELO, on a 3 x 13 grid
over each standard-cell band and at the credit counters, the allocator, the
csr and the AXI slave (Cantan-PFU design specification, Spare cells), put
into the
free sites of the routed layout before fill. The metal-only ECO stage
(`make flow-eco`) applies a patch of nets and pins to the final database and
routes only what it touches. It was rehearsed on release 1.3's route-10 with
a change that keeps the logic (run record Metal-only ECO rehearsal); that
patch, flow/eco/rehearsal.patch, names route-10's nets and runs at commit
e765621, outside CI. Releases 1.3 (commit e765621, route-10), 1.2 (commit
cb7a1a1, route-9) and 1.1 (commit a6c17d1, route-8) stay buildable from
their commits.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate in `workload` | at least 99.5% | 99.98% | signoff-11, 60ca26a |
| Pin to pin, uncontended | at most 8 cycles | 7 / 7 / 8 cycles for 1 / 2 / 3 beats (Cantan-PFU design specification, Pipeline and latency); every uncontended message checked by the bench | signoff-11, 60ca26a |
| Cells | about 57,000 planned (corrected at trial synthesis, runs synth-p7 and synth-p3); sign-off's size bar is 1.5 times that, 85,500 synthesized | 56,540 synthesized at `POOL_ENTRIES` 7, 56,342 without buffers and ties as sign-off counts them; 76,189 placed after routing, 1,410 of them spares; 12,611 um2 of standard cells (release 1.3: 56,674, 75,093 and 12,522 um2) | signoff-11, 60ca26a |
| Outline | at most 26,700 um2 | 26,650 um2 (258.39 x 103.14 um, from the netlist at 56%) | signoff-11, 60ca26a |
| Coverage, lines and branches | at least 90%, in CI too | 99.5% and 99.5%; 94 s as a CI step | signoff-11 and ci-11, 60ca26a |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor 11 proved equal by SBY) | signoff-11, 60ca26a |
| Setup and hold, routed, flow's extraction | not negative | +16.0 ps and +6.6 ps | route-11, 60ca26a |
| Setup and hold, sign-off, all modes and corners | not negative | +21.0 ps (slow) and +6.2 ps (fast), the same in `func`, `shift` and `mbist`; release 1.3 +19.5 and +5.7 ps | signoff-11, 60ca26a |
| DRC, LVS, routing, electrical, crossings, gate-level runs (memory BIST included), RTL check, equivalence, with the spares in | clean | pass | signoff-11, 60ca26a |
| Constraint audit (sdc, clocks, constrained, exceptions) | clean | pass, with the BIST select free in `mbist` and `scan_en` free in `shift` | signoff-11, 60ca26a |
| BIST select to every macro, `mbist` | timed, not negative | 1,705 macro pins of 25 macros, +34.2 ps setup and +26.1 ps hold; the mode with the select held fails the check | signoff-11 (`flow-bist-select`), 60ca26a |
| AXI readies and valids in an AXI reset | none taken | 0 of 16 cases taken | signoff-11 (`axi-reset-holdoff`), 60ca26a |
| Spare cells | about 2% of the placed cells, in clusters no more than about 20 um from any point of a band, kept as placed | 1,410 cells in 94 clusters of 15 (1.85% of 76,189), unused, fixed and where placed; cluster centres within 1.15 um of their planned points | signoff-11 (`flow-spares`), 60ca26a |
| Metal-only ECO stage, rehearsed on release 1.3 | base layers, pins, pin order and outline unchanged | `frozen` 4 of 4 with 0 changes; 8 nets rerouted on M2 to M6 and V1 to V5; equiv, LVS, DRC, routing, slack, electrical, structure and placement pass; stage 16 s | eco-rehearsal, e765621 |
| Hold cells, by the pin that they delay | none set | 4,247: 1,419 at scan inputs, 1,873 at register data, 929 at macro pins, 26 other (release 1.3: 4,141) | power-11 on route-11, 60ca26a |
| Global route overflow | none | 1 track over the router's adjusted capacity on 1 gcell edge after the final route, with free tracks on the layer; detailed routing clean (route-10: 0) | route-11, 60ca26a |
| Scan chains | 16, balanced | 1,103 to 1,104 flops, one lockup latch, all 16 shift; the 94 spare flops are off the chains, tied low | signoff-11 (`scan-final`), 60ca26a |
| SLVT share | at most 28% | 23.03% (routed; the spares are LVT) | signoff-11 (`gating-share`), 60ca26a |
| Flops behind clock gates | at least 95% | 96.70% (routed, the 94 tied-off spare flops counted as ungated; 97.22% without them) | signoff-11 (`gating-share`), 60ca26a |
| Full-load standard-cell power, release 1.3's bound | at most 67.4 mW | 66.89 mW (66.90 mW in release 1.3) | signoff-11 (`power-ratios`), 60ca26a |
| Full-load standard-cell power, release 1.2's aim | at most 65.8 mW | 66.89 mW (open; 73.14 mW in release 1.1) | signoff-11 (`power-ratios`), 60ca26a |
| Idle power ratio | at most 15% | 6.72% (7.27% in release 1.3) | signoff-11 (`power-ratios`), 60ca26a |
| Partial-load power ratio | at most 35% | 47.68% (open; 47.60% in release 1.3, 45.4% at best in three attempts on route-4) | signoff-11 (`power-ratios`), 60ca26a |
| Static IR drop at 1.25 times full load, SRAMs at the requirements' estimate | at most 3%, and 2.7% for release 1.3 | 2.04% VDD, 1.75% VSS | signoff-11 (`ir-map`), 60ca26a |
| Static IR drop, sign-off's load (SRAM Liberty power) | at most 2.4% | 4.54% VDD, 4.16% VSS (open, a fault of the command) | signoff-11, 60ca26a |

Memory BIST on the final netlist: sign-off's gate-level check ran the bench's
`mbist` run (March C- over all 25 macros) and `mbist_fault` run (one bit of an
`l2` buffer macro stuck, which BIST must find) on the routed netlist of
route-11, spares included, from three random starts and from all ones, and
both passed (run signoff-11), as did every other run there and on the
synthesized netlist.

Power of the three bench runs on route-11 (standard cells at the typical
corner): 66.89 mW at full load, 4.49 mW idle and 31.89 mW at partial load
(signoff-11). doc/power.rst gives
the breakdown by class and unit, and the IR map at 1.25 times full load for
both rails. runs/ holds the run table and a record of each run that decided
something.

## RTL freeze

The RTL was frozen at commit 0280507. From there an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit.
Two changes have been made since. The AXI slave holds its five ready and
valid outputs low with the AXI reset synchronizer's output (commits 83b185b
and 6e34398, design review row 30), and the partition check forms a window's
end in 8 bits, so that a `PART` write whose base plus size is 128 or more is
refused (commit a2e5128, design review row 41, bench run `partition_end`).
The three partial-load attempts changed the RTL on their own layouts only and
are kept as patches in runs/. Releases 1.2 and 1.3 change no RTL, synthesis
setting or netlist; release 1.4 is laid out anew for the partition fix. The
fix for design review row 29 is to be made in metal on release 1.4's spares.

## What is open

- Sign-off's drop check takes each SRAM's power from its Liberty view (most
  of the power it counts at full load) and cannot take the requirements'
  estimate as a macro's whole power, so it reads 4.54% VDD, 4.16% VSS against
  2.4%. It was tried again on route-11 with signoff 1.6d. The own IR map
  stands in and passes at the requirements' load (2.04% VDD, 1.75% VSS
  against 3%) (Cantan-PFU power, Static IR drop).
- The partial-load ratio is 47.68% against 35%. Two of five ports at
  line rate already move 40% of the beats, three attempts at the largest
  shares of the rest moved it by at most 0.3 points
  (run record Partial-load attempts), and release 1.2's saving lay mostly in
  the slices that idle at partial load, which raised it by 1.1 points.
- Full-load standard-cell power is 66.89 mW, within release 1.3's bound of
  67.4 mW, but above release 1.2's aim of 65.8 mW, which stays missed.
  Seventeen layout trials on route-8 reached 66.6 to 68.4 mW, scattering by
  about 1 mW with each layout's repair; what is left lies in the flops, the
  clock network and the crossbar's wires (run record Power trials on route-8).
- The spares are not tested: their flops are tied off and on no scan chain,
  and no pattern covers their gates. A fix that uses one brings it into test
  only as far as it wires it into a chain (Cantan-PFU design specification, Spare
  cells).
- The bench found that egress pool entries 5 and 6 never fill in normal
  operation (design review, row 29). Its fix is to be made in metal on
  release 1.4's spares, as a release of its own.
- Mutant 11 (the core reset synchronizer's output stuck at 1 on `release_q`)
  survives in sign-off, which could not decide it in its time; an SBY proof
  shows it changes no output for any reset of the specified length
  (doc/verification.rst).
- The global route has little margin. Route-11 ends its final global route
  with one track over the router's adjusted capacity on one gcell edge
  (route-10 and route-9 with none), as nine of seventeen trials on route-8
  and both spare placements that moved cells (route-10a, layout-w1) did with
  one to four tracks; the detailed router closed each of them.
- The crossing of `rst_n` past its synchronizer, through the test-mode
  bypass that the layout keeps, is listed with a reason and not verified, as
  is that of `axi_rst_n`.
- The `--release` run fails while these rows are open (run record Release
  1.4).
- `rst_n` and `axi_rst_n` are held high in `shift`, on the reason that the
  tester holds them from before the first load to the end of a test, so
  their release in test mode is timed in no mode (Cantan-PFU design
  specification, Modes).

## Building

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, simulation, place-and-route and equivalence tools named in
tools/README.rst, Verilator, OpenROAD and, for `make model`, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants and the four-state check through sign-off, synthesis and its proof, the layout to the final DEF with the spare check, a slack gate and the BIST select's timing, the check of the sign-off configuration's feed points against the grid, the routed netlist's proof, the floorplan and scan checks, the scan shift simulation, and the early check on the placed DEF |
| `make bench` | sign-off's lock, design and bench checks |
| `make coverage` | sign-off's coverage check (also in `make ci`) |
| `make synth`, `make equivalence` | synthesis and its proof against the RTL |
| `make flow-groute` | layout through global route |
| `make flow-groute-trial TRIAL=NAME ...` | routes the saved global route design again with one change to the router's capacity, for trials (flow/groute_trial.tcl) |
| `make flow-check` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make early`, `make early-synth` | sign-off's early check on the placed DEF, or on the synthesized netlist |
| `make model` | the Murphi models (outside CI) |
| `make flow-spares` | holds the spare cells at the final DEF to the plan (flow/spares.plan) and to their places, and sees a bad copy fail |
| `make flow-bist-select` | times every macro from its port's BIST select in the `mbist` mode at both corners on the final layout, and sees the mode with the select held fail |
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
