# a copy of a layout with the loads of the core port enable's release stage cut off, for reset-ports-bad
source flow/settings.tcl
source $::env(TECH)
read_db $::env(RESET_DB)
set block [ord::get_db_block]

set flop {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_reset_sync\.release_stage\\?\[1\\?\]\$} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq {}} {
  error "port_enable_cut: no second release stage of the core reset synchronizer in $::env(RESET_DB)"
}

set cut 0
foreach iterm [$flop getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load getInst] ne $flop} {
      $load disconnect
      incr cut
    }
  }
}
write_db $::env(RESET_OUT)
puts "port_enable_cut: $cut loads cut off [$flop getName] in $::env(RESET_DB)"
