# Hand-off timing models

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set corners {ss tt ff}
set failed 0

proc verdict {name ok detail} {
  global failed
  if {$ok} {
    puts "check_views: PASS $name: $detail"
  } else {
    incr failed
    puts "check_views: FAIL $name: $detail"
  }
}

# Wrap one instance of the model in a top with the same ports
set handle [open $views/vdcm_enc.v]
set netlist [read $handle]
close $handle
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $netlist]
set names {}
foreach declaration $declarations {
  regexp {(\w+)\s*;} $declaration -> name
  lappend names $name
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set wrapper $work/models_top.v
set handle [open $wrapper w]
puts $handle "module vdcm_enc_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "vdcm_enc u_enc ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
puts "check_views: wrapper with [llength $names] ports"

# Read the three models as corners of one session
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/vdcm_enc_$corner.lib
}
read_verilog $wrapper
link_design vdcm_enc_top

# Compare the model's pins with the netlist's ports, supplies aside
set model_pins {}
foreach pin [get_pins u_enc/*] {
  set name [get_property $pin lib_pin_name]
  if {$name ni {VDD VSS}} {
    lappend model_pins $name
  }
}
set netlist_ports {}
foreach port [get_ports *] {
  lappend netlist_ports [get_full_name $port]
}
verdict "pins" [expr {[lsort $model_pins] eq [lsort $netlist_ports] && [llength $netlist_ports] > 0}] \
  "[llength $model_pins] model pins for [llength $netlist_ports] netlist ports"

# Propagate the clocks through the models' clock tree arcs
# With ideal clocks the timer counts from the models' inner clock edge, and in a session of several corners it
# takes that edge from the first corner's model.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports {pix_valid pix_data* pix_sof pix_eol qp_valid qp_value* coef_ready pt_in*}]
set_input_delay -clock pclk 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -clock clk 0 [get_ports {pix_ready qp_ready coef_valid coef_data* pt_out*}]
set_output_delay -clock pclk 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Compare the corners on a clock-to-output and an input setup
# A model written with another corner loaded takes that corner's arcs, which shows as two equal corners here.
proc arrival {to corner} {
  set ends [find_timing_paths -to [get_ports $to] -corner $corner -path_delay max]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
}

proc required {from corner} {
  set ends [find_timing_paths -from [get_ports $from] -corner $corner -path_delay max]
  if {![llength $ends]} {
    return ""
  }
  return [expr {[[lindex $ends 0] data_required_time] * 1e12}]
}

foreach {kind port} {arrival coef_data[0] arrival pt_out[0] arrival apb_prdata[0] required pix_data[0]} {
  set values {}
  foreach corner $corners {
    lappend values [$kind $port $corner]
  }
  if {"" in $values} {
    verdict "$kind/$port" 0 "no arc at some corner ([join $values {, }])"
    continue
  }
  lassign $values ss tt ff
  set text [format "SS %.1f, TT %.1f, FF %.1f ps" $ss $tt $ff]
  if {$kind eq "arrival"} {
    verdict "clock_to_output/$port" [expr {$ss > $tt && $tt > $ff}] $text
  } else {
    verdict "setup_required/$port" [expr {$ss != $tt && $tt != $ff && $ss != $ff}] $text
  }
}

if {$failed} {
  puts "check_views: $failed failed"
  exit 1
}
puts "check_views: timing models pass"
