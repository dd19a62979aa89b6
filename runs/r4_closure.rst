R4 and R5: closure of the clock tree and the routed-database repair
===================================================================

R4 is ``make signoff`` in a clean checkout, with an empty build folder, 8
threads for the flow stages and 12 for detailed routing and the ECO stage.
Its stages were built as the commits came: synthesis to placement at
3e73443, the clock tree and routing at cf27bad and the ECO stage at
7067b0b. The stage stamps show that each later commit changed only the
inputs of the stages that were redone, so a clean build of 7067b0b gives the
same databases. The sign-off run of R4 used 6 parallel checks and
``--record``.

R5 is R4's routed database with the ECO stage redone at a hold margin of
10 ps (commit 9aa2ae4, run from the checkout of commit b6c166f, whose flow
files are the same), followed by finishing, views and ``make signoff`` with
``--record``.

Causes found on R3's database
-----------------------------

- Slew at SS on ``scan_en`` at the gate clone (457.5 ps). The net and its
  buffer ``wire10404`` were made by ``repair_design`` in the ECO stage itself.
  A net made after ``read_spef`` has no parasitics, so the repair sized it
  against pin loads alone and picked the delay cell HB1xp67 as a wire buffer,
  which then drove 117 um. The stage's own "after" report read the old
  parasitics, because ``extract_parasitics`` does not reach the timer.
- Clock-pin slew at TT (121.6 ps at ``u_regs.irq_ring``). The builder hung the
  register straight on a level-3 net, 100 um from its driver. Three more pins
  at 60 to 67 ps sat on ring 1's read-data leaf, which reached 54 um.
- Skew of the ungated branch (69.2 ps at SS). The leaf balance skipped every
  leaf to which the builder had added a dummy load (``clkload*``), since it
  counted the load as a subtree. The SRAM feed after the balance then loaded
  the upper levels of the tree and moved the balanced leaves apart again
  (28 to 46 ps at the tree stage). The port-register miss (61.2 ps) had the
  same cause.
- Hold at FF on an SRAM input (-9.3 ps). The constraints' SRAM margin reached
  only pins with clock-to-output arcs, which leaves out the histogram SRAMs'
  write clocks, and its hold-only setting removed the setup uncertainty of the
  pins that it did reach.

Fixes
-----

- ECO stage: delay cells are barred from ``repair_design`` and setup repair,
  and freed for hold repair. The routed result is extracted, written and read
  again, and a second round runs if it shows a slew or capacitance violation.
  All 12 SRAM clock pins get 30 ps of setup and 23 ps of hold uncertainty.
- Clock tree: a register on a net that drives clock buffers gets its own
  buffer, and a leaf longer than 50 um is split by location. The leaf balance
  counts the leaves with dummy loads, runs up to three rounds towards each
  branch's latest leaf and takes out a buffer that overshoots. The SRAMs are
  fed before the balance and trimmed after it. Two buffers of the chain above
  the ungated tree are taken out, since the balance leaves that tree late.
- R5 only: 10 ps of hold margin in the ECO stage, after R4's one miss.

Tree-stage estimates on R4's placement (``scripts/clock_skew.tcl`` on
``4_cts.odb``): every branch within 25.7, 25.7 and 26.8 ps at SS, TT and FF,
all sinks 52.7 ps at SS (82.3 ps before the chain was shortened), insertion
269.8 ps at TT.

Flow of R4
----------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 52,947 cells (sign-off ``size``), the same netlist as R3's
   * - placement
     - 51,561 cells, 47.5% utilization, SLVT 5.4%, setup +37.6 ps at SS with
       ideal clocks, grant-and-pop loop +87.0 ps (R3: 143.6 ps; the flow
       holds 80 ps there, and the grant now fans out through three buffers)
   * - clock tree
     - 2 gate clones, 1 register with its own buffer, 7 leaves split, 102
       leaf balance buffers in three rounds, 20 branch balance buffers, 2
       buffers out of the ungated root chain, 1,250 hold buffers
   * - global route
     - no overflow, 576,618 um, setup +1.8 ps in the flow's constraints,
       119 hold buffers
   * - detailed route
     - 20,546, 3,169, 2,465, 86, 10, 10, 2 and 0 violations, 60 minutes at
       12 threads, 26.2 GB peak, 469,066 um
   * - ECO stage
     - before: -11.6 ps setup (loop registers with the 80 ps reserve), -3.6
       ps hold; 9 slew violations repaired (13 buffers), 5 cells swapped to
       a faster Vt, 17 hold buffers, 75 nets routed again (986, 643, 638, 3,
       0 violations); extracted after: +3.7 ps setup, +2.9 ps hold, no slew
       or capacitance violation, so no second round

Sign-off of R4
--------------

``SIGNOFF FAIL`` with 25 checks passed. The only miss in the design is one
hold path at FF, in both modes::

    fail hold/func/FF: -0.000698 ns, g_ring[2].u_ring.rd_data[49]$_DFFE_PP_/QN to
         g_ring[0].u_arb.stage_data[0]$_DFF_P_/SI; 1 of 19814 endpoints miss

``electrical``, ``clocks`` and ``record`` failed only on rows of the pending
list under which nothing failed any more.

Own checks: floorplan, layout figures (56,911 cells, SLVT 5.4%, no M7 shape
in the band), loop slack, scan shift (chains 0 to 7 of 1,176 flops, chain 8
of 80, none inverting) and the reset simulation pass, each with its test.
The clock skew fails at SS and TT (table below). ``test-views-lef`` did not
finish: a sub-make of the own checks started the ECO stage again, because the
ECO stage of R5 had been started in the same checkout, and that stage was
stopped. R3 and CI passed that test on the same abstract script.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - setup slack (worst mode and corner)
     - +5.2 ps
     - +7.4 ps (``func``, SS, reset synchronizer to a ring clock gate's
       enable)
   * - hold slack
     - -9.3 ps (SRAM input at FF)
     - -0.7 ps (scan input at FF)
   * - grant-and-pop loop at sign-off (``make loop-slack``)
     - 87.0 ps
     - 92.9 ps (``g_slot[3].u_slot.read_hot[0]``)
   * - hold buffers (``make hold-classes``)
     - 2,878
     - 2,997: 988 scan inputs, 214 scan and functional, 1,620 functional,
       152 SRAM, 23 SRAM and functional
   * - slew at SS (320 ps)
     - 2 pins over, 457.5 ps
     - none over, worst 275.8 ps
   * - clock-pin slew at TT (60 ps)
     - 121.6 ps
     - 42.4 ps
   * - port registers from the mean arrival (50 ps)
     - 61.2 ps
     - 20.1 ps (FF), 16.0 ps (SS)
   * - clock skew within a branch, SS / TT / FF (30 ps)
     - 69.2 / 53.5 / 48.6 ps
     - 34.5 / 30.2 / 29.1 ps (ungated with the SRAMs); ring 0's write
       branch 31.5 ps at SS; the other 77 branches within 30 ps
   * - all mc_clk sinks, SS
     - 82.1 ps
     - 54.1 ps
   * - insertion at TT (300 ps)
     - 282.5 ps
     - 267.4 ps
   * - static drop (3%)
     - 2.88%
     - 2.88% (estimate, SRAM power from the stated figures)
   * - power at TT
     - 62.1 mW
     - 62.8 mW (estimate)
   * - cell area, wire
     - 8,231 um2, 467,011 um
     - 8,271 um2, 469,172 um

Diagnosis
---------

- The routed skew is 8 to 10 ps wider than the tree-stage estimate on the
  same branches: long leaf wires come out slower once routed. A leaf buffer
  is worth 25 to 35 ps at SS, so the balance cannot place a leaf closer than
  that to the branch's latest leaf. A finer step, or a second balance after
  global route on its parasitics, is what remains.
- The hold miss is a scan shift path between two gated branches. The ECO
  stage's session with both corners read it at +2.9 ps, sign-off's FF session
  at -0.7 ps; the stage's 3 ps margin was too thin for that difference.

Run R5
------

The ECO stage was run again on R4's routed database at 10 ps of hold margin:
9 slew violations repaired (13 buffers), 5 Vt swaps, 71 hold buffers, 181
nets routed again, and on the extracted result +3.5 ps setup and +9.5 ps
hold in the flow's constraints, with no slew or capacitance violation. The
make recipe of that stage was stopped by mistake while its OpenROAD session
ran on; the session finished and wrote its databases, and its recipe's last
step (copying ``5_4_eco.odb`` and ``.sdc`` to ``5_route``) was done by hand,
as the recipe does it. ``make signoff`` then found every earlier stage up to
date and built the finishing, the views and the sign-off from there.

``SIGNOFF PASS`` with 28 checks passed, and ``record`` not applicable since
the run wrote ``runs/signoff.csv`` (``--record``). The own checks pass but
the clock skew, which stays on the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup slack (worst mode and corner)
     - +7.4 ps
     - +7.4 ps (``func``, SS, reset synchronizer to a ring clock gate's
       enable)
   * - hold slack
     - -0.7 ps (FF)
     - +2.8 ps (FF, a scan input of ring 1's arbiter stage)
   * - grant-and-pop loop at sign-off
     - 92.9 ps
     - 93.0 ps
   * - hold buffers
     - 2,997
     - 3,051: 1,003 scan inputs, 217 scan and functional, 1,655
       functional, 153 SRAM, 23 SRAM and functional
   * - clock skew within a branch, SS / TT / FF
     - 34.5 / 30.2 / 29.1 ps
     - 34.4 / 30.1 / 29.0 ps (ungated with the SRAMs); ring 0's write
       branch 31.5 ps at SS
   * - all mc_clk sinks at SS, insertion at TT
     - 54.1 ps, 267.4 ps
     - 54.0 ps, 267.4 ps
   * - cells in the final layout, SLVT
     - 56,911, 5.4%
     - 56,965, 5.4%
   * - port registers, clock-pin slew, slew at SS
     - 20.1 ps, 42.4 ps, 275.8 ps
     - 20.1 ps, 42.4 ps, 270.7 ps
   * - static drop, power at TT
     - 2.88%, 62.8 mW
     - 2.88%, 62.8 mW (estimates)
   * - cell area, wire
     - 8,271 um2, 469,172 um
     - 8,277 um2, 469,267 um

Sign-off's FF session reads hold about 7 ps below the flow's session with
both corners (the flow had +9.5 ps), so 10 ps of margin leaves 2.8 ps.
