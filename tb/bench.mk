BENCH_DIR := build/bench
BENCH_FILES := rtl/trc_pkg.sv $(filter-out rtl/trc_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.v) \
	model/trc_model.sv $(sort $(filter-out tb/trc_long_tb.sv,$(wildcard tb/*.sv)))
BENCH_RUNS := test=workload test=filter test=slots test=rings test=cause test=counters test=hist \
	test=regs test=reset_mc test=reset_cfg test=random,seed=1 test=random,seed=2

# The design's assertions are compiled in and checked in every run. Flops and memories start at 0, or from random
# values with +verilator+rand+reset+2, which --x-initial unique allows.
BENCH_FLAGS := --binary --timing --assert --x-initial unique -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-one bench-long bench-starts

$(BENCH_DIR)/Vtrc_tb: $(BENCH_FILES) tb/bench.mk
	verilator $(BENCH_FLAGS) --top-module trc_tb --Mdir $(BENCH_DIR) -o Vtrc_tb $(BENCH_FILES)

# Every run, with its log in build/bench. The error limit lets a failing run list all its mismatches. The bench's
# verdict does not count the design's assertions, so a run also fails on any error in its log.
bench_verdict = result=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1); \
	errors=$$(grep -c '%Error' $(1)); \
	asserts=$$(sed -n 's/.*%Error: \([^ ]*:[0-9]*\): Assertion failed in trc_[a-z_]*tb\.dut.*/\1/p' $(1) | sort | uniq -c | \
		awk '{ print $$2 " (" $$1 ")" }' | paste -sd ' '); \
	verdict="$${result:-no verdict}$${asserts:+, design assertions failed: $$asserts}"; \
	[ "$$result" = "BENCH PASS" ] && [ $$errors -eq 0 ] || { failed=1; verdict="$$verdict, $$errors errors"; }

bench: $(BENCH_DIR)/Vtrc_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(BENCH_DIR)/Vtrc_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=1.0 +verilator+error+limit+100 > $(BENCH_DIR)/$$run.log 2>&1; \
		$(call bench_verdict,$(BENCH_DIR)/$$run.log); \
		echo "$$run: $$verdict"; \
	done; \
	exit $$failed

bench-one: $(BENCH_DIR)/Vtrc_tb
	$(BENCH_DIR)/Vtrc_tb +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=1.0 +verilator+error+limit+100

# RANDOM STARTS
# The power-up test from random flop and memory values, once per seed, which also sets the cfg_clk phase. A run
# fails on any error, an assertion of the design among them, and without BENCH PASS as its verdict.
START_SEEDS := $(shell seq 1 32)

bench-starts: $(BENCH_DIR)/Vtrc_tb
	@failed=0; \
	for seed in $(START_SEEDS); do \
		log=$(BENCH_DIR)/power_up,start=$$seed.log; \
		$(BENCH_DIR)/Vtrc_tb +test=power_up +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=1.0 \
			+verilator+error+limit+100 > $$log 2>&1; \
		$(call bench_verdict,$$log); \
		echo "start $$seed: $$verdict"; \
	done; \
	[ $$failed -eq 0 ] && echo "BENCH STARTS PASS: $(words $(START_SEEDS)) random starts" || echo "BENCH STARTS FAIL"; \
	exit $$failed

# LONG RUNS
# Counter carries and the slot loss limit. Their bench is an extra one in the sign-off configuration, since its
# runs are too long for the netlists and its preset binds into the RTL.
LONG_DIR := $(BENCH_DIR)/long
LONG_FILES := $(filter-out tb/trc_tb.sv,$(BENCH_FILES)) tb/trc_long_tb.sv
LONG_RUNS := test=counter_carry test=hist_carry test=loss_saturation

$(LONG_DIR)/Vtrc_long_tb: $(LONG_FILES) tb/bench.mk
	verilator $(BENCH_FLAGS) --top-module trc_long_tb --Mdir $(LONG_DIR) -o Vtrc_long_tb $(LONG_FILES)

bench-long: $(LONG_DIR)/Vtrc_long_tb
	@failed=0; \
	for run in $(LONG_RUNS); do \
		$(LONG_DIR)/Vtrc_long_tb +$$run +period_ns=1.0 > $(LONG_DIR)/$$run.log 2>&1; \
		$(call bench_verdict,$(LONG_DIR)/$$run.log); \
		echo "$$run: $$verdict"; \
	done; \
	exit $$failed
