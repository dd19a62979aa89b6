export DESIGN_NAME = trc_top
export DESIGN_NICKNAME = trc
export PLATFORM = asap7

# SOURCES
TRC_RTL ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(TRC_RTL)
export SDC_FILE = constraints/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT stays allowed for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# PARASITICS
export LAYER_PARASITICS_FILE = flow/trc/parasitics.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz.
export ADDER_MAP_FILE =
# FSM recoding turned the slot's two-bit ring binding into four one-hot flops, whose names no longer match the
# RTL's registers.
export SYNTH_ARGS = -noabc -nofsm

# FLOORPLAN
export TRC_UTILIZATION = 46
# Core width and height in um, 46% of the frozen RTL at 1.8:1 (run R2). The die adds 1.08 um on each side.
export TRC_CORE_SIZE = 127.170 228.960
export TRC_ASPECT_RATIO = 1.8
export TRC_MACRO_HALO = 2.0
export TRC_PIN_STRIP = 5.0
export TRC_RING_GAP = 2.0
# Abutted banks left the upper bank's lowest pin within M4 spacing of the lower bank's obstruction, a router
# violation in every ring.
export TRC_BANK_GAP = 0.192
export TRC_COLUMN_CHANNEL = 12.0
export TRC_HIST_CHANNEL = 6.0
export TRC_BAND_LAYER = M7
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = flow/trc/outline.tcl
# Pins are placed by hand in the floorplan step. FOOTPRINT_TCL is the hook that also keeps the flow from placing
# them again before global placement.
export FOOTPRINT_TCL = flow/trc/pins.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/trc/macros.tcl
export POST_TAPCELL_TCL = flow/trc/strips.tcl
export MACRO_ROWS_HALO_X = $(TRC_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(TRC_MACRO_HALO)
export PDN_TCL = flow/trc/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
# Routability passes stop once the weighted congestion is below 1.10. On this design 16 more passes took it
# only from 1.10 to 1.05.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.10
export POST_GLOBAL_PLACE_TCL = flow/lib/scan_stitch.tcl
export TRC_SCAN_CHAINS = 9
export TRC_SCAN_CFG_CHAIN = 8
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
export PRE_CTS_TCL = flow/trc/clock.tcl
export POST_CTS_TCL = flow/trc/clock.tcl
export TRC_FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# A clock gate is cloned when its registers form two groups at least this far apart, in um.
export TRC_GATE_CLONE_DISTANCE = 60
# A leaf this many ps ahead of the latest leaf of its branch gets a balance buffer. It is about the buffer's own
# delay at SS, so that no leaf passes the latest: at 15 ps two rounds drifted the ungated branch 50 ps later.
export TRC_LEAF_EARLY = 25
# A leaf whose farthest register lies more than this many um from its buffer is split in two.
export TRC_LEAF_REACH = 50
# Timing repair waits for the clock tree hook, which reads the constraints again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = flow/trc/route.tcl
export MAX_ROUTING_LAYER = M7

# ECO
# Margins of the timing repair on the routed database, in ps, over the constraints' own uncertainty.
export TRC_ECO_SETUP_MARGIN = 3
# Sign-off's fast corner, timed in a session of its own, read a scan path 3.6 ps worse than this repair's session
# with both corners (R4: +2.9 ps here, -0.7 ps at sign-off), so hold keeps more.
export TRC_ECO_HOLD_MARGIN = 10
# Slew and capacitance margin of the repair on the routed database, in percent of the limit.
export TRC_ECO_SLEW_MARGIN = 15

# FINISHING
# The fakeregfile ships no layout.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = flow/lib/layer_rc.tcl
