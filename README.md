# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_layout.png" width="220" alt="Final layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows the final layout of run R3: logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

The design is **not signed off**. The latest layout is run R3, `make signoff` from a clean checkout of commit 20efe62 (`runs/r3_closure.rst`). The sign-off command gives SIGNOFF FAIL on it: 25 checks pass and four fail, each now listed with its figure in `signoff/pending`; a sign-off run with that list in place has not been made. Of the own checks only the clock skew fails. R3 closed the grant-and-pop loop's reserve for ECO 1 (87.0 ps at sign-off against 80 ps) and cut the hold buffers from 7,057 to 2,878, but its clock corrections brought new misses: two slow pins on `scan_en` at a gate clone, one SRAM hold path 9.3 ps short at FF, the port registers 61.2 ps from the mean clock arrival and four clock pins over the TT slew limit. The ECO revisions have patches, model and bench (`eco/`), and are not built on a layout yet. Figures below come from the runs named in `runs/`; the commits after 20efe62 change documents, records and the pending list only, apart from the ECO patches, which the base does not read.

| target | specification | measured | run |
| --- | --- | --- | --- |
| `mc_clk` setup, both modes, SS/TT/FF, extracted | slack >= 0 with 30 ps uncertainty, 5% OCV | +5.2 ps (`func`, SS, a bounded register-port crossing); `shift` met | R3 |
| hold, both modes, every corner | slack >= 0 with 8 ps uncertainty | **-9.3 ps**, one SRAM input at FF (estimate), open | R3 |
| grant-and-pop loop reserve for ECO 1 | 80 ps at SS, extracted, built tree | 87.0 ps (`make loop-slack`); 143.6 ps at placement | R3 |
| port registers against the mean clock arrival | sign-off `clocks`, 50 ps | **61.2 ps**, 15 of 447 over, open | R3 |
| ring throughput | >= 4000 records per 1000 cycles | 4000 | bench `test=workload` |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench |
| cells (placed, after repair, no taps) | about 50,000 (checked as 45,000 to 55,000) | 51,577 placed; 52,947 synthesized; 56,692 in the final layout | R3 |
| outline | 1.8:1, west and east long; die area 29,800 to 29,900 um2 | core 127.170 x 228.960 um (1.800), die 129.330 x 231.120 um = 29,891 um2, fixed since the RTL freeze | R3 |
| utilization | 46% | 47.6% placed, before the clock tree | R3 |
| SLVT share | <= 25% of cells | 5.6% of the final cells | R3 |
| M7 band | one third of the core width, east, kept clear | x 85.860 to 128.250 um, no M7 wire or via inside | R3 |
| scan chains | 0 to 7 on `mc_clk` within 5%, 8 on `cfg_clk` | 1,176 flops each, chain 8 with 80 | R3 |
| hold buffers | few on scan inputs | 2,878, of them 955 on scan inputs only (R2: 7,057 and 5,270) | R3 |
| clock skew within every gated branch | 30 ps at SS, TT, FF | gated branches within 30 ps; **ungated with the SRAMs 69.2, 53.5, 48.6 ps**, open | R3 |
| clock insertion | 300 ps at TT | 282.5 ps | R3 |
| clock-pin slew | sign-off: 60 ps at TT | **121.6 ps**, 4 pins, open | R3 |
| slew, capacitance, fanout | Liberty and SDC limits | **2 pins** at 457.5 and 446.1 ps against 320 ps at SS, open | R3 |
| static IR drop | <= 3% per rail | 2.88% (estimate, SRAM power from the stated figures) | R3 |
| routing, DRC, LVS | clean | clean | R3 |
| equivalence with the synthesized netlist and the RTL | proved | pass | R3 |
| gate-level bench, random and all-ones starts | pass | pass on the synthesized and the final netlist | R3 |
| RTL lines and branches covered | >= 90% | all lines; 278 of 279 branches (`trc_filter.sv:152` is reached by no functional input) | R3 |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | R3 |
| power on the workload | reported | 62.1 mW at TT (estimate, SRAM power from Liberty and the stated figures) | R3 |

SRAM paths rest on the macros' typical-only views, so their timing figures are estimates.

## Closed and open

Closed:
- Interface specification, design specification, integration notes and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs, and a long bench for counter carries and the loss limit.
- The flow to GDS, the timing ECO stage on the routed database, finishing, and the hand-off views (`make views`).
- The grant-and-pop loop keeps 87.0 ps at sign-off (`runs/r3_loop_analysis.rst`).
- Hold buffers counted by endpoint and cut by ordering the scan chains by clock leaf (`make hold-classes`).
- The `scan_out` name collision at its root in the clock-tree hook.
- The abstract's M7 band: M7 open over the reserved band, since the chip routes the controller-to-PHY bus there, and obstructed everywhere else, as the plan states (`doc/integration.rst`, `make test-views-lef`).
- The project's own checks, each seen to fail on a planted bad input: floorplan and scan targets, layout figures, clock skew within every branch and insertion, the loop's reserve, scan shift through every chain, the four-state reset simulation, and the abstract's M7 band.

Open (each with its figure in `signoff/pending`):
- Slew on `scan_en` at the histogram gate clone, at SS.
- Hold at FF on one SRAM input (an estimate).
- Port registers 61.2 ps from the mean arrival, and clock-pin slew 121.6 ps at TT on four pins.
- Clock skew of the ungated branch with the SRAM clock pins (69.2 ps at SS).
- `runs/signoff.csv` still holds R2's figures.
- ECO 1 and ECO 2 on the layout, their sign-off configurations and the release (`eco/` holds the patches, model and bench of both).
- Room around the ring arbiters and the register block for the ECO cells was not reserved or measured.

## RTL freeze

The RTL was frozen at commit 5bcd8bc (run R2). Two changes followed, with the loop analysis as their reason: the arbiter's pointer from prefix ORs of the requests (commit e6f254f) and the slot's thermometer-coded queue level (commit 1547729). Each was read against the statement of work and both specifications (design review cases RA-1 to RA-10 and RS-1 to RS-10), and bench, coverage, mutants, equivalence and the RTL check ran again in R3. Any further RTL change needs a reason from a report, a review or a failing test. The ECOs change a copy of the sources only (`make eco-src`).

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
| `make check-floorplan`, `layout-figures`, `clock-skew`, `loop-slack`, `scan-shift`, `reset-xcheck` | the project's own checks; each has a `test-` target that must see it fail |
| `make hold-classes` | hold buffers of a database by the pin kind that they feed (a report) |
| `make eco-src` | copies of the sources with the ECO patches applied, in `build/eco1/src` and `build/eco2/src` |
| `make early`, `placed-figures`, `picture`, `bench` | early sign-off on the placed database, placed figures, the layout picture, the bench alone |

Flow stages use 8 threads (`NUM_CORES`), detailed routing and the ECO stage 12 (`ROUTE_CORES`), and the sign-off run 12 (`SIGNOFF_CORES`). Detailed routing peaks at about 27 GB, so two cannot run side by side on a 47 GB machine. The stage stamps include the thread count: a flow target called with another `NUM_CORES` rebuilds its stages.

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
