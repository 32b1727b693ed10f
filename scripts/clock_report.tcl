set tech_dir [file dirname $::env(TECH)]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]

proc list_file {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

foreach lef [list_file $tech_dir/lef.txt] {
  read_lef $lef
}
foreach lib [list_file $tech_dir/lib_$corner.txt] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
source $tech_dir/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set channel [open $::env(TECH)]
  regexp {set ::tech_rcx_rules (\S+)} [read $channel] -> rules
  close $channel
  extract_parasitics -ext_model_file $rules
  set spef [file join [file dirname $::env(CLOCK_DEF)] reports clock_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# a pin's latency, midway between its early and late arrival
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# clock pins with no tree cell between them and their port
set bare 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
        incr bare
      }
    }
  }
}

puts [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  set gates {}
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros [latency $pin]
    } else {
      lappend registers [latency $pin]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $name] >= 0} {
      lappend gates [latency $pin]
    }
  }
  foreach {kind values} [list registers $registers macros $macros gates $gates] {
    if {$values eq {}} {
      continue
    }
    lassign [spread $values] low mean high
    puts [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  if {$registers ne {}} {
    lassign [spread $registers] low mean high
    foreach {kind values} [list macros $macros] {
      foreach value $values {
        if {abs($value - $mean) > 0.05 * [get_property $clock period]} {
          puts [format "%-10s %-6s macro pin %.1f ps from the registers' mean" $name $corner [expr {$value - $mean}]]
        }
      }
    }
  }
}

if {$bare > 0} {
  puts "clock_report: $bare register or macro clock pins hang on a clock port with no tree"
  exit 1
}
