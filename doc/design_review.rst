==============================
Eschwegeite-TRC design review
==============================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the statement of work and the plan. They worked
concrete cases through it and reported only faults that they could show. The
fourteen findings DR-1 to DR-14 came from that round. A second reading of the
fixed plan added six cases, R2-1 to R2-6. The design specification and the
interface specification carry every fix. The ring arbiter change made after
the RTL freeze, which takes the next pointer from the requests instead of the
grant, was read against the statement of work and both specifications in cases
RA-1 to RA-10, and so was the slot queue level change that followed it, which
keeps the number of queued records in a thermometer code instead of a binary
count, in cases RS-1 to RS-10.

Each row gives the failing case, its severity, the fix (or why there is none)
and the test or run that covers it. Tests are runs of the
testbench (``+test=NAME``). An entry marked *planned* does not exist yet, and
its description says what it must show.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A slot on a full ring completes its request, is freed with records
       still queued and is allocated at once to a request on another ring.
       That ring receives the old request's STEP and FINAL, and the new
       ACCEPT is dropped with a loss flag that is not its own.
     - serious
     - A slot is free only when its request has ended and its queue is empty,
       and it keeps its ring until then. A flush empties the queues and counts
       the records as lost.
     - ``test=slots``: a full ring, a completion and a pick in the next
       cycle. Every request's records arrive on one ring.
   * - DR-2
     - With 511 records in a ring and two slots waiting, the arbiter grants
       one into staging and, still seeing 511, grants the second, which
       overwrites the oldest unread entry without a loss.
     - serious
     - The write pointer advances at the grant, so the full test counts the
       staged record. The staging register carries its ring address.
     - ``test=rings``: fill 511 with two slots waiting. No entry is
       overwritten and the ring holds exactly 512.
   * - DR-3
     - The ``mc_clk`` side acknowledges a read, then ``mc_rst_n`` clears the
       read data hold before the ``cfg_clk`` side has taken the data. The read
       ends with 0 and no error.
     - serious
     - ``mc_rst_n`` alone clears neither the acknowledge nor the read data
       hold, so an acknowledged transfer returns its data. A transfer that
       arrives during the reset gets ``cfg_err`` (completed by R2-2).
     - ``test=reset_mc``: ``mc_rst_n`` asserted in each ``mc_clk`` cycle of
       a read and of a write.
   * - DR-4
     - From a random start state a clock gate is closed, so the synchronous
       reset never reaches its flops. A stale sampling enable or ring pointer
       survives the reset, and the first accept can be flagged or
       ``irq_ring`` raised.
     - serious
     - Every ``trc_icg`` ORs its domain's reset into its enable.
     - Every run releases both resets at their minimum length and presents
       accepts from the first cycle after the release, and none may be
       flagged. ``make reset-xcheck``: no control output unknown after each
       reset from an all-unknown start. Sign-off ``gatesim``: the bench on
       the synthesized and the final netlist from three random starts and
       from all ones (runs R1 and R2). ``make bench-starts``: the power-up
       test on the RTL from 32 random starts, with the design's assertions on
       from the release.
   * - DR-5
     - A walker that clears the histogram bins after reset is still running
       when software reads a bin, which returns a count from before the
       reset. A completion that reads a bin just before the walker zeroes it
       writes back the old count plus one.
     - serious
     - Each histogram has a 128-bit valid vector, zeroed in one cycle together
       with the counts in flight. An invalid bin reads as 0.
     - ``test=hist``: every bin read in the first cycles after a reset, and
       completions to one bin in each cycle around a clear.
   * - DR-6
     - With a separately built clock trunk the tree builder leaves gated
       branches unbalanced. The sign-off manual's ASAP7 notes give 84 ps of
       skew with 72 gates against 25 ps with the builder alone, so 60 to
       85 ps is expected against the 30 ps target.
     - serious
     - No separate trunk. The builder balances the whole tree, with clock
       wires estimated on M5, BUFx12-class buffers, gates at the centres of
       their groups and the SRAM clock pins hung on the tree after the build.
     - ``make clock-skew`` on the routed design at SS, TT and FF, per gated
       branch (runs R1 and R2). The skew target is missed and stands in
       ``signoff/pending`` with its figure.
   * - DR-7
     - Four banks stacked with a histogram macro and their halos need
       217.6 um. That leaves 1.3 um in a core 218.9 um tall at 50,000 cells,
       and does not fit the 211 um core at 8 slots.
     - serious
     - The two banks of a ring stand close together (0.192 um, so that the
       router can reach the upper bank's lowest pin), a column is 170.4 um
       tall, and the histograms move below the north edge, west of the
       columns. The core must be at least 180 um tall.
     - ``make check-floorplan`` on the placed design at 12 slots (run P2):
       bank and ring spacing, orientation R0, halos and pin strips kept.
   * - DR-8
     - The request's fields alone (40 + 8 + 2 + 6 + 5 = 61 bits) with the
       kind, slot number and loss flag exceed 64 bits before any timestamp.
     - moderate
     - Two ACCEPT records, written through the queue's two write ports at
       allocation. Cause tracking starts in the next cycle.
     - ``test=rings``: one request with address, tag, type, source, entry
       and accept time at all ones and one with alternating bits. Both
       ACCEPT records of each are read from its ring and decoded field by
       field. ``test=workload`` and ``test=random``: every record read back
       is compared with the reference model's, over random addresses, tags,
       sources and entries.
   * - DR-9
     - A completion reads bin 7 at the edge at which the previous update of
       bin 7 is written, gets the old count, and the earlier update is lost.
       The kit's single-port model of the register file cannot show it.
     - moderate
     - H1 forwards from H2 and from an H3 register that holds the write of
       the read's own edge, the younger first. Our macro model has the
       Liberty's pins and returns old data at the write's edge.
     - ``test=hist``: completions to one bin at gaps of 1 to 4 cycles, and
       24 back to back.
   * - DR-10
     - Software reads the low word of a bin holding 0xFFFF_FFFF, an update
       carries it to 0x1_0000_0000, and the high word then reads 1, so the
       value seen is 0x1_FFFF_FFFF.
     - moderate
     - The low-word access captures all 64 bits into a hold register and the
       high word returns the held half, for bins, ring records and counter
       snapshots.
     - ``test=hist``: a low-word read, an update, then the high-word read.
       ``test=regs``: the shared hold register across kinds of wide value.
   * - DR-11
     - A 40-bit match value changed one 32-bit word at a time leaves the
       filter comparing with a mixed value for many cycles, in which matching
       requests can take every slot.
     - moderate
     - Shadow registers, moved into the filter in one cycle by a write of the
       filter control register.
     - ``test=filter``: filter changes under traffic. Every accept is judged
       by the old or the new setting, never a mixture.
   * - DR-12
     - A third of the 121.8 um core is 40.6 um, less than the 45.4 um of the
       columns and their channel. With no M7 in the band its 27 mA per rail
       arrives over stock M6 straps and drops about 17 mV of the 21 mV limit.
     - moderate
     - The band is exactly a third of the core width, from the east core
       edge. The M6 straps are at four times the stock density, after the
       first routed layout dropped 4.7% at twice the stock density.
     - Sign-off ``ir`` with the M9 pins as the only sources (runs R1 and R2),
       and the band width and M6 density in ``make check-floorplan``.
   * - DR-13
     - At SS clock-to-QN is 76 ps and gates take 33 to 52 ps, so the 795 ps
       left holds about 20 gates, not the 25 assumed. The grant-and-pop loop
       crosses the slot array twice, and ECO 1 adds a mux level to it.
     - moderate
     - Budget 20 gates plus about 0.6 ps per um of buffered wire, and keep
       80 ps in reserve on the grant-and-pop loop.
     - Run P2 (``make placed-figures``): worst setup slack +43 ps at SS with
       scan flops, clock gates, OCV and uncertainty, and 138 ps on the loop's
       registers.
   * - DR-14
     - Chains 0 to 7 hold about 975 flops each and chain 8 about 200, so a
       5% balance rule over all nine chains fails by construction.
     - moderate
     - Chains 0 to 7 are balanced within 5%. The length of chain 8 is stated
       in the integration notes.
     - ``make scan-shift`` on the placed netlist: chains 0 to 7 hold 1,177 or
       1,178 flops, chain 8 holds 80, and a pattern passes every chain.
   * - R2-1
     - A request completes while its slot's queue is full, and its FINAL is
       dropped. The slot never ends, and when the scheduler reuses the tag
       the slot follows the new request and writes a latency that spans
       both. Twelve such drops stop sampling.
     - serious
     - At completion the slot stops tag and cause matching, freezes the
       latency and updates the histogram once. FINAL waits in the slot until
       the queue has room and is never dropped there. The slot then frees by
       the usual rule.
     - ``test=slots``: a completion with a full slot queue on a full ring,
       then the tag reused by an unsampled request. FINAL arrives once, the
       histogram counts once, and the slot frees.
   * - R2-2
     - A read taken but not yet acknowledged when ``mc_rst_n`` asserts, or a
       request first seen high in the cycle after the reset ends, is neither
       acknowledged nor refused. The request stays high and the port hangs
       until ``cfg_rst_n``.
     - serious
     - During the reset, and after it until the request has been seen low,
       an unacknowledged request is answered with ``cfg_err`` and has no
       effect. A transfer being executed when the reset takes hold also gets
       ``cfg_err``, since the reset undoes what it did.
     - ``test=reset_mc``: ``mc_rst_n`` asserted in each ``mc_clk`` cycle of a
       read and of a write, and reads raised around the release. Every
       transfer ends.
   * - R2-3
     - A slot follows its entry's cause from the cycle after allocation,
       while the entry holds the request only from enqueue, and the scheduler
       refills the entry after the column command. In both windows the slot
       records causes of no concern to its request.
     - moderate
     - The scheduler reports code 0 for a reserved entry until enqueue, which
       is an integration requirement. Cause tracking stops at the request's
       column command (``RD``, ``WR``, ``RDA`` or ``WRA``), and the run then in
       progress goes into FINAL.
     - ``test=cause``: the entry is refilled after the column command and its
       cause keeps changing. No CAUSE record follows the column command, and
       FINAL carries the last run.
   * - R2-4
     - ``cfg_rst_n`` asserted just after a write is launched clears its
       address and data while the request is still crossing. The ``mc_clk``
       side, which was not reset, can then write a wrong value or a wrong
       register.
     - serious
     - ``cfg_rst_n`` clears only the request and control state, not the held
       address, write data and write flag. The port takes no new request
       until the old handshake is idle again.
     - ``test=reset_cfg``: ``cfg_rst_n`` asserted in each ``cfg_clk`` cycle
       of a write. The addressed register takes the written value or keeps
       its old one, and no other register changes.
   * - R2-5
     - The reset synchronizer's asynchronous assertion drove D inputs and
       clock-gate enables directly. A reset falling just before an edge
       reaches some flops at that edge and not others, and a gate latch can
       close on a changing enable. The unreset acknowledge can then answer a
       read with zero data and no error. Static timing does not see the path
       and RTL simulation shows a clean reset.
     - serious
     - Two plain flops follow each synchronizer, and only their output drives
       synchronous resets and gate enables. The reset takes hold at the third
       rising edge after the pin falls and ends at the fifth after it rises.
       The minimum lengths are unchanged.
     - ``test=reset_mc``: a reset asserted in each cycle of a register read,
       and accepts from the first cycle after the release. Sign-off
       ``slack``: setup, hold, recovery and removal of every path, the reset
       paths from the plain flops among them, in both modes at SS, TT and FF
       (runs R1 and R2).
   * - R2-6
     - The case held that ``irq_ring`` cannot meet its 550 ps output delay
       once 300 ps of clock insertion is added, and that the 0 ps minimum
       input delay needs long hold-buffer chains on about 290 inputs.
     - none, the case does not hold
     - Every port budget counts from the mean clock arrival at the registers
       (``at_mean_arrival`` in the SDC), so the insertion delay cancels out of
       port paths. Hold on the inputs is repaired by the flow.
     - Sign-off ``slack`` and ``clocks`` on the routed design: port paths at
       every corner against the mean arrival, input hold at FF, and the port
       registers within the allowed distance of the mean (runs R1 and R2).
   * - RA-1
     - The pointer is now loaded from prefix ORs of the requests and no
       longer follows the grant. ECO 1 puts FINAL records first on a ring
       over three-quarters full. Take ring 0 at fill 400 with the last grant
       to slot 1, slots 2 and 3 waiting with STEP heads and slot 5 with its
       FINAL. ECO 1 grants slot 5, but if it narrows only the grant, the
       pointer loads slots 3 to 11 as though slot 2 had won. The next grant
       goes to slot 3, where the round robin after slot 5 gives slot 2.
     - moderate
     - None in the base, where the grant and the pointer see one request
       vector. ECO 1 must narrow the requests in front of the prefix ORs, so
       that the grant and the pointer still see the same vector. The ECO's
       equivalence proof compares the netlist with the patched RTL and cannot
       find a wrong patch.
     - *planned* in the ECO 1 testbench: this case, read back as slots 5, 2
       and 3. The scoreboard's order check judges a grant only where another
       slot has waited at least 32 cycles, so it will not see this case.
   * - RA-2
     - Several slots wait with the pointer in the middle. After a grant to
       slot 4 the pointer holds slots 5 to 11, and slots 2, 7 and 9 wait. The
       prefix OR of the requests above the pointer is set for slots 8 to 11,
       so slot 7 is granted and the pointer loads slots 8 to 11, as the old
       pointer taken from the grant did. Where slot g is the first waiting
       slot above the pointer, or the lowest waiting slot where none is
       above, the prefix OR is set exactly for the slots above g. The new
       module therefore grants and loads as the old one for every request
       vector and every pointer value.
     - none
     - None needed.
     - ``test=rings``: three slots wait on each full ring and every read lets
       one grant through. The order read back is compared with the
       round-robin order, with the last grant at each slot of the ring. The
       scoreboard's order check in every run.
   * - RA-3
     - The pointer wraps. After a grant to slot 8 neither slot 0 nor slot 4
       is above the pointer (slots 9 to 11), so the grant and the pointer come
       from the prefix OR of all requests. Slot 0 is granted and the pointer
       holds slots 1 to 11. A grant to slot 11 leaves the prefix OR empty, so
       the next search starts at slot 0.
     - none
     - None needed.
     - ``test=rings``: ring 0 (slots 0, 4 and 8) wraps after slot 8, and
       ring 3 (slots 3, 7 and 11) after slot 11.
   * - RA-4
     - One slot waits. Slot 6 alone is granted whether it is above the
       pointer or not, and the pointer then holds slots 7 to 11. In the next
       cycle slot 6 still waits alone with the second record of its ACCEPT
       pair. It is below the pointer and wins as the lowest waiting slot, so
       a lone slot is granted in every cycle.
     - none
     - None needed.
     - The ACCEPT pair of every sampled request in every run. ``test=slots``
       and ``test=rings`` fill ring 0 from a lone slot to 511 and 512
       records.
   * - RA-5
     - No slot waits. The grant and the push are 0 and the pointer is kept.
       Once the staging register is empty the arbiter's clock gate closes.
       The pointer is loaded only with a push, which needs a request, and
       every request opens the gate, so no load is lost. Take ring 0 idle
       after a grant to slot 4 until its gate closes, then CAUSE records of
       slots 0 and 8 in one cycle. Slot 8 is granted first.
     - none
     - None needed.
     - *planned* in ``test=rings``: this case, with the record of slot 8 read
       before that of slot 0. The order check judges a grant only where
       another slot has waited at least 32 cycles, so no run judges a contest
       that starts on an idle ring.
   * - RA-6
     - The ring is full. At fill 512 nothing is granted or pushed, and the
       pointer is held although the prefix ORs still name a winner. A read
       brings the fill to 511 for one cycle, one grant follows from the held
       pointer, and the fill is 512 again. A pointer loaded without a push
       would skip the slot that was due after the read.
     - none
     - None needed.
     - ``test=rings``: the round-robin order of RA-2, in which every grant
       follows a read of a full ring, and the DR-2 case at fill 511.
   * - RA-7
     - Reset. The reset opens the arbiter's clock gate and clears the
       pointer, so the search starts at slot 0. In the cycle in which the
       reset takes hold a slot can still be granted, but the slot, the
       staging register and the ring are reset at the same edge. After a
       reset every queue is empty and the fill is 0. Slots are loaded at most
       one per cycle and request two cycles after the load, so the first grant
       has a single requester and the reset value of the pointer is not seen
       at the ports.
     - none
     - None needed.
     - ``test=reset_mc``: a reset in mid-traffic, then traffic again.
       ``make reset-xcheck``: no control output unknown after each reset
       from an all-unknown start.
   * - RA-8
     - Flush. The flush does not touch the arbiter. A slot that it frees
       still requests in the flush cycle, since its request is a register,
       and can be granted there. The record reaches the ring and is taken off
       the slot's lost count, and the pointer moves past the slot as for any
       grant.
     - none
     - None needed.
     - ``test=slots``: a flush while ring 0 is full, and a flush swept across
       the grant of a lone FINAL on ring 0 (RS-6), where one grant meets the
       flush. That FINAL is read once and not counted as lost. *planned* in
       ``test=slots``: a flush while three slots of a ring that is not full
       hold queued records. The record granted in the flush cycle is read
       once, and ``SLOT_LOSS`` counts exactly the records removed.
   * - RA-9
     - Slots bound to other rings. A slot requests only on its bound ring,
       so arbiter 1, with slots 1, 5 and 9, never sees slots 6 to 8. After a
       grant to slot 5 the pointer holds slots 6 to 11 and slot 9 is next. A
       slot freed and bound again to another ring leaves the old ring's
       pointer at its number, as the interface specification's rule (the
       first waiting slot above the one granted last) requires.
     - none
     - None needed.
     - ``test=rings``: the slots of each ring are interleaved with those of
       the other three. In every run, the slot's assertion that only its
       bound ring grants it.
   * - RA-10
     - Scan. In shift mode ``scan_en`` opens the gate and the pointer flops
       can take any value, for example slots 4 and 6 only. With slots 6 and 9
       waiting, slot 6 is granted and the pointer loads slots 7 to 11. With
       slots 2 and 9 waiting, none is above, slot 2 is granted and the
       pointer loads slots 3 to 11. Both match the old module, since the
       argument of RA-2 holds for any pointer value. Functional operation
       starts from a reset in any case.
     - none
     - None needed.
     - ``make scan-shift`` passes a pattern through every chain, the pointer
       flops included. No run starts from a shifted state, and none is
       needed.
   * - RS-1
     - One record per cycle. The level now has bit k set when more than k
       records are queued, so two records read 0011. A CAUSE without a grant
       gives 0111, and with a grant the level after the write (0111) is
       shifted down to 0011, as the old count went from 2 to 3 and back to 2.
       At 0111 a CAUSE and a grant leave 0111. At 1111 the room for one
       record is bit 3, so the CAUSE is dropped even when the head is granted
       in that cycle, and the level falls to 0111. This is the old rule and
       the specification's, since room is judged before the pop. Every level
       from 0 to 4, with or without a write and a grant, gives the old count.
     - none
     - None needed.
     - ``test=cause``: five slots change their cause in every cycle and two
       of them share ring 0. Each of those is granted about every other
       cycle, so its level climbs to 4 and then moves between 3 and 4 with a
       record dropped at each grant. Their records and ``SLOT_LOSS`` are
       compared with the model. In every run, the slot's assertions that the
       level is a thermometer code and that the head is valid exactly when
       bit 0 is set.
   * - RS-2
     - Two records in one cycle (a CAUSE and a STEP). Port 1 writes only
       together with port 0, because the STEP also asks for port 0 and, in a
       thermometer code, room for two records (bit 2 clear) implies room for
       one (bit 3 clear). The shift by two places therefore never skips a
       record. From 0 records the level becomes 0011, from 1 with a grant
       0111 shifted to 0011, and from 2 it becomes 1111. At 0111 bit 2 is
       set, so the CAUSE is written, the STEP is dropped and counted, and the
       level becomes 1111.
     - none
     - None needed.
     - ``test=cause``: a STEP and a CAUSE in one cycle early in a request.
       No run plans two records at 2 or 3 queued. The workload and random
       runs can meet it by chance, but the scoreboard accepts any lost STEP
       or CAUSE that is flagged and counted, so a second record dropped at 2
       would pass. *planned* in ``test=rings``: slots with 2 and with 3
       records queued on a full ring each get a STEP and a cause change in
       one cycle. After the ring is read the first shows both records, and
       the second shows the CAUSE, with the STEP counted in ``SLOT_LOSS`` and
       the loss flag on its next record.
   * - RS-3
     - A FINAL waits behind a full queue (1111). Room for one record is bit
       3, so FINAL stays in the slot and is neither written nor dropped. A
       grant shifts the level to 0111. In the next cycle bit 3 is clear,
       FINAL is written and the level is 1111 again, or 0111 if the head is
       granted in that cycle as well. Cycle for cycle this is what the binary
       count did.
     - none
     - None needed.
     - ``test=rings``: the slots of each full ring hold a full queue and
       their FINAL, and every read lets one grant through. The order after
       the fill is compared with the round-robin order of five records per
       slot, which holds only if the queue takes exactly four. ``test=slots``:
       a completion with a full queue on a full ring (R2-1), whose FINAL
       arrives once.
   * - RS-4
     - Allocation. In the cycle after the load both ACCEPT records go into
       entries 0 and 1, the level is set to 0011 and the head is valid. The
       slot writes nothing in that cycle, since tracking starts one cycle
       later, and it is not granted, since its ring request is raised at the
       edge that ends the cycle. A STEP in the next cycle together with the
       grant of ACCEPT_A leaves the level at 0011.
     - none
     - None needed.
     - The ACCEPT pair of every sampled request in every run. ``test=rings``:
       both ACCEPT records decoded field by field (DR-8).
   * - RS-5
     - Flush with records queued. The records removed are those of the level
       after the writes, now counted as the sum of its four bits, plus a
       FINAL that waits or is made in the flush cycle. A slot on a full ring
       at 1111 with no FINAL loses 4. At 0111 with a STEP in the flush cycle
       the level after the write is 1111 and 4 are lost. At 1111 with a FINAL
       waiting, FINAL cannot be written and 5 are lost, which the three-bit
       sum and the four-bit low adder of the loss counter hold. The old count
       gave the same figures.
     - none
     - None needed.
     - ``test=slots``: the flush while ring 0 is full, when slots 0, 4 and 8
       hold full queues, with ``SLOT_LOSS`` summed over the slots and
       compared with the model. *planned* in ``test=slots``: a flush with a
       FINAL waiting behind a full queue, which adds 5 to that slot's
       ``SLOT_LOSS``, and a flush of a slot holding 1 to 3 records.
   * - RS-6
     - Flush with a grant in the same cycle. The flush clears the level, and
       the granted head still reaches its ring. At 0111 with a grant, 3
       records are counted as flushed and the popped one is taken off again,
       so 2 are lost. At 0001 with a grant nothing is lost. The slot's next
       record carries the loss flag where the flush ended a request still
       tracked, but not where the granted record was the request's FINAL.
       The figures do not depend on how the level is coded.
     - none
     - None needed.
     - ``test=slots``: a flush swept from late to early across the grant of a
       lone FINAL, until the flush removes it. The point before flushes in
       the grant cycle, where the FINAL is read, nothing is lost and the next
       ACCEPT_A has no loss flag. *planned* in ``test=slots`` (RA-8): a flush
       while slots of a ring that is not full hold queued records. The record
       granted in the flush cycle is read once, and ``SLOT_LOSS`` counts
       exactly the records removed.
   * - RS-7
     - Reset. The reset clears the level to 0000 together with the head flag
       and the ring request, through the slot's clock gate, which the reset
       holds open. A slot reset with records queued is free after the reset
       and its loss count is 0. The reset value is a thermometer code, so the
       slot's assertions hold from the first cycle after the reset.
     - none
     - None needed.
     - ``test=reset_mc``: a reset in mid-traffic, then ``SLOT_BUSY`` and
       every ``SLOT_LOSS`` read as 0, and traffic again. Every run starts from
       a reset. ``make reset-xcheck``: no control output unknown after each
       reset from an all-unknown start.
   * - RS-8
     - Scan. In shift mode ``scan_en`` opens the slot gate and the four level
       flops can take any value, among them 11 that are not thermometer codes
       (0101 has room for one record but not for two). Such a value lasts
       only until the functional reset, as the values 5 to 7 of the old
       three-bit count did. The assertion on the code rejects all 11, where
       the old one rejected three.
     - none
     - None needed.
     - ``make scan-shift`` passes a pattern through every chain, the level
       flops included. No run starts from a shifted state, and none is
       needed.
   * - RS-9
     - Scan chain lengths. The level takes four flops where the count took
       three, so the 12 slots add 12 ``mc_clk`` scan flops. The integration
       notes give chains 0, 2, 4 and 6 as 1,174 flops and chains 1, 3, 5 and
       7 as 1,175 flops with an inverted output, 9,396 in all (run R2). The
       stitch shares the flops equally, so with no other change every chain
       will hold 1,176 flops and no scan output will be inverted. A tester
       that follows the notes would expect inverted data on four chains.
     - minor
     - The chain table of the integration notes is taken again from the next
       stitched run.
     - ``make scan-shift`` on the next placed netlist traces the length and
       inversion of every chain and passes a pattern through it. Nothing
       compares the integration notes with the netlist, so the table is
       checked by reading.
   * - RS-10
     - Clock gating. The level changes only with a write (request active or
       FINAL waiting), a grant (head valid), a load, a flush of a busy slot
       or a reset, and each of these holds the slot gate open. When the gate
       closes the head flag is clear, and since it equals bit 0 of a
       thermometer code the level is 0000. A flush of an idle slot finds the
       level already at 0000.
     - none
     - None needed.
     - Every run frees slots and loads them again, and ``test=slots`` loads
       freed slots in the cycles after a flush. In every run, the slot's
       assertion that the head is valid exactly when bit 0 is set.
