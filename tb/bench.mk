BENCH_DIR := build/bench
BENCH_FILES := rtl/trc_pkg.sv $(filter-out rtl/trc_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.v) \
	model/trc_model.sv $(sort $(filter-out tb/trc_long_tb.sv,$(wildcard tb/*.sv)))
BENCH_RUNS := test=workload test=filter test=slots test=rings test=cause test=counters test=hist \
	test=regs test=reset_mc test=reset_cfg test=random,seed=1 test=random,seed=2

.PHONY: bench bench-one bench-long

$(BENCH_DIR)/Vtrc_tb: $(BENCH_FILES)
	verilator --binary --timing -j 4 --top-module trc_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style --Mdir $(BENCH_DIR) -o Vtrc_tb $(BENCH_FILES)

# Every run, with its log in build/bench. The error limit lets a failing run list all its mismatches.
bench: $(BENCH_DIR)/Vtrc_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_DIR)/Vtrc_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=1.0 +verilator+error+limit+100 > $(BENCH_DIR)/$$run.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -n 1); \
		echo "$$run: $${result:-no verdict}"; \
		[ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

bench-one: $(BENCH_DIR)/Vtrc_tb
	$(BENCH_DIR)/Vtrc_tb +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=1.0 +verilator+error+limit+100

# LONG RUNS
# Counter carries and the slot loss limit. Their bench is an extra one in the sign-off configuration, since its
# runs are too long for the netlists and its preset binds into the RTL.
LONG_DIR := $(BENCH_DIR)/long
LONG_FILES := $(filter-out tb/trc_tb.sv,$(BENCH_FILES)) tb/trc_long_tb.sv
LONG_RUNS := test=counter_carry test=hist_carry test=loss_saturation

$(LONG_DIR)/Vtrc_long_tb: $(LONG_FILES)
	verilator --binary --timing -j 4 --top-module trc_long_tb --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style --Mdir $(LONG_DIR) -o Vtrc_long_tb $(LONG_FILES)

bench-long: $(LONG_DIR)/Vtrc_long_tb
	@failed=0; \
	for run in $(LONG_RUNS); do \
		$(LONG_DIR)/Vtrc_long_tb +$$run +period_ns=1.0 > $(LONG_DIR)/$$run.log 2>&1; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $(LONG_DIR)/$$run.log | tail -n 1); \
		echo "$$run: $${result:-no verdict}"; \
		[ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
