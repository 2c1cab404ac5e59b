# Scan flop swap

source $::env(FLOW_DIR)/scan_chains.tcl

# Swap every DFFHQN for the SDFH of the same drive and threshold
# scan_replace fails on this platform, so the swap is done on the database: the SDFH adds SE and SI to the same CLK,
# D and QN pins.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {[missing $scan_enable]} {
  error "scan_swap: the scan_en port has no net"
}
# Release the clamp bits, which pre_floorplan.tcl kept through dead logic removal
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {[missing $scan_master]} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {![missing $net]} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Count what is left unswapped
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  error "scan_swap: $plain flops are not scan flops"
}

# Build the chroma offset select on the scan flops
uplevel #0 [list source $::env(FLOW_DIR)/chroma_offset.tcl]

# Stitch the chains in name order until placement gives locations
stitch_scan_chains 0
