# Flow log and report check

lassign $argv logs reports
set problems 0

proc problem {text} {
  global problems
  incr problems
  puts "check_logs: FAIL $text"
}

proc read_file {path} {
  if {![file exists $path]} {
    problem "$path is missing"
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Scan the stage logs for constraints that match nothing
# STA-1111 comes from the kit's own Liberty files, which list different arcs at different corners.
set stage_logs [lsort [glob -nocomplain $logs/1_synth.log $logs/2_*.log $logs/3_*.log]]
if {[llength $stage_logs] < 10} {
  problem "found [llength $stage_logs] of the 10 synthesis, floorplan and placement logs in $logs"
}
foreach path $stage_logs {
  foreach line [split [read_file $path] "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-(\d+)\]} $line -> level code] && $code ne "1111" &&
        ([string match -nocase "*not found*" $line] || [string match -nocase "*no valid objects*" $line] ||
         $level eq "ERROR")} {
      problem "[file tail $path]: $line"
    }
  }
}
puts "check_logs: scanned [llength $stage_logs] stage logs"

# Read the placed design checks
set report [read_file $reports/3_place_checks.rpt]
if {[regexp -nocase {unconstrained endpoints?} $report]} {
  problem "unconstrained endpoints in 3_place_checks.rpt"
}
foreach required {"check_placement: clean" "check_macros: clean" "check_power_grid VDD: clean" "check_power_grid VSS: clean"} {
  if {[string first $required $report] < 0} {
    problem "3_place_checks.rpt lacks '$required'"
  }
}
foreach line [split $report "\n"] {
  if {[string match "*failed:*" $line]} {
    problem $line
  }
}

if {$problems} {
  puts "check_logs: $problems problems"
  exit 1
}
puts "check_logs: clean"
