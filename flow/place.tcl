source flow/settings.tcl
source $::env(TECH)
source flow/repair.tcl
read_db $results/pdn.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
read_sdc $::env(SDC)
source scripts/stage_margin.tcl
add_setup_uncertainty core_clk [stage_margin place]
model_placement_clock

set block [ord::get_db_block]
file mkdir $results/reports
file delete $results/reports/place_timing.rpt

# routing layers
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# placement density
# The target follows the share of the room beside the macros that the cells need, plus headroom for
# repair and the clock tree. A stock target packs the cells into part of the core and leaves the rest empty.
set core [$block getCoreArea]
set room [expr {[$core dx] * double([$core dy])}]
set movable 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    set room [expr {$room - ([$box getDX] + [$halo xMin] + [$halo xMax]) * double([$box getDY] + [$halo yMin] + [$halo yMax])}]
  } elseif {[$inst isFixed]} {
    set room [expr {$room - $area}]
  } else {
    set movable [expr {$movable + $area}]
  }
}
set density [expr {min(0.9, $movable / $room + $place(density_headroom))}]
puts [format "placement: cells take %.1f%% of the room beside the macros, target density %.2f" [expr {100 * $movable / $room}] $density]

# global placement
global_placement -timing_driven -density $density

source flow/spares.tcl
source flow/scan_stitch.tcl

# scan enable tree
# The functional constraints hold scan_en at 0, so a repair takes the buffers of its tree for idle ones.
# One removed some and left trunk nets driving some 250 scan enable pins, so the tree stays as it was built.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_cells 0
while {$enable_nets ne {}} {
  set enable_nets [lassign $enable_nets net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    $inst setDoNotTouch 1
    lappend enable_nets [$output getNet]
    incr enable_cells
  }
}
puts "placement: $enable_cells cells of the scan enable tree kept as they stand"

# port buffers
# Global placement leaves many ports wired straight to logic. Each gets a buffer of its own, and a buffer
# whose registers stand in a fence joins that fence.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set added 0
set fenced 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  incr added
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] ne $inst && $group ne "NULL"} {
        dict set groups [$group getName] $group
      }
    }
  }
  if {[dict size $groups] == 1} {
    [lindex [dict values $groups] 0] addInst $inst
    incr fenced
  }
}
puts "placement: $added port buffers, $fenced of them in a fence"

# hold delay at input ports
source flow/hold.tcl
source flow/hold_allowance.tcl
estimate_parasitics -placement
set port_delays [pad_input_ports [array get hold_ports] [array get hold_allowance] $hold_port_allowance \
  $hold_register_allowance $place(hold_target) $place(hold_setup_room)]
puts "placement: $port_delays hold delay cells at input ports"

source flow/structures.tcl
set kept_before [kept_structures]

# repair
estimate_parasitics -placement
repair_design
global_connect
estimate_parasitics -placement
# failing paths only, as in the later stages, so that the port buffers and the scan enable tree stay
if {[sta::worst_slack -max] < 0} {
  repair_setup 0
  global_connect
}

# legal placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_kept_structures placement $kept_before [kept_structures]

# supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "supply pins without a net: $open_supplies"

# constrained endpoints
check_setup -verbose -unconstrained_endpoints -no_clock > $results/reports/place_check_setup.rpt
set report [open $results/reports/place_check_setup.rpt]
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} [read $report] -> unconstrained
close $report
puts "unconstrained endpoints: $unconstrained"

# timing by class, at the slow corner
proc fenced {side} {
  set group [[ord::get_db_block] findGroup bus_stage_$side]
  return [get_cells [lmap inst [$group getInsts] {$inst getName}]]
}
set macros [get_cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set classes [list \
  "L1 request to ingress" [list -from [get_ports l1_*_req_*]] \
  "response to L1" [list -to [get_ports {l1_*_rsp_* l1_*_req_ready}]] \
  "AXI R to capture" [list -from [get_ports {axi_arready axi_r*}]] \
  "AXI AR out" [list -to [get_ports {axi_ar* axi_rready}]] \
  "through-bus in" [list -from [get_ports bus_in*]] \
  "through-bus middle" [list -from [fenced west] -to [fenced east]] \
  "through-bus out" [list -to [get_ports bus_out*]] \
  "macro read" [list -from $macros] \
  "macro address and data" [list -to $macros] \
  "register port" [list -from [get_clocks $scan(cfg_clock)]] \
  "register to register" [list -from [all_registers] -to [all_registers]] \
  "all endpoints" {} \
]
set summary [open $results/reports/place_classes.rpt w]
foreach {class filter} $classes {
  set paths [find_timing_paths {*}$filter -corner $place(corner) -path_delay max -group_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    set line [format "%-24s %10s" $class "no path"]
  } else {
    set path [lindex $paths 0]
    set line [format "%-24s %10.1f  %s -> %s" $class [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$filter -corner $place(corner) -path_delay max -format full_clock -fields {slew capacitance fanout} \
      >> $results/reports/place_timing.rpt
  }
  puts "timing: $line"
  puts $summary $line
}
close $summary
report_tns
report_wns
set worst [sta::worst_slack -max -corner $place(corner)]
puts [format "timing: worst setup slack %.1f ps, placement aims at no worse than %.0f ps" $worst $place(wns_limit)]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.rpt

# utilization
set core_area [expr {[$core dx] * double([$core dy])}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
puts [format "utilization: %.1f%% of the core" [expr {100 * $used / $core_area}]]
report_design_area

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

if {$open_supplies > 0 || $unconstrained > 0} {
  error "placement leaves $open_supplies supply pins open and $unconstrained endpoints unconstrained"
}
