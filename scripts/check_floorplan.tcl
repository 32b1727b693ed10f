source flow/settings.tcl

set lefs [open [file join [file dirname $::env(TECH)] lef.txt]]
foreach line [split [read $lefs] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    read_lef $line
  }
}
close $lefs
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
set checks 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc check {condition message} {
  global checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# utilization
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]]} {
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]
check {abs($utilization - $floorplan(utilization)) <= $floorplan(utilization_tolerance)} \
  [format "utilization %.1f%% is not about %.0f%%" [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]

# macros and halos
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
    set halo [$inst getHalo]
    set least [expr {round($floorplan(macro_halo) * [$block getDbUnitsPerMicron])}]
    check {$halo ne "NULL" && [$halo xMin] >= $least && [$halo yMin] >= $least && [$halo xMax] >= $least && [$halo yMax] >= $least} \
      "macro [$inst getName] has no halo of $floorplan(macro_halo) um"
  }
}
check {[dict size $macros] == 8} "[dict size $macros] macros, not 8"

proc find_macro {pattern} {
  global macros
  set found [lmap name [dict keys $macros] {expr {[string match $pattern $name] ? [dict get $macros $name] : [continue]}}]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# pairs: way 0 mirrored with its pins east, way 1 as drawn with its pins west, a channel between them
proc check_pair {pattern} {
  set west [find_macro [format $pattern 0]]
  set east [find_macro [format $pattern 1]]
  check {$west ne "NULL" && $east ne "NULL"} "no pair of macros [format $pattern *]"
  if {$west eq "NULL" || $east eq "NULL"} {
    return {}
  }
  check {[$west getOrient] eq "MY"} "[$west getName] is [$west getOrient], not mirrored (MY)"
  check {[$east getOrient] eq "R0"} "[$east getName] is [$east getOrient], not R0"
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  check {$channel >= 14.0} [format "channel of %s is %.2f um" [format $pattern *] $channel]
  return [list [[$west getBBox] xMin] [[$west getBBox] yMin]]
}

set previous {}
foreach class $floorplan(tlb_classes) {
  set corner [check_pair [format $floorplan(tlb_way_pattern) $class %s]]
  if {$corner ne {} && $previous ne {}} {
    check {[lindex $corner 0] > [lindex $previous 0] && [lindex $corner 1] == [lindex $previous 1]} \
      "TLB pair $class is not east of the one before it in the macro band"
  }
  set previous $corner
}
set cache [check_pair $floorplan(walk_cache_pattern)]
if {$cache ne {} && $previous ne {}} {
  check {[lindex $cache 1] < [lindex $previous 1]} "walk-cache pair is not south of the macro band"
}

# band fill
# The bands beside the macro band are sized from their units' areas, so both should come out about as full.
set way [find_macro [format $floorplan(tlb_way_pattern) [lindex $floorplan(tlb_classes) 0] 0]]
if {$way ne "NULL"} {
  set band_bottom [[$way getBBox] yMin]
  set band_top [[$way getBBox] yMax]
  set band_used [dict create south 0.0 north 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y < $band_bottom ? "south" : ($y > $band_top ? "north" : "")}]
    if {$band ne ""} {
      dict set band_used $band [expr {[dict get $band_used $band] + [$box getDX] * double([$box getDY])}]
    }
  }
  set band_area [dict create \
    south [expr {[$core dx] * double($band_bottom - [$core yMin])}] \
    north [expr {[$core dx] * double([$core yMax] - $band_top)}]]
  foreach band {south north} {
    set fill($band) [expr {100 * [dict get $band_used $band] / [dict get $band_area $band]}]
    puts [format "band %s: %.1f%% of %.0f um2" $band $fill($band) [microns [microns [dict get $band_area $band]]]]
  }
  check {abs($fill(south) - $fill(north)) <= $floorplan(band_fill_tolerance)} \
    [format "south band %.1f%% and north band %.1f%% full, more than %.0f points apart" $fill(south) $fill(north) \
      $floorplan(band_fill_tolerance)]
}

# pins
set die [$block getDieArea]
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set sides {
  l1_* north reg_* north core_clk north cfg_clk north core_rst_n north cfg_rst_n north scan_* north
  axi_* south bus_in* west bus_out* east
}
set top_signal [layer_number [lindex [split $route(signal_layers) -] 1]]
set port_x [dict create]
set per_layer [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [expr {[llength [$bterm getBPins]] ? [[lindex [$bterm getBPins] 0] getBoxes] : {}}]
  if {$boxes eq {}} {
    fail "port $name is not placed"
    continue
  }
  set layer [[lindex $boxes 0] getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    check {[$layer getName] eq "M9"} "supply pin $name is on [$layer getName], not M9"
    continue
  }
  check {[$layer getRoutingLevel] <= $top_signal} "port $name is on [$layer getName], above the signal layers"
  set side [pin_side $bterm]
  set wanted none
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  check {$side eq $wanted} "port $name is on the $side edge, not $wanted"
  dict incr per_layer "$side [$layer getName]"
  if {[regexp {^l1_([0-3])_} $name -> port]} {
    dict lappend port_x $port [[lindex $boxes 0] xMin]
  }
}
for {set port 1} {$port < 4} {incr port} {
  set before [expr {[dict exists $port_x [expr {$port - 1}]] ? [tcl::mathfunc::max {*}[dict get $port_x [expr {$port - 1}]]] : 0}]
  set after [expr {[dict exists $port_x $port] ? [tcl::mathfunc::min {*}[dict get $port_x $port]] : 0}]
  check {$after > $before} "L1 port $port does not follow port [expr {$port - 1}] from west to east"
}
dict for {key count} $per_layer {
  lassign $key side layer_name
  set layer [$tech findLayer $layer_name]
  set span [expr {$side in {north south} ? [$die dx] : [$die dy]}]
  set tracks [expr {$span / double([$layer getPitch])}]
  check {$count < $pins(track_share) * $tracks} "$count pins on $layer_name at the $side edge take a quarter of its tracks"
}

# through-bus fences
set core_box [$block getCoreArea]
foreach {side pattern} $floorplan(bus_stage_patterns) {
  set region [$block findRegion bus_stage_$side]
  check {$region ne "NULL"} "no fence bus_stage_$side"
  if {$region eq "NULL"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set width [microns [$box getDX]]
  check {$width <= $floorplan(fence_width) + 0.01} "fence bus_stage_$side is $width um wide"
  if {$side eq "west"} {
    check {[$box xMin] == [$core_box xMin]} "fence bus_stage_west is not on the west edge of the core"
  } else {
    check {[$box xMax] == [$core_box xMax]} "fence bus_stage_east is not on the east edge of the core"
  }
  # repair may add buffers to the stage's group, never registers of other units
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set stage [string match $pattern [$inst getName]]
      check {$stage || ![[$inst getMaster] isSequential]} "register [$inst getName] is in fence bus_stage_$side"
      set bbox [$inst getBBox]
      check {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]} "[$inst getName] lies outside its fence"
      incr members $stage
    }
  }
  check {$members == $floorplan(bus_width)} "fence bus_stage_$side holds $members stage registers"
}

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net [$next getNet]
  }
  return NULL
}

proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      return [expr {[$cell findITerm CLK] ne "NULL" && [clock_of $cell] ne [clock_of $inst]}]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [llength [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] != 1} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# scan inputs and ports behind buffers and inverter pairs
# One reached through an odd number of inverters would flip the chain, so it counts as broken.
proc scan_reach {net} {
  global inverted_reach
  set found {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set next_nets {}
    foreach item $nets {
      lassign $item net parity
      foreach bterm [$net getBTerms] {
        if {!$parity} {
          lappend found $bterm
        } elseif {[string match scan_out* [$bterm getName]]} {
          incr inverted_reach
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          if {$parity} {
            incr inverted_reach
          } else {
            lappend found $iterm
          }
        } elseif {[regexp {^(BUF|HB|INV)} $master -> kind] && [[$cell findITerm Y] getNet] ne "NULL"} {
          lappend next_nets [list [[$cell findITerm Y] getNet] [expr {$kind eq "INV" ? !$parity : $parity}]]
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

set inverted_reach 0
set on_chain [dict create]
set lengths {}
for {set k 0} {$k < $scan(chains)} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  set reach [expr {$port ne "NULL" && [$port getNet] ne "NULL" ? [scan_reach [$port getNet]] : {}}]
  set chain {}
  set out_port NULL
  while {1} {
    set inputs [lmap object $reach {expr {[string match *dbITerm $object] ? $object : [continue]}}]
    set ports [lmap object $reach {expr {[string match *dbBTerm $object] ? $object : [continue]}}]
    if {[llength $inputs] != 1} {
      if {[llength $ports] == 1} {
        set out_port [lindex $ports 0]
      }
      break
    }
    set next [[lindex $inputs 0] getInst]
    if {[dict exists $on_chain $next]} {
      break
    }
    dict set on_chain $next $k
    lappend chain $next
    set reach [scan_reach [[$next findITerm QN] getNet]]
  }
  check {[llength $chain] > 0 && $out_port ne "NULL" && [$out_port getName] eq "scan_out\[$k\]"} \
    "scan chain $k does not run from scan_in\[$k\] to scan_out\[$k\]"
  if {[llength $chain] == 0} {
    continue
  }
  set wanted [expr {$k == $scan(cfg_chain) ? $scan(cfg_clock) : $scan(core_clock)}]
  set strangers [llength [lmap inst $chain {expr {[clock_of $inst] ne $wanted ? $inst : [continue]}}]]
  check {$strangers == 0} "scan chain $k holds $strangers flops not on $wanted"
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    check {![first_stage $end]} "scan chain $k ends on the synchronizer first stage [$end getName]"
  }
  if {$k != $scan(cfg_chain)} {
    lappend lengths [llength $chain]
  }
  puts "scan chain $k: [llength $chain] flops"
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain $inst]} {
    incr loose
  }
}
check {$loose == 0} "$loose scan flops are on no chain"
if {[llength $lengths] == $scan(chains) - 1} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$longest <= (1 + $scan(balance)) * $shortest} "core scan chains run from $shortest to $longest flops"
check {$inverted_reach == 0} "$inverted_reach scan inputs or ports hang behind an odd number of inverters"
}

# routing layers
foreach setting {signal_layers clock_layers} {
  set top [lindex [split $route($setting) -] 1]
  check {[layer_number $top] <= [layer_number M7]} "route($setting) reaches $top, above M7"
}
set high_wires 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[[$shape cget -layer] getRoutingLevel] > [layer_number M7]} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "$high_wires signal wires above M7"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
