# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers around them. Their clock pins leave the net now and join the register tree after it.
set ::detached_clock_pins {}
set block [ord::get_db_block]
foreach pattern $::env(MACRO_CLOCK_PINS) {
  lassign [split $pattern /] master_pattern pin_name
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::detached_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::detached_clock_pins] macro clock pins detached"
