# estimate_layer_values TABLE sets each layer's resistance and capacitance per um to the technology
# set-up's values (rc.csv) times the layer's factor in TABLE, the routed length over the length that the
# global-route estimate gives. With no TABLE the set-up's values are put back.
proc estimate_layer_values {{table {}}} {
  set values [file join [file dirname $::env(TECH)] rc.csv]
  foreach file [concat $table [list $values]] {
    if {![file exists $file]} {
      error "no $file for the global-route length correction"
    }
  }
  set rc {}
  set channel [open $values]
  foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[lindex $fields 1] eq "routing" && [lindex $fields 3] ne ""} {
      dict set rc [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3] 1.0]
    }
  }
  close $channel

  if {$table ne {}} {
    set channel [open $table]
    set lines [split [read $channel] \n]
    close $channel
    set found 0
    foreach line $lines {
      if {$line eq "" || [string index $line 0] eq "#" || [string match layer,* $line]} {
        continue
      }
      lassign [split $line ,] layer - - factor
      if {![dict exists $rc $layer] || ![string is double -strict $factor] || $factor <= 0} {
        error "unreadable line in $table: $line"
      }
      dict set rc $layer [lreplace [dict get $rc $layer] 2 2 $factor]
      incr found
    }
    if {$found == 0} {
      error "no layer in $table"
    }
  }

  # rc.csv gives ohm/um, set_layer_rc takes kohm/um
  set applied {}
  dict for {layer row} $rc {
    lassign $row resistance capacitance factor
    set_layer_rc -layer $layer -resistance [expr {$resistance * $factor / 1000.0}] \
      -capacitance [expr {$capacitance * $factor}]
    lappend applied [format "%s %.3f" $layer $factor]
  }
  puts "estimate: layer values of the set-up times [join $applied {, }]"
}
