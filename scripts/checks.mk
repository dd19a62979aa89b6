FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
CHECKS_THREADS ?= 4
CHECKS_DIR = build/checks
CHECKS_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FLOW_RESULTS = build/flow/results/asap7/trc/base
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

export PYTHON_EXE CHECKS_THREADS

.PHONY: reset-xcheck test-reset-xcheck scan-shift test-scan-shift clock-skew test-clock-skew loop-slack test-loop-slack hold-classes \
	layout-figures test-layout-figures

# RESET X CHECK
XCHECK_DIR = $(CHECKS_DIR)/reset_xcheck
XCHECK_BAD = $(XCHECK_DIR)/no_irq_reset

reset-xcheck:
	scripts/reset_xcheck.sh $(XCHECK_DIR) $(CHECKS_RTL)

# The check must fail on a copy of the RTL in which irq_ring has lost its reset.
test-reset-xcheck:
	@mkdir -p $(XCHECK_BAD)
	sed '/^ *irq_ring <= 1.b0;$$/d' rtl/trc_regs.sv > $(XCHECK_BAD)/trc_regs.sv
	@if cmp -s rtl/trc_regs.sv $(XCHECK_BAD)/trc_regs.sv; then echo "The reset of irq_ring was not found"; exit 1; fi
	@if scripts/reset_xcheck.sh $(XCHECK_BAD) $(patsubst rtl/trc_regs.sv,$(XCHECK_BAD)/trc_regs.sv,$(CHECKS_RTL)) \
		> $(XCHECK_BAD).log; then echo "The check passed an RTL without the reset of irq_ring"; exit 1; fi
	grep -E '^RESET XCHECK FAIL \(together\): [0-9]+ unknown samples, first irq_ring = x' $(XCHECK_BAD).log
	@echo "RESET XCHECK TEST PASS: the check fails without the reset of irq_ring"

# SCAN SHIFT
# NETLIST may be any flat netlist of the design. By default it is written from the placed database.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_RESULTS = $(FLOW_RESULTS)
NETLIST ?= $(SCAN_DIR)/3_place.v
SCAN_RUN = $(SCAN_DIR)/$(basename $(notdir $(NETLIST)))
SCAN_CASES = $(SCAN_DIR)/cases
SCAN_CLOCKS = mc_clk,mc_clk,mc_clk,mc_clk,mc_clk,mc_clk,mc_clk,mc_clk,cfg_clk
SCAN_CELLS = $(SCAN_DIR)/asap7_cells.v
SCAN_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach family,AO INVBUF OA SEQ SIMPLE,\
	$(foreach vt,LVT RVT SLVT,$(wildcard $(SCAN_NLDM)/asap7sc7p5t_$(family)_$(vt)_TT_*)))
SCAN_SHIFT = scripts/scan_shift.sh

# Cells without a function in the Liberty, the clock gates among them, get their models from the trace.
$(SCAN_CELLS):
	@mkdir -p $(@D)
	@if [ -z "$(SCAN_LIBERTY)" ]; then echo "SCAN SHIFT FAIL: no Liberty in $(SCAN_NLDM)"; exit 1; fi
	@echo "Cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# The flow rewrites its databases, so the netlist is written from a copy.
$(SCAN_DIR)/%.v: $(SCAN_RESULTS)/%.odb
	@mkdir -p $(@D)
	cp $< $(SCAN_DIR)/$*.odb
	CHECKS_ODB=$(SCAN_DIR)/$*.odb CHECKS_NETLIST=$@ \
		openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/write_netlist.tcl > $(SCAN_DIR)/$*.log

scan-shift: $(NETLIST) $(SCAN_CELLS)
	$(SCAN_SHIFT) $(NETLIST) $(SCAN_RUN) $(SCAN_CELLS) $(SCAN_CLOCKS)

# The check must fail where chain 3 is expected one flop longer than it is, and on a netlist in which the
# scan input of a flop halfway along chain 3 is tied low.
test-scan-shift: scan-shift
	@mkdir -p $(SCAN_CASES)
	awk '$$1 == 3 {$$2 = $$2 + 1} {print}' $(SCAN_RUN)/chains.txt > $(SCAN_CASES)/long_chain.txt
	@if $(SCAN_SHIFT) $(NETLIST) $(SCAN_RUN) $(SCAN_CELLS) $(SCAN_CLOCKS) $(SCAN_CASES)/long_chain.txt \
		> $(SCAN_CASES)/long_chain.log; then echo "The check passed a wrong chain length"; exit 1; fi
	grep -E '^chain 3: expected [0-9]+ flops.*, pattern seen after [0-9]+ cycles' $(SCAN_CASES)/long_chain.log
	net=$$(awk '$$1 == 3 && $$2 >= 500 && $$4 ~ /^[A-Za-z_][A-Za-z0-9_]*$$/ {print $$4; exit}' $(SCAN_RUN)/flops.txt); \
		sed "s/\.SI($$net)/.SI(1'b0)/" $(NETLIST) > $(SCAN_CASES)/cut_chain.v; \
		[ "$$(diff $(NETLIST) $(SCAN_CASES)/cut_chain.v | grep -c '^>')" -eq 1 ] || { echo "No scan input was cut"; exit 1; }
	@if $(SCAN_SHIFT) $(SCAN_CASES)/cut_chain.v $(SCAN_CASES)/cut_chain $(SCAN_CELLS) $(SCAN_CLOCKS) $(SCAN_RUN)/chains.txt \
		> $(SCAN_CASES)/cut_chain.log; then echo "The check passed a cut chain"; exit 1; fi
	grep -E '^SCAN TRACE FAIL chain 3: broken after' $(SCAN_CASES)/cut_chain.log
	grep -E '^chain 3: expected [0-9]+ flops.*, pattern never seen' $(SCAN_CASES)/cut_chain.log
	@echo "SCAN SHIFT TEST PASS: the check fails on a wrong length and on a cut chain"

# LAYOUT DATABASES
# These targets only read the flow's databases, so none of them names one as a prerequisite, which would start
# its stage. ODB is the layout under test and PLACED_ODB the placed design that the cell budget is counted on.
ODB ?= $(FLOW_RESULTS)/6_final.odb
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
TOOL_MESSAGES = ^\[(INFO|WARNING)

# CLOCK SKEW
# Each corner runs in a session of its own. SPEF_DIR may hold a SPEF for each corner (trc_top_tt.spef) or one for
# all (trc_top.spef), as the kit has one set of extraction rules. Without it the database is extracted, or
# estimated if it is not routed.
CLOCK_DIR = $(CHECKS_DIR)/clock_skew
CLOCK_CASES = $(CLOCK_DIR)/cases
CLOCK_CORNERS = SS TT FF
SPEF_DIR ?=
CLOCK_SKEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECKS_OPENROAD) scripts/clock_skew.tcl

clock-skew:
	@mkdir -p $(CLOCK_DIR)
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
		spef=$(if $(SPEF_DIR),$(SPEF_DIR)/trc_top_$$(echo $$corner | tr A-Z a-z).spef); \
		[ -z "$$spef" ] || [ -e "$$spef" ] || spef=$(SPEF_DIR)/trc_top.spef; \
		TRC_CORNER=$$corner TRC_ODB=$(ODB) TRC_SPEF=$$spef TRC_WORK=$(CLOCK_DIR) $(CLOCK_SKEW) \
			> $(CLOCK_DIR)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
		grep -Ev '$(TOOL_MESSAGES)' $(CLOCK_DIR)/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "CLOCK SKEW FAIL at$$failed"; exit 1; fi; \
	echo "CLOCK SKEW PASS"

# The check must fail at TT on a copy of the database in which one mc_clk flop is clocked through ten more
# buffers, and name that flop as the latest sink.
test-clock-skew:
	@mkdir -p $(CLOCK_CASES)
	TRC_ODB=$(ODB) TRC_BAD_ODB=$(CLOCK_CASES)/late_clock.odb $(CHECKS_OPENROAD) tests/cases/late_clock.tcl \
		| tee $(CLOCK_CASES)/late_clock_plant.log
	@if TRC_CORNER=TT TRC_ODB=$(CLOCK_CASES)/late_clock.odb TRC_WORK=$(CLOCK_CASES) $(CLOCK_SKEW) \
		> $(CLOCK_CASES)/late_clock.log 2>&1; then echo "The check passed a flop behind ten buffers"; exit 1; fi
	flop=$$(sed -n 's/^Late clock: //p' $(CLOCK_CASES)/late_clock_plant.log); \
		[ -n "$$flop" ] && grep -F "  latest " $(CLOCK_CASES)/late_clock.log | grep -F "$$flop/CLK"
	grep -E '^FAIL skew/mc_clk/tt: worst branch [^ ]+, spread [0-9.]+ ps over [0-9]+ sinks, target 30 ps' $(CLOCK_CASES)/late_clock.log
	grep -E '^FAIL insertion/mc_clk/tt: latest sink [0-9.]+ ps, target 300 ps' $(CLOCK_CASES)/late_clock.log
	@echo "CLOCK SKEW TEST PASS: the check fails on a flop clocked late and names it"

# HOLD BUFFERS
# A report, not a check: the hold buffers of a database by the kind of pin that they finally feed.
hold-classes:
	TRC_ODB=$(ODB) $(CHECKS_OPENROAD) scripts/hold_classes.tcl | grep -Ev '$(TOOL_MESSAGES)'

# GRANT-AND-POP LOOP
# Setup slack of the loop's registers at SS with the built tree, against the reserve that ECO 1 needs. SPEF_DIR
# as for the clock skew.
LOOP_DIR = $(CHECKS_DIR)/loop_slack
LOOP_CASES = $(LOOP_DIR)/cases
LOOP_SLACK = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECKS_OPENROAD) scripts/loop_slack.tcl

loop-slack:
	@mkdir -p $(LOOP_DIR)
	spef=$(if $(SPEF_DIR),$(SPEF_DIR)/trc_top_ss.spef); \
	[ -z "$$spef" ] || [ -e "$$spef" ] || spef=$(SPEF_DIR)/trc_top.spef; \
	TRC_ODB=$(ODB) TRC_SPEF=$$spef TRC_WORK=$(LOOP_DIR) $(LOOP_SLACK) > $(LOOP_DIR)/SS.log 2>&1; status=$$?; \
	grep -Ev '$(TOOL_MESSAGES)' $(LOOP_DIR)/SS.log | grep -E '^(PASS|FAIL|FIGURE|  [a-z_]+ +[0-9]+ registers)'; \
	exit $$status

# The check must fail on a copy of the database in which one pointer register's input comes through thirty more
# buffers, and name that register.
test-loop-slack:
	@mkdir -p $(LOOP_CASES)
	TRC_ODB=$(ODB) TRC_BAD_ODB=$(LOOP_CASES)/slow_loop.odb $(CHECKS_OPENROAD) tests/cases/slow_loop.tcl \
		| tee $(LOOP_CASES)/slow_loop_plant.log
	@if TRC_ODB=$(LOOP_CASES)/slow_loop.odb TRC_WORK=$(LOOP_CASES) $(LOOP_SLACK) > $(LOOP_CASES)/slow_loop.log 2>&1; \
		then echo "The check passed a pointer register behind thirty buffers"; exit 1; fi
	flop=$$(sed -n 's/^Slow loop: //p' $(LOOP_CASES)/slow_loop_plant.log); \
		[ -n "$$flop" ] && grep -E '^FAIL reserve/ss: worst loop slack' $(LOOP_CASES)/slow_loop.log | grep -F "$$flop/D"
	@echo "LOOP SLACK TEST PASS: the check fails on a slow pointer register and names it"

# LAYOUT FIGURES
FIGURES_DIR = $(CHECKS_DIR)/layout_figures
FIGURES_CASES = $(FIGURES_DIR)/cases

layout-figures:
	@mkdir -p $(FIGURES_DIR)
	TRC_ODB=$(ODB) TRC_PLACED_ODB=$(PLACED_ODB) $(CHECKS_OPENROAD) scripts/layout_figures.tcl \
		| tee $(FIGURES_DIR)/layout_figures.log | grep -Ev '$(TOOL_MESSAGES)'

# The figures must fail on a placed design with 55,001 cells, and on a layout with 30% SLVT cells, a signal wire
# and a VDD strap on M7 inside the band.
test-layout-figures:
	@mkdir -p $(FIGURES_CASES)
	TRC_ODB=$(PLACED_ODB) TRC_BAD_ODB=$(FIGURES_CASES)/crowded_placement.odb $(CHECKS_OPENROAD) \
		tests/cases/crowded_placement.tcl
	TRC_ODB=$(ODB) TRC_BAD_ODB=$(FIGURES_CASES)/layout_faults.odb $(CHECKS_OPENROAD) tests/cases/layout_faults.tcl
	@if TRC_ODB=$(FIGURES_CASES)/layout_faults.odb TRC_PLACED_ODB=$(FIGURES_CASES)/crowded_placement.odb \
		$(CHECKS_OPENROAD) scripts/layout_figures.tcl > $(FIGURES_CASES)/layout_faults.log 2>&1; then \
		echo "The figures passed a crowded placement, SLVT cells over the limit and wires in the band"; exit 1; fi
	grep -E '^FAIL cells/placed: 55001 placed cells' $(FIGURES_CASES)/layout_faults.log
	grep -E '^FAIL slvt: [0-9]+ of [0-9]+ cells SLVT, 30\.[0-9]%' $(FIGURES_CASES)/layout_faults.log
	grep -E '^FAIL band/signal: 1 signal wires and vias on M7 inside the band, 1 nets band_probe' \
		$(FIGURES_CASES)/layout_faults.log
	grep -E '^FAIL band/supply: 1 supply wires and vias on M7 inside the band, nets VDD' $(FIGURES_CASES)/layout_faults.log
	@echo "LAYOUT FIGURES TEST PASS: the figures fail on the cell count, the SLVT share and wires in the band"
