# Chroma offset strap

# Part the strap net from its tie cell, so that repair times the selects and both offsets
# The database refuses to change a marked cell or net, so the marks are lifted for each change.
proc strap_part {} {
  set block [ord::get_db_block]
  set net [$block findNet chroma_sixth_strap]
  if {$net eq "NULL"} {
    error "strap: no net chroma_sixth_strap"
  }
  set ::strap_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set ::strap_driver $iterm
    }
  }
  if {$::strap_driver eq ""} {
    error "strap: chroma_sixth_strap has no tie cell"
  }
  [$::strap_driver getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  $::strap_driver disconnect
  $net setDoNotTouch 1
  puts "strap: chroma_sixth_strap parted from [[$::strap_driver getInst] getName] for repair"
}

# Tie the strap again before the database is written
proc strap_tie {} {
  set net [[ord::get_db_block] findNet chroma_sixth_strap]
  if {![info exists ::strap_driver] || $::strap_driver eq ""} {
    error "strap: the strap was not parted"
  }
  $net setDoNotTouch 0
  $::strap_driver connect $net
  $net setDoNotTouch 1
  [$::strap_driver getInst] setDoNotTouch 1
  puts "strap: chroma_sixth_strap tied by [[$::strap_driver getInst] getName]"
  set ::strap_driver ""
}
