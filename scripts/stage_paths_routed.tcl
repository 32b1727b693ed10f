source flow/settings.tcl
source $::env(TECH)

read_db $::env(STAGE_DB)
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $route(corners) {
  read_spef -corner $corner $::env(STAGE_SPEF)
}
puts [format "stage_paths: %s on %s, worst setup slack %.1f ps at ss" $::env(STAGE_DB) $::env(STAGE_SPEF) \
  [sta::worst_slack -max -corner ss]]

source scripts/stage_paths.tcl
write_stage_paths $::env(STAGE_ENDPOINTS) $::env(STAGE_PATHS)
