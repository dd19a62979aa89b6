R9: the base on a new machine, and the router's clock-rule violations
=====================================================================

R9 is ``make -j2 final`` in a clean clone of 9d9b077 with an empty build
folder, on a machine that held none of the earlier builds, followed in the
same checkout by ``make -j2 verdict-base eco1-patch``. The commits after
490a43e change no input of a base stage, so R9 is a third build of R7's
base. E8 is ECO 1 on R9's database; it had not reached its detailed route
when this record was written.

R9: the base from a clean checkout
----------------------------------

Every stage figure that was read equals R8's: the detailed route's
violations after pass 0 were 20,190 and the route ended clean after 82
minutes; the repair stage on the routed database started from setup
-22.7 ps and hold -3.3 ps on its extraction, its first round (the same pin
stopping the router once, DRT-1231, and the retry getting through) left
-0.7 ps and +6.0 ps, and its second round +6.2 ps and +8.9 ps. The machine
was slower than R8's: the GDS came after 4 hours 37 minutes (R8: 4 hours
13 minutes), of which the repair stage took 2 hours 40 minutes.

The sign-off run of ``make verdict-base`` (``signoff run signoff/trc.toml``,
12 parallel checks) took 37 minutes beside ECO 1's plan and patch::

   SIGNOFF PASS trc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in a checkout with no locked limits beside it.
The ``record`` check passed 19 of 19 items against ``runs/signoff.csv``, and
the figures equal R7's and R8's: setup +6.2 ps (``func``, SS), hold +8.9 ps
(FF), cell area 8,245.8 um2, 62.6 mW at TT (an estimate, since the SRAMs
have typical views only), port skew 17.4 ps, 0 DRC violations. The own
checks of ``make verdict-base`` gave R8's verdicts: every check and its test
passed except ``clock-skew``, open in ``signoff/pending``.

The router's violations after a restart
---------------------------------------

Both rounds of the base's repair stage ran the router for all of its 64
passes, and each ended at 630 violations, unchanged from pass 5 on (the
stage's route reports ``5_4_eco_drc_1.rpt`` and ``5_4_eco_drc_2.rpt``).
The base's own route had ended clean, and the sign-off DRC and LVS of R7 and
R8 passed on the same layout. The 630 lie between clock nets and the supply
rails: 345 spacing violations on M2 and 258 on M1, all but a few with one
source on ``VDD`` or ``VSS`` and the other on a net of the clock tree (for
instance ``clknet_0_u_filter.settings_clk``), at the clock pins of flops and
clock gates. Those nets carry the tree builder's non-default rule of double
spacing (197 nets, rules ``CTS_NDR_0`` to ``CTS_NDR_80``).

Two diagnostic runs of the router on R9's final database, fill removed,
nothing changed, 8 threads (own script through the flow's ``run`` target):

.. list-table::
   :header-rows: 1

   * - clock nets' rule
     - violations in pass 0
   * - taken off (197 nets)
     - 0 at the end of the pass (9 minutes)
   * - kept
     - 127 at half of the pass, when the run was stopped for want of time

So the router, started again on the routed block, reads the kept clock wires
against a spacing that its own first route had not held them to, and then
cannot clear them in any pass. The base's repair stage does not count its
router's violations, and the base's layout is judged by the sign-off deck,
which passed; but the two rounds spent about 80 minutes in passes that
changed nothing. The ECO stage's detailed route fails on any violation left
(FLW 949), so E7's route (2,237 violations after pass 1, ``runs/r9_eco.rst``)
would most likely have ended its 64 passes at those 630 and failed.

From this record's commit the ECO stage's detailed route takes the rule off
every clock net that keeps its wires while the router runs, gives it back
before the database is written, and counts the rule's nets whose wires the
router changed. Nets routed in the step keep their rule. The base's repair
stage is left as it is, since it is a base stage: changing it would rebuild
and sign off the base again.

E8: ECO 1 on R9's database
--------------------------

``make -j2 verdict-eco1`` in R9's checkout, at 94436a8. The plan (14
minutes) and the patch gave E7's figures: 842 cells to add and the patched
netlist equal to the new one at all 20,170 endpoints; 99 cells removed, 239
start instances moved or resized and 107 removed; 1,844 nets with changed or
moved pins, 947 of them routed nets cleared. The detailed route started with
the rule taken off the 197 routed clock nets. Its passes, against E7's on
R8's identical database with the rule kept:

.. list-table::
   :header-rows: 1

   * - pass
     - E8 violations
     - E8 minutes
     - E7 violations
     - E7 minutes
   * - 0
     - 10,355
     - 6.8
     - 11,676
     - about 21
   * - 1
     - 1,646
     - 5.9
     - 2,237
     - about 17
   * - 2
     - 1,095
     - 1.5
     - not reached
     -
   * - 3 to 7
     - 127, 20, 2, 2, 0
     - 
     - not reached
     -

The route ended clean after pass 7, 17.7 minutes in all. The step reported
that the router changed the wires of all 197 clock nets whose rule it had
taken off, by the wire's length and entry count; whether that is a real
reroute or only the router writing the same wires back in another encoding
was not looked into, and the clock figures after the route have not been
read. The end of the working session stopped the run at the next step
(fill and the timing step).

Not done in this record: ECO 1's detailed route to its end, its timing step,
finishing, views and sign-off; ECO 2; the release runs.

E8's timing step
----------------

The route's result was written before the end of the session stopped the
run, so ``make -j2 signoff ROUTE_LOCK=/var/cache/drt.lock`` in R9's checkout
at c3f74a2 went on from fill. The base's sign-off ran again beside it:
``SIGNOFF PASS`` with 28 checks passed, R9's verdict, and the own checks as
before (clock-skew open in ``signoff/pending``).

The timing step on E8's own extraction (``flow/eco/timing.tcl``, slow
corner, the loop's reserve taken off as at sign-off)::

   worst slack max -130.9
   tns max -29029.4
   worst slack min 4.8

with no slew or capacitance miss. 391 endpoints missed setup: 270 ring
arbiters' staging registers and 121 slots' inputs. The worst path runs from
slot 4's read pointer through ring 3's grant, six of the patch's cells in a
row, to ring 3's staging register; its slews reach 162 ps at an AO221x1 with
ten loads (12.7 fF) and 122 ps at an AND2x2 whose two loads lie 17 and 23 um
away (17.6 fF, 16.8 of it wire). The repair then stopped at once
(``RSZ-3006``: no buffer could be put in front of the loads of
``eco1_net_51``, in ``repair_design``, which had no limit to mend).

The same routed database timed on placement estimates for every net read
-18.1 ps, and the patch's repair had ended at +4.3 ps on estimates for its
opened nets. Wire capacitance, estimated from the placement against
extracted, same database:

.. list-table::
   :header-rows: 1

   * - nets
     - extracted over estimated
   * - the 840 nets that the patch's cells drive
     - 1.37
   * - 4,000 other nets, drawn at random
     - 1.05

So the nets that the patch opens, routed around the old wires, come out
about a third longer than their estimate, where the block's own nets match
theirs within 5%. The patch's repair had sized its drivers for wires that
were too short.

Two changes followed (commit 617ce42): the patch's repair estimates the nets
that it opens, and those that it adds, at 1.4 times the platform's wire
resistance and capacitance per micron (``flow/eco/wires.tcl``,
``ECO_WIRE_DERATE``); the timing step's repair does the same for its own
nets, and calls ``repair_design`` only where a slew or capacitance limit
misses. The factor is kept out of the flow's settings, whose ECO section
the base's repair stage reads, so that the base is not rebuilt.

E9: ECO 1 with the opened nets estimated for their detour
----------------------------------------------------------

``make eco1 ROUTE_LOCK=/var/cache/drt.lock`` in R9's checkout, from commit
617ce42 on; the plan stayed E8's. The patch (18.6 minutes)::

   ECO: signal wires estimated at 1.4 times the platform's resistance and capacitance
   ECO: 1253 new or changed nets estimated from the placement
   ECO before repair: worst slack max -777.0, worst slack min 8.9
   ECO after repair:  worst slack max 3.6, worst slack min 10.0
   ECO: 388 instances of the start moved or resized, 107 removed
   ECO: 2216 nets with changed or moved pins, 1221 routed nets cleared

The repair sized its cells for the longer wires: 1,018 resizes, 124 buffers
and 13 clones, and 149 more start instances changed than in E8 (239),
which leaves 12 of the budget of 400. The detailed route, of 2,216 open nets
around the old wires with the clock rule off the 197 kept clock nets, ended
clean after 9 passes in 18.5 minutes (11,489 / 1,541 / 1,139 / 168 / 42 /
4 / 3 / 3 / 0 violations); the step again counted all 197 clock nets' wires
as changed.

The timing step on its own extraction (slow corner)::

   worst slack max -27.3
   tns max -974.0
   worst slack min 4.2

116 endpoints missed setup, against 391 in E8. The worst path runs from
slot 7's read pointer through ring 0's grant, five of the patch's cells and
two of its repair's buffers, to ring 0's staging register; the launch clock
arrives 46.5 ps after the capture clock (13.8 ps of it common).

The step's repair stopped twice before it could run: once in the global
router's database callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``
on the first cell swap), since the base's repair stage runs its repair
inside an incremental global route and this step did not (commit e37c2b9
adds it), and once on a pin swap that disconnected a held start instance's
pin (``ODB-0370``). Every move that connects a pin anew, buffering, buffer
removal, cloning and pin swaps, can reach the held instances' pins, so the
setup repair now sizes and swaps the threshold of the patch's own cells
only, and hold is repaired only where it misses. With that (commit
5b9b11b)::

   Repair move sequence: VTSwapSpeed SizeUpMove
   Resized 28 instances: 8 up, 0 up match, 0 down, 20 VT
   ECO after repair: worst slack max 2.8, worst slack min 4.2
   ECO: 388 instances of the start moved or resized, 107 removed

The worst setup path is then a base path with no cell of the patch, from
slot 7's window flag to a clock gate's enable. The 69 nets on the resized
cells were routed again, globally and in detail.

That result's route of the 69 changed nets (13 minutes, clean, the router
changing no more than 2 clock nets' wires) took it back to -10.6 ps (TNS
-21.2 ps), on a path through the patch's cells whose start inverter drives
11.7 fF in 111.6 ps. The timing step was then given up to two rounds of
repair and route, each repairing to a setup margin of 15 ps in place of the
flow's 3 (commit 287c832). Its first round sized 54 of the patch's cells
(+2.8 ps after the repair, the same base path), and its route of 119 nets
left -17.6 ps (TNS -98.3 ps); the second round sized 34 more and stopped at
-6.9 ps, on a path that starts at slot 8's request flop (195.4 ps of slew
on 15.4 fF) and its start inverter (115.7 ps for 8.4 fF), both held, with
every cell of the patch on it already at its fastest threshold.

A third draw (commit 6465bba on) kept the two rounds but let the repair size
the 388 start instances that the patch had already changed, since they count
once against the budget, and freed the held ones with the largest stage
delays on paths that still missed, as far as the budget went. Its first
round sized 62 cells and met setup (+2.8 ps, the base path) without freeing
any; its route of 124 nets left -13.8 ps. The second round sized 41 and met
setup again (+2.1 ps, with 21 endpoints still under the 15 ps margin and no
move left); its route of 109 nets left -8.9 ps (TNS -10.5 ps) and seven
loads of one net up to 1.1 ps over the 320 ps slew limit. Every route of the
nets that a sizing round changes costs 10 to 16 ps, more than the round's
margin holds.

So the last step does without a route (``flow/eco/swap.tcl``, commits
403377e and 543d953): a cell's LVT, RVT and SLVT flavours differ only in the
threshold layer (the platform's LEFs for NAND2x1 differ in two OBS layer
names), so a swap keeps every wire. Start instances that the patch only
swapped to another threshold and that have over 60 ps of setup slack get
their start flavour back, which takes them off the budget; then, one path
at a time from the worst within 10 ps, its free cells are swapped to SLVT,
and its unchanged start cells only where no free cell is left, as far as
the budget goes; a cell with less than 15 ps of hold slack is not swapped;
and a net that misses the slew limit gets a faster driver. The swaps are
made in the database, since the resizer's threshold move stops the session
outside an incremental global route. A trial that swapped cells back and
forth read -1207.8 ps in its own session, so the parasitics are read again
after each set of swaps, and the result is extracted and timed in a session
of its own.

On the timed database (-8.9 ps, TNS -10.5 ps, hold +4.3 ps; commit
543d953)::

   ECO: 50 start instances given back their start threshold
   ECO: 338 instances of the start changed, 62 more allowed
   ECO: 11 passes, 0 endpoints within 10 ps with nothing left to swap, 4 of the budget left
   ECO: 59 cells swapped to SLVT in all
   ECO: _75579_, driver of _91389_/B, swapped to AND3x1_ASAP7_75t_SL for slew
   ECO: 397 instances of the start moved or resized, 107 removed

and in a session of its own on the result's extraction: setup +10.2 ps,
hold +4.3 ps, no slew or capacitance miss. Finishing, views and the supply
comparison followed (``SUPPLY PASS: 79874 shapes on 16 layers and 10 macros
as at the start``). Step times: plan 13.9 minutes, patch 18.6, route 18.5,
three extractions and timings about 7, two routes of the timing rounds 27,
swaps 2.4, finishing 3.4 and views 4.0.

E9's sign-off
-------------

``make -j3 signoff SIGNOFF_CORES=6 ROUTE_LOCK=/var/cache/drt.lock`` at
543d953 in the same checkout, with the lock now compared. The base::

   SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1 (``signoff/trc_eco1.toml``)::

   SIGNOFF FAIL trc_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   ERROR record: runs/signoff.csv has no row for trc_eco1: run once with --record, and commit it

Every other check passed, among them slack, frozen (clock tree, pins, pin
order and outline: 0 changes), drc, lvs, routing, equiv, rtl, gatesim,
mutants and coverage on the patched sources. The figures of ECO 1's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (E9)
     - base (R9)
   * - setup, worst of both modes and three corners
     - +10.2 ps (``func``, SS)
     - +6.2 ps
   * - hold
     - +4.3 ps (FF)
     - +8.9 ps
   * - cells added, removed, resized, moved (sign-off's [frozen] figures)
     - 994, 107, 397, 92
     - 
   * - nets rerouted (the same)
     - 3,089
     - 
   * - placed cells in the final layout
     - 57,624
     - 56,737
   * - cell area
     - 8,342.9 um2
     - 8,245.8 um2
   * - power on the workload at TT (estimate)
     - 62.65 mW
     - 62.61 mW
   * - port registers against the mean arrival
     - 21.1 ps
     - 17.4 ps
   * - clock-pin slew at TT
     - 49.0 ps
     - 48.8 ps
   * - static IR drop (estimate)
     - 2.89%
     - 2.89%

The project's own checks on ECO 1 in the same run: all passed but the
layout figures and their test, and clock-skew, open as in the base. The
layout figures read the placed-cell target (45,000 to 55,000) on ECO 1's
final layout, 57,624 cells with the clock tree and hold buffers, which the
base's final layout would fail too; the base reads it on its placement
(51,577). An ECO revision has no placement of its own, so from commit
1eb1e73 its target is read on the base's placement and its final layout is
counted beside it: then ``PASS cells/placed: 51577``, ``FIGURE layout_cells
57624``, and the test passed.

E10: ECO 2 on E9's database
---------------------------

In the same run, on ECO 1's final database. The plan (5.8 minutes)::

   ECO: 2 endpoints changed, 2 registers added
   ECO: 55 cells to add
   ECO: the patched netlist equals the new one at all 20172 endpoints

The patch (1.5 minutes) put ``u_regs.sample_missed`` on the ungated
register leaf ``clknet_leaf_66_mc_clk_regs`` (3.3 um from its nearest sink)
and ``u_regs.missed_enable`` on the register block's gated leaf
``clknet_leaf_11_u_regs.reg_clk`` (1.4 um), both into scan chain 3, which
then holds 1,178 flops against 1,176 in chains 0 to 2 and 4 to 7 (0.2%). It
removed 22 cells and changed one start instance. The route of 213 nets ended
clean after 5 passes in 16.6 minutes (1,237 / 120 / 51 / 1 / 0), the clock
rule's nets unchanged. The timing step met setup (+10.1 ps) and hold
(+4.3 ps) after the route, so there was no repair round and no swap, and
the supply comparison passed as for ECO 1.

E9 and E10 recorded
-------------------

The record check failed on ECO 1 only because ``runs/signoff.csv`` had no
row for its configuration. ``signoff run signoff/trc_eco1.toml --record``
and ``signoff/trc_eco2.toml --record`` on the same build, at 543d953::

   SIGNOFF PASS trc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the rows were committed (7c85a01). The ECO revision's figures from its
recording run:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision (E10)
   * - setup, worst of both modes and three corners
     - +10.1 ps (``func``, SS)
   * - hold
     - +4.3 ps (FF)
   * - cells added, removed, resized, moved against ECO 1 (sign-off's [frozen] figures)
     - 73, 22, 1, 1
   * - nets rerouted (the same)
     - 280
   * - cells synthesized, in the final layout; registers
     - 53,373, 57,675; 9,502
   * - cell area
     - 8,347.0 um2
   * - worst slew (SS), capacitance (FF)
     - 285.1 ps, 13.9 fF
   * - port registers against the mean arrival; clock-pin slew at TT
     - 21.1 ps; 49.0 ps
   * - power on the workload at TT; static IR drop (estimates)
     - 62.65 mW; 2.89%
   * - lines and branches covered on the patched sources
     - 797 of 797, 290 of 291
   * - mutants caught
     - 30 of 30, 20 of 20 in control

R10: the release run
--------------------

``make -j3 signoff SIGNOFF_CORES=6 ROUTE_LOCK=/var/cache/drt.lock`` at
7c85a01 in the same checkout, which found every stage up to date and judged
the three configurations, beside ``signoff run --release`` on ECO 1 and on
the ECO revision (the command lines of ``make release``, with ``-j 6`` and
``-j 5``). The base's release run had passed at c3f74a2 on the same base
build, whose inputs no later commit changed::

   SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its mutant draw left the two survivors of R7's release run, which the
long bench catches in the normal run.

The three verdicts of the run::

   SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS trc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every figure as in R9, E9 and E10 above. The own checks passed on the
base, with clock-skew open as listed in ``signoff/pending``. On the
revisions they passed but for three tests that the build broke (below),
with clock-skew open in each: the layout figures, the loop slack (a figure,
since ECO 1 spends the reserve: 17.1 ps on ECO 1, 17.0 ps on the ECO
revision), scan shift through all nine chains, the four-state reset
simulation and its planted fault, the abstract's band on ECO 1, and ECO 1's
supply and macro comparison. Clock figures of
the own check (``make clock-skew``), SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - base (R10, R7's layout)
     - ECO 1 (E9)
     - ECO revision (E10)
   * - spread in the ungated branch
     - 42.5, 30.9, 31.7 ps
     - 42.7, 31.8, 32.5 ps
     - 43.1, 31.6, 31.2 ps
   * - spread over all sinks
     - 55.6, 34.9, 33.5 ps
     - 60.4, 41.9, 37.4 ps
     - 60.3, 41.8, 37.4 ps
   * - insertion
     - 345.7, 254.3, 207.8 ps
     - 351.7, 262.2, 212.6 ps
     - 351.7, 262.2, 212.5 ps
   * - SLVT share of the final layout
     - 5.5%
     - 6.5%
     - 6.5%

The tree's cells, places and sinks are the base's (sign-off's [frozen]
clock_tree: 0 changes beyond ECO 2's two listed flops), so the rise of 7.9
ps in insertion at TT and of 7 ps in the spread over all sinks most likely
comes from the clock nets' wires: ECO 1's first route changed the wires of
all 197 clock nets whose rule it takes off, the later routes of 2 or none.
So the router did reroute them, as E8 left open; the wires themselves were
not compared.

The release run on the ECO revision passed::

   SIGNOFF PASS trc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the base's two mutant survivors (28 of 30, 20 of 20 in control). The
first release run on ECO 1 was killed by the kernel for want of memory,
with five sign-off runs and a CI rehearsal on the machine at once (a
5.7 GB process); it was run again alone with ``-j 12``::

   SIGNOFF PASS trc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the two revisions ran side by side, and each of their
tests that rebuild a planted copy asks make for the revision's final
database, which weighs ECO 1's stamps. Two makes wrote ECO 1's plan stamp
through one shared file at once, the torn copy read as changed inputs
(``Inputs changed: build/eco1/flow/stamps/plan``, then ``mv: cannot stat
.../plan.new``), and both started ECO 1's plan again in the same folder; one
read the other's half-written files (``the patched netlist differs from
the new one at 468 endpoints``). So ``test-eco1-supply``, ECO 2's
``test-views-lef`` and ``eco2-supply`` failed on the build and not on the
layout, and the run was stopped before ``test-eco2-supply``. The databases
that sign-off had judged were not touched: the plan writes only its own
files, and ECO 1's final database kept its time. Each make now writes its
own copy of a stamp (commit e9fe731).

The three were run again by hand in the same checkout at e9fe731, one at a
time, with the revisions' own check arguments, and none of them found a
stamp changed: ``make eco2-supply`` (``SUPPLY PASS: 79874 shapes on 16
layers and 10 macros as at the start``), ``make test-views-lef`` on ECO 2's
views (``VIEWS LEF TEST PASS``) and ``make test-eco1-supply`` (``SUPPLY
TEST PASS``). ``test-eco2-supply``, whose make had gone on alone after the
stop, built ECO 1's plan once more (with the same result, so that no later
stage was redone) and passed (``SUPPLY TEST PASS``).

CI was rehearsed at 7c85a01 from a clean clone with an empty home folder,
beside these runs, and passed; and again at e9fe731, with the stamps' new copies, and passed (about 12 minutes).
