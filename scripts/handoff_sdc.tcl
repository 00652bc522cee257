# Constraints of one level in one mode and corner, resolved into a plain SDC, in openroad

source [file join [file dirname [info script]] check_views.tcl]

namespace eval ::handoff {
    variable sdc ""
    variable lines {}
    variable procs {}
    variable out {}
    variable emitted {}
    # Commands that must carry a reason
    variable reasoned {set_false_path set_max_delay set_min_delay set_multicycle_path
        set_clock_groups set_disable_timing set_case_analysis}
    variable recorded {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_propagated_clock set_clock_transition set_input_transition set_driving_cell set_load
        set_timing_derate set_input_delay set_output_delay set_max_transition set_max_capacitance
        set_max_fanout group_path}
}

# Source lines and the line ranges of the procs that the SDC defines
proc ::handoff::load {path} {
    variable lines
    variable procs
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set start 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set text [lindex $lines $index]
        if {[regexp {^proc\s} $text]} { set start [expr {$index + 1}] }
        if {$start && $text eq "\}"} {
            lappend procs [list $start [expr {$index + 1}]]
            set start 0
        }
    }
}

proc ::handoff::in_proc {line} {
    foreach range $::handoff::procs {
        if {$line >= [lindex $range 0] && $line <= [lindex $range 1]} { return 1 }
    }
    return 0
}

proc ::handoff::is_comment {index} {
    string match "#*" [string trim [lindex $::handoff::lines $index]]
}

# The comment block that heads the paragraph of a line, as {first last}, or
# empty. A paragraph ends at a blank line.
proc ::handoff::heading {line} {
    variable lines
    set index [expr {$line - 2}]
    while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![is_comment $index]} {
        incr index -1
    }
    if {$index < 0 || ![is_comment $index]} { return {} }
    set last $index
    while {$index >= 0 && [is_comment $index]} { incr index -1 }
    list [expr {$index + 1}] $last
}

# Lines of the SDC in the calls that lead here, outermost first, and the
# line of the direct caller (0 when the caller is not the SDC)
proc ::handoff::site {} {
    variable sdc
    set chain {}
    set caller 0
    set depth [info frame]
    for {set level 1} {$level < $depth} {incr level} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || [dict get $frame file] ne $sdc} continue
        set caller [dict get $frame line]
        if {![in_proc $caller]} { lappend chain $caller }
    }
    # The last SDC frame is the direct caller only if no other frame follows it.
    set last [info frame [expr {$depth - 2}]]
    if {[dict get $last type] ne "source" || [dict get $last file] ne $sdc} { set caller 0 }
    list $chain $caller
}

# The statements that enclose a line, by indentation: if bodies have no
# frame of their own.
proc ::handoff::enclosing {line} {
    variable lines
    set found [list $line]
    set indent [indent [expr {$line - 1}]]
    for {set index [expr {$line - 2}]} {$index >= 0 && $indent > 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {$text eq "" || [is_comment $index] || [indent $index] >= $indent} continue
        if {[string match "\}*" $text]} continue
        lappend found [expr {$index + 1}]
        set indent [indent $index]
    }
    return $found
}

proc ::handoff::indent {index} {
    set text [lindex $::handoff::lines $index]
    expr {[string length $text] - [string length [string trimleft $text]]}
}

proc ::handoff::comments {chain} {
    variable out
    variable emitted
    set all {}
    foreach line $chain { lappend all {*}[enclosing $line] }
    foreach line [lsort -integer -unique $all] {
        set block [heading $line]
        if {$block eq "" || [dict exists $emitted $block]} continue
        dict set emitted $block 1
        if {[llength $out] && ![string match "#*" [lindex $out end]]} { lappend out "" }
        foreach text [lrange $::handoff::lines {*}$block] { lappend out [string trim $text] }
    }
}

# Reason of an exception: the comment block over its paragraph
proc ::handoff::reason {line} {
    set block [heading $line]
    if {$block eq ""} { return "" }
    set text [regsub -all {#} [join [lrange $::handoff::lines {*}$block] " "] ""]
    expr {[llength $text] >= 3 ? $text : ""}
}

# Port names, with whole buses as BUS[*]
proc ::handoff::port_names {ports} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set buses {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict incr buses $bus }
    }
    set words {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]
            && [dict get $buses $bus] == [llength [get_ports -quiet "$bus\[*\]"]]} {
            if {"$bus\[*\]" ni $words} { lappend words "$bus\[*\]" }
        } else {
            lappend words $name
        }
    }
    return $words
}

# One argument as SDC text: objects become get_* commands on their names.
proc ::handoff::word {value} {
    set pattern {^_[0-9a-f]+_p_([A-Za-z]+)$}
    if {[llength $value] == 0 || ![regexp $pattern [lindex $value 0] -> type]} {
        return [list $value]
    }
    foreach object $value {
        if {![regexp $pattern $object -> other] || $other ne $type} {
            error "mixed objects in one argument: $value"
        }
    }
    switch -- $type {
        Port { set command get_ports; set names [port_names $value] }
        Pin { set command get_pins; set names [lmap pin $value { get_full_name $pin }] }
        Instance { set command get_cells; set names [lmap cell $value { get_full_name $cell }] }
        Net { set command get_nets; set names [lmap net $value { get_full_name $net }] }
        Clock { set command get_clocks; set names [lmap clock $value { get_name $clock }] }
        LibertyCell { set command get_lib_cells; set names [lmap cell $value { string cat */ [get_name $cell] }] }
        default { error "cannot write an object of type $type" }
    }
    set text "\[$command \{"
    set width [string length $text]
    set first 1
    foreach name $names {
        if {!$first && $width + [string length $name] > 96} {
            append text "\n    "
            set width 4
        } elseif {!$first} {
            append text " "
            incr width
        }
        append text $name
        incr width [string length $name]
        set first 0
    }
    return "$text\}\]"
}

proc ::handoff::called {command real args} {
    variable out
    lassign [site] chain caller
    if {$caller} {
        comments $chain
        if {$command in $::handoff::reasoned && [reason $caller] eq ""} {
            error "$command at line $caller of the SDC has no reason above it"
        }
        lappend out [join [concat $command [lmap value $args { word $value }]] " "]
    }
    # The timer parses the commands of its callers, so this one stays a plain list.
    set call [concat [list $real] $args]
    uplevel 1 $call
}

proc ::handoff::wrap {command} {
    set origin [namespace origin $command]
    set real [namespace qualifiers $origin]::handoff_real_[namespace tail $origin]
    rename $origin $real
    interp alias {} $origin {} ::handoff::called $command $real
    if {$origin ne "::$command"} {
        catch {rename ::$command {}}
        interp alias {} ::$command {} $origin
    }
}

# The port budgets' reference registers carry the comments over them.
proc ::handoff::noted {args} {
    comments [lindex [site] 0]
}

proc ::handoff::sourced {args} {
    if {[info commands ::at_mean_arrival] ne ""
        && ![llength [trace info execution ::at_mean_arrival]]} {
        trace add execution ::at_mean_arrival enter ::handoff::noted
    }
}

check_run handoff_sdc {
    set level [check_env HANDOFF_LEVEL]
    set mode [check_env HANDOFF_MODE]
    set corner [check_env HANDOFF_CORNER]
    set target [check_env HANDOFF_SDC]
    set ::handoff::sdc [file normalize [check_file [check_env HANDOFF_SOURCE_SDC $check_root/constraints/$level.sdc]]]
    ::handoff::load $::handoff::sdc

    # The arrival helper leaves macros and partitions out of the tree's sinks
    # only where it finds the layout database, as in sign-off. In sta it counts
    # them and picks other reference registers.
    if {[info commands ::ord::get_db] eq ""} {
        error "the reference registers are chosen as sign-off does only in openroad"
    }

    # Cells of the corner. The sequential libraries lose the when condition
    # of the clock gates' clock arc, as in sign-off, because with it the
    # registers behind a gate whose scan enable is held at 1 get no clock edge
    # and drop out of the tree's sinks.
    if {![dict exists {SS slow TT typical FF fast} $corner]} { error "unknown corner '$corner'" }
    set role [dict get {SS slow TT typical FF fast} $corner]
    if {$role eq "typical"} {
        set files [lmap file [check_lib_files slow] { string map {_SS_ _TT_} $file }]
    } else {
        set files [check_lib_files $role]
    }
    set scratch [check_env HANDOFF_SCRATCH]/sdc_libs_${level}_${mode}_$corner
    file mkdir $scratch
    suppress_msg 1212
    foreach lib $files {
        check_file $lib
        if {[string match "*_SEQ_*" [file tail $lib]]} {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            set lib $scratch/[file tail $lib]
            set channel [open $lib w]
            puts -nonewline $channel [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text ""]
            close $channel
        }
        read_liberty $lib
    }

    # Layout of the corner
    check_read_lefs
    read_verilog [check_file [check_env HANDOFF_NETLIST]]
    link_design $level
    set spef [check_file [check_env HANDOFF_SPEF]]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    # Constraints, with every command of the SDC written down as it runs
    foreach command [concat $::handoff::recorded $::handoff::reasoned] {
        if {[info commands $command] ne ""} { ::handoff::wrap $command }
    }
    trace add execution source leave ::handoff::sourced
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    source $::handoff::sdc
    trace remove execution source leave ::handoff::sourced

    set commands [llength [lsearch -all -regexp $::handoff::out {^[a-z_]+ }]]
    if {$commands == 0} { error "the SDC gave no constraint" }
    set channel [open $target w]
    puts $channel "# $level, mode $mode, corner $corner: [file tail $::handoff::sdc] with its port arrivals resolved (ps, fF)"
    puts $channel "# Reference registers of the port arrivals as this corner's layout gives them"
    puts $channel "# ([file tail [check_env HANDOFF_NETLIST]], [file tail $spef], $role Liberty)"
    puts $channel ""
    puts $channel [join $::handoff::out \n]
    close $channel
    figure sdc_commands_${level}_${mode}_$corner $commands
    return {}
}
