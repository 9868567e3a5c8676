source $::env(MCF_ROOT)/flow/halos_soft.tcl

# MACRO CLOCK GATES
# The tree builder would put the gates in front of the SRAMs on a branch of their own. Their clock
# pins leave the net now and join the register tree after it, where each SRAM's own buffer stood.
set block [ord::get_db_block]
set ::detached_clock_pins {}
set ::detached_gate_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set macros {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend macros [[$iterm getInst] getName]
    }
  }
  if {[llength $macros] == 0} continue
  if {[llength [$output getITerms]] != 2} {
    error "clock tree: gate [$inst getName] drives more than its SRAM"
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  lappend ::detached_gate_pins [list [$inst getName] [lindex $macros 0] [$net getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::detached_gate_pins] macro clock gates detached"
