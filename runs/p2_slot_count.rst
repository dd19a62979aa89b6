P2 and P3: slot count from placed cell counts
=============================================

The plan sets ``NUM_SLOTS`` after the first full pass, to the value whose
placed cell count (after repair, without taps and filler) comes nearest
50,000. We placed the design at 12 and at 11 slots with the same flow and
read both databases with ``make placed-figures``.

.. list-table::
   :header-rows: 1

   * - figure
     - P2, 12 slots
     - P3, 11 slots
   * - synthesized cells
     - 52,720
     - 49,925
   * - placed cells
     - 51,274
     - 48,562
   * - distance from 50,000
     - +1,274
     - -1,438
   * - flops
     - 9,512
     - 9,119
   * - SLVT share
     - 5.0%
     - 5.8%
   * - cell area (um2)
     - 7,506
     - 7,137
   * - core (um)
     - 127.224 x 228.960
     - 125.550 x 225.990
   * - utilization
     - 47.5%
     - 47.4%
   * - worst setup slack (ps)
     - +43.1
     - +49.3
   * - grant-and-pop loop slack (ps)
     - +138.6
     - +121.1

One slot costs about 2,800 synthesized and 2,700 placed cells. Twelve slots
come nearest 50,000, so ``NUM_SLOTS`` stays at 12. The testbench passes at
8, 11, 12 and 16 slots.

Timing
------

Functional setup at SS is met at placement with 43 ps to spare, with 5%
OCV, the 30 ps uncertainty and ideal clocks. The worst endpoints are the
48-bit cause accumulators::

    u_cause_count.counter[431]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.57  903.50   43.06 (MET)
    u_cause_count.counter[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   941.35  897.47   43.88 (MET)

The registers of the grant-and-pop loop (the slots' read pointers and
counts, the arbiters' round-robin state) have at least 138 ps, more than the
80 ps reserve that the plan keeps for the first ECO. Their worst path is the
reset fan-out, not the loop itself.

Hold with ideal clocks reads -71 ps at SS before any hold repair, which
waits for the clock tree.

Not checked in these runs: clock tree, hold repair, routing, the fast
corner. The SRAM paths rest on the typical-only views and are estimates.
