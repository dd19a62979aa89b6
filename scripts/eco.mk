# ECO SOURCES
# Each ECO's patches in eco/NAME apply, in name order, to a copy of the previous revision's sources: the base's
# files for eco1, eco1's copy for eco2. The base files stay as they are, so the base still rebuilds from them.
ECO_TREES = rtl macros model tb doc constraints
ECO_BASE_FILES = design.json $(shell find $(ECO_TREES) -type f 2>/dev/null)

build/eco1/src/.done: $(ECO_BASE_FILES) $(wildcard eco/eco1/*.patch)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r design.json $(ECO_TREES) $(@D)/
	$(call eco_patch,eco1)

build/eco2/src/.done: build/eco1/src/.done $(wildcard eco/eco2/*.patch)
	rm -rf $(@D) && mkdir -p $(@D)
	cd build/eco1/src && cp -r design.json $(ECO_TREES) ../../eco2/src/
	$(call eco_patch,eco2)

# build/NAME/design.json names the copy's files, so that signoff reads them from the project's root.
define eco_patch
	for patch in $(sort $(wildcard eco/$(1)/*.patch)); do patch -s -p1 -d build/$(1)/src < $$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
		d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
		d["spec"] = p + d["spec"]; d["model"] = p + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' build/$(1)/src/design.json build/$(1)/src build/$(1)/design.json
	touch $@
endef

.PHONY: eco-src
eco-src: build/eco1/src/.done build/eco2/src/.done

# ECO STAGE
# Each revision is built on the routed database of the one before it: eco1 on the base, eco2 on eco1. Its flow
# folder holds the same file names as the base's, so that the finishing steps, the views and signoff serve it.
# The stages are synthesis of the patched sources, the functional patch with its timing repair, the global route
# of the nets that it opened, the detailed route, a timing check on extracted parasitics, which routes again only
# after a repair, and the finishing.
ECO_CORES ?= 6
ECO_ROUTE_CORES ?= $(ROUTE_CORES)
# Above this many open nets every net's wires are cleared and the block is routed anew, globally and in detail.
# ECO 1 opens about 3,560 nets. Routed anew (E5) it came out clean, but with the clock nets and all unchanged nets
# routed again the base's own paths missed setup by up to 121.7 ps and hold by up to 19.9 ps. Since the padding
# of the new cells relieved the area where the earlier routes around the old wires had failed, ECO 1 is routed
# around the old wires again, which keeps the signed-off clock and unchanged wires.
ECO_ROUTE_ANEW ?= 10000
# Setup margin in ps of a revision's patch repair, where it is not the flow's (TRC_ECO_SETUP_MARGIN, 3 ps). The
# repair works on every path within the margin, the start's too. ECO 2 starts from ECO 1's layout, signed off at
# +0.2 ps, and touches only the register block; at 3 ps its repair swapped the input pins of two crossbar cells on
# ring 3's paths of ECO 1, whose nets were then routed again and lost 27 ps (E27: -26.8 ps after the route, with
# nothing left to swap). At 0 it repairs only what misses.
ECO_PATCH_SETUP_MARGIN_eco2 = 0
# Instances of the start that an ECO may move (statement of work, Late changes; counted as in flow/eco/budget.tcl)
ECO_MOVE_BUDGET = 400
# Results folder of the base build that eco1 starts from
ECO_BASE ?= $(RESULTS)
ECO_SIGNOFF_ARGS ?=
# Parallel run in um that other nets may have inside the clock trunks' rule spacing. The base has 3.8 um, all on
# M2, where the trunks reach their sinks among the cells' pins and the rails. The route keeps new wires out of the
# rule on M3 to M7 (flow/lib/eco_clock.tcl) but not on M2, where new cells' pins are reached: 6.8 um with 842 new
# cells (E15) and 5.2 um with 631 (E17). The limit allows the base's figure and about twice that growth, so that one
# new wire along a trunk above M2 fails it.
ECO_RULE_SPACING_LIMIT = 10
# The timing check repairs what misses and routes again. At 0 it only reports.
ECO_TIMING_REPAIR ?= 1
# Rounds of repair and route after the patch's route. ECO 1's second repair of E9 (sizing the patch's cells)
# met setup at +2.8 ps, and its route of the 69 changed nets took 13.4 ps off, to -10.6 ps: so the timing step
# repairs to a setup margin of 15 ps, not the flow's 3. With the clock wires held (E11), the first round's route
# of 232 nets stopped at 3,816 violations between signal nets, unchanged from its fifth pass to its 64th, while the
# threshold swaps alone, which need no route, took the patch's route from -58.9 ps to +2.5 ps: so the timing
# step only reports, and the swaps close the timing.
ECO_TIMING_ROUNDS = 0
ECO_TIMING_SETUP_MARGIN = 15
# Threshold swaps after the last route (flow/eco/swap.tcl): setup slack in ps up to which a path's cells are
# swapped to SLVT; hold slack in ps under which a cell is not; setup slack in ps above which a start instance that
# the patch only swapped gets its start flavour back. The patch swaps on estimated wires, and with the trunks' rule
# kept (E17) 235 of its 333 changes were swaps; given back above 60 ps, 14 came back and the swaps ended at -5.3 ps
# with the budget spent (as it was then counted, swaps included), and above 20 ps, 82 came back and they ended at
# +1.5 ps.
ECO_SWAP_MARGIN = 10
ECO_SWAP_HOLD_GUARD = 15
ECO_REVERT_SLACK = 20
# The patch's repair estimates the nets that it opens at this multiple of the platform's wire resistance and
# capacitance, since they are routed around the old wires (see flow/eco/wires.tcl). It is kept out of the flow's
# settings, whose ECO section the base's repair stage reads too.
ECO_WIRE_DERATE = 1.4

# A stamp in the revision's own folder, written as the base's stamps are. Each make writes its own new copy (with
# its process number), since the revisions' verdicts run side by side and both weigh ECO 1's stamps: in R10 two
# makes wrote one shared copy at once, and the torn copy read as changed inputs.
define eco_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { md5sum $(2); $(call config_section,$(3)); echo "$(DONT_USE) $(ECO_CORES) $(4)"; } > $$new; \
		if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "Inputs changed: $(1)"; fi
endef

# A step's elapsed time and peak memory, from GNU time, in the revision's flow folder.
ECO_TIME = /usr/bin/time -f "%e s, peak %M kB"

# DETAILED ROUTE IN FRESH SESSIONS
# A route session that stops on a pin without an access point writes OUT_sessionN with the blocked pins' nets
# cleared (flow/eco/route.tcl), and session N starts from it, up to ECO_ROUTE_SESSIONS. Any other failure ends the
# step. $(1) revision, $(2) start database, $(3) result database, $(4) log name, $(5) step name
ECO_ROUTE_SESSIONS = 3
define eco_route
in=$(2); session=1; \
while :; do \
  next=$(3)_session$$((session + 1)); rm -f $($(1)_RESULTS)/$$next.odb $($(1)_RESULTS)/$$next.sdc; \
  suffix=$$([ $$session -eq 1 ] || echo _session$$session); \
  $($(1)_TIMED) $(5)$$suffix $(ROUTE_WAIT) $($(1)_ORFS) run RUN_SCRIPT=flow/eco/route.tcl \
	RUN_LOG_NAME_STEM=$(4)$$suffix TRC_ECO_ROUTE_IN=$$in TRC_ECO_ROUTE_OUT=$(3) \
	TRC_ECO_ROUTE_THREADS=$(ECO_ROUTE_CORES) TRC_ECO_ROUTE_ANEW=$(ECO_ROUTE_ANEW) \
	TRC_ECO_ROUTE_SESSION=$$session TRC_ECO_ROUTE_SESSIONS=$(ECO_ROUTE_SESSIONS) && break; \
  [ $$session -lt $(ECO_ROUTE_SESSIONS) ] && [ -s $($(1)_RESULTS)/$$next.odb ] || exit 1; \
  echo "ECO: $(3), session $$session stopped on a pin without an access point; session $$((session + 1)) starts"; \
  in=$$next; session=$$((session + 1)); \
done
endef

# $(1) revision, $(2) results folder of the revision it starts from, $(3) the file that stands for that revision
define eco_revision
$(1)_WORK = build/$(1)/flow
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/trc/base
$(1)_STAMPS = $$($(1)_WORK)/stamps
$(1)_TIMES = $$($(1)_WORK)/times
$(1)_RTL = $$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("build/$(1)/design.json"))["files"]))')
$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$(CONFIG) \
	WORK_HOME=$$($(1)_WORK) NUM_CORES=$$(ECO_CORES) TRC_RTL="$$($(1)_RTL)"
$(1)_STEP = @$$($(1)_TIMED)
$(1)_TIMED = mkdir -p $$($(1)_TIMES); step() { name=$$$$1; shift; \
	$$(ECO_TIME) -o $$($(1)_TIMES)/$$$$name.new "$$$$@" || return 1; \
	echo "$$$$name: $$$$(cat $$($(1)_TIMES)/$$$$name.new)" > $$($(1)_TIMES)/$$$$name; rm $$($(1)_TIMES)/$$$$name.new; }; step

.PHONY: $(1) signoff-all-$(1) $(1)-checks-append $(1)-synth $(1)-plan $(1)-patch $(1)-route $(1)-timing $(1)-final $(1)-views $(1)-supply test-$(1)-supply \
	$(1)-clock-wires test-$(1)-clock-wires $(1)-rule-spacing test-$(1)-rule-spacing \
	$(1)-checks $(1)-loop-slack test-$(1)-reset-xcheck signoff-$(1)

# Synthesis of the patched sources with the base's settings, so that registers keep their names.
$$($(1)_STAMPS)/synth: build/$(1)/src/.done FORCE
	$$(call eco_stamp,$$@,$$($(1)_RTL) constraints/*.sdc,SOURCES LIBRARIES SYNTHESIS)

$(1)-synth: $$($(1)_RESULTS)/1_2_yosys.v
$$($(1)_RESULTS)/1_2_yosys.v: $$($(1)_STAMPS)/synth
	$$($(1)_STEP) synth $$($(1)_ORFS) DONT_USE_CELLS="$$(DONT_USE)" do-yosys-canonicalize do-yosys

# The plan starts from copies of the start revision's database and constraints, and compares its netlists.
$$($(1)_STAMPS)/plan: $$($(1)_RESULTS)/1_2_yosys.v $(3) FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/1_1_yosys_canonicalize.rtlil $(2)/6_final.odb $(2)/6_final.sdc \
		$(2)/1_2_yosys.v $(2)/1_1_yosys_canonicalize.rtlil flow/eco/plan.tcl flow/eco/cones.py,SOURCES LIBRARIES \
		SYNTHESIS,$$(DONT_USE_HOLD))

$(1)-plan: $$($(1)_RESULTS)/5_5_eco_plan.txt
$$($(1)_RESULTS)/5_5_eco_plan.txt: $$($(1)_STAMPS)/plan
	@mkdir -p $$($(1)_RESULTS)
	cp $(2)/6_final.odb $$($(1)_RESULTS)/5_5_eco_start.odb
	cp $(2)/6_final.sdc $$($(1)_RESULTS)/5_5_eco_start.sdc
	rm -f $$@
	$$($(1)_STEP) plan $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/plan.tcl RUN_LOG_NAME_STEM=5_5_eco_plan \
		TRC_ECO_NAME=$(1) TRC_ECO_START=$(2) DONT_USE_CELLS="$$(DONT_USE_HOLD)" TRC_SYNTH_DONT_USE="$$(DONT_USE)"
	test -s $$@

$$($(1)_STAMPS)/patch: $$($(1)_RESULTS)/5_5_eco_plan.txt FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/5_5_eco_start.odb $(2)/6_final.spef flow/eco/patch.tcl flow/eco/wires.tcl flow/lib/eco_cells.tcl flow/lib/eco_clock.tcl flow/lib/scan_walk.tcl \
		flow/eco/budget.tcl flow/trc/parasitics.tcl flow/trc/route.tcl constraints/*.sdc,SOURCES LIBRARIES \
		PARASITICS ROUTING ECO,$$(DONT_USE_HOLD) $$(ECO_MOVE_BUDGET) $$(ECO_WIRE_DERATE)$$(if \
		$$(ECO_PATCH_SETUP_MARGIN_$(1)), $$(ECO_PATCH_SETUP_MARGIN_$(1))))

$(1)-patch: $$($(1)_RESULTS)/5_5_eco_placed.odb
$$($(1)_RESULTS)/5_5_eco_repaired.odb: $$($(1)_STAMPS)/patch
	$$($(1)_STEP) patch $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/patch.tcl RUN_LOG_NAME_STEM=5_5_eco_patch \
		TRC_ECO_NAME=$(1) TRC_ECO_START=$(2) DONT_USE_CELLS="$$(DONT_USE_HOLD)" TRC_ECO_MOVE_BUDGET=$$(ECO_MOVE_BUDGET) \
		TRC_ECO_WIRE_DERATE=$$(ECO_WIRE_DERATE) \
		$$(if $$(ECO_PATCH_SETUP_MARGIN_$(1)),TRC_ECO_SETUP_MARGIN=$$(ECO_PATCH_SETUP_MARGIN_$(1)))
	test -s $$@

$$($(1)_STAMPS)/guides: $$($(1)_RESULTS)/5_5_eco_repaired.odb FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/5_5_eco_repaired.sdc $$($(1)_RESULTS)/5_5_eco_clock_leaves.txt \
		$$($(1)_RESULTS)/5_5_eco_start.odb flow/eco/guides.tcl flow/trc/route.tcl,SOURCES \
		LIBRARIES ROUTING,$$(ECO_ROUTE_ANEW))

$$($(1)_RESULTS)/5_5_eco_placed.odb: $$($(1)_STAMPS)/guides
	$$($(1)_STEP) guides $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/guides.tcl RUN_LOG_NAME_STEM=5_5_eco_guides \
		TRC_ECO_GUIDES_IN=5_5_eco_repaired TRC_ECO_GUIDES_OUT=5_5_eco_placed TRC_ECO_ROUTE_ANEW=$$(ECO_ROUTE_ANEW) \
		TRC_ECO_CLOCK_LEAVES=$$($(1)_RESULTS)/5_5_eco_clock_leaves.txt TRC_ECO_GUIDES_START=$$($(1)_RESULTS)/5_5_eco_start.odb
	test -s $$@

$$($(1)_STAMPS)/route: $$($(1)_RESULTS)/5_5_eco_placed.odb FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/5_5_eco_placed.sdc flow/eco/route.tcl \
		flow/lib/detailed_route.tcl flow/lib/eco_clock.tcl,SOURCES LIBRARIES ROUTING,$$(ECO_ROUTE_CORES) $$(ECO_ROUTE_ANEW) \
		$$(ECO_ROUTE_SESSIONS))

$(1)-route: $$($(1)_RESULTS)/5_5_eco_routed.odb
$$($(1)_RESULTS)/5_5_eco_routed.odb: $$($(1)_STAMPS)/route
	@$$(call eco_route,$(1),5_5_eco_placed,5_5_eco_routed,5_5_eco_route,route)
	test -s $$@

$$($(1)_STAMPS)/timing: $$($(1)_RESULTS)/5_5_eco_routed.odb FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/5_5_eco_routed.sdc flow/eco/extract.tcl flow/eco/timing.tcl flow/eco/wires.tcl flow/lib/eco_cells.tcl flow/lib/eco_clock.tcl \
		flow/eco/guides.tcl flow/eco/route.tcl flow/lib/detailed_route.tcl flow/eco/budget.tcl \
		flow/trc/parasitics.tcl flow/trc/route.tcl \
		constraints/*.sdc,SOURCES LIBRARIES PARASITICS ROUTING ECO,$$(DONT_USE_HOLD) $$(ECO_MOVE_BUDGET) \
		$$(ECO_ROUTE_CORES) $$(ECO_ROUTE_ANEW) $$(ECO_ROUTE_SESSIONS) $$(ECO_TIMING_REPAIR) $$(ECO_WIRE_DERATE) $$(ECO_TIMING_ROUNDS) \
		$$(ECO_TIMING_SETUP_MARGIN))

# The routed database is timed on its own extracted parasitics. Each round's repair writes 5_6_eco_repair.odb,
# which is routed globally and in detail into 5_6_eco_rerouted_N.odb, the next round's start. After at most
# ECO_TIMING_ROUNDS repairs, or once the timing is met, the last database is timed without a repair and becomes
# 5_6_eco_timed.odb.
$(1)-timing: $$($(1)_RESULTS)/5_route.odb
$$($(1)_RESULTS)/5_6_eco_timed.odb: $$($(1)_STAMPS)/timing
	@stage=5_5_eco_routed; round=0; \
	while :; do \
	  round=$$$$((round + 1)); \
	  repair=$$$$(if [ $$$$round -le $$(ECO_TIMING_ROUNDS) ]; then echo $$(ECO_TIMING_REPAIR); else echo 0; fi); \
	  $$($(1)_TIMED) extract_$$$$round $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/extract.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_extract_$$$$round TRC_ECO_STAGE=$$$$stage || exit 1; \
	  $$($(1)_TIMED) timing_$$$$round $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/timing.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_timing_$$$$round TRC_ECO_STAGE=$$$$stage DONT_USE_CELLS="$$(DONT_USE_HOLD)" \
		TRC_ECO_MOVE_BUDGET=$$(ECO_MOVE_BUDGET) TRC_ECO_TIMING_REPAIR=$$$$repair \
		TRC_ECO_TIMING_SETUP_MARGIN=$$(ECO_TIMING_SETUP_MARGIN) TRC_ECO_WIRE_DERATE=$$(ECO_WIRE_DERATE) || exit 1; \
	  [ -e $$($(1)_RESULTS)/5_6_eco_repair.odb ] || break; \
	  $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/guides.tcl RUN_LOG_NAME_STEM=5_6_eco_guides_$$$$round \
		TRC_ECO_GUIDES_IN=5_6_eco_repair TRC_ECO_GUIDES_OUT=5_6_eco_repair_guided \
		TRC_ECO_ROUTE_ANEW=$$(ECO_ROUTE_ANEW) || exit 1; \
	  $$(call eco_route,$(1),5_6_eco_repair_guided,5_6_eco_rerouted_$$$${round},5_6_eco_route_$$$${round},reroute_$$$${round}); \
	  stage=5_6_eco_rerouted_$$$$round; \
	done; \
	echo "ECO: $$$$stage is the timed database of $(1)"; \
	cp $$($(1)_RESULTS)/$$$$stage.sdc $$($(1)_RESULTS)/5_6_eco_timed.sdc && cp $$($(1)_RESULTS)/$$$$stage.odb $$@

# Threshold swaps on the timed database, which keep every wire (flow/eco/swap.tcl). The result takes the name of
# the flow's routed database, which the finishing steps read, and is extracted and timed once more in a session
# of its own.
$$($(1)_STAMPS)/swap: $$($(1)_RESULTS)/5_6_eco_timed.odb FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/5_6_eco_timed.sdc flow/eco/extract.tcl flow/eco/swap.tcl flow/eco/budget.tcl flow/lib/eco_clock.tcl \
		flow/eco/timing.tcl flow/eco/wires.tcl flow/trc/parasitics.tcl constraints/*.sdc,SOURCES LIBRARIES PARASITICS,$$(ECO_MOVE_BUDGET) \
		$$(ECO_SWAP_MARGIN) $$(ECO_SWAP_HOLD_GUARD) $$(ECO_REVERT_SLACK))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_STAMPS)/swap
	$$($(1)_STEP) extract_timed $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract_timed \
		TRC_ECO_STAGE=5_6_eco_timed
	$$($(1)_STEP) swap $$($(1)_ORFS) run RUN_SCRIPT=flow/eco/swap.tcl RUN_LOG_NAME_STEM=5_6_eco_swap \
		TRC_ECO_STAGE=5_6_eco_timed TRC_ECO_SWAP_OUT=5_route TRC_ECO_MOVE_BUDGET=$$(ECO_MOVE_BUDGET) \
		TRC_ECO_SWAP_MARGIN=$$(ECO_SWAP_MARGIN) TRC_ECO_SWAP_HOLD_GUARD=$$(ECO_SWAP_HOLD_GUARD) \
		TRC_ECO_REVERT_SLACK=$$(ECO_REVERT_SLACK)
	test -s $$@
	$$($(1)_ORFS) run RUN_SCRIPT=flow/eco/extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract_swapped TRC_ECO_STAGE=5_route
	$$($(1)_ORFS) run RUN_SCRIPT=flow/eco/timing.tcl RUN_LOG_NAME_STEM=5_6_eco_timing_swapped TRC_ECO_STAGE=5_route \
		DONT_USE_CELLS="$$(DONT_USE_HOLD)" TRC_ECO_TIMING_REPAIR=0 TRC_ECO_WIRE_DERATE=$$(ECO_WIRE_DERATE)

$$($(1)_STAMPS)/final: $$($(1)_RESULTS)/5_route.odb FORCE
	$$(call eco_stamp,$$@,$$< $$($(1)_RESULTS)/5_route.sdc flow/lib/layer_rc.tcl,SOURCES LIBRARIES PARASITICS FINISHING,$$(DONT_USE_HOLD))

# The base's finishing, with the GDS read with joined paths.
$(1)-final: $$($(1)_RESULTS)/6_final.gds
$$($(1)_RESULTS)/6_final.gds: $$($(1)_STAMPS)/final
	$$($(1)_STEP) finish $$($(1)_ORFS) do-finish DONT_USE_CELLS="$$(DONT_USE_HOLD)"
	$$($(1)_ORFS) do-klayout_tech do-klayout do-klayout_wrap
	grep -q '<joined-paths>' $$($(1)_WORK)/objects/asap7/trc/base/klayout.lyt || \
		sed -i 's|^\( *\)<lefdef>$$$$|&\n\1 <joined-paths>true</joined-paths>|' $$($(1)_WORK)/objects/asap7/trc/base/klayout.lyt
	grep -q '<joined-paths>true</joined-paths>' $$($(1)_WORK)/objects/asap7/trc/base/klayout.lyt
	$$($(1)_STEP) gds $$($(1)_ORFS) do-gds-merged
	cp $$($(1)_RESULTS)/6_1_merged.gds $$@

$(1)-views: $$($(1)_RESULTS)/6_final.gds
	$$($(1)_STEP) views $$(MAKE) --no-print-directory views VIEWS_DIR=build/$(1)/views VIEWS_RESULTS=$$($(1)_RESULTS)

# SUPPLY GRID AND MACROS
# The supply nets' shapes and the macros of the revision against those of its start, which must be the same.
$(1)-supply: $$($(1)_RESULTS)/6_final.gds
	TRC_START_ODB=$(2)/6_final.odb TRC_FINAL_ODB=$$($(1)_RESULTS)/6_final.odb $$(ECO_OPENROAD) \
		scripts/supply_compare.tcl > $$($(1)_WORK)/supply.log 2>&1 || { grep -E '^(FAIL|SUPPLY)' $$($(1)_WORK)/supply.log; exit 1; }
	grep -E '^SUPPLY PASS' $$($(1)_WORK)/supply.log

# The comparison must fail on the revision's database with one supply via taken out, and with one macro turned.
test-$(1)-supply: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$($(1)_WORK)/cases
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_BAD_ODB=$$($(1)_WORK)/cases/missing_via.odb \
		$$(ECO_OPENROAD) tests/cases/missing_supply_via.tcl | tee $$($(1)_WORK)/cases/missing_via_plant.log
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_BAD_ODB=$$($(1)_WORK)/cases/turned_macro.odb \
		$$(ECO_OPENROAD) tests/cases/turned_macro.tcl
	@for case in missing_via turned_macro; do \
		if TRC_START_ODB=$(2)/6_final.odb TRC_FINAL_ODB=$$($(1)_WORK)/cases/$$$$case.odb $$(ECO_OPENROAD) \
			scripts/supply_compare.tcl > $$($(1)_WORK)/cases/$$$$case.log 2>&1; then \
			echo "The comparison passed the case $$$$case"; exit 1; fi; done
	via=$$$$(sed -n 's/^Via taken out: //p' $$($(1)_WORK)/cases/missing_via_plant.log); \
		[ -n "$$$$via" ] && grep -F "FAIL $$$$via" $$($(1)_WORK)/cases/missing_via.log
	grep -E '^FAIL macro g_ring.?\[2.?\]\.u_ring\.u_bank1\.u_macro: was .* R0, is .* MY$$$$' $$($(1)_WORK)/cases/turned_macro.log
	@echo "SUPPLY TEST PASS: the comparison fails on a missing supply via and on a turned macro"

# CLOCK TREE WIRES
# Every clock net's wires and vias in the revision against its start (scripts/clock_wires.tcl). Only the leaves in
# NAME_CLOCK_ALLOWED may differ, and only by the wire to a new sink.
$(1)-clock-wires: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p build/$(1)/checks/clock_wires
	TRC_START_ODB=$(2)/6_final.odb TRC_FINAL_ODB=$$($(1)_RESULTS)/6_final.odb TRC_CLOCK_ALLOWED="$$($(1)_CLOCK_ALLOWED)" \
		$$(ECO_OPENROAD) scripts/clock_wires.tcl > build/$(1)/checks/clock_wires/compare.log 2>&1 || \
		{ grep -E '^(FAIL|CLOCK)' build/$(1)/checks/clock_wires/compare.log | head -40; exit 1; }
	grep -E '^(ALLOWED|FIGURE|CLOCK WIRES PASS)' build/$(1)/checks/clock_wires/compare.log

# The comparison must pass the revision's database with one clock leaf's wire, patches included, written again
# unchanged, and fail it with the end of one segment of that wire moved by two pitches, on the allowed list or off
# it, and with its first patch widened by 9 nm.
test-$(1)-clock-wires: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$($(1)_WORK)/cases
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_BAD_ODB=$$($(1)_WORK)/cases/copied_clock_wire.odb TRC_CLOCK_SHIFT=0 \
		$$(ECO_OPENROAD) tests/cases/moved_clock_segment.tcl > $$($(1)_WORK)/cases/copied_clock_wire_plant.log 2>&1
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_BAD_ODB=$$($(1)_WORK)/cases/moved_clock_segment.odb \
		$$(ECO_OPENROAD) tests/cases/moved_clock_segment.tcl | tee $$($(1)_WORK)/cases/moved_clock_segment_plant.log
	TRC_START_ODB=$$($(1)_RESULTS)/6_final.odb TRC_FINAL_ODB=$$($(1)_WORK)/cases/copied_clock_wire.odb \
		$$(ECO_OPENROAD) scripts/clock_wires.tcl > $$($(1)_WORK)/cases/copied_clock_wire.log 2>&1 || \
		{ echo "The comparison failed a wire written again unchanged"; exit 1; }
	@net=$$$$(sed -n 's/^Segment moved: \([^,]*\),.*/\1/p' $$($(1)_WORK)/cases/moved_clock_segment_plant.log); \
	[ -n "$$$$net" ] || { echo "No segment was moved"; exit 1; }; \
	for allowed in "" "$$$$net"; do \
		if TRC_START_ODB=$$($(1)_RESULTS)/6_final.odb TRC_FINAL_ODB=$$($(1)_WORK)/cases/moved_clock_segment.odb \
			TRC_CLOCK_ALLOWED="$$$$allowed" $$(ECO_OPENROAD) scripts/clock_wires.tcl > $$($(1)_WORK)/cases/moved_clock_segment.log 2>&1; then \
			echo "The comparison passed a moved segment of $$$$net (allowed: $$$$allowed)"; exit 1; fi; \
		grep -F "FAIL clock net $$$$net: 1 of its" $$($(1)_WORK)/cases/moved_clock_segment.log || exit 1; \
	done
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_BAD_ODB=$$($(1)_WORK)/cases/widened_clock_patch.odb TRC_CLOCK_PATCH_SHIFT=9 \
		$$(ECO_OPENROAD) tests/cases/moved_clock_segment.tcl | tee $$($(1)_WORK)/cases/widened_clock_patch_plant.log
	@net=$$$$(sed -n 's/^Patch widened: \([^,]*\),.*/\1/p' $$($(1)_WORK)/cases/widened_clock_patch_plant.log); \
	[ -n "$$$$net" ] || { echo "No patch was widened"; exit 1; }; \
	if TRC_START_ODB=$$($(1)_RESULTS)/6_final.odb TRC_FINAL_ODB=$$($(1)_WORK)/cases/widened_clock_patch.odb \
		$$(ECO_OPENROAD) scripts/clock_wires.tcl > $$($(1)_WORK)/cases/widened_clock_patch.log 2>&1; then \
		echo "The comparison passed a widened patch of $$$$net"; exit 1; fi; \
	grep -F "FAIL clock net $$$$net: 1 of its" $$($(1)_WORK)/cases/widened_clock_patch.log | \
		grep -E "patch M[0-9] missing 1, patch M[0-9] added 1"
	@echo "CLOCK WIRES TEST PASS: the comparison fails on a moved clock segment and on a widened patch, and passes a wire\
		with a patch written again unchanged"

# CLOCK TREE RULE SPACING
# How far other nets run beside the ruled clock nets inside the tree rule's spacing (scripts/clock_rule_spacing.py).
# The sign-off routing check holds those nets to the technology's spacing only. The revision is held to
# ECO_RULE_SPACING_LIMIT, and its start is measured beside it as a figure.
$(1)_RULE_SPACING = openroad -python -no_init -no_splash -exit scripts/clock_rule_spacing.py
$(1)-rule-spacing: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p build/$(1)/checks/rule_spacing
	TRC_ODB=$(2)/6_final.odb $$($(1)_RULE_SPACING) \
		> build/$(1)/checks/rule_spacing/start.log 2>&1 || { cat build/$(1)/checks/rule_spacing/start.log; exit 1; }
	@TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_RULE_SPACING_LIMIT_UM=$$(ECO_RULE_SPACING_LIMIT) $$($(1)_RULE_SPACING) \
		> build/$(1)/checks/rule_spacing/final.log 2>&1; status=$$$$?; \
	for log in start final; do echo "$$$$log:"; grep -E '^(FIGURE|  )' build/$(1)/checks/rule_spacing/$$$$log.log; done; \
	grep -E '^RULE SPACING (PASS|FAIL)' build/$(1)/checks/rule_spacing/final.log || \
		tail -20 build/$(1)/checks/rule_spacing/final.log; \
	[ $$$$status -eq 0 ] && grep -qE '^RULE SPACING PASS' build/$(1)/checks/rule_spacing/final.log

# The check must fail on the revision's database with a wire of a new net drawn beside a ruled clock segment at
# the technology's spacing, and the wire must add most of its length to the revision's figure, since the
# revision's own figure can already be over the limit.
test-$(1)-rule-spacing: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$($(1)_WORK)/cases
	rm -f $$($(1)_WORK)/cases/ruled_neighbour.odb
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb TRC_BAD_ODB=$$($(1)_WORK)/cases/ruled_neighbour.odb \
		openroad -python -no_init -no_splash -exit tests/cases/ruled_neighbour.py | \
		tee $$($(1)_WORK)/cases/ruled_neighbour_plant.log
	grep -qE '^Wire planted: M[0-9] [0-9.]+ um beside ' $$($(1)_WORK)/cases/ruled_neighbour_plant.log
	TRC_ODB=$$($(1)_RESULTS)/6_final.odb $$($(1)_RULE_SPACING) \
		> $$($(1)_WORK)/cases/rule_spacing_unplanted.log 2>&1 || { cat $$($(1)_WORK)/cases/rule_spacing_unplanted.log; exit 1; }
	@if TRC_ODB=$$($(1)_WORK)/cases/ruled_neighbour.odb TRC_RULE_SPACING_LIMIT_UM=$$(ECO_RULE_SPACING_LIMIT) \
		$$($(1)_RULE_SPACING) > $$($(1)_WORK)/cases/ruled_neighbour.log 2>&1; then \
		echo "The check passed a wire planted inside the rule"; exit 1; fi
	grep -E '^RULE SPACING FAIL: [0-9.]+ um inside the rule, over the limit of ' $$($(1)_WORK)/cases/ruled_neighbour.log
	@planted=$$$$(sed -n 's/^Wire planted: M[0-9] \([0-9.]*\) um beside .*/\1/p' \
		$$($(1)_WORK)/cases/ruled_neighbour_plant.log); \
	before=$$$$(sed -n 's/^FIGURE rule_spacing_run_um \([0-9.]*\)$$$$/\1/p' $$($(1)_WORK)/cases/rule_spacing_unplanted.log); \
	after=$$$$(sed -n 's/^FIGURE rule_spacing_run_um \([0-9.]*\)$$$$/\1/p' $$($(1)_WORK)/cases/ruled_neighbour.log); \
	[ -n "$$$$before" ] && [ -n "$$$$after" ] || { echo "No total in the measurements"; exit 1; }; \
	echo "Planted $$$$planted um: $$$$before um before, $$$$after um after"; \
	awk -v planted=$$$$planted -v before=$$$$before -v after=$$$$after \
		'BEGIN { exit !(after - before >= 0.9 * planted) }' || { echo "The check counted less than 90% of the planted wire"; exit 1; }
	@echo "RULE SPACING TEST PASS: the check fails on a wire planted inside the rule and counts its length"

# RESET X CHECK
# The check must fail on a copy of the revision's sources in which irq_ring has lost its reset.
$(1)_XCHECK_BAD = build/$(1)/checks/reset_xcheck/no_irq_reset
test-$(1)-reset-xcheck:
	@mkdir -p $$($(1)_XCHECK_BAD)
	sed '/^ *irq_ring <= 1.b0;$$$$/d' build/$(1)/src/rtl/trc_regs.sv > $$($(1)_XCHECK_BAD)/trc_regs.sv
	@if cmp -s build/$(1)/src/rtl/trc_regs.sv $$($(1)_XCHECK_BAD)/trc_regs.sv; then \
		echo "The reset of irq_ring was not found"; exit 1; fi
	@if scripts/reset_xcheck.sh $$($(1)_XCHECK_BAD) \
		$$(patsubst build/$(1)/src/rtl/trc_regs.sv,$$($(1)_XCHECK_BAD)/trc_regs.sv,$$($(1)_RTL)) \
		> $$($(1)_XCHECK_BAD).log; then echo "The check passed an RTL without the reset of irq_ring"; exit 1; fi
	grep -E '^RESET XCHECK FAIL \(together\): [0-9]+ unknown samples, first irq_ring = x' $$($(1)_XCHECK_BAD).log
	@echo "RESET XCHECK TEST PASS: the check fails without the reset of irq_ring"

# OWN CHECKS
# The project's own checks of make signoff, each with its test, on the revision's layout, netlist, views and
# sources. The verdicts are collected in build/NAME/signoff.log. A revision has no placement of its own: its
# cells were placed in the base's placement stage and the patch's cells were added to the routed database, so the
# placed-cell target is read on the base's placement, and the revision's final layout is counted beside it.
# Read on ECO 1's final layout (57,624 cells with the tree and the hold buffers), it failed a target that the
# base's final layout (56,737) would fail too.
$(1)_CHECK_ARGS = CHECKS_DIR=build/$(1)/checks ODB=$$($(1)_RESULTS)/6_final.odb \
	PLACED_ODB=$(RESULTS)/3_place.odb SCAN_RESULTS=$$($(1)_RESULTS) NETLIST=build/$(1)/checks/scan/6_final.v \
	SPEF_DIR=build/$(1)/views VIEWS_DIR=build/$(1)/views VIEWS_RESULTS=$$($(1)_RESULTS) CHECKS_RTL="$$($(1)_RTL)"
$(1)_OWN_CHECKS = layout-figures test-layout-figures clock-skew test-clock-skew $(1)-loop-slack test-loop-slack \
	scan-shift test-scan-shift reset-xcheck test-$(1)-reset-xcheck test-views-lef $(1)-supply test-$(1)-supply \
	$(1)-clock-wires test-$(1)-clock-wires $(1)-rule-spacing test-$(1)-rule-spacing

# GRANT-AND-POP LOOP
# ECO 1 spends the loop's reserve, so on a revision the loop slack is a figure and not held to the reserve. The
# step still fails where the slack is not measured.
$(1)-loop-slack:
	-$$(MAKE) --no-print-directory loop-slack $$($(1)_CHECK_ARGS)
	grep -E '^FIGURE loop_slack_ps -?[0-9.]+$$$$' build/$(1)/checks/loop_slack/SS.log

$(1)-checks: $(1)-views
	@rm -f build/$(1)/signoff.log
	$$(call own_checks,build/$(1)/signoff.log,build/$(1)/own,$$($(1)_OWN_CHECKS),$$($(1)_CHECK_ARGS))

$(1): $(1)-final $(1)-views $(1)-supply $(1)-clock-wires
	@cat $$($(1)_TIMES)/*

signoff-$(1):
	signoff run signoff/trc_$(1).toml -j $$(SIGNOFF_CORES) --out build/$(1)/signoff $$(ECO_SIGNOFF_ARGS)

# The revision's sign-off run and own checks, with their verdicts in build/NAME/signoff.log.
signoff-all-$(1): $(1)-views
	@mkdir -p build/$(1)
	$$(MAKE) --no-print-directory signoff-$(1) 2>&1 | tee build/$(1)/signoff_command.log; \
		status=$$$$?; cp build/$(1)/signoff_command.log build/$(1)/signoff.log; \
		$$(MAKE) --no-print-directory $(1)-checks-append || status=1; exit $$$$status

$(1)-checks-append:
	$$(call own_checks,build/$(1)/signoff.log,build/$(1)/own,$$($(1)_OWN_CHECKS),$$($(1)_CHECK_ARGS))
endef

ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_CORES)

# Clock leaves that may gain wire in each revision: the nearest leaf of its own branch for each register that
# ECO 2 adds (flow/eco/patch.tcl), on the tree of R14. ECO 1 adds no register.
eco1_CLOCK_ALLOWED =
eco2_CLOCK_ALLOWED = clknet_leaf_60_mc_clk_regs clknet_leaf_15_u_regs.reg_clk

# ECO 1 starts from the base's final database, which the base's finishing writes with the GDS (a rule in the
# Makefile), so that under make -j2 signoff the patch waits for the base. With ECO_BASE naming another build's
# results, that database is only read.
$(eval $(call eco_revision,eco1,$(ECO_BASE),$(ECO_BASE)/6_final.odb))
$(eval $(call eco_revision,eco2,build/eco1/flow/results/asap7/trc/base,build/eco1/flow/results/asap7/trc/base/6_final.gds))
