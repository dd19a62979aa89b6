Grant-and-pop loop: where R2 lost its reserve
=============================================

The grant-and-pop loop runs from a slot's request register through its
ring's round robin to the grant, which pops the slot's queue (read pointer
and queue level) and loads the arbiter's round-robin pointer in the same
cycle. ECO 1 adds its FINAL priority to this path, so the plan keeps 80 ps of
slack on these registers at sign-off. P4 kept 135.5 ps at placement, R2
71.6 ps at placement and 5.4 ps at sign-off.

Placements were read with ``scripts/placed_figures.tcl`` (SS, sign-off
constraints, ideal clocks, wires estimated from placement). P4 was placed
again from commit 7cef093 for this comparison and gave its recorded figures
(51,158 cells, 135.5 ps). The sign-off path is R2's own timing report at SS
with the extracted parasitics.

P4 against R2 at placement
--------------------------

Both netlists have the same loop logic: the slot's request is one register
per ring in both, so FSM recoding (on in P4, off in R2) changed nothing on the
loop. The difference is in mapping and repair of the same priority chain:

.. list-table::
   :header-rows: 1

   * - step
     - P4
     - R2
   * - request register to grant
     - 10 levels, 380 ps (QN at 87 ps, grant at 467 ps)
     - 10 levels, 497 ps (QN at 89 ps, grant at 587 ps); two AND3x1 cells
       drive 6 and 4 loads at 63 ps each
   * - grant fan-out buffers
     - one BUFx5, 50 ps
     - BUFx6f then BUFx2 at 121 ps slew, 109 ps
   * - after the grant
     - pop OR4, then the count's decrement, 4 levels
     - the pointer's own prefix OR of the grant, 4 levels
   * - worst loop register
     - ``g_slot[7].u_slot.count[1]``, 135.5 ps
     - ``g_ring[2].u_arb.above[10]``, 71.6 ps

The ripple of the round robin (ten levels from a 12-slot priority) and the
pointer's dependence on the grant's buffered fan-out were common to both;
which register came out worst, and by how much, rested on how ABC and repair
happened to size the chain.

Placement against sign-off (R2)
-------------------------------

::

    placement   data arrival  870.0 ps   uncertainty -30.0  setup -28.4   slack  71.6 ps
    sign-off    launch clock  316.4 ps   data at D  1224.4 ps
                capture clock 1271.3 ps  uncertainty -30.0  CRPR +11.7  setup -23.2   slack 5.4 ps

Of the 66 ps lost after placement, 33 ps is clock skew: the request register
sits three buffer levels below its slot's gate (316 ps) and the pointer
register under ring 2's gate (271 ps, 283 ps with the common path credited).
The data path from QN to D grew from 781 ps to 812 ps with extracted wires
(the grant's 26-load and 19-load nets) and clock-to-QN from 89 to 96 ps. No
hold buffer sits on the path.

Fixes
-----

- The arbiter takes its next pointer from prefix ORs of the requests, which
  equal the slots after the winner, so the pointer no longer waits for the
  grant's fan-out (commit e6f254f). A sequential equivalence proof of the old
  and new module passed, and failed when the two selects of the new pointer
  were swapped. On the same flow the pointer's slack at placement went from
  71.6 ps to 259.9 ps. The queue count became the worst, at 100.9 ps.
- The slot keeps its queue level as a thermometer code, so the pop shifts a
  level that is ready before it instead of driving a decrement (commit
  1547729). A bounded check of 12 cycles from reset compared the old and new
  slot with the grant limited to the slot's own request (the first attempt
  found a sum in the loss counting that had kept the old binary width, which
  was fixed before the commit).
- The flow's own constraints time the loop's registers and the crossbar's
  staging registers with 110 ps of setup uncertainty, the reserve on top of
  the 30 ps that sign-off uses, so that every repair step keeps it
  (commit f689a5e). In CI's placement at commit f689a5e the loop kept
  143.6 ps.
- ``make loop-slack`` measures the reserve where ECO 1 is signed off: SS,
  extracted parasitics, the built tree, sign-off constraints. On R2 it gives
  5.4 ps at ``g_ring[2].u_arb.above[10]``, the sign-off figure, and its test
  fails a pointer register behind ten more buffers.

Each change to ``trc_slot`` and ``trc_ring_arb`` was read against the
statement of work and both specifications (design review cases RA-1 to RA-10
and RS-1 to RS-10). Bench, coverage and mutants ran again on the changed RTL
(CI at commit f689a5e); equivalence and the RTL check run in the next full
sign-off.
