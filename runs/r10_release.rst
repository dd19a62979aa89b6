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
