source flow/settings.tcl
source $::env(TECH)
if {[info exists ::env(OUTLINE_SETTINGS)]} {
  source $::env(OUTLINE_SETTINGS)
}

read_verilog $::env(NETLIST)
link_design $design
source [file join [file dirname $::env(TECH)] after_link.tcl]

source scripts/outline_derivation.tcl
lassign $floorplan(core) core_x0 core_y0 core_x1 core_y1
if {[catch {check_outline_derivation [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]} message]} {
  puts "outline_derivation: FAIL, $message"
  exit 1
}
puts "outline_derivation: PASS"
