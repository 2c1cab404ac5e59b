# Chroma AC rounding offset

set eco_name eco1
source [file join [file dirname [info script]] eco_common.tcl]

puts "eco1: chroma AC offset on block [$block getName]"

# Find the strap and its two ties
# The base builds the chroma sixth offset and its selects, with the strap net held low by chroma_sixth_strap_lo.
# The change moves the strap onto the spare high tie beside it, so only the two ties change their connections.
set strap [$block findNet chroma_sixth_strap]
set low_tie [$block findInst chroma_sixth_strap_lo]
set high_tie [$block findInst chroma_sixth_strap_hi]
if {[missing $strap] || [missing $low_tie] || [missing $high_tie]} {
  eco_fail "the base has no chroma offset strap (net chroma_sixth_strap, cells chroma_sixth_strap_lo and _hi)"
}
set low_output [$low_tie findITerm L]
set high_output [$high_tie findITerm H]
if {[missing [$low_output getNet]] || [[$low_output getNet] getName] ne [$strap getName]} {
  eco_fail "chroma_sixth_strap_lo does not drive the strap, so the netlist already has the change or another one"
}
if {![missing [$high_output getNet]]} {
  eco_fail "chroma_sixth_strap_hi is in use"
}
set loads [lmap iterm [$strap getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
if {[llength $loads] != 4} {
  eco_fail "the strap has [llength $loads] loads ([join $loads {, }]), not the four selects"
}
puts "eco1: strap loads [join $loads {, }]"

# Tie the strap high
# The database refuses a connection to a cell or net marked do-not-touch, so the marks are lifted for the change
# and set again after it.
foreach object [list $low_tie $high_tie $strap] {
  $object setDoNotTouch 0
}
$low_output disconnect
$high_output connect $strap
foreach object [list $low_tie $high_tie $strap] {
  $object setDoNotTouch 1
}
mark_changed $strap
puts "eco1: chroma_sixth_strap moved from [$low_tie getName] to [$high_tie getName]"

set ::eco_changed_nets [dict keys $changed_nets]
set ::eco_used_spares [list [$high_tie getName]]
