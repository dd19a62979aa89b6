Runs
====

Every run that decided something, in order. Placed figures come from
``make placed-figures`` (``scripts/placed_figures.tcl``): functional mode
with the sign-off constraints, the slow corner, ideal clocks and parasitics
estimated from placement. Timing that goes through the SRAM macros rests on
their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - NUM_SLOTS
     - stage reached
     - synthesized cells
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - 12
     - detailed placement
     - 57,286
     - not counted
     - -362 (flow constraints, scan pins free)
     - not read
     - not run
     - not run
     - not run
     - not counted
     - P1: first placement of the full RTL
   * - P2
     - 12
     - detailed placement
     - 52,720
     - 51,274
     - +43.1
     - 0
     - not run
     - not run
     - not run
     - 7,506
     - P2 and P3: slot count from placed cell counts
   * - P3
     - 11
     - detailed placement
     - 49,925
     - 48,562
     - +49.3
     - 0
     - not run
     - not run
     - not run
     - 7,137
     - P2 and P3: slot count from placed cell counts

   * - P4
     - 12
     - detailed placement
     - 52,720
     - 51,158
     - +29.1
     - 0
     - not run
     - not run
     - not run
     - 7,490
     - P4: placement from a clean checkout

P2 and P3 were placed by the flow as it stood just before commit 7cef093.
P4 is the same flow as committed there, rebuilt from a clean checkout by the
CI script. Hold, overflow and DRC wait for the clock tree and routing, which
no run has reached yet.
