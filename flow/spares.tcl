set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [expr {round($spare(pitch) * [$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cell nearest to the mean of a set, outside the bus stage fences
proc anchor_of {members} {
  set x 0
  set y 0
  foreach member $members {
    lassign $member inst cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set best {}
  foreach member $members {
    lassign $member inst cx cy
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

# cells after global placement, by square
set squares [dict create]
set dense [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [centre $inst] x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row [expr {($y - [$core yMin]) / $pitch}]
  dict lappend squares "$column $row" [list $inst $x $y]
  set name [$inst getName]
  foreach pattern $spare(dense_units) {
    if {[string match $pattern $name]} {
      dict lappend dense "[expr {2 * ($x - [$core xMin]) / $pitch}] [expr {2 * ($y - [$core yMin]) / $pitch}]" [list $inst $x $y]
      break
    }
  }
}

set anchors {}
dict for {square members} $squares {
  if {[llength $members] >= $spare(min_cells)} {
    lappend anchors [anchor_of $members]
  }
}
set grid_groups [llength $anchors]
set dense_anchors {}
dict for {square members} $dense {
  if {[llength $members] >= $spare(dense_cells)} {
    set anchor [anchor_of $members]
    if {$anchor ni $anchors} {
      lappend anchors $anchor
      lappend dense_anchors $anchor
    }
  }
}
set anchors [lsort -command {apply {{a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} [lsearch -all -inline -not $anchors {}]]

# groups
# Every input hangs on the group's tie-low net and every output is left open. The flop takes core_clk
# and scan_en like the block's own scan flops, so the tree builder and the scan stitch treat it as one
# of them, and it stays free of dont_touch because both must reconnect its pins.
set clock [[$block findBTerm $scan(core_clock)] getNet]
set enable [[$block findBTerm scan_en] getNet]
set added [dict create]
set index 0
foreach anchor $anchors {
  set base [format "%s%02d_" $spare(prefix) $index]
  lassign [centre $anchor] x y
  set y [lindex [$anchor getLocation] 1]
  set group $spare(group)
  if {$anchor in $dense_anchors} {
    dict for {type count} $spare(dense_extra) {
      dict incr group $type $count
    }
  }
  set width 0
  dict for {type count} $group {
    incr width [expr {$count * [[$db findMaster ${type}_$spare(flavor)] getWidth]}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]

  set low [odb::dbNet_create $block ${base}low]
  dict for {type count} $group {
    for {set k 0} {$k < $count} {incr k} {
      set master [$db findMaster ${type}_$spare(flavor)]
      set inst [odb::dbInst_create $block $master $base${type}_$k]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      dict incr added $type
      if {[string match TIELO* $type]} {
        [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $low
      } elseif {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $enable
        [$inst findITerm D] connect $low
        continue
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr index
}

set cells [tcl::mathop::+ {*}[dict values $added]]
puts "spares: $index groups, $grid_groups on the grid and [expr {$index - $grid_groups}] among the dense units, $cells cells"
dict for {type count} $added {
  puts [format "spares: %5d %s_%s" $count $type $spare(flavor)]
}
