# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R2: logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

The design is **not signed off**. `make signoff` has run from a clean checkout to GDS and the hand-off views (run R2): commit ba12eca built every stage, and commit 5bcd8bc, which changed only the ECO stage, redid that stage and those after it. On that database the sign-off command now gives SIGNOFF OPEN: 28 checks pass and the one open item is a single net over its slew limit. Of the project's own checks only the clock skew misses its target. Both misses, and the grant-and-pop loop's reserve, stand in `signoff/pending` with their figures, and `make signoff` ends with exit status 0. The RTL is frozen (see below). Both ECOs are still open. Figures below come from the runs named in `runs/`; R2 is the current layout, and the commits after 5bcd8bc change only documents, the pending list, the sign-off record and comments.

| target | specification | measured | run |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +5.4 ps (`func`, SS, grant-and-pop loop); `shift` +733.9 ps | R2 |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | +3.6 ps (`func`, FF) | R2 |
| port registers against the mean clock arrival | sign-off `clocks` | within 29.5 ps of the mean (`mc_clk`, SS) | R2 |
| grant-and-pop loop reserve for ECO 1 | 80 ps | **71.6 ps** at placement, open | R2 |
| ring throughput | >= 4000 records per 1000 cycles | 4000 | bench `test=workload` |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench |
| cells (placed, after repair, no taps) | about 50,000 (checked as 45,000 to 55,000) | 51,259; 60,467 in the final layout with the clock tree and 4,979 hold buffers | R2 |
| outline | 1.8:1, west and east long; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um (1.800), die 129.330 x 231.120 um = 29,890.7 um2 | R2 |
| utilization | 46% | 46.9% placed, before the clock tree | R2 |
| SLVT share | <= 25% of cells | 4.6% | R2 |
| M7 band | one third of the core width, east, kept clear | x 85.860 to 128.250 um, no M7 wire or via inside | R2 |
| scan chains | 0 to 7 on `mc_clk` within 5%, 8 on `cfg_clk` | 1,174 or 1,175 flops, chain 8 with 80; every chain shifts on the final netlist | R2 |
| clock skew, every gated branch | 30 ps | **67.4, 55.7, 50.0 ps** at SS, TT, FF, open | R2 |
| clock insertion | 300 ps at TT | 264.4 ps | R2 |
| clock-pin slew | sign-off: 60 ps at TT | 59.5 ps | R2 |
| slew, capacitance, fanout | Liberty and SDC limits | **1 pin at 345.7 ps** against 320 ps at SS, open | R2 |
| static IR drop | <= 3% per rail | 2.88% (VSS at ring 3; estimate, SRAM power from the stated figures) | R2 |
| routing, DRC, LVS | clean | clean | R2 |
| equivalence with the synthesized netlist and the RTL | proved | pass | R2 |
| gate-level bench, random and all-ones starts | pass | pass on the synthesized and the final netlist | R2 |
| RTL lines and branches covered | >= 90% | 98.9% and 98.5% | R2 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | R2 |
| power on the workload | reported | 61.8 mW at TT (estimate, SRAM power from Liberty and the stated figures) | R2 |

SRAM paths rest on the macros' typical-only views, so their timing figures are estimates.

## Closed and open

Closed:
- Interface specification, design specification, integration notes and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs.
- The flow to GDS: floorplan, power grid, scan swap and stitching, clock tree with its corrections after the build, routing, a timing ECO stage on the routed database, finishing, and the hand-off views (`make views`).
- `make signoff` from a clean checkout (run R2), with each miss in `signoff/pending`.
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else, as the plan states (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures (cell count, SLVT share, M7 band clear), clock skew and insertion at SS, TT and FF, scan shift through every chain of the final netlist, the four-state reset simulation, and the abstract's M7 band.

Open (each with its figure in `signoff/pending`):
- Slew: one net over the Liberty limit at SS (`signoff/pending`).
- Clock skew: 67.4 ps at SS against 30 ps after three tree builds (`signoff/pending`, `runs/r2_clean_signoff.rst`).
- The grant-and-pop loop keeps 71.6 ps at placement and is the worst setup path at sign-off (+5.4 ps), against the 80 ps reserve for ECO 1 (`signoff/pending`).
- ECO 1 and ECO 2.

## RTL freeze

The RTL is frozen as of commit 5bcd8bc, the commit of run R2: the files in `rtl/` have not changed since commit e8d4d0c, and the bench covers 98.9% of their lines and 98.5% of their branches (sign-off coverage, run R2). CI runs coverage from here on. An RTL change now needs a reason from a report, a review or a failing test.

## Use

The tests that CI runs:

```
bash .ci/run          # installs what is missing, then make ci
make ci               # signoff function checks and coverage beside the flow through placement and its checks
```

The full build and sign-off, outside CI (about two hours here):

```
make signoff          # every stage to GDS, the hand-off views, signoff run signoff/trc.toml, then the own checks
```

| target | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one flow stage each, redone only when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists and SDC in `build/views/` |
| `make check-floorplan`, `layout-figures`, `clock-skew`, `scan-shift`, `reset-xcheck` | the project's own checks; each has a `test-` target that must see it fail |
| `make early`, `placed-figures`, `picture`, `bench` | early sign-off on the placed database, placed figures, the layout picture, the bench alone |

Flow stages use 8 threads (`NUM_CORES`), detailed routing and the ECO stage 12 (`ROUTE_CORES`), and the sign-off run 12 (`SIGNOFF_CORES`). Detailed routing peaks at about 25 GB.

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
