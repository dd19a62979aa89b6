SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
# Detailed routing is most of the run. At 8 threads it took 21 GB, at 12 threads 27 GB.
ROUTE_CORES ?= 12
# On a machine shared with other runs, every detailed route (the base's, its repair's and the ECO revisions') holds
# this lock file, so that only one runs at a time.
ROUTE_LOCK ?=
ROUTE_WAIT = $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK))

BUILD = build/flow
RESULTS = $(BUILD)/results/asap7/trc/base
STAMPS = $(BUILD)/stamps
CONFIG = flow/trc/config.mk

# The platform's list leaves out DFFHQx4, which has no scan twin, and bars the scan flops that the swap brings in.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# From the clock tree on, the delay cells HB1xp67 to HB4xp67 are free for hold repair. With buffers alone it
# stopped at the limit of the buffer count (RSZ-0060, 11,636 hold buffers).
DONT_USE_HOLD = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp2_ASAP7* *xp75_ASAP7* \
	A*xp67_ASAP7* INV*xp67_ASAP7* N*xp67_ASAP7* O*xp67_ASAP7* ICG* DFFHQx4*

# ORFS runs the steps of a stage in order, so its goals must never run in parallel.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(if $(TRC_RTL),TRC_RTL="$(TRC_RTL)")
RTL = $(or $(TRC_RTL),$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

SIGNOFF = signoff run signoff/trc.toml

.PHONY: all synth floorplan place cts route eco final report-place report-cts check-floorplan test-check-floorplan early ci ci-function ci-eco ci-flow clean-flow placed-figures picture signoff FORCE

all: place

# STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds their checksums (the previous stage's
# database and constraints, and the stage's scripts), the settings of the stage's sections of the configuration
# without comments, and the stage's own arguments. It is rewritten only when they differ, so make sees a new date
# exactly then.
config_section = awk '/^\# [A-Z ]+$$/{keep = index("$(1)", $$2)} keep && !/^\#/' $(CONFIG)
define stamp
	@mkdir -p $(STAMPS)
	@new=$(1).new.$$$$; { md5sum $(2); $(call config_section,$(3)); echo "$(DONT_USE) $(NUM_CORES) $(4)"; } > $$new; \
		if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "Inputs changed: $(notdir $(1))"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(RTL) constraints/*.sdc,SOURCES LIBRARIES SYNTHESIS)

$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$@,$< $(RESULTS)/1_synth.sdc flow/trc/parasitics.tcl flow/trc/outline.tcl flow/trc/pins.tcl flow/trc/macros.tcl flow/trc/strips.tcl flow/trc/pdn.tcl flow/lib/scan_swap.tcl,SOURCES LIBRARIES PARASITICS FLOORPLAN)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,$< $(RESULTS)/2_floorplan.sdc flow/lib/scan_stitch.tcl flow/lib/scan_nets.tcl,SOURCES LIBRARIES PARASITICS PLACEMENT,$(PLACE_ARGS))

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$@,$< $(RESULTS)/3_place.sdc flow/trc/clock.tcl flow/lib/scan_nets.tcl constraints/*.sdc,SOURCES LIBRARIES PARASITICS CLOCK TREE,$(DONT_USE_HOLD))

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$< $(RESULTS)/4_cts.sdc flow/trc/route.tcl,SOURCES LIBRARIES PARASITICS ROUTING,$(DONT_USE_HOLD) $(ROUTE_CORES))

$(STAMPS)/eco: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$@,$< $(RESULTS)/5_1_grt.sdc flow/lib/eco_extract.tcl flow/lib/eco_timing.tcl flow/lib/detailed_route.tcl flow/lib/eco_cells.tcl flow/lib/eco_clock.tcl constraints/*.sdc,SOURCES LIBRARIES PARASITICS ECO,$(DONT_USE_HOLD) $(ROUTE_CORES))

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$@,$< $(RESULTS)/5_route.sdc flow/lib/layer_rc.tcl,SOURCES LIBRARIES PARASITICS FINISHING,$(DONT_USE_HOLD))

# STAGES
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan

# Placement is timed at the slow corner alone. Its repair covers slew, capacitance and setup, for which that
# corner binds, and hold waits for the clock tree. Both corners cost twice the time in timing-driven placement.
PLACE_ARGS = CORNERS=slow
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(ORFS) do-place $(PLACE_ARGS)

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts DONT_USE_CELLS="$(DONT_USE_HOLD)"

route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route
	$(ROUTE_WAIT) $(ORFS) do-route DONT_USE_CELLS="$(DONT_USE_HOLD)" NUM_CORES=$(ROUTE_CORES)
	rm -f $(STAMPS)/eco

# The last setup and hold misses are repaired on the routed database. The result replaces the flow's copy of the
# routed database, which the finishing steps read.
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract NUM_CORES=$(ROUTE_CORES)
	$(ROUTE_WAIT) $(ORFS) run RUN_SCRIPT=flow/lib/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco DONT_USE_CELLS="$(DONT_USE_HOLD)" \
		NUM_CORES=$(ROUTE_CORES)
	cp $(RESULTS)/5_4_eco.odb $@
	cp $(RESULTS)/5_4_eco.sdc $(RESULTS)/5_route.sdc

# KLayout reads a DEF wire whose first or last segment is shorter than half its width as a broken path, which lost
# 14 M2 wire pieces from the GDS. It reads such wires whole with joined paths.
LYT = $(BUILD)/objects/asap7/trc/base/klayout.lyt
final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(ORFS) do-finish DONT_USE_CELLS="$(DONT_USE_HOLD)"
	$(ORFS) do-klayout_tech do-klayout do-klayout_wrap
	grep -q '<joined-paths>' $(LYT) || sed -i 's|^\( *\)<lefdef>$$|&\n\1 <joined-paths>true</joined-paths>|' $(LYT)
	grep -q '<joined-paths>true</joined-paths>' $(LYT)
	$(ORFS) do-gds-merged
	cp $(RESULTS)/6_1_merged.gds $@

# The final database comes with the GDS. ECO 1 starts from it.
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.gds ;

# REPORTS
report-place: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=report_place TRC_STAGE=3_place

report-cts: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=report_cts TRC_STAGE=4_cts DONT_USE_CELLS="$(DONT_USE_HOLD)"

# CHECKS
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

check-floorplan: $(RESULTS)/3_place.odb
	TRC_ODB=$< TRC_CONFIG=$(CONFIG) $(OPENROAD) scripts/check_floorplan.tcl | tee $(BUILD)/check_floorplan.log

# The check must fail on a placed database with one macro turned.
test-check-floorplan: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/cases
	TRC_ODB=$< TRC_BAD_ODB=$(BUILD)/cases/turned_macro.odb $(OPENROAD) tests/cases/turned_macro.tcl
	@if TRC_ODB=$(BUILD)/cases/turned_macro.odb TRC_CONFIG=$(CONFIG) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(BUILD)/cases/turned_macro.log; then echo "The check passed a turned macro"; exit 1; fi
	grep -F 'FAIL macros/g_ring\[2\].u_ring.u_bank1.u_macro: orientation MY' $(BUILD)/cases/turned_macro.log

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $<

# CI
# The function checks on the sources run beside the flow through placement, which is then held to its constraints,
# taps, floorplan and scan targets.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory reset-xcheck test-reset-xcheck
	$(MAKE) --no-print-directory bench-starts
	$(MAKE) --no-print-directory ci-eco

# The ECO revisions' function checks, on their patched copies of the sources.
ci-eco: eco-src
	signoff run signoff/trc_eco1.toml --only lock,design,bench --out build/signoff/trc_eco1_function
	signoff run signoff/trc_eco2.toml --only lock,design,bench --out build/signoff/trc_eco2_function

ci-flow:
	$(MAKE) -j1 place
	$(MAKE) -j1 early
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 test-check-floorplan
	$(MAKE) -j1 placed-figures

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)

# SIGN-OFF
# Every stage that its inputs call for is rebuilt, to GDS and the hand-off views, for the base and both ECO
# revisions: ECO 1 on the base's routed database and the ECO revision (ECO 1 and ECO 2) on ECO 1's. The sign-off
# command then judges each revision in its own configuration, and the project's own measurements follow on each.
# An own check that fails while its key stands in signoff/pending is reported as open, as the command does with its
# own rows. The verdicts are collected in build/signoff.log (base) and build/NAME/signoff.log (revisions), and the
# last lines of the run sum them up.
SIGNOFF_CORES ?= 12
# Each check comes with its test, which plants a bad input and must see the check fail.
OWN_CHECKS = check-floorplan test-check-floorplan layout-figures test-layout-figures clock-skew test-clock-skew \
	loop-slack test-loop-slack scan-shift test-scan-shift reset-xcheck test-reset-xcheck test-views-lef
OWN_LOGS = build/own
REVISIONS = eco1 eco2

# $(1) file of verdicts, $(2) folder of the checks' logs, $(3) checks, $(4) their arguments. Fails if one fails
# that is not pending.
define own_checks
	@mkdir -p $(2); status=0; \
	for check in $(3); do \
	  if $(MAKE) --no-print-directory $$check $(4) > $(2)/$$check.log 2>&1; then \
	    verdict="OWN PASS $$check"; \
	  elif grep -qE "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
	    verdict="OWN OPEN $$check (listed in signoff/pending)"; \
	  else \
	    verdict="OWN FAIL $$check (see $(2)/$$check.log)"; \
	    status=1; \
	  fi; \
	  echo "$$verdict" | tee -a $(1); \
	done; \
	exit $$status
endef

.PHONY: signoff-base own-checks verdict-base $(addprefix verdict-,$(REVISIONS)) $(addprefix signoff-all-,$(REVISIONS)) \
	release

# The base's sign-off run and own checks, on what is built.
signoff-base:
	@rm -f build/signoff.log
	$(SIGNOFF) -j $(SIGNOFF_CORES) 2>&1 | tee build/signoff.log

own-checks:
	$(call own_checks,build/signoff.log,$(OWN_LOGS),$(OWN_CHECKS),NETLIST=$(SCAN_DIR)/6_final.v SPEF_DIR=$(VIEWS_DIR))

# Each configuration's verdict is written to build/verdicts/NAME and never stops the run, so that with make -j2 the
# sign-off of one revision runs beside the build of the next. The sum at the end fails if one of them failed.
VERDICTS = build/verdicts
verdict-base: final views
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/base
	@status=pass; $(MAKE) --no-print-directory signoff-base || status=fail; \
		$(MAKE) --no-print-directory own-checks || status=fail; echo $$status > $(VERDICTS)/base

verdict-eco1: eco1
verdict-eco2: eco2
$(addprefix verdict-,$(REVISIONS)): verdict-%:
	@mkdir -p $(VERDICTS); rm -f $(VERDICTS)/$*
	@if $(MAKE) --no-print-directory signoff-all-$*; then echo pass > $(VERDICTS)/$*; else echo fail > $(VERDICTS)/$*; fi

signoff: verdict-base $(addprefix verdict-,$(REVISIONS))
	@status=0; \
	for name in base $(REVISIONS); do \
	  log=$$([ $$name = base ] && echo build/signoff.log || echo build/$$name/signoff.log); \
	  echo "== $$name: $$(grep -E '^SIGNOFF ' $$log | tail -1); own checks: $$(grep -cE '^OWN PASS' $$log) passed, $$(grep -cE '^OWN OPEN' $$log) open, $$(grep -cE '^OWN FAIL' $$log) failed"; \
	  grep -qx pass $(VERDICTS)/$$name || status=1; \
	done; \
	exit $$status

# The release bars of the command on each configuration, on what make signoff built. Nothing may be open.
release:
	@status=0; \
	signoff run signoff/trc.toml --release -j $(SIGNOFF_CORES) --out build/release/trc 2>&1 | tee build/release_trc.log \
		|| status=1; \
	for revision in $(REVISIONS); do \
	  signoff run signoff/trc_$$revision.toml --release -j $(SIGNOFF_CORES) --out build/release/trc_$$revision 2>&1 | \
		tee build/release_trc_$$revision.log || status=1; \
	done; \
	exit $$status

# BENCH
-include tb/bench.mk

# FIGURES
# Functional timing with the sign-off constraints, cell count, Vt mix and utilization of the placed design.
placed-figures: $(RESULTS)/3_place.odb
	TRC_ODB=$< $(OPENROAD) scripts/placed_figures.tcl | tee $(BUILD)/placed_figures.log | grep '^FIGURE'

# The layout picture committed in runs/, drawn from the final database unless PICTURE_ODB names another.
PICTURE_ODB ?= $(RESULTS)/6_final.odb
picture:
	TRC_ODB=$(PICTURE_ODB) TRC_BOXES=$(BUILD)/layout_boxes.txt $(OPENROAD) scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/layout_boxes.txt runs/trc_layout.png 360

# OWN CHECKS
include scripts/checks.mk

# HAND-OFF VIEWS
include scripts/views.mk
include scripts/eco.mk
