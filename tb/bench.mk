BENCH_DIR := build/bench
BENCH_FILES := rtl/trc_pkg.sv $(filter-out rtl/trc_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.v) \
	model/trc_model.sv $(sort $(wildcard tb/*.sv))
BENCH_RUNS := test=workload test=filter test=slots test=rings test=cause test=counters test=hist \
	test=regs test=reset_mc test=reset_cfg test=random,seed=1 test=random,seed=2

.PHONY: bench bench-one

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
