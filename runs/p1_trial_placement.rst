P1: first placement of the full RTL
===================================

The first synthesis of the full RTL at ``NUM_SLOTS`` 12 gave 57,286 cells.
Placement and repair ended with a worst slack of -362 ps in the flow's own
report::

    resizer report_wns
    wns max -361.97

    Startpoint: scan_mode (input port clocked by mc_clk)
    Endpoint: u_cause_count.counter[284]$_DFF_P_
    ...
    -361.97   slack (VIOLATED)

Diagnosis
---------

The flow times the functional clocks with ``scan_en`` and ``scan_mode``
left free, so that shift paths also get hold repair. ``scan_mode`` holds the
synchronized resets inactive, so in the flow it reaches the synchronous
reset of every register through the reset synchronizer's output. The path
starts at the port with the 500 ps budget of an ordinary input and then runs
through the reset fan-out and the carry chain of a 48-bit cause accumulator.
In functional mode ``scan_mode`` is held at 0 by case analysis, so the path
does not exist there, and sign-off times functional mode that way.

What followed
-------------

We added ``scripts/placed_figures.tcl``, which reads the placed database with
the sign-off constraints of functional mode, so that the placed timing that
we judge is the functional one. The flow's own report still shows the
``scan_mode`` paths. Repair in the flow also works on them, which costs cells
and is left open for the clock-tree stage.

Not checked in this run: cell count after placement, hold, routing.
