# repairs that the stages after placement share; the router's hook may give them further options
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
}

proc repair_hold {margin {beyond 0}} {
  repair_timing -hold -hold_margin [expr {$margin + $beyond}]
}

if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
