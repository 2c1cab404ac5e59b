# Sticky clamp flag

set eco_name eco2
source [file join [file dirname [info script]] eco_common.tcl]
set vt_suffix _ASAP7_75t_R

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {[missing $net]} {
    eco_fail "pin $pin of [$inst getName] is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {[missing $bterm] || [missing [$bterm getNet]]} {
    eco_fail "no net on port $name"
  }
  return [$bterm getNet]
}

proc beside {inst} {
  set box [$inst getBBox]
  return [list [$box xMax] [$box yMin]]
}

proc move_pin {iterm net} {
  if {![missing [$iterm getNet]]} {
    mark_changed [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
}

# Walk a net through its buffers and inverters
# Polarity 1 marks a net that carries the inverted value of the root. A flop's QN carries the inverted register
# value, because synthesis maps each register to a DFFHQN whose D takes the next value.
proc follow {root polarity} {
  set taps [list [list $root $polarity]]
  set frontier $taps
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net net_polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        switch [cell_kind $load] {
          buffer {lappend next [list [[$load findITerm Y] getNet] $net_polarity]}
          inverter {lappend next [list [[$load findITerm Y] getNet] [expr {!$net_polarity}]]}
        }
      }
    }
    lappend taps {*}$next
    set frontier $next
  }
  return $taps
}

# Find a value in the wanted polarity, nearest to a point
# The source is a register or a port. A polarity that no existing net carries gets an inverter on the root, shared
# by later calls. A port's own net is never tapped, because every input port drives one buffer and no logic.
set taps [dict create]
proc tap {source polarity location} {
  global taps
  if {![dict exists $taps $source]} {
    if {[string match port:* $source]} {
      set buffered [lrange [follow [port_net [string range $source 5 end]] 0] 1 end]
      if {![llength $buffered]} {
        eco_fail "port [string range $source 5 end] has no input buffer"
      }
      dict set taps $source $buffered
    } else {
      dict set taps $source [follow [pin_net [register $source] QN] 1]
    }
  }
  set best ""
  set best_distance 0
  foreach entry [dict get $taps $source] {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} continue
    set source_iterm [driver $net]
    if {$source_iterm eq ""} {
      set distance 0
    } else {
      set box [[$source_iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  set root [lindex [dict get $taps $source] 0 0]
  set name "eco2_tap_[string trim [regsub -all {[^A-Za-z0-9]+} [lindex [split $source .:] end] _] _]"
  set net [add_cell INVx1 $name [dict create A $root] $location]
  dict lappend taps $source [list $net $polarity]
  return $net
}

# Check that a register is clocked straight from a clock port, through buffers and inverters only
proc clock_source {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source_iterm [driver $net]
    if {$source_iterm eq "" || [cell_kind [$source_iterm getInst]] eq "logic"} {
      return ""
    }
    set net [pin_net [$source_iterm getInst] A]
  }
  return ""
}

# Add a scan flop on the clock leaf and scan enable of a neighbouring register
# Synthesis would name the register after its RTL name with the flop type appended, and the database escapes the
# brackets, so the new flop is named the same way.
proc add_flop {register suffix like location} {
  global block added
  set name "[string map {[ \\[ ] \\]} $register]$suffix"
  set inst [odb::dbInst_create $block [$like getMaster] $name]
  if {[missing $inst]} {
    eco_fail "cannot create flop $register, the name is taken"
  }
  set net [odb::dbNet_create $block "eco2_[regsub -all {[^A-Za-z0-9]+} $register _]_qn"]
  if {[missing $net]} {
    eco_fail "cannot create the output net of $register"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $like $pin]
    mark_changed [pin_net $like $pin]
  }
  [$inst findITerm QN] connect $net
  mark_changed $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend added $inst
  dict set ::registers $register [list $inst]
  return $inst
}

# Insert flops into the scan chain right after a register
# The chain runs from each flop's QN to the next flop's SI. The register must not be a first synchroniser stage,
# which would part it from its second stage, and must not end its chain.
proc insert_in_chain {anchor flops} {
  if {[regexp {(sync|rst)_stage1} [register_name $anchor]]} {
    eco_fail "cannot insert after [register_name $anchor], a first synchroniser stage"
  }

  # Follow the chain through the hold buffers that the routed database has on its scan paths
  set next {}
  set pending [list [pin_net $anchor QN]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
        lappend next $iterm
      } elseif {[cell_kind $inst] eq "buffer"} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  if {[llength $next] != 1} {
    eco_fail "[register_name $anchor] feeds [llength $next] scan inputs, not one"
  }
  set previous [[lindex $next 0] getNet]
  foreach flop $flops {
    move_pin [$flop findITerm SI] $previous
    set previous [pin_net $flop QN]
  }
  move_pin [lindex $next 0] $previous
  puts "eco2: scan chain: [join [lmap flop [list $anchor {*}$flops] {register_name $flop}] { -> }] ->\
 [register_name [[lindex $next 0] getInst]]"
}

puts "eco2: clamp flag on block [$block getName]"

# Find the registers the change builds on
# The clamp stage's valid and clamp bits are named after the reconstruction outputs, clamp_valid and clamp_bits.
# Nothing in the base reads them, so a flow that removes dead logic without keeping them leaves no clamp to take.
set clamp_names [list u_recon_loop.u_recon.clamp_valid]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend clamp_names u_recon_loop.u_recon.clamp_bits\[$bit\]
}
set clamp_missing [lmap name $clamp_names {expr {[dict exists $registers $name] ? [continue] : $name}}]
if {[llength $clamp_missing]} {
  eco_fail "[llength $clamp_missing] of the 17 clamp stage flops are not in the netlist\
 ([lindex $clamp_missing 0] and others), so the clamp event has no source"
}
set clamp_valid [register u_recon_loop.u_recon.clamp_valid]
set clamp_bits [lmap name [lrange $clamp_names 1 end] {register $name}]
set ack [register u_apb_regs.ack]
set req [register u_apb_regs.req]
set ack_sync u_apb_regs.u_ack_sync.q\[0\]
set clear_qp [register u_apb_regs.clear_qp_range]
set pending_qp [register u_apb_regs.pending_clear_qp]
set shadow_qp [register u_apb_regs.shadow_clear_qp]
set status_high [register u_apb_regs.u_status_sync.q\[2\]]
set read_data [register u_apb_regs.apb_prdata\[0\]]
set core_reset u_core_rst.rst_n_out
set apb_reset u_apb_rst.rst_n_out
register $ack_sync
register $core_reset
register $apb_reset
foreach name {clamp_event clamp_flag clear_clamp pending_clear_clamp shadow_clear_clamp} {
  foreach prefix {u_apb_regs u_recon_loop.u_recon} {
    if {[dict exists $registers $prefix.$name]} {
      eco_fail "the netlist already has $prefix.$name"
    }
  }
}
if {[dict exists $registers u_apb_regs.u_status_sync.q\[3\]]} {
  eco_fail "the netlist already has bit 3 of u_apb_regs.u_status_sync"
}

# Check the clocks of the neighbours
# The event, the flag and its clear pulse go on leaves of the free clk, never behind a clock gate, which stays
# closed while the pipeline idles, when the flag is usually cleared. The pclk flops go on the pclk tree, which has
# no gate.
foreach {inst port} [list $clamp_valid clk $clear_qp clk $pending_qp pclk $shadow_qp pclk $status_high pclk] {
  if {[clock_source $inst] ne $port} {
    eco_fail "[register_name $inst] is not clocked from $port through buffers alone"
  }
}

# Add the seven flops
set clamp_event [add_flop u_recon_loop.u_recon.clamp_event {$_SDFF_PN0_} $clamp_valid [beside $clamp_valid]]
set clear_clamp [add_flop u_apb_regs.clear_clamp {$_SDFF_PN0_} $clear_qp [beside $clear_qp]]
set clamp_flag [add_flop u_apb_regs.clamp_flag {$_SDFF_PN0_} $clear_qp [beside $clear_clamp]]
set pending_clamp [add_flop u_apb_regs.pending_clear_clamp {$_SDFFE_PN0P_} $pending_qp [beside $pending_qp]]
set shadow_clamp [add_flop u_apb_regs.shadow_clear_clamp {$_SDFFE_PN0P_} $shadow_qp [beside $shadow_qp]]
set status_first [add_flop u_apb_regs.u_status_sync.sync_stage1\[3\] {$_DFF_P_} $status_high [beside $status_high]]
set status_second [add_flop u_apb_regs.u_status_sync.q\[3\] {$_DFF_P_} $status_high [beside $status_first]]
puts "eco2: 7 flops added beside their neighbours"

# Register the clamp event
# The D nets of the 16 clamp bits carry the clamp of each sample, and the D net of the clamp valid flop carries
# inv_valid with the core reset, so the event is their AND with the OR of the clamp bits.
set event_location [beside $clamp_valid]
set clamp_nets [lmap inst $clamp_bits {pin_net $inst D}]
set or_low [add_cell OR5x1 eco2_clamp_or_0 [dict create A [lindex $clamp_nets 0] B [lindex $clamp_nets 1] \
  C [lindex $clamp_nets 2] D [lindex $clamp_nets 3] E [lindex $clamp_nets 4]] [center [lrange $clamp_bits 0 4]]]
set or_middle [add_cell OR5x1 eco2_clamp_or_1 [dict create A [lindex $clamp_nets 5] B [lindex $clamp_nets 6] \
  C [lindex $clamp_nets 7] D [lindex $clamp_nets 8] E [lindex $clamp_nets 9]] [center [lrange $clamp_bits 5 9]]]
set or_high [add_cell OR5x1 eco2_clamp_or_2 [dict create A [lindex $clamp_nets 10] B [lindex $clamp_nets 11] \
  C [lindex $clamp_nets 12] D [lindex $clamp_nets 13] E [lindex $clamp_nets 14]] [center [lrange $clamp_bits 10 14]]]
set any_clamp [add_cell OR4x1 eco2_clamp_any [dict create A $or_low B $or_middle C $or_high \
  D [lindex $clamp_nets 15]] $event_location]
set event_next [add_cell AND2x2 eco2_clamp_event_next [dict create A $any_clamp B [pin_net $clamp_valid D]] \
  $event_location]
move_pin [$clamp_event findITerm D] $event_next

# Keep the flag in the core
# The flag sets on an event, clears on the pulse and resets with the core.
set flag_location [beside $clear_qp]
set clear_value [add_cell INVx1 eco2_clear_clamp_value [dict create A [pin_net $clear_clamp QN]] $flag_location]
set flag_kept [add_cell OA21x2 eco2_clamp_flag_kept [dict create A1 [pin_net $clamp_flag QN] A2 $clear_value \
  B [pin_net $clamp_event QN]] $flag_location]
set flag_next [add_cell NOR2x1 eco2_clamp_flag_next [dict create A $flag_kept \
  B [tap $core_reset 1 $flag_location]] $flag_location]
move_pin [$clamp_flag findITerm D] $flag_next

# Form the clear pulse
# The D net of ack is the synchronised request with the core reset, so a capture is that net with ack low.
set no_capture [add_cell NAND2x2 eco2_no_capture [dict create A [pin_net $ack D] B [pin_net $ack QN]] \
  $flag_location]
set clear_next [add_cell NOR2x1 eco2_clear_clamp_next [dict create A $no_capture B [pin_net $shadow_clamp QN]] \
  $flag_location]
move_pin [$clear_clamp findITerm D] $clear_next

# Start a push on a pending clamp clear
# The pending clamp clear joins pending_clear_qp in the terms of start_push. Each load of pending_clear_qp that
# reaches the D pin of req is that term, and takes the OR of both pending clears instead.
set push_cone [dict create]
set frontier [list [pin_net $req D]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set source_iterm [driver $net]
    if {$source_iterm eq ""} continue
    set inst [$source_iterm getInst]
    if {[is_flop $inst] || [dict exists $push_cone [$inst getName]]} continue
    dict set push_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![missing [$iterm getNet]]} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
set push_terms 0
foreach entry [follow [pin_net $pending_qp QN] 1] {
  lassign $entry net polarity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[cell_kind $load] ne "logic" || ![dict exists $push_cone [$load getName]]} continue
    set location [center [list $load]]
    set pins [dict create A [pin_net $pending_qp QN] B [pin_net $pending_clamp QN]]
    if {$polarity} {
      set term [add_cell AND2x2 eco2_push_clear_$push_terms $pins $location]
    } else {
      set term [add_cell NAND2x2 eco2_push_clear_$push_terms $pins $location]
    }
    move_pin $iterm $term
    incr push_terms
  }
}
if {!$push_terms} {
  eco_fail "no load of [register_name $pending_qp] reaches the D pin of [register_name $req]"
}
puts "eco2: start_push: $push_terms load of [register_name $pending_qp] takes the pending clamp clear as well"

# Decode a write and a read of CLAMP_FLAG (0x014)
set decode_location [center [list $pending_qp $read_data]]
set address_high [add_cell OR5x1 eco2_address_high [dict create A [tap port:apb_paddr\[11\] 0 $decode_location] \
  B [tap port:apb_paddr\[10\] 0 $decode_location] C [tap port:apb_paddr\[9\] 0 $decode_location] \
  D [tap port:apb_paddr\[8\] 0 $decode_location] E [tap port:apb_paddr\[7\] 0 $decode_location]] $decode_location]
set address_low [add_cell OR5x1 eco2_address_low [dict create A [tap port:apb_paddr\[6\] 0 $decode_location] \
  B [tap port:apb_paddr\[5\] 0 $decode_location] C [tap port:apb_paddr\[3\] 0 $decode_location] \
  D [tap port:apb_paddr\[1\] 0 $decode_location] E [tap port:apb_paddr\[0\] 0 $decode_location]] $decode_location]
set address_zeros [add_cell NOR2x1 eco2_address_zeros [dict create A $address_high B $address_low] $decode_location]
set clamp_address [add_cell AND4x1 eco2_clamp_address [dict create A $address_zeros \
  B [tap port:apb_paddr\[4\] 0 $decode_location] C [tap port:apb_paddr\[2\] 0 $decode_location] \
  D [tap $apb_reset 0 $decode_location]] $decode_location]

# Keep a pending clamp clear
# A write of 1 sets it, and it holds until a push starts. A set pending clear always starts a push once no
# transfer is in flight, so it holds exactly while req or ack_sync is high.
set pending_location [beside $pending_qp]
set clamp_write [add_cell AND5x1 eco2_clamp_write [dict create A $clamp_address \
  B [tap port:apb_psel 0 $pending_location] C [tap port:apb_penable 0 $pending_location] \
  D [tap port:apb_pwrite 0 $pending_location] E [tap port:apb_pwdata\[0\] 0 $pending_location]] $pending_location]
set idle [add_cell AND2x2 eco2_push_idle [dict create A [pin_net $req QN] B [tap $ack_sync 1 $pending_location]] \
  $pending_location]
set pending_held [add_cell NOR2x1 eco2_pending_clamp_held [dict create A [pin_net $pending_clamp QN] B $idle] \
  $pending_location]
set pending_next [add_cell OA21x2 eco2_pending_clamp_next [dict create A1 $clamp_write A2 $pending_held \
  B [tap $apb_reset 0 $pending_location]] $pending_location]
move_pin [$pending_clamp findITerm D] $pending_next

# Copy the pending clear into the shadow at a push
# With no transfer in flight the D net of req is start_push, so the push is that net while idle.
set shadow_location [beside $shadow_qp]
set push [add_cell AND2x2 eco2_push [dict create A $idle B [pin_net $req D]] $shadow_location]
set no_push [add_cell NAND2x2 eco2_no_push [dict create A $idle B [pin_net $req D]] $shadow_location]
set shadow_inverted [add_cell AO22x1 eco2_shadow_clamp_inverted [dict create A1 $push \
  A2 [pin_net $pending_clamp QN] B1 $no_push B2 [pin_net $shadow_clamp QN]] $shadow_location]
set shadow_next [add_cell NOR2x1 eco2_shadow_clamp_next [dict create A $shadow_inverted \
  B [tap $apb_reset 1 $shadow_location]] $shadow_location]
move_pin [$shadow_clamp findITerm D] $shadow_next

# Synchronise the flag into pclk as bit 3 of the status synchroniser
set flag_value [add_cell INVx1 eco2_clamp_flag_value [dict create A [pin_net $clamp_flag QN]] [beside $clamp_flag]]
move_pin [$status_first findITerm D] $flag_value
set first_value [add_cell INVx1 eco2_status_stage_value [dict create A [pin_net $status_first QN]] \
  [beside $status_first]]
move_pin [$status_second findITerm D] $first_value

# Read the flag at bit 0 of CLAMP_FLAG
# The read data register loads in the setup phase of a read, and the base reads 0 at this address, so the flag
# is ORed into its D.
set read_location [center [list $read_data]]
set read_flag [add_cell NOR3x1 eco2_read_flag [dict create A [tap port:apb_penable 0 $read_location] \
  B [tap port:apb_pwrite 0 $read_location] C [pin_net $status_second QN]] $read_location]
set read_old [pin_net $read_data D]
set read_next [add_cell AO31x2 eco2_read_next [dict create A1 $clamp_address \
  A2 [tap port:apb_psel 0 $read_location] A3 $read_flag B $read_old] $read_location]
move_pin [$read_data findITerm D] $read_next

# Stitch the new flops into the chains of their neighbours
# The synchroniser stages go in together, first stage first, after a second stage, so no chain is parted from a
# stage and none ends on a first stage.
insert_in_chain $clamp_valid [list $clamp_event]
insert_in_chain $clear_qp [list $clear_clamp $clamp_flag]
insert_in_chain $pending_qp [list $pending_clamp]
insert_in_chain $shadow_qp [list $shadow_clamp]
insert_in_chain $status_high [list $status_first $status_second]

# Destroy the wires of the changed nets
# On a routed database a load moved to a new net keeps the old net's wire on its pin, which would short the two
# nets, so every changed net is routed again.
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[missing $net] || [missing [$net getWire]]} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}

# Report the change
set by_master [dict create]
foreach inst $added {
  dict incr by_master [[$inst getMaster] getName]
}
puts "eco2: summary: [llength $added] cells added, [dict size $changed_nets] nets changed,\
 $destroyed wires destroyed"
foreach master [lsort [dict keys $by_master]] {
  puts [format "eco2:   added %-24s %3d" $master [dict get $by_master $master]]
}
set ::eco_changed_nets [dict keys $changed_nets]
set ::eco_added_cells [lmap inst $added {$inst getName}]
