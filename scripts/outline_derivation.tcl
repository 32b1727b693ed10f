# utilization of the linked netlist in a core of the given size, flops at their scan twins' size
proc check_outline_derivation {core_width core_height} {
  global floorplan scan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # cells, scan twins and macros
  set cell_area 0.0
  set macro_area 0.0
  set scan_growth 0.0
  set inverter [$db findMaster INVx2_ASAP7_75t_R]
  set inverter_area [expr {[$inverter getWidth] / $dbu * [$inverter getHeight] / $dbu}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([^_]+)_(.+)$} [$master getName] -> base flavor] && [dict exists $scan(twins) $base]} {
      set twin [$db findMaster "[dict get $scan(twins) $base]_$flavor"]
      set twin_area [expr {[$twin getWidth] / $dbu * [$twin getHeight] / $dbu}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
      if {[$master findMTerm QN] eq "NULL"} {
        set scan_growth [expr {$scan_growth + $inverter_area}]
      }
    }
  }

  # taps of the fixed core
  set tap [$db findMaster $::tech_tap_cell]
  set tap_area [expr {[$tap getWidth] / $dbu * [$tap getHeight] / $dbu}]
  set rows [expr {floor($core_height / $floorplan(row_height))}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $floorplan(tap_distance))) + 2}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]

  # the outline that this netlist would be given at the aimed utilization and aspect
  set needed [expr {$cell_area + $scan_growth + $macro_area + $tap_total}]
  set derived_height [expr {sqrt($needed / $floorplan(utilization) / $floorplan(aspect))}]
  set derived_width [expr {$needed / $floorplan(utilization) / $derived_height}]
  set utilization [expr {$needed / ($core_width * $core_height)}]
  puts [format "outline: cells %.1f um2 (%.1f with scan twins), macros %.1f um2, taps %.1f um2" \
    $cell_area [expr {$cell_area + $scan_growth}] $macro_area $tap_total]
  puts [format "outline: this netlist at %.0f%% would take a core of %.3f x %.3f um" \
    [expr {100 * $floorplan(utilization)}] $derived_width $derived_height]
  puts [format "outline: %.1f%% of the fixed core of %.3f x %.3f um, aimed at %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $core_width $core_height [expr {100 * $floorplan(utilization)}] \
    [expr {100 * $floorplan(utilization_tolerance)}]]
  if {abs($utilization - $floorplan(utilization)) > $floorplan(utilization_tolerance)} {
    error [format "outline: the netlist fills %.1f%% of the fixed core, not %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}] [expr {100 * $floorplan(utilization_tolerance)}]]
  }
}
