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

# same libraries, flavours and wires as the block's synthesis
foreach file [read_list $tech/lib_ss.txt] {
    read_liberty $file
}
set barred [read_list $tech/dont_use_synthesis.txt]
foreach flavour {L R SL} {
    if {$flavour ni $vts} { lappend barred *_ASAP7_75t_$flavour }
}
set_dont_use $barred
foreach file [read_list $tech/lef.txt] {
    read_lef $file
}
flow_source $tech/rc_synthesis.tcl

# logic is optimised over the unit borders as in the flat run, then grouped back into its modules
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top {*}[read_list $sources]
read_sdc -read_dir /opt/signoff $sdc
set gates [get_cells -hierarchical u_cell]
if {![llength $gates]} { error "no instantiated clock gate found" }
set_dont_touch $gates

synthesize -effort high -stages $out/stages

report_cell_usage > $out/units.txt
report_design_area > $out/area.txt
