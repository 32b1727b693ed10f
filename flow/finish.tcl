source flow/settings.tcl
source $::env(TECH)
read_db $results/eco.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]

set block [ord::get_db_block]
set tech_dir [file dirname $::env(TECH)]

# cells with no logic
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

# gds
# The platform's technology file maps the DEF's layers, pins and labels to the kit's GDS layers.
set layer_map [file join $::env(FLOW_HOME) platforms asap7 KLayout asap7.lyt]
puts [exec $::env(PYTHON_EXE) flow/merge_gds.py $results/final.def $tech_dir/lef.txt $tech_dir/gds.txt \
  $layer_map $results/final.gds 2>@1]
