source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
read_db $eco(results)/eco_scan.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source eco/cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set results $eco(results)

# the patch's cells are the ones without a place
set new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend new $inst
  }
}
puts "eco place: [llength $new] new cells to place"

set removed [place_new_cells $new]

set channel [open $results/eco_place.new w]
foreach inst $new {
  puts $channel [$inst getName]
}
close $channel
set channel [open $results/eco_place.fillers w]
foreach item $removed {
  puts $channel [join $item \t]
}
close $channel
check_placement -verbose
write_db $results/eco_place.odb
