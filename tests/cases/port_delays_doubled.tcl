# a copy of a layout with a second delay cell behind each delay cell of the input port nets, for
# port-hold-cells-bad
# Only the netlist changes, as the count reads it. The new cells stand on their originals' places.
set lefs [open [file join [file dirname $::env(TECH)] lef.txt]]
foreach line [split [read $lefs] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    read_lef $line
  }
}
close $lefs
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

set added 0
foreach inst [$block getInsts] {
  if {![string match port_hold* [$inst getName]]} {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  set copy [odb::dbInst_create $block [$inst getMaster] port_hold_doubled_$added]
  set net [odb::dbNet_create $block port_hold_doubled_$added]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$copy findITerm A] connect $out_net
  [$copy findITerm Y] connect $net
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr added
}
if {$added == 0} {
  error "port_delays_doubled: no delay cell on an input port net in $::env(HOLD_DEF)"
}
write_def $::env(HOLD_OUT)
puts "port_delays_doubled: $added delay cells added behind those on the port nets of $::env(HOLD_DEF)"
