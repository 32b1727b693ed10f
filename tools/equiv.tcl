lassign $argv top sources synthesized netlist stages tech work threads budget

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

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# The checker refuses links and inputs in its own folder, so each job runs in a real folder with its
# inputs one below.
proc real {path} {
    return [exec realpath $path]
}

proc job_folder {path} {
    file mkdir $path
    set path [real $path]
    file delete -force $path/in $path/job.yaml $path/report.json $path/equiv.log
    file mkdir $path/in
    return $path
}

# the flow stitches the scan chains, so scan_out becomes a wire in the copy that is compared
proc without_scan_out {top source target} {
    set text [read_file $source]
    set start [string first "module $top" $text]
    set end [string first ";" $text $start]
    if {$start < 0 || $end < 0} { error "no module $top in $source" }
    set header [string range $text $start $end]
    set count [regsub {\s*,\s*scan_out\M} $header "" header]
    if {$count == 0} { set count [regsub {\mscan_out\s*,\s*} $header "" header] }
    if {$count != 1} { error "scan_out is not a port of $top in $source" }
    set text [string replace $text $start $end $header]
    if {[regsub {\n(\s*)output(\s+(?:wire\s+)?\[15:0\]\s*)scan_out(\s*);} $text "\n\\1wire\\2scan_out\\3;" text] != 1} {
        error "no output declaration of scan_out in $source"
    }
    write_file $target $text
}

# The job takes each x of the RTL as any value, so every place where the RTL leaves one is listed.
proc open_values {findings} {
    set places {}
    foreach line [read_list $findings] {
        set kind [lindex [split $line] 0]
        if {$kind in {x undriven full_case parallel_case} || [string match "warning *can pass the end*" $line]} {
            lappend places $line
        }
    }
    puts "equivalence: [llength $places] findings where the RTL leaves a value open, taken as any value:"
    foreach place $places { puts "  $place" }
}

# only exit 0 is a proof
proc run_job {folder template values claim} {
    write_file $folder/job.yaml [string map $values [read_file $template]]
    set status 0
    if {[catch {exec sh -c "cd '$folder' && eqcheck --config job.yaml" >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            set status [lindex $code 2]
        } else {
            puts stderr $message
            set status 5
        }
    }
    if {$status == 0} {
        puts "equivalence: proved, $claim"
    } else {
        puts "equivalence: not proved (exit $status), $claim; see $folder/equiv.log"
        exit $status
    }
}

# Spare flops hold a tied D and reach only the scan input of the next flop on their chain, which scan_en
# held at 0 shuts off. They have no partner in the synthesized netlist, on which the checker stops with no
# answer, so the copy compared holds each one's QN at the value that its tied D gives.
proc without_spare_flops {path pattern} {
    set text [read_file $path]
    set count 0
    set kept {}
    set start 0
    foreach {whole name} [regexp -all -inline -indices -line "^\\s*\\S+\\s+($pattern\\S*)\\s*\\(" $text] {
        set end [string first ");" $text [lindex $whole 1]]
        set instance [string range $text [lindex $whole 0] [expr {$end + 1}]]
        if {![regexp {\.QN\(([^)]+)\)} $instance -> qn] || ![regexp {\.D\(([^)]+)\)} $instance -> d]} {
            error "spare flop [string range $text {*}$name] has no QN or D net in $path"
        }
        append kept [string range $text $start [expr {[lindex $whole 0] - 1}]]
        append kept " assign [string trim $qn] = ~[string trim $d];\n"
        set start [expr {$end + 2}]
        incr count
    }
    append kept [string range $text $start end]
    if {$count == 0} { error "no spare flop matches $pattern in $path" }
    puts "equivalence: $count spare flops read as the inverse of their tied D"
    write_file $path $kept
}

set here [file dirname [info script]]
set libraries [lmap file [read_list $tech/lib_ss.txt] { real $file }]
set values [list \
    @TOP@ $top \
    @LIBERTY@ [join [lmap file $libraries { format '%s' $file }] ", "] \
    @CLOCKS@ "'core_clk', 'cfg_clk'" \
    @CONSTANTS@ "scan_en: 0" \
    @BUDGET@ $budget \
    @THREADS@ $threads]

# the synthesized netlist against the RTL, guided by the stages of synthesis
set folder [job_folder $work/rtl]
exec gatesyn ref --top $top {*}[concat {*}[lmap file $libraries { list --lib $file }]] --remove-port scan_out \
    --findings $folder/in/reference.findings -o $folder/in/reference.v {*}[read_list $sources] >@ stdout 2>@ stderr
without_scan_out $top $synthesized $folder/in/netlist.v
open_values $folder/in/reference.findings
file copy [real $stages] $folder/in/stages
run_job $folder $here/equiv.job $values "$synthesized against the RTL"

# a later netlist of the flow against the synthesized one, register by register
if {[real $netlist] ne [real $synthesized]} {
    set folder [job_folder $work/layout]
    without_scan_out $top $synthesized $folder/in/synthesized.v
    without_scan_out $top $netlist $folder/in/netlist.v
    if {[info exists ::env(EQUIV_SPARE_FLOPS)] && $::env(EQUIV_SPARE_FLOPS) ne ""} {
        without_spare_flops $folder/in/netlist.v $::env(EQUIV_SPARE_FLOPS)
    }
    run_job $folder $here/equiv_layout.job $values "$netlist against $synthesized"
}
