source flow/settings.tcl
source $::env(TECH)
# the release layout, or the changed block's where make names another
read_db $::env(VIEWS_LAYOUT)/final.odb

set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
file mkdir $views

# abstract
# The writer closes every layer in use over the whole die, the power grid's M8 and M9 included. The top
# routes over the block on M8 and M9, so those two keep only the grid's own shapes: the M8 straps and
# their via pads as obstructions, and the M9 straps as the supply pins.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

set micron [$block getDbUnitsPerMicron]
set grid {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        if {[[$shape getTechLayer] getName] eq "M8"} {
          lappend grid [format "     RECT  %g %g %g %g ;" {*}[lmap value \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {double($value) / $micron}}]]
        }
      }
    }
  }
}
set grid [lsort -unique $grid]
if {![llength $grid]} {
  error "views: no M8 shapes in the power grid"
}

set channel [open $views/$design.lef]
set text [read $channel]
close $channel
set closed {\n    LAYER (M8|M9) ;\n     RECT  [^\n]+ ;}
set count [regsub -all $closed $text {} text]
if {$count != 2} {
  error "views: expected the writer's die-wide M8 and M9 obstructions, found $count"
}
set text [regsub {\n  OBS\n} $text "\n  OBS\n    LAYER M8 ;\n[join $grid \n]\n"]
set channel [open $views/$design.lef w]
puts -nonewline $channel $text
close $channel
puts "views: abstract keeps [llength $grid] M8 obstructions of the power grid and none on M9"

# netlist
set physical {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical [$master getName] 1
  } else {
    incr logic
  }
}
write_verilog -remove_cells [dict keys $physical] $views/$design.v

# parasitics
# The set-up leaves its own estimate of 1 to 2 ohm on each cut. The kit's values come from the
# platform's RC script, as in the detailed route stage.
set channel [open [file join [file dirname $::tech_rcx_rules] setRC.tcl]]
foreach {- cut resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
}
close $channel
extract_parasitics -ext_model_file $::tech_rcx_rules
write_spef $views/$design.spef

set signals [lmap term [$block getBTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
puts "views: [llength $signals] signal ports, $logic instances in the netlist"
