source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
read_db $eco(results)/eco_place.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]

set block [ord::get_db_block]
set results $eco(results)
file mkdir $results/reports

proc read_list {path} {
  set channel [open $path]
  set items [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $items
}

# nets to route again: every net of a new cell, and the nets whose pins the patch and the stitching changed
set new [lmap name [read_list $results/eco_place.new] {$block findInst $name}]
set nets {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set changed {}
foreach name [concat [read_list $results/eco_patch.touched] [read_list $results/eco_scan.touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
    dict set changed $name $net
  }
}
puts "eco route: [llength $new] new cells, [dict size $nets] nets to route"

# the kept nets of the scan enable tree take their new pins like any other
set kept {}
dict for {name net} $nets {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}

global_route -start_incremental

# The journal of the incremental route sees only edits made while it is open, so each new cell is moved a
# site and back, and each changed net has one pin taken off and put back.
set site [[lindex [$block getRows] 0] getSite]
foreach inst $new {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $results/reports/eco_route_congestion.rpt
detailed_route -bottom_routing_layer $::tech_route_bottom -top_routing_layer $::tech_route_top \
  -output_drc $results/reports/eco_route_drc.rpt -verbose 1

foreach net $kept {
  $net setDoNotTouch 1
}

set unrouted {}
dict for {name net} $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set report [open $results/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco route: [dict size $nets] nets routed, $violations routing violations, [llength $unrouted] nets without wires"
if {$violations > 0 || [llength $unrouted] > 0} {
  error "eco route: the routing is not clean"
}
write_db $results/eco_route.odb
