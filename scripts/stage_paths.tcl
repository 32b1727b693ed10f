# worst setup path of each endpoint at ss, cell by cell, from the starts of FROM where given
proc write_stage_paths {endpoints out {from {}}} {
  set starts {}
  if {$from ne {}} {
    set channel [open $from]
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      if {$line ne "" && [string index $line 0] ne "#" && [llength $fields] == 8} {
        dict set starts [lindex $fields 0] [lindex $fields 5]
      }
    }
    close $channel
  }
  set input [open $endpoints]
  set output [open $out w]
  puts $output "# endpoint\tslack\trequired\tlaunch\tarrival\tstartpoint\twire\tcells (instance master delay)"
  set missing 0
  foreach line [split [read $input] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [split $line \t] 0]
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [get_ports -quiet $name]
    }
    set found [lmap object $objects {expr {[get_full_name $object] eq $name ? $object : [continue]}}]
    if {[llength $found] != 1} {
      puts $output "$name\tmissing"
      incr missing
      continue
    }
    set through {}
    if {[dict exists $starts $name]} {
      set start [dict get $starts $name]
      set port [get_ports -quiet $start]
      set through [list -from [expr {[llength $port] == 1 ? $port : [get_cells -of_objects [get_pins $start]]}]]
    }
    set paths [find_timing_paths {*}$through -to [lindex $found 0] -path_delay max -corner ss -group_path_count 1]
    if {$paths eq {}} {
      puts $output "$name\tunconstrained"
      incr missing
      continue
    }
    set path [lindex [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set wire 0.0
    set cells {}
    set previous {}
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne {}} {
        lassign $previous previous_pin previous_arrival
        set delay [expr {$arrival - $previous_arrival}]
        set instance [expr {[get_property $pin is_port] ? {} : [get_full_name [get_property $pin instance]]}]
        set previous_instance [expr {[get_property $previous_pin is_port] ? {} : [get_full_name [get_property $previous_pin instance]]}]
        if {$instance ne {} && $instance eq $previous_instance} {
          lappend cells [list $instance [get_property [get_property $pin instance] ref_name] [format %.2f $delay]]
        } else {
          set wire [expr {$wire + $delay}]
        }
      }
      set previous [list $pin $arrival]
    }
    puts $output [join [list $name [format %.3f [get_property $path slack]] [format %.3f [get_property $path required]] \
      [format %.3f $launch] [format %.3f [get_property $path arrival]] [get_full_name [get_property $path startpoint]] \
      [format %.3f $wire] [join $cells ";"]] \t]
  }
  close $input
  close $output
  puts "stage_paths: $missing endpoints not found or not constrained"
}
