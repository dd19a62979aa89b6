====================================
Eschwegeite-TRC design specification
====================================

Design
======

Eschwegeite-TRC is the sampled request tracer of one DDR5 channel controller.
The controller runs at a quarter of the DRAM clock of DDR5-8000, so the tracer
runs at 1.0 GHz on ``mc_clk``. It watches the scheduler's event bus, picks
requests to follow, and writes 64-bit trace records for each followed request
into four rings of SRAM. Beside the sampled trace it keeps exact wait-cycle
counters for every cause and direction, and a latency histogram each for reads
and writes. Software configures the block and reads it out through a register
port on its own clock, ``cfg_clk``.

Each cycle the event bus can bring a request accept, a command issue, a read
completion, a write completion and the wait-cause vector, which holds a 3-bit
cause for each of the 24 read and 24 write queue entries. The block takes every
event in the cycle it is presented and never stalls the scheduler. Its only
answer to the scheduler is the sample flag.

We build one flat level, ``trc``, with top module ``trc_top``, in ASAP7. The
number of sample slots, ``NUM_SLOTS``, moves size more than anything else. We
plan 12 and accept 8 to 16. It is fixed after the first synthesis at the value
whose placed cell count comes nearest 50,000.

The ports, the register map, the record layouts and all behaviour seen at the
ports are given in the interface specification. This document covers the
structure behind them, the clocks and resets, the floorplan and the budgets.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - module
     - count
     - contents
   * - ``trc_event_in``
     - 1
     - input registers for every ``sch_`` and ``ts_`` input, and two
       registered copies of the cause vector (one for the slots, one for the
       counters)
   * - ``trc_filter``
     - 1
     - address mask and match, type enable, source mask and match, LFSR
       interval, pick decision, free-slot allocation, ring binding, sample
       flag
   * - ``trc_slot``
     - ``NUM_SLOTS``
     - tag, queue entry, run-length counter, latency counter, 48-to-1 cause
       select, record builder, slot queue
   * - ``trc_ring_arb``
     - 4
     - round-robin arbiter over the slots bound to the ring, grant and pop in
       one cycle, one leg of the record crossbar, ring staging register
   * - ``trc_ring``
     - 4
     - write and read pointers, fill level, watermark, bank steering, read
       capture, two ``trc_sram_sp_256x64``
   * - ``trc_cause_count``
     - 1
     - 16 population counts (8 cause codes by 2 directions), 16 accumulators,
       snapshot bank
   * - ``trc_hist``
     - 2
     - bin function, read-modify-write pipeline with forwarding, 128-bit valid
       vector, read-out, one ``trc_sram_rf_128x64``
   * - ``trc_regs``
     - 1
     - ``mc_clk`` registers, read multiplexer, interrupt
   * - ``trc_cfg_port``
     - 1
     - ``cfg_clk`` front end and the four-phase handshake between the clocks
   * - wrappers
     -
     - ``trc_icg``, ``trc_sync``, ``trc_reset_sync``, ``trc_sram_sp_256x64``
       (fakeram_256x64) and ``trc_sram_rf_128x64`` (fakeregfile_128x64), the
       only modules that instantiate kit cells or macros

Pipeline
========

Cycle 0 is the cycle in which an event is presented at the pins. Every input
is registered in ``trc_event_in`` at the end of cycle 0.

Filter
------

- E0 holds the input registers.
- E1 compares the request with the filter settings, decides the pick, finds the
  lowest free slot, binds it to the least-loaded ring and loads it.
- E2 is the flag register at the west edge.

These three stages give the flag latency of three cycles. The scheduler allows
up to four, so one cycle is left for timing.

A pick that finds no free slot is not sampled and is counted. The random
interval counts accepts, and when it expires with no free slot the sample is
missed (ECO 2 adds a status bit for this event).

Filter settings are written to shadow registers. A write of the filter control
register moves all of them into the filter in one ``mc_clk`` cycle, so every
accept is judged by one complete setting.

Slots
-----

A slot follows one request from its allocation to its completion. It matches
the request's tag on the command and completion buses and selects its queue
entry's cause from the slot copy of the cause vector. Cause tracking starts in
the cycle after allocation and stops at the request's first column command
(``RD``, ``WR``, ``RDA`` or ``WRA``). A scheduler normally frees the queue entry
at that command, so any later cause on the entry belongs to another request.
The run in progress at the column command is reported in the FINAL record. The
exact window, counted at the pins, is given in the interface specification.

A reserved entry reports cause code 0 (no wait) until its request is enqueued,
which is one of the scheduler's obligations. Slots therefore see a plain run of
code 0 between allocation and enqueue, and never a cause left over from the
entry's previous request.

At its request's completion a slot stops tag and cause matching, freezes the
latency and updates its direction's histogram once. It then writes FINAL, as
described under Records flow.

Rings
-----

The arbiter of ring r grants one bound slot with a non-empty queue per cycle,
unless the ring is full, and pops that slot's queue in the same cycle. The
granted head, which is a register in the slot, passes through the AND-OR leg of
the crossbar into the staging register beside the ring's SRAM pins, together
with its ring address. In the next cycle the staging register writes the bank.

The grant and the pop are one cycle from the slots' request registers to the
slots' queue pointers and the arbiter's round-robin pointer. The arbiter takes
its next pointer from prefix ORs of the requests, the slots after the one that
wins, and not from the grant, so the grant's fan-out into the crossbar and the
pops stays off the pointer path. A slot keeps its queue level as a
thermometer code, so the pop only selects between two shifts of the level that
are ready before it.

The write pointer advances at the grant, so the full test counts the record in
staging. Ring entry k is stored in bank k[0] at row k[8:1]. Writes therefore
alternate between the banks, and a software read waits at most one cycle for
its bank. The fill of a ring is the write pointer less the read pointer.

Counters
--------

- C1 decodes the counter copy of the cause vector and forms 16 population
  counts, each 0 to 24.
- C2 adds them into the accumulators.

A snapshot copies all accumulators into the snapshot bank in one cycle.
Snapshot-and-clear restarts them and keeps the counts of that same cycle, so
the counters miss nothing.

Histograms
----------

A completion of each direction (at most one per direction per cycle) gives a
bin. The pipeline is:

- H0 reads the bin.
- H1 takes the count and increments it.
- H2 writes the bin.

A read in H0 sees neither the update in H2 nor the one written at its own clock
edge, which an H3 register keeps. H1 therefore forwards from H2 and H3 on a bin
match, the younger first. Our model of fakeregfile_128x64 has the Liberty's
pins and returns the old data on a read at the edge of a write to the same row.

Each histogram keeps a 128-bit valid vector. The reset and the clear command
zero it in one cycle, and zero the counts in flight in H1 to H3 with it. An
invalid bin reads as 0 to updates and to software, so no clear walk is needed.
Software reads share the read port and see the forwarded value.

Registers and register port
---------------------------

The ``mc_clk`` registers, the read multiplexer and the interrupt are in
``trc_regs``. A value wider than 32 bits (histogram bin, ring record, counter
snapshot) is read low word first. The low-word access captures all 64 bits into
a hold register, and the high-word access returns the held half.

``trc_cfg_port`` crosses a four-phase handshake of levels (request, then
acknowledge) between the clocks through two-flop synchronizers. The address,
write data and write flag are held in the ``cfg_clk`` domain while the request
is up, and read data is held in the ``mc_clk`` domain while the acknowledge is
up. The ``mc_clk`` side takes a new request only after it has seen the request
low once since its own reset ended.

Records flow
============

A slot writes its records into its own queue of 4 entries. The queue takes two
writes and one read per cycle, because a slot writes at most two records into
it in one cycle (FINAL can wait in the slot, see below). The records are:

- two ACCEPT records at allocation, because the request's fields do not fit in
  one 64-bit record,
- STEP for each command on the slot's tag,
- CAUSE when the entry's cause code changes, with the previous code and its
  run length, and again whenever the 16-bit run counter would overflow,
- FINAL at the completion of the request's direction, with the latency and the
  last run.

Every record carries its kind, its slot number and a timestamp field. The
layouts are given in the interface specification.

A slot is bound to one ring at allocation and keeps that binding until it is
free again, so one request's records never split across rings. A slot is free
only when its request has ended (FINAL written, or a flush) and its queue is
empty.

An ACCEPT, STEP or CAUSE record that finds the queue full is dropped and
counted for the slot. The next record written carries a loss flag, which means
that records of this slot were lost since its previous written record. FINAL is
never dropped at a full queue. It waits in the slot until the queue has room,
while the request's tag and cause matching are already stopped, so a later
request with the same tag is not taken for it. A flush empties the queues of
the slots that it frees, together with any FINAL waiting in them, and counts
those records as lost. Records are dropped nowhere else.

Each ring takes one record per cycle, so the block takes four per cycle. A
full ring holds back its slots' queues. The workload test measures the rate as
``ring_records_per_kcycle``, which must reach 4,000 while every ring is backed
up.

Clocks and resets
=================

Clocks
------

``mc_clk`` clocks everything except the front end of the register port, which
runs on ``cfg_clk``. The two clocks are asynchronous. The only crossings
between them are the handshake levels, each through a ``trc_sync``, and the
held address, write data, write flag and read data that those levels qualify.

``mc_clk`` enters at the centre of the west edge, half the core width (61 um)
from the core centre. The tree builder balances the whole tree, gated branches
included. We estimate clock wires on M5 and use BUFx12-class buffers, with
double width and double spacing on the upper levels. There is no separate
trunk, because the builder does not balance gated branches below a fixed trunk.
Each clock gate is placed at the centre of its group. The SRAM clock pins are
taken off before the tree is built and hung on the register tree afterwards, so
that macros and flops are balanced.

Before the tree is built, a clock gate whose registers form a small group
(at most 15% of them, at least 8) more than 60 um from the rest gets a clone
for that group, placed at its centre. The histogram pipelines keep their
20-bit latency registers beside the slots, far from the rest of their gate's
381 registers, and one gate for both groups spread that branch by 53 ps.

Several corrections follow the build, before timing repair:

- Each SRAM gets its own clock buffer, halfway between the nearest ungated
  leaf buffer and the macro's clock pins. The wire to the macro is up to 80 um
  long, and its RC delay made the ring banks up to 85 ps late. The buffer
  therefore moves one level up the tree, with up to two delay buffers after it,
  wherever that brings the SRAM nearer the middle of the window that the leaf
  balance will leave the ungated registers in. The SRAMs load the upper levels
  of the tree, so they are placed before the leaves are balanced.
- Each scan chain keeps its flops and is ordered again by clock leaf, so that
  neighbours in a chain share a leaf and their shift paths need few hold
  buffers.
- A register that the builder hangs on a net that also drives clock buffers
  gets a clock buffer of its own beside it. A leaf whose farthest register is
  more than 50 um from its buffer is split in two by location, and the far
  group gets a second buffer on the same input.
- Within a branch, a leaf more than 25 ps ahead of the branch's latest leaf
  gets a clock buffer after its driver (25 to 35 ps at SS), in up to three
  rounds measured apart. A buffer that leaves its leaf farther from the latest
  leaf than before is taken out again. A net that also drives clock buffers is
  not a leaf, and the builder's dummy loads do not count.
- Each SRAM's own chain then gets one delay buffer more or fewer where that
  brings its pins nearer the ungated registers' mean arrival.
- A gate whose branch is then more than 15 ps early against the mean register
  arrival gets one clock buffer between its output and its subtree.
- The builder delays the ungated tree behind a chain of single-load buffers to
  match the gated trees. After the leaf balance that tree is late, so buffers
  are taken out of the chain while the ungated registers' mean arrival is
  more than 11 ps after the mean of all registers.

The targets are 30 ps of skew within every gated branch at SS, TT and FF, with
the ungated registers and the SRAM clock pins counted as one branch, and 300 ps
of insertion delay at TT. The spread of all sinks and of the branch means is
reported beside it. Insertion delay does not enter the port budgets, which
count from the mean clock arrival at the registers.

``cfg_clk`` is a small tree from the north edge.

Reset structure
---------------

``mc_rst_n`` and ``cfg_rst_n`` are active low. Each enters a ``trc_reset_sync``
in its own domain, which asserts asynchronously and releases through two
synchronizer flops. Two plain flops follow the synchronizer, and only their
output drives synchronous resets and clock-gate enables. The asynchronous
assertion thus reaches no D input and no gate enable directly, and every reset
path is timed like any other. The four flops of this chain set the edges at
which the reset takes hold and ends, which the interface specification gives.

Only the reset synchronizers have asynchronous resets. Every other flop is reset
synchronously, because ASAP7's scan flops have no reset pin. Each ``trc_icg``
ORs its domain's reset into its enable, so that gated flops see clock edges
while the reset is applied.

What each reset does alone
--------------------------

``mc_rst_n`` clears all ``mc_clk`` state: filter settings, slots and their
queues, ring pointers and staging, counters, histogram valid vectors and the
counts in flight, registers and the interrupt. While it is applied the sample
flag is low and the event bus is ignored. SRAM contents are kept, but after the
reset every ring is empty and every histogram bin reads as 0.

The ``mc_clk`` side of the register port keeps answering the handshake during
its reset. ``mc_rst_n`` does not clear its acknowledge, its error answer or its
read data hold, and its request synchronizer keeps following the request
level. A transfer acknowledged before the reset therefore returns its data.
Every other request that is up during the reset, or after it until the request
has been seen low, is answered with ``cfg_err``. This includes a transfer that
was being executed when the reset took hold, since the reset clears whatever
it changed. The ``cfg_clk`` domain is not touched.

``cfg_rst_n`` clears the request and control state of the ``cfg_clk`` side. It
does not clear the held address, write data and write flag, because the
``mc_clk`` side may still be using them. A request that the ``mc_clk`` side is
executing completes there and its answer is dropped. After the reset the port
takes no new request until the old handshake has returned to idle, which it
judges from the acknowledge level seen through its synchronizer. Tracing in the
``mc_clk`` domain goes on undisturbed.

The resets need no order. Either can be applied alone, both together, or
overlapping in any way. The outcome of every transfer at the port pins is
listed in the interface specification.

Minimum lengths
---------------

The minimum low times are given in the interface specification. They are
chosen to cover the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what its minimum length must cover
   * - ``mc_rst_n``
     - the reset chain of four flops, the deepest pipelines (E0 to E2, H0 to
       H3, C1 and C2, grant to bank write) and two edges for the request
       synchronizer to show the true request level
   * - ``cfg_rst_n``
     - the reset chain of four flops, the request and control state, and two
       edges for the acknowledge synchronizer to show the true acknowledge

At its minimum length ``mc_rst_n`` is applied at 18 edges (the third after the
fall to the fourth after the rise), against at most four for the deepest
pipeline. ``cfg_rst_n`` is applied at 6 edges, against two for the acknowledge
synchronizer. Both minimums come to 16 ns, so one 16 ns pulse on both pins
resets the block.

Clock gating and scan
=====================

Clock gates (``trc_icg``, ICGx1 with SE tied to ``scan_en``) cover:

- each slot, and each entry of each slot queue (the gate is the entry's
  write enable),
- the filter's settings, its LFSR and interval, and its accept copy,
- each ring's staging and pointer registers,
- each histogram pipeline,
- the register writes,
- the counter accumulators.

Scan uses SDFH flops, swapped in after floorplan and stitched by location after
global placement. Chains 0 to 7 hold the ``mc_clk`` flops and are balanced, and
chain 8 holds the ``cfg_clk`` flops. Their lengths are listed in the
integration notes. No chain crosses between the clocks, so no lockup latch is
needed. The reset and data synchronizer flops stay out of the chains. In shift
mode ``scan_mode`` holds the synchronized resets inactive, and ``scan_en`` opens
every clock gate through its SE pin.

Floorplan
=========

Records flow from west to east. The event inputs arrive on the west edge, the
slots fill the centre and the rings sit at the east edge.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 16

   * - item
     - count
     - area each (um2)
     - area (um2)
   * - scan flops
     - 8,000
     - 0.37
     - 2,960
   * - other cells (average)
     - 42,000
     - 0.075
     - 3,150
   * - fakeram_256x64 (16.72 x 42.0 um)
     - 8
     - 702.2
     - 5,618
   * - fakeregfile_128x64 (8.36 x 33.6 um)
     - 2
     - 280.9
     - 562
   * - total
     -
     -
     - 12,290

At 46% utilization (standard cells and macros over the core) the core is
12,290 / 0.46 = 26,720 um2. With the west and east edges long at 1.8:1, the
width w follows from 1.8 w\ :sup:`2` = 26,720, so the core is about 121.8 um
wide and 219.3 um tall. These are estimates. The outline is fixed at RTL freeze
from the first full pass.

Macros
------

- The eight ring banks stand in two columns of four at the east edge, all R0,
  so that their pins (all on the west edge of the macro, M4) face west. Rings 0
  and 1 are in the west column and rings 2 and 3 in the east column. The two
  banks of a ring stand four M4 tracks (0.192 um) apart and the two rings of a
  column 2 um apart, so a column is 4 x 42.0 + 2 x 0.192 + 2.0 = 170.4 um
  tall. Abutted banks left the upper bank's lowest pin within M4 spacing of
  the lower bank's obstruction, which the router could not resolve. With a
  2 um halo above and below a column needs 174.4 um, and we require a core at
  least 180 um tall. The estimate gives
  219 um at 12 slots and about 211 um at 8, so every accepted slot count fits.
- The two histogram macros sit below the north edge, west of the ring columns,
  side by side and both R0. They are close to the register block, which reads
  them, and to the slot array, which updates them.
- Every macro has a 2 um halo. In front of its pins a strip of at least 5 um is
  kept for the hold buffers that fakeram inputs need (about 50 ps at every
  corner).

Channels
--------

- Between the ring columns a channel of standard-cell rows at least 12 um wide
  holds rings 2 and 3's staging, pointer and read logic. The east column's pins
  face it, so the channel holds two halos and the 5 um pin strip
  (2 + 5 + 2 = 9 um) and leaves at least 3 um of rows for that logic. The two
  columns and the channel together are 2 x 16.72 + 12 = 45.4 um wide.
- The eastern histogram's pins face the channel between the histograms, which
  therefore must be at least 2 + 5 + 2 = 9 um wide.

Placement of the logic
----------------------

- Input registers and the filter form a strip along the west edge, with the
  cause-vector pins centred on it. The cause counters are next to them.
- The slot array fills the centre, with the ring arbiters on its east side.
- The register block and the register port sit below the north edge, near the
  histograms and the ring read paths.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pins
     - edge
   * - ``sch_``, ``mc_clk``, ``mc_rst_n``
     - west
   * - ``ts_``, ``cfg_``, ``cfg_clk``, ``cfg_rst_n``
     - north
   * - ``irq_``
     - east
   * - ``scan_``
     - south

``mc_clk`` and ``mc_rst_n`` are at the centre of the west edge, and the
cause-vector pins are centred on it. ``cfg_clk`` and ``cfg_rst_n`` are beside
the ``cfg_`` pins.

M7 band
-------

A third of the M7 tracks is reserved for the controller-to-PHY bus that runs
over the block. M7 is vertical in ASAP7, so we reserve one vertical band
exactly a third of the core width wide, 121.8 / 3 = 40.6 um, measured from the
east core edge. It lies over the east column, the channel and most of the west
column, where the block itself needs little vertical routing. The flow treats
the band as an M7 routing blockage, and the power grid puts no M7 there.

Power grid
----------

- M1 and M2 rails.
- M5 and M6 straps, with M5 also over the macros' M4 supply stripes.
- M7 straps outside the band.
- M8 and M9 straps, with the block's supply pins on M9.

Inside the band all current reaches M5 and the rails through M6 from the
band's west side. The M6 straps are therefore at four times the stock density
(0.288 um wide, VDD and VSS every 1.35 um). At twice the stock density the
first routed layout dropped 4.7% at the east ring column, against at most
1.3% west of the band. The static drop is checked with the M9 pins as the only
sources.

Budgets
=======

Cells
-----

Synthesis at 12 slots is expected to give about 34,000 cells:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - cells
   * - slots
     - 18,600
   * - crossbar and arbiters
     - 4,500
   * - cause counters
     - 4,300
   * - registers
     - 3,000
   * - histograms
     - 1,400
   * - rings
     - 1,200
   * - rest
     - 1,300

Scan, repair, the SRAM hold buffers and the clock tree take it to about 45,000
to 50,000. The count compared with 50,000 is the placed design after repair,
without taps and filler.

Setup at SS
-----------

For a register-to-register path on ``mc_clk`` (0.63 V, 100 C):

- 1,000 ps less 30 ps uncertainty and 25 ps setup (SDFHx1, LVT) leaves 945 ps.
- The clock derate costs up to 5% of the 300 ps insertion at each end, 30 ps,
  which leaves 915 ps. This is pessimistic, since the common part of the tree
  is credited back.
- The data path with clock-to-QN is derated by 5%, so it may take
  915 / 1.05 = 871 ps, and 871 less 76 ps clock-to-QN leaves about 795 ps.

That is about 20 LVT gates at 40 ps, less about 0.6 ps per um of buffered wire.
A path that crosses the core height (219 um) spends about 130 ps on wire, about
three gates. The grant-and-pop loop keeps 80 ps in reserve for ECO 1, so its
logic and wire get about 715 ps. The reserve is measured at SS with extracted
wires and the built tree. The flow's own constraints time the loop's registers
and the crossbar's staging registers with 110 ps of setup uncertainty instead
of 30 ps, so that every stage of repair keeps the reserve.

Ports
-----

Every port budget counts from the mean clock arrival at the registers, so the
insertion delay cancels out of port paths.

- For the ``sch_`` inputs at 450 ps, 1,000 less 450, 30 and 25 ps setup is
  495 ps, or about 470 ps after the 5% derate. Every input is registered in
  the west strip with nothing but wire before it.
- The ``ts_`` inputs at 500 ps leave about 420 ps on the same count, which is
  ample for the wire from the north edge to the input registers.
- For ``sch_sample_flag`` at 400 ps, 1,000 less 400 and 30 is 570 ps, or about
  465 ps after the derated clock-to-QN. The flag register stands at the west
  edge beside its pin.
- For ``irq_ring`` at 550 ps, 1,000 less 550 and 30 is 420 ps, or about 320 ps
  after the derated clock-to-QN. At 0.6 ps per um that is more than a buffered
  wire across the core's half perimeter (341 um) needs, so the interrupt flop
  can stay in the register block.
- ``cfg_`` ports have 2.0 ns of the ``cfg_clk`` period.
- In shift mode every port has half the period.

The minimum delay of every input is 0. Since it also counts from the mean
arrival, hold on an input path needs only the hold time, the 8 ps hold
uncertainty and the register's skew from the mean, which the flow's hold
repair covers.

SRAM
----

The macros have a typical view only, so every SRAM figure here is an estimate.
Clock-to-output is 218 ps and setup and hold are 50 ps, derated by 10% to
240 ps and 55 ps.

- A ring read capture or the H1 increment gets what is left of 1,000 ps after
  30 ps uncertainty, 30 ps clock derate, 25 ps setup and 240 ps in the macro,
  which is 675 ps, or about 640 ps after the 5% derate.
- The staging register drives the bank from beside its pins, and the hold
  buffers in the pin strip add about 50 ps in front of every input.

Threshold voltage
-----------------

We map to LVT first and allow RVT and SLVT, with SLVT at most 25% of the
cells.

IR drop
-------

The limit is 3% of the supply per rail. The sign-off computes the drop at the
typical corner (0.70 V), so the limit is 21 mV, with the M9 pins as the only
sources. The block is one flat level and owns the whole 21 mV. The chip's grid
down to our M9 pins is outside it.

Macro power is 8 x 2 mW + 2 x 1.5 mW = 19 mW. The band holds the eight ring
banks (16 mW) and the channel logic, about 27 mA per rail. Our hand estimate
gives about 17 mV across the band on stock M6 straps, which would leave only
4 mV for the rest of the grid. The sign-off drop on the first routed layout
(M6 at twice the stock density) was 32.8 mV, of which about 24 mV arose across
the band, so the band's share was underestimated by a factor of about three.
M6 is now at four times the stock density.

Provisions for the ECOs
=======================

ECO 1 changes ``trc_ring_arb`` and ECO 2 changes ``trc_filter`` and
``trc_regs``. The base already brings the record kind of each slot's head and
each ring's fill level to the arbiter, and the missed-sample event to the
register block. Placement keeps the density around the arbiters and the
register block no higher than the average. The clock leaves there keep room for
one more sink each, so that the new cells fit with fewer than 400 moved
instances. The interrupt of ECO 2 joins ``irq_ring``, since the pins are
frozen.

Verification
============

The interface specification and a SystemVerilog reference model come before
the RTL. The self-checking testbench is written from the interface
specification by another author than the RTL. Each finding of the design
review has a test or a run, listed in the design review table.

The project's own scripts measure what the sign-off does not: utilization,
aspect ratio, SLVT share, pin sides, the M7 band, macro orientation, clock skew
and insertion, scan shift through every chain, and a four-state reset
simulation.
