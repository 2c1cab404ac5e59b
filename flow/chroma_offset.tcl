# Chroma offset select

set eco_name chroma_offset
source [file join $::env(PROJECT_DIR) eco eco_common.tcl]
set quant u_recon_loop.u_quant
set vt_suffix _ASAP7_75t_R

proc register_bits {name} {
  set bits {}
  set pattern "^[string map {. \\.} $name]\\\[(\[0-9\]+)\\\]\$"
  foreach key [dict keys $::registers] {
    if {[regexp $pattern $key -> bit]} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {[missing $net]} {
    eco_fail "[$inst getName] drives no net"
  }
  return $net
}

# Walk a register's output through its buffers and inverters
# Polarity 1 marks a net that carries the inverted register value. The flop's QN starts at 1, because synthesis
# maps each register to a DFFHQN whose D takes the next value. Scan inputs are not loads of the function.
proc follow_register {inst} {
  set taps [list [list [output_net $inst] 1]]
  set leaves {}
  set frontier $taps
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_flop $load] && [[$iterm getMTerm] getName] in {SI SE}} continue
        switch [cell_kind $load] {
          buffer {lappend next [list [[$load findITerm Y] getNet] $polarity]}
          inverter {lappend next [list [[$load findITerm Y] getNet] [expr {!$polarity}]]}
          default {lappend leaves [list $iterm $polarity]}
        }
      }
    }
    lappend taps {*}$next
    set frontier $next
  }
  return [list $taps $leaves]
}

# Find the quantizer lanes that a cell's output reaches
set lane_reach [dict create]
set lane_pattern "^[string map {. \\.} $quant]\\.(sum9|carry9)\\\[(\[0-7\])\\\]"

proc lanes_reached {inst} {
  set name [$inst getName]
  if {[dict exists $::lane_reach $name]} {
    return [dict get $::lane_reach $name]
  }
  dict set ::lane_reach $name {}
  set lanes {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [missing [$output getNet]]} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_flop $load]} {
        if {[regexp $::lane_pattern [register_name $load] -> - lane]} {
          lappend lanes $lane
        } else {
          lappend lanes other
        }
      } elseif {![[$load getMaster] isBlock]} {
        lappend lanes {*}[lanes_reached $load]
      }
    }
  }
  set lanes [lsort -unique $lanes]
  dict set ::lane_reach $name $lanes
  return $lanes
}

# Find the register value in the wanted polarity, nearest to a point
# The nets that the loads of the offset being built leave come first, so that their buffers keep a load. A net that
# already drives 12 inputs gets a buffer beside the new load instead, because the low positive registers feed the
# offset cells of many bits. In run r20 a tap on a hold buffer's net of 30 loads gave 215 ps of slew, so the rule
# holds for buffer outputs as for flop outputs. A polarity that no net carries gets an inverter on the flop output.
set leaving {}
proc tap {register polarity location} {
  global taps leaving
  set candidates [lmap entry [dict get $taps $register] {
    expr {[lindex $entry 1] == $polarity ? [lindex $entry 0] : [continue]}
  }]
  set preferred [lmap net $candidates {expr {[$net getName] in $leaving ? $net : [continue]}}]
  if {[llength $preferred]} {
    set candidates $preferred
  }
  set best ""
  set best_distance 0
  foreach net $candidates {
    set box [[[driver $net] getInst] getBBox]
    set distance [expr {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name "chroma_sixth_tap_[string trim [regsub -all {[^A-Za-z0-9]+} [lindex [split $register .] end] _] _]"
  if {$best eq ""} {
    set best [add_cell INVx3 ${name}_[dict size $taps]_$polarity \
      [dict create A [output_net [register $register]]] $location]
  } elseif {[$best getITermCount] > 12} {
    set best [add_cell BUFx4f ${name}_[llength [dict get $taps $register]]_$polarity [dict create A $best] $location]
  } else {
    return $best
  }
  dict lappend taps $register [list $best $polarity]
  return $best
}

proc mux {strength name select inverse chosen other location} {
  return [add_cell AO22x$strength $name [dict create A1 $select A2 $chosen B1 $inverse B2 $other] $location]
}

# Build one offset bit for a row class in the polarity of its loads
# In chroma rows the positive offset becomes pos >>> 1 and the negative one (pos | neg) & ~(pos >>> 1). Here low
# names the register that holds the positive offset at the same bit, high the one that holds it one bit up, and an
# empty name stands for a bit that is always 0.
proc negative_cell {register low high polarity strength select inverse name location} {
  if {$low ne "" && $high ne ""} {
    if {$polarity} {
      return [add_cell AO222x2 $name [dict create A1 [tap $register 1 $location] A2 [tap $low 1 $location] \
        B1 [tap $register 1 $location] B2 $inverse C1 $select C2 [tap $high 0 $location]] $location]
    }
    return [add_cell AO332x$strength $name [dict create A1 $select A2 [tap $low 0 $location] \
      A3 [tap $high 1 $location] B1 $select B2 [tap $register 0 $location] B3 [tap $high 1 $location] \
      C1 $inverse C2 [tap $register 0 $location]] $location]
  }
  if {$low ne ""} {
    if {$polarity} {
      return [add_cell OA21x2 $name [dict create A1 $inverse A2 [tap $low 1 $location] \
        B [tap $register 1 $location]] $location]
    }
    return [add_cell AO21x$strength $name [dict create A1 $select A2 [tap $low 0 $location] \
      B [tap $register 0 $location]] $location]
  }
  if {$polarity} {
    return [add_cell AO21x$strength $name [dict create A1 $select A2 [tap $high 0 $location] \
      B [tap $register 1 $location]] $location]
  }
  return [add_cell OA21x2 $name [dict create A1 $inverse A2 [tap $high 1 $location] B [tap $register 0 $location]] \
    $location]
}

proc positive_cell {register source polarity strength select inverse name location} {
  if {$source ne ""} {
    return [mux $strength $name $select $inverse [tap $source $polarity $location] \
      [tap $register $polarity $location] $location]
  }
  if {$polarity} {
    return [add_cell OR2x2 $name [dict create A $select B [tap $register 1 $location]] $location]
  }
  return [add_cell AND2x2 $name [dict create A $inverse B [tap $register 0 $location]] $location]
}

puts "chroma_offset: chroma AC offset on block [$block getName]"

# Check the offset registers
if {![missing [$block findInst chroma_sixth_tag]]} {
  eco_fail "the netlist already has the change (cell chroma_sixth_tag)"
}
# The base quantizer loads equal AC and DC offsets, so synthesis keeps only the DC registers.
foreach kind {ac_pos ac_neg} {
  if {[llength [register_bits $quant.offset_$kind]]} {
    eco_fail "the netlist has $quant.offset_$kind registers, and this change expects them merged into the DC ones"
  }
}
set all_bits {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend all_bits $bit
}
set neg_bits [register_bits $quant.offset_dc_neg]
if {$neg_bits ne $all_bits} {
  eco_fail "$quant.offset_dc_neg has bits {$neg_bits}, not 0 to 26"
}
set pos_bits [register_bits $quant.offset_dc_pos]

# Find the register that holds each positive offset bit
# The positive offset is floor(2^(15 + qe) / 3) for qe up to 11, and 0 beyond the table. Synthesis merges the bits
# that follow qe alike into one register and drops the bits that are always 0, so each bit is matched to the
# register of the same table. A bit that matches no register, or two, stops the change.
proc offset_table {bit} {
  set table {}
  for {set qe 0} {$qe < 16} {incr qe} {
    set third [expr {$qe < 12 ? (1 << (15 + $qe)) / 3 : 0}]
    append table [expr {($third >> $bit) & 1}]
  }
  return $table
}

set holder [dict create]
foreach bit $all_bits {
  set table [offset_table $bit]
  if {$bit in $pos_bits} {
    dict set holder $bit "$quant.offset_dc_pos\[$bit\]"
  } elseif {![string match *1* $table]} {
    dict set holder $bit ""
  } else {
    set matches [lmap other $pos_bits {expr {[offset_table $other] eq $table ? $other : [continue]}}]
    if {[llength $matches] != 1} {
      eco_fail "positive offset bit $bit matches registers {$matches}, not exactly one"
    }
    dict set holder $bit "$quant.offset_dc_pos\[[lindex $matches 0]\]"
  }
}
dict set holder 27 [dict get $holder 26]
puts "chroma_offset: offset registers: negative bits 0 to 26, positive bits [join $pos_bits {, }]"

# Find the row tags of stage 8
# Synthesis names the transform's component and row registers after its outputs.
set comp_low [register u_recon_loop.u_fwd_xform.coef_comp\[0\]]
set comp_high [register u_recon_loop.u_fwd_xform.coef_comp\[1\]]
set row_high [register u_recon_loop.u_fwd_xform.coef_h]

# Follow every offset register to its loads
set taps [dict create]
set leaves [dict create]
foreach bit $all_bits {
  foreach kind {neg pos} {
    set name "$quant.offset_dc_$kind\[$bit\]"
    if {![dict exists $registers $name]} continue
    lassign [follow_register [register $name]] register_taps register_leaves
    dict set taps $name $register_taps
    dict set leaves $name $register_leaves
  }
}

# Index the nets that carry a negative offset bit, to tell which bit a shared load serves
set negative_nets [dict create]
foreach bit $all_bits {
  foreach entry [dict get $taps "$quant.offset_dc_neg\[$bit\]"] {
    dict set negative_nets [[lindex $entry 0] getName] $bit
  }
}

# Classify the loads by the lanes they reach
# Lane 0 takes the DC offset in the lo row and the AC offset in the hi row, and lanes 1 to 7 always take the AC
# offset. A load that feeds lane 0 and another lane cannot take both, so the change stops there.
proc row_class {name iterm} {
  set load [$iterm getInst]
  if {[is_flop $load]} {
    eco_fail "$name feeds register [register_name $load] directly"
  }
  set lanes [lanes_reached $load]
  if {"other" in $lanes} {
    eco_fail "$name reaches registers outside the quantizer lanes through [$load getName]"
  }
  if {![llength $lanes]} {
    eco_fail "$name feeds [$load getName], which reaches no quantizer lane"
  }
  if {$lanes eq "0"} {
    return row0
  }
  if {"0" in $lanes} {
    eco_fail "[$load getName] on $name serves lane 0 and lanes [lsearch -all -inline -not $lanes 0]"
  }
  return lanes
}

# Find the loads of a cell's output, past buffers
proc cell_loads {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[cell_kind $load] eq "buffer"} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# Collect the loads that each new offset net takes
# A positive register that holds several bits can need a different chroma value for each, and then each load of it
# is copied once for every further value, the copy taking the loads of those bits.
set demands [dict create]
set copies {}
set leaf_count 0
foreach bit $all_bits {
  set name "$quant.offset_dc_neg\[$bit\]"
  set low [dict get $holder $bit]
  set high [dict get $holder [expr {$bit + 1}]]
  if {$low eq "" && $high eq ""} continue
  foreach leaf [dict get $leaves $name] {
    lassign $leaf iterm polarity
    dict lappend demands [list neg $bit $name $low $high [row_class $name $iterm] $polarity] $iterm
    incr leaf_count
  }
}
foreach bit $pos_bits {
  set name "$quant.offset_dc_pos\[$bit\]"
  set held [lmap position $all_bits {expr {[dict get $holder $position] eq $name ? $position : [continue]}}]
  set sources [lsort -unique [lmap position $held {dict get $holder [expr {$position + 1}]}]]
  foreach leaf [dict get $leaves $name] {
    lassign $leaf iterm polarity
    set class [row_class $name $iterm]
    incr leaf_count
    if {[llength $sources] == 1} {
      dict lappend demands [list pos $bit $name [lindex $sources 0] {} $class $polarity] $iterm
      continue
    }
    set by_source [dict create]
    foreach load [cell_loads [$iterm getInst]] {
      set served {}
      foreach input [[$load getInst] getITerms] {
        if {![$input isInputSignal] || [missing [$input getNet]]} continue
        if {[dict exists $negative_nets [[$input getNet] getName]]} {
          lappend served [dict get $negative_nets [[$input getNet] getName]]
        }
      }
      set served [lsort -unique $served]
      if {[llength $served] != 1 || $served ni $held} {
        eco_fail "cannot tell which bit of $name [[$load getInst] getName] serves (negative bits {$served})"
      }
      dict lappend by_source [dict get $holder [expr {$served + 1}]] $load
    }
    set largest ""
    dict for {source loads} $by_source {
      if {$largest eq "" || [llength $loads] > [llength [dict get $by_source $largest]]} {
        set largest $source
      }
    }
    dict lappend demands [list pos $bit $name $largest {} $class $polarity] $iterm
    dict for {source loads} $by_source {
      if {$source ne $largest} {
        lappend copies [list $iterm $loads [list pos $bit $name $source {} $class $polarity]]
      }
    }
  }
}
puts "chroma_offset: $leaf_count loads of the offset registers, [dict size $demands] new offset nets,\
 [llength $copies] loads to copy"

proc demand_center {class} {
  set insts {}
  dict for {key iterms} $::demands {
    if {[lindex $key 5] eq $class} {
      lappend insts {*}[lmap iterm $iterms {$iterm getInst}]
    }
  }
  return [center $insts]
}

# Decode the row behind the strap
# Chroma rows are those with a nonzero component tag, and lane 0 takes the AC offset only in chroma hi rows. Each
# select is ANDed with the strap net, which a tie cell holds low in the base, so every select stays 0 and every
# lane takes the base offset until a metal change ties the strap high. Each select drives some 40 to 50 offset
# cells across the lanes, so the decode sits at the tag registers and a buffer drives each select from the middle
# of its loads.
set strap [odb::dbNet_create $block chroma_sixth_strap]
set comp_low_net [output_net $comp_low]
set comp_high_net [output_net $comp_high]
set row_high_net [output_net $row_high]
set tag_location [center [list $comp_low $comp_high $row_high]]
set lanes_location [demand_center lanes]
set row0_location [demand_center row0]
set chroma_tag [add_cell NAND2x2 chroma_sixth_tag [dict create A $comp_low_net B $comp_high_net] $tag_location]
set chroma [add_cell BUFx6f chroma_sixth_row [dict create A [add_cell AND2x2 chroma_sixth_row_select \
  [dict create A $chroma_tag B $strap] $tag_location]] $lanes_location]
set luma [add_cell BUFx6f chroma_sixth_other_row [dict create A [add_cell NAND2x2 chroma_sixth_other_select \
  [dict create A $chroma_tag B $strap] $tag_location]] $lanes_location]
set chroma_hi_tag [add_cell AOI21x1 chroma_sixth_hi_tag \
  [dict create A1 $comp_low_net A2 $comp_high_net B $row_high_net] $tag_location]
set chroma_hi [add_cell BUFx4f chroma_sixth_hi_row [dict create A [add_cell AND2x2 chroma_sixth_hi_select \
  [dict create A $chroma_hi_tag B $strap] $tag_location]] $row0_location]
set not_chroma_hi [add_cell BUFx4f chroma_sixth_other_hi_row [dict create A [add_cell NAND2x2 \
  chroma_sixth_other_hi_select [dict create A $chroma_hi_tag B $strap] $tag_location]] $row0_location]
puts "chroma_offset: row decode from [register_name $comp_low], [register_name $comp_high] and [register_name $row_high]"

# Copy the shared loads that serve bits of another chroma value
foreach copy $copies {
  lassign $copy iterm loads key
  set original [$iterm getInst]
  set name "chroma_sixth_copy_[llength $added]"
  set pins [dict create]
  foreach input [$original getITerms] {
    if {[$input isInputSignal] && ![missing [$input getNet]]} {
      dict set pins [[$input getMTerm] getName] [$input getNet]
    }
  }
  set net [add_cell [regsub {_ASAP7_75t_\w+$} [[$original getMaster] getName] {}] $name $pins \
    [center [list $original]]]
  foreach load $loads {
    mark_changed [$load getNet]
    $load disconnect
    $load connect $net
  }
  dict lappend demands $key [[lindex $added end] findITerm [[$iterm getMTerm] getName]]
}

# Build each offset net and move its loads
set moved 0
dict for {key iterms} $demands {
  lassign $key kind bit register other_low other_high class polarity
  if {$class eq "lanes"} {
    set select $chroma
    set inverse $luma
    set strength 2
    set name "chroma_sixth_ac_${kind}_$bit"
  } else {
    set select $chroma_hi
    set inverse $not_chroma_hi
    set strength 1
    set name "chroma_sixth_row0_${kind}_$bit"
  }
  if {$kind eq "pos" && $other_low ne ""} {
    append name "_from_[regsub -all {\D} [lindex [split $other_low .] end] {}]"
  }
  if {$polarity} {
    append name _inverted
  }
  set location [center [lmap iterm $iterms {$iterm getInst}]]
  set leaving [lsort -unique [lmap iterm $iterms {
    expr {[missing [$iterm getNet]] ? [continue] : [[$iterm getNet] getName]}
  }]]
  if {$kind eq "neg"} {
    set net [negative_cell $register $other_low $other_high $polarity $strength $select $inverse $name $location]
  } else {
    set net [positive_cell $register $other_low $polarity $strength $select $inverse $name $location]
  }
  foreach iterm $iterms {
    if {![missing [$iterm getNet]]} {
      mark_changed [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    incr moved
  }
}
puts "chroma_offset: $moved loads moved to [dict size $demands] new offset nets"

# Remove buffers and inverters left without loads
set removed {}
set again 1
while {$again} {
  set again 0
  dict for {name register_taps} $taps {
    set kept {}
    foreach entry $register_taps {
      set net [lindex $entry 0]
      set source [driver $net]
      if {[$net getITermCount] == 1 && ![llength [$net getBTerms]] && [cell_kind [$source getInst]] ne "logic"} {
        set inst [$source getInst]
        lappend removed "[$inst getName] ([[$inst getMaster] getName])"
        mark_changed [[$inst findITerm A] getNet]
        dict unset changed_nets [$net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set again 1
      } else {
        lappend kept $entry
      }
    }
    dict set taps $name $kept
  }
}

# Report the change
set by_master [dict create]
foreach inst $added {
  dict incr by_master [[$inst getMaster] getName]
}
puts "chroma_offset: summary: [llength $added] cells added, [llength $removed] removed, [dict size $changed_nets] nets changed"
foreach master [lsort [dict keys $by_master]] {
  puts [format "chroma_offset:   added %-24s %3d" $master [dict get $by_master $master]]
}
foreach cell $removed {
  puts "chroma_offset:   removed $cell"
}

# Tie the strap low, with a spare high tie beside it
# The strap net and both ties are marked do-not-touch, so that no repair buffers, resizes or removes them.
set low_tie [odb::dbInst_create $block [$db findMaster TIELOx1$vt_suffix] chroma_sixth_strap_lo]
[$low_tie findITerm L] connect $strap
set high_tie [odb::dbInst_create $block [$db findMaster TIEHIx1$vt_suffix] chroma_sixth_strap_hi]
$low_tie setDoNotTouch 1
$high_tie setDoNotTouch 1
$strap setDoNotTouch 1

# Leave the new cells to global placement
foreach inst $added {
  $inst setPlacementStatus UNPLACED
}
puts "chroma_offset: strap [$strap getName] tied low by [$low_tie getName], [$high_tie getName] spare"
