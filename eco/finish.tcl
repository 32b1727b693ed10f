source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
read_db $eco(results)/eco_repair.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source eco/cells.tcl

set block [ord::get_db_block]
set results $eco(results)
set tech_dir [file dirname $::env(TECH)]

# the gaps that the removed fillers leave beside new cells
set before [llength [$block getInsts]]
filler_placement -prefix $eco(prefix)fill_ [dict keys [filler_masters]]
global_connect
puts "eco finish: [expr {[llength [$block getInsts]] - $before}] fillers in the gaps beside new cells"
check_placement -verbose

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  }
}
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [dict keys $physical] $results/final.v

# gds, as the base's finish stage writes it
set layer_map [file join $::env(FLOW_HOME) platforms asap7 KLayout asap7.lyt]
puts [exec $::env(PYTHON_EXE) flow/merge_gds.py $results/final.def $tech_dir/lef.txt $tech_dir/gds.txt \
  $layer_map $results/final.gds 2>@1]
