# cells of the dont-touch scan enable tree, and signal ports buffered by exactly one buffer or delay cell
proc kept_structures {} {
  set block [ord::get_db_block]
  set tree 0
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[$inst isDoNotTouch]} {
        incr tree
      }
      lappend nets [$output getNet]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      incr buffered
    }
  }
  return [dict create scan_enable_cells $tree buffered_ports $buffered]
}

proc report_kept_structures {stage before after} {
  puts [format "%s: scan enable tree %d dont-touch cells before repair, %d after; buffered ports %d before, %d after" \
    $stage [dict get $before scan_enable_cells] [dict get $after scan_enable_cells] \
    [dict get $before buffered_ports] [dict get $after buffered_ports]]
  if {[dict get $after scan_enable_cells] < [dict get $before scan_enable_cells]
      || [dict get $after buffered_ports] < [dict get $before buffered_ports]} {
    error "$stage: the repair took apart the scan enable tree or port buffers that placement built"
  }
}
