R14: the slot's loss flag mended, every revision built again
=============================================================

Two faults were found in the RTL of every revision. A flush that acted in
the cycle in which a slot's FINAL was granted set the loss flag of the
slot's next record, although nothing of that slot was lost. The snapshot
select assertion of the cause counters failed in the first cycles after a
clean reset from some power-up states. The first fault changes the slot,
so the base was built again from an empty build folder, and ECO 1 and the
ECO revision were built on it with the flow as it stands.

The faults
----------

The flag's next state took ``flush & busy``, and ``busy`` includes the head
of a queue whose only record the grant of the same cycle pops. The loss
count already took that record off again (``lost_popped``), the flag did
not. Commit 238c514 sets the flag only where the flush ends a request that
is still tracked (``active``), drops a FINAL still to be written
(``final_wait``) or removes a record that the pop leaves (two or more in the
queue after the writes, or one and no pop). The pop comes late, on the
grant-and-pop loop, so it only selects between two next states that are
ready without it, as it does for the queue level.

``snap_sel`` in the register block is loaded with every access and is not
reset. The assertion on its range sat in the cause counters and was
checked in every cycle. It now sits in the register block and is checked
in the cycle of the snapshot read, the only cycle in which the select is
used. The netlist does not change for this.

Both faults are seen by the bench (commits ffc521c, 997d502, 61dcfa7):

- ``test=slots`` sweeps a flush write against the completion of a lone read
  on slot 0, one cycle a point from late to early, until the flush removes
  the FINAL. The point before that flushes in the FINAL's grant cycle. On
  the RTL before 238c514::

    %Error: ... flush raised -3 cycles after the completion of a read: 1 FINAL read, SLOT_LOSS[0] up by 0, loss flag of the next ACCEPT_A 1; expected either the FINAL with flag 0 and no loss or no FINAL with flag 1 and one loss
    %Error: ... request 81 (tag 80, accepted in cycle 101849): ACCEPT_A loss flag 1, expected 0 (no record of the slot was lost)

  At 238c514: ``flush against a FINAL: 12 points with the FINAL read, then
  1 with it removed`` and ``BENCH PASS``.
- ``make bench-starts`` runs the new ``test=power_up`` from 32 random flop
  and memory states with the design's assertions compiled in
  (``--assert``). Before 238c514, 5 of the 32 starts failed the select
  assertion (``trc_cause_count.sv:143``, 74 to 79 times each); at 238c514
  all 32 pass. Every one of the twelve bench runs from eight random starts
  (96 runs) passed with no assertion failure in any module, so no other
  assertion over state that is not reset fails.

The bench builds with ``--assert`` since 61dcfa7 and fails a run on any
error in its log, since the bench's verdict did not count the design's
assertions. Sign-off's bench check builds without ``--assert``, so only
``make bench``, ``bench-long`` and ``bench-starts`` evaluate them.

The reference model marks every request whose completion comes after
``cfg_req`` of a flush write rises as flushed, which the specification's
flush rules do not say: a request whose FINAL is granted by the cycle in
which the flush acts has ended. Its histogram and ``SLOT_LOSS``
expectations are also exact only for completions outside the flush window.
The random runs do not meet these cases. The new sweep hands the model the
flush window from the completion on, chosen by the outcome read, and checks
the two legal outcomes itself. The model is not changed.

The base's repair stage
-----------------------

In R9 the base's repair stage ran its router to the pass limit of 64 in
both rounds, 148 minutes, on about 630 violations between the clock tree's
ruled wires and the M1 and M2 rails, which meet the technology's spacing
and which the router could not mend. Commit 238c514 holds every clock net
that keeps its wires while that router runs, as the ECO route does
(``flow/lib/eco_clock.tcl``): the nets are special with their shapes as
fixed wires, and obstruction strips keep the rule's spacing on M3 to M7.
The stage stops if a held net comes out with other wires (FLW-962).

.. list-table::
   :header-rows: 1

   * - repair stage
     - R9 (rule read, nets free)
     - R14 (clock nets held)
   * - nets routed again in round 1
     - not recorded here
     - 223 nets on changed cells, 111 routed nets cleared
   * - clock nets held
     - none
     - 1,634
   * - router passes, violations at the end
     - 64 in each of two rounds, about 630
     - pass 0 of round 1, 0
   * - rounds
     - 2
     - 1 (the extracted result met setup, hold, slew and capacitance)
   * - stage time
     - 148 minutes
     - 18 minutes

Log lines of R14's stage (``5_4_eco.log``)::

  ECO round 1: 223 nets on new, resized or moved cells, 111 routed nets cleared
  ECO round 1: 1634 clock nets held
  [INFO DRT-0199]   Number of violations = 0.
  ECO round_1: 0 slew and 0 capacitance violations on the extracted result, setup met, hold met

R14: the base
-------------

``make final`` from an empty build folder at 238c514, one stage after the
other (8 threads, detailed routing and the repair stage 12): synthesis to
placement 15 minutes, clock tree 12, global route 7 (no overflow, +1.8 ps
after its repair, 88 hold buffers), detailed route 70 (0 violations), the
repair stage 18, finishing 7; 2 hours 9 minutes in all. Synthesis gave
53,035 cells by sign-off's count (R9: 52,947), and the final layout has
57,089.

E21: ECO 1 stopped on the move count of release 1.2
---------------------------------------------------

``make eco1`` on R14 with the flow of 8280163. The plan gave 616 cells for
55 cut functions and 30 next states and removed 89. The first setup
repair, with the start untouchable but on the new nets, resized 655
instances (202 up, 453 threshold swaps) and left -325.5 ps, estimated; the
second, with all cells free, resized 1,230 instances in all, inserted 220
buffers, and left -23.5 ps::

   ECO: 646 instances of the start moved or resized, 96 removed
   [ERROR FLW-0947] ECO: 646 instances of the start moved, over the budget of 400

The worst path left runs from slot 3's ``read_hot[1]`` through the new
grant logic of ring 3, the grant's buffers and four AO221 stages of the
crossbar into ``g_ring[3].u_arb.stage_data[14]``, launched 342.7 ps and
captured 301.0 ps after the clock edge. The stage counted every start
instance whose cell changed, threshold swaps in their place included,
although the statement of work limits moved instances and sign-off's
``cells_moved`` counts only those whose place or orientation changed (84
of E19's 400).

Commit 47f0327 makes the stage count what the statement limits
(``flow/eco/budget.tcl``): an instance of the start is moved when its place
or orientation changed, and the instances that keep their place but not
their cell are reported apart. The timing step frees held instances for
sizing only as far as the moved count leaves, since a resized cell can move
when it is legalized. The swap step may now swap unchanged start instances
too, since a threshold swap keeps the cell's place, footprint and wires.
The patch, its repairs and the route are unchanged.

E22: ECO 1, over the slew limit
-------------------------------

``make eco1`` at 47f0327, the plan E21's (its stamp held). The patch's
repairs were E21's::

   ECO: 136 instances of the start moved, 510 resized or swapped in their place, 96 removed
   ECO: 1663 nets with changed or moved pins, 782 routed nets cleared

The route opened 1,678 nets around the old wires with the 1,635 clock
nets held and ended clean in its 13th pass (11,030 / 2,151 / 1,574 / 463 /
298 / 207 / 104 / 40 / 36 / 2 / 1 / 1 / 0), in 21 minutes. The timing step
read -9.1 ps (TNS -13.7 ps) and hold +8.6 ps. The swap step gave 382 start
instances their threshold back above 20 ps of routed slack (-28.3 ps after
that), then swapped 254 cells to SLVT in 98 passes and one slew driver::

   ECO after threshold swaps
   worst slack max 10.0
   worst slack min 8.6
   ECO: 136 instances of the start moved, 373 resized or swapped in their place, 96 removed

Then ``SUPPLY PASS: 79874 shapes on 16 layers and 10 macros as at the
start`` and ``CLOCK WIRES PASS: 1635 clock nets with 93496 segments and
vias as at the start, 0 allowed nets with 0 shapes added``. Step times:
patch 40 minutes (beside the base's sign-off run), route 21, timing and
swaps 7, finishing and views about 10.

``make verdict-eco1 ECO_SIGNOFF_ARGS=--record`` on E22 failed one check::

   FAIL  electrical   11 of 13 items passed, 274 s
           fail slew/func/SS: 16 pins over; worst _88607_/A1 0.3372 ns (at most 0.32), _88378_/A1 0.3372 ns (at most 0.32)

The swap step had read the same 16 pins, swapped their driver
``place4952`` (BUFx5) to SLVT and still read them over the limit, but only
reported it. In the base ``place4952`` drives 33 pins, ring 0's grant to
the crossbar's AO22 cells beside it and two more buffers, ``place4950``
and ``place4951``. The patch's second repair removed 9 start buffers on
estimated wires, ``place4951`` among them, and its 19 loads, 60 to 80 um
south of the driver, came onto ``place4952``'s net (52 pins). Commit
3fe93d7 runs that repair with ``-skip_buffer_removal``, and the swap step
now stops on a slew miss that it cannot mend (FLW-0963). Run alone on E22's
timed database, the swap step stops so::

   [ERROR FLW-0963] ECO: 16 pins over the slew limit after the threshold swaps

E23: the start's buffers kept
-----------------------------

``make eco1`` at 3fe93d7. The second repair without buffer removal
inserted 165 buffers and resized 1,274 instances in all, and left -38.4 ps,
estimated (E22: -23.5 ps)::

   ECO: 133 instances of the start moved, 700 resized or swapped in their place, 87 removed

The route opened 1,598 nets and ended clean in its 18th pass. The timing
step read -28.7 ps (TNS -542.3 ps) after the route. The swap step gave 400
start instances their threshold back, swapped 516 cells to SLVT in 255
passes, and ended at -30.1 ps (TNS -33.6 ps) with 32 endpoints within the
margin whose paths had nothing left to swap. The build was stopped there.

On E22's timed database, with every net estimated from the placement at
1.4 times the platform's wire resistance and capacitance, as the patch
estimates the nets that it changes, the worst of the 16 pins reads 419.1 ps
at SS (routed: 338.1 ps). The patch ran ``repair_design`` before its setup
repairs but not after them, so nothing looked at the net that the buffer
removal had made. Commit 1cdda03 allows buffer removal again and runs
``repair_design`` once more after the second setup repair.

E24: slew repaired after the setup repair
-----------------------------------------

``make eco1`` at 1cdda03. The patch's repairs were E22's, and the new
``repair_design`` found the one net::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   ECO: 136 instances of the start moved, 510 resized or swapped in their place, 96 removed

The route of its 1,680 open nets stopped in its third pass on a pin
without an access point, on a net that the patch had not touched::

   [ERROR DRT-1231] Pin g_slot\[7\].u_slot.g_entry\[1\].record\[49\]$_DFF_P_/D does not have access point
   ROUTE: attempt 1 stopped on 1 pins without an access point; wires of 1 nets cleared: _14340_

The retry (``flow/lib/detailed_route.tcl``) did not converge: 12,671
violations after its first pass, then 4,252, 3,600, 2,643, 2,475, 2,310,
2,270, 2,251, 2,207, 2,162 and 2,155. It was stopped after 40 minutes.
E22's route of the same nets, without ``repair_design``'s two buffers,
had met no such pin and ended clean in 13 passes.

E25: the retry from the guides
------------------------------

Commit 8206b24 made the ECO route clear, before a retry, the wires of the
nets that were open at the start, on the view that the retry had started
from the first attempt's unfinished wires. It found none::

   ROUTE: attempt 1 stopped on 1 pins without an access point; wires of 1 nets cleared: _14340_
   ECO: retry of the route, wires of 0 nets that were open at the start cleared
   [INFO DRT-0199]   Number of violations = 12671.

So the router had written none of its first attempt's wires to the
database, and the retry took E24's course. The run was stopped and commit
02b4312 took the change out. Why the retry's first pass reads 12,671
violations where the first attempt's read 10,545, and why it does not
converge, was not found. The blocked pin's register stands at (64.692,
149.580) um in E24's placed database among start cells only: no cell of
the patch or its repair stands within 1.5 um across or 0.6 um up or down.
A retry in a fresh session, from a database written with the pin's net
cleared, had not been tried then (E26 below).

Sign-off of R14
---------------

- ``make verdict-base`` with ``--record`` at 8280163: ``SIGNOFF PASS trc:
  27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record``, with the own check ``test-loop-slack`` failing: the
  planted pointer register behind ten buffers kept 93.7 ps, above the 80 ps
  reserve, since R14's pointer registers have 199.8 ps. Commit 47f0327 puts
  it behind thirty (-463.0 ps).
- ``make verdict-base`` with ``--record`` at 47f0327: ``SIGNOFF PASS trc:
  27 passed``, as above, and every own check passes but ``clock-skew``,
  which stays open in ``signoff/pending``. It renewed the base's rows of
  ``runs/signoff.csv``.
- R15, ``signoff run signoff/trc.toml --release`` at 3fe93d7: ``SIGNOFF
  PASS trc: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults``, the record check among the passes. Without the long
  bench, lines reach 776 of 781 and branches 279 of 281: the loss count's
  saturation (``trc_slot.sv:404`` and four lines after it) is reached only by the long
  bench, as are the two mutants that it leaves alive (28 of 30).

.. list-table:: R14 at sign-off and in the own checks
   :header-rows: 1

   * - figure
     - R14
     - R9 (release 1.2)
   * - setup, worst (SS, ``func``)
     - +7.2 ps, ``u_hist_rd.h2_high[10]`` to a histogram macro's write data (estimate)
     - +6.2 ps
   * - hold, worst (FF)
     - +9.8 ps, a cause counter to its snapshot
     - +8.9 ps
   * - loop slack at SS (``make loop-slack``)
     - 99.0 ps at ``g_slot[4].u_slot.level[1]``
     - 104.7 ps (R7)
   * - clock skew in the worst branch, SS / TT / FF
     - 32.6 / 25.3 / 28.1 ps (ungated, with the SRAMs)
     - 42.5 / 30.9 / 31.7 ps (R7)
   * - clock insertion at TT
     - 268.7 ps
     - 254.3 ps
   * - port registers against the mean arrival (SS)
     - 13.9 ps
     - 17.4 ps
   * - clock-pin slew at TT
     - 55.7 ps
     - 48.8 ps
   * - slew (SS), capacitance (FF)
     - 261.5 ps, 14.2 fF
     - 270.3 ps, 13.1 fF
   * - cells placed / synthesized / final
     - 51,712 / 53,035 / 57,089
     - 51,577 / 52,947 / 56,737
   * - SLVT share
     - 5.9%
     - 5.5%
   * - hold buffers (``make hold-classes``)
     - 3,115, of them 1,061 on scan inputs only
     - 2,847, of them 1,025
   * - static IR drop (estimate)
     - 2.88%
     - 2.89%
   * - power on the workload at TT (estimate)
     - 62.4 mW
     - 62.6 mW
   * - wire length
     - 477,957 um
     - 467,473 um

E26: ECO 1, the route in a fresh session
----------------------------------------

In the same session the library's retry after DRT-1231 takes up the
stopped attempt's state: E24's retry started its first pass from the first
attempt's 2,126 violations and added the whole pass again. Commit 570d2fe
moves the retry to a fresh session: the route step writes the database with
the blocked pins' nets cleared and the clock wires released as
``5_5_eco_routed_session2``, and the make rule starts session 2 from it, up
to three sessions (``ECO_ROUTE_SESSIONS``). ``make verdict-eco1`` with
``--record`` at 570d2fe, on E24's patch (its stamp held)::

   [ERROR DRT-1231] Pin g_slot\[7\].u_slot.g_entry\[1\].record\[49\]$_DFF_P_/D does not have access point
   ROUTE: attempt 1 stopped on 1 pins without an access point; wires of 1 nets cleared: _14340_
   ECO: every held clock net kept its wires
   ECO: route stopped on a pin without an access point; 5_5_eco_routed_session2 written for session 2
   ECO: 1681 open nets, routed around the old wires
   ECO: route session 2 of at most 3

Session 1 stopped in its third pass after 16 minutes, as E24 did. Session 2
ended clean in its 15th pass (10,545 / 2,132 / 1,506 / 545 / 411 / 262 /
132 / 90 / 66 / 40 / 5 / 5 / 1 / 1 / 0), in 26 minutes, every held clock net
with its wires. The timing step read -12.1 ps (TNS -91.4 ps) and hold
+8.0 ps. The swap step gave 356 start instances their threshold back (-25.9
ps after that), then swapped 304 cells to SLVT in 126 passes, with 7
endpoints within the 10 ps margin left with nothing to swap::

   ECO after threshold swaps
   worst slack max 0.2
   worst slack min 8.0
   ECO: 136 instances of the start moved, 440 resized or swapped in their place, 96 removed

``SUPPLY PASS: 79874 shapes on 16 layers and 10 macros as at the start``
and ``CLOCK WIRES PASS: 1635 clock nets with 93496 segments and vias as at
the start, 0 allowed nets with 0 shapes added``. The sign-off run::

   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        42 of 42 items passed, 249 s
   SIGNOFF PASS trc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The slew at SS is 284.5 ps at worst (``eco1_cell_1500/B2``): the net that
E22 failed on, ring 0's grant to the crossbar, is now driven through the two
buffers that the patch's last ``repair_design`` inserted (E24). The worst
setup path, +0.2 ps, runs from slot 2's ``read_hot[1]`` to ring 3's
``stage_data[16]`` through the new grant logic. Every own check passes but
the clock skew (32.4, 25.6 and 28.3 ps at SS, TT and FF, open), with
``make eco1-loop-slack`` at 10.3 ps and the trunks' rule spacing at 2.9 um
(2.0 um in R14). The run renewed ECO 1's rows of ``runs/signoff.csv``.

E27: the ECO revision, a repair on ECO 1's paths
------------------------------------------------

``make verdict-eco2`` in the same call, on E26. The patch added 59 cells, two of
them registers, and began at E26's +0.2 ps. Its setup repair
works on every endpoint within the flow's margin of 3 ps, so it took two of
ECO 1's crossbar endpoints on ring 3, which ECO 2 does not touch, and
swapped the input pins of two start instances there::

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0043] Swapped pins on 2 instances.
   ECO: 0 instances of the start moved, 0 resized or swapped in their place, 22 removed

A pin swap is no change of cell or place, so the stage's count does not
see it, but it changes the nets: ``net4993`` (``place4993``, 32 crossbar
loads) reached ``_90752_`` on A2 in place of A1 and was routed again, 540
segments in place of 406. After the route its load ``_90732_`` took 156.0
ps (in E26 125.5 ps, read on sign-off's parasitics), and the swap step ended at -26.8 ps with 17
endpoints that had nothing left to swap. The finishing ran on, and
``make eco2-clock-wires`` failed: its list of the leaves that may gain a
wire still named R9's tree (``clknet_leaf_66_mc_clk_regs``,
``clknet_leaf_11_u_regs.reg_clk``), while the new registers joined
``clknet_leaf_60_mc_clk_regs`` and ``clknet_leaf_15_u_regs.reg_clk`` on
R14's, each leaf with its wire to the new sink only (15 and 11 shapes). The
run stopped there, before its sign-off.

The next commit gives each revision its own margin for the patch's repair
(``ECO_PATCH_SETUP_MARGIN_eco2 = 0`` in ``scripts/eco.mk``, ECO 1 keeps the
flow's 3 ps, and its stamps stay as they were), and names R14's leaves.
Limiting the repair to paths through the patch's own nets would serve both
revisions, but it changes the patch script and would build ECO 1 again; it
was not tried.

E28: the ECO revision, repaired to its own paths' misses
--------------------------------------------------------

``make verdict-eco2`` with ``--record`` at 99343b2, on E26, the plan E27's
(its stamp held). At 0 ps the patch's setup repair found nothing to do, and
the hold repair inserted 5 buffers for 13 endpoints::

   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO: 0 instances of the start moved, 0 resized or swapped in their place, 22 removed

The route opened 195 nets (E27: 199) and ended clean in its fifth pass
(955 / 38 / 37 / 1 / 0) in 17 minutes, in one session. The timing step read
+0.1 ps and hold +9.0 ps; the swap step found 7 endpoints within its
margin and nothing to swap on them, and changed nothing. ``SUPPLY PASS``
against E26, and ``make eco2-clock-wires`` with R14's leaves: both leaves
keep every shape and gain only the wire to their new register. The sign-off
run::

   SIGNOFF PASS trc_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The worst setup path is E26's, slot 2's ``read_hot[1]`` to ring 3's
``stage_data[16]``, at +0.1 ps; hold is +9.0 ps at FF. Every own check
passes but the clock skew (33.2, 24.9 and 27.7 ps at SS, TT and FF, open),
with ``make eco2-loop-slack`` at 10.8 ps. The run renewed the ECO
revision's rows of ``runs/signoff.csv``.

Release 1.3
-----------

R16 is ``signoff run --release`` on E26 (at 570d2fe) and E28 (at 99343b2),
each after its recording run; R15 is the base's, at 3fe93d7, on the same build of R14. All three
are SIGNOFF PASS, the record check among the passes:

- R15, the base: ``SIGNOFF PASS trc: 28 passed``.
- R16, ECO 1: ``SIGNOFF PASS trc_eco1: 29 passed; not applicable: lock,
  antenna, rebuilt, levels, faults``; without the long bench, lines
  reach 787 of 792 and branches 289 of 291 (the loss count's saturation,
  ``trc_slot.sv:404``, as in the base), and 28 of 30 mutants are caught.
- R16, the ECO revision: ``SIGNOFF PASS trc_eco2: 29 passed; not
  applicable: lock, antenna, rebuilt, levels, faults``; lines 792 of 797,
  branches 291 of 293, mutants 28 of 30, for the same reason.

.. list-table:: Release 1.3 at sign-off and in the own checks
   :header-rows: 1

   * - figure
     - ECO 1, E26
     - ECO revision, E28
     - ECO revision, E20 (release 1.2)
   * - setup, worst (SS, ``func``)
     - +0.2 ps
     - +0.1 ps
     - +10.2 ps
   * - hold, worst (FF)
     - +8.0 ps
     - +9.0 ps
     - +7.2 ps
   * - loop slack at SS
     - 10.3 ps
     - 10.8 ps
     - 10.3 ps
   * - clock skew in the worst branch, SS / TT / FF
     - 32.4 / 25.6 / 28.3 ps
     - 33.2 / 24.9 / 27.7 ps
     - 42.4 / 30.9 / 31.3 ps
   * - port registers against the mean arrival (SS)
     - 14.9 ps
     - 15.0 ps
     - 18.4 ps
   * - clock-pin slew at TT
     - 56.4 ps
     - 56.4 ps
     - 49.0 ps
   * - slew (SS), capacitance (FF)
     - 284.5 ps, 14.2 fF
     - 284.4 ps, 14.2 fF
     - 290.3 ps, 13.1 fF (E14)
   * - moved start instances (``cells_moved``)
     - 136
     - 0
     - 1
   * - cells synthesized / final
     - 53,481 / 57,875
     - 53,525 / 57,924
     - 53,373 / 57,449
   * - SLVT share
     - 7.5%
     - 7.5%
     - 7.1%
   * - static IR drop (estimate)
     - 2.88%
     - 2.88%
     - 2.89%
   * - power on the workload at TT (estimate)
     - 62.5 mW
     - 62.5 mW
     - 62.6 mW
   * - wire length
     - 497,109 um
     - 498,042 um
     - 482,873 um

What stays open
---------------

- The clock skew within the ungated branch: 32.6, 32.4 and 33.2 ps at SS
  in R14, E26 and E28.
- The ECO patch's setup repair works on every path within its margin, the
  start's too, and its pin swaps are not counted as changes (E27). The ECO
  revision repairs to 0 ps; a repair limited to the patch's own paths was
  not tried, since it would build ECO 1 again.
- ECO 1 and the ECO revision close at +0.2 and +0.1 ps of setup, on ring
  3's crossbar paths of ECO 1.
- Why the router loses an access point in its third pass (E24, E26) was not
  found; the fresh session goes round it.
- The reference model's flush window, described above, and sign-off's
  bench check without ``--assert``.
- ``make bench-long`` was not run from random power-up states.
- The move count's change leaves the cells changed in their place
  unlimited: E26 changed 440 start instances so, besides 136 moved.
- ``duplicates`` lists the base repair stage's and the ECO route's release
  of held clock nets as the same lines (``flow/lib/eco_timing.tcl`` and
  ``flow/eco/route.tcl``); a shared procedure would change the repair
  stage's inputs and rebuild it, so it was left.
