source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
read_db $eco(results)/eco_patch.odb
source [file join [file dirname $::env(TECH)] after_link.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set results $eco(results)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops of a chain from its scan input, through the buffers and inverters between them
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco scan: chain $chain stops at [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} {
        error "eco scan: chain $chain passes [$inst getName], which is no buffer or inverter"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $flops
}

# new registers of the patch
set new {}
set channel [open $eco(patch)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "register" && [lindex $fields 3] eq "new"} {
    lappend new [list [lindex $fields 1] [lindex $fields 4]]
  }
}
close $channel

# chains 0 to 14 and their flops
set links {}
set lengths {}
foreach chain $eco(scan_chains) {
  set flops [chain_flops $chain]
  dict set lengths $chain [llength $flops]
  foreach flop $flops {
    lappend links [list $chain $flop {*}[centre $flop]]
  }
}
set all_chains [lsort -integer [concat $eco(scan_chains) $scan(cfg_chain)]]
dict set lengths $scan(cfg_chain) [llength [chain_flops $scan(cfg_chain)]]
puts "eco scan: chains before, [join [lmap chain $all_chains {dict get $lengths $chain}] { }] flops"

# scan twins
# A new register is made anew as its scan twin under its own name, since odb swaps only cells of equal pins.
set swapped {}
foreach item $new {
  lassign $item name sibling
  set inst [$block findInst [db_name $name]]
  if {![regexp {^([^_]+)_(.+)$} [[$inst getMaster] getName] -> base flavor] || ![dict exists $scan(twins) $base]} {
    error "eco scan: $name has no scan twin"
  }
  set twin [$db findMaster "[dict get $scan(twins) $base]_$flavor"]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  lappend swapped [list $inst [$block findInst [db_name $sibling]]]
}

# stitching
# Each new flop goes in front of the nearest flop of chains 0 to 14, as it will be placed beside the
# register of its own context slot, and no chain takes more than its share, so that the short chains
# beside the register core keep their length.
set added {}
set touched {}
foreach item $swapped {
  lassign $item inst sibling
  lassign [centre $sibling] x y
  set best {}
  foreach link $links {
    lassign $link chain flop fx fy
    if {[dict exists $added $chain] && [llength [dict get $added $chain]] >= $eco(scan_per_chain)} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $chain $flop]
    }
  }
  if {$best eq {}} {
    error "eco scan: no chain has room for [$inst getName]"
  }
  lassign $best distance chain next
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  # the scan enable tree is kept from repair, so it is opened for the new pin alone
  set enable [[$next findITerm SE] getNet]
  set kept [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  $enable setDoNotTouch $kept
  dict set touched [$scan_in getName] 1
  dict lappend added $chain [$inst getName]
  puts [format "eco scan: %s into chain %d ahead of %s, %.1f um from its context slot" [$inst getName] $chain \
    [$next getName] [expr {$distance / 1000.0}]]
}
global_connect

# balance
foreach chain $all_chains {
  dict set lengths $chain [llength [chain_flops $chain]]
}
set core_lengths [lmap chain $eco(scan_chains) {dict get $lengths $chain}]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "eco scan: chains after, [join [lmap chain $all_chains {dict get $lengths $chain}] { }] flops"
# The stitch report, in the form of the base's placement stage, for the scan shift simulation. It is
# rewritten only when it changes, so that it stays older than a final layout that it describes.
set report {}
foreach chain $all_chains {
  set flops [chain_flops $chain]
  lappend report [format "scan: chain %2d, %4d flops, from %s to %s" $chain [llength $flops] [[lindex $flops 0] getName] \
    [[lindex $flops end] getName]]
}
puts [join $report \n]
set old {}
if {[file exists $results/eco_scan.chains]} {
  set channel [open $results/eco_scan.chains]
  set old [read $channel]
  close $channel
}
if {$old ne "[join $report \n]\n"} {
  set channel [open $results/eco_scan.chains w]
  puts $channel [join $report \n]
  close $channel
}
puts "eco scan: core chains $shortest to $longest flops"
if {$longest > (1 + $scan(balance)) * $shortest} {
  error "eco scan: chains differ by more than [expr {100 * $scan(balance)}]%"
}
foreach flop [chain_flops $scan(cfg_chain)] {
  if {[dict exists $added $scan(cfg_chain)]} {
    error "eco scan: chain $scan(cfg_chain) took a core_clk flop"
  }
}

set channel [open $results/eco_scan.touched w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel
write_db $results/eco_scan.odb
