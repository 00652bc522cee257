# Endpoint slacks of a final layout as the ECO stage times it, for comparison with sign-off

proc required {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path] || [file size $path] == 0} { error "cannot read $path" }
    return $path
}

proc name {object} { sta::get_full_name $object }

# Cell of a pin's instance, or "port" for a port of the level
proc pin_cell {pin} {
    if {[$pin is_top_level_port]} { return port }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] getName
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# A memory's own clock gate, behind any skew buffers on its clock pin
proc memory_gate {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
            if {$pin eq "NULL"} { error "the timer has no pin [$inst getName]/[[$driver getMTerm] getName]" }
            return [name [$pin instance]]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

proc path_ends {side corner} {
    sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
        -endpoint_path_count 1
}

if {[catch {
    set odb [readable [required CORR_ODB]]
    set sdc [readable [required ECO_SDC]]
    set rules [readable [required RCX_RULES]]
    set layer_rc [readable [required LAYER_PARASITICS_FILE]]
    readable [required PLATFORM_DIR]/setRC.tcl
    set memory_extra [required ECO_MEMORY_HOLD_EXTRA]
    set mode [required CORR_MODE]
    set out [required CORR_TSV]
    set hold_names [required CORR_HOLD_NAMES]
    if {$mode ni {flow shift}} { error "CORR_MODE must be flow or shift, not '$mode'" }
    if {![string is double -strict $memory_extra]} { error "ECO_MEMORY_HOLD_EXTRA is not a number" }

    # Libraries, as the flow reads them
    if {[info exists ::env(PLATFORM_TCL)] && $::env(PLATFORM_TCL) ne ""} {
        source [readable $::env(PLATFORM_TCL)]
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [required [string toupper $corner]_LIB_FILES] {
            read_liberty -corner $corner [readable $lib]
        }
    }

    read_db $odb
    source $layer_rc

    # Parasitics
    # One extraction, read at both corners, as in the ECO. CORR_SPEF names
    # an extraction to read instead, such as the ECO's own.
    if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
        set spef [readable $::env(CORR_SPEF)]
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef [file rootname $out].spef
        write_spef $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }

    # Constraints
    # The flow leaves SIGNOFF_MODE unset. Shift is set only to compare scan
    # hops with sign-off's shift mode, whose case analysis differs.
    unset -nocomplain ::SIGNOFF_MODE
    if {$mode eq "shift"} {
        set ::env(SIGNOFF_MODE) shift
    } else {
        unset -nocomplain ::env(SIGNOFF_MODE)
    }
    set ::clock_tree_built 1
    source $sdc
    if {![info exists hold_margin]} { error "$sdc sets no hold_margin" }

    # Memory clock pins
    # The extra hold uncertainty goes on the pins, as in the ECO. In OpenROAD
    # a pin's uncertainty replaces the clock's for setup as well, so these
    # pins then have none for setup, in the ECO's own step too.
    set memory_clocks {}
    set memory_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fake* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} { error "the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]" }
            lappend memory_clocks $pin
            set gate [memory_gate $iterm]
            if {$gate ne ""} { lappend memory_gates $gate }
        }
    }
    set memory_gates [lsort -unique $memory_gates]
    if {[llength $memory_clocks]} {
        set_clock_uncertainty -hold [expr {$hold_margin + $memory_extra}] $memory_clocks
    }
    puts "eco_correlation: mode $mode, [llength $memory_clocks] memory clock pins,\
        [llength $memory_gates] memory clock gates"

    # Endpoint slacks
    # Setup at the slow corner, hold at the fast one
    set tsv [open $out w]
    puts $tsv [join {record endpoint startpoint slack_ps endpoint_cell startpoint_cell} \t]
    set rows 0
    foreach {record side corner} {setup max slow hold min fast} {
        set ends($record) [path_ends $side $corner]
        foreach end $ends($record) {
            set endpoint [$end pin]
            set startpoint [get_property $end startpoint]
            puts $tsv [join [list $record [name $endpoint] [name $startpoint] [ps [$end slack]] \
                [pin_cell $endpoint] [pin_cell $startpoint]] \t]
            incr rows
        }
        puts "eco_correlation: $record slacks written, [clock format [clock seconds] -format %T]"
    }

    # Scan hops
    # A hop runs from a flop's output to another flop's SI pin. Along its
    # worst hold path, the delays of the hold buffers are summed apart from
    # the other cells and the wires. A flop's clock latency is taken from the
    # hold checks at its own pins (the capturing clock's late arrival), which
    # every flop on a chain has. A vertex's arrival query names no corner, and
    # the router answers it for the slow one.
    set hop_rows {}
    if {$mode eq "shift"} {
        set latency {}
        foreach end $ends(hold) {
            set endpoint [$end pin]
            if {[$endpoint is_top_level_port]} continue
            set owner [name [$endpoint instance]]
            set delay [$end target_clk_delay]
            if {![dict exists $latency $owner] || $delay > [dict get $latency $owner]} {
                dict set latency $owner $delay
            }
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        foreach end $ends(hold) {
            set endpoint [$end pin]
            set startpoint [get_property $end startpoint]
            if {[$endpoint is_top_level_port] || [$startpoint is_top_level_port]
                || ![string match */SI [name $endpoint]]
                || ![regexp {^(DFF|SDF|ASYNC_DFF)} [pin_cell $startpoint]]} continue
            set points [get_property $end points]
            set buffers 0
            set buffer_delay 0.0
            set cell_delay 0.0
            set wire_delay 0.0
            set previous [lindex $points 0]
            foreach point [lrange $points 1 end] {
                set delay [expr {[$point arrival] - [$previous arrival]}]
                set from [$previous pin]
                set to [$point pin]
                if {![$from is_top_level_port] && ![$to is_top_level_port]
                    && [$from instance] eq [$to instance]} {
                    if {[regexp -- $hold_names [name [$to instance]]]} {
                        incr buffers
                        set buffer_delay [expr {$buffer_delay + $delay}]
                    } else {
                        set cell_delay [expr {$cell_delay + $delay}]
                    }
                } else {
                    set wire_delay [expr {$wire_delay + $delay}]
                }
                set previous $point
            }

            set launcher [name [$startpoint instance]]
            if {![dict exists $latency $launcher]} { error "no hold check gives the clock latency of $launcher" }
            set capture [$end target_clk_delay]
            set crpr [expr {$capture + $hold_margin * 1e-12 + [$end margin] - [$end data_required_time]}]
            lassign [center [sta::sta_to_db_inst [$startpoint instance]]] launch_x launch_y
            lassign [center [sta::sta_to_db_inst [$endpoint instance]]] capture_x capture_y
            set distance [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / double($dbu)}]
            lappend hop_rows [join [list hop [name $endpoint] [name $startpoint] [ps [$end slack]] $buffers \
                [ps $buffer_delay] [ps [[lindex $points 0] arrival]] [ps $cell_delay] [ps $wire_delay] \
                [ps [dict get $latency $launcher]] [ps $capture] [ps $crpr] [ps [$end margin]] \
                [format %.2f $distance]] \t]
        }
    }
    if {[llength $hop_rows]} {
        puts $tsv [join {record endpoint startpoint slack_ps buffers buffer_ps start_ps cell_ps wire_ps \
            launch_ps capture_ps crpr_ps hold_time_ps distance_um} \t]
        puts $tsv [join $hop_rows \n]
    }
    foreach gate $memory_gates {
        puts $tsv [join [list memory_gate $gate] \t]
    }
    set hops [llength $hop_rows]
    puts $tsv [join [list end $rows $hops [llength $memory_gates]] \t]
    close $tsv
    puts "eco_correlation: $rows endpoint slacks, $hops scan hops in $out"
} message]} {
    puts stderr "eco_correlation: $message"
    exit 1
}
