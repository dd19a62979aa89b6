# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R14 (the base): logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

**Release 1.3** (runs R14, R15, E26, E28 and R16, built at commit 99343b2) is the release of record. It carries the RTL of commit 238c514, which mends two faults that release 1.2 (R9, E19, E20, R13) still has in every revision: a flush in the cycle in which a slot's FINAL is granted flagged the slot's next record although nothing was lost, and the snapshot select assertion failed after a clean reset from some power-up states (see "RTL freeze"). Every revision is built again with it (`runs/r14_rebuild.rst`):

- the base: run R14, built from an empty build folder at 238c514 (2 hours 9 minutes), is **SIGNOFF PASS** in its `--record` run at 47f0327, which renewed the base's rows of `runs/signoff.csv`, and in `signoff run --release` at 3fe93d7 (R15), whose base files are 238c514's.
- ECO 1: run E26, on R14's routed database with the flow of 570d2fe (the same for ECO 1 as 99343b2's), is **SIGNOFF PASS** in its `--record` run, which renewed ECO 1's rows of `runs/signoff.csv`, and in `signoff run --release` (R16). Its detailed route stopped once on a pin without an access point, as E24's did, and went on clean in a fresh session.
- the ECO revision: run E28, on E26's routed database at 99343b2, is **SIGNOFF PASS** in its `--record` run, which renewed the ECO revision's rows, and in `signoff run --release` (R16).

The project's own checks pass on all three but the clock skew within one branch, which is open in `signoff/pending` (32.6, 32.4 and 33.2 ps at SS in the base, ECO 1 and the ECO revision, against 30; TT and FF within). So each revision is **SIGNOFF PASS, with the own clock-skew check open**.

Every ECO patch and ECO script of release 1.2 serves release 1.3 too, so none is kept apart outside the build; the ECO revision's list of clock leaves that may gain a wire now names R14's leaves. Release 1.2's layouts rebuild at commit 789ee95.

Figures below are R14's for the base and E28's for the ECO revision, from sign-off and the own checks, with ECO 1's (E26) where named. SRAM paths rest on the macros' typical-only views, so their timing, power and IR figures are estimates: the base's worst setup path ends at a histogram macro's write data.

| target | specification | base (first stepping), R14 | ECO revision (second stepping), E28 on ECO 1's E26 |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +7.2 ps (`func`, SS, a histogram register to its macro's write data; estimate) | +0.1 ps (`func`, SS, slot 2's `read_hot[1]` to ring 3's crossbar, `stage_data[16]`); ECO 1 alone +0.2 ps on the same path (E26) |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | +9.8 ps (FF, a cause counter to its snapshot) | +9.0 ps (FF); ECO 1 alone +8.0 ps (E26) |
| grant-and-pop loop | 80 ps reserve in the base, for ECO 1 | 99.0 ps at sign-off (`make loop-slack`, at `g_slot[4].u_slot.level[1]`) | ECO 1 spends it: 10.8 ps left at sign-off (`make eco2-loop-slack`); ECO 1 alone 10.3 ps (E26) |
| port registers against the mean clock arrival | 50 ps | 13.9 ps (SS) | 15.0 ps (SS) |
| clock-pin slew | 60 ps at TT | 55.7 ps | 56.4 ps |
| slew, capacitance | 320 ps, 23.04 fF | 261.5 ps (SS), 14.2 fF (FF) | 284.4 ps (SS), 14.2 fF (FF) |
| clock skew within every branch | 30 ps at SS, TT, FF | **32.6**, 25.3, 28.1 ps (the ungated branch with the SRAMs), open at SS; 78 of 79 branches within 30 ps at SS, all 79 at TT and FF | **33.2**, 24.9, 27.7 ps (the same branch), open at SS; ECO 1 32.4, 25.6, 28.3 ps (E26); 78 of 79 branches within 30 ps at SS |
| clock insertion | 300 ps at TT | 268.7 ps | 268.8 ps (ECO 1: 268.8 ps) |
| ring throughput | >= 4000 records per 1000 cycles | 4000 (bench `test=workload`) | 4000 |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench passes |
| ECO 1 function | FINAL ahead of STEP above 384 records | not in the base | bench 16 of 16 items, and sign-off's equivalence and RTL check against the patched sources |
| ECO 2 function | sticky sample-missed status and its mask | not in the base | the same |
| cells | about 50,000 (45,000 to 55,000 placed) | 51,712 placed; 53,035 synthesized; 57,089 in the final layout | R14's placement; 53,525 synthesized; 57,924 in the final layout |
| moved instances | at most 400 per ECO | not applicable | ECO 1 (E26): 136 moved by sign-off's `cells_moved`, 576 resized by its `cells_resized` (the stage's count: 440 changed in their place), 96 removed; ECO 2 (E28): none moved or resized, 22 removed, 71 added |
| outline | 1.8:1; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um, die 129.330 x 231.120 um = 29,891 um2 | the base's, frozen; clock tree, pins and pin order frozen too, the supply grid and macros compared (`make eco2-supply`) |
| utilization | 46% | 47.1% placed (`make check-floorplan`) | the base's placement |
| SLVT share | <= 25% of cells | 5.9% | 7.5% |
| M7 band | one third of the core width, east, kept clear | no M7 shape inside | no M7 shape inside |
| scan chains | 0 to 7 within 5%, 8 on `cfg_clk` | 1,176 flops each, chain 8 with 80 | chain 3 with 1,178 (both new flops), the others as in the base; shift passes through all 9 |
| hold buffers | few on scan inputs | 3,115, of them 1,061 on scan inputs only (`make hold-classes`) | not counted |
| static IR drop | <= 3% per rail | 2.88% (estimate) | 2.88% (estimate) |
| routing, DRC, LVS | clean | clean | clean |
| equivalence, RTL check, gate-level bench | pass | pass | pass |
| RTL lines and branches covered | >= 90% | all 781 lines; 280 of 281 branches (`trc_filter.sv:152` is reached by no functional input); with `--release`, which leaves out the long bench, 776 lines and 279 branches (the loss count's saturation, `trc_slot.sv:404`, is reached only by the long bench) | all 797 lines; 292 of 293 branches (`trc_filter.sv:152`); with `--release` 792 lines and 291 branches (`trc_slot.sv:404` reached only by the long bench) |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, which leaves out the long bench that catches the other two | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, the base's two survivors |
| power on the workload | reported | 62.4 mW at TT (estimate) | 62.5 mW at TT (estimate) |

Run records: `runs/r14_rebuild.rst` (R14 and E21 onwards: the mended slot, every revision built again), `runs/r12_release.rst` (E16 to E20, R13 and release 1.2), `runs/r11_release.rst` (E11 to E15, R12 and release 1.1), `runs/r10_release.rst` (R9, E8 to E10, R10 and the release), `runs/r9_eco.rst` (R8 and ECO 1's E7), `runs/r8_eco.rst` (ECO 1, E3 to E6), `runs/r7_release.rst` (R7), `runs/r6_eco.rst` (R6 and the first ECO runs), `runs/r4_closure.rst` (R4 and R5), `runs/README.rst` (every run).

## Closed and open

Closed:
- Interface specification, design specification, integration notes for both revisions and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs, and a long bench for counter carries and the loss limit.
- A flush in the cycle in which a slot's FINAL is granted no longer flags the slot's next record (commit 238c514, design review RS-6): the bench's `test=slots` sweeps a flush write across a lone FINAL's grant and accepts only the two outcomes that the interface specification allows, and fails on the RTL before the mend. The snapshot select assertion now holds from every power-up state: `make bench-starts` runs `test=power_up` from 32 random flop and memory states with the design's assertions compiled in, and 5 of the 32 failed before the mend (`runs/r14_rebuild.rst`).
- The flow to GDS, the repair stage on the routed database, finishing, and the hand-off views of both revisions (`make views`, `make eco2-views`).
- The base signed off (R7, again in R8, R9, R10 and R13), and `signoff run --release` on it; built again from an empty build folder with the mended slot in R14, which passes sign-off's `--record` and `--release` runs.
- ECO 1 and ECO 2 as patches to the RTL, specifications, model and bench (`eco/`), with their sign-off configurations; CI runs their function checks (`make ci-eco`).
- The ECO stage on the routed database (`scripts/eco.mk`, `flow/eco/`): synthesis of the patched sources, the plan (cut functions and the registers' next states synthesized together, copies only of what is left), placement of the new cells with every other instance locked, the new flops on the nearest leaf of their own branch and in the nearest scan chain, the incremental global route and a detailed route around the old wires that holds every clock net's wires with their patches (from bb2a6da) and keeps new wires out of the trunks' rule spacing on M3 to M7 (from ba87369), a bridge from each new register to its leaf's nearest old register, added to the leaf after the route, the timing rounds (off from E11), the threshold swaps, fill and GDS, each a make target redone when its inputs change.
- In release 1.2 (R13, runs at 789ee95): ECO 1 (E19) and the ECO revision (E20), each SIGNOFF PASS with the own clock-skew check open, and `signoff run --release` on each and on the base, within the move budget of 400. New wires keep the clock trunks' double-spacing rule: routing obstructions along the held trunks on M3 to M7 while the router runs, 5.2 um inside the rule in ECO 1 against 3.8 um in the base (`make ecoN-rule-spacing`, seen to fail on a 20 um wire planted beside a trunk). ECO 1's patch is its new logic only: the pointer registers' next states are synthesized with the cut functions, and the new logic is mapped again as one (631 cells, 1.1: 842). Release 1.1 (c3fc007, E13 and E14) broke the rule over 2,261 um. The clock tree's cells, places, sinks and wires are frozen: all 1,662 clock nets keep every segment, via and patch, but for the two leaves that gain a wire to the new registers (`make ecoN-clock-wires`, seen to fail on a moved segment and on a widened patch, and to pass a wire written again unchanged). Pins, pin order and outline are frozen, and the supply grid and macros are as in their start (`make ecoN-supply`, seen to fail on a missing via and a turned macro). Release 1.0 (7c85a01, E9 and E10) kept the tree's cells but moved 61 clock nets' wires.
- In release 1.3 (R14 and R15, E26, E28 and R16, at 99343b2): the base, ECO 1 and the ECO revision on the mended RTL, each SIGNOFF PASS in its `--record` run and in `signoff run --release`, with the own clock-skew check open. ECO 1 moves 136 start instances (sign-off's `cells_moved`) of the 400 allowed, the ECO revision none. All 1,635 clock nets keep every segment, via and patch in ECO 1, and in the ECO revision but for the wire to each new register on its leaf (11 and 15 shapes). New wires run 2.9 um inside the trunks' rule in ECO 1, against 2.0 um in R14. ECO 1's detailed route stopped once on a pin without an access point and went on clean in a fresh session (commit 570d2fe).
- The grant-and-pop loop kept its 80 ps reserve in the base (104.7 ps in R7), and ECO 1 closes on it at sign-off without moving the tree or the macros.
- The base's repair stage holds the clock nets' wires while its router runs, as the ECO route does: 18 minutes and 0 violations in R14, against 148 minutes and two rounds to the pass limit in R9, so the base takes 2 hours 9 minutes from an empty build folder (`runs/r14_rebuild.rst`).
- Slew at SS, clock-pin slew at TT and the port registers' distance from the mean arrival, each missed in R3 and met in R4 (`runs/r4_closure.rst`).
- Hold buffers counted by endpoint and cut by ordering the scan chains by clock leaf (`make hold-classes`).
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures, clock skew within every branch and insertion, the loop's reserve, scan shift through every chain, the four-state reset simulation, the abstract's M7 band, and for the ECO revisions the supply-grid and macro comparison, the clock wire comparison and the trunks' rule spacing.
- Why the ECO revisions' clock wires moved in release 1.0, read segment by segment: the patch's repair resized or swapped 50 registers on 27 leaves and cleared them, and the router moved 30 more clock nets near the patch; the "197 rerouted ruled nets" of E8 and E9 were the same shapes written again. Why E11's held wires failed sign-off: the held shapes lacked the wires' 12,425 patches (taper and minimum-area rectangles). The 630 violations that the router reads between the base's clock wires and the rails lie where the tree does not meet its own double-spacing rule (18 to 27 nm against 36 nm) but meets the technology's 18 nm (`runs/r11_release.rst`).

Open:
- Clock skew within a branch: the ungated branch with the SRAM clock pins spreads 32.6, 25.3 and 28.1 ps at SS, TT and FF in the base (R14), over the 30 ps target at SS alone, 32.4, 25.6 and 28.3 ps in ECO 1 (E26) and 33.2, 24.9 and 27.7 ps in the ECO revision (E28); the other 78 branches are within 30 ps. The leaf balance steps by one clock buffer on estimated wires; a finer step or a second balance on global-route parasitics is the next attempt. It stays in `signoff/pending`.
- The ECO patch's setup repair works on every path within its margin, the start's paths too, and may swap the input pins of start instances, which the stage's count of changed instances does not see and which sends their nets to the route again. In E27 that cost ECO 1's crossbar paths 27 ps, so the ECO revision's patch repairs to 0 ps (`ECO_PATCH_SETUP_MARGIN_eco2`) and ECO 1's keeps the flow's 3 ps. A repair limited to the paths through the patch's own nets would serve both; it changes the patch script, which would build ECO 1 again, and was not tried.
- Both ECO revisions close with little setup margin: +0.2 ps (E26) and +0.1 ps (E28) at SS on ring 3's crossbar paths of ECO 1, with 7 endpoints within 10 ps that the swap step had nothing left to swap on.
- A route that stops on a pin without an access point goes on in a fresh session, at most three sessions (`ECO_ROUTE_SESSIONS`). E26 needed two. Why the router loses the pin's access point in its third pass, on a net that the patch did not touch, was not found.
- The ECO stage's move budget now counts moved instances, as the statement of work and sign-off's `cells_moved` do (commit 47f0327); up to release 1.2 it also counted cells changed in their place. On R14, ECO 1's patch changes 646 start instances, 136 of them moved, and after the threshold swaps E26 has 136 moved and 440 changed in their place (sign-off's `cells_resized`: 576); the cells changed in their place have no limit of their own.
- New cells are placed without regard to the held clock wires on M2 above their pins. In E18 the route stopped converging on one short between a clock via's M2 enclosure and a new cell's pin. E17's and E19's routes were clean, but the cause stands.
- ECO 1 costs more than the plan's 60 gates and one flop: its patch adds 631 cells and no flop (775 with its repair, E19), and 616 on R14 (E21 to E24). A synthesis of the arbiter alone puts the specified change at about 128 cells per arbiter, 512 for the four, which agrees with the specification's corrected 550. The patch also rebuilds the plain pointer update of 23 pointer bits, which the start has only inside their registers' enable logic (`runs/r12_release.rst`, "Against the estimates").
- The reference model marks every request that completes after a flush write's `cfg_req` rises as flushed, which the interface specification does not say, and its histogram and `SLOT_LOSS` expectations are exact only for completions outside the flush window. The random runs do not meet these cases; the flush sweep of `test=slots` checks its two outcomes itself. The model is unchanged.
- Sign-off's bench check builds without `--assert`, so the design's assertions are evaluated only by `make bench`, `bench-long` and `bench-starts`. `make bench-long` was not run from random power-up states.
- Room around the ring arbiters and the register block for the ECO cells was not reserved. ECO 1's patch places each new cell at the middle of its placed neighbours and legalizes it, with four sites of padding; whether two sites would do has not been tried.
- The router's per-pass reports of E9's first route were read for the clock nets (`runs/r11_release.rst`); the other routes' per-pass reports have not been read.
- Repeated code that `duplicates` still lists: the scan, reset and bench top levels declare the same port list each, and the four steps that time a routed database (the base's repair stage, the ECO patch, timing step and threshold swaps) each report their slack with the same lines. The cells and nets of a repair, the retried detailed route and the scan-chain walk are shared procedures in `flow/lib/`. The base's repair stage and the ECO route release their held clock nets with the same lines (`flow/lib/eco_timing.tcl`, `flow/eco/route.tcl`); a shared procedure would change the repair stage's inputs and rebuild the base, so it was left.

## RTL freeze

The RTL was frozen at commit 5bcd8bc (run R2). Two changes followed, with the loop analysis as their reason: the arbiter's pointer from prefix ORs of the requests (commit e6f254f) and the slot's thermometer-coded queue level (commit 1547729). Each was read against the statement of work and both specifications (design review cases RA-1 to RA-10 and RS-1 to RS-10), and bench, coverage, mutants, equivalence and the RTL check ran again in R3. A third followed with failing tests as its reason (commit 238c514, design review cases RS-6 and DR-4): a flush flags the slot's next record only where it ends a tracked request, drops a FINAL still to be written or removes a record that the pop leaves, so that a FINAL granted in the flush's own cycle no longer flags the next record; and the snapshot select assertion moved to the register block, checked in the cycle of the snapshot read, with no netlist change. Bench, coverage, mutants, equivalence and the RTL check ran again in R14. Any further RTL change needs a reason from a report, a review or a failing test. The ECOs change a copy of the sources only (`make eco-src`).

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

Run times measured here (15 cores, 47 GB): the base 2 hours 9 minutes from an empty build folder (R14: synthesis to placement 15 minutes, clock tree 12, global route 7, detailed route 70, the repair stage on the routed database 18, finishing 7; `runs/r14_rebuild.rst`), ECO 1 about 2 hours with its plan (E26 and the plan of E21: plan about 10 minutes, patch 47 beside a sign-off run, route 43 in two sessions, timing and swaps 6, finishing and views about 10), the ECO revision about 45 minutes (E28 and the plan of E27: plan 9 minutes, patch 2, route 17, timing and swaps 6, finishing and views 12), and each sign-off run 30 to 40 minutes. Before the repair stage held the clock nets, the base took about 4.5 hours (R9, 148 minutes of them in the repair stage; `runs/r11_release.rst`, "Run times of a clean build"). A complete `make signoff` is thus about 5 to 6 hours of stages when nothing stops; it has not yet run through in one go since R14.

A stopped `make signoff` is continued by calling it again in the same checkout: each stage's stamp holds the content of its inputs, so a stage whose outputs exist and whose inputs are unchanged is not run again, and a stage that was stopped starts from its beginning (a detailed route from pass 0). `make -n` does not show this, since the stamps are checked by commands that always run.

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists and SDC in `build/views/` |
| `make check-floorplan`, `layout-figures`, `clock-skew`, `loop-slack`, `scan-shift`, `reset-xcheck` | the project's own checks; each has a `test-` target that must see it fail |
| `make hold-classes` | hold buffers of a database by the pin kind that they feed (a report) |
| `make eco-src` | copies of the sources with the ECO patches applied, in `build/eco1/src` and `build/eco2/src` |
| `make eco1`, `eco2` and their steps (`ecoN-synth`, `-plan`, `-patch`, `-route`, `-timing`, `-final`, `-views`, `-supply`, `-clock-wires`, `-rule-spacing`, `-checks`, `signoff-ecoN`), with `test-ecoN-supply`, `-clock-wires` and `-rule-spacing` | the ECO revisions on the routed database: ECO 1 on the base's (`ECO_BASE`), ECO 2 on ECO 1's; a patch that leaves more than `ECO_ROUTE_ANEW` (10,000) nets open is routed anew from its guides, and a route that stops on a pin without an access point goes on in a fresh session (`ECO_ROUTE_SESSIONS`, 3) |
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
