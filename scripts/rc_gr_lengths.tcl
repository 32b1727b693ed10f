source flow/settings.tcl
source $::env(TECH)

set database $::env(RC_GLOBAL_ROUTED)
set out $::env(RC_OUT)
set layers {M1 M2 M3 M4 M5 M6 M7}
file mkdir $out

read_db $database
source [file join [file dirname $::env(TECH)] after_link.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# length on each layer as the global-route estimate sees it
# Every layer but one gets no capacitance and the one gets 1 fF/um, so a net's capacitance in the
# estimate is its length on that layer in um.
set_wire_rc -signal -resistance 1e-9 -capacitance 0
set_wire_rc -clock -resistance 1e-9 -capacitance 0
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-9 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  # with two corners the estimate writes a file for each, and ss is read
  file delete {*}[glob -nocomplain $out/${layer}*.spef]
  estimate_parasitics -global_routing -spef_file $out/$layer.spef
  if {![file exists $out/${layer}_ss.spef]} {
    error "rc_gr_lengths: the estimate wrote no $out/${layer}_ss.spef"
  }
  puts "rc_gr_lengths: $layer lengths of the global-route estimate in $out/${layer}_ss.spef"
}
