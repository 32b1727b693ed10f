# placement of new cells on the routed database, shared by the placement and repair stages

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc filler_masters {} {
  set masters {}
  foreach name $::tech_fill_cells {
    regsub {_[A-Z]+$} $name {} base
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match ${base}_* [$master getName]]} {
          dict set masters [$master getName] 1
        }
      }
    }
  }
  return $masters
}

# Places the new cells near the pins that they connect to, with every other cell locked. Every filler comes
# out for legalization, and each one that no new cell overlaps goes back under its own name, so that only
# the fillers where new cells go are lost. Returns those.
proc place_new_cells {new} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set status {}
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  set is_new {}
  foreach inst $new {
    dict set is_new [$inst getName] 1
  }

  set masters [filler_masters]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [[$inst getMaster] getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }

  # first places, at the centre of each net's placed pins, over a few passes for cells between new cells
  set first_place {}
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set pin_count 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $is_new [$other_inst getName]]} {
            if {![dict exists $first_place [$other_inst getName]]} {
              continue
            }
            lassign [dict get $first_place [$other_inst getName]] px py
          } else {
            lassign [centre $other_inst] px py
          }
          set net_x [expr {$net_x + $px}]
          set net_y [expr {$net_y + $py}]
          incr pin_count
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found px py
          if {$found} {
            set net_x [expr {$net_x + $px}]
            set net_y [expr {$net_y + $py}]
            incr pin_count
          }
        }
        if {$pin_count > 0} {
          set sum_x [expr {$sum_x + $net_x / $pin_count}]
          set sum_y [expr {$sum_y + $net_y / $pin_count}]
          incr count
        }
      }
      if {$count > 0} {
        dict set first_place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $new {
    if {![dict exists $first_place [$inst getName]]} {
      error "eco: [$inst getName] connects to nothing that is placed"
    }
    lassign [dict get $first_place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] ne "NONE"} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }

  set rows {}
  foreach inst $new {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set removed {}
  foreach filler $fillers {
    lassign $filler name master location orient filler_status
    lassign $location x y
    set width [[$db findMaster $master] getWidth]
    set overlap 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set overlap 1
          break
        }
      }
    }
    if {$overlap} {
      lappend removed [list $name $master]
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $filler_status
    incr restored
  }
  global_connect
  puts "eco: [llength $new] new cells placed, [llength $removed] fillers removed where they go, $restored put back"
  return $removed
}

# the next drive strength of a cell's kind and threshold voltage, if the set-up lets it be used
proc stronger_master {master} {
  if {![regexp {^(.+)x(p?[0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base size fast flavor]} {
    return NULL
  }
  set drive [expr {[string map {p .} [regsub {^p} $size 0p]]}]
  set best NULL
  set best_drive Inf
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+)x(p?[0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$other getName] -> other_base other_size - other_flavor]} {
        continue
      }
      if {$other_base ne $base || $other_flavor ne $flavor || [$other getName] in $::tech_dont_use} {
        continue
      }
      set other_drive [expr {[string map {p .} [regsub {^p} $other_size 0p]]}]
      if {$other_drive > $drive && $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# A start cell takes a stronger master only in place: the sites that it grows into on its right hold
# fillers alone, and those are taken out. Returns the fillers taken out, or -1 where it does not fit.
proc resize_in_place {inst master} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set low [$box xMax]
  set high [expr {[$box xMin] + [$master getWidth]}]
  set fillers {}
  if {$high > $low} {
    set core [$block getCoreArea]
    if {$high > [$core xMax]} {
      return -1
    }
    set masters [filler_masters]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin] || [$other_box xMax] <= $low || [$other_box xMin] >= $high || $other eq $inst} {
        continue
      }
      if {![dict exists $masters [[$other getMaster] getName]]} {
        return -1
      }
      lappend fillers $other
    }
  }
  set removed {}
  foreach filler $fillers {
    lappend removed [list [$filler getName] [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient] \
      [$filler getPlacementStatus]]
    odb::dbInst_destroy $filler
  }
  # a mirrored cell would keep its right edge, so its place is set again
  set location [$inst getLocation]
  $inst swapMaster $master
  $inst setLocation {*}$location
  return $removed
}

# puts back fillers that resize_in_place took out
proc restore_fillers {fillers} {
  set block [ord::get_db_block]
  foreach filler $fillers {
    lassign $filler name master location orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
}
