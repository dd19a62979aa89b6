R8 and E7: the base rebuilt, and ECO 1 with a smaller patch
===========================================================

R8 is ``make -j2 verdict-base`` in a clean clone of eabe735 with an empty
build folder, on a machine that held none of the earlier builds. E7 is
ECO 1 on R8's database with the plan of commit 39c7d62. E6 (``runs/r8_eco.rst``)
was stopped with its working session after three router passes (3,071
violations), and its build folder did not survive the change of machine.

R8: the base from a clean checkout
----------------------------------

The commits after 490a43e change no input of a base stage, so R8 is a second
build of R7's base. Its stages gave the same figures as R6 and R7 wherever
they were read: the detailed route's violations after passes 0 to 3 were
20,190, 2,963, 2,400 and 74; the repair stage on the routed database started
from setup -22.7 ps and hold -3.3 ps on its extraction, its first round
(with the one retried net) left -0.7 ps and +6.0 ps, and its second round
+6.2 ps and +8.9 ps, as in R7.

Times from the clean checkout: placement after 13 minutes, the GDS after
4 hours 13 minutes, of which about 100 minutes were the repair stage. The
sign-off run (``signoff run signoff/trc.toml``, 12 parallel checks) took
19 minutes::

   SIGNOFF PASS trc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in a checkout with no locked limits beside it;
``signoff lock`` in the project's own checkout passed. The ``record`` check
passed 19 of 19 items against ``runs/signoff.csv``. Sign-off figures equal
R7's: setup +6.2 ps, hold +8.9 ps, cell area 8,245.8 um2, 62.6 mW. The own
checks gave the same verdicts as in R7: all pass except ``clock-skew``,
open in ``signoff/pending`` with the same spreads (42.5, 30.9 and 31.7 ps at
SS, TT and FF in the ungated branch; insertion 254.3 ps at TT).

A smaller plan for ECO 1
------------------------

ECO 1's plan in E5 and E6 added 1,866 cells and removed 1,180, where a
synthesis of the whole block with the change gives about 330 cells more than
the base. Its log told why: of the 468 changed endpoints, 150 took a copy of
their whole cone from the new netlist, 120 of them the 64-bit staging muxes
of rings 1 and 2, and every grant was copied with the whole round robin in
front of it.

The plan was run on a stand-in start, R8's floorplan database, which holds
the same netlist as the final database before the repairs (own diagnostic
runs of ``flow/eco/plan.tcl`` through the flow's ``run`` target; the plan on
this stand-in gave E5's 1,866 cells). Each change below was added to the one
before it:

.. list-table::
   :header-rows: 1

   * - plan
     - cells added
     - endpoints copied
   * - as in E5 and E6
     - 1,866
     - 150
   * - named nets whose own logic is unchanged (``grant[0]``, which equals
       the pointer's next bit with the full ring's veto) cut where the cut in
       front of them is inexact
     - 1,477
     - 18
   * - such a cut takes the root that an inexact cut had taken as its nearest net
     - 1,029
     - 16
   * - cut functions mapped from the RTL-level logic only
     - 1,075
     - 16
   * - each root keeps its old driver and its loads move to the new logic; the
       ECO's plain grant carries the full ring's veto, as the base's grant does
     - 1,048
     - 16
   * - inexact cuts (nets that only come near an old function) dropped
     - 842
     - 31

Two more variants were tried and left out: an inexact cut that moves only the
loads that reach changed endpoints alone, outside the old logic that exact
cuts use (884 cells), and the cut logic mapped with a delay target of 50 ps
in place of 1,000 ps (842 cells, of the same kinds in the same numbers).

The cause of the large patch was twofold. Synthesis had merged the full
ring's veto and the pointer's next bit into shared nets, so the cuts on the
pointer took nets that also fed the old grant; moving their loads changed the
old round robin, which then could not serve the new grant, and each grant
was built again from the requests. And ``grant[0]`` was never cut, because
its own logic is the same in both revisions; where its cut in front (the
pointer's next bit 1) missed the old function, the staging muxes behind it
were copied whole.

With the last plan, each new grant is the old grant and a select after it:
the round robin of FINAL records, the test of the fill and the select are
new, and the base's round robin stays as it is. The pointer registers take
copies of their cones (31 endpoints), since no net of the database carries
the old pointer's next value.

The patch on a stand-in start
-----------------------------

The patch step ran on R8's database after the clock tree (``4_cts.odb``) as
its start, with placement estimates for every net, since that database has
no extraction (own diagnostic run, ``flow/eco/patch.tcl`` without the two
``read_spef`` lines):

- 842 cells added and 99 removed by the sweep of dead gates (109 start
  instances gone after the repair, which removes buffers too);
- largest displacement of a new cell 9.7 um in the first legalization and
  5.9 um after the repair (E5: 16.0 and 6.9 um);
- setup -625.6 ps before the repair, from slot 1's queue register through
  seven new cells to slot 3's queue register, and +3.0 ps after it (the
  loop's reserve removed, as in the step); hold +10.0 ps;
- 176 start instances moved or resized (E5: 238);
- cell area in 5 um squares of the core (own diagnostic read of the
  database): no square above 80% (E5: five); the fullest square with new
  cells in it holds 77%, 12% of it new cells.

E7: ECO 1 on R8's database
--------------------------

``make -j2 verdict-eco1 verdict-eco2`` at dab03a5 in R8's checkout, started
when the base's GDS was written, beside the base's views and sign-off.

- Plan (10 minutes): 842 cells to add, 56 cut functions, 31 endpoints with a
  copy of their cone; the patched netlist equals the new one at all 20,170
  endpoints.
- Patch: 842 cells added and 99 removed by the sweep; largest displacement
  9.8 um in the first legalization and 5.8 um after the repair. Setup
  -635.7 ps before the repair, on the path that the stand-in showed, and
  +4.3 ps after it; hold +10.0 ps (both on placement estimates for the
  1,253 new or changed nets and the start's extraction for the others).
  The repair resized 515 instances and inserted 6 buffers and one hold
  buffer; 239 start instances moved or resized, 107 removed (stage's
  count). 1,844 nets lost their wires (947 of them routed before).
- Cell area in 5 um squares: the fullest square with new cells holds 78%,
  12% of it new cells; the one square at 80% is the base's own, at the west
  edge.
- Guides: all 1,844 opened nets got guides from the incremental global
  route; the clock and every unchanged net keep their wires.
- Detailed route (12 threads): 11,676 violations after pass 0 (about 20
  minutes, with track assignment) and 2,237 after pass 1 (about 17 minutes);
  E6 had 19,969 and 3,930, E5 24,773 and 5,166, the base's own route 20,190
  and 2,963. It was still running when this record was written; the stage
  stamps keep the plan, patch and guides, so the next ``make`` in this
  checkout starts again at the detailed route.

ECO 2's plan and patch ran once on a stand-in start (the patched database
of the stand-in above, with ECO 1's netlist; own diagnostic runs): 55 cells
with its two new registers, clocked from leaves 3.3 and 1.4 um from their
nearest sinks and put into scan chain 3 (1,178 flops; the others 1,176),
and 32 start instances moved or resized.
