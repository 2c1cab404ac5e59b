# Scan chain helpers

set ::scan_chain_count 16
set ::scan_buffer_master BUFx2_ASAP7_75t_R

proc missing {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc scan_block {} {
  return [ord::get_db_block]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![missing [$iterm getNet]] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[scan_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Find the flop that a synchroniser first stage feeds, through inverters and buffers
proc next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $load_master] && $pin eq "D"} {
          lappend found $load
        } elseif {[regexp {^(INV|BUF)} $load_master]} {
          lappend next_nets [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] != 1} {
    error "next_stage: synchroniser stage [$inst getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# Group synchroniser stages into units that stay together in functional order
# First stages are the sync_stage1 and rst_stage1 registers of the synchroniser wrappers. Synthesis names the second
# stage after the wrapper output, so it is found by connection.
proc scan_units {flops} {
  set partners {}
  foreach inst $flops {
    if {[regexp {(sync|rst)_stage1} [$inst getName]]} {
      dict set partners [$inst getName] [next_stage $inst]
    }
  }
  set seconds {}
  dict for {first second} $partners {
    dict set seconds [$second getName] 1
  }
  set units {}
  set spares [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name]} continue
    if {[regexp {^(spare_\w+?_\d+)_\d+_SDFH} $name - group]} {
      dict lappend spares $group $inst
    } elseif {[dict exists $partners $name]} {
      lappend units [list $inst [dict get $partners $name]]
    } else {
      lappend units [list $inst]
    }
  }

  # Keep a group's spare flops together in pairs
  # A change order can then make a pair a synchroniser, first stage first, with no scan connection to change.
  dict for {group members} $spares {
    set members [lmap entry [lsort -dictionary -index 0 [lmap inst $members {list [$inst getName] $inst}]] {
      lindex $entry 1
    }]
    for {set index 0} {$index < [llength $members]} {incr index 2} {
      lappend units [lrange $members $index [expr {$index + 1}]]
    }
  }
  return $units
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

# Split units into chains of nearly equal length, in vertical strips and serpentine order when placed
proc split_units {units chain_count by_location} {
  if {$by_location} {
    set keyed {}
    foreach unit $units {
      lappend keyed [list {*}[unit_location $unit] $unit]
    }
    set units {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend units [lindex $entry 2]
    }
  }
  set total [unit_size $units]
  set chains {}
  set chain {}
  set filled 0
  foreach unit $units {
    lappend chain $unit
    incr filled [llength $unit]
    if {$filled >= $total * ([llength $chains] + 1) / double($chain_count) && [llength $chains] < $chain_count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  if {!$by_location} {
    return $chains
  }
  set ordered {}
  set index 0
  foreach chain $chains {
    set keyed {}
    foreach unit $chain {
      lappend keyed [list [lindex [unit_location $unit] 1] $unit]
    }
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    set strip {}
    foreach entry [lsort -integer $direction -index 0 $keyed] {
      lappend strip [lindex $entry 1]
    }
    lappend ordered $strip
    incr index
  }
  return $ordered
}

# Find the net that feeds the chain head, past any input port buffers
proc scan_in_net {index} {
  set bterm [[scan_block] findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {[missing $net]} {
    set net [odb::dbNet_create [scan_block] "scan_in\[$index\]"]
    $bterm connect $net
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return $net
}

# Find the buffer input that the chain tail drives, adding a buffer on the first call
proc scan_out_input {index} {
  set block [scan_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set input ""
  # Walk back only over nets that feed nothing but the port or the buffer found before, because a buffer
  # whose input net also drives logic belongs to the function, and moving its input would rewire the logic.
  while {![missing $net] && [set driver [net_driver $net]] ne "" && [is_buffer [$driver getInst]]} {
    if {[$net getITermCount] + [llength [$net getBTerms]] > 2} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
  if {$input ne ""} {
    return $input
  }
  set old [$bterm getNet]
  if {![missing $old]} {
    $bterm disconnect
    remove_dead_driver $old
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_master] "scan_out_buffer_$index"]
  set output [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  return [$buffer findITerm A]
}

# Remove a tie cell or buffer whose output no longer drives anything, and its own dead drivers
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![missing [$iterm getNet]]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {[missing $net]} {
    set net [odb::dbNet_create [scan_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch every chain from its scan input to its scan output
proc stitch_scan_chains {by_location} {
  set clk_flops {}
  set pclk_flops {}
  foreach inst [scan_flops] {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
      clk {lappend clk_flops $inst}
      pclk {lappend pclk_flops $inst}
      default {error "stitch_scan_chains: [$inst getName] is clocked from '$port', not clk or pclk"}
    }
  }
  # Give the pclk flops the last chain to themselves, so that no chain changes clock
  set chains [split_units [scan_units $clk_flops] [expr {$::scan_chain_count - 1}] $by_location]
  lappend chains {*}[split_units [scan_units $pclk_flops] 1 $by_location]

  foreach inst [scan_flops] {
    [$inst findITerm SI] disconnect
  }
  set index 0
  foreach chain $chains {
    set previous [scan_in_net $index]
    set length 0
    foreach unit $chain {
      foreach inst $unit {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        incr length
      }
    }
    set tail [scan_out_input $index]
    set old [$tail getNet]
    $tail disconnect
    if {![missing $old]} {
      remove_dead_driver $old
    }
    $tail connect $previous
    puts "scan chain $index: $length flops"
    incr index
  }
}
