# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R7 (the base): logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

**Release 1.1** is the release of record, declared at the commit that adds this line; its runs are R12 (`signoff run --release`) at commit 089c87a, whose flow and configuration files are those of the release commit (`runs/r11_release.rst`, "Release 1.1"). It is made of:

- the base: R9's build, reused from release 1.0 (R10 at 7c85a01), no base input changed since;
- ECO 1: run E13, built with the flow of commit bb2a6da;
- the ECO revision: run E14, built on E13 with the same flow.

Each of the three gives `SIGNOFF PASS` in `signoff run --release` (R12), and ECO 1 and the ECO revision in their `--record` runs too, which renewed their rows of `runs/signoff.csv`. The own checks pass on all three but the clock skew within one branch, which is open in `signoff/pending`. So each is **SIGNOFF PASS, with the own clock-skew check open**. The views of both revisions were rebuilt with them.

In release 1.1 the ECO revisions keep every segment, via and patch of all 1,662 clock nets of the tree (`make ecoN-clock-wires`, part of `make signoff`). The only clock nets that change are the two leaves that take the ECO revision's new registers, `clknet_leaf_66_mc_clk_regs` and `clknet_leaf_11_u_regs.reg_clk`, and each only gains the wire to its new register (21 and 11 shapes). Release 1.0 (7c85a01) moved 57 clock nets in ECO 1 and four more in the ECO revision.

The clock insertion at TT is still 7.3 ps (ECO 1) and 7.5 ps (the ECO revision) above the base's. The cause: while the router runs, the held clock nets are special nets, and the router keeps new wires at the technology's spacing from them, not at the trunks' double-spacing rule. So new wires run 2,261 um beside the trunks inside that rule (3.8 um in the base, `make ecoN-rule-spacing`). Run E15 kept the rule (6.8 um) and brought the insertion to within 2.2 ps of the base's, but then missed setup by 2.3 ps with the move budget spent. It is not released (see "Open").

ECO revision figures below are E14's and ECO 1's are E13's (sign-off, R12 and the `--record` runs) unless another run is named. Base figures are R7's, equal in R8, R9 and R10. SRAM paths rest on the macros' typical-only views, so their timing, power and IR figures are estimates.

| target | specification | base (first stepping) | ECO revision (second stepping) |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +6.2 ps (`func`, SS, ring 1's arbiter to its write count) | +10.1 ps (`func`, SS); ECO 1 alone +1.2 ps (E13) |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | +8.9 ps (FF, a functional D pin) | +4.5 ps (FF); ECO 1 alone +4.4 ps (E13) |
| grant-and-pop loop | 80 ps reserve in the base, for ECO 1 | 104.7 ps at sign-off (`make loop-slack`), 143.6 ps at placement | ECO 1 spends it: 13.4 ps left at sign-off (`make eco2-loop-slack`); ECO 1 alone 5.6 ps (E13) |
| port registers against the mean clock arrival | 50 ps | 17.4 ps (SS) | 21.3 ps (SS) |
| clock-pin slew | 60 ps at TT | 48.8 ps | 48.8 ps |
| slew, capacitance | 320 ps, 23.04 fF | 270.3 ps (SS), 13.1 fF (FF) | 290.3 ps (SS), 13.1 fF (FF) |
| clock skew within every branch | 30 ps at SS, TT, FF | **42.5, 30.9, 31.7 ps** (ungated with the SRAMs), open; 78 of 79 branches within 30 ps; best so far R5 with 34.4, 30.1, 29.0 ps | **43.1, 31.4, 31.3 ps** (the same branch), open; 78 of 79 branches within 30 ps |
| clock insertion | 300 ps at TT | 254.3 ps | 261.8 ps (ECO 1: 261.6 ps; E15, not released: 256.5 ps) |
| ring throughput | >= 4000 records per 1000 cycles | 4000 (bench `test=workload`) | 4000 |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench passes |
| ECO 1 function | FINAL ahead of STEP above 384 records | not in the base | bench 16 of 16 items, and sign-off's equivalence and RTL check against the patched sources |
| ECO 2 function | sticky sample-missed status and its mask | not in the base | the same |
| cells | about 50,000 (45,000 to 55,000 placed) | 51,577 placed; 52,947 synthesized; 56,737 in the final layout | the base's placement; 53,383 synthesized; 57,747 in the final layout |
| moved instances | at most 400 per ECO | not applicable | ECO 1: 400 start instances resized or moved by the stage's count, of them 79 moved by sign-off's `cells_moved` (1,060 cells added, 104 removed, 400 resized, E13); ECO 2: 49 by the stage's count, 0 moved (76 added, 22 removed, 49 resized, E14) |
| outline | 1.8:1; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um, die 129.330 x 231.120 um = 29,891 um2 | the base's, frozen; clock tree, pins and pin order frozen too, the supply grid and macros compared (`make eco2-supply`) |
| utilization | 46% | 47.6% placed | the base's placement |
| SLVT share | <= 25% of cells | 5.5% | 6.6% |
| M7 band | one third of the core width, east, kept clear | no M7 shape inside | no M7 shape inside |
| scan chains | 0 to 7 within 5%, 8 on `cfg_clk` | 1,176 flops each, chain 8 with 80 | chain 3 with 1,178 (both new flops), the others as in the base; shift passes through all 9 |
| hold buffers | few on scan inputs | 2,847, of them 1,025 on scan inputs only (`make hold-classes`) | not counted |
| static IR drop | <= 3% per rail | 2.89% (estimate) | 2.89% (estimate) |
| routing, DRC, LVS | clean | clean | clean |
| equivalence, RTL check, gate-level bench | pass | pass | pass |
| RTL lines and branches covered | >= 90% | all lines; 278 of 279 branches (`trc_filter.sv:152` is reached by no functional input) | all 797 lines; 290 of 291 branches (`trc_filter.sv:152`) |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, which leaves out the long bench that catches the other two | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, the base's two survivors |
| power on the workload | reported | 62.6 mW at TT (estimate) | 62.6 mW at TT (estimate) |

Run records: `runs/r11_release.rst` (E11 to E15, R12 and release 1.1), `runs/r10_release.rst` (R9, E8 to E10, R10 and the release), `runs/r9_eco.rst` (R8 and ECO 1's E7), `runs/r8_eco.rst` (ECO 1, E3 to E6), `runs/r7_release.rst` (R7), `runs/r6_eco.rst` (R6 and the first ECO runs), `runs/r4_closure.rst` (R4 and R5), `runs/README.rst` (every run).

## Closed and open

Closed:
- Interface specification, design specification, integration notes for both revisions and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs, and a long bench for counter carries and the loss limit.
- The flow to GDS, the repair stage on the routed database, finishing, and the hand-off views of both revisions (`make views`, `make eco2-views`).
- The base signed off (R7, again in R8, R9 and R10), and `signoff run --release` on it.
- ECO 1 and ECO 2 as patches to the RTL, specifications, model and bench (`eco/`), with their sign-off configurations; CI runs their function checks (`make ci-eco`).
- The ECO stage on the routed database (`scripts/eco.mk`, `flow/eco/`): synthesis of the patched sources, the cone copy, placement of the new cells with every other instance locked, the new flops on the nearest leaf of their own branch and in the nearest scan chain, the incremental global route and a detailed route around the old wires that holds every clock net's wires with their patches (from bb2a6da), a bridge from each new register to its leaf's nearest old register, added to the leaf after the route, the timing rounds (off from E11), the threshold swaps, fill and GDS, each a make target redone when its inputs change.
- In release 1.1 (R12, runs at 089c87a): ECO 1 (E13) and the ECO revision (E14), each SIGNOFF PASS with the own clock-skew check open, and `signoff run --release` on each and on the base, within the move budget of 400. The clock tree's cells, places, sinks and wires are frozen: all 1,662 clock nets keep every segment, via and patch, but for the two leaves that gain a wire to the new registers (`make ecoN-clock-wires`, seen to fail on a moved segment and on a widened patch, and to pass a wire written again unchanged). Pins, pin order and outline are frozen, and the supply grid and macros are as in their start (`make ecoN-supply`, seen to fail on a missing via and a turned macro). Release 1.0 (7c85a01, E9 and E10) kept the tree's cells but moved 61 clock nets' wires.
- The grant-and-pop loop kept its 80 ps reserve in the base (104.7 ps in R7), and ECO 1 closes on it at sign-off without moving the tree or the macros.
- Slew at SS, clock-pin slew at TT and the port registers' distance from the mean arrival, each missed in R3 and met in R4 (`runs/r4_closure.rst`).
- Hold buffers counted by endpoint and cut by ordering the scan chains by clock leaf (`make hold-classes`).
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures, clock skew within every branch and insertion, the loop's reserve, scan shift through every chain, the four-state reset simulation, the abstract's M7 band, and for the ECO revisions the supply-grid and macro comparison and the clock wire comparison.
- Why the ECO revisions' clock wires moved in release 1.0, read segment by segment: the patch's repair resized or swapped 50 registers on 27 leaves and cleared them, and the router moved 30 more clock nets near the patch; the "197 rerouted ruled nets" of E8 and E9 were the same shapes written again. Why E11's held wires failed sign-off: the held shapes lacked the wires' 12,425 patches (taper and minimum-area rectangles). The 630 violations that the router reads between the base's clock wires and the rails lie where the tree does not meet its own double-spacing rule (18 to 27 nm against 36 nm) but meets the technology's 18 nm (`runs/r11_release.rst`).

Open:
- Clock skew within a branch, in every revision: the ungated branch with the SRAM clock pins spreads 42.5, 30.9 and 31.7 ps at SS, TT and FF in the base (R7) and 43.1, 31.6, 31.2 ps in the ECO revision, against 30 ps (best R5: 34.4, 30.1, 29.0 ps); the other 78 branches are within 30 ps. The leaf balance steps by one clock buffer on estimated wires, and the routed result came out 14 ps wider than the tree stage's estimate; a finer step or a second balance on global-route parasitics is the next attempt. Four attempts (R1 to R4) have not closed it, so it stays in `signoff/pending`.
- The trunks' spacing rule against the ECO's wires. In E13 and E14 new wires run 2,261 and 2,330 um beside the 197 ruled clock nets inside the tree builder's double spacing (base 3.8 um; `make ecoN-rule-spacing`, a report). The router keeps new wires at the technology's spacing from the held clock nets, which are special nets while it runs. That coupling puts the insertion at TT 7.3 and 7.5 ps above the base's (261.6 and 261.8 ps against 254.3), with the spread over all sinks 6.9 and 7.1 ps wider. E15 (commit 9ec2128) kept the rule with routing obstructions along the trunks and brought the insertion to within 2.2 ps of the base's (256.5 ps). But its threshold swaps ended at -2.3 ps of setup with the move budget spent, so it is not released, and the obstructions were taken out again (39e46f2).
- ECO 1 meets setup only by the threshold swaps, at +1.2 ps at sign-off (E13), with the move budget spent to the last instance: 400 of 400 by the stage's count, 79 by sign-off's `cells_moved`, which leaves resized cells out. The patch's repair changed 337 start instances, most on estimates that it derates for the detour of the opened nets (1.4 times the platform's wire RC). The timing rounds' reroute stopped at 3,816 violations once in E11 (cause not found, before the patches were held), and the rounds are off (`ECO_TIMING_ROUNDS = 0`). The patch's size is the next lever: 842 cells, about half of them copies of the pointer registers' cones, and copies of start gates that still exist were not reused. The loop slack after ECO 1 is 5.6 ps at sign-off (E9: 17.1 ps).
- The base's repair stage runs its router for all 64 passes in each round, since the router reads about 630 violations between the clock tree's kept wires and the supply rails that its first route had left clean (R9); about 80 minutes of the stage change nothing. The stage does not count its router's violations, and the layout is judged by the sign-off deck, which passed. The ECO stage's route takes the clock rule off kept wires for that reason; the base's stage is left as signed off, since a change would rebuild the base.
- A complete `make signoff` from an empty build folder does not fit one working session here (about seven hours; see "Use" for the measured stage times), and a release check of 1.0 on another machine of the same kind was still in the base's repair stage after 4 hours 55 minutes. The stage stamps let a stopped `make signoff` go on where it stopped, and R10 is such a run.
- ECO 1 costs more than the plan's 60 gates and one flop: its patch adds 842 cells and no flop, about 105 per arbiter for the round robin of FINAL records, the fill test and the select, and the rest for copies of the pointer registers' cones (`eco/eco1/1_rtl.patch`, reason in its specification change). The specification's "about 550 more cells" was not measured again.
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

Run times measured here (15 cores, 47 GB; `runs/r11_release.rst`, "Run times of a clean build"): the base about 4.5 hours from an empty build folder (R9: synthesis to placement 13 minutes, clock tree 13, global route 7, detailed route 82, the repair stage on the routed database 148, finishing 6), ECO 1 about 1.5 hours with its timing rounds (E9) and 45 minutes of ECO stage from its patch without them (E13: patch 15.6, route 17.6, timing and swaps 4.5, finishing 3.4, views 4.0), the ECO revision about 40 minutes (E14, with its plan), and each sign-off run 30 to 40 minutes. The base's repair stage runs its router to the pass limit in both rounds; a release check of 1.0 on another machine of the same kind was still in its first round after 4 hours 55 minutes, with router passes of 26 to 28 minutes. So a complete `make signoff` takes about seven hours here and may not fit one working session.

A stopped `make signoff` is continued by calling it again in the same checkout: each stage's stamp holds the content of its inputs, so a stage whose outputs exist and whose inputs are unchanged is not run again, and a stage that was stopped starts from its beginning (a detailed route from pass 0). `make -n` does not show this, since the stamps are checked by commands that always run.

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists and SDC in `build/views/` |
| `make check-floorplan`, `layout-figures`, `clock-skew`, `loop-slack`, `scan-shift`, `reset-xcheck` | the project's own checks; each has a `test-` target that must see it fail |
| `make hold-classes` | hold buffers of a database by the pin kind that they feed (a report) |
| `make eco-src` | copies of the sources with the ECO patches applied, in `build/eco1/src` and `build/eco2/src` |
| `make eco1`, `eco2` and their steps (`ecoN-synth`, `-plan`, `-patch`, `-route`, `-timing`, `-final`, `-views`, `-supply`, `-clock-wires`, `-rule-spacing`, `-checks`, `signoff-ecoN`) | the ECO revisions on the routed database: ECO 1 on the base's (`ECO_BASE`), ECO 2 on ECO 1's; a patch that leaves more than `ECO_ROUTE_ANEW` (10,000) nets open is routed anew from its guides |
| `make ci-eco` | lock, design and bench of both ECO configurations on their patched sources |
| `make early`, `placed-figures`, `picture`, `bench` | early sign-off on the placed database, placed figures, the layout picture, the bench alone |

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
