# PLAN OF THE FUNCTIONAL PATCH
# The netlist of the start database is written out, and the changed logic is found by comparing the synthesized
# netlists of both revisions. The plan says which cells to add and which pins to connect.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_start.odb 5_5_eco_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set start $::env(TRC_ECO_START)

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}
}

# START
# Places and cells of the start, against which the stage counts moved instances.
set places [open $::env(RESULTS_DIR)/5_5_eco_start.places w]
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  puts $places "[$inst getName]\t[[$inst getMaster] getName]\t[$inst getLocation]\t[$inst getOrient]"
}
close $places

# NETLIST OF THE DATABASE
set dump_file $::env(OBJECTS_DIR)/5_5_eco_database.txt
set dump [open $dump_file w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      puts $dump "master\t[$master getName]\t[$mterm getName]\t[$mterm getIoType]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} continue
  lassign [$inst getLocation] x y
  puts $dump "inst\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    puts $dump "conn\t[$inst getName]\t[[$iterm getMTerm] getName]\t[[$iterm getNet] getName]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
  puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[[$bterm getNet] getName]"
}
close $dump

# PLAN
set plan_file $::env(RESULTS_DIR)/5_5_eco_plan.txt
# The RTL-level netlists take the flow's own synthesis options.
set synth_args "$::env(SYNTH_ARGS) -extra-map [file dirname $::env(SCRIPTS_DIR)]/platforms/common/lcu_kogge_stone.v"
exec $::env(PYTHON_EXE) flow/eco/cones.py --prefix $::env(TRC_ECO_NAME) \
  --start-synth $start/1_2_yosys.v --start-rtlil $start/1_1_yosys_canonicalize.rtlil \
  --synth $::env(RESULTS_DIR)/1_2_yosys.v --rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil \
  --database $dump_file --liberty {*}$::env(LIB_FILES) --dont-use {*}$::env(TRC_SYNTH_DONT_USE) \
  --synth-args $synth_args --plan $plan_file --work $::env(OBJECTS_DIR)/5_5_eco_cones >@ stdout 2>@ stderr

