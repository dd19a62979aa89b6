R7: the base signed off, and the ECO revisions on its database
==============================================================

R7 is R6's checkout (a clean clone of 9443591 with an empty build folder,
continued at ff30170 as ``runs/r6_eco.rst`` describes) with ``make -j2
signoff`` called again at 04f12fc and at 490a43e. The stage stamps hold the
content of every input of a stage, so each call redid only the stages whose
inputs had changed; synthesis to the detailed route are R6's, which is what a
clean build of these commits gives, since none of their inputs changed after
9443591.

The base's repair stage
-----------------------

From c72f36d a setup or hold miss on the extracted result starts the repair
stage's second round, which repairs setup too. At 04f12fc only that stage
and the ones after it were redone. The stage's log (``5_4_eco.log``)::

   ECO before
   worst slack max -22.7
   worst slack min -3.3
   ECO round 1: 268 nets on new, resized or moved cells, 138 routed nets cleared
   ROUTE: attempt 1 stopped on 1 pins without an access point; wires of 1 nets cleared: _12849_
   ECO round_1
   worst slack max -0.7
   worst slack min 6.0
   ECO round_1: 0 slew and 0 capacitance violations on the extracted result, setup missed, hold met
   ECO round 2: 17 nets on new, resized or moved cells, 0 routed nets cleared
   ECO round_2
   worst slack max 6.2
   worst slack min 8.9
   ECO round_2: 0 slew and 0 capacitance violations on the extracted result, setup met, hold met

Round 1 is R6's, the same pin stopping the router once (DRT-1231) and the
retry getting through. Round 2 repaired the -0.7 ps path and routed its 17
nets; its router pass took 27 minutes, 29.0 GB at its peak. The stage took
100 minutes in all.

A fault in make signoff
-----------------------

The first call at 04f12fc started ECO 1's plan and patch beside the base's
repair stage, on the base's old final database: ECO 1 read the base's
``6_final.odb`` as a plain file, which no rule made. In a clean checkout make
would have stopped at once with no rule for that file, so ``make signoff``
had never run all three configurations. ECO 1's patch was stopped; make
finished the running repair stage and ended. Commit 490a43e makes the final
database with the GDS, so ECO 1 now waits for the base's finishing (``make
-n eco1-plan`` in a clean clone lists the base's stages first). ``make -j2
signoff`` was then called again at 490a43e.

The base's sign-off
-------------------

``signoff run signoff/trc.toml`` (``make signoff``, 12 parallel checks)::

   SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R6
     - R5
   * - setup, worst (ps)
     - +6.2 (``func``, SS, ring 1's arbiter to its write count)
     - -0.66
     - +7.4
   * - hold, worst (ps)
     - +8.9 (``func``, FF, a functional D pin)
     - +6.0
     - +2.8
   * - slew at SS (ps, limit 320)
     - 270.3
     - not read
     - 270.7
   * - capacitance (fF, limit 23.04)
     - 13.1 (FF)
     - not read
     - 12.5
   * - clock-pin slew at TT (ps, limit 60)
     - 48.8
     - not read
     - 42.4
   * - port registers against the mean arrival (ps, limit 50)
     - 17.4 (SS)
     - not read
     - 20.1 (FF)
   * - static IR drop (limit 3%, an estimate)
     - 2.89% (VSS), 2.86% (VDD)
     - not read
     - 2.88%
   * - cell area (um2)
     - 8,245.8
     - 8,245.3
     - not read
   * - wire (um)
     - 467,470
     - 467,460
     - not read
   * - power on the workload at TT (mW, an estimate)
     - 62.6
     - 62.6
     - 62.8
   * - lines, branches covered
     - 781 of 781, 278 of 279
     - not read
     - 781 of 781, 278 of 279
   * - mutants caught
     - 30 of 30, 20 of 20 in control
     - not read
     - 30 of 30, 20 of 20

The own checks of ``make signoff`` all passed and saw their planted faults,
except the clock skew within a branch, which stays in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R5
   * - ungated branch at SS, TT, FF (ps)
     - 42.5, 30.9, 31.7
     - 34.4, 30.1, 29.0
   * - all sinks at SS, TT, FF (ps)
     - 55.6, 34.9, 33.5
     - 54.0 (SS)
   * - branch means at SS (ps)
     - 34.0
     - not read
   * - insertion at TT (ps, limit 300)
     - 254.3
     - 267.4
   * - grant-and-pop loop at sign-off (ps, reserve 80)
     - 104.7
     - 93.0
   * - cells placed, in the final layout
     - 51,577, 56,737
     - 51,561, 56,965
   * - SLVT share of the final cells
     - 5.5%
     - 5.4%
   * - M7 shapes in the band
     - 0
     - 0

The loop's slack at placement was +143.6 ps (R6's placement).

``signoff run signoff/trc.toml --release`` on R7's build (6 parallel
checks, ``--out build/release/trc``, the command line of ``make release``)::

   SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw left the same two survivors as the release run on R5
(``trc_cause_count.sv`` line 36, bit 17, and ``trc_hist.sv`` line 204, bit
24), which the long bench catches in the normal run: 28 of 30 and 20 of 20,
within the release's bars. ``runs/signoff.csv`` was then renewed by
``signoff run signoff/trc.toml --record`` on the same build (28 checks
passed, record not applicable while it records).

Hold buffers in R7's final layout (``make hold-classes``): 2,847, of them
1,463 on functional D pins only, 1,025 on scan inputs only, 196 on both,
162 on SRAM inputs and 1 on a D pin and an SRAM input (R5: 3,051).

ECO 1 on R7's database
----------------------

ECO 1 started from R7's final database. Plan and patch at 490a43e::

   ECO: the patched netlist equals the new one at all 20170 endpoints
   ECO: 1866 cells added
   ECO: 1180 cells removed
   ECO: 205 instances of the start moved or resized, 1130 removed
   ECO: 3491 nets with changed or moved pins, 1567 routed nets cleared

The patch's legalization moved no cell more than 7.3 um, and its repair's
4.8 um; its repair ended at setup +3.0 ps and hold +10.0 ps on placement
estimates. The plan took 8 minutes and the patch 15.

The first detailed route anew kept the guides that the incremental global
route had made for the 3,490 open nets around the old wires, and the base's
guides for the rest. Its passes, against the base's own route:

.. list-table::
   :header-rows: 1

   * - pass
     - ECO 1, violations
     - base (R6), violations
   * - 0
     - 30,668
     - 20,190
   * - 1
     - 12,098
     - 2,963
   * - 2
     - 11,519 at 30%, stopped
     - 2,400

Pass 1 left shorts and end-of-line keep-outs on every layer from M2 to M7,
where the base's had few above M3: the new nets' guides ran through layers
that the old wires had filled. The route was stopped after 72 minutes
(passes 0 and 1 ran beside the base's release and recording runs and the CI
rehearsal, at 28 and 32 minutes). From f67913f the guides step of a patch
over ``ECO_ROUTE_ANEW`` open nets clears every signal net's wires and routes
the block globally from scratch (clock nets keep their wires), with the
base's layer adjustments: no overflow, 553,839 um (the base's global route:
574,425 um), 49 seconds.

The second route anew, on those guides (commit f67913f), in the same
checkout:

.. list-table::
   :header-rows: 1

   * - pass
     - ECO 1, violations
     - minutes
     - base (R6), violations
   * - 0
     - 31,184
     - 19
     - 20,190
   * - 1
     - 7,101
     - 28
     - 2,963
   * - 2
     - 5,381
     - 21
     - 2,400
   * - 3
     - 3,360
     - 19
     - 74
   * - 4
     - 3,179
     - 15
     - 1

It converges, but far slower than the base's route: after pass 4 there
were still shorts and end-of-line keep-outs on M4 to M6 (153, 52 and 24
shorts; 427, 168 and 42 keep-outs), where the base had next to none after
pass 1. Pass 4 used 45 minutes of processor time in 15 (three threads' worth
of 12), so the violations lie in few regions of the block. Two causes are left to tell apart. The clock nets kept their
wires, and the global route, which counts them as blockages, routed them
once more on top, so the signal guides near the clock wires may be too
narrow. And the patch packed 686 more cells around the arbiters and the
crossbar, where the base had none to spare (no room was reserved there).
The router's report of the remaining violations, which shows where they
are, is written only when the route ends.

Not done
--------

- ECO 1's detailed route was stopped after the passes above, 102 minutes in; its timing check, finishing, views, sign-off and own checks
  have not run. The stage stamps keep the plan, patch and guides, so the
  next ``make signoff`` in this checkout starts at the detailed route.
- ECO 2 has not started on ECO 1's database, and ``signoff run --release``
  has run on the base only.
