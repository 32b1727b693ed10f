# a copy of a layout with the delay cells of placement taken off the input port nets, for port-slack-bad
# The loads of each cell go back onto its input net and its wires stay, so the extraction of the layout
# still reads onto the nets that remain.
source flow/settings.tcl
source $::env(TECH)
read_db $::env(PORT_DB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![string match port_hold* [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
if {$removed == 0} {
  error "port_delays_removed: no delay cell of placement in $::env(PORT_DB)"
}
write_db $::env(PORT_OUT)
puts "port_delays_removed: $removed delay cells taken off the port nets of $::env(PORT_DB)"
