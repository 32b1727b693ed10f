lassign $argv top sources sdc tech out threads vts
set_thread_count $threads
file mkdir $out

proc read_list {path} {
    set channel [open $path r]
    set items {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend items $line }
    }
    close $channel
    return $items
}

# libraries, slow corner, the first one sets the units and the macros come last
foreach file [read_list $tech/lib_ss.txt] {
    read_liberty $file
}

# cells the flow never takes, and the threshold flavours left out of this build
set barred [read_list $tech/dont_use_synthesis.txt]
foreach flavour {L R SL} {
    if {$flavour ni $vts} { lappend barred *_ASAP7_75t_$flavour }
}
set_dont_use $barred

# wires
foreach file [read_list $tech/lef.txt] {
    read_lef $file
}
flow_source $tech/rc_synthesis.tcl

# registers keep their names and values, so that the equivalence checks pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top $top {*}[read_list $sources]
read_sdc -read_dir /opt/signoff $sdc

# the clock gates stand in the RTL behind their wrapper, whose kit cell is u_cell, and stay as placed
set gates [get_cells -hierarchical *.u_cell]
if {![llength $gates]} { error "no instantiated clock gate found" }
set_dont_touch $gates

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
