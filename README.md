# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R7 (the base): logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

**Release 1.2** is the release of record, declared at the commit that adds this line; its runs are E19 (ECO 1), E20 (the ECO revision) and R13 (`signoff run --release`), built and run at commit 789ee95 (the base's `--release` run at ba87369, whose base files and configuration are 789ee95's), whose flow and configuration files are those of the release commit (`runs/r12_release.rst`, "Release 1.2"). It is made of:

- the base: R9's build, reused from releases 1.0 and 1.1, no base input changed since;
- ECO 1: run E19, rebuilt from its plan at 789ee95 (its patch, route and timing steps are E17's, whose inputs are unchanged);
- the ECO revision: run E20, built on E19 with the same flow.

Each of the three gives `SIGNOFF PASS` in `signoff run --release` (R13), and ECO 1 and the ECO revision in their `--record` runs too, which renewed their rows of `runs/signoff.csv`. The own checks pass on all three but the clock skew within one branch, which is open in `signoff/pending`. So each is **SIGNOFF PASS, with the own clock-skew check open**. The views of both revisions were rebuilt with them.

In release 1.2 the ECO revisions keep every segment, via and patch of all 1,662 clock nets, as in 1.1, and new wires now keep the clock trunks' double-spacing rule: other nets run 5.2 um (ECO 1) and 5.3 um (the ECO revision) beside the ruled trunks inside the rule, all on M2, against 3.8 um in the base and 2,261 um in release 1.1 (`make ecoN-rule-spacing`, an own check with a limit of 10 um). The clock insertion at TT is 256.0 ps in ECO 1 against the base's 254.3 ps (1.1: 261.6 ps). ECO 1's patch adds 631 cells (1.1: 842), made of its new logic only, and proven equal to the patched RTL's netlist at every endpoint before sign-off's own equivalence check.

ECO 1 still spends the move budget by the stage's own count, which counts every start instance that is resized or swapped to another threshold: 400 of 400, of which sign-off's `cells_moved` counts 84 as moved. A fix after ECO 1 would have no instance left by the stage's count, and 316 by the statement's count of moved instances (see "Open").

ECO revision figures below are E20's and ECO 1's are E19's (sign-off, R13 and the `--record` runs) unless another run is named. Base figures are R7's, equal in R8, R9 and R10. SRAM paths rest on the macros' typical-only views, so their timing, power and IR figures are estimates.

| target | specification | base (first stepping) | ECO revision (second stepping) |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +6.2 ps (`func`, SS, ring 1's arbiter to its write count) | +10.2 ps (`func`, SS); ECO 1 alone +1.5 ps (E19) |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | +8.9 ps (FF, a functional D pin) | +7.2 ps (FF); ECO 1 alone +7.0 ps (E19) |
| grant-and-pop loop | 80 ps reserve in the base, for ECO 1 | 104.7 ps at sign-off (`make loop-slack`), 143.6 ps at placement | ECO 1 spends it: 10.3 ps left at sign-off (`make eco2-loop-slack`); ECO 1 alone 11.2 ps (E19) |
| port registers against the mean clock arrival | 50 ps | 17.4 ps (SS) | 18.4 ps (SS) |
| clock-pin slew | 60 ps at TT | 48.8 ps | 49.0 ps |
| slew, capacitance | 320 ps, 23.04 fF | 270.3 ps (SS), 13.1 fF (FF) | 290.3 ps (SS), 13.1 fF (FF) (E14; not read for E20) |
| clock skew within every branch | 30 ps at SS, TT, FF | **42.5, 30.9, 31.7 ps** (ungated with the SRAMs), open; 78 of 79 branches within 30 ps; best so far R5 with 34.4, 30.1, 29.0 ps | **42.4, 30.9, 31.3 ps** (the same branch), open; 78 of 79 branches within 30 ps |
| clock insertion | 300 ps at TT | 254.3 ps | 255.9 ps (ECO 1: 256.0 ps; release 1.1: 261.8 ps) |
| ring throughput | >= 4000 records per 1000 cycles | 4000 (bench `test=workload`) | 4000 |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench passes |
| ECO 1 function | FINAL ahead of STEP above 384 records | not in the base | bench 16 of 16 items, and sign-off's equivalence and RTL check against the patched sources |
| ECO 2 function | sticky sample-missed status and its mask | not in the base | the same |
| cells | about 50,000 (45,000 to 55,000 placed) | 51,577 placed; 52,947 synthesized; 56,737 in the final layout | the base's placement; 53,373 synthesized; 57,449 in the final layout |
| moved instances | at most 400 per ECO | not applicable | ECO 1: 400 start instances resized or moved by the stage's count, of them 84 moved by sign-off's `cells_moved` (775 cells added, 108 removed, 400 resized, E19); ECO 2: 240 by the stage's count, 1 moved (67 added, 22 removed, 240 resized, E20) |
| outline | 1.8:1; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um, die 129.330 x 231.120 um = 29,891 um2 | the base's, frozen; clock tree, pins and pin order frozen too, the supply grid and macros compared (`make eco2-supply`) |
| utilization | 46% | 47.6% placed | the base's placement |
| SLVT share | <= 25% of cells | 5.5% | 7.1% |
| M7 band | one third of the core width, east, kept clear | no M7 shape inside | no M7 shape inside |
| scan chains | 0 to 7 within 5%, 8 on `cfg_clk` | 1,176 flops each, chain 8 with 80 | chain 3 with 1,178 (both new flops), the others as in the base; shift passes through all 9 |
| hold buffers | few on scan inputs | 2,847, of them 1,025 on scan inputs only (`make hold-classes`) | not counted |
| static IR drop | <= 3% per rail | 2.89% (estimate) | 2.89% (estimate) |
| routing, DRC, LVS | clean | clean | clean |
| equivalence, RTL check, gate-level bench | pass | pass | pass |
| RTL lines and branches covered | >= 90% | all lines; 278 of 279 branches (`trc_filter.sv:152` is reached by no functional input) | all 797 lines; 290 of 291 branches (`trc_filter.sv:152`) |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, which leaves out the long bench that catches the other two | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, the base's two survivors |
| power on the workload | reported | 62.6 mW at TT (estimate) | 62.6 mW at TT (estimate) |

Run records: `runs/r12_release.rst` (E16 to E20, R13 and release 1.2), `runs/r11_release.rst` (E11 to E15, R12 and release 1.1), `runs/r10_release.rst` (R9, E8 to E10, R10 and the release), `runs/r9_eco.rst` (R8 and ECO 1's E7), `runs/r8_eco.rst` (ECO 1, E3 to E6), `runs/r7_release.rst` (R7), `runs/r6_eco.rst` (R6 and the first ECO runs), `runs/r4_closure.rst` (R4 and R5), `runs/README.rst` (every run).

## Closed and open

Closed:
- Interface specification, design specification, integration notes for both revisions and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs, and a long bench for counter carries and the loss limit.
- The flow to GDS, the repair stage on the routed database, finishing, and the hand-off views of both revisions (`make views`, `make eco2-views`).
- The base signed off (R7, again in R8, R9 and R10), and `signoff run --release` on it.
- ECO 1 and ECO 2 as patches to the RTL, specifications, model and bench (`eco/`), with their sign-off configurations; CI runs their function checks (`make ci-eco`).
- The ECO stage on the routed database (`scripts/eco.mk`, `flow/eco/`): synthesis of the patched sources, the plan (cut functions and the registers' next states synthesized together, copies only of what is left), placement of the new cells with every other instance locked, the new flops on the nearest leaf of their own branch and in the nearest scan chain, the incremental global route and a detailed route around the old wires that holds every clock net's wires with their patches (from bb2a6da) and keeps new wires out of the trunks' rule spacing on M3 to M7 (from ba87369), a bridge from each new register to its leaf's nearest old register, added to the leaf after the route, the timing rounds (off from E11), the threshold swaps, fill and GDS, each a make target redone when its inputs change.
- In release 1.2 (R13, runs at 789ee95): ECO 1 (E19) and the ECO revision (E20), each SIGNOFF PASS with the own clock-skew check open, and `signoff run --release` on each and on the base, within the move budget of 400. New wires keep the clock trunks' double-spacing rule: routing obstructions along the held trunks on M3 to M7 while the router runs, 5.2 um inside the rule in ECO 1 against 3.8 um in the base (`make ecoN-rule-spacing`, seen to fail on a 20 um wire planted beside a trunk). ECO 1's patch is its new logic only: the pointer registers' next states are synthesized with the cut functions, and the new logic is mapped again as one (631 cells, 1.1: 842). Release 1.1 (c3fc007, E13 and E14) broke the rule over 2,261 um. The clock tree's cells, places, sinks and wires are frozen: all 1,662 clock nets keep every segment, via and patch, but for the two leaves that gain a wire to the new registers (`make ecoN-clock-wires`, seen to fail on a moved segment and on a widened patch, and to pass a wire written again unchanged). Pins, pin order and outline are frozen, and the supply grid and macros are as in their start (`make ecoN-supply`, seen to fail on a missing via and a turned macro). Release 1.0 (7c85a01, E9 and E10) kept the tree's cells but moved 61 clock nets' wires.
- The grant-and-pop loop kept its 80 ps reserve in the base (104.7 ps in R7), and ECO 1 closes on it at sign-off without moving the tree or the macros.
- Slew at SS, clock-pin slew at TT and the port registers' distance from the mean arrival, each missed in R3 and met in R4 (`runs/r4_closure.rst`).
- Hold buffers counted by endpoint and cut by ordering the scan chains by clock leaf (`make hold-classes`).
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures, clock skew within every branch and insertion, the loop's reserve, scan shift through every chain, the four-state reset simulation, the abstract's M7 band, and for the ECO revisions the supply-grid and macro comparison, the clock wire comparison and the trunks' rule spacing.
- Why the ECO revisions' clock wires moved in release 1.0, read segment by segment: the patch's repair resized or swapped 50 registers on 27 leaves and cleared them, and the router moved 30 more clock nets near the patch; the "197 rerouted ruled nets" of E8 and E9 were the same shapes written again. Why E11's held wires failed sign-off: the held shapes lacked the wires' 12,425 patches (taper and minimum-area rectangles). The 630 violations that the router reads between the base's clock wires and the rails lie where the tree does not meet its own double-spacing rule (18 to 27 nm against 36 nm) but meets the technology's 18 nm (`runs/r11_release.rst`).

Open:
- Clock skew within a branch, in every revision: the ungated branch with the SRAM clock pins spreads 42.5, 30.9 and 31.7 ps at SS, TT and FF in the base (R7) and 42.4, 30.9, 31.3 ps in the ECO revision (E20), against 30 ps (best R5: 34.4, 30.1, 29.0 ps); the other 78 branches are within 30 ps. The leaf balance steps by one clock buffer on estimated wires, and the routed result came out 14 ps wider than the tree stage's estimate; a finer step or a second balance on global-route parasitics is the next attempt. Four attempts (R1 to R4) have not closed it, so it stays in `signoff/pending`.
- ECO 1's move budget by the stage's own count: 400 of 400 in E19, as in E13. The count takes every start instance that is resized or swapped to another threshold, and 333 of E19's come from the patch's repair, on estimated wires. Read on E17's patch, which was E19's, 235 of them are threshold swaps and 98 resized, most of them the crossbar's cells in front of the staging registers and the grants' buffers, behind the later grant. Sign-off's `cells_moved` counts 84 moved. The swap step now gives a start instance its threshold back above 20 ps of routed slack (82 in E19), which is how E19 met setup (+1.5 ps at sign-off). Three attempts to leave room (E16, E17 and E18: one repair, the new cells repaired first, a speed map of the new logic) did not bring the patch's share below 333 (`runs/r12_release.rst`). A change of the ECO's RTL that the specification set aside, the requests masked ahead of one round robin, is smaller by about 70 cells per arbiter but 26 ps slower from request to grant.
- New cells are placed without regard to the held clock wires on M2 above their pins. In E18 the route stopped converging on one short between a clock via's M2 enclosure and a new cell's pin. E17's and E19's routes were clean, but the cause stands.
- The base's repair stage runs its router for all 64 passes in each round, since the router reads about 630 violations between the clock tree's kept wires and the supply rails that its first route had left clean (R9); about 80 minutes of the stage change nothing. The stage does not count its router's violations, and the layout is judged by the sign-off deck, which passed. The ECO stage's route takes the clock rule off kept wires for that reason; the base's stage is left as signed off, since a change would rebuild the base.
- A complete `make signoff` from an empty build folder does not fit one working session here (about seven hours; see "Use" for the measured stage times), and a release check of 1.0 on another machine of the same kind was still in the base's repair stage after 4 hours 55 minutes. The stage stamps let a stopped `make signoff` go on where it stopped, and R10 is such a run.
- ECO 1 costs more than the plan's 60 gates and one flop: its patch adds 631 cells and no flop (775 with its repair, E19). A synthesis of the arbiter alone puts the specified change at about 128 cells per arbiter, 512 for the four, which agrees with the specification's corrected 550. The patch also rebuilds the plain pointer update of 23 pointer bits, which the start has only inside their registers' enable logic (`runs/r12_release.rst`, "Against the estimates").
- Room around the ring arbiters and the register block for the ECO cells was not reserved. ECO 1's patch places each new cell at the middle of its placed neighbours and legalizes it, with four sites of padding; whether two sites would do has not been tried.
- The router's per-pass reports of E9's first route were read for the clock nets (`runs/r11_release.rst`); the other routes' per-pass reports have not been read.
- Repeated code that `duplicates` still lists: the scan, reset and bench top levels declare the same port list each, and the four steps that time a routed database (the base's repair stage, the ECO patch, timing step and threshold swaps) each report their slack with the same lines. The cells and nets of a repair, the retried detailed route and the scan-chain walk are shared procedures in `flow/lib/`.

## RTL freeze

The RTL was frozen at commit 5bcd8bc (run R2). Two changes followed, with the loop analysis as their reason: the arbiter's pointer from prefix ORs of the requests (commit e6f254f) and the slot's thermometer-coded queue level (commit 1547729). Each was read against the statement of work and both specifications (design review cases RA-1 to RA-10 and RS-1 to RS-10), and bench, coverage, mutants, equivalence and the RTL check ran again in R3. Any further RTL change needs a reason from a report, a review or a failing test. The ECOs change a copy of the sources only (`make eco-src`).

## Use

The tests that CI runs:

```
bash .ci/run          # installs what is missing, then make ci
make ci               # signoff function checks and coverage beside the flow through placement and its checks
```

The full build and sign-off, outside CI:

```
make -j2 signoff      # the base, ECO 1 and the ECO revision to GDS and views, each signed off, then the own checks
make release          # signoff run --release on the three configurations, on what make signoff built
```

`make signoff` builds the base, then ECO 1 on the base's routed database and the ECO revision on ECO 1's. Each configuration (`signoff/trc.toml`, `trc_eco1.toml`, `trc_eco2.toml`) is then judged by the sign-off command and the project's own checks, with the verdicts in `build/signoff.log` and `build/ecoN/signoff.log` and a summary at the end. With `-j2` a revision's sign-off runs beside the build of the next.

Run times measured here (15 cores, 47 GB; `runs/r11_release.rst`, "Run times of a clean build"): the base about 4.5 hours from an empty build folder (R9: synthesis to placement 13 minutes, clock tree 13, global route 7, detailed route 82, the repair stage on the routed database 148, finishing 6), ECO 1 about 1.5 hours with its timing rounds (E9) and about 50 minutes with its plan and without them (E17 and E19: plan 7.7, patch 14.1, route 15.6, timing 2.1, swaps 2.5, finishing 3.2, views 4.0), the ECO revision about 40 minutes (E20, with its plan), and each sign-off run 30 to 40 minutes. The base's repair stage runs its router to the pass limit in both rounds; a release check of 1.0 on another machine of the same kind was still in its first round after 4 hours 55 minutes, with router passes of 26 to 28 minutes. So a complete `make signoff` takes about seven hours here and may not fit one working session.

A stopped `make signoff` is continued by calling it again in the same checkout: each stage's stamp holds the content of its inputs, so a stage whose outputs exist and whose inputs are unchanged is not run again, and a stage that was stopped starts from its beginning (a detailed route from pass 0). `make -n` does not show this, since the stamps are checked by commands that always run.

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists and SDC in `build/views/` |
| `make check-floorplan`, `layout-figures`, `clock-skew`, `loop-slack`, `scan-shift`, `reset-xcheck` | the project's own checks; each has a `test-` target that must see it fail |
| `make hold-classes` | hold buffers of a database by the pin kind that they feed (a report) |
| `make eco-src` | copies of the sources with the ECO patches applied, in `build/eco1/src` and `build/eco2/src` |
| `make eco1`, `eco2` and their steps (`ecoN-synth`, `-plan`, `-patch`, `-route`, `-timing`, `-final`, `-views`, `-supply`, `-clock-wires`, `-rule-spacing`, `-checks`, `signoff-ecoN`), with `test-ecoN-supply`, `-clock-wires` and `-rule-spacing` | the ECO revisions on the routed database: ECO 1 on the base's (`ECO_BASE`), ECO 2 on ECO 1's; a patch that leaves more than `ECO_ROUTE_ANEW` (10,000) nets open is routed anew from its guides |
| `make ci-eco` | lock, design and bench of both ECO configurations on their patched sources |
| `make early`, `placed-figures`, `picture`, `bench` | early sign-off on the placed database, placed figures, the layout picture, the bench alone |
| `make bench-starts` | the bench's power-up test from 32 random flop and memory states, each run failing on any assertion of the design (in CI) |

Flow stages use 8 threads (`NUM_CORES`), detailed routing and the ECO stage 12 (`ROUTE_CORES`), and the sign-off run 12 (`SIGNOFF_CORES`). Detailed routing peaks at about 27 GB, so two cannot run side by side on a 47 GB machine: `ROUTE_LOCK` names a lock file that every detailed route of the base and of the revisions holds. The stage stamps include the thread count: a flow target called with another `NUM_CORES` rebuilds its stages.

Required tools: the sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `/opt/orfs/flow` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module, and GNU make. Only `signoff` signs off: a result counts as signed off only with SIGNOFF PASS.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `trc_top` |
| `macros/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode and the flow's constraints |
| `flow/` | flow settings and hook scripts (floorplan, power grid, scan, clock tree, routing, ECO stage) |
| `scripts/` | the project's own checks, the hand-off views and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | test inputs written for the project's own checks |
