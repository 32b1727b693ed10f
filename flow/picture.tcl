source flow/settings.tcl

# the picture needs the layouts of the cells, not their timing
set lefs [open [file join [file dirname $::env(TECH)] lef.txt]]
foreach line [split [read $lefs] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    read_lef $line
  }
}
close $lefs
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $results/$stage.def

foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*} {
  lappend options [list $control false]
}
save_image -width 800 {*}[concat {*}[lmap option $options {list -display_option $option}]] $results/$stage.png
