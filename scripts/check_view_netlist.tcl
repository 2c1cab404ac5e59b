# Hand-off netlist, parasitics and constraints

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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

# Read the kit libraries of this corner and the macro views
# The kit's clock gate passes no rising edge while SE is held at 1, which leaves every gated register unclocked in
# shift. Read a copy without the condition on that arc, as sign-off does.
suppress_msg 1212
set kit $::env(PLATFORM_DIR)/lib/NLDM
set kit_corner [string toupper $corner]
file mkdir $work/liberty
foreach flavour {R L SL} {
  foreach part {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob -nocomplain $kit/asap7sc7p5t_${part}_${flavour}VT_${kit_corner}_nldm_*.lib*] {
      if {$part eq "SEQ"} {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set file $work/liberty/[file tail $file]
        set handle [open $file w]
        puts -nonewline $handle $text
        close $handle
        verdict "liberty/[file tail $file]" [expr {$count > 0}] "clock gate arc mended in $count cells"
      }
      read_liberty $file
    }
  }
}
foreach file {fakeram_256x128.lib fakeram7_128x64.lib} {
  read_liberty $kit/$file
}

# Read nothing but the hand-off files
read_verilog $views/vdcm_enc.v
link_design vdcm_enc
set spef $views/vdcm_enc_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set sdc_file $views/vdcm_enc_${mode}_$corner.sdc
verdict "sdc/$mode/$corner" [expr {![catch {read_sdc $sdc_file} message]}] \
  [expr {[info exists message] && $message ne "" ? $message : "read alone"}]

# Check that every loaded net has parasitics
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
set missing -1
set partial -1
if {[regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> listed partial]} {
  set missing 0
  foreach name [split [string trim $listed] \n] {
    incr missing [loaded [string trim $name]]
  }
}
verdict "parasitics/$corner" [expr {$missing == 0 && $partial == 0}] \
  "$missing loaded drivers without parasitics, $partial partly annotated"

# Check that the clocks are ideal with a latency and that every port is constrained
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
foreach clock {clk pclk} {
  set found [get_clocks -quiet $clock]
  set latency 0
  regexp "set_clock_latency (\\S+) \\\[get_clocks $clock\\\]" $sdc_text -> latency
  set ideal [expr {[llength $found] == 1 && ![get_property $found is_propagated]}]
  verdict "clock/$mode/$corner/$clock" [expr {$ideal && $latency > 0}] \
    "[llength $found] ideal clock named $clock, latency $latency ps"
}
set unconstrained [sta::redirect_string_begin]
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
verdict "constrained/$mode/$corner" [expr {[string trim $unconstrained] eq ""}] \
  [expr {[string trim $unconstrained] eq "" ? "check_setup clean" : [string range $unconstrained 0 400]}]

# Report the slack under ideal clocks
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$failed} {
  puts "check_views: $failed failed at $corner in $mode"
  exit 1
}
puts "check_views: netlist, parasitics and $mode constraints at $corner pass"
