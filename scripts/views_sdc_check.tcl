proc list_file {path} {
  set channel [open $path]
  set lines [lmap line [split [read $channel] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
  close $channel
  return $lines
}

foreach lib [list_file $::env(VIEWS_SDC_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_SDC_NETLIST)
link_design $::env(VIEWS_SDC_DESIGN)

# The flow's own constraints find their budget register only once the tree counts as built.
if {$::env(VIEWS_SDC_TREE)} {
  set ::clock_tree_built 1
}
puts "sdc: reading $::env(VIEWS_SDC_FILE)"
read_sdc $::env(VIEWS_SDC_FILE)
puts "sdc: read"

set channel [open $::env(VIEWS_SDC_FILE)]
set text [read $channel]
close $channel
foreach pin [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
  regexp {\{([^\}]+)\}} $pin -> name
  puts "sdc: reference $name register clock [get_property [get_pins $name] is_register_clock]"
}

write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
puts "sdc: done"
