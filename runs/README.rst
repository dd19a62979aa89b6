Runs
====

Every run that decided something, in order. Placed figures come from
``make placed-figures`` (``scripts/placed_figures.tcl``): functional mode
with the sign-off constraints, the slow corner, ideal clocks and parasitics
estimated from placement. Timing that goes through the SRAM macros rests on
their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_SLOTS
     - stage reached
     - synthesized cells
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - 12
     - detailed placement
     - 57,286
     - not counted
     - -362 (flow constraints, scan pins free)
     - not read
     - not run
     - not run
     - not run
     - not counted
     - P1: first placement of the full RTL
   * - P2
     - 12
     - detailed placement
     - 52,720
     - 51,274
     - +43.1
     - 0
     - not run
     - not run
     - not run
     - 7,506
     - P2 and P3: slot count from placed cell counts
   * - P3
     - 11
     - detailed placement
     - 49,925
     - 48,562
     - +49.3
     - 0
     - not run
     - not run
     - not run
     - 7,137
     - P2 and P3: slot count from placed cell counts

   * - P4
     - 12
     - detailed placement
     - 52,720
     - 51,158
     - +29.1
     - 0
     - not run
     - not run
     - not run
     - 7,490
     - P4: placement from a clean checkout
   * - R1
     - 12
     - GDS and sign-off (working tree)
     - 52,710
     - 51,128
     - +6.2 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 4 router markers; about 19,800 in the deck (patches lost)
     - 8,590
     - R1: first routed layout and first sign-off run
   * - R2
     - 12
     - ``make signoff`` from a clean checkout
     - 52,781
     - 51,259
     - +5.4 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0
     - 8,598
     - R2: make signoff from a clean checkout
   * - R3
     - 12
     - ``make signoff`` from a clean checkout
     - 52,947
     - 51,577
     - +5.2 (sign-off)
     - 0
     - -9.3 (sign-off, one SRAM input)
     - 0
     - 0
     - 8,231
     - R3: closure run from a clean checkout
   * - R4
     - 12
     - ``make signoff`` from a clean checkout
     - 52,947
     - 51,561
     - +7.4 (sign-off)
     - 0
     - -0.7 (sign-off, one scan input at FF)
     - 0
     - 0
     - 8,271
     - R4 and R5: closure of the clock tree and the routed-database repair
   * - R5
     - 12
     - R4's routed database, ECO stage at 10 ps of hold margin, sign-off
     - 52,947
     - 51,561
     - +7.4 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 8,277
     - R4 and R5: closure of the clock tree and the routed-database repair
   * - R6
     - 12
     - clean checkout, ``make signoff`` (9443591, repair stage at ff30170)
     - 52,947
     - 51,577
     - -0.66 (sign-off, one clock-gate enable)
     - -0.66
     - +6.0 (sign-off)
     - 0
     - 0
     - 8,245
     - R6 and the first ECO runs
   * - E1
     - 12
     - ECO 1 patch on R5's database, detailed route stopped
     - not counted
     - 1,866 added, 1,177 removed
     - +3.9 (patch repair, estimates)
     - 0
     - +10.0 (estimates)
     - 0
     - 8,411 after four router passes
     - not counted
     - R6 and the first ECO runs
   * - R7
     - 12
     - R6's checkout, ``make -j2 signoff`` at 04f12fc and 490a43e (repair stage redone), sign-off
     - 52,947
     - 51,577
     - +6.2 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 8,246
     - R7: the base signed off, and the ECO revisions on its database
   * - E2
     - 12
     - ECO 1 patch on R7's database, routed anew (f67913f), stopped in the detailed route
     - not counted
     - 1,866 added, 1,180 removed
     - +3.0 (patch repair, estimates)
     - 0
     - +10.0 (estimates)
     - 0
     - 3,179 after five router passes
     - not counted
     - R7: the base signed off, and the ECO revisions on its database
   * - E3
     - 12
     - ECO 1 on R7's database, clock wires cleared too, one site of padding; detailed route stopped
     - not counted
     - 1,866 added, 1,180 removed
     - +3.1 (patch repair, estimates)
     - 0
     - +10.0 (estimates)
     - 0
     - 7,568 after two router passes
     - not counted
     - E3 to E6: ECO 1 on R7's database, routed again
   * - E4
     - 12
     - as E3, two sites of padding; detailed route stopped
     - not counted
     - 1,866 added, 1,180 removed
     - +3.1 (patch repair, estimates)
     - 0
     - +10.0 (estimates)
     - 0
     - 5,893 after two router passes
     - not counted
     - E3 to E6: ECO 1 on R7's database, routed again
   * - E5
     - 12
     - as E3, four sites of padding; routed, timed on extraction; its repair stopped over the move budget (555 of 400)
     - not counted
     - 1,866 added, 1,180 removed
     - -241.7 (extracted, after route)
     - -54,939.7
     - -19.9 (FF)
     - 0
     - 0 (router's count after 12 passes)
     - not counted
     - E3 to E6: ECO 1 on R7's database, routed again
   * - E6
     - 12
     - E5's patch, opened nets routed around the old wires (a1bbd63); detailed route stopped with the working session after three passes
     - not counted
     - 1,866 added, 1,180 removed
     - not timed
     - not timed
     - not timed
     - not read
     - 3,071 after three router passes
     - not counted
     - E3 to E6: ECO 1 on R7's database, routed again
   * - R8
     - 12
     - clean clone of eabe735 on a new machine, ``make -j2 verdict-base``, sign-off
     - 52,947
     - 51,577
     - +6.2 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 8,246
     - R8 and E7: the base rebuilt, and ECO 1 with a smaller patch
   * - E7
     - 12
     - ECO 1 on R8's database with the plan of 39c7d62 (dab03a5); detailed route running at the record
     - not counted
     - 842 added, 99 removed
     - +4.3 (patch, placement estimates)
     - 0 (patch)
     - +10.0 (patch)
     - not read
     - 2,237 after two router passes
     - not counted
     - R8 and E7: the base rebuilt, and ECO 1 with a smaller patch
   * - R9
     - 12
     - clean clone of 9d9b077 on a new machine, ``make -j2 final``, then ``make -j2 verdict-base eco1-patch``, sign-off
     - 52,947
     - 51,577
     - +6.2 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0 (sign-off); the repair rounds' router read 630 against the clock rule
     - 8,246
     - R9: the base on a new machine, and the router's clock-rule violations
   * - E8
     - 12
     - ECO 1 on R9's database (94436a8); detailed route clean after 8 passes, stopped before its timing step
     - not counted
     - 842 added, 99 removed
     - not read
     - not read
     - not read
     - not read
     - router 0 after 8 passes
     - not counted
     - R9: the base on a new machine, and the router's clock-rule violations
   * - E9
     - 12
     - ECO 1 on R9's database (617ce42 to 543d953): opened nets estimated for their detour, two sizing rounds, threshold swaps; sign-off
     - 53,277
     - 994 added, 107 removed, 397 start instances changed
     - +10.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,343
     - E8's timing step, E9 and E10
   * - E10
     - 12
     - ECO 2 on E9's database (543d953), the ECO revision; sign-off
     - 53,373
     - 55 added, 22 removed, 1 start instance changed
     - +10.1 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,347
     - E8's timing step, E9 and E10
   * - R10
     - 12
     - ``make -j3 signoff`` at 7c85a01 in R9's checkout: the base, ECO 1 and the ECO revision judged, and ``signoff run --release`` on each
     - 52,947 / 53,277 / 53,373
     - as in R9, E9 and E10
     - +6.2 / +10.2 / +10.1 (sign-off)
     - 0
     - +8.9 / +4.3 / +4.3 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,246 / 8,343 / 8,347
     - R10: the release run
   * - E11
     - 12
     - ECO 1 on R9's database with the clock wires held (flow of 4e0b3f5), to GDS and views; four earlier calls stopped on RSZ-3006, DRT-0218, a crash at the router's end and the views' parasitics check
     - 53,277 (E9's synthesis)
     - 842 added, 99 removed, 400 of 400 start instances changed (stage's count)
     - +1.3 (stage, after the threshold swaps; -37.1 after the route)
     - 0
     - +4.3 (stage)
     - 0
     - router 0; sign-off: routing 33 and drc 6 (M4.S.2), failed
     - 8,346 (sign-off)
     - R11: E11 and E12
   * - E12
     - 12
     - ECO 2 on E11's database (flow of f2c3f56), to GDS and views; a first route stopped on FLW-0955 (leaves' wires taken off), a second left the new registers' clock pins open; the two leaves routed anew fail ``make eco2-clock-wires``; sign-off not run
     - 53,383
     - 67 start instances of E11 changed (stage's count)
     - +10.5 (stage, after the threshold swaps; -0.7 after the route)
     - 0
     - +4.4 (stage)
     - 0
     - router 0; sign-off not run
     - not read
     - R11: E11 and E12
   * - E13
     - 12
     - ECO 1 on R9's database with every clock shape held, patches included (flow of bb2a6da), to GDS and views; ``make verdict-eco1`` with ``--record`` and ``--release``: SIGNOFF PASS, own checks pass but clock-skew
     - 53,277 (E9's synthesis)
     - 842 added, 99 removed, 400 of 400 start instances changed (stage's count); 79 moved (sign-off)
     - +1.2 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,346
     - R11: E13
   * - E14
     - 12
     - ECO 2 on E13 with its two leaves kept and joined to the new registers by bridges (flow of bb2a6da), to GDS and views; ``make verdict-eco2`` with ``--record`` and ``--release``: SIGNOFF PASS, own checks pass but clock-skew
     - 53,383
     - 49 of 400 start instances changed (stage's count); 0 moved (sign-off)
     - +10.1 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,350
     - R11: E14
   * - E15
     - 12
     - ECO 1 as E13 with obstructions that keep the trunks' rule spacing (flow of 9ec2128), to GDS and views; clock insertion within 2.2 ps of the base's, setup missed; not signed off
     - 53,277 (E9's synthesis)
     - 400 of 400 (stage's count)
     - -2.3 (stage, after the threshold swaps)
     - not read
     - +6.4 (stage)
     - 0
     - router 0
     - not read
     - R11: E15
   * - R12
     - 12
     - ``signoff run --release`` at 089c87a on the base (R9's build), E13 and E14: SIGNOFF PASS on all three; release 1.1
     - 52,947 / 53,277 / 53,383
     - as in R9, E13 and E14
     - +6.2 / +1.2 / +10.1 (sign-off)
     - 0
     - +8.9 / +4.4 / +4.5 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,246 / 8,346 / 8,350
     - R11: release 1.1
   * - E16
     - 12
     - ECO 1 on R9's database with the new logic alone (631 cells, flow of ba87369); the patch stopped on the move budget (FLW-0947)
     - 53,277 (E9's synthesis)
     - 631 added, 494 start instances changed by the patch's repair
     - +3.1 (patch, estimated)
     - 0
     - +10.0 (patch, estimated)
     - not reached
     - not reached
     - not read
     - R13: E16
   * - E17
     - 12
     - ECO 1 as E16 with the new cells repaired first and the trunks' rule kept (flow of 6f71c3b), to GDS and views; setup missed, not signed off
     - 53,277
     - 631 added, 333 start instances changed by the patch, 400 of 400 after the swaps (stage's count)
     - -5.3 (stage, after the threshold swaps; -34.3 after the route)
     - -39.9 (stage)
     - +7.0 (stage)
     - 0
     - router 0
     - not read
     - R13: E17
   * - E18
     - 12
     - ECO 1 as E17 with the new logic mapped by the flow's speed script (689 cells, flow of a014765); route stopped at one short in pass 21
     - 53,277
     - 689 added, 367 start instances changed by the patch
     - +3.0 (patch, estimated)
     - 0
     - +10.0 (patch, estimated)
     - 0
     - router 1 (short with a held clock via)
     - not read
     - R13: E18
   * - E19
     - 12
     - ECO 1: E17's patch and route with thresholds given back above 20 ps (flow of 789ee95), to GDS and views; ``make verdict-eco1`` with ``--record`` and ``--release``: SIGNOFF PASS, own checks pass but clock-skew
     - 53,277
     - 775 added, 108 removed, 400 of 400 start instances changed (stage's count); 84 moved (sign-off)
     - +1.5 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,316
     - R13: E19
   * - E20
     - 12
     - ECO 2 on E19 (flow of 789ee95), to GDS and views; ``make verdict-eco2`` with ``--record`` and ``--release``: SIGNOFF PASS, own checks pass but clock-skew
     - 53,373
     - 55 added by the patch, 22 removed, 240 of 400 start instances changed (stage's count); 1 moved (sign-off)
     - +10.2 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,319
     - R13: E20
   * - R13
     - 12
     - ``signoff run --release`` on the base (R9's build) at ba87369, whose base files and configuration are those of 789ee95, and on E19 and E20 at 789ee95: SIGNOFF PASS on all three; release 1.2
     - 52,947 / 53,277 / 53,373
     - as in R9, E19 and E20
     - +6.2 / +1.5 / +10.2 (sign-off)
     - 0
     - +8.9 / +7.0 / +7.2 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,246 / 8,316 / 8,319
     - R13: release 1.2
   * - R14
     - 12
     - base from an empty build folder at 238c514 (the slot's loss flag mended; the repair stage holds the clock nets), to GDS and views; ``make verdict-base`` with ``--record`` at 47f0327: SIGNOFF PASS, own checks pass but clock-skew
     - 53,035
     - 51,712
     - +7.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,264
     - R14: R14
   * - E21
     - 12
     - ECO 1 on R14 (flow of 8280163); the patch stopped on the move count of release 1.2 (FLW-0947, 646 start instances changed, most in their place)
     - 53,481 (the synthesis of E22)
     - 616 added by the plan, 646 start instances changed by the patch's repair
     - -23.5 (patch, estimated)
     - not read
     - not read
     - not reached
     - not reached
     - not read
     - R14: E21
   * - E22
     - 12
     - ECO 1 on R14 (flow of 47f0327: the move budget counts moved instances), to GDS and views; ``make verdict-eco1`` with ``--record``: SIGNOFF FAIL on slew at SS (16 pins, up to 337.2 ps)
     - 53,481
     - 136 start instances moved, 373 changed in their place, 96 removed
     - +10.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,360
     - R14: E22
   * - E23
     - 12
     - ECO 1 on R14 with the start's buffers kept in the patch's second repair (flow of 3fe93d7); stopped after the swaps, setup missed
     - 53,481
     - 133 start instances moved, 810 changed in their place, 87 removed (stage's count)
     - -30.1 (stage, after the swaps)
     - -33.6 (stage)
     - +8.9 (stage)
     - 0
     - router 0
     - not read
     - R14: E23
   * - E24
     - 12
     - ECO 1 on R14 with slew and capacitance repaired after the patch's setup repair (flow of 1cdda03); the route stopped on a pin without an access point (DRT-1231) and its retry stood at 2,155 violations after eleven passes; stopped
     - 53,481
     - 136 start instances moved, 510 changed in their place, 96 removed (patch)
     - -23.5 (patch, estimated)
     - not read
     - +10.0 (patch, estimated)
     - 0
     - not converged
     - not read
     - R14: E24
   * - E25
     - 12
     - E24's route again with the nets open at the start cleared before a retry (flow of 8206b24); the retry found none of them with wires and took E24's course (12,671 violations after its first pass); stopped, and the change taken out (02b4312)
     - 53,481
     - as E24
     - as E24
     - not read
     - as E24
     - 0
     - not converged
     - not read
     - R14: E25
   * - R15
     - 12
     - ``signoff run --release`` on R14 at 3fe93d7, whose base files are those of 238c514: SIGNOFF PASS
     - 53,035
     - 51,712
     - +7.2 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,264
     - R14: R15
   * - E26
     - 12
     - ECO 1 on R14 with the route's retry in a fresh session (flow of 570d2fe), on E24's patch; session 1 stopped on E24's pin, session 2 clean in its 15th pass; to GDS and views; ``make verdict-eco1`` with ``--record``: SIGNOFF PASS, own checks pass but clock-skew (open)
     - 53,481
     - 136 start instances moved (sign-off's ``cells_moved``), 440 changed in their place, 96 removed
     - +0.2 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,361
     - R14: E26
   * - E27
     - 12
     - the ECO revision on E26 (flow of 570d2fe); the patch's repair swapped two start instances' pins on ECO 1's paths and their nets were routed again; -26.8 ps after the swaps; ``make eco2-clock-wires`` failed on R9's leaf names; stopped before sign-off
     - not read
     - 0 start instances moved or changed in their place, 22 removed (stage's count; 2 pin swaps not counted)
     - -26.8 (stage, after the swaps)
     - not read
     - +9.0 (stage)
     - 0
     - router 0
     - not read
     - R14: E27
   * - E28
     - 12
     - the ECO revision on E26 with its patch's setup repair at 0 ps (flow of 99343b2), to GDS and views; route clean in its fifth pass, in one session; ``make verdict-eco2`` with ``--record``: SIGNOFF PASS, own checks pass but clock-skew (open)
     - 53,525
     - 0 start instances moved or resized, 22 removed (sign-off)
     - +0.1 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,364
     - R14: E28
   * - R16
     - 12
     - ``signoff run --release`` on E26 at 570d2fe and on E28 at 99343b2, whose configurations and sign-off inputs are the same: SIGNOFF PASS on both; with R15, release 1.3
     - as E26 and E28
     - as E26 and E28
     - +0.2 and +0.1 (sign-off)
     - 0
     - +8.0 and +9.0 (sign-off)
     - 0
     - 0 (sign-off)
     - 8,361 and 8,364
     - R14: release 1.3

P2 and P3 were placed by the flow as it stood just before commit 7cef093.
P4 is the same flow as committed there, rebuilt from a clean checkout by the
CI script. From R1 on, WNS, TNS and hold are the sign-off command's worst
figures over both modes and the SS, TT and FF corners, with extracted
parasitics, and DRC counts the router's check and the kit's deck as the
sign-off command runs them. Cell area is the sign-off command's figure for
the final layout.

The RTL was frozen at commit 5bcd8bc, the commit of run R2. Two changes
followed with the loop analysis as their reason (commits e6f254f and
1547729, design review cases RA and RS), and R3 carries them. Coverage runs
in CI, and an RTL change needs a reason from a report, a review or a failing
test.

``runs/signoff.csv`` holds the main sign-off figures that the ``record``
check compares each run with. It is written by ``signoff run
signoff/trc.toml --record``, here by R14's recording run for the base
and by the recording runs of E26 and E28 for the two ECO configurations, and
is renewed the same way after a change that moves the figures.

``runs/r3_loop_analysis.rst`` follows the grant-and-pop loop from P4 and R2
to the fixes. ``make loop-slack`` gives the loop's slack at sign-off: 5.4 ps
in R2, 87.0 ps in R3, 92.9 ps in R4, 104.8 ps in R6 and 104.7 ps in R7; at placement
(``make placed-figures``) it was 71.6 ps in R2, 143.6 ps in R3, 87.0 ps in
R4 and 143.6 ps in R6 (R7 shares R6's placement).
