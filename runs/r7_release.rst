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
