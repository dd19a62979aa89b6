R6 and the first ECO runs
=========================

R6 is ``make signoff`` of the base in a clean checkout with an empty build
folder. ECO 1 and a combined ECO 1 and ECO 2 patch ran beside it on R5's
routed database, and ``signoff run --release`` ran on R5.

R6: the base from a clean checkout
----------------------------------

R6 started at commit 9443591, which corrected the flow's SRAM hold margin
(all 12 SRAM clock pins, setup and hold set together) and gave the loop
registers their hold uncertainty back. Synthesis to the detailed route ran
through without a stop. The repair stage on the routed database then
stopped in the router's second pass::

   [ERROR DRT-1231] Pin g_slot\[1\].u_slot.g_entry\[0\].record\[62\]$_SDFF_PP0_/D does not have access point

The router's Tcl error carries only the code, so the retry that the ECO
stage already had (it parsed the error text for pin names) could never have
found the pin. Commit ff30170 keeps the router's messages while it runs,
reads the pins from them, clears the pin's net and routes again, and a
second retry clears every signal net on the cell. Both repair stages use
it. ``make signoff`` was then called again in the same checkout at ff30170.
The stage stamps showed that only the repair stage had new inputs, so
synthesis to the detailed route were kept, which is what a clean build of
ff30170 gives.

The repair stage stopped on the same pin once more, after its first pass,
and went on after the retry cleared the pin's net (``ROUTE: attempt 1
stopped on 1 pins without an access point; wires of 1 nets cleared``).

.. list-table::
   :header-rows: 1

   * - stage
     - R6
     - R4 and R5
   * - placement
     - 51,577 cells, 47.6%, SLVT 5.4%, setup +31.8 ps, loop +143.6 ps
     - 51,561 cells, 47.5%, SLVT 5.4%, setup +37.6 ps, loop +87.0 ps
   * - clock tree
     - 2 gate clones, 1 lone register buffered, 4 leaves split, 67 leaf
       and 16 branch balance buffers, 1,158 hold buffers
     - 2 gate clones, 1 lone register buffered, 7 leaves split, 102 leaf
       and 20 branch balance buffers, 1,250 hold buffers
   * - global route
     - no overflow, 574,425 um
     - no overflow, 576,618 um
   * - detailed route
     - 61 minutes at 12 threads, 25.7 GB, 0 violations
     - 65 minutes, 26.8 GB, 0 violations
   * - repair stage
     - 268 nets on new, resized or moved cells, one retry after DRT-1231
     - see R4 and R5

R6's sign-off (``signoff run signoff/trc.toml --record``, 12 parallel
checks) failed on one setup path, in ``func`` at SS::

   fail setup/func/SS: -0.000661 ns (at least 0), u_event_in.acc_addr[25]$_DFF_P_/QN to g_slot[9].u_slot.u_icg.u_cell/ENA

The repair stage had seen the same miss on its own extraction (``worst
slack max -0.7``) and stopped there, since only a slew or capacitance
violation started its second round. From the commit after ff30170 a setup or
hold miss on the extracted result starts the second round as well, and the
second round repairs setup too. That change was run only with the detailed
route stubbed out (the round's Tcl path), not in a full run.

The other sign-off figures: hold +6.0 ps, cell area 8,245 um2, wire
467,460 um, 62.6 mW on the workload at TT (an estimate, as are the SRAM
paths). 27 checks passed.

The project's own checks ran beside the sign-off command, from the same
checkout and build, with the arguments that ``make signoff`` gives them.
``make signoff`` itself skipped them after the failed sign-off run, since its
verdict step chained the two with ``&&``; the commit after this record runs
both in every case.
All passed and saw their planted faults, except the clock skew within a
branch:

.. list-table::
   :header-rows: 1

   * - figure
     - R6
     - R5
   * - ungated branch at SS, TT, FF (ps)
     - 42.6, 30.9, 31.7
     - 34.4, 30.1, 29.0
   * - all sinks at SS (ps)
     - 55.6
     - 54.0
   * - insertion at TT (ps)
     - 254.3
     - 267.4
   * - grant-and-pop loop at sign-off (ps)
     - 104.8
     - 93.0
   * - cells in the final layout
     - 56,732
     - 56,965

At the tree stage the leaf balance left the ungated branch at 28.2 ps, so the
routed result is 14 ps wider than the estimate, against 8 to 10 ps in R4.

Run time: 93 minutes from synthesis to the routed database (detailed route
61 minutes at 12 threads), 43 minutes for the repair stage and 27 more for
the router pass that DRT-1231 stopped, 5 for finishing and views, 21 for the sign-off run at 12
parallel checks and 8 for the own checks.

ECO 1 on R5's database
----------------------

ECO 1 ran from a checkout of 9443591 with R5's results folder as
``ECO_BASE``. The plan cut the four rings' grant nets on their old drivers
(0 of 4,096 patterns differ), drove 84 nets again in place and copied the
cones of 150 endpoints, mostly the crossbar's staging registers. The patch
added 1,866 cells and removed 1,177. Placing the new cells displaced no cell
by more than 6.9 um, and the repair's legalization by 5.1 um.

Two faults showed on the way:

- The first detailed route was killed by the kernel for memory. The lock
  that kept it apart from R6's route was released when R6's flow wrote
  ``5_route.odb``, which the stock route stage writes before the repair
  stage, whose own detailed route then ran beside it. ``ROUTE_LOCK`` is now
  held by every detailed route of the base too.
- With the loop registers' new pin hold uncertainty, the ECO stage's
  ``unset_clock_uncertainty -setup`` left those registers with none for
  setup (checked with ``report_checks``: 0 ps after the unset, 30 ps after
  removing both values). The patch had been repaired 30 ps optimistically
  on them. Both values are now removed (commit 0806d2e), and the patch was
  made again: setup +3.9 ps and hold +10.0 ps after its repair, on
  placement estimates, 205 start instances moved or resized, 3,508 nets
  opened.

The frozen check alone, run with a copy of ``signoff/trc_eco1.toml`` that
named R3's patched and legalized database (before routing) as the final one,
counted cells_added 2,021, cells_removed 1,129, cells_resized 200 and
cells_moved 54. So the goal of 400 on ``cells_moved`` counts moved cells
only.

The detailed route around the old wires did not converge, and was stopped
after 80 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 27,162
     - 16
   * - 1
     - 11,718
     - 20
   * - 2
     - 10,256
     - 15
   * - 3
     - 8,411
     - 30

Most were shorts and end-of-line keep-outs on M2 to M4 around the new cells.
The base's own route went from 20,190 to 2,963, 2,400, 74 and 0 in the same
passes. From commit 4e3e78e a patch that leaves more than 1,000 nets open
is routed anew from its guides, as the base is, with only the clock nets
keeping their wires.

ECO 1 and ECO 2 together on R5's database
-----------------------------------------

To try the register path of ECO 2 before ECO 1's layout exists, the ECO 2
targets ran with ECO 1's results folder pointing at R5, so one patch carried
both changes. The plan found 470 changed endpoints and the two new
registers, and proved the patched netlist equal to the new one at all 20,172
endpoints. ``u_regs.sample_missed`` was clocked from the ungated register
leaf 1.0 um away, ``u_regs.missed_enable`` from the register block's gated
leaf 0.6 um away, and both went into scan chain 3. The patch's repair gave
setup +3.6 ps and hold +10.0 ps on estimates. This run stopped after the
incremental global route and is a test of the scripts only, at commits
57ff4fe (patch) and 0806d2e (the same patch before the scan-chain walk was
shared).

Release bars on R5
------------------

``signoff run signoff/trc.toml --release`` on R5's build (checkout b6c166f,
3 parallel checks) gave SIGNOFF PASS with 29 checks passed and frozen,
antenna, rebuilt, levels and faults not applicable. The mutant draw at a
release leaves out the long bench (an extra bench), and two of the 30
mutants over all modules then survived. Both sit in the prefix AND that
carries a counter into its upper bits (``trc_cause_count.sv`` line 36, bit
17, and ``trc_hist.sv`` line 204, bit 24). In R5's own sign-off run the long
bench caught both (``test=counter_carry`` and ``test=hist_carry``), since it
starts the counters just below a carry by the same deposit in the design and
the model. The main bench never counts that far, and the gate-level and
mutant checks repeat its runs many times, so both stay as the release's
survivors, within the bar of 26 of 30.

Not done
--------

- ECO 1 and ECO 2 have no routed database, views or sign-off run.
- The combined patch was not routed.
