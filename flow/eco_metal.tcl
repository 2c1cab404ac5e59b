# Metal-only change order on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set ::report $::env(REPORTS_DIR)/5_4_eco.rpt
file delete -force $::report

# Note every cell's master, place, orientation and status, fill included
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}
set before [cell_table]

# Give the metal and via layers that a net's wire uses
# The decoder's op codes 6 and 7 are a via and a tech via, and 12 ends the wire.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    set via ""
    if {$opcode == 6} {
      set via [[$decoder getVia] getBottomLayer]
    } elseif {$opcode == 7} {
      set via [[$decoder getTechVia] getBottomLayer]
    }
    if {$via ne "" && [regexp {^M(\d+)$} [$via getName] - level]} {
      lappend layers V$level
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && $layer ne ""} {
      lappend layers [$layer getName]
    }
  }
  return [lsort -unique $layers]
}

# Apply the change order
# The script may only reconnect pins of cells that the base already holds, spare cells among them.
set eco_script $::env(ECO_SCRIPT)
puts "eco_metal: change order $eco_script"
global_route -start_incremental
source $eco_script
if {![info exists ::eco_changed_nets]} {
  error "eco_metal: $eco_script lists no changed nets"
}

# Check that no cell changed
# Entries are compared by name, because the fill put back after the route stands in another order.
proc check_cells {before when} {
  set after [cell_table]
  set differences {}
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $after $name] ne $entry} {
      lappend differences "$name changed from {$entry} to {[dict get $after $name]}"
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      lappend differences "$name added"
    }
  }
  foreach line [lrange $differences 0 19] {
    puts "eco_metal: $line"
  }
  if {[llength $differences]} {
    error "eco_metal: [llength $differences] cells differ $when, and a metal-only change may touch none"
  }
}
check_cells $before "after the change order"
puts "eco_metal: every cell keeps its master, place and orientation"

# Take the fill out for the route, noting each filler to put it back exactly
# The routing stage routed without fill. In a trial of eco1 on run r31's routed layout with the fill in place, the
# router's first pass found 240 markers while routing the one changed net, so the route here sees what it saw.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers

# Add the nets whose pins lost their access points in an earlier attempt (see the route below)
source $::env(FLOW_DIR)/route_changes.tcl
set access_nets [listed_access_nets]

# Destroy the wires of the changed nets
set old_layers {}
set rerouted {}
foreach name [lsort -unique [concat $::eco_changed_nets $access_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lappend old_layers {*}[wire_layers $net]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
puts "eco_metal: wires of [llength $rerouted] changed nets destroyed"
global_route -end_incremental

# Route the changed nets with the detailed route stage's options and the clock rules at the LEF spacing
# Every other net keeps its wire, so the router works only where a changed net has no route.
set rule_spacings [rules_at_lef_spacing eco_metal]
route_or_list_access eco_metal [route_options 0]
restore_rule_spacing $rule_spacings
if {![design_is_routed]} {
  error "eco_metal: the changed design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Report the rerouted nets and their layers
set new_layers {}
set out [open $::report w]
foreach net $rerouted {
  set layers [wire_layers $net]
  lappend new_layers {*}$layers
  puts $out "rerouted [$net getName]: [join $layers { }]"
}
set changed_layers [lsort -unique [concat $old_layers $new_layers]]
puts $out "== [llength $rerouted] nets rerouted, layers changed: [join $changed_layers { }]"
close $out
puts "eco_metal: [llength $rerouted] nets rerouted, layers changed: [join $changed_layers { }]"

# Put the fill back as it was
foreach filler $fillers {
  lassign $filler name master x y orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
puts "eco_metal: [llength $fillers] fill cells put back"

# Check the cells again after routing
check_cells $before "after the route and fill"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_metal: written"
