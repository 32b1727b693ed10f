# The router's setup repair otherwise sizes every cell again for area and gives back slack that an earlier
# stage bought, and its hold repair pads ends that already meet the margin. Only failing paths and ends
# that miss the margin are changed here.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

proc repair_hold {margin {beyond 0}} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -hold_beyond $beyond
}
