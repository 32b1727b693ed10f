source flow/settings.tcl
source eco/settings.tcl
source $::env(TECH)
read_db $eco(base)
source [file join [file dirname $::env(TECH)] after_link.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set results $eco(results)
file mkdir $results

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco patch: no cell $name"
  }
  return $master
}

# the database keeps the brackets of a netlist's escaped names escaped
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

proc loads_of {net} {
  return [expr {[llength [$net getITerms]] - ([driver_of $net] ne "NULL") + [llength [$net getBTerms]]}]
}

# the patch file
set registers {}
set cells {}
set leaves {}
set channel [open $eco(patch)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 end] }
    cell { lappend cells [lrange $fields 1 end] }
    leaf { lappend leaves [lrange $fields 1 end] }
    default { error "eco patch: cannot read '$line'" }
  }
}
close $channel
puts "eco patch: [llength $registers] registers, [llength $cells] cells, [llength $leaves] leaf nets in the patch"

# nets of the changed netlist that the database already has: outputs of its registers and macros
set new_registers {}
foreach register $registers {
  lassign $register name master kind
  if {$kind eq "new"} {
    dict set new_registers $name 1
  }
}
set net_of {}
set leaf_nets {}
foreach leaf $leaves {
  lassign $leaf net kind name pin
  if {[dict exists $new_registers $name]} {
    continue
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco patch: the leaf $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco patch: $name/$pin drives no net in the database"
  }
  dict set net_of $net [$iterm getNet]
  dict set leaf_nets [[$iterm getNet] getName] [$iterm getNet]
}

proc patch_net {name} {
  global net_of block eco
  if {![dict exists $net_of $name]} {
    dict set net_of $name [odb::dbNet_create $block "$eco(prefix)[string trim $name _]"]
  }
  return [dict get $net_of $name]
}

# new registers, under the names of the changed netlist
set touched {}
set old_inputs {}
foreach register $registers {
  lassign $register name master kind sibling connections
  if {$kind eq "new"} {
    set inst [odb::dbInst_create $block [master_of $master] [db_name $name]]
    # the clock of a register of the base on the same gated clock in the changed netlist
    set clock [[[$block findInst [db_name $sibling]] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    dict set touched [$clock getName] 1
  } else {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "eco patch: the register $name is not in the database"
    }
  }
  foreach connection $connections {
    lassign [split $connection =] pin net
    set iterm [$inst findITerm $pin]
    if {$kind ne "new" && [$iterm isInputSignal]} {
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_inputs [$old getName]
      }
    }
    if {$kind eq "new" || [$iterm isInputSignal]} {
      $iterm connect [patch_net $net]
    }
  }
}

# cells of the cones
# A cell whose inputs are all nets of the database, and which a cell of the database of the same function
# already computes from those nets, is not copied: its output is that cell's. This keeps loads off the
# registers' outputs, where the copy would add a second inverter beside the base's own.
proc function_of {master} {
  regexp {^([A-Z0-9]+?)(x[0-9p]+)?f?_} $master -> function
  return $function
}

# inputs of symmetric gates may have been swapped by repair
proc pin_key {function connections} {
  set inputs {}
  foreach {pin net} $connections {
    lappend inputs [list $pin $net]
  }
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$} $function]} {
    return [lsort [lmap input $inputs {lindex $input 1}]]
  }
  return [lsort -index 0 $inputs]
}

proc existing_equal {function inputs} {
  global block
  set key [pin_key $function $inputs]
  set net [lindex $inputs 1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [function_of $master] ne $function} {
      continue
    }
    set connections {}
    set output NULL
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} {
        continue
      }
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      } else {
        lappend connections [[$other getMTerm] getName] [$other getNet]
      }
    }
    if {$output ne "NULL" && [llength $connections] == [llength $inputs] && [pin_key $function $connections] eq $key} {
      return $output
    }
  }
  return NULL
}

proc copy_cell {name master connections} {
  global block eco
  set inst [odb::dbInst_create $block [master_of $master] "$eco(prefix)[string trim $name _]"]
  foreach connection $connections {
    lassign [split $connection =] pin net
    [$inst findITerm $pin] connect [patch_net $net]
  }
}

# in order from the leaves, so that each cell's inputs are known when it is met
set count 0
set reused 0
set pending $cells
while {[llength $pending] > 0} {
  set waiting {}
  foreach cell $pending {
    lassign $cell name master connections
    set inputs {}
    set output_net {}
    set ready 1
    foreach connection $connections {
      lassign [split $connection =] pin net
      if {[[[master_of $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
        set output_net $net
      } elseif {[dict exists $net_of $net]} {
        lappend inputs $pin [dict get $net_of $net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $cell
      continue
    }
    set equal [existing_equal [function_of $master] $inputs]
    if {$equal ne "NULL" && ![dict exists $net_of $output_net]} {
      dict set net_of $output_net $equal
      dict set leaf_nets [$equal getName] $equal
      incr reused
    } else {
      copy_cell $name $master $connections
      incr count
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco patch: [llength $waiting] cells of the cones have inputs that nothing drives"
  }
  set pending $waiting
}
puts "eco patch: $reused cells of the cones are already in the database, $count copied"

# A net of the base, a leaf or the output of a cell that the patch shares, that the copied cells load
# several times drives them through a buffer of their own, so that its old loads keep their timing.
set isolated 0
dict for {name net} $leaf_nets {
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([string match $eco(prefix)* [$inst getName]] || [$inst getPlacementStatus] eq "NONE")} {
      lappend new_loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $new_loads] < $eco(isolate_loads)} {
    continue
  }
  set buffer "$eco(prefix)isolate_$isolated"
  insert_buffer -load_pins $new_loads -buffer_cell $eco(isolate_buffer) -buffer_name $buffer -net_name $buffer
  set driver [[lindex [sta::sta_to_db_pin [lindex $new_loads 0]] 0] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus NONE
    }
  }
  puts "eco patch: [llength $new_loads] new loads of $name behind a buffer"
  incr isolated
}

# Gates that no longer drive anything go, back from the registers' old inputs. Registers, macros, taps
# and fillers stay.
set removed {}
set work $old_inputs
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[loads_of $net] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] == 0} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] > 0} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend work {*}$inputs
}

global_connect

# the record of the patch, for the later stages and the frozen check's exceptions
set channel [open $results/eco_patch.removed w]
foreach item $removed {
  puts $channel [join $item \t]
}
close $channel
set channel [open $results/eco_patch.touched w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
puts "eco patch: [dict size $new_registers] new registers, [expr {[llength $registers] - [dict size $new_registers]}] registers with a new cone, $count cells added, [llength $removed] cells of the old cones removed"

write_db $results/eco_patch.odb
