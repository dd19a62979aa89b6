P4: placement from a clean checkout
===================================

The CI script rebuilt the design from a clean checkout of commit 7cef093,
with an empty home folder, in 14 minutes on 8 threads for the flow. The
function checks, the early sign-off run and the floorplan check passed, and
``make placed-figures`` read::

    FIGURE placed_cells 51158
    FIGURE placed_flops 9512
    FIGURE slvt_pct 5.0
    FIGURE cell_area_um2 7490
    FIGURE core_um 127.224 x 228.960
    FIGURE utilization_pct 47.4
    FIGURE setup_wns_ps 29.1
    FIGURE setup_tns_ps 0.0
    FIGURE loop_slack_ps 135.5

The worst functional endpoints are still the cause accumulators::

    u_cause_count.counter[431]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.78  917.69   29.10 (MET)
    u_cause_count.counter[419]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  941.30  898.27   43.03 (MET)

Against P2 the placed count differs by 116 cells and the worst slack by
14 ps, from the flow changes between the two. Both are within the trial
target of -50 ps. The floorplan check read a core of 127.22 x 228.96 um
(1.800), 46.9% utilization before repair, the M7 band from x 85.896 um to
the core's east edge (one third of the core width), M6 supply at twice the
stock density inside it, and chains 0 to 7 of 1,177 or 1,178 flops with
chain 8 of 80.

Not checked: clock tree, hold, routing, the fast corner. SRAM paths rest on
the typical-only views and are estimates.
