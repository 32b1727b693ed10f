set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# input pins of an instance, or the loads of a net
proc signal_inputs {object} {
  return [lmap iterm [$object getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc single_input {inst} {
  set inputs [signal_inputs $inst]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# clock of a flop: the port behind its clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root NULL
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  set driver [driver_of $net]
  if {$root eq "NULL" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set input [single_input $inst]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set root [clock_root [$clock_pin getNet]]
    } elseif {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set clock_root_of($net) $root
  return $root
}

# register that drives a net, through buffers and inverters
proc source_register {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [expr {[$inst findITerm CLK] ne "NULL" ? $inst : "NULL"}]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# scan flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock $inst
}
dict for {clock members} $flops {
  puts "scan: [llength $members] flops on $clock"
}
foreach clock [dict keys $flops] {
  if {$clock ni [list $scan(core_clock) $scan(cfg_clock)]} {
    error "scan flops on $clock, which is neither $scan(core_clock) nor $scan(cfg_clock)"
  }
}

# first stages of synchronizers: a flop loaded straight from a flop of the other clock
set first_stage [dict create]
dict for {clock members} $flops {
  foreach inst $members {
    set source [source_register [[$inst findITerm D] getNet]]
    if {$source ne "NULL"} {
      set source_clock [clock_root [[$source findITerm CLK] getNet]]
      if {$source_clock ne "NULL" && $source_clock ne $clock} {
        dict set first_stage $inst 1
      }
    }
  }
}
puts "scan: [dict size $first_stage] synchronizer first stages"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order by location
# Each chain takes a strip of flops, runs south down its west half and back north up its east half,
# so both ends stay near the scan pins on the north edge.
proc strip_order {members} {
  set placed {}
  foreach inst $members {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $placed $half end]]
  return [lmap entry [concat $down $up] {lindex $entry 0}]
}

# no chain starts or ends on a synchronizer first stage
proc clear_ends {chain} {
  global first_stage
  foreach end {first last} {
    set position [expr {$end eq "first" ? 0 : [llength $chain] - 1}]
    set step [expr {$end eq "first" ? 1 : -1}]
    set swap $position
    while {[dict exists $first_stage [lindex $chain $swap]]} {
      incr swap $step
    }
    if {$swap != $position} {
      set held [lindex $chain $position]
      lset chain $position [lindex $chain $swap]
      lset chain $swap $held
    }
  }
  return $chain
}

set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops $scan(core_clock)] {list $inst [lindex [centre $inst] 0]}]]
set core_flops [lmap entry $core_flops {lindex $entry 0}]
set core_chains [expr {$scan(chains) - 1}]
set chains [dict create]
set total [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  dict set chains $k [clear_ends [strip_order [lrange $core_flops $first $last]]]
}
dict set chains $scan(cfg_chain) [clear_ends [strip_order [dict get $flops $scan(cfg_clock)]]]

# stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell, and the buffers between it and the port, go before
# the chain end takes the port.
proc release_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    return
  }
  set buffers {}
  set nets [list $port_net]
  set tie NULL
  set net $port_net
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 0} {
      set tie $inst
      break
    }
    if {[llength $inputs] > 1} {
      error "$name is driven by [$inst getName], not by a tie"
    }
    lappend buffers $inst
    set net [[lindex $inputs 0] getNet]
    lappend nets $net
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  $bterm disconnect
  foreach net $nets {
    if {[llength [signal_inputs $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

set lengths {}
dict for {k chain} $chains {
  [[lindex $chain 0] findITerm SI] connect [port_net "scan_in\[$k\]"]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    [[lindex $chain $i] findITerm SI] connect [output_net [lindex $chain [expr {$i - 1}]]]
  }
  release_port "scan_out\[$k\]"
  [$block findBTerm "scan_out\[$k\]"] connect [output_net [lindex $chain end]]
  lappend lengths [llength $chain]
  puts [format "scan: chain %2d, %4d flops, from %s to %s" $k [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "scan: core chains $shortest to $longest flops"
if {$longest > (1 + $scan(balance)) * $shortest} {
  error "scan chains differ by more than [expr {100 * $scan(balance)}]%"
}

# scan enable tree
# The functional constraints hold scan_en at 0, and the repair leaves such a net alone, so its tree is
# built here: clusters of a few dozen pins, each under a buffer at its centre, level by level up to the port.
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set points [lmap pin $pins {list $pin {*}[pin_centre $pin]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_pins $first $size] [split_pins $second $size]]
}

proc pin_centre {iterm} {
  return [centre [$iterm getInst]]
}

proc buffer_level {net fanout master level} {
  set block [ord::get_db_block]
  set buffers {}
  set index 0
  foreach cluster [split_pins [signal_inputs $net] $fanout] {
    # instance and net need different names, or a netlist reader sees one name declared twice
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_enable_buffer_${level}_$index"]
    set output [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
    foreach pin $cluster {
      $pin disconnect
      $pin connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    set xs [lmap pin $cluster {lindex [pin_centre $pin] 0}]
    set ys [lmap pin $cluster {lindex [pin_centre $pin] 1}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# sinks of scan_en, behind the buffers and inverter pairs that placement may have put on it
proc enable_sinks {net inverted} {
  global enable_cells
  set sinks {}
  foreach load [signal_inputs $net] {
    set inst [$load getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind] && $output ne "NULL"} {
      lappend enable_cells $inst
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[enable_sinks [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
      }
    } elseif {$inverted} {
      error "[$inst getName] sees scan_en inverted"
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_cells {}
set sinks [enable_sinks $scan_enable 0]
foreach inst $enable_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $scan_enable
}
set level 0
while {[llength [signal_inputs $scan_enable]] > 1} {
  set master [expr {$level == 0 ? $scan(enable_leaf_buffer) : $scan(enable_trunk_buffer)}]
  set fanout [expr {$level == 0 ? $scan(enable_fanout) : $scan(enable_trunk_fanout)}]
  set buffers [buffer_level $scan_enable $fanout $master $level]
  puts "scan: scan_en tree level $level, [llength $buffers] buffers of $master"
  incr level
}
