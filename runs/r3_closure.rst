R3: closure run from a clean checkout
=====================================

R3 is ``make signoff`` in a clean checkout of commit 20efe62, with an empty
build folder, 8 threads for the flow stages and 12 for detailed routing, the
ECO stage and the sign-off run. Against R2 it carries the arbiter's pointer
from prefix ORs of the requests and the slot's thermometer-coded queue level
(``runs/r3_loop_analysis.rst``), the 80 ps loop reserve in the flow's
constraints, the outline fixed at the frozen RTL's size, gate clones, scan
order by clock leaf, the leaf balance and the SRAM feed after it, the
``scan_out`` net name kept by the port, and slew repair with a 15% margin on
the routed database.

The first pass of the ECO stage was killed by the kernel for lack of memory
while another detailed route ran on the machine; ``make signoff`` was started
again in the same checkout and by the stage stamps redid the ECO stage and
what follows. The figures are from that second pass.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 52,947 cells (sign-off ``size``)
   * - placement
     - 51,577 cells without taps, 47.6% utilization, SLVT 5.4%, setup
       +31.8 ps at SS with ideal clocks, grant-and-pop loop +143.6 ps (read
       from the CI build of commit b7c6a6b, whose placement inputs are R3's;
       a call of ``make placed-figures`` with another thread count rebuilt
       R3's placement stages after the layout was done, see below)
   * - clock tree
     - 2 gates cloned (the histogram pipelines' latency registers), chains
       0 to 7 of 1,176 flops on 102 to 224 clock leaves each, 8 leaf and
       14 branch balance buffers, SRAMs within -6.9 to +15.4 ps of the
       ungated registers' mean at the build
   * - global route
     - no overflow
   * - detailed route
     - 20,434, 3,095, 2,186 and 87 violations in the first passes, none at
       the end, 57 minutes at 12 threads, 26.5 GB peak, 467,011 um of wire
   * - ECO stage
     - before: -5.2 ps setup and -0.5 ps hold in the flow's constraints (the
       loop registers with the 80 ps reserve); 12 slew violations repaired
       (17 buffers, 3 resized), 13 hold buffers, 69 nets routed again
       (1,011 violations, then 649, 647, 10, 7, 0); after: +5.0 ps setup,
       +3.1 ps hold, no slew violator

Sign-off
--------

``SIGNOFF FAIL`` with 25 checks passed and four failed::

    FAIL  electrical  slew/func/SS: 2 pins over; worst u_hist_wr.u_icg_pipe.u_cell_clone/SE 0.4575 ns (at most 0.32),
                      wire10404/Y 0.4461 ns
    FAIL  slack       hold/func/FF: -0.009298 ns, u_hist_wr.h2_high[0]$_DFF_P_/QN to u_hist_wr.u_bins.u_macro/wdata_in[16];
                      1 of 19814 endpoints
    FAIL  clocks      port_skew/func/SS/mc_clk: 0.06119 ns (at most 0.05), u_event_in.cmd_tag[7]$_DFF_P_/CLK at 0.3771,
                      mean 0.3159; 15 of 447 port registers over
                      slew/func/TT: 121.57 ps (at most 60), u_regs.irq_ring$_SDFF_PN0_/CLK; 4 of 9500 pins over
    FAIL  record      cell_area_um2: 8231.1, recorded as 8597.8; wire_length_um: 4.67e+05, recorded as 4.3623e+05

Passed: lock, placement, size, structure, crossings, grid, design,
parasitics, corners, bench, equiv, macros, lvs, coverage (all lines but
``trc_filter.sv:152``), constrained, exceptions, sdc, power, ir, routing,
drc, mutants, rtl, gatesim and goals (die area 29,891 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup slack (worst mode and corner)
     - +5.4 ps (the grant-and-pop loop)
     - +5.2 ps (``func``, SS, ``u_cfg_port.held_addr[3]`` to
       ``access_addr[3]``, a bounded crossing)
   * - grant-and-pop loop at sign-off (``make loop-slack``)
     - 5.4 ps
     - 87.0 ps (read pointer; queue level 89.0 ps, round-robin pointer
       263.8 ps)
   * - hold slack
     - +3.6 ps
     - -9.3 ps (one SRAM input at FF, an estimate)
   * - hold buffers (``make hold-classes``)
     - 7,057: 5,270 scan inputs, 418 scan and functional, 1,188
       functional, 181 SRAM
     - 2,878: 955 scan inputs, 198 scan and functional, 1,552 functional,
       173 SRAM
   * - slew at SS (Liberty 320 ps)
     - 1 pin at 345.7 ps
     - 2 pins at 457.5 and 446.1 ps (``scan_en`` of a gate clone)
   * - clock-pin slew at TT (60 ps)
     - 59.5 ps
     - 121.6 ps, 4 pins
   * - port registers from the mean arrival (50 ps)
     - 29.5 ps
     - 61.2 ps
   * - clock skew within a branch, SS / TT / FF (30 ps)
     - 54.2 / 47.5 / 43.9 ps (ungated; write histogram pipeline)
     - 69.2 / 53.5 / 48.6 ps (ungated with the SRAMs; every gated branch
       within 30 ps)
   * - all mc_clk sinks, SS
     - 67.4 ps
     - 82.1 ps
   * - insertion at TT (300 ps)
     - 264.4 ps
     - 282.5 ps
   * - static drop (3%)
     - 2.88%
     - 2.88% (estimate, SRAM power from the stated figures)
   * - power at TT
     - 61.8 mW
     - 62.1 mW (estimate)
   * - cell area
     - 8,598 um2
     - 8,231 um2

Diagnosis
---------

- The loop closed: the reserve is 87.0 ps at sign-off, so ECO 1 can be signed
  off on this layout if its added depth stays near the budget.
- Ordering each scan chain by clock leaf cut the hold buffers on scan inputs
  from 5,688 to 1,153.
- The gate clones fixed the histogram branches but their ``SE`` pins hang on
  ``scan_en``, which the flow times as a false path and so never buffers. The
  clone 160 um from the original gate made that net slow at SS. The clone's
  enable and scan enable need the same repair as the original's, or the
  clone's own buffer from the original's pin.
- The leaf balance and the SRAM feed brought the SRAMs within 16 ps of the
  ungated registers at the build, but the ungated registers themselves still
  spread 69 ps at SS. The registers at the west and north edges (event inputs,
  register block) come last, which also moves the port registers 61 ps from
  the mean. The ungated branch needs its own balance before its leaves are
  trimmed, or its latest leaves need shorter wires.
- The clock-pin slew at ``u_regs.irq_ring`` and three other pins was not
  traced in this session.

A ``make placed-figures NUM_CORES=2`` in R3's checkout, after its layout
was finished, changed the stage stamps (they include the thread count) and
rebuilt synthesis to placement at 2 threads. It gave the same placed figures
as CI at 8 threads. The own checks of ``make signoff`` then rebuilt those
stages at 8 threads again for the floorplan check; the final database and the
sign-off run above are not affected.

Own checks of ``make signoff`` on the same database: floorplan, layout
figures (56,692 cells in the final layout, SLVT 5.6%, no M7 shape in the
band), loop slack, scan shift through all nine chains (1,176 flops each and
80), the four-state reset simulation and the abstract's band pass, and each
test that plants a bad input sees its check fail. Clock skew fails on the
ungated branch, as above; that run still had an empty pending list.

Not run: ``signoff run --record`` on this layout.
