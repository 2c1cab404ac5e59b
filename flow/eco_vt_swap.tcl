# Faster Vt on the routed database

# Load the database without its written constraints, which hold the clock tree stage's reference registers
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

# Part the chroma offset strap, so that the swaps cover the selects and both offsets
source $::env(FLOW_DIR)/strap.tcl
strap_part

# Read the repair stage's extraction of this database
# The repair stage writes its database before it extracts, and the extraction is of that same layout.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Read the constraints again, so that port budgets count from this layout's mean register latency
# The written 5_route.sdc keeps the reference register that the clock tree stage chose, and in run r22 the
# sign-off's own choice on the routed tree took 11 ps more from the coef_ready paths.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Swap cells on the worst setup paths to the SLVT flavour of the same cell
# The full route after the repair stage's repair moves paths by a few picoseconds, and a new route would move them
# again. A cell's R, L and SL flavours share one layout apart from the implant layers, so a swap needs no routing.
# Clock cells and do-not-touch cells (spare cells and the strap ties) keep their flavour, and so does a register
# unless a failing path starts at it. In run r40 the last path that missed, by 1.6 ps, held only SLVT gates behind
# its LVT launch register. A round that costs hold is taken back.
set setup_margin 5
set db [ord::get_db]
set swapped {}

# Swap the drivers of pins near the slew limit to SLVT
# The repair stage's route lengthens some wires after its slew repair, and in run r40 six pins of the pixel input
# stayed up to 28.8 ps over the 320 ps limit. The faster flavour drives the same wire with a sharper edge. Registers
# count as drivers too, and the batch is taken back if a faster clock-to-output breaks hold.
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 300 [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set batch [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $slew_report] {
  set net [[sta::find_pin $name] net]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst eq "NULL" || [dict exists $batch [$inst getName]] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master - stem]} continue
    set faster [$db findMaster ${stem}_SL]
    if {$faster eq "NULL"} continue
    dict set batch [$inst getName] [list $inst $master]
    $inst swapMaster $faster
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[dict size $batch] && [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold, 0)} {
  dict for {name entry} $batch {
    lassign $entry inst master
    $inst swapMaster [$db findMaster $master]
  }
  puts "eco_vt_swap: the slew swaps took hold below [format %.1f [expr {min($hold, 0)}]] ps, taken back"
} else {
  puts "eco_vt_swap: [dict size $batch] drivers of pins over 300 ps of slew swapped to SLVT"
  dict for {name entry} $batch {
    lappend swapped $name
  }
}

for {set round 1} {$round <= 8} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "eco_vt_swap: round $round, worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
  if {$setup >= $setup_margin} break

  set batch {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $batch [$inst getName]] || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" && ([string match ICG* $master] || [get_property $pin direction] ne "output")} continue
      if {[string match {*BUF*} $master] && [[$inst findITerm Y] getNet] ne "NULL" &&
          [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} continue
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master - stem]} continue
      set faster [$db findMaster ${stem}_SL]
      if {$faster eq "NULL"} continue
      dict set batch [$inst getName] [list $inst $master]
      $inst swapMaster $faster
    }
  }
  if {![dict size $batch]} {
    puts "eco_vt_swap: no cell left to swap on the failing paths"
    break
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold, 0)} {
    dict for {name entry} $batch {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts "eco_vt_swap: round $round took hold below [format %.1f [expr {min($hold, 0)}]] ps, taken back"
    break
  }
  puts "eco_vt_swap: round $round, [dict size $batch] cells swapped to SLVT"
  dict for {name entry} $batch {
    lappend swapped $name
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco_vt_swap: [llength $swapped] cells swapped, worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
set out [open $::env(REPORTS_DIR)/5_5_vt_swap.rpt w]
puts $out "worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
puts $out [join $swapped "\n"]
close $out
strap_tie
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_vt_swap: written"
