source flow/settings.tcl

# cell layouts only
set lefs [open [file join [file dirname $::env(TECH)] lef.txt]]
foreach line [split [read $lefs] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    read_lef $line
  }
}
close $lefs
read_def $results/final.def

# the whole die, so that scripts/png_mark.py can mark the spare cells on it
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Instances/Physical/*} {
  lappend options [list $control false]
}
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $microns}}]
save_image -width 800 -area $area {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  $results/final_spares_plain.png
