# Eschwegeite-TRC

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller, in ASAP7 at 1.0 GHz. It watches the scheduler's event bus, follows sampled requests with twelve sample slots, writes 64-bit trace records into four SRAM rings, and keeps exact wait-cause counters and read and write latency histograms. Software reads it through a register port on its own 250 MHz clock.

<img src="runs/trc_place.png" width="220" alt="Placed layout: logic in the west, ring banks in two columns at the east edge under the M7 band, histogram macros below the north edge">

The picture shows run P4 after detailed placement: logic (light blue), flops (dark blue), clock gates (red), macros (grey) and the reserved M7 band (yellow).

## Status

The design is **not signed off**. The RTL, its testbench and the flow through detailed placement are in place, and the block meets functional setup timing at placement. The clock tree, routing, GDS, the full `signoff` run and both ECOs are still open. Figures below come from the runs named in `runs/`. P4 is the flow of commit 7cef093 rebuilt from a clean checkout.

| target | specification | measured | run |
| --- | --- | --- | --- |
| mc_clk setup at SS, placed, ideal clocks | slack >= -50 ps at placement, >= 0 at sign-off | +29.1 ps, TNS 0 (estimate: SRAM paths on typical-only views) | P4 |
| grant-and-pop loop reserve for ECO 1 | 80 ps | 135.5 ps | P4 |
| ring throughput | >= 4000 records per 1000 cycles | 4000 | bench `test=workload` |
| sample flag latency | <= 4 cycles after accept | 3 cycles, every run | bench |
| cells (placed, no taps) | about 50,000, `NUM_SLOTS` 8 to 16 | 51,158 at 12 slots (P4); 51,274 at 12 and 48,562 at 11 in the slot-count comparison | P4, P2, P3 |
| outline | 1.8:1, west and east long | core 127.224 x 228.960 um (1.80) | P4 |
| utilization | 46% | 46% at floorplan, 47.4% placed | P4 |
| SLVT share | <= 25% of cells | 5.0% | P4 |
| M7 band | one third of the core width, east | 42.4 um of 127.2 um, blocked on M7, checked by `make check-floorplan` | P4 |
| scan chains | 0 to 7 on mc_clk within 5%, 8 on cfg_clk | 1,177 or 1,178 flops each, chain 8 with 80; shift simulation passes | P4 |
| RTL lines and branches covered | >= 90% | passes `signoff` coverage | bench |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | bench |
| hold at SS and FF | >= 0 with 8 ps uncertainty | not run yet | |
| clock skew, insertion | 30 ps, 300 ps at TT | not run yet | |
| static IR drop | <= 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Closed and open

Closed:
- Interface specification, design specification, integration notes and the design review table (`doc/`).
- Full RTL at `NUM_SLOTS` 12, reference model and self-checking testbench with twelve runs. `signoff run signoff/trc.toml --only lock,design,bench,coverage,mutants` passes.
- `NUM_SLOTS` set from placed cell counts (`runs/p2_slot_count.rst`).
- Constraints for `func` and `shift`, the flow through detailed placement on the designed floorplan, `signoff run --early` on the placed database, and the floorplan and scan check.
- The four-state reset simulation (`make reset-xcheck`) and the scan shift simulation (`make scan-shift`), each seen to fail on a bad input (`make test-reset-xcheck`, `make test-scan-shift`).

Open:
- Clock tree, hold repair, routing, GDS, hand-off views (LEF, Liberty, SPEF, SDC), the full `signoff` run and `signoff/pending`.
- The flow's own timing report still times paths from `scan_mode`, which is held at 0 in functional mode (`runs/p1_trial_placement.rst`).
- RTL assertions fire when a simulation starts from random register values, before the reset has taken hold.
- Two mutant survivors lie in long counter carries that no short run reaches, and one in the reset value of a round-robin pointer, which no input reaches.
- ECO 1 and ECO 2.

## Use

The tests that CI runs:

```
bash .ci/run          # installs what is missing, then make ci
make ci               # signoff function checks beside the flow through placement and its checks
```

Other targets: `make synth`, `make floorplan`, `make place`, `make placed-figures`, `make picture`, `make check-floorplan`, `make early`, `make bench`, `make reset-xcheck`, `make scan-shift`. Every stage writes its database under `build/flow/` and is redone only when the content of its inputs changes. Flow runs use 8 threads (`NUM_CORES`).

Required tools: the sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts at `/opt/orfs/flow` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module, and GNU make. Only `signoff` signs off: a result counts as signed off only with SIGNOFF PASS.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `trc_top` |
| `macros/` | simulation models of the two SRAM macros and the clock-gate cell |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by mode and the flow's constraints |
| `flow/` | flow settings and hook scripts (setup, floorplan, power grid, scan, clock tree) |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | test inputs written for the project's own checks |
