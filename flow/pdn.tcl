source flow/settings.tcl
source $::env(TECH)
read_db $results/floorplan.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# resistance of the power-only layers
# The technology LEF gives M8 and M9 none, which stops the drop analysis of the grid.
foreach {layer_name resistance} $pdn(layer_resistance) {
  if {[[[ord::get_db_tech] findLayer $layer_name] getResistance] == 0} {
    set_layer_rc -layer $layer_name -resistance $resistance
  }
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
dict for {layer_name strap} $pdn(strap) {
  add_pdn_stripe -grid core -layer $layer_name \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach layers $pdn(connect) {
  set options {}
  if {[dict exists $pdn(cut_pitch) $layers]} {
    set options [list -cut_pitch [dict get $pdn(cut_pitch) $layers]]
  }
  add_pdn_connect -grid core -layers $layers {*}$options
}

# macro pins
# The M5 straps of the core grid run over the macros, which block only M1 to M4, and drop vias onto
# their M4 supply bars.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $floorplan(macro_halo)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $results/pdn.odb
write_def $results/pdn.def
