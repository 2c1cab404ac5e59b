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
if {[llength $differences]} {
  foreach line [lrange $differences 0 19] {
    puts "eco_metal: $line"
  }
  error "eco_metal: the change order touched [llength $differences] cells, and a metal-only change may touch none"
}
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
set access_nets {}
set access_file $::env(RESULTS_DIR)/5_4_eco_access_nets.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  set access_nets [split [string trim [read $stream]] "\n"]
  close $stream
}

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

# Route the changed nets with the detailed route stage's options
# Every other net keeps its wire, so the router works only where a changed net has no route.
set route_args "-verbose 1"
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -drc_report_iter_step 5] $route_args]

# Note the nets of pins that lose their access points, and stop for another attempt
# The router reworks every tile of a routed database, and in the trial on run r31's layout it stopped on the scan
# enable pin of an untouched register. Its net is then routed again too, and the Makefile runs the stage again.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "eco_metal: no instance for pin $pin"
    }
    lappend nets [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
  }
  if {![llength $nets]} {
    error $message
  }
  set stream [open $access_file a]
  puts $stream [join $nets "\n"]
  close $stream
  puts "eco_metal: access retry: [llength $nets] nets without pin access ([join $nets { }]) listed for the next attempt"
  exit 1
}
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
if {[cell_table] ne $before} {
  error "eco_metal: routing changed a cell"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_metal: written"
