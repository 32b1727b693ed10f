source flow/settings.tcl
source $::env(TECH)
read_db $results/final.odb

set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
file mkdir $views

# abstract
# Every layer that the block uses is closed over the whole die, so the top routes only to the pins at
# the edges and to the M9 straps.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# netlist
set physical {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  } else {
    incr logic
  }
}
write_verilog -remove_cells [dict keys $physical] $views/$design.v

# parasitics
# The set-up leaves its own estimate of 1 to 2 ohm on each cut. The kit's values come from the
# platform's RC script, as in the detailed route stage.
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
foreach {- cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}
close $channel
extract_parasitics -ext_model_file $::tech_rcx_rules
write_spef $views/$design.spef

set signals [lmap term [$block getBTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
puts "views: [llength $signals] signal ports, $logic instances in the netlist"
