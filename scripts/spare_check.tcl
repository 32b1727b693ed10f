source flow/settings.tcl

set lefs [open [file join [file dirname $::env(TECH)] lef.txt]]
foreach line [split [read $lefs] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    read_lef $line
  }
}
close $lefs
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set problems {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# groups by name
set groups [dict create]
set flavor_counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^[string map {. \\.} $spare(prefix)](\[0-9\]+)_(\[A-Za-z0-9\]+)_\[0-9\]+\$" $name -> group type]} {
    continue
  }
  dict lappend groups $group $inst
}

# The bad case takes out every group whose centre lies in a box given in microns, as if a region had
# been left without spares.
if {[info exists ::env(SPARE_DELETE_BOX)] && $::env(SPARE_DELETE_BOX) ne ""} {
  lassign $::env(SPARE_DELETE_BOX) x1 y1 x2 y2
  set deleted 0
  dict for {group members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [centre $inst] 0}]] / [llength $members] / $units}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [centre $inst] 1}]] / [llength $members] / $units}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      foreach inst $members {
        odb::dbInst_destroy $inst
      }
      dict unset groups $group
      incr deleted
    }
  }
  puts "spare_check: $deleted groups deleted in ($x1 $y1) to ($x2 $y2) um"
}

# every group whole, inputs tied, outputs open
set wanted [dict create]
dict for {type count} $spare(group) {
  dict set wanted ${type}_$spare(flavor) $count
}
set wanted_dense $wanted
dict for {type count} $spare(dense_extra) {
  dict incr wanted_dense ${type}_$spare(flavor) $count
}
set flops 0
dict for {group members} $groups {
  set found [dict create]
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
    dict incr flavor_counts [lindex [split [[$inst getMaster] getName] _] end]
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$master isSequential]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[string match TIELO* [$master getName]]} {
          continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend problems "[$inst getName]/$pin drives [$net getName]"
        }
      } elseif {$net eq "NULL"} {
        lappend problems "[$inst getName]/$pin is open"
      } elseif {[set driver [driver_of $net]] eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
        lappend problems "[$inst getName]/$pin is not on a tie cell"
      }
    }
    if {[$master isSequential]} {
      incr flops
      set d [[$inst findITerm D] getNet]
      if {$d eq "NULL" || [set driver [driver_of $d]] eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
        lappend problems "[$inst getName]/D is not on a tie cell"
      }
      foreach pin {CLK SE SI QN} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          lappend problems "[$inst getName]/$pin is open"
        }
      }
    }
  }
  if {[lsort -stride 2 $found] ni [list [lsort -stride 2 $wanted] [lsort -stride 2 $wanted_dense]]} {
    lappend problems "group $group holds [lsort -stride 2 $found]"
  }
}

# group centres
set centres {}
dict for {group members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  lappend centres [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# distance of every standard cell to its nearest group, along x and y
set worst 0.0
set worst_cell none
set total 0.0
set cells 0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match $spare(prefix)* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest Inf
  foreach entry $centres {
    lassign $entry group gx gy
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [expr {$nearest / $units}]
  set total [expr {$total + $nearest}]
  incr cells
  if {$nearest > $spare(reach)} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}

set spare_cells [tcl::mathop::+ 0 {*}[lmap {group members} $groups {llength $members}]]
puts [format "spare_check: %d groups, %d spare cells (%d flops), Vt %s" [dict size $groups] $spare_cells $flops \
  [join [lmap {flavor count} $flavor_counts {format "%s %d" $flavor $count}] ", "]]
puts [format "spare_check: %d standard cells, nearest group at %.1f um on average, at most %.1f um (%s)" \
  $cells [expr {$cells ? $total / $cells : 0}] $worst $worst_cell]
foreach problem [lrange $problems 0 19] {
  puts "spare_check: $problem"
}
if {$cells == 0 || [dict size $groups] == 0} {
  lappend problems "no standard cells or no spare groups"
}
if {$beyond > 0} {
  lappend problems "beyond"
  puts [format "spare_check: FAIL, %d cells lie farther than %.0f um from a group" $beyond $spare(reach)]
}
if {[llength $problems] > 0} {
  puts "spare_check: FAIL, [llength $problems] problems"
  exit 1
}
puts [format "spare_check: PASS, every cell within %.0f um of a group" $spare(reach)]
