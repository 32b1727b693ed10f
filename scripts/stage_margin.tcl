# stage_margin STAGE gives the stage's setup margin in ps from the margin table
proc stage_margin {stage} {
  set table flow/stage_margins.tcl
  if {![file exists $table]} {
    error "no margin table $table"
  }
  source $table
  if {![info exists stage_margins($stage)]} {
    error "the margin table $table has no margin for $stage"
  }
  return $stage_margins($stage)
}

# add_setup_uncertainty CLOCK MARGIN raises the setup uncertainty that the constraints gave CLOCK by MARGIN ps.
# The timer has no property for it, so the value is read back from the constraints as written.
proc add_setup_uncertainty {clock margin} {
  set file [file join [pwd] build stage_margin_[pid].sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set base {}
  foreach line [split $text \n] {
    if {[regexp {^set_clock_uncertainty\s+-setup\s+(\S+)\s+(.*)$} $line -> value objects]
        && [regexp "\\m$clock\\M" $objects]} {
      set base $value
    }
  }
  if {$base eq {}} {
    error "no setup uncertainty on $clock in the constraints"
  }
  set_clock_uncertainty -setup [expr {$base + $margin}] [get_clocks $clock]
  puts [format "setup uncertainty on %s: %.1f ps from the constraints, %.1f ps with the stage margin" \
    $clock $base [expr {$base + $margin}]]
}
