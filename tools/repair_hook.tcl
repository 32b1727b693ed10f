# Only failing paths and ends short of the margin are repaired. Otherwise the router sizes every cell
# again for area, giving back slack that an earlier stage bought, and pads ends that already meet the margin.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

proc repair_hold {margin {beyond 0}} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -hold_beyond $beyond
}
