FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
CHECKS_THREADS ?= 4
CHECKS_DIR = build/checks
CHECKS_RTL = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export PYTHON_EXE CHECKS_THREADS

.PHONY: reset-xcheck test-reset-xcheck scan-shift test-scan-shift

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
SCAN_RESULTS = build/flow/results/asap7/trc/base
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
	net=$$(awk '$$1 == 3 && $$2 >= 500 && $$4 ~ /^_[0-9]+_$$/ {print $$4; exit}' $(SCAN_RUN)/flops.txt); \
		sed "s/\.SI($$net)/.SI(1'b0)/" $(NETLIST) > $(SCAN_CASES)/cut_chain.v; \
		[ "$$(diff $(NETLIST) $(SCAN_CASES)/cut_chain.v | grep -c '^>')" -eq 1 ] || { echo "No scan input was cut"; exit 1; }
	@if $(SCAN_SHIFT) $(SCAN_CASES)/cut_chain.v $(SCAN_CASES)/cut_chain $(SCAN_CELLS) $(SCAN_CLOCKS) $(SCAN_RUN)/chains.txt \
		> $(SCAN_CASES)/cut_chain.log; then echo "The check passed a cut chain"; exit 1; fi
	grep -E '^SCAN TRACE FAIL chain 3: broken after' $(SCAN_CASES)/cut_chain.log
	grep -E '^chain 3: expected [0-9]+ flops.*, pattern never seen' $(SCAN_CASES)/cut_chain.log
	@echo "SCAN SHIFT TEST PASS: the check fails on a wrong length and on a cut chain"
