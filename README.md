# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R7 (the base): logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

The base revision (first stepping) is **signed off at commit 490a43e**: run R7 gave `SIGNOFF PASS` on `signoff/trc.toml` (29 checks passed). R7 is `make -j2 signoff` in R6's checkout, a clean clone of 9443591 with an empty build folder, called again at ff30170, 04f12fc and 490a43e; the stage stamps redid only the stages whose inputs had changed, which for the base was the repair stage on the routed database and what follows it (`runs/r7_release.rst`). `signoff run signoff/trc.toml --release` on R7's build passed too (29 checks). Later commits change the ECO stage, records and documents only, none of the base's stage inputs. The project's own checks pass except the clock skew within a branch, which stays open in `signoff/pending`. Run R8 built the base again from a clean checkout of eabe735 on a new machine (`make -j2 verdict-base`, `runs/r9_eco.rst`): `SIGNOFF PASS` (28 checks passed; the lock is compared by `signoff lock`, which passed) with R7's figures, and the same own-check verdicts. The ECO revision (second stepping) is **not signed off**. ECO 1's plan now adds 842 cells in place of 1,866 (commit 39c7d62): each new grant is the base's grant with a select after it, and only the pointer registers take copies of their cones. On R8's database (run E7) its patch met setup (+4.3 ps) and hold (+10.0 ps) on placement estimates and the start's extraction, with 239 start instances moved or resized; its detailed route, of the 1,844 opened nets around the old wires, left 11,676 violations after pass 0 and 2,237 after pass 1 (the base's own route: 20,190 and 2,963) and was stopped with its working session. ECO 1's timing after the route, finishing and sign-off, ECO 2, and the release runs follow. Run R9 built the base a third time, from a clean checkout of 9d9b077 on another new machine: `SIGNOFF PASS` (28 checks passed) with R7's figures (`runs/r10_release.rst`). Its repair stage showed why E7's route could not have ended clean: a router started again on the routed block reads about 630 spacing violations between the clock tree's kept wires, which carry the tree builder's double-spacing rule, and the supply rails, and no pass clears them (both repair rounds ended their 64 passes at 630; the same database read with the rule taken off showed none). The ECO stage's detailed route now takes that rule off the kept clock nets while the router runs and gives it back afterwards; ECO 1's route with that change (E8, on R9's database, whose plan and patch gave E7's figures) ended clean after 8 passes in 18 minutes (10,355, 1,646 and 1,095 violations after passes 0 to 2; E7: 11,676 and 2,237 after passes 0 and 1 at about three times the time); the end of the session stopped the run before its timing step. The step counted all 197 clock nets' wires as changed by the router, which was not looked into. Base figures below come from R7 and are equal in R8 unless another run is named.

| target | specification | base (first stepping) | ECO revision (second stepping) |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +6.2 ps (`func`, SS, ring 1's arbiter to its write count) | not built |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | +8.9 ps (FF, a functional D pin) | ECO 1 after its patch: +10.0 ps on placement estimates (E7); not timed after its route |
| grant-and-pop loop | 80 ps reserve in the base, for ECO 1 | 104.7 ps at sign-off (`make loop-slack`), 143.6 ps at placement | ECO 1 spends it: setup -635.7 ps before and +4.3 ps after the patch's repair, on placement estimates for the changed nets and the start's extraction for the others (E7, SS); not timed after its route. The earlier plan missed by 241.7 ps after its route (E5) |
| port registers against the mean clock arrival | 50 ps | 17.4 ps (SS) | not built |
| clock-pin slew | 60 ps at TT | 48.8 ps | not built |
| slew, capacitance | 320 ps, 23.04 fF | 270.3 ps (SS), 13.1 fF (FF) | not built |
| clock skew within every branch | 30 ps at SS, TT, FF | **42.5, 30.9, 31.7 ps** (ungated with the SRAMs), open; 78 of 79 branches within 30 ps; best so far R5 with 34.4, 30.1, 29.0 ps | not built |
| clock insertion | 300 ps at TT | 254.3 ps | not built |
| ring throughput | >= 4000 records per 1000 cycles | 4000 (bench `test=workload`) | 4000 (bench on the patched sources) |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench passes on the patched sources |
| ECO 1 function | FINAL ahead of STEP above 384 records | not in the base | bench 16 of 16 items on the patched sources (`make ci-eco`) |
| ECO 2 function | sticky sample-missed status and its mask | not in the base | bench 16 of 16 items on the patched sources (`make ci-eco`) |
| cells | about 50,000 (45,000 to 55,000 placed) | 51,577 placed; 52,947 synthesized; 56,737 in the final layout | ECO 1 on R8's database: 842 added, 99 removed by the patch (E7; the earlier plan: 1,866 and 1,180, E5) |
| moved instances | at most 400 per ECO | not applicable | ECO 1 on R8's database: 239 moved or resized by its patch (E7, stage's count); the timing step after the route holds the start's instances (commit c768b05). The earlier plan needed 555 after its timing repair (E5), and the stage stopped it. The sign-off figure `cells_moved` on R3's patch was 54, since it leaves resized and removed cells out |
| outline | 1.8:1; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um, die 129.330 x 231.120 um = 29,891 um2 | the base's, frozen |
| utilization | 46% | 47.6% placed | not built |
| SLVT share | <= 25% of cells | 5.5% | not built |
| M7 band | one third of the core width, east, kept clear | no M7 shape inside | not built |
| scan chains | 0 to 7 within 5%, 8 on `cfg_clk` | 1,176 flops each, chain 8 with 80 | not built |
| hold buffers | few on scan inputs | 2,847, of them 1,025 on scan inputs only (`make hold-classes`) | not built |
| static IR drop | <= 3% per rail | 2.89% (estimate) | not built |
| routing, DRC, LVS | clean | clean | ECO 1 (E7): 2,237 router violations after pass 1 (the base's route: 2,963), about 630 of them most likely the clock-rule reading of R9 (`runs/r10_release.rst`), stopped; sign-off DRC and LVS not run |
| equivalence, RTL check, gate-level bench | pass | pass | not built |
| RTL lines and branches covered | >= 90% | all lines; 278 of 279 branches (`trc_filter.sv:152` is reached by no functional input) | with the long bench (commit dab03a5): ECO 1's sources all 792 lines and 288 of 289 branches, the ECO revision's all 797 lines and 290 of 291 branches (`trc_filter.sv:152` in both) |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, which leaves out the long bench that catches the other two | 30 of 30 and 20 of 20 on each revision's patched sources, with the long bench (commit dab03a5) |
| power on the workload | reported | 62.6 mW at TT (estimate) | not built |

SRAM paths rest on the macros' typical-only views, so their timing figures are estimates. Run records: `runs/r9_eco.rst` (R8 and ECO 1's E7), `runs/r8_eco.rst` (ECO 1, E3 to E6), `runs/r7_release.rst` (R7), `runs/r6_eco.rst` (R6 and the first ECO runs), `runs/r4_closure.rst` (R4 and R5), `runs/README.rst` (every run).

## Closed and open

Closed:
- Interface specification, design specification, integration notes for both revisions and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs, and a long bench for counter carries and the loss limit.
- The flow to GDS, the timing ECO stage on the routed database, finishing, and the hand-off views (`make views`).
- The base signed off (R7, commit 490a43e): the repair stage on the routed database repairs a setup or hold miss of its extracted result in a second round.
- The grant-and-pop loop keeps its 80 ps reserve for ECO 1 at sign-off (104.7 ps in R7, `make loop-slack`).
- Slew at SS, clock-pin slew at TT and the port registers' distance from the mean arrival, each missed in R3 and met in R4 (`runs/r4_closure.rst`).
- Hold buffers counted by endpoint and cut by ordering the scan chains by clock leaf (`make hold-classes`).
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures, clock skew within every branch and insertion, the loop's reserve, scan shift through every chain, the four-state reset simulation, the abstract's M7 band, and for the ECO revisions the supply-grid and macro comparison.
- ECO 1 and ECO 2 as patches to the RTL, specifications, model and bench (`eco/`), with their sign-off configurations; CI runs their function checks (`make ci-eco`).

Open:
- Clock skew within a branch: in R7 the ungated branch with the SRAM clock pins spreads 42.5, 30.9 and 31.7 ps at SS, TT and FF against 30 ps (best R5: 34.4, 30.1, 29.0 ps); the other 78 branches are within 30 ps. The leaf balance steps by one clock buffer on estimated wires, and the routed result came out 14 ps wider than the tree stage's estimate; a finer step or a second balance on global-route parasitics is the next attempt. Four attempts (R1 to R4) have not closed it, so it stays in `signoff/pending`.
- The ECO revision. ECO 1's first plan added 1,866 cells and removed 1,180, since it copied the staging muxes of two rings and every grant with the round robin in front of it. Its runs E3 to E6 on R7's database (`runs/r8_eco.rst`): packed into one area where the arbiters and slots meet, the new cells kept thousands of router violations there until four sites of padding spread them (E5, routed anew, clean after 12 passes); its extracted timing then missed setup by 241.7 ps on a chain of new cells that the padding had spread out of line, and 107 setup and all 30 hold misses lay on base paths, since the clock and every net had been routed again; its timing repair met the margins only with 555 start instances changed, over the 400 allowed. E6 routed only the opened nets around the old wires and was stopped after three passes (3,071 violations). Commit 39c7d62 changed the plan: each cut keeps its old driver and the new logic drives its loads, nets that only come near an old function are not cut, and `grant[0]` is cut where the cut in front of it is inexact (`runs/r9_eco.rst`). ECO 1 now adds 842 cells and its patch removes 99; on R8's database (E7) the fullest 5 um square with new cells holds 78% (E5: 84%), no new cell moved more than 9.8 um in legalization, and the patch's repair met setup (+4.3 ps) and hold (+10.0 ps) on placement estimates with 239 start instances changed. E7's detailed route (opened nets routed around the old wires, with the clock and unchanged nets on their signed-off wires) left 11,676 violations after pass 0 and 2,237 after pass 1, fewer than the base's own route (20,190 and 2,963), and was stopped with its working session. Still to come: ECO 1's timing after the route (the start's instances held, commit c768b05), finishing, views and sign-off; ECO 2 on ECO 1's routed database (its plan of 55 cells and its patch ran on a stand-in start, `runs/r9_eco.rst`); `make release` and release 1.0.
- The base's repair stage runs its router for all 64 passes in each round, since the router reads about 630 violations between the clock tree's kept wires and the supply rails that its first route had left clean (R9, `runs/r10_release.rst`); about 80 minutes of the stage change nothing. The stage does not count its router's violations, and the layout is judged by the sign-off deck, which passed in R7 and R8. The ECO stage's route takes the clock rule off kept wires for that reason; the base's stage is left as signed off, since a change would rebuild the base.
- A complete `make signoff` does not fit one working session here: the base takes about four and a half hours of run time (R8 from a clean checkout: 4 hours 13 minutes to the GDS, of them about 100 minutes for the repair stage with its two router passes; 19 minutes for the sign-off run and 10 for the own checks), and each revision adds an estimated two to three hours, most of it in detailed routing. The stage stamps let a stopped `make signoff` go on where it stopped.
- ECO 1 costs more than the plan's 60 gates and one flop: its patch adds 842 cells and no flop, about 105 per arbiter for the round robin of FINAL records, the fill test and the select, and the rest for copies of the pointer registers' cones (`eco/eco1/1_rtl.patch`, reason in its specification change).
- Room around the ring arbiters and the register block for the ECO cells was not reserved. ECO 1's patch places each new cell at the middle of its placed neighbours and legalizes it, with four sites of padding, while every other cell is locked. With the smaller plan the area where the arbiters meet stays below 80% (E7), but the padding, chosen for the larger plan, still spreads the loop's chain; whether two sites would do has not been tried.
- Repeated code that `duplicates` still lists: the scan, reset and bench top levels declare the same port list each, and the three repair stages on a routed database each report their slack with the same lines. The cells and nets of a repair, the retried detailed route and the scan-chain walk are shared procedures in `flow/lib/`.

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

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists and SDC in `build/views/` |
| `make check-floorplan`, `layout-figures`, `clock-skew`, `loop-slack`, `scan-shift`, `reset-xcheck` | the project's own checks; each has a `test-` target that must see it fail |
| `make hold-classes` | hold buffers of a database by the pin kind that they feed (a report) |
| `make eco-src` | copies of the sources with the ECO patches applied, in `build/eco1/src` and `build/eco2/src` |
| `make eco1`, `eco2` and their steps (`ecoN-synth`, `-plan`, `-patch`, `-route`, `-timing`, `-final`, `-views`, `-supply`, `-checks`, `signoff-ecoN`) | the ECO revisions on the routed database: ECO 1 on the base's (`ECO_BASE`), ECO 2 on ECO 1's; a patch that leaves more than `ECO_ROUTE_ANEW` (10,000) nets open is routed anew from its guides |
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
