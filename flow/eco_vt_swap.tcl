# Faster Vt on the routed database

# Load the database without its written constraints, which hold the clock tree stage's reference registers
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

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
# Registers and clock cells keep their flavour, and a round that costs hold is taken back.
set setup_margin 5
set db [ord::get_db]
set swapped {}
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
      if {$inst eq "NULL" || [dict exists $batch [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" || [string match {*BUF*} $master] && [[$inst findITerm Y] getNet] ne "NULL" &&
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

# Swap the drivers of pins near the slew limit to SLVT, in change orders only
# A change order's full route lengthens some wires after its repair, and in run r26 two pins came 2 ps over the
# 320 ps limit in sign-off. The faster flavour drives the same wire with a sharper edge and needs no new route.
# Registers count as drivers too: the two pins of run r26 are loads of the scan flop u_pix_in.part2[4], whose QN read
# 322.2 ps at SS with its LVT master and 281.7 ps with the SLVT one (same sign-off parasitics, read in OpenSTA).
# The hold check below takes the whole batch back if a faster clock-to-output breaks hold.
# The base keeps its signed-off database, so it skips this step.
if {[info exists ::env(SWAP_SLEW_LIMIT_PS)]} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_max_transition $::env(SWAP_SLEW_LIMIT_PS) [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set batch {}
  foreach line [split $slew_report "\n"] {
    if {![string match {*VIOLATED*} $line]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst eq "NULL" || [dict exists $batch [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      # Clock gates belong to the frozen clock tree, and the pass-through flops are frozen by the change orders.
      if {[string match ICG* $master] || [string match u_pass_through.* [$inst getName]]} continue
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master - stem]} continue
      set faster [$db findMaster ${stem}_SL]
      if {$faster eq "NULL"} continue
      dict set batch [$inst getName] [list $inst $master]
      $inst swapMaster $faster
    }
  }
  puts "eco_vt_swap: [dict size $batch] drivers of pins over $::env(SWAP_SLEW_LIMIT_PS) ps of slew swapped to SLVT"
  if {[dict size $batch] && [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold, 0)} {
    dict for {name entry} $batch {
      lassign $entry inst master
      $inst swapMaster [$db findMaster $master]
    }
    puts "eco_vt_swap: the slew swaps took hold below [format %.1f [expr {min($hold, 0)}]] ps, taken back"
  } else {
    dict for {name entry} $batch {
      lappend swapped $name
    }
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco_vt_swap: [llength $swapped] cells swapped, worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
set out [open $::env(REPORTS_DIR)/5_5_vt_swap.rpt w]
puts $out "worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps"
puts $out [join $swapped "\n"]
close $out
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_vt_swap: written"
