# repairs shared by the stages after placement, which the router's hook may extend
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
}

proc repair_hold {margin {beyond 0}} {
  repair_timing -hold -hold_margin [expr {$margin + $beyond}]
}

if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
