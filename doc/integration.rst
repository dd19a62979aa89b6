=================================
Eschwegeite-TRC integration notes
=================================

The block
=========

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller.
The processor has twelve DDR5-8000 channels and one tracer beside each channel
controller. The tracer listens to the scheduler's event bus, answers with a
sample flag, and is configured and read out by software through its register
port. It raises one interrupt.

It is delivered as one hard block, ``trc`` (top module ``trc_top``), in ASAP7.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - outline
     - a rectangle at 1.8:1 with west and east as the long edges, about
       122 um by 219 um of core (an estimate, fixed at RTL freeze)
   * - macros inside
     - eight fakeram_256x64 and two fakeregfile_128x64
   * - signal layers
     - M1 to M7, with a band of M7 left to the chip (see Abstract)
   * - supply layers
     - M8 and M9, pins on M9
   * - modes
     - ``func`` and ``shift``

Ports, registers, records and every behaviour at the pins are given in the
interface specification. Structure, floorplan and budgets are in the design
specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - clock
     - frequency
     - source
     - pin
   * - ``mc_clk``
     - 1.0 GHz
     - the channel controller's clock, a quarter of the DRAM clock
     - centre of the west edge
   * - ``cfg_clk``
     - 250 MHz
     - the clock of the register master that drives the ``cfg_`` port
     - north edge, beside the ``cfg_`` pins

The two clocks are asynchronous, and the block needs no phase relation
between them. In shift mode both run at 100 MHz.

The block's own ``mc_clk`` tree targets 300 ps of insertion delay at TT. Every
port budget counts from the mean clock arrival at the block's port registers,
so the chip's tree must count this insertion as part of the latency behind
the block's ``mc_clk`` pin. The Liberty views will give the figure once the
block's tree is built.

Resets
======

``mc_rst_n`` resets the ``mc_clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low, asserted asynchronously and released through
synchronizers inside the block, so the chip may drive them from any clock or
from none.

- Both clocks must run while a reset is low.
- Each reset must stay low for at least the minimum length given in the
  interface specification, Resets. Both minimums come to 16 ns, so one pulse
  of at least 16 ns on both pins resets the whole block.
- The resets need no sequencing. At power-up both can be asserted together and
  released in either order. Either can also be applied alone at any time,
  with traffic running, and the outcome of a register transfer caught by it is
  given in the interface specification.
- ``mc_rst_n`` clears the filter settings and every register of the
  ``mc_clk`` domain, so software must program the block again after it.
  ``cfg_rst_n`` alone leaves tracing undisturbed.
- In scan, ``scan_mode`` high holds both domains out of reset.

Scheduler obligations
=====================

The interface specification lists what the block relies on from the
scheduler (section Scheduler obligations). For the scheduler's designers they
come down to these rules.

- A tag is not reused until the request that holds it has completed. Tags are
  unique among requests in flight.
- Every accept is presented with the queue entry that the request will occupy
  (``sch_acc_entry``).
- The scheduler marks a request with the sample flag before it enqueues it.
  The flag comes three cycles after the accept, and the request is enqueued no
  earlier than the cycle after the flag. No command or completion for a tag
  therefore comes earlier than 4 cycles after its accept.
- A queue entry that is reserved for an accepted request reports cause code 0
  (no wait) until the request is enqueued. The block cannot tell a reserved
  entry from a waiting one, so a cause reported there would be traced and
  counted.
- The event bus is valid in every cycle. The block never stalls it, and takes
  at most one accept, one command, one read completion and one write
  completion per cycle.

The tracer stops following a request's queue entry at the request's first
column command, so the scheduler is free to reuse the entry from then on.

Abstract
========

The LEF abstract gives the outline, the signal pins by edge, the supply pins
and the obstructions.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pins
     - edge
   * - ``sch_``, ``mc_clk``, ``mc_rst_n``
     - west, with the cause vector centred
   * - ``ts_``, ``cfg_``, ``cfg_clk``, ``cfg_rst_n``
     - north
   * - ``irq_ring``
     - east
   * - ``scan_``
     - south

A third of the M7 tracks over the block is reserved for the controller-to-PHY
bus. It is one vertical band, a third of the core width wide, along the east
core edge. The block puts no metal of its own on M7 inside the band, and the
abstract shows the band so that the chip team can route the bus there. M7
outside the band and all of M1 to M6 are obstruction. M8 and M9 carry the
block's power straps.

The supply pins ``VDD`` and ``VSS`` are on M9. The block's static IR-drop
budget, 3% of the supply per rail, is measured from these pins down, with the
pins as the only sources. The chip's own grid down to the M9 pins adds its
drop on top and must be budgeted by the chip team.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - use
   * - ``scan_en``
     - 1 selects the shift path of every scan flop and opens every clock gate
   * - ``scan_mode``
     - 1 holds both reset domains out of reset
   * - ``scan_in[8:0]``
     - chain inputs
   * - ``scan_out[8:0]``
     - chain outputs

``scan_en`` and ``scan_mode`` must both be 0 in functional operation. In
shift mode both are 1 and both clocks run at 100 MHz. A capture cycle uses the
functional paths with ``scan_en`` low.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains never cross
between the clocks, so no lockup latch is needed. The reset and data
synchronizer flops are left out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - chains
     - clock
     - length
   * - 0 to 7
     - ``mc_clk``
     - 1,176 flops
   * - 8
     - ``cfg_clk``
     - 80 flops

These lengths are those of the stitched design of run R5. After the clock
tree is built, each chain keeps its flops and is ordered by clock leaf. Chain
8 is shorter than the plan's estimate of about 200 because the ``cfg_clk``
domain holds only the register port's front end. Twelve flops stay out of the chains,
which are the reset and data synchronizer flops. SDFHx1 has only an inverted
output, so a chain with an odd number of flops shifts its pattern out
inverted. Each scan output has its own buffer after the last flop of its
chain.

Revisions
=========

Two revisions of the block are delivered on the same outline, pins and pin
order. The base is the first stepping. The ECO revision carries ECO 1 and
ECO 2 and is the second stepping. Both ECOs were made on the base's routed
database, so the clock tree, the macros, the supply grid and every pin stay
where the base has them. A chip built for one revision takes the other's
views without a change at the floorplan or at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - base
     - ECO revision
   * - arbitration near a full ring
     - plain round robin among the requesting slots
     - above 384 records in the ring, slots whose head record is FINAL are
       granted first, in round-robin order among themselves
   * - ``IRQ_STATUS[4]``
     - reads 0
     - ``SAMPLE_MISSED``, sticky, set when a random-interval expiry finds no free slot
   * - ``IRQ_EN[4]``
     - reads 0, writes are ignored
     - ``MISSED_EN``, lets ``SAMPLE_MISSED`` raise ``irq_ring``
   * - ``CMD[6]``
     - no effect
     - ``MISSED_CLEAR``, clears ``SAMPLE_MISSED``
   * - registers
     - as built
     - two more flops in the register block, on existing clock leaves and in
       the existing scan chains
   * - ``irq_ring``
     - ring watermarks
     - ring watermarks, or ``SAMPLE_MISSED`` with ``MISSED_EN``

Software tells the revisions apart by writing ``IRQ_EN[4]`` and reading it
back. The interface specification of each revision gives the full behaviour.
The timing views of the two revisions differ, since ECO 1 sits on the
arbiters' one-cycle grant loop, so the chip must be timed with the views of
the revision that it carries.

Hand-off views
==============

Both revisions are delivered, the base for the first stepping and the ECO
revision for the next. ``make views`` writes the views of the base from the
final database into ``build/views/``, and ``make eco2-views`` those of the ECO
revision into ``build/eco2/views/``, with the same file names. A chip picks a
revision by the folder that it reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``trc_top.gds``
     - the routed layout, streamed with the platform's layer map; the SRAMs
       are abstract cells without layout
   * - ``trc_top.lef``
     - the abstract described above, with M7 open over the band
   * - ``trc_top_ss.lib``, ``trc_top_tt.lib``, ``trc_top_ff.lib``
     - timing models of the ``func`` mode, each written in an OpenROAD session
       with only its corner's Liberty loaded, from the functional constraints
       without ``set_driving_cell``
   * - ``trc_top.v``, ``trc_top_pg.v``
     - the final netlist, without and with supply connections
   * - ``trc_top.spef``
     - parasitics of the routed block; the platform has one set of extraction
       rules, so one file serves every corner
   * - ``trc_top_func.sdc``, ``trc_top_shift.sdc``
     - the sign-off constraints of each mode in one file, with the register
       used for the port budgets named as the reference pin

Notes for the chip's timing:

- The timing models already contain the 5% OCV derate and the 10% derate of
  the typical-only SRAM views. A chip-level derate on the block's arcs counts
  them twice.
- The models hold ``scan_en`` and ``scan_mode`` at 0, so these two ports
  have no arcs. Shift timing at the chip uses the netlist and SPEF.
- Every timing figure of a path through an SRAM macro at SS or FF rests on
  the macros' typical view and is an estimate.

Status
======

Both revisions are signed off at release 1.3: the sign-off command passed
every check on the base's layout (run R14, R15) and on the ECO revision's
(run E28, R16), with the project's clock-skew check open for both. Release
1.3 carries the mended RTL: release 1.2 (runs R9, E20, R13) has two faults
of the RTL that were found after it, a flush in the cycle in which a slot's
FINAL is granted sets the loss flag of that slot's next record although
nothing was lost, and the snapshot select assertion can fail after a clean
reset. The figures below are R14's for the base and E28's for the ECO
revision.

The clock skew within one branch (the ungated registers with the SRAM
clock pins) is 2.6 ps over the plan's 30 ps target at SS in the base
(R14) and 3.2 ps in the ECO revision (E28), which the chip does not see
at the ports: the port registers lie within 13.9 ps (base) and 15.0 ps
(ECO revision) of their mean arrival against 50 ps. Insertion delay at TT
is 268.7 ps in the base and 268.8 ps in the ECO revision, against 300 ps.
The static drop is 2.88% of the supply in both, with the M9 pins as the
only sources (an estimate, since the SRAMs' power comes from their
typical views), and the chip's grid adds its own drop above those pins.

The ECO revision's setup slack inside the block is +0.1 ps and its hold
slack +9.0 ps at sign-off (the base: +7.2 and +9.8 ps). The ECO revision's
worst setup paths, on ring 3's crossbar, have almost no margin left, so a
chip that times the block flat with other parasitics or derates should
expect to see them.
