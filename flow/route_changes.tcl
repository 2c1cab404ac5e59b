# Detailed route of a changed database

# Give the detailed route stage's own options, with this stage's reports
# The repair stage also lets the router mend grid vias. A metal-only change order leaves the grid as it is.
proc route_options {repair_grid_vias} {
  set options "-verbose 1"
  append_env_var options dbProcessNode -db_process_node 1
  append_env_var options OR_SEED -or_seed 1
  append_env_var options OR_K -or_k 1
  append_env_var options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var options DISABLE_VIA_GEN -disable_via_gen 0
  if {$repair_grid_vias} {
    append_env_var options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  }
  return [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -drc_report_iter_step 5] $options]
}

# Read the nets that an earlier attempt listed
proc listed_access_nets {} {
  set access_file $::env(RESULTS_DIR)/5_4_eco_access_nets.txt
  if {![file exists $access_file]} {
    return {}
  }
  set stream [open $access_file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  return $names
}

# Route, and list the nets of pins that lose their access points for another attempt
# The router reworks every tile of a routed database. In run r18 it stopped in its third pass with DRT-1231 on the
# scan enable pin of an untouched register beside a repaired one, and the eco1 trial on run r31's layout stopped
# the same way. The stage then exits, and the Makefile runs it again with those nets' wires destroyed too.
proc route_or_list_access {stage options} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$options} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set block [ord::get_db_block]
  set nets {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "$stage: no instance for pin $pin"
    }
    lappend nets [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
  }
  if {![llength $nets]} {
    error $message
  }
  set stream [open $::env(RESULTS_DIR)/5_4_eco_access_nets.txt a]
  puts $stream [join $nets "\n"]
  close $stream
  puts "$stage: access retry: [llength $nets] nets without pin access ([join $nets { }]) listed for the next attempt"
  exit 1
}

# Give the clock nets' non-default rules the LEF spacing for a route on a routed database
# On the reloaded wires the router applies a rule's double spacing at the clock pins that the first route reached
# under the LEF rule. On run r32's layout that gave 425 M1 and M2 spacing markers against the supply rails that no
# pass removed, and every pass reworked each tile that held one, about 16 minutes a pass. With the LEF spacing the
# router works only where a changed net needs it, and new wires keep the spacing to clock wires that the sign-off
# holds those nets to. The rules stay on their nets, so the router writes the clock wires back under them.
proc rules_at_lef_spacing {stage} {
  set spacings {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      lappend spacings $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
  puts "$stage: [expr {[llength $spacings] / 2}] layer rules of the non-default rules at the LEF spacing for the route"
  return $spacings
}

# Set each rule's own spacing back after the route
proc restore_rule_spacing {spacings} {
  foreach {layer_rule spacing} $spacings {
    $layer_rule setSpacing $spacing
  }
}
