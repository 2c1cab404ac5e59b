# Repair on the routed database

# Load the database without its written constraints, which hold the clock tree stage's reference registers
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair to margins above zero, because the full route after the repair moves every net
# In run r21 the route took the repaired predictor paths from +5 ps of setup to -16.9 ps, and hold from +5 ps to
# -4.7 ps, so the base is repaired to 25 ps and 15 ps.
set setup_margin 25
set hold_margin 15

set ::report $::env(REPORTS_DIR)/5_4_eco.rpt
file delete -force $::report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the sign-off parasitics of each corner
proc read_signoff_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
  }
}

# Extract the repaired wires with the flow's rules, for the report after repair
proc extract_repaired {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Count slew and capacitance misses with the test ports free
proc electrical_misses {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $misses
}

proc eco_report {tag} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "eco_route: $tag: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
  set out [open $::report a]
  puts $out "== $tag: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
  close $out
  report_tns -max >> $::report
  report_tns -min >> $::report
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    >> $::report
  report_checks -path_delay min -group_path_count 3 >> $::report
  return [list $setup $hold]
}

read_signoff_parasitics

# Read the constraints again, so that port budgets count from this layout's mean register latency
# The written 5_route.sdc keeps the reference register that the clock tree stage chose, and in run r22 the
# sign-off's own choice on the routed tree took 11 ps more from the coef_ready paths.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Note every cell's place and master, to find the nets that the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Rename every net that has the name of an instance
# post_cts.tcl gives each clock gate's delay buffer and its output net one name. A Verilog module holds nets and
# instances in one name space, so the sign-off's netlist lost those nets and found no parasitics for them (run
# r18). The rename changes no shape.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
puts "eco_route: $renamed nets renamed apart from their instances"

# Part the chroma offset strap, so that the selects and both offsets are repaired
source $::env(FLOW_DIR)/strap.tcl
strap_part

lassign [eco_report "routed, sign-off parasitics, before repair"] setup hold
set electrical [electrical_misses]
puts "eco_route: $electrical slew and capacitance misses with scan_en and test_mode free"

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "eco_route: no setup or hold miss; the routed database is written with no change but the net names"
  strap_tie
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "eco_route: written"
  exit
}

remove_fillers
global_route -start_incremental

# Let the repair estimate the nets that it makes from placement, and keep the sign-off parasitics on every other net
estimate_parasitics -placement
read_signoff_parasitics

# Repair slew with the test ports free, because no repair step buffers a net that case analysis holds constant
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalise with every unchanged cell locked, so that only new and changed cells move
# No padding is kept beside the cells here. With it, the cells that run r40's repair sized up in the predictor's
# cluster found no room and moved up to 21 um, and the padding did not change the M1 markers of run r19's route.
proc legalise_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict get $before $name] ne $now} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Estimate the nets of each cell that the legaliser moved again from placement
# The repair times a cell where it leaves it, and a moved cell keeps the parasitics of its old place otherwise.
proc estimate_moved {places} {
  set moved 0
  set farthest 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
    if {$distance == 0} continue
    incr moved
    set farthest [expr {max($farthest, $distance)}]
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        est::estimate_parasitic_net $net
      }
    }
  }
  return [list $moved $farthest]
}

# Repair what misses, legalise, and repair again what the moves cost, for at most three rounds
# The repair runs without pin swaps or gate clones, and the strap net keeps its mark, so that its four selects
# stay the only loads that eco1 moves. In run r40 the setup repair swapped the strap onto another pin, which the
# database refuses on a marked net (ODB-0373), and with the mark lifted it cloned a select onto the strap.
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  legalise_changed $before
  lassign [estimate_moved $places] moved farthest
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco_route: round %d: %d cells moved by legalisation, farthest %.1f um; worst setup %.1f ps, worst hold %.1f ps" \
    $round $moved $farthest $setup $hold]
  # Stop once the moves leave half the margin
  if {$setup >= $setup_margin / 2 && $hold >= 0} break
}
check_placement -verbose

set strap [$block findNet chroma_sixth_strap]
puts "eco_route: strap loads after repair: [lmap iterm [$strap getITerms] {
  string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]"
strap_tie

# Destroy the wires of each signal net on a new, moved or resized cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# Add the nets whose pins lost their access points in an earlier attempt (see the route below)
source $::env(FLOW_DIR)/route_changes.tcl
set listed [lmap name [listed_access_nets] {$block findNet $name}]
foreach net $listed {
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: $changed cells new, moved or resized; wires of $destroyed nets destroyed"
set out [open $::report a]
puts $out "== repair: $changed cells new, moved or resized; wires of $destroyed nets destroyed"
close $out
global_route -end_incremental

# Route the changed nets with the detailed route stage's options and the clock rules at the LEF spacing
# Every other net keeps its wire. Before the rules were relaxed, the incremental routes of runs r18 and r19 kept 326
# to 334 M1 spacing markers, so the stage routed the whole design again, which took over two hours in run r40.
set rule_spacings [rules_at_lef_spacing eco_route]
set route_args [route_options 1]
route_or_list_access eco_route $route_args

# Repair antennas on the rerouted nets once
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
restore_rule_spacing $rule_spacings
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco_route: the repaired design has unrouted nets"
}

# Write the database before extraction, which drops the router's patch wires
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_repaired
eco_report "routed, flow extraction, after repair"
puts "eco_route: written"
