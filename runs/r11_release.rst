R11: the ECO revisions with the clock tree's wires held, release 1.1
=====================================================================

Release 1.0 (commit 7c85a01, run R10) kept the clock tree's cells, places
and sinks in both ECO revisions, which is all that sign-off's ``[frozen]
clock_tree`` compares, but not its wires: ECO 1's clock insertion at TT rose
from 254.3 to 262.2 ps and the spread over all sinks from 34.9 to 41.9 ps
(E9). This record finds the cause and holds the wires: E11 and E12 held
them but missed their patches and did not sign off; E13 (ECO 1) and E14 (the
ECO revision) hold every shape, patches included, sign off, and are
release 1.1. E15 shows that the insertion also comes back to the base's
once new wires keep the trunks' spacing rule, at a setup cost that the
move budget cannot pay. The base and its figures stay as released: no
input of a base stage changed, and the base is not rebuilt.

Run times of a clean build
--------------------------

A release check of 1.0 ran ``make -j2 signoff`` from a fresh clone of
d2c8977 with an empty build folder on a machine of the project's kind (15
cores, 48 GB). Every figure that it reached equalled the records: setup
+31.8 ps at placement, the detailed route's passes at 20,190, 2,963, 2,400,
74 and 1 violations ending clean, and the repair stage opening at -22.7 /
-3.3 ps with 268 nets on changed cells and 138 routed nets cleared, its
first route stopping on DRT-1231 at ``_12849_`` as in R7. It did not reach
the end: after 4 hours 55 minutes it was still in round 1 of the base's
repair stage, whose full router passes took 26 to 28 minutes each at 12
threads (about 5 hours of processor time each). The DRT-1231 stop came
after pass 2 and started the route again from pass 0, and the passes then
settle at the 630 rule violations on the clock nets and run on to the
limit of 64. So the base's figures were seen to repeat up to the repair
stage, and nothing after it was checked there.

The stage times measured on this machine, from the flow's logs of R9 (a
clean clone of 9d9b077 with an empty build folder, ``make -j2 final``, the
base's stages alone on the machine) and from the ECO stage's step times of
E9 and E10 (``build/ecoN/flow/times``):

.. list-table::
   :header-rows: 1

   * - stage
     - R9 / E9 / E10 (minutes)
   * - synthesis, floorplan, placement
     - 13
   * - clock tree
     - 13
   * - global route
     - 7
   * - detailed route
     - 82
   * - repair stage on the routed database (two rounds, each ending its
       router at the pass limit)
     - 148
   * - finishing and GDS
     - 6
   * - the base in all
     - 270
   * - ECO 1: synthesis, plan, patch, route, timing rounds, swaps,
       finishing, views (E9)
     - 1.6, 7, 19, 18.5, 50, 2.5, 3.5, 4
   * - ECO 2 in all (E10)
     - about 40
   * - each ``signoff run`` of a configuration (R9 at 12 cores, R11 at 6)
     - 37 (R9), about 30 (R11)

The repair stage is where the two machines part: 148 minutes here for both
rounds, against over three hours for a part of round 1 in the release
check, whose ``-j2`` ran the sign-off of the RTL beside it. A complete
``make signoff`` from an empty build folder therefore takes about seven
hours here, and longer where the repair stage's router passes are slower.

``make signoff`` is continued by calling it again in the same checkout.
Each stage's stamp holds the content of its inputs, so a stage whose
outputs exist and whose inputs are unchanged is not run again; a stage that
was stopped left no output and starts from its beginning (a detailed route
from pass 0). ``make -n`` does not show this, since the stamps are
rewritten on every call.

Why the clock wires changed
---------------------------

The stage's own count in E8 and E9 ("the router changed the wires of all
197 clock nets whose rule it had taken off") compared each net's wire
length and entry count. Compared shape by shape, segment rectangles and
vias as drawn (``scripts/clock_wires.tcl``, on the databases that E9 left
in R9's checkout), the picture is another one. Of the 1,662 clock nets of
the base (197 with the tree builder's rule, the leaves without it):

.. list-table::
   :header-rows: 1

   * - E9's database against the base's final one
     - clock nets that differ
     - of them with the rule
   * - after the patch, before any route (``5_5_eco_placed.odb``)
     - 27
     - 0
   * - after the first detailed route (``5_5_eco_routed.odb``)
     - 52
     - 1
   * - final (``6_final.odb``)
     - 57
     - 1
   * - E10's final against E9's final
     - 4
     - 0

So the router did not reroute the 197 ruled nets: it wrote 196 of them
back with the same shapes in another encoding, and changed one, the ring 1
root ``clknet_0_g_ring[1].u_ring.ring_clk`` (3 of its 34 shapes). The
changes have three causes:

- **The patch cleared 27 leaves.** Its timing repair sized or swapped 50
  registers on those leaves (the slots' ``read_hot`` and ``req`` registers,
  the arbiters' ``above`` registers, ``record[63]`` of five entries): 30
  changed only their threshold in place, 20 grew (x1 to x2 or x4, x3 to
  x4), and 11 of those moved. Every net on a changed cell lost its wires, its clock
  leaf too, and the route gave those leaves new wires from scratch.
- **The router moved 25 more clock nets** near the patch's opened nets,
  from a few shapes to most of a leaf (for instance 107 of 122 shapes of
  ``clknet_3_5__leaf_g_ring[2].u_arb.arb_clk`` after the patch had cleared
  it, and 2 to 14 shapes of most others). The pass reports of E9's first
  route (``5_5_eco_routed_drc.rpt-N.rpt``, written from pass 1 on) name 32
  clock nets in the violations after pass 1, 15 after pass 2, 4 after pass
  3, 1 after pass 4 and none later; 5 of the 25 appear there, so most of
  them were rerouted in pass 0, where the new nets were first routed
  through their regions.
- **The timing rounds' two routes** moved 5 more in the same way.

In E10, ECO 2's patch cleared the two leaves that take its new registers,
and its route gave them new wires (24 of 52 and 28 of 51 shapes gone), and
moved two more clock nets.

Holding the wires
-----------------

The fixes, one for each cause (``flow/lib/eco_clock.tcl``,
``flow/eco/patch.tcl``, ``timing.tcl``, ``swap.tcl``, ``route.tcl``,
``guides.tcl``):

- **Sinks keep their cells.** The patch's repair keeps the register and
  clock gate cells out of use (``set_dont_use``), so that it neither sizes
  nor swaps a register. Holding the registers with dont_touch instead
  stopped the repair at once: a buffer in front of a held register's input
  is refused (``RSZ-3006`` on ``_07197_``). The timing step's sizing and the
  threshold swaps leave every instance with a pin on a clock net alone.
- **Swaps in place keep their wires.** A cell that only changed to a
  flavour of the same layout, in its place, keeps its pins, so its nets keep
  their wires. All 424 pairs of L, R and SL cells in the libraries that the
  flow reads have the same size, pins and obstructions on the routing and
  cut layers (compared in the database); the stage compares the two cells
  of each swap itself.
- **Clock nets are never cleared.** A clock net that gains a sink keeps its
  wires and is routed to the new sink from them: the patch lists such
  leaves with their new registers (``5_5_eco_clock_leaves.txt``), the
  guides step connects each new clock pin again inside the incremental
  global route so that the leaf gets guides, and the detailed route leaves
  those leaves free. Any other clock net among the patch's changed nets
  stops the stage.
- **The router cannot move a held wire.** ``signoff help closing`` (ECOs)
  gives the way that holds wires: make each held net special with its
  shapes as special wires. The router reads a special net's special wires
  as fixed shapes and reads no regular wire of a special net. So the route
  step makes every clock net with wires, but for the leaves above, a special
  net with a special wire of the same rectangle for each segment (truncated
  ends) and the same via at the same place for each via, in the same
  session on the database, while its own wire stays in the database
  untouched. After the route the special wires are removed, the nets are
  signal nets again, and the step compares each held net's shapes with
  those before the route and stops on any difference. The tree builder's
  rule stays on the held nets, so that new wires keep its double spacing
  from them. The first try stopped at once on the held nets' route guides
  (``DRT-0218``, a guide not connected to the design, with a ``DRT-0215``
  warning for each pin), since the router reads a special net's guides
  too; the step now keeps them aside while the router runs and makes them
  again after.

The 630 violations between the clock wires and the rails
--------------------------------------------------------

Read in the base's repair-stage report of R9 (``5_4_eco_drc_1.rpt``, the
same 630 in ``5_4_eco_drc_2.rpt``), with the clock nets taken from the
database, each marker's extent across the rail being the gap:

.. list-table::
   :header-rows: 1

   * - markers
     - layer
     - gap (nm)
     - count
   * - rail and a clock net with the rule
     - M1
     - 18
     - 150
   * - 
     - M1
     - 25
     - 62
   * - 
     - M2
     - 27
     - 307
   * - a clock net with the rule and another net or a cell's shape
     - M1, M2
     - 7 to 29
     - 83
   * - a rail and a signal net
     - M3
     - 
     - 9
   * - signal nets and leaves without the rule
     - M2 to M5, V4
     - 
     - 19

The tree builder's rule (``CTS_NDR_0`` to ``CTS_NDR_80``) asks for 36 nm
on M1 to M3 (and 48 on M4 and M5, 64 on M6 and M7); the technology's
spacing on M1 and M2 is 18 nm. So at 519 places, the clock pins of
registers and clock gates next to the rails, **the base's tree does not
meet its own double-spacing rule**: its wires lie 18 to 27 nm from the
rails. They meet the technology's spacing, which is what the sign-off deck
checks, and the base's DRC passed. The router's first route had accepted
them, and it reads them as violations only when it starts again on the
routed block. Held, the clock wires are fixed shapes like the rails, and
the router does not check two fixed shapes against each other: the held
routes below do not read these places at all.

E11: ECO 1 with the clock wires held
------------------------------------

``make eco1 ROUTE_LOCK=/var/cache/drt.lock`` in R9's checkout (the one that
R10 signed off, with the base unchanged), from the working state that
became commit 6e1d50a. The plan stayed E9's, since none of its inputs
changed. Three calls stopped before the fourth ran through; each is part of
the record:

.. list-table::
   :header-rows: 1

   * - call
     - what stopped it
     - change that followed
   * - 1
     - the patch's repair, at once: ``RSZ-3006`` (no buffer could be put in
       front of the loads of ``_07197_``), with every instance on a clock
       net held by dont_touch
     - registers and clock gates kept out of use instead
   * - 2
     - the detailed route, at once: ``DRT-0218`` (a guide not connected to
       the design) on the held clock nets, with a ``DRT-0215`` warning for
       each of their pins
     - the held nets' guides kept aside while the router runs
   * - 3
     - the end of the detailed route, after a clean pass 11 (9,001, 1,678,
       1,232, 265, 84, 17, 11, 9, 4, 4, 4, 0 violations in 15 minutes): signal
       11 in ``odb::dbITerm::setAccessPoint``, where the router writes the
       access points of every connected pin and had computed none for the
       pins of special nets
     - see the two trials below

Two trials of the router on the patched database (``-droute_end_iter`` 1
and 0, own scripts through the flow's ``run`` target) followed: with the pins' access points computed first
(``pin_access``) and the router told to keep them (``-no_pin_access``), the
router ended without a crash, but its first pass took twice as long and
left 11,875 violations; with the held nets' pins disconnected, it ended
without a crash after a first pass like that of call 3 (9,023
violations), but every held net had lost its wire. The router's last step
destroys the wire of every net that has one, unless its first path is of
type FIXED, and writes back only the nets that it routed
(``io::Writer::updateDb``). So a held net's own wire is detached from it
while the router runs and attached again after; a trial in a session of its
own held and released all 1,662 clock nets of the patched database with
their shapes, pins and guides unchanged.

The fourth call (commit 6e1d50a's flow) ran the patch again, since the
patch's inputs had changed::

   ECO: 198 register and clock gate cells kept out of the repair
   ECO before repair: worst slack max -777.0, worst slack min 8.9
   ECO after repair:  worst slack max 3.3, worst slack min 10.0
   Resized 910 instances: 310 up, 600 VT; 190 buffers inserted, 17 cloned,
   66 pin swaps, 7 buffers removed
   ECO: 337 instances of the start moved or resized, 104 removed
   ECO: 1691 nets with changed or moved pins, 631 routed nets cleared
   ECO: 0 clock leaves gain a sink

Against E9 (388 start instances, 2,216 nets with changed pins, 1,221
routed nets cleared) the patch changed fewer start instances, since no
register could grow, and cleared half as many wires, since the 600
threshold swaps kept theirs. The detailed route then held all 1,662 clock
nets and ended clean after 9 passes (9,023 / 1,674 / 1,310 / 200 / 72 / 13
/ 10 / 10 / 0 violations, 16 minutes), with every held net's shapes
unchanged after the release.

The timing step on its own extraction, slow corner::

   worst slack max -58.9
   tns max -2676.9
   worst slack min 4.4

E9 read -27.3 ps at this point. The worst path runs from slot 5's
``read_hot[1]`` register, an x3 LVT cell that the repair could no longer
grow, through a 36-load buffer and ten of the patch's cells to ring 1's
staging register. The first repair round sized 134 cells (63 up, 71 to
another threshold) and met setup at +2.9 ps on its estimates, but the
route of its 232 opened nets stopped at 3,816 violations, unchanged from
its fifth pass to its 64th: shorts and end-of-line rules between signal
nets and against the rails, bunched on the global-route cell boundaries
(x at 43.8, 47.9, 51.8, 55.8 and 59.8 um). The patch's own route, read
again by the router with the wires held and nothing changed, showed no
violation in the first half of its first pass, so they came with the
round's changes; their cause was not found (the round ran before the
pin-swap fault below was found, and was not tried again after it). The threshold swaps alone
(``flow/eco/swap.tcl``), which need no route, took the patch's route from
-58.9 ps to +2.5 ps (TNS 0) with hold at +4.4 ps: 18 start instances given
back their threshold, 150 cells swapped to SLVT, and the move budget spent
to the last instance (400 of 400, 48 endpoints within 10 ps left with
nothing to swap). So ``ECO_TIMING_ROUNDS`` is 0: the timing step only
reports, and the swaps close the timing.

The views then stopped on their parasitics check: 48 pins of 22 nets
without parasitics (``report_parasitic_annotation``), after two more nets,
``_47449_`` and ``_47452_``, had come out of the clean route with no wires
at all. Both come from the repair's pin swaps (66 in the patch): a pin swap
moves two nets between the input pins of one cell without changing the
cell, and on a cell that the repair had only swapped to another threshold
in place, which now keeps its nets' wires, those wires still ran to the
old pins. So 22 nets missed a pin (``_90390_/B2`` had moved from
``net4870`` to ``_45498_``, whose wire did not reach it), and the two nets
on ``_89879_``'s swapped pins A and B shorted each other's pins, which the
router resolved by taking both off. Two changes followed:

- the guides step clears every signal net whose pins differ from those
  that it had at the start database (24 on ECO 1, the 22 and the 2), so
  that it is routed again;
- the route step looks for signal nets left without wires after the
  router and routes them once more with the clock wires held again, and
  stops if any is still open. Its first use routed the two nets above
  clean in a second run of the router (4 violations after its first pass,
  0 after its second).

The fifth call (commit 4e0b3f5) ran from the guides step on, the patch
being unchanged::

   ECO: 24 routed nets with other pins than at the start cleared
   ECO: 1715 open nets, routed around the old wires
   ECO: 1662 clock nets held, 0 leaves routed to new sinks
   (passes: 9,223 / 1,579 / 1,160 / 272 / 124 / 42 / 25 / 21 / 21 / 1 / 1 / 0)
   ECO: every held clock net kept its wires
   ECO: every signal net with two or more pins has wires

The route took 19 minutes. The timing step on its own extraction read
-37.1 ps (TNS -1,494.4 ps) and hold +4.3 ps, and the threshold swaps::

   ECO: 12 start instances given back their start threshold
   ECO: 80 passes, 34 endpoints within 10 ps with nothing left to swap, 0 of the budget left
   ECO: 129 cells swapped to SLVT in all
   ECO: 400 instances of the start moved or resized, 104 removed

and in a session of its own on the result's extraction: setup +1.3 ps,
hold +4.3 ps, no slew or capacitance miss. Finishing, views and the supply
comparison followed (``SUPPLY PASS: 79874 shapes on 16 layers and 10
macros as at the start``), and the clock wire comparison against the base::

   CLOCK WIRES PASS: 1662 clock nets with 79942 segments and vias as at the start

Step times: patch 13.8 minutes, guides 0.4, route 21.2, timing report and
swaps with their extractions 5, finishing 3.4, views 4.0; synthesis and
plan were E9's.

The move budget is spent to the last instance by the stage's count (400
of 400: 325 changed by the patch and kept, 75 swapped by the last step).
The patch's size is the next lever, as E9's record says: it adds 842 cells
against the statement's estimate of about 60 gates and one flop, about
half of them copies of the pointer registers' cones, and a copied gate
that duplicates a start gate which still exists could reuse it. That was
not done here.

Clock figures of E11
--------------------

``make ecoN-checks`` (``clock-skew``, on each revision's view SPEF) against
the base's figures of R7 (equal in R9):

.. list-table::
   :header-rows: 1

   * - figure
     - base (R7)
     - ECO 1, wires moved (E9)
     - ECO 1, wires held (E11)
   * - insertion (latest sink), SS / TT / FF (ps)
     - 345.7 / 254.3 / 207.8
     - 351.7 / 262.2 / 212.6
     - 351.1 / 261.8 / 212.2
   * - spread over all sinks, SS / TT / FF (ps)
     - 55.6 / 34.9 / 33.5
     - 60.4 / 41.9 / 37.4
     - 60.6 / 42.0 / 36.9
   * - mean arrival at TT (ps)
     - 235.7
     - 
     - 239.0
   * - skew within the ungated branch, SS / TT / FF (ps)
     - 42.5 / 30.9 / 31.7
     - 42.7 / 31.8 / 32.5
     - 42.7 / 31.2 / 31.9

**The held wires did not bring the figures back**: with every segment and
via of all 1,662 clock nets as in the base, ECO 1's insertion at TT is
still 7.5 ps above the base's and the spread 7.1 ps wider, against the
picosecond or two that was expected. So the 7.9 ps of E9 did not come
from the moved wires either. The view SPEFs show where it comes from: the
clock nets' wires are the same, but their capacitance is not. The root net
``clknet_0_mc_clk`` reads 10.7 fF against 8.7 fF in the base (+23%), and
``clknet_1_1__leaf_mc_clk`` 28.1 against 26.4 fF; of the 275 clock nets
whose names read the same in both SPEFs, 24 gained over 1% and 12 lost
over 1%. With the net's own shapes unchanged, the difference is coupling
to the wires that the ECO routes beside them. The router kept the held
nets as fixed shapes, but whether it held the tree builder's double
spacing from new wires to a special net was not checked. It did not: see "The
tree rule's spacing" and E15 below.

E11's sign-off
--------------

``signoff run signoff/trc_eco1.toml --record -j 6`` on E11's build, at
commit 4e0b3f5 (the flow files of E11), beside ECO 2's build::

   FAIL  routing      5 of 10 items passed
         rules/Corner_Spacing/M4: 8, Corner_Spacing/M5: 1, Lef58EolKeepOut/M4: 18,
         Lef58SpacingEndOfLine/M4: 5, Metal_Spacing/M4: 1, each between a clock net
         and a signal net (for instance clknet_0_g_slot[6].u_slot.slot_clk and net5231
         at 48.835 75.420 um)
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  drc          3 of 4 items passed
         rule/M4.S.2: 6 of 'Min. horizontal spacing between M4 : 40nm', at (52.65, 124.19)
         and 5 more; the deck ran on 63 of the die's 312 windows

So the router, holding the clock nets as special wiring, routed new
signal wires too close to them, and its own check, which ended at 0, did
not read them either. The cause, found in E13 below, was not the router's
rules but the held shapes: they lacked the wires' patches. The layout is not clean, and ECO 1 of E11 is
not signed off. The run was left to finish for its other figures, which
were not committed to ``runs/signoff.csv``. The own checks of E11
(``make eco1-checks``) all passed but clock-skew, among them
``eco1-clock-wires`` and its test, ``eco1-supply`` and its test, and the
loop slack, which is 7.1 ps at sign-off's slow corner (17.1 ps in E9).

E12: the ECO revision on E11
----------------------------

``make eco2`` on E11's database. Its first route held 1,660 clock nets and
left the two leaves that take the new registers free, with their wires:
the guides step had connected the new clock pins again under the global
router, which took both leaves' wires off (``FLW-0955`` in the detailed
route, commit 1043951 detaches them while it runs). The next route then
ended clean, but the leaves kept their 52 and 51 shapes and gained none:
the router does not route a net that has wires to a pin that they miss, so
the new registers' clock pins stayed open. From commit f2c3f56 such a leaf
loses its wires in the guides step and is routed anew, and
``make eco2-clock-wires`` reports it as changed.

The third call (flow of f2c3f56) ran through to GDS, views and the supply
comparison. Its route of 221 open nets (219 and the two leaves) held the
other 1,660 clock nets and ended clean; the timing step read -0.7 ps after
it, and the threshold swaps (67 cells) +10.5 ps with hold at +4.4 ps, with 67
start instances of E11 changed. The supply comparison passed (``SUPPLY
PASS: 79874 shapes on 16 layers and 10 macros as at the start``). The clock
wire comparison against E11, with the two leaves allowed::

   FAIL clock net clknet_leaf_11_u_regs.reg_clk: 37 of its 51 distinct shapes missing, 52 added
   FAIL clock net clknet_leaf_66_mc_clk_regs: 36 of its 52 distinct shapes missing, 79 added
   CLOCK WIRES FAIL: 2 of 1662 clock nets differ from the start

So every clock net but the two leaves is unchanged, and the two leaves,
routed anew, change by more than the wire to their new registers: the own
check fails, as it should. E12's sign-off and its other own checks were not
run before the end of the working session.

E11's figures from that run (``SIGNOFF FAIL trc_eco1: 27 passed; failed:
routing, drc``), against E9's of release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - E11
     - E9
   * - setup, worst of both modes and three corners
     - +1.3 ps
     - +10.2 ps
   * - hold
     - +4.3 ps
     - +4.3 ps
   * - cells added, removed, resized, moved (sign-off's [frozen] figures)
     - 1,060, 104, 400, 79
     - 994, 107, 397, 92
   * - nets rerouted (the same)
     - 2,483
     - 3,089
   * - placed cells in the final layout
     - 57,693
     - 57,624
   * - cell area
     - 8,345.6 um2
     - 8,342.9 um2
   * - power on the workload at TT (estimate)
     - 62.64 mW
     - 62.65 mW
   * - port registers against the mean arrival
     - 21.4 ps
     - 21.1 ps
   * - clock-pin slew at TT
     - 48.8 ps
     - 49.0 ps

``[frozen]`` passed with the layers V7, M8, V8 and M9 added to its
comparison (``signoff validate`` accepted them too), beside
``make eco1-supply``. The move budget by sign-off's ``cells_moved`` is 79
and by the stage's count 400.

E13: ECO 1 with the wires' patches held
---------------------------------------

**Cause of E11's violations.** The held shapes came from the database's
path reader (``odb::dbWirePathItr``), which returns a wire's segments and
vias but not its patches: the rectangles that the router adds at a path's
point for a line end's taper or a pin's minimum area. The base's 1,662
clock nets carry 12,425 of them. So the router saw each held clock net
without its patches, and routed new wires beside the patches as if the
metal were not there. All 33 of E11's routing markers lie nearer a patch
of their clock net than any segment of it on the marker's layer (5 to 23
nm from a patch, 43 to 63 nm from a segment; read on E11's database), for
instance ``clknet_0_g_slot[6].u_slot.slot_clk``, whose M4 segment ends at
x = 48.792 um and whose taper patch runs on to 48.817 um, 47 nm from
``net5231``'s new wire end against the keep-out's 48 nm. The router does
apply these rules against special wiring; it only lacked the shapes. The
clock wire comparison had the same gap: it compared segments and vias, not
patches.

**Fix** (commit bb2a6da): the wire's patches are read from the wire's own
code (``trc_wire_patches`` in ``flow/lib/eco_clock.tcl``: a path's layer,
its point, then the patch's four offsets from that point; any other order
stops the reading with ``FLW-0960``). They are held as special wires with
the rest and compared by ``make ecoN-clock-wires``, which now reads 92,367
shapes on the base's clock nets (79,942 segments and vias, 12,425 patches).
Its test (commit b64a77f) plants three cases on the revision's database: a
clock leaf with a patch written again unchanged (must pass), one segment's
end moved by two pitches (must fail) and the leaf's first patch widened by
9 nm (must fail, as ``patch M2 missing 1, patch M2 added 1``). E11's
database passes the new comparison against the base: its wires, patches
included, had never been touched.

**E13** (``make eco1 ROUTE_LOCK=/var/cache/drt.lock`` in R9's checkout at
commit bb2a6da; ``flow/lib/eco_clock.tcl`` changed, so the patch ran
again, with the same result as E11's fourth call: 337 start instances
moved or resized, 1,691 nets with changed pins, 631 routed nets cleared;
synthesis and plan were E9's). The guides step cleared the same 24 nets
with other pins, and the route held all 1,662 clock nets with their
patches and ended clean after 9 passes (9,326 / 1,633 / 1,172 / 276 / 115
/ 64 / 6 / 6 / 0 violations, 17.6 minutes). The timing step read -47.9 ps
(TNS -1,809.9 ps) and hold +4.4 ps on the route's extraction, and the
threshold swaps::

   ECO: 18 start instances given back their start threshold
   ECO: 85 passes, 35 endpoints within 10 ps with nothing left to swap, 0 of the budget left
   ECO: 132 cells swapped to SLVT in all
   ECO after threshold swaps
   worst slack max 1.2
   worst slack min 4.4
   ECO: 400 instances of the start moved or resized, 104 removed

Then finishing, views, ``SUPPLY PASS: 79874 shapes on 16 layers and 10
macros as at the start`` and ``CLOCK WIRES PASS: 1662 clock nets with
92367 segments and vias as at the start``. Step times: patch 15.6 minutes,
guides 0.4, route 17.6, timing report 2.1, swaps 2.4, finishing 3.4, views
4.0.

E14: the ECO revision with its leaves kept
------------------------------------------

**A bridge to each new register.** The router does not route a net that
has wires to a pin that they miss (E12), and a leaf routed anew loses most
of its shapes. From commit bb2a6da the guides step keeps such a leaf's
wires and joins each new register by a bridge: a clock net of its own from
the new register's clock pin to the clock pin of the leaf's nearest old
register, which the leaf's wire already reaches. The pins move before the
incremental global route starts, since it takes the wires off a routed net
whose pins change under it (E12). The router routes the bridge with the
leaf held like every other clock net, and the route step then appends the
bridge's wire to the leaf's, gives both pins back to the leaf, and stops
(``FLW-0961``) unless the leaf has exactly its old shapes and the bridge's.
A trial on E12's patched database routed both bridges clean; the router's
check (``drt::check_drc``) read no violation within 3 um of either new
register, and the extracted leaf had all 14 of its pins in one resistor
network, joined through the old register's pin.

**E14** (``make eco2 ROUTE_LOCK=/var/cache/drt.lock`` on E13, commit
bb2a6da's flow; its plan ran again on the new start)::

   ECO: u_regs.sample_missed$_SDFF_PN0_ clocked from clknet_leaf_66_mc_clk_regs, 3.3 um from its nearest sink
   ECO: u_regs.missed_enable$_SDFFE_PN0P_ clocked from clknet_leaf_11_u_regs.reg_clk, 1.4 um from its nearest sink
   ECO: clknet_leaf_66_mc_clk_regs_eco_bridge_0 joins u_regs.sample_missed$_SDFF_PN0_/CLK to
        u_regs.noslot_count\[8\]$_SDFFE_PP0P_/CLK on clock leaf clknet_leaf_66_mc_clk_regs, 3.35 um apart
   ECO: clknet_leaf_11_u_regs.reg_clk_eco_bridge_1 joins u_regs.missed_enable$_SDFFE_PN0P_/CLK to
        u_regs.ring_wmark\[5\]$_SDFFE_PN0P_/CLK on clock leaf clknet_leaf_11_u_regs.reg_clk, 1.40 um apart
   (passes: 1,439 / 211 / 96 / 33 / 33 / 0)
   ECO: every held clock net kept its wires
   ECO: clock leaf clknet_leaf_66_mc_clk_regs keeps its 63 shapes and gains 21 from u_regs.sample_missed$_SDFF_PN0_/CLK
        to u_regs.noslot_count\[8\]$_SDFFE_PP0P_/CLK
   ECO: clock leaf clknet_leaf_11_u_regs.reg_clk keeps its 57 shapes and gains 11 from u_regs.missed_enable$_SDFFE_PN0P_/CLK
        to u_regs.ring_wmark\[5\]$_SDFFE_PN0P_/CLK

The patch changed 3 start instances and removed 22; the timing step read
+3.5 ps and hold +4.5 ps after the route, and the threshold swaps (46
cells) +10.1 ps, with 49 start instances changed. Then ``SUPPLY PASS``
against E13 and::

   ALLOWED clock net clknet_leaf_11_u_regs.reg_clk: keeps its 57 distinct shapes and gains 11 for the new pins
           u_regs.missed_enable$_SDFFE_PN0P_/CLK
   ALLOWED clock net clknet_leaf_66_mc_clk_regs: keeps its 63 distinct shapes and gains 21 for the new pins
           u_regs.sample_missed$_SDFF_PN0_/CLK
   CLOCK WIRES PASS: 1662 clock nets with 92367 segments and vias as at the start, 2 allowed nets with 32 shapes added

So the clock nets that change in the ECO revision are exactly the two
leaves that take its new registers, ``clknet_leaf_66_mc_clk_regs`` and
``clknet_leaf_11_u_regs.reg_clk`` (``eco2_CLOCK_ALLOWED`` in
``scripts/eco.mk``), and each only gains the wire to its new sink. Step
times: patch 1.4 minutes, guides 0.3, route 18.1 (beside E13's sign-off
run), swaps 2.0, finishing 3.4, views 4.0.

Sign-off of E13 and E14
-----------------------

In R9's checkout (base unchanged, R10's), with ``SIGNOFF_CORES=6``:

- ``make verdict-eco1 ECO_SIGNOFF_ARGS=--record`` at commit bb2a6da on E13:
  ``SIGNOFF PASS trc_eco1: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record`` (``routing`` 6 of 6 and ``drc`` 3 of 3 passed,
  where E11 failed both), with its figures written to ``runs/signoff.csv``.
- ``make verdict-eco2 ECO_SIGNOFF_ARGS=--record`` at commit b64a77f on E14:
  ``SIGNOFF PASS trc_eco2: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record``, with its figures written to
  ``runs/signoff.csv``.
- ``signoff run signoff/trc_eco1.toml --release`` on E13: ``SIGNOFF PASS
  trc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``.
- ``signoff run signoff/trc_eco2.toml --release`` on E14 and
  ``signoff run signoff/trc.toml --release`` on the base (R9's build): see
  "Release 1.1" below.

The own checks (``make ecoN-checks-append`` after each run, the
widened-patch case of the clock wire test at commit 089c87a): all pass on
both revisions but ``clock-skew``, which is open in ``signoff/pending``,
among them ``ecoN-clock-wires`` and ``test-ecoN-clock-wires``,
``ecoN-supply`` and its test, scan shift through all nine chains, the
four-state reset simulation and the abstract's M7 band. At commit b64a77f
the widened-patch case of ``test-ecoN-clock-wires`` failed on both
revisions, since its pattern read the net name's bracket escapes as
brackets (the comparison itself had reported the widened patch); commit
089c87a matches the name literally, and the test passed on both.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's, worst of both modes and three corners)
     - E13 (ECO 1)
     - E14 (ECO revision)
     - E9 / E10 (release 1.0)
   * - setup
     - +1.2 ps (``func``, SS)
     - +10.1 ps
     - +10.2 / +10.1 ps
   * - hold
     - +4.4 ps (FF)
     - +4.5 ps
     - +4.3 / +4.3 ps
   * - cells added, removed, resized, moved ([frozen])
     - 1,060, 104, 400, 79
     - 76, 22, 49, 0 (against E13)
     - 994, 107, 397, 92 / 73, 22, 1, 1
   * - start instances changed, by the stage's count
     - 400 of 400
     - 49 of 400
     - 397 / 1
   * - nets rerouted
     - 2,429
     - 372
     - 3,089 / not read
   * - placed cells in the final layout
     - 57,693
     - 57,747
     - 57,624 / 57,675
   * - cell area
     - 8,345.6 um2
     - 8,350.0 um2
     - 8,342.9 / 8,347 um2
   * - power on the workload at TT (estimate)
     - 62.64 mW
     - 62.64 mW
     - 62.65 / 62.7 mW
   * - port registers against the mean arrival (SS)
     - 21.3 ps
     - 21.3 ps
     - 21.1 / 21.1 ps
   * - clock-pin slew at TT
     - 48.8 ps
     - 48.8 ps
     - 49.0 ps
   * - grant-and-pop loop slack at SS (``make ecoN-loop-slack``)
     - 5.6 ps
     - 13.4 ps
     - 17.1 / 17.0 ps
   * - bench items
     - 16 of 16 (among them ``counters,then=final_first``)
     - 16 of 16 (among them ``regs,then=missed``)
     - 16 of 16
   * - coverage; mutants
     - 792 of 792 lines, 288 of 289 branches; 30 of 30, 20 of 20
     - 797 of 797 lines, 290 of 291 branches; 30 of 30, 20 of 20
     - the same

The move budget is spent to the last instance in ECO 1 by the stage's
count (400 of 400: 337 changed by the patch, 18 of them given back their
start threshold by the last step, which then swapped 81 more; 132 cells
swapped to SLVT in all), and 79
by sign-off's ``cells_moved``, which counts moved cells only. The loop's
slack after ECO 1 is 5.6 ps at sign-off's slow corner (E9: 17.1 ps, E11:
7.1 ps): positive, and not held to the base's 80 ps reserve, which ECO 1
spends by design.

The tree rule's spacing
-----------------------

The clock insertion of E13 stayed where E11's was (261.6 ps at TT against
the base's 254.3) with every clock shape held, so the new wires' coupling
was read directly. In the view SPEFs, ``clknet_0_mc_clk`` has 8.74 fF in
the base and 10.73 fF in E13: its ground capacitance fell from 6.05 to 5.62
fF and its coupling rose from 2.69 to 5.11 fF, the largest new terms from
ECO 1's own nets (``eco1_net_1035`` 0.37 fF, ``eco1_net_384`` 0.24 fF and
others of 0.1 to 0.3 fF); ``clknet_1_1__leaf_mc_clk`` gained 1.41 fF from
``eco1_net_880`` alone.

The tree builder gives the 197 trunk nets a rule of double spacing (36 nm
on M2 and M3, 48 on M4 and M5, 64 on M6 and M7). Sign-off's routing check
holds such nets to the technology's spacing only, so the new report
``make ecoN-rule-spacing`` (``scripts/clock_rule_spacing.py``) measures the
rule: the length over which another net's segment runs beside a ruled
clock net's segment closer than the rule's spacing.

.. list-table::
   :header-rows: 1

   * - database
     - parallel run inside the rule (um)
   * - base (R9's final layout)
     - 3.8 (all on M2)
   * - E13 (ECO 1)
     - 2,261.4 (M3 55.6, M4 344.4, M5 1,851.2, M6 1.7, M7 2.7)
   * - E14 (ECO revision)
     - 2,330.1
   * - E15 (ECO 1 with the rule kept, below), after its route
     - 6.8 (all on M2)

The router keeps new wires at a routed net's non-default spacing but not at
a special net's, and the held clock nets are special nets while it runs.
So in E13 and E14 new wires run beside the trunks at the technology's
spacing where the tree's own rule asks for twice that. The layout is clean
by the technology's rules, which the sign-off deck checks, and the
insertion (261.6 ps) is within the statement's 300 ps, but the trunks do
not keep their rule against the ECO's wires, and that is what moves the
insertion by 7.3 ps.

E15: ECO 1 with the rule kept
-----------------------------

Commit 9ec2128 put a routing obstruction along both sides of each held
segment of a ruled clock net on M3 to M7, as wide as the rule's spacing
less the layer's (18 nm on M3, 24 on M4 and M5, 32 on M6 and M7, each the
layer's minimum width, so that no wide-metal spacing applies), for the
router's run only: 4,246 strips on ECO 1. ``make eco1`` in a copy of R9's
checkout with E13's build folder, ``ROUTE_LOCK`` held:

- the patch ran again (the held-wire procedures had moved to a file of
  their own), with E13's result;
- the route held all 1,662 clock nets and ended clean after 13 passes
  (10,590 / 2,057 / 1,473 / 347 / 117 / 65 / 45 / 25 / 21 / 10 / 3 / 3 / 0,
  24.6 minutes beside two sign-off runs);
- parallel run inside the rule: 6.8 um, all on M2, against the base's 3.8;
- timing after the route -48.2 ps (TNS -1,895.3 ps), hold +6.4 ps (E13:
  -47.9 and +4.4); the threshold swaps ended at **-2.3 ps** with the move
  budget spent (89 passes, 36 endpoints within 10 ps with nothing left to
  swap, 400 of 400), where E13's reached +1.2 ps;
- ``make clock-skew`` on its views: insertion 346.9 / 256.5 / 208.3 ps at
  SS / TT / FF and spread over all sinks 56.7 / 36.9 / 33.6 ps, that is
  within 1.2, 2.2 and 0.5 ps of the base's insertion and 1.1, 2.0 and 0.1
  ps of its spread.

So keeping the rule brings the clock back to the base's within two
picoseconds, as the wires alone did not, but ECO 1 then misses setup by 2.3
ps with no start instance left to change. A timing round on E15
(``ECO_TIMING_ROUNDS=1``: the 56,306 unchanged start instances held, the
337 changed ones and the new cells free) was started next; its repair had
not ended after 80 minutes and was stopped, so its result is not known.
E15 was not signed off, and
commit 39e46f2 takes the obstructions out again, so that the flow on
``main`` is the one that built E13 and E14. With the rule kept, the next
lever is the one that E9's record names: a smaller patch, which leaves
budget to the swaps.

Clock figures
-------------

``make clock-skew`` on each revision's view SPEF (``make ecoN-checks``),
against the base's figures of R7 (equal in R9):

.. list-table::
   :header-rows: 1

   * - figure, SS / TT / FF (ps)
     - base (R7)
     - E9 (1.0, wires moved)
     - E13 (ECO 1)
     - E14 (ECO revision)
     - E15 (ECO 1, rule kept; not signed off)
   * - insertion (latest sink)
     - 345.7 / 254.3 / 207.8
     - 351.7 / 262.2 / 212.6
     - 350.9 / 261.6 / 212.1
     - 351.2 / 261.8 / 212.3
     - 346.9 / 256.5 / 208.3
   * - spread over all sinks
     - 55.6 / 34.9 / 33.5
     - 60.4 / 41.9 / 37.4
     - 60.4 / 41.8 / 36.8
     - 60.6 / 42.0 / 37.0
     - 56.7 / 36.9 / 33.6
   * - skew within the ungated branch
     - 42.5 / 30.9 / 31.7
     - 42.7 / 31.8 / 32.5
     - 42.7 / 31.3 / 32.0
     - 43.1 / 31.4 / 31.3
     - 42.7 / 31.3 / 32.0

With every clock shape held (E13, E14), the insertion at TT is 7.3 and 7.5
ps above the base's and the spread 6.9 and 7.1 ps wider, not the
picosecond or two that held wires were expected to give: the cause is the
coupling of new wires inside the trunks' rule, above. E15 shows the
figures that keeping the rule gives.

Release 1.1
-----------

What release 1.1 is made of:

- **Base**: reused, R9's build (commit 9d9b077's base inputs), signed off in
  R10 at 7c85a01. No base input has changed since (the Makefile's
  only change, commit e9fe731, is how a stamp file is written), and
  ``signoff run signoff/trc.toml --release`` ran again on it (below).
- **ECO 1**: rebuilt from the patch on (E13, flow of bb2a6da); its
  synthesis and plan were reused from E9 (their inputs unchanged).
- **ECO revision**: rebuilt from synthesis on E13 (E14, flow of bb2a6da
  and the test of b64a77f).
- The views of both revisions (``make eco1-views``, ``make eco2-views``)
  were rebuilt with them.
- ``runs/signoff.csv``: the rows of ``trc_eco1`` and ``trc_eco2`` renewed
  by the two ``--record`` runs; the base's rows are R7's.

The release runs, in R9's checkout on what E13 and E14 built, at commit
089c87a (whose flow and configuration files are those of the release
commit)::

   signoff run signoff/trc.toml --release        SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/trc_eco1.toml --release   SIGNOFF PASS trc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/trc_eco2.toml --release   SIGNOFF PASS trc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

So each of the three is **SIGNOFF PASS, with the own clock-skew check
open**, and ``signoff run --release`` passes on each. The ECO revisions keep
every segment, via and patch of all 1,662 clock nets, but for the two
leaves that gain the wire to ECO 2's new registers.

Not done in this record: a clean build of release 1.1 from an empty build
folder (the base was reused, as above); E15's rule kept within the move
budget; the patch's size; the clock skew within the ungated branch, which
stays open.
