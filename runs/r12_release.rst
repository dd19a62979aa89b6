R13: ECO 1 from its new logic, with the trunks' spacing rule kept
=================================================================

Release 1.1 (E13, E14) kept every clock shape in both ECO revisions, but
new wires ran 2,261 um beside the ruled clock trunks inside the tree's
double spacing, and ECO 1 added 842 cells and spent the whole move budget.
E15 kept the rule with obstruction strips along the trunks and then missed
setup by 2.3 ps with no budget left. This record makes the patch smaller,
routes with E15's strips and tries to close ECO 1 within the budget. The
base is R9's build, as released, and no base input changed.

All runs below are ``make eco1 ROUTE_LOCK=/var/cache/drt.lock`` (``make eco2`` for E20) in R9's
checkout (``build`` holds R9's base and E13/E14's ECO folders), at the
commit named for each, on R9's final database.

The patch
---------

E13's plan cut the grant nets and moved their loads to logic synthesized
from the RTL-level netlist, and the 31 pointer register inputs that the
cuts left wrong took a copy of their whole cone from the new netlist.
Those copies rebuilt the second round robin, the grant select and the plain
pointer logic beside the cut logic, which already had most of it. Commit
ba87369 changes the plan (``flow/eco/cones.py``) in three ways:

- A register input that the cuts leave wrong takes its register's next
  state from the RTL-level logic (data, enable and synchronous reset of the
  RTL register cell), synthesized in one module with the cut functions, so
  that the logic both need is built once.
- Whatever is still left wrong is copied as before, but each copied gate
  first looks for a net of the patched netlist with its function, start
  and cut logic alike, proven by ABC's ``fraig`` over the patched and new
  netlists. No endpoint needed this in ECO 1.
- The new logic is then mapped again as one module and kept only if that
  gives fewer cells.

The classes that find reusable nets come from ABC's SAT sweep, and the
patched netlist is proven equal to the new one at all 20,170 endpoints
before the plan is written. Sign-off's equivalence check against the
patched RTL is the proof of the result. The random patterns of
``cones.py`` only rank candidates for the cuts.

The plan's count by kind (``ECO: new logic in ...`` lines of the plan's
log). A cell is put in a kind by the arbiter inputs that it reads through
logic, and in the pointer cones when all its loads lead to a pointer
register's input. The release 1.1 column is the plan of ``cones.py
--plain-copies``, which reproduces E13's 842 cells on the same start:

.. list-table::
   :header-rows: 1

   * - kind (grants / pointer cones)
     - release 1.1 (E13)
     - joint synthesis, default map (E16, E17)
     - joint synthesis, speed map (E18)
   * - second round robin
     - 277 / 135
     - 276 / 24
     - 270 / 39
   * - grant select (fill and heads)
     - 78 / 127
     - 86 / 120
     - 129 / 84
   * - fill test
     - 23 / 10
     - 16 / 0
     - 24 / 0
   * - copies of the plain round robin
     - 38 / 129
     - 36 / 70
     - 45 / 96
   * - reading no arbiter input (ties, reset terms)
     - 5 / 20
     - 2 / 1
     - 1 / 1
   * - all
     - 421 / 421 = 842
     - 416 / 215 = 631
     - 469 / 220 = 689

Sharing alone (copies drawing on nets of the patched netlist, no next
states) gave 729 cells, and one joint map of those 710. The pointer cones
fall from 421 cells to 215 or 220. What remains there is new function: the
start has no net that carries the plain pointer update of 23 of the 31
pointer bits, since synthesis folded it into the register's enable and
reset logic, so those bits are rebuilt with their enable and reset.

Against the estimates
---------------------

The statement of work plans about 60 gates and one flop for ECO 1, and the
specification's ECO notes correct that to about 550 cells (about 140 for
each arbiter) from a synthesis of the whole block. The arbiter alone was
synthesized again with the flow's script (Yosys with ``read_slang``,
``abc_speed.script``, the SS libraries of three flavours), once with the
64-bit crossbar leg held in a module of its own, since ABC maps the grant
into the crossbar differently on each run and moves the whole module's
count by hundreds of cells:

.. list-table::
   :header-rows: 1

   * - arbiter (crossbar held apart)
     - logic cells
     - req to grant (ps, SS, no wires)
     - head kind to grant
   * - base
     - 210
     - 235.8
     - none
   * - ECO 1 as specified
     - 338 (+128)
     - 236.0
     - 217.6
   * - requests masked ahead of one round robin
     - 268 (+58)
     - 261.7
     - 261.5
   * - registered fill flag
     - 342 (+132), and not the specified function
     - 253.6
     - 236.3

So the specified design adds about 128 cells for each arbiter, 512 for the
four, which agrees with the specification's 550. The patch adds 631 (E17)
or 689 (E18): the 23 pointer bits above and the speed map make the
difference. The masked design is smaller by about 70 cells per arbiter and
was proven equal to the specified one (a SAT miter with the registers
exposed, and a sequential miter by k-induction and PDR), but it puts the
head kinds in front of the whole priority chain: 26 ps slower from request
to grant, and 44 ps slower from the head kinds, against a loop that kept
5.6 ps after ECO 1 in E13. The registered flag cannot follow the fill of
the grant's cycle from inside the arbiter (a bounded check found a grant
that differs at step 0, fill 448), and it saves nothing. The ECO's RTL is
therefore left as it is.

E16: one repair over the budget
-------------------------------

Commit ba87369 with the patch's repair unchanged. The plan gave 631 cells.
The repair then changed more of the start than E13's did::

   [INFO RSZ-0051] Resized 1090 instances: 312 up, 0 up match, 0 down, 778 VT
   ECO: 494 instances of the start moved or resized, 108 removed
   [ERROR FLW-0947] ECO: 494 instances of the start moved, over the budget of 400

E13 had 910 resized cells with 600 threshold swaps and 337 start instances
changed. The repair is free to change any cell on a failing path, and with
the new logic mapped for area it reached further into the start.

E17: the new cells repaired first
---------------------------------

The patch's setup repair now runs twice (``flow/eco/patch.tcl``): first
with every start instance untouchable except those on a new or changed net,
sizing and swapping thresholds only, then with all cells free for what is
left. Two tries stopped before that form was found: with all start cells
untouchable, ``repair_design`` stopped on ``RSZ-3006`` (a buffer in front
of an untouchable load, net ``eco1_net_5``, commit 5d95faf), and with the
start's nets untouchable too, a pin swap stopped on ``ODB-0372``
(``net4826``, commit f48734d). Commit 6f71c3b:

.. list-table::
   :header-rows: 1

   * - step
     - E13 (release 1.1)
     - E17
   * - cells added by the patch
     - 842
     - 631
   * - setup before repair, estimated
     - -777.0 ps
     - -615.1 ps
   * - after the first repair (new cells and their neighbours)
     - none
     - -344.9 ps
   * - start instances changed by the patch
     - 337
     - 333 (235 threshold swaps, 98 resized)
   * - opened nets
     - 1,844
     - 1,347
   * - router passes to clean
     - 9 passes, rule not kept
     - 10 passes, rule kept: 8,237 / 1,305 / 984 / 155 / 92 / 26 / 5 / 4 / 4 / 0
   * - setup after the route (stage, SS)
     - -47.9 ps
     - -34.3 ps (TNS -2,059 ps)
   * - after the threshold swaps
     - +1.2 ps (sign-off), 400 of 400
     - -5.3 ps, 400 of 400, 63 endpoints within 10 ps with nothing left to swap

The rule held: ``make eco1-rule-spacing`` on E17's final layout reads 5.2
um inside the rule, all on M2, against 3.8 um in the base and 2,261 um in
E13, and ``make clock-skew`` on its views (below) puts the insertion within
1.7 ps of the base's. Setup did not close. The worst path after the swaps
runs from slot 4's ``read_hot[0]`` through seven new cells of ring 3's
grant (AND3, OR5, OR4, NOR2, AND5, AO21, AO22) to the grant's fan-out
buffers and the crossbar, into ``g_ring[3].u_arb.stage_data[17]``. The new
logic, 631 cells, has a longest unloaded path of 378 ps at SS as ABC's
default script maps it, and 215 ps with the flow's own script (683 cells);
the delay target of the default script changed nothing.

E18: the new logic mapped for speed
-----------------------------------

Commit a014765 mapped the new logic with the flow's ``abc_speed.script``:
689 cells, and ABC's one joint map of them (710) was not used. It did not
help the budget. The first repair left -265.8 ps (E17: -344.9 ps), and the
patch changed 367 start instances (240 threshold swaps, 127 resized),
leaving 33 for the threshold swaps after the route. The route then stopped
converging at one violation from its tenth pass on (9,178 / 1,505 / 1,102
/ 229 / 104 / 7 / 7 / 2 / 2 / 1 ...)::

   violation type: Short
     srcs: net:clknet_3_6__leaf_g_slot\[2\].u_slot.g_entry\[3\].u_icg_entry.gated_clk net:net10534
     bbox = (55.0750, 138.6540) - (55.1030, 138.6720) on Layer M2

The box is the M2 enclosure of a via of the held clock net, beside pin C of
the new cell ``eco1_cell_1342`` (OA211x2), which ``net10534`` reaches. The
held clock shapes are fixed to the router, and the patch places new cells
without regard to the clock wires on M2 above their pins. The route was
stopped in its 21st pass, and commit 789ee95 went back to E17's plan and
patch.

E19: thresholds given back on routed slack
------------------------------------------

The patch's repair works on estimated wires, and 235 of E17's 333 start
changes were threshold swaps. The swap step gives a start instance its
threshold back when the routed setup slack at its outputs is above
``ECO_REVERT_SLACK``. Run on E17's timed database alone (swap step only):

.. list-table::
   :header-rows: 1

   * - ``ECO_REVERT_SLACK``
     - given back
     - setup after giving back
     - start instances changed before the swaps
     - setup after the swaps (stage, SS)
     - budget
   * - 60 ps (E17)
     - 14
     - -34.3 ps
     - 319
     - -5.3 ps, 63 endpoints left within 10 ps
     - 400 of 400
   * - 20 ps
     - 82
     - -47.5 ps
     - 251
     - +1.5 ps, 188 cells swapped to SLVT in all
     - 400 of 400

Commit 789ee95 sets 20 ps. E19 is ``make eco1`` at that commit on E17's
build folder: the plan ran again with E17's result (its stamp holds the
plan script's content, which changed only in the comparison option), and
every later stage up to the swaps was E17's.

E19 ran the swap step, finishing and views again; its patch, guides,
route and timing step are E17's (their stamps held). Then ``SUPPLY PASS:
79874 shapes on 16 layers and 10 macros as at the start`` and ``CLOCK WIRES
PASS: 1662 clock nets with 92367 segments and vias as at the start``.

E20: the ECO revision on E19
----------------------------

``make eco2`` at 789ee95 on E19, the plan run anew on the new start. The
plan gives 55 cells (E14: 76), the two new registers and 53 cells of logic
that ABC's joint map took from 54. The patch changed 51 start instances
and removed 22. The route held the 1,662 clock nets and ended clean::

   ECO: clock leaf clknet_leaf_66_mc_clk_regs keeps its 63 shapes and gains 11 from u_regs.sample_missed$_SDFF_PN0_/CLK to u_regs.noslot_count\[8\]$_SDFFE_PP0P_/CLK
   ECO: clock leaf clknet_leaf_11_u_regs.reg_clk keeps its 57 shapes and gains 12 from u_regs.missed_enable$_SDFFE_PN0P_/CLK to u_regs.ring_wmark\[5\]$_SDFFE_PN0P_/CLK
   ECO: detailed route left 0 violations

The timing step read -28.4 ps (TNS -382.2 ps) and hold +7.2 ps after the
route. The swap step gave 45 of the patch's threshold swaps back, and its
swaps reached +10.2 ps with 240 start instances changed by the stage's
count (160 of the budget left), E19 being the start. Then ``CLOCK WIRES
PASS: 1662 clock nets with 92367 segments and vias as at the start, 2
allowed nets with 23 shapes added``. Step times: plan 6.8 minutes, patch
1.7, route 15.8, swaps 2.2, finishing 3.4.

The kinds of the plan's count are the arbiter's: ECO 2's logic reads the
rings' fill for its watermark and shows as "fill test", which it is not.

Sign-off of E19 and E20
-----------------------

In R9's checkout at commit 789ee95, with ``SIGNOFF_CORES=5``:

- ``make verdict-eco1 ECO_SIGNOFF_ARGS=--record`` on E19: ``SIGNOFF PASS
  trc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
  record``, with its figures written to ``runs/signoff.csv``.
- ``make verdict-eco2 ECO_SIGNOFF_ARGS=--record`` on E20: ``SIGNOFF PASS
  trc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults,
  record``, with its figures written to ``runs/signoff.csv``.
- ``signoff run signoff/trc_eco1.toml --release`` on E19: ``SIGNOFF PASS
  trc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
- ``signoff run signoff/trc_eco2.toml --release`` on E20: ``SIGNOFF PASS
  trc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
- ``signoff run signoff/trc.toml --release`` on the base (R9's build) at
  ba87369, whose base files and sign-off configuration are those of
  789ee95: ``SIGNOFF PASS trc: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults``.

The own checks after each run (part of ``make verdict-ecoN``) pass on both
revisions but ``clock-skew``, which is open in ``signoff/pending``: among
them the loop slack, scan shift through all nine chains, the four-state
reset simulation, the abstract's M7 band, ``ecoN-supply``,
``ecoN-clock-wires`` and ``ecoN-rule-spacing``, each with its test.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's, worst of both modes and three corners)
     - E19 (ECO 1)
     - E20 (ECO revision)
     - E13 / E14 (release 1.1)
   * - setup
     - +1.5 ps
     - +10.2
     - +1.2 / +10.1 ps
   * - hold
     - +7.0 ps
     - +7.2
     - +4.4 / +4.5 ps
   * - cells added, removed, resized, moved ([frozen])
     - 775, 108, 400, 84
     - 67, 22, 240, 1 (against E19)
     - 1,060, 104, 400, 79 / 76, 22, 49, 0
   * - start instances changed, by the stage's count
     - 400 of 400
     - 240 of 400
     - 400 / 49
   * - cell area
     - 8,315.6 um2
     - 8,319.3 um2
     - 8,345.6 / 8,350.0 um2
   * - power on the workload at TT (estimate)
     - 62.63 mW
     - 62.63 mW
     - 62.64 / 62.64 mW
   * - grant-and-pop loop slack at SS (``make ecoN-loop-slack``)
     - 11.2 ps
     - 10.3 ps
     - 5.6 / 13.4 ps
   * - parallel run inside the trunks' rule (``make ecoN-rule-spacing``)
     - 5.2 um (all on M2)
     - 5.3 um (all on M2)
     - 2,261.4 / 2,330.1 um

The worst setup path of both revisions is the one that E17's swaps left
short, from a slot's queue through the new grant to the crossbar (func, SS,
sign-off's ``setup.rpt``):

- E19: from ``g_slot[4].u_slot.read_hot[0]`` through the slot's request
  logic (OAI22, AO221), eight cells of ring 1's new grant logic (AND2, OR4,
  OR5, NOR2, AOI221, AND2, OA21, AO21), the grant's buffers (BUFx2,
  BUFx12f) and four crossbar cells (AO22, AO221, AO21, OR3) to
  ``g_ring[1].u_arb.stage_data[62]``, 18 stages, +1.5 ps.
- E20: the same start through ring 3's grant (AND3, OR5, OR4, NOR2, AND5,
  AO21, AO22) and its buffers to ``g_ring[3].u_arb.stage_data[7]``, 19
  stages, +10.2 ps.

Sign-off's equivalence check notes, as in release 1.1, that 8 of its
compare points (``u_cause_count.g_counter[14].count[1]`` and seven more)
rest on 20,000 random cycles and not on a proof.

The move budget
---------------

ECO 1 leaves no instance by the stage's own count, which takes every start
instance whose cell, place or orientation changed, threshold swaps
included: 400 of 400, as in E13. Sign-off's ``cells_moved`` counts 84, so a
fix after ECO 1 would have 316 instances left by the statement's count of
moved instances and none by the stage's. Of the 400, 251 come from the
patch's repair after 82 were given back, and the swaps took the rest. The
patch's repair speeds up the start's cells behind the later grant, mostly
the crossbar's cells in front of the staging registers and the grant
buffers (E17's changed instances, read by cell: 56 AO222x2, 50 BUFx2, 31
BUFx3, 27 AO32x1 and so on), and does so on estimated wires. E16, E17 and
E18 were three attempts to leave room, and none brought the patch's share
below 333. This item stays open.

Clock figures
-------------

``make clock-skew`` on each revision's view SPEF, against the base's
figures of R7 (equal in R9):

.. list-table::
   :header-rows: 1

   * - figure, SS / TT / FF (ps)
     - base (R7)
     - E13 (1.1)
     - E19 (ECO 1)
     - E20 (ECO revision)
   * - insertion (latest sink)
     - 345.7 / 254.3 / 207.8
     - 350.9 / 261.6 / 212.1
     - 346.5 / 256.0 / 207.9
     - 346.5 / 255.9 / 207.9
   * - spread over all sinks
     - 55.6 / 34.9 / 33.5
     - 60.4 / 41.8 / 36.8
     - 56.3 / 36.4 / 33.2
     - 56.3 / 36.4 / 33.2
   * - skew within the ungated branch
     - 42.5 / 30.9 / 31.7
     - 42.7 / 31.3 / 32.0
     - 42.5 / 30.8 / 31.7
     - 42.4 / 30.9 / 31.3

With the rule kept, ECO 1's insertion is within 0.8, 1.7 and 0.1 ps of the
base's and its spread within 0.7, 1.5 and 0.3 ps.

The rule spacing check
----------------------

``make ecoN-rule-spacing`` measures, for each segment of a clock net with
the tree's rule on M2 to M7, the length over which another net's segment
runs beside it closer than the rule's spacing. It is now an own check with
a limit of 10 um, part of ``make ecoN-checks`` and ``make signoff``. The
base has 3.8 um, all on M2, where the trunks reach their sinks among the
cells' pins and the rails. The ECO route keeps new wires out of the rule
on M3 to M7 only, since M2 holds the new cells' pin access: E15 had 6.8 um
with 842 new cells, E17 and E19 5.2 um and E20 5.3 um, all on M2. The limit
allows the base's figure and about twice that growth, so that a single new
wire beside a trunk above M2 fails it. ``make test-ecoN-rule-spacing``
plants a 20 um wire of a new net on M5 beside the longest ruled M5 segment,
at the technology's spacing (24 nm), and the check must fail on it and
count the wire's length (E19: 5.2 um before, 25.2 um after, FAIL). The
check counts segments side by side only: vias, patches and line ends are
not counted.

Release 1.2
-----------

What release 1.2 is made of:

- **Base**: reused, R9's build, as in releases 1.0 and 1.1. No base input
  has changed since.
- **ECO 1**: E19, rebuilt from its plan at 789ee95, with E17's patch,
  route and timing steps, whose inputs equal 789ee95's.
- **ECO revision**: E20, built on E19 at 789ee95.
- The views of both revisions were rebuilt with them.
- ``runs/signoff.csv``: the rows of ``trc_eco1`` and ``trc_eco2`` renewed
  by the two ``--record`` runs; the base's rows are R7's.

So each of the three is **SIGNOFF PASS, with the own clock-skew check
open**, and ``signoff run --release`` passes on each. The ECO revisions
keep every segment, via and patch of all 1,662 clock nets, but for the two
leaves that gain the wire to ECO 2's new registers, and new wires keep the
trunks' rule.

Not done in this record: a clean build of release 1.2 from an empty build
folder (the base was reused, and ECO 1's patch and route came from E17's
stamps); room in ECO 1's move budget by the stage's count; a placement of
new cells that keeps their pins clear of the held clock wires (E18); the
clock skew within the ungated branch, which stays open.
