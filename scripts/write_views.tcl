# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set views $::env(VIEWS_DIR)
set project $::env(PROJECT_DIR)

# Read this corner's libraries only
# With several corners loaded, write_timing_model gives the fast view the slow corner's clock-to-output.
set library_files [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($library_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
puts "write_views: $corner: [llength [get_libs *]] libraries"

# Read the final layout and the sign-off extraction of this corner
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $views/vdcm_enc_$suffix.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Stop on a loaded net without parasitics, as from the extraction of another revision
# The tree builder's dummy loads drive no net, so drivers without a load are left out.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set pins [llength [get_pins -quiet -of_objects $net]]
  set ports [llength [get_ports -quiet -of_objects $net]]
  return [expr {$pins + $ports > 1}]
}

set annotation [sta::redirect_string_begin]
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> listed partial]} {
  error "write_views: no annotation report:\n$annotation"
}
set missing {}
foreach name [split [string trim $listed] \n] {
  if {[loaded [string trim $name]]} {
    lappend missing [string trim $name]
  }
}
if {[llength $missing] || $partial} {
  error "write_views: [llength $missing] loaded drivers without parasitics and $partial partly annotated in $spef\
    ([lrange $missing 0 4])"
}
puts "write_views: $corner: every loaded net annotated from [file tail $spef]"

# Make a mode's constraints stand alone
# Each edit must match once, so that a change to a mode file stops the views instead of slipping through.
proc edit {text pattern replacement what} {
  set count [regsub -all -line $pattern $text $replacement text]
  if {$count != 1} {
    error "write_views: $what matched $count times"
  }
  return $text
}

# List the inputs that carry no clock, one name a bus
# Plain SDC cannot take the clocks out of all_inputs, so the names are written out.
proc data_inputs {text} {
  set clocks [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]$} $text]
  set names {}
  foreach port [get_ports -filter "direction == input" *] {
    regsub {\[\d+\]$} [get_full_name $port] {[*]} name
    if {$name ni $names && $name ni $clocks} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc wrap_names {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {[string length "$line $name"] > 100} {
      lappend lines $line
      set line ""
    }
    set line [string trim "$line $name"]
  }
  lappend lines $line
  return [join $lines "\n  "]
}

proc standalone_sdc {mode latencies} {
  set handle [open $::project/constraints/vdcm_enc_$mode.sdc]
  set text [read $handle]
  close $handle

  set text [edit $text {\A(# .*)$} "\\1, hand-off view at $::corner" title]
  set text [edit $text {^if \{\[info exists ::clock_tree_built\].*\n.*set_propagated_clock.*\n\}\n} "" \
    "propagated clocks"]

  set lines [list "" "# Clock latency" \
    "# The clocks stay ideal. Each takes as its latency the mean register clock arrival from its pin, measured" \
    "# on the final layout at $::corner in functional mode, and the port budgets count from it as in sign-off."]
  dict for {clock latency} $latencies {
    lappend lines "set_clock_latency [format %.1f $latency] \[get_clocks $clock\]"
  }
  set text [edit $text {^(set_clock_uncertainty -hold .*)$} "\\1\n[join $lines \n]" latency]

  set comment "# Leave the clock pins undriven, because the tree above this block drives them."
  set inputs "set data_inputs \[get_ports {\n  [wrap_names [data_inputs $text]]\n}\]"
  set text [edit $text {^(set_driving_cell .*)\[all_inputs\]$} "$comment\n$inputs\n\\1\$data_inputs" \
    "driving cell"]

  set text [edit $text {^# Port budgets count from .*\nsource .*/sdc\.tcl\n} "# Port budgets\n" budgets]
  foreach clock [dict keys $latencies] {
    set text [edit $text "^set (\\w+) \\\[at_mean_arrival $clock\\\]$" "set \\1 {-clock $clock}" "$clock budget"]
  }

  if {[regexp -line {^\s*source\s} $text]} {
    error "write_views: the $mode constraints still source a file"
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built ::env} {
    if {[string first $word $text] >= 0} {
      error "write_views: the $mode constraints still use $word"
    }
  }
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Read the functional constraints with propagated clocks and no input drivers
# write_timing_model counts a driving cell into the arcs of its input, clocks and data alike, and the top then
# counts its own driver a second time. The model is therefore written with all inputs undriven.
set placeholder [dict create clk 0 pclk 0]
set model_sdc [edit [standalone_sdc func $placeholder] {^set_driving_cell .*$} "" "model driving cell"]
set sdc_file $::env(OBJECTS_DIR)/views_model_$suffix.sdc
write_text $sdc_file $model_sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Measure the mean register clock arrival of each clock
source /opt/signoff/sdc.tcl
set latencies [dict create]
foreach clock {clk pclk} {
  set latency [mean_clock_arrival $clock]
  if {$latency <= 0} {
    error "write_views: $corner: $clock reaches no register through a propagated tree"
  }
  dict set latencies $clock $latency
  puts "write_views: $corner: $clock mean register clock arrival [format %.1f $latency] ps"
}

# Write the timing model
# write_timing_model adds the source latency into every arc, so it is cleared first.
set_clock_latency -source 0 [all_clocks]
set model $views/vdcm_enc_$suffix.lib
write_timing_model -library_name vdcm_enc_$suffix $model

# Declare the supplies as power pins, as the kit libraries do
# write_timing_model lists VDD and VSS as plain inputs, which neither the LEF nor the netlist has as signals.
set handle [open $model]
set text [read $handle]
close $handle
regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set text [edit $text {^(\s*nom_voltage\s*:.*)$} "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" \
  "nominal voltage"]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set pattern "^(\\s*)pin\\(\"$pin\"\\) \\{\\n\\s*direction : input;\\n\\s*capacitance : \[0.\]+;\\n\\s*\\}$"
  set replacement "\\1pg_pin(\"$pin\") {\n\\1  voltage_name : \"$pin\";\n\\1  pg_type : $type;\n\\1}"
  set text [edit $text $pattern $replacement "$pin pin"]
}
write_text $model $text
puts "write_views: $corner: wrote vdcm_enc_$suffix.lib at $voltage V"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vdcm_enc.lef
  puts "write_views: wrote vdcm_enc.lef"
}

# Write both modes with the measured latency
foreach mode {func shift} {
  write_text $views/vdcm_enc_${mode}_$suffix.sdc [standalone_sdc $mode $latencies]
  puts "write_views: $corner: wrote vdcm_enc_${mode}_$suffix.sdc"
}
puts "write_views: $corner: written"
