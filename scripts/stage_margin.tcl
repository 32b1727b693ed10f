# stage_margin STAGE gives the stage's setup margin in ps from the margin table
proc stage_margin {stage {table flow/stage_margins.tcl}} {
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

# clock gate cells, by their gated output
proc clock_gate_cells {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

# clock_gate_advances gives each clock gate's advance in ps from the margin table
proc clock_gate_advances {{table flow/stage_margins.tcl}} {
  if {![file exists $table]} {
    error "no margin table $table"
  }
  source $table
  if {![info exists clock_gate_advance]} {
    error "the margin table $table has no clock gate advance"
  }
  return [array get clock_gate_advance]
}

# model_placement_clock TABLE gives the ideal core_clk the latency and slew that the registers see once the
# tree is built, and each clock gate's clock pin its own earlier arrival. Latency on a pin also carries on
# to the pins behind it, so each gated output is set back to the registers' latency.
proc model_placement_clock {{table flow/stage_margins.tcl}} {
  source $table
  foreach key {latency transition} {
    if {![info exists clock_model($key)]} {
      error "the margin table $table has no clock $key"
    }
  }
  set latency $clock_model(latency)
  set_clock_latency $latency [get_clocks core_clk]
  set_clock_transition $clock_model(transition) [get_clocks core_clk]

  set advances [clock_gate_advances $table]
  set gates [clock_gate_cells]
  set missing {}
  foreach gate $gates {
    set name [$gate getName]
    if {![dict exists $advances $name]} {
      lappend missing $name
      continue
    }
    set_clock_latency [expr {$latency - [dict get $advances $name]}] [get_pins $name/CLK]
    set_clock_latency $latency [get_pins $name/GCLK]
  }
  if {$missing ne {}} {
    error "no clock gate advance for [llength $missing] gates, [lrange $missing 0 2]"
  }
  if {[dict size $advances] != [llength $gates]} {
    error "the clock gate advances name [dict size $advances] gates, the design has [llength $gates]"
  }
  puts [format "clock model: core_clk at %.1f ps with a %.1f ps slew, %d clock gates ahead by %.1f to %.1f ps" \
    $latency $clock_model(transition) [llength $gates] \
    [tcl::mathfunc::min {*}[dict values $advances]] [tcl::mathfunc::max {*}[dict values $advances]]]
}
