source flow/settings.tcl
source $::env(TECH)

set database $::env(RC_GLOBAL_ROUTED)
set spef $::env(RC_SPEF)
set endpoints $::env(RC_ENDPOINTS)
set lengths $::env(RC_GR_LENGTHS)
set out $::env(RC_OUT)
set variants [expr {[info exists ::env(RC_SPLIT_VARIANTS)] ? $::env(RC_SPLIT_VARIANTS) : {}}]
file mkdir $out
foreach file [list $database $spef $endpoints $lengths] {
  if {![file exists $file]} {
    error "rc_load_split: no $file"
  }
}

read_db $database
source [file join [file dirname $::env(TECH)] after_link.tcl]
source_timing_hook
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source scripts/rc_gr_correction.tcl
set corner [sta::find_corner ss]
set clock_names [clock_nets]

set channel [open $endpoints]
set names {}
foreach line [split [read $channel] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend names [lindex [split $line \t] 0]
  }
}
close $channel

# worst path at ss to each endpoint, with the nets that carry its data
proc path_nets {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  set found [lmap object $objects {expr {[get_full_name $object] eq $name ? $object : [continue]}}]
  if {[llength $found] != 1} {
    error "rc_load_split: endpoint $name not found"
  }
  set paths [find_timing_paths -to [lindex $found 0] -path_delay max -corner ss -group_path_count 1]
  if {$paths eq {}} {
    error "rc_load_split: endpoint $name is not constrained"
  }
  set nets {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [get_full_name $net] ni $nets && ![dict exists $::clock_names [get_full_name $net]]} {
      lappend nets [get_full_name $net]
    }
  }
  return [list [format %.3f [get_property [lindex $paths 0] slack]] $nets]
}

# variants of the estimate on the path nets, each timed over the stage's estimate
if {$variants ne {}} {
  global_route_estimate $lengths $out
  set files [lsort [glob -nocomplain -directory $variants *.spef]]
  if {$files eq {}} {
    error "rc_load_split: no variants in $variants"
  }
  foreach file $files {
    read_spef -corner ss $file
    set name [file rootname [file tail $file]]
    set channel [open $variants/$name.tsv w]
    puts $channel "# setup slack at ss with the path nets of $name, written by scripts/rc_load_split.tcl"
    foreach endpoint $names {
      puts $channel "$endpoint\t[lindex [path_nets $endpoint] 0]"
    }
    close $channel
    puts [format "rc_load_split: variant %s, worst setup slack %.1f ps at ss" $name [sta::worst_slack -max -corner ss]]
  }
  exit
}

proc write_loads {file} {
  set channel [open $file w]
  puts $channel "# net\tkind\tpin_ff\twire_ff at ss, written by scripts/rc_load_split.tcl"
  foreach net [get_nets *] {
    set name [get_full_name $net]
    set kind [expr {[dict exists $::clock_names $name] ? "clock" : "signal"}]
    puts $channel [format "%s\t%s\t%.5f\t%.5f" $name $kind [expr {1e15 * [$net pin_capacitance $::corner max]}] \
      [expr {1e15 * [$net wire_capacitance $::corner max]}]]
  }
  close $channel
}

# extraction
foreach corner_name $route(corners) {
  read_spef -corner $corner_name $spef
}
set paths {}
foreach name $names {
  dict set paths $name extracted [path_nets $name]
}
write_loads $out/loads_extracted.tsv
puts [format "rc_load_split: extraction read, worst setup slack %.1f ps at ss" [sta::worst_slack -max -corner ss]]

# estimate as the global-route stage makes it
global_route_estimate $lengths $out
foreach name $names {
  dict set paths $name estimate [path_nets $name]
}
write_loads $out/loads_estimate.tsv
set channel [open $out/critical.tsv w]
puts $channel "# net\tlength factor\tcapacitance per um factor of the estimate's nets of the worst paths, written by scripts/rc_load_split.tcl"
if {[info exists ::estimate_critical] && $::estimate_critical ne {}} {
  dict for {name -} [dict get $::estimate_critical names] {
    puts $channel "$name\t[dict get $::estimate_critical factor]\t[dict get $::estimate_critical per_um]"
  }
}
close $channel
puts [format "rc_load_split: estimate made, worst setup slack %.1f ps at ss" [sta::worst_slack -max -corner ss]]

set channel [open $out/paths.tsv w]
puts $channel "# endpoint\testimate_slack\textracted_slack\testimate_nets\textracted_nets, worst path at ss, written by scripts/rc_load_split.tcl"
set path_nets {}
dict for {name both} $paths {
  lassign [dict get $both estimate] estimate_slack estimate_nets
  lassign [dict get $both extracted] extracted_slack extracted_nets
  puts $channel [join [list $name $estimate_slack $extracted_slack [join $estimate_nets " "] [join $extracted_nets " "]] \t]
  foreach net [concat $estimate_nets $extracted_nets] {
    dict set path_nets $net 1
  }
}
close $channel

# the stage's estimate of the path nets, as a SPEF for the variants
file delete {*}[glob -nocomplain $out/stage_*.spef]
estimate_parasitics -global_routing -spef_file $out/stage.spef
lassign [spef_nets $out/stage_ss.spef $path_nets $out/estimate_paths.spef] count
file delete {*}[glob -nocomplain $out/stage_*.spef]
if {$count != [dict size $path_nets]} {
  error "rc_load_split: [dict size $path_nets] path nets, $count of them in the stage's estimate"
}
file delete $out/estimate_paths_critical.spef
if {[info exists ::estimate_critical] && $::estimate_critical ne {}} {
  spef_nets $out/critical_estimate_nets_ss.spef $path_nets $out/estimate_paths_critical.spef
}

# pins of the path nets, in database units
set block [ord::get_db_block]
set channel [open $out/pins.tsv w]
puts $channel "# net\tpin\tx\ty, written by scripts/rc_load_split.tcl"
dict for {name -} $path_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      puts $channel [join [list $name [$iterm getName] $x $y] \t]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    puts $channel [join [list $name [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]] \t]
  }
}
close $channel

# length and vias of the estimate, layer by layer
# One layer at a time gets 1 ohm/um and 1 fF/um and the others next to nothing, so a net's resistance is
# its estimated length on the layer and its capacitance that length times the estimate's own scaling.
# Then one cut at a time gets 1 ohm and no layer any wire, so resistance counts the vias on that cut.
set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}
set_wire_rc -signal -resistance 1e-9 -capacitance 0
set_wire_rc -clock -resistance 1e-9 -capacitance 0
foreach probe [concat $layers $cuts] {
  foreach layer $layers {
    if {$layer eq $probe} {
      set_layer_rc -layer $layer -resistance 0.001 -capacitance 1.0
    } else {
      set_layer_rc -layer $layer -resistance 1e-9 -capacitance 0.0
    }
  }
  foreach cut $cuts {
    set_layer_rc -via $cut -resistance [expr {$cut eq $probe ? 0.001 : 1e-9}]
  }
  file delete {*}[glob -nocomplain $out/estimate_${probe}*]
  estimate_parasitics -global_routing -spef_file $out/estimate_$probe.spef
  if {![file exists $out/estimate_${probe}_ss.spef]} {
    error "rc_load_split: the estimate wrote no $out/estimate_${probe}_ss.spef"
  }
  foreach file [glob -nocomplain $out/estimate_${probe}_*.spef] {
    if {$file ne "$out/estimate_${probe}_ss.spef"} {
      file delete $file
    }
  }
  exec gzip -f $out/estimate_${probe}_ss.spef
}

# global routes, gcell center to gcell center
write_global_route_segments $out/segments.txt
exec gzip -f $out/segments.txt
set steps [[$block getGCellGrid] getGridX]
set channel [open $out/grid.tsv w]
puts $channel "gcell_dbu\t[expr {[lindex $steps 1] - [lindex $steps 0]}]\ndbu_per_um\t[[ord::get_db_tech] getDbUnitsPerMicron]"
close $channel
puts "rc_load_split: [llength $names] endpoints, [dict size $path_nets] path nets in $out"
