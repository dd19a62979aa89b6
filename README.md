# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R5: logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

The base revision's last passing layout is run R5: `SIGNOFF PASS` on `signoff/trc.toml` (28 checks passed, and 29 with `--release`), built by stages at commits 3e73443 to 9aa2ae4 as `runs/r4_closure.rst` describes. The confirming run from a clean checkout, R6 (commits 9443591 and ff30170), gave `SIGNOFF FAIL` on one setup path, a clock-gate enable 0.66 ps short at SS, which the repair stage on the routed database had seen and left because only slew and capacitance started its second round. That is corrected in the commits after R6 and not yet confirmed by a full run, so the base is **not signed off at the current commit**. The project's own checks pass except the clock skew within a branch, which stays open in `signoff/pending`. The ECO revision is **not built**: its patches, configurations and physical ECO stage are in place, ECO 1's patch has been made on R5's database, and its detailed route around the old wires did not converge and was stopped (`runs/r6_eco.rst`). The figures below come from R5 unless another run is named.

| target | specification | base (first stepping) | ECO revision (second stepping) |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +7.4 ps (`func`, SS, a reset synchronizer to a clock gate's enable) | not built |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | +2.8 ps (FF, a scan input) | not built |
| grant-and-pop loop | 80 ps reserve in the base, for ECO 1 | 93.0 ps (`make loop-slack`) | ECO 1 spends it; setup +3.9 ps after the patch's repair on R5's database, on placement estimates for its new nets (`runs/r6_eco.rst`) |
| port registers against the mean clock arrival | 50 ps | 20.1 ps (FF) | not built |
| clock-pin slew | 60 ps at TT | 42.4 ps | not built |
| slew, capacitance | 320 ps, 23.04 fF | 270.7 ps, 12.5 fF | not built |
| clock skew within every branch | 30 ps at SS, TT, FF | **34.4, 30.1, 29.0 ps** (ungated with the SRAMs), open; 77 of 79 branches within 30 ps | not built |
| clock insertion | 300 ps at TT | 267.4 ps | not built |
| ring throughput | >= 4000 records per 1000 cycles | 4000 (bench `test=workload`) | 4000 (bench on the patched sources) |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench passes on the patched sources |
| ECO 1 function | FINAL ahead of STEP above 384 records | not in the base | bench 16 of 16 items on the patched sources (`make ci-eco`) |
| ECO 2 function | sticky sample-missed status and its mask | not in the base | bench 16 of 16 items on the patched sources (`make ci-eco`) |
| cells | about 50,000 (45,000 to 55,000 placed) | 51,561 placed; 52,947 synthesized; 56,965 in the final layout | ECO 1 on R5's database: 1,866 added, 1,177 removed |
| moved instances | at most 400 per ECO | not applicable | ECO 1 on R5's database: 205 moved or resized (stage's count); the sign-off figure `cells_moved` on R3's patch was 54, since it leaves resized and removed cells out |
| outline | 1.8:1; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um, die 129.330 x 231.120 um = 29,891 um2 | the base's, frozen |
| utilization | 46% | 47.5% placed | not built |
| SLVT share | <= 25% of cells | 5.4% | not built |
| M7 band | one third of the core width, east, kept clear | no M7 shape inside | not built |
| scan chains | 0 to 7 within 5%, 8 on `cfg_clk` | 1,176 flops each, chain 8 with 80 | not built |
| hold buffers | few on scan inputs | 3,051, of them 1,003 on scan inputs only | not built |
| static IR drop | <= 3% per rail | 2.88% (estimate) | not built |
| routing, DRC, LVS | clean | clean | not built |
| equivalence, RTL check, gate-level bench | pass | pass | not built |
| RTL lines and branches covered | >= 90% | all lines; 278 of 279 branches (`trc_filter.sv:152` is reached by no functional input) | lines 100% on the patched sources, measured before ECO 1's mask became a generate loop; not rerun |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; 28 of 30 and 20 of 20 with `--release`, which leaves out the long bench that catches the other two | 30 of 30, 20 of 20 on the patched sources, measured before that change; not rerun |
| power on the workload | reported | 62.8 mW at TT (estimate) | not built |

SRAM paths rest on the macros' typical-only views, so their timing figures are estimates. Run records: `runs/r4_closure.rst` (R4 and R5), `runs/README.rst` (every run).

## Closed and open

Closed:
- Interface specification, design specification, integration notes for both revisions and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs, and a long bench for counter carries and the loss limit.
- The flow to GDS, the timing ECO stage on the routed database, finishing, and the hand-off views (`make views`).
- The grant-and-pop loop keeps its 80 ps reserve for ECO 1 at sign-off (92.9 ps in R4, `make loop-slack`).
- Slew at SS, clock-pin slew at TT and the port registers' distance from the mean arrival, each missed in R3 and met in R4 (`runs/r4_closure.rst`).
- Hold buffers counted by endpoint and cut by ordering the scan chains by clock leaf (`make hold-classes`).
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures, clock skew within every branch and insertion, the loop's reserve, scan shift through every chain, the four-state reset simulation, the abstract's M7 band, and for the ECO revisions the supply-grid and macro comparison.
- ECO 1 and ECO 2 as patches to the RTL, specifications, model and bench (`eco/`), with their sign-off configurations; CI runs their function checks (`make ci-eco`).

Open:
- Clock skew within a branch: the ungated branch with the SRAM clock pins spreads 34.4 ps at SS and 30.1 ps at TT, and ring 0's write branch 31.5 ps at SS, against 30 ps. The leaf balance steps by one clock buffer on estimated wires; a finer step or a second balance on global-route parasitics is the next attempt.
- The base at the current commit: R6 missed setup by 0.66 ps on one clock-gate enable. The repair stage now starts its second round on a setup or hold miss of the extracted result; a full run must confirm it.
- The ECO revision: ECO 1's patch on R5's database (1,866 cells added, 1,177 removed, 205 start instances moved or resized, setup +3.9 ps on estimates) could not be routed around the old wires (8,411 violations after four passes). A patch that opens more than 1,000 nets is now routed anew from its guides, which has not run yet. No ECO revision has a layout, views or a sign-off run. ECO 1 and ECO 2, `make signoff` for all three configurations (now one target), `make release` and release 1.0 are still to come.
- A complete `make signoff` may not fit one working session here: in R6 the base took about three and a quarter hours of run time (93 minutes to the routed database, 43 for the repair stage and 27 more for the router pass that DRT-1231 stopped, 5 for finishing and views, 21 for the sign-off run and 8 for the own checks), and each revision adds an estimated two to three hours, most of it in detailed routing.
- ECO 1's patch costs about 137 cells per arbiter and no flop, against the plan's 60 gates and one flop (`eco/eco1/1_rtl.patch`, reason in its specification change).
- Room around the ring arbiters and the register block for the ECO cells was not reserved. ECO 1's patch found room for its 1,866 cells within 6.9 um of where the placer put them, but its route did not converge there (above).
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
| `make eco1`, `eco2` and their steps (`ecoN-synth`, `-plan`, `-patch`, `-route`, `-timing`, `-final`, `-views`, `-supply`, `-checks`, `signoff-ecoN`) | the ECO revisions on the routed database: ECO 1 on the base's (`ECO_BASE`), ECO 2 on ECO 1's; a patch that leaves more than `ECO_ROUTE_ANEW` (1,000) nets open is routed anew from its guides |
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
