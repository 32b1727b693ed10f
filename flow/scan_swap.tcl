# scan twins
# The kit's scan flops drive only QN, and odb swaps only between cells of equal pins, so each flop is
# made anew under its own name. A flop with a Q output gets an inverter behind QN, which keeps its
# state equal to the netlist's register for the equivalence check.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![regexp {^([^_]+)_(.+)$} [$master getName] -> base flavor] || ![dict exists $scan(twins) $base]} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster "[dict get $scan(twins) $base]_$flavor"]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$inst findITerm QN] connect [dict get $nets QN]
  } elseif {[dict exists $nets Q]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavor] "${name}_q"]
    set qn [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $qn
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
puts "scan: $swapped flops take their scan twins, $inverted of them behind an inverter"
dict for {master count} $kept {
  puts "scan: $count sequential cells of $master stay unscanned"
}
