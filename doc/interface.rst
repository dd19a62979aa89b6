Eschwegeite-TRC interface specification
=======================================

Eschwegeite-TRC samples requests from the scheduler of one DDR5 channel
controller and follows each sampled request until it completes. What it sees
is written as 64-bit records into four trace rings. Beside the trace it keeps
exact wait-cycle counters for every cause code and latency histograms for
reads and writes. Software configures the block and reads it out through a
register port on its own clock.

This note gives everything that is seen at the ports and through the
registers. The units, pipeline, floorplan and clocking are in the design
specification. Where two requests can meet on one resource, the outcome is
stated here, or it is stated that the order is free.

Conventions
-----------

- A cycle is one period of ``mc_clk``. An input is sampled at a rising edge,
  and we say that an event is presented in cycle ``c`` when it is sampled at
  the rising edge that ends cycle ``c``.
- Times in records are the value of ``ts_time`` presented in the same cycle
  as the event.
- ``NUM_SLOTS`` is the number of sample slots, 12 in this release and 8 to
  16 in general. ``INFO[7:0]`` gives it. Slot numbers run from 0 to
  ``NUM_SLOTS - 1``.
- Register widths are 32 bits. Fields not listed read as 0 and are ignored
  on writes.

Ports
-----

All ``sch_``, ``ts_`` and ``irq_`` ports are synchronous to ``mc_clk``, and
all ``cfg_`` ports to ``cfg_clk``. The two clocks are asynchronous.

=============== === ===== ======================================================
Port            Dir Width Function
=============== === ===== ======================================================
mc_clk          in  1     Controller clock, 1.0 GHz
mc_rst_n        in  1     Controller-side reset, active low, asynchronous
cfg_clk         in  1     Register port clock, 250 MHz
cfg_rst_n       in  1     Register port reset, active low, asynchronous
sch_acc_valid   in  1     Request accept
sch_acc_addr    in  40    Request address
sch_acc_tag     in  8     Request tag
sch_acc_type    in  2     Request type, bit 0 is the direction (0 read, 1 write)
sch_acc_src     in  6     Request source
sch_acc_entry   in  5     Queue entry that the request will occupy (0 to 23)
sch_cmd_valid   in  1     Command issue
sch_cmd_op      in  3     Command code, see below
sch_cmd_tag     in  8     Tag of the request that the command serves
sch_cmd_bank    in  5     Bank of the command
sch_rdc_valid   in  1     Read completion
sch_rdc_tag     in  8     Tag of the completed read
sch_wrc_valid   in  1     Write completion
sch_wrc_tag     in  8     Tag of the completed write
sch_cause       in  144   Wait cause of every queue entry, 3 bits each
sch_sample_flag out 1     The request accepted three cycles earlier is sampled
ts_time         in  48    Timestamp
cfg_req         in  1     Register request, held until acknowledged
cfg_write       in  1     1 for a write
cfg_addr        in  12    Word address
cfg_wdata       in  32    Write data
cfg_ack         out 1     Register acknowledge, one ``cfg_clk`` cycle
cfg_err         out 1     Error answer, valid with ``cfg_ack``
cfg_rdata       out 32    Read data, valid with ``cfg_ack``
irq_ring        out 1     Ring interrupt, level
scan_en         in  1     Scan shift enable, 0 in functional operation
scan_mode       in  1     Scan mode, 0 in functional operation
scan_in         in  9     Scan chain inputs
scan_out        out 9     Scan chain outputs
=============== === ===== ======================================================

Bits ``sch_cause[3e+2:3e]`` give the cause of read queue entry ``e`` and
``sch_cause[72+3e+2:72+3e]`` that of write queue entry ``e``, for ``e`` from
0 to 23. Cause code 0 means that the entry is not waiting. Codes 1 to 7 are
wait causes, and their meaning is the scheduler's. An entry number above 23
selects code 0.

Command codes on ``sch_cmd_op``:

==== ====== ================================
Code Name   Column command
==== ====== ================================
0    ACT    no
1    PRE    no
2    RD     yes
3    WR     yes
4    RDA    yes
5    WRA    yes
6, 7 (none) no, traced as STEP like the rest
==== ====== ================================

Scheduler obligations
~~~~~~~~~~~~~~~~~~~~~

The block relies on the following, and its behaviour is undefined otherwise.

- Tags are unique among requests in flight.
- No command or completion for a tag comes earlier than 4 cycles after its
  accept.
- At most one accept, one command, one read completion and one write
  completion are presented in a cycle.
- No command for a tag is presented in or after the cycle of its
  completion.
- In every 32 cycles there is at least one cycle without a read completion
  and one without a write completion. The data bus already ensures this,
  since one burst occupies it for two cycles.
- A queue entry reports cause code 0 from its reservation until the request
  is enqueued. The scheduler enqueues a request no earlier than the cycle
  after its sample flag.

Sampling
--------

Filter
~~~~~~

An accept is picked when sampling is enabled and either test below holds.

- Match. ``MATCH_EN`` is set, ``((addr ^ ADDR_MATCH) & ADDR_MASK) == 0``,
  ``((src ^ SRC_MATCH) & SRC_MASK) == 0``, and bit ``type`` of ``TYPE_EN`` is
  set. A mask bit of 1 means that the bit is compared.
- Random interval. ``RANDOM_EN`` is set and the interval counter expires at
  this accept.

The interval counter counts accepts while ``SAMPLE_EN`` and ``RANDOM_EN``
are both set, and holds otherwise. It uses a 32-bit Galois LFSR ``L`` whose
step is ``L' = (L >> 1) ^ (L[0] ? 32'h8020_0003 : 0)``. When the filter
settings are applied (see Filter settings below), ``L`` is loaded with
``LFSR_SEED``, or with 1 where the seed is 0, and the counter with
``INTV_BASE``. At each counted accept:

- if the counter is 0, the accept expires the interval, ``L`` steps once,
  and the counter is loaded with ``INTV_BASE + (L'[15:0] & INTV_MASK)``;
- otherwise the counter decrements.

So an interval lasts ``counter + 1`` accepts, and with ``INTV_BASE`` and
``INTV_MASK`` both 0 every accept expires one.

Allocation and the sample flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A picked accept takes the lowest-numbered free slot. The slot is bound to
the ring that has the fewest busy slots bound to it, the lowest ring number
on a tie, and keeps that binding until it is free again. Every record of one
request therefore reaches one ring.

``sch_sample_flag`` is high for exactly the one cycle ``c + 3`` for a
sampled accept presented in cycle ``c``, and low otherwise.

A picked accept that finds no free slot is not sampled and increments
``NOSLOT_COUNT``. When such an accept is also the expiry of a random
interval, the sample is missed.

A slot is busy from its allocation until its request has ended (its FINAL
record has left the slot queue, or a flush) and its queue is empty. A slot
whose last record is granted to its ring in cycle ``g`` can be allocated to
an accept presented in cycle ``g`` or later. ``SLOT_BUSY`` may show such a
slot free for one cycle before the allocation.

Request tracking
----------------

A slot tracks the request that it was allocated to, with accept cycle ``a``.

- It emits ACCEPT_A and ACCEPT_B at allocation.
- It emits a STEP for every command with the request's tag, from its
  allocation until the request completes.
- It follows the cause code of the request's queue entry (of the read or
  write queue, as its direction says) in the tracked window, which runs from
  cycle ``a + 1`` to the cycle of the first column command of the request,
  both included. Where no column command comes, the window ends with the
  completion. A run is a stretch of cycles with one code. When the code
  changes, the slot emits a CAUSE record with the old code, the new code and
  the old run's length, stamped with the cycle of the new code. A run of
  65,535 cycles that lasts one more cycle gives a CAUSE record with equal old
  and new codes and length 65,535, and the run restarts at length 1.
- It completes at the read completion (for a read) or the write completion
  (for a write) with the request's tag. At that cycle it stops all matching,
  fixes the latency ``completion cycle - a`` and the run in progress at the
  end of the window, and updates the histogram of its direction once.
- It then emits FINAL. FINAL is never dropped. It waits in the slot until
  the slot queue has room.

Within one cycle a slot's records are ordered ACCEPT_A, ACCEPT_B, CAUSE,
STEP, FINAL. Records of one slot reach the ring in the order of their events.
Records of different slots bound to one ring are interleaved by the ring's
round-robin arbiter (see Trace rings). An ACCEPT, STEP or CAUSE record can be
granted from the third cycle after its event, and a FINAL from the fourth
cycle after the completion.

Losses
~~~~~~

Each slot has a queue of 4 records. An ACCEPT, STEP or CAUSE record that
finds the queue full is dropped and increments the slot's ``SLOT_LOSS``
counter. The next record that the slot writes into its queue, whichever
request it belongs to, has its loss flag set, which means that records of
this slot were lost since its previous written record. No other place drops
records. A place that a grant frees in the slot queue takes a record from the
next cycle on, and so does a waiting FINAL.

A flush command frees every busy slot without a FINAL. It empties their
queues, including a waiting FINAL, and counts every record removed as lost.
A request sampled before ``cfg_req`` of the flush write rises is flushed,
unless it has already ended. One sampled after ``cfg_ack`` is traced
normally, and one sampled in between is either flushed or traced. Around the
cycle in which the flush acts:

- A record granted in that cycle reaches its ring and is not counted. A
  request whose FINAL is granted in that cycle has ended.
- Records of a flushed request's events presented in the cycle before it are
  neither written nor counted.
- A request accepted in the two cycles before it is traced.

A slot whose request the flush ends sets the loss flag of the next record
that it writes. With ``STAT_CLEAR`` in the same write, the records that the
flush removes are counted after the clear.

Sampling disable
~~~~~~~~~~~~~~~~

Clearing ``SAMPLE_EN`` stops new picks. Busy slots keep tracking until their
requests complete.

Records
-------

Every record has an 8-bit header.

===== ===== ================================================
Bits  Field Meaning
===== ===== ================================================
63:61 kind  0 ACCEPT_A, 1 ACCEPT_B, 2 STEP, 3 CAUSE, 4 FINAL
60:57 slot  Slot number
56    loss  Records of this slot were lost before this one
===== ===== ================================================

The payload, bits 55 to 0, by kind:

======== ===== ========================================================
Kind     Bits  Field
======== ===== ========================================================
ACCEPT_A 55:40 ``ts_time[15:0]`` of the accept
         39:0  address
ACCEPT_B 55:24 ``ts_time[47:16]`` of the accept
         23:16 tag
         15:14 type
         13:8  source
         7:3   queue entry
         2:0   0
STEP     55:40 ``ts_time[15:0]`` of the command
         39:32 tag
         31:29 command code
         28:24 bank
         23:4  command cycle minus accept cycle, saturating at 2^20 - 1
         3:0   0
CAUSE    55:40 ``ts_time[15:0]`` of the cycle with the new code
         39:32 tag
         31:29 old code
         28:26 new code
         25:10 length of the old run
         9:0   0
FINAL    55:40 ``ts_time[15:0]`` of the completion
         39:37 code of the last run
         36:21 length of the last run
         20    direction, 0 read, 1 write
         19:0  latency, saturating at 2^20 - 1
======== ===== ========================================================

ACCEPT_A and ACCEPT_B together carry the whole 48-bit accept time.

Trace rings
-----------

There are four rings of 512 records. A ring takes at most one record per
cycle, so the block writes at most four records per cycle. The arbiter of a
ring grants one of its bound slots that has a record waiting in every cycle
in which the ring is not full. It is a round-robin arbiter over slot numbers.
Among the waiting slots it grants the first one above the slot that it
granted last, and where there is none, the lowest-numbered one. After reset
it starts from the lowest-numbered waiting slot. So a waiting slot is granted
within ``NUM_SLOTS`` grants of its ring.

The fill of a ring counts every granted record. A record can be read from
the cycle after its grant. A full ring (fill 512) grants nothing, and its
slots' queues fill up and drop records as described under Losses. The ring
never overwrites an unread record.

Software reads a ring through ``RING_DATA_LO`` and ``RING_DATA_HI``. A read
of ``RING_DATA_LO`` returns bits 31 to 0 of the oldest record, captures the
whole record in the hold register and removes the record from the ring. A
read of ``RING_DATA_LO`` on an empty ring returns 0 with ``cfg_err`` and
changes nothing. A read of the ring and a grant in the same cycle both take
effect.

The ring interrupt is high while any ring whose bit is set in ``IRQ_EN`` has
a fill of at least ``RING_WMARK``. It follows a change of a fill,
``RING_WMARK`` or ``IRQ_EN`` within 4 cycles.

Cause counters
--------------

Sixteen 48-bit counters count queue-entry cycles by cause code and
direction. While ``CNT_EN`` is set, counter ``(d, k)`` adds in every cycle
the number of entries of queue ``d`` (0 read, 1 write) whose cause code is
``k``, so counter ``(d, 0)`` counts entries that are not waiting. Counters
wrap at 2^48.

- The ``SNAPSHOT`` command copies all 16 counters, the cycle counter and the
  four ring write counters into the snapshot bank in one cycle.
- ``SNAPSHOT_CLEAR`` does the same, and restarts the 16 cause counters at
  once. Every counted cycle is in exactly one of the snapshot and the
  restarted counters.
- A cycle is counted either wholly or not at all. A write of ``CNT_EN`` or
  a snapshot command takes effect in one cycle between the rise of
  ``cfg_req`` and ``cfg_ack``. Cycles presented before ``cfg_req`` rises are
  counted under the old ``CNT_EN`` and are in the snapshot, and cycles
  presented after ``cfg_ack`` are not.

The cycle counter is a 48-bit count of cycles since the end of the
``mc_clk`` reset. A snapshot takes it at a fixed offset from the cause
counters, so the difference between the cycle counts of two snapshots is
the number of cycles counted in between (while ``CNT_EN`` stays set). Each
ring write counter is a 32-bit count of records granted to its ring since
the end of the reset, and a snapshot takes them at a fixed offset from the
cause counters too. Both wrap.

Histograms
----------

Each direction has a histogram of 128 bins of 64-bit counts. A completion of
a sampled request adds 1 to the bin of its latency ``L``:

- ``bin = L`` for ``L`` below 64,
- ``bin = 64 + ((L - 64) >> 4)`` for ``L`` from 64 to 1,071,
- ``bin = 127`` for ``L`` of 1,072 and more.

Completions of one direction in consecutive cycles, to one bin or to
different bins, are all counted. The reset and the ``HIST_CLEAR_RD`` or
``HIST_CLEAR_WR`` command set every bin of that histogram to 0 in one cycle,
including the updates still in flight. A completion presented from 12
cycles before ``cfg_req`` of the clear write rises until its ``cfg_ack`` is
counted either before the clear or after it, never both and never lost.
A software read of a bin takes the histogram's read port in a cycle
without a completion of its direction, and includes every completion presented at least 12
cycles before ``cfg_req`` of the read rises, and none presented after its
``cfg_ack``. For completions in between it is free.

Register port
-------------

Transfer
~~~~~~~~

The port is a request and acknowledge pair of levels on ``cfg_clk``.

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``. It holds all of them unchanged until ``cfg_ack``.
2. The block executes the access in the ``mc_clk`` domain and raises
   ``cfg_ack`` for one ``cfg_clk`` cycle. ``cfg_rdata`` and ``cfg_err`` are
   valid in that cycle. ``cfg_rdata`` is 0 for a write and for an error.
3. The master lowers ``cfg_req`` in the cycle after ``cfg_ack``, and keeps it
   low for at least one cycle before the next transfer. It also keeps
   ``cfg_req`` low while ``cfg_rst_n`` is low.

Without resets, ``cfg_ack`` comes at most 16 ``cfg_clk`` edges after the
first edge that samples ``cfg_req`` high. When a reset meets a transfer,
``cfg_ack`` comes at most 32 ``cfg_clk`` edges after the later of that edge
and the edge at which the ``cfg_clk`` domain leaves reset. The block
answers with ``cfg_err`` for an address that is not mapped, a write to a
read-only register and a ring read of an empty ring. Such an access has no
effect.

Wide values
~~~~~~~~~~~

Values of more than 32 bits are read low word first. A read of a ``_LO``
address returns bits 31 to 0 and captures the whole value in the hold
register in the same cycle. A 48-bit value is captured with bits 63 to 48
at 0. A read of a ``_HI`` address returns bits 63 to 32 of the hold
register, whatever its source. So a value is never torn by an update between
the two reads.

Filter settings
~~~~~~~~~~~~~~~

The filter registers at 0x011 to 0x017 are shadows. A write of ``FILT_CTRL``
moves the shadows and its own value into the filter in one ``mc_clk`` cycle,
which also restarts the random interval. An accept presented before
``cfg_req`` of that write rises is judged by the old settings, one presented
after ``cfg_ack`` by the new ones, and one in between by either, but never
by a mixture.

Register map
~~~~~~~~~~~~

Addresses are word addresses. RW registers read back what was written. RO
registers answer writes with ``cfg_err``. Values not listed reset to 0. A
read of ``IRQ_STATUS``, ``SLOT_BUSY``, ``NOSLOT_COUNT``, ``SAMPLED_COUNT``,
``SLOT_LOSS`` or ``RING_FILL`` returns the value of one cycle between the
rise of ``cfg_req`` and ``cfg_ack``.

======== =================== ==== =========================================================================
Address  Name                Type Fields
======== =================== ==== =========================================================================
0x000    ID                  RO   32'h5452_4301
0x001    INFO                RO   [7:0] NUM_SLOTS, [15:8] rings (4), [31:16] ring depth (512)
0x002    CTRL                RW   [0] CNT_EN
0x003    CMD                 WO   [0] FLUSH, [1] SNAPSHOT, [2] SNAPSHOT_CLEAR,
                                  [3] HIST_CLEAR_RD, [4] HIST_CLEAR_WR, [5] STAT_CLEAR,
                                  [11:8] RING_DISCARD; reads as 0
0x004    IRQ_EN              RW   [3:0] ring interrupt enables
0x005    RING_WMARK          RW   [9:0] watermark, reset value 256
0x006    IRQ_STATUS          RO   [3:0] ring fill at or above RING_WMARK
0x008    SLOT_BUSY           RO   [NUM_SLOTS-1:0] busy slots
0x009    NOSLOT_COUNT        RO   picks that found no free slot, saturating
0x00A    SAMPLED_COUNT       RO   sampled requests, wrapping
0x010    FILT_CTRL           RW   [0] SAMPLE_EN, [1] MATCH_EN, [2] RANDOM_EN, [7:4] TYPE_EN
0x011    FILT_ADDR_MATCH_LO  RW   ADDR_MATCH[31:0]
0x012    FILT_ADDR_MATCH_HI  RW   [7:0] ADDR_MATCH[39:32]
0x013    FILT_ADDR_MASK_LO   RW   ADDR_MASK[31:0]
0x014    FILT_ADDR_MASK_HI   RW   [7:0] ADDR_MASK[39:32]
0x015    FILT_SRC            RW   [5:0] SRC_MATCH, [13:8] SRC_MASK
0x016    FILT_INTERVAL       RW   [15:0] INTV_BASE, [31:16] INTV_MASK
0x017    FILT_SEED           RW   LFSR_SEED
0x020+s  SLOT_LOSS[s]        RO   records lost by slot s (s from 0 to 15), saturating; 0 for s >= NUM_SLOTS
0x040+4r RING_FILL[r]        RO   [9:0] fill of ring r
0x041+4r RING_DATA_LO[r]     RO   oldest record [31:0], removes it
0x042+4r RING_DATA_HI[r]     RO   hold register [63:32]
0x080+2i CNT_SNAP_LO[i]      RO   snapshot of counter i = 8d + k, [31:0]
0x081+2i CNT_SNAP_HI[i]      RO   hold register [47:32]
0x0A0    CYCLE_SNAP_LO       RO   snapshot of the cycle counter, [31:0]
0x0A1    CYCLE_SNAP_HI       RO   hold register [47:32]
0x0A4+r  RING_WRITES_SNAP[r] RO   snapshot of ring r's write counter
0x100+2b HIST_RD_LO[b]       RO   read histogram bin b, [31:0]
0x101+2b HIST_RD_HI[b]       RO   hold register [63:32]
0x200+2b HIST_WR_LO[b]       RO   write histogram bin b, [31:0]
0x201+2b HIST_WR_HI[b]       RO   hold register [63:32]
======== =================== ==== =========================================================================

``RING_DATA_HI``, ``CNT_SNAP_HI``, ``CYCLE_SNAP_HI``, ``HIST_RD_HI`` and
``HIST_WR_HI`` all return the upper bits of the one hold register.

Commands take effect in one ``mc_clk`` cycle. ``SNAPSHOT`` and
``SNAPSHOT_CLEAR`` set together act as ``SNAPSHOT_CLEAR``. ``STAT_CLEAR`` clears
``NOSLOT_COUNT``, ``SAMPLED_COUNT`` and every ``SLOT_LOSS`` in one cycle
between the rise of ``cfg_req`` and ``cfg_ack``. A pick or a drop in that
window is counted before or after the clear, in each of the three counters
on its own.
``RING_DISCARD`` bit ``r`` drops every unread record of ring ``r``. Records
granted in the same cycle are dropped or kept, which is free. Several
command bits may be set in one write.

Resets
------

Each reset is asserted asynchronously at its pin and acts synchronously in
its domain.

- Counting the first rising edge after the pin falls as edge 1, the reset
  takes hold at edge 3, or at edge 4 where the pin falls within the setup or
  hold window of edge 1. Counting the first rising edge after the pin rises
  as edge 1, the domain leaves reset at edge 5, which is the first edge that
  takes inputs. Where the pin rises within the setup or hold window of
  edge 1, this may be edge 6.
- ``mc_rst_n`` must stay low for at least 16 ``mc_clk`` cycles and
  ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. Both clocks must run
  while a reset is asserted.
- The two resets may be asserted in any order and may overlap.

``mc_rst_n`` alone
~~~~~~~~~~~~~~~~~~

While the ``mc_clk`` domain is in reset, events are ignored,
``sch_sample_flag`` and ``irq_ring`` are low, and every slot, queue, ring,
counter and histogram is cleared, as are the filter settings and the
registers. The hold register reads 0 after the reset. A register transfer
meets such a reset as follows.

- A transfer that the ``mc_clk`` side acknowledged before the reset returns
  its data, and its effect stands until the reset clears it.
- A transfer that the ``mc_clk`` side was executing but had not acknowledged
  when the reset took hold is answered with ``cfg_err``.
- A transfer that reaches the ``mc_clk`` side during the reset, or after it
  before the ``mc_clk`` side has seen the request low once, is answered with
  ``cfg_err`` and has no effect, neither then nor after the release. The
  request here is ``cfg_req`` as the ``cfg_clk`` side passes it on, which
  stays low while that side is in reset. So a request raised while the
  ``cfg_clk`` domain is still in reset reaches the ``mc_clk`` side when the
  ``cfg_clk`` domain leaves reset. It is served where the ``mc_clk`` domain
  is out of reset by then, and answered with ``cfg_err`` where it is not.

So every transfer ends, with data or with ``cfg_err``.

``cfg_rst_n`` alone
~~~~~~~~~~~~~~~~~~~

While the ``cfg_clk`` domain is in reset, ``cfg_ack`` and ``cfg_err`` are low
and requests are not taken. A request that the ``mc_clk`` side is executing
completes there, with its effect, and its answer is dropped. A request that
``cfg_rst_n`` cuts before the ``mc_clk`` side has taken it either takes
effect or not, and no other register changes. After the
release the port takes no new request until the handshake of the dropped
transfer has returned to idle, which is within 16 ``cfg_clk`` cycles. The
``mc_clk`` domain is not otherwise affected.

Scan
----

``scan_mode`` holds both domains out of reset and ``scan_en`` selects the
shift path. Chains 0 to 7 are clocked by ``mc_clk`` and chain 8 by
``cfg_clk``. Chain lengths are given in the integration notes. Both scan
inputs must be 0 in functional operation.
