# Repair on the routed database

# Load the database without its written constraints, which hold the clock tree stage's reference registers
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Repair to margins above zero, because the legalisation and the route of the changed nets take some of it back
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

# Find the registers on port nets, through buffers only
proc port_net_registers {} {
  set found [dict create]
  set visited [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk pclk rst_n presetn scan_en test_mode} || [string match scan_* [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
          dict set found [$inst getName] $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Give the net above a clock net's chain of buffers
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}

# Drive a late leaf of port registers from the input net of a leaf beside it
# The clock tree stage drives a leaf from one level higher when its port registers come 30 ps late by its placement
# estimate, which runs short on long leaf wires. In run r40 that left clkbuf_leaf_149_clk_regs behind a repeater
# 72 um away, 76 ps later at its input than a leaf 4.6 um from it, and its pass-through registers 58.1 ps after the
# mean in sign-off, against a port skew limit of 45.5 ps. A leaf of port registers whose input comes more than 40 ps
# after that of a leaf of the same clock within 20 um takes that leaf's input net, and a buffer left without loads
# is removed. The hold repair below pays for the changed arrivals.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set arrival [get_property [sta::find_pin "[$inst getName]/A"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
      break
    }
    incr registers
  }
  if {$registers} {
    dict set leaves [$inst getName] [list $inst [clock_source [[$inst findITerm A] getNet]] $arrival]
  }
}
set clock_nets [dict create]
foreach register [port_net_registers] {
  set leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
  if {![dict exists $leaves [$leaf getName]] || [dict exists $clock_nets [$leaf getName]]} continue
  lassign [dict get $leaves [$leaf getName]] - source arrival
  set best ""
  dict for {name entry} $leaves {
    lassign $entry other other_source other_arrival
    if {$other_source ne $source || $other_arrival > $arrival - 40} continue
    lassign [$leaf getLocation] x y
    lassign [$other getLocation] other_x other_y
    set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
    if {$distance <= 20.0 && ($best eq "" || $other_arrival < [lindex $best 1])} {
      set best [list $other $other_arrival]
    }
  }
  if {$best eq ""} continue
  lassign $best other other_arrival
  set input [$leaf findITerm A]
  set old [$input getNet]
  set new [[$other findITerm A] getNet]
  $input disconnect
  $input connect $new
  dict set clock_nets [$leaf getName] [list $old $new]
  puts [format "eco_route: %s %.1f ps late at its input, now driven beside %s from %s" [$leaf getName] \
    [expr {$arrival - $other_arrival}] [$other getName] [$new getName]]
  set driver [[$old getFirstOutput] getInst]
  if {[llength [$old getITerms]] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
    set above [[$driver findITerm A] getNet]
    puts "eco_route: [$driver getName] removed with no load left"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    dict set clock_nets [$leaf getName] [list $above $new]
  }
}

# Give the SRAM clock pins of a slow leaf a buffer of their own, on the leaf's input net
# The clock tree stage hangs each SRAM clock pin on the nearest register leaf and then moves leaves to their
# registers. In run r40 clkbuf_leaf_136_clk_regs drove six registers beside it and both recon buffer SRAMs of the
# east bank some 30 um away, and its register pins read 68.6 ps of clock slew at TT against a limit of 60 ps, and
# 90.0 ps at SS. The stage times SS only, so a leaf whose register pins pass 75 ps at SS sheds its SRAM pins.
set sram_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  dict lappend sram_pins [[$pin getNet] getName] $pin
}
dict for {name pins} $sram_pins {
  set net [$block findNet $name]
  set leaf [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] slew_max]
    set slowest [expr {max($slowest, $slew)}]
  }
  if {$slowest <= 75.0} continue
  set buffer_name [$leaf getName]_sram
  set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
  set points [lmap pin $pins {lrange [$pin getAvgXY] 1 2}]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
  $buffer_net setSigType CLOCK
  set above [[$leaf findITerm A] getNet]
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $buffer_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $buffer_net
  }
  dict set clock_nets $buffer_name [list $above $net $buffer_net]
  puts [format "eco_route: %s %.1f ps of clock slew at SS, its %d SRAM clock pins now on %s" [$leaf getName] \
    $slowest [llength $pins] $buffer_name]
}
global_connect

lassign [eco_report "routed, sign-off parasitics, before repair"] setup hold
set electrical [electrical_misses]
puts "eco_route: $electrical slew and capacitance misses with scan_en and test_mode free"

if {$setup >= 0 && $hold >= 0 && $electrical == 0 && ![dict size $clock_nets]} {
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

# List the nets whose routed wires miss the slew limit, before the repair estimates them from placement
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_nets [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $slew_report] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco_route: no pin $name in the slew report"
  }
  set net [$pin net]
  dict set slew_nets [get_full_name $net] $net
}
puts "eco_route: [dict size $slew_nets] nets miss the slew limit on their routed wires"

# Repair slew, then repair those nets again with 40% of margin and a buffer at least every 30 um
# The repair judges a changed net by its placement estimate. In run r40 nets of 27 to 74 um that it had repaired
# still read up to 0.413 ns against 0.32 ns at SS after their route, and 12 of the 20 listed nets met even 60% of
# the limit by their estimate, so the wire length bounds them as well.
repair_design
dict for {name net} $slew_nets {
  rsz::repair_net_cmd $net [sta::distance_ui_sta 30] 40 0
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair what misses, without pin swaps or gate clones, and legalise
# The strap net keeps its mark, so that its four selects stay the only loads that eco1 moves. In run r40 the setup
# repair swapped the strap onto another pin, which the database refuses on a marked net (ODB-0373), and with the mark
# lifted it cloned a select onto the strap.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
}

# Legalise with every unchanged cell locked, so that only new and changed cells move
# No padding is kept beside the cells here. With it, the cells that run r40's repair sized up in the predictor's
# cluster found no room and moved up to 21 um, and the padding did not change the M1 markers of run r19's route.
set locked {}
foreach inst [$block getInsts] {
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
# Add the clock nets that changed loads
dict for {leaf nets} $clock_nets {
  foreach net $nets {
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
puts "eco_route: [electrical_misses] slew and capacitance misses after repair"
puts "eco_route: written"
