# Memory clock gates: every memory clock pin behind a gate of its own, and the gates' enable timing

# A pin is behind its own gate when its clock net is driven by an ICG, or by
# a chain of buffers from one, and every net on the way has that pin as its
# only load. The skew schedule may put buffers of its own between gate and
# pin, and these count into the gate delay. Setup of each gate's enable is
# timed at the slow corner in this session, and hold at the fast corner in a
# second session started alongside, because one session holds one corner.

source [file join [file dirname [info script]] check_views.tcl]

set memory_clock_names {clk rclk wclk}

proc read_level_spef {file args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Netlists, parasitics and func constraints of one corner role, flat across
# both levels or on one level from its sign-off folder
proc read_design {role} {
    set corner [dict get {slow SS fast FF} $role]
    suppress_msg 1212
    if {[info exists ::env(CHECK_FLAT_TOP_OUT)]} {
        set top_out [check_env CHECK_FLAT_TOP_OUT]
        set band_out [check_env CHECK_FLAT_BAND_OUT]
        # The partitions are timed from their netlists, never from their views.
        unset -nocomplain ::env(CHECK_LIBS)
        foreach lib [check_lib_files $role] { read_liberty $lib }
        read_verilog [check_file $band_out/layout/final.v]
        read_verilog [check_file $top_out/layout/final.v]
        link_design [check_env CHECK_FLAT_TOP naryn_corr]
        read_level_spef [check_file $top_out/parasitics/$corner.spef]
        set ::flat_instances [check_env CHECK_FLAT_INSTANCES {u_band0 u_band1 u_band2 u_band3}]
        foreach instance $::flat_instances {
            if {[get_cells -quiet $instance] eq ""} { error "the top has no instance $instance" }
            read_level_spef [check_file $band_out/parasitics/$corner.spef] -path $instance
        }
        set sdc_files [list [check_env CHECK_SDC $::check_root/constraints/naryn_corr.sdc] \
            [check_env CHECK_FLAT_SDC $::check_root/constraints/naryn_corr_flat.sdc]]
    } else {
        set out [check_env CHECK_OUT]
        set level [lindex [check_env CHECK_LEVEL] end]
        foreach lib [check_lib_files $role] { read_liberty $lib }
        read_verilog [check_file $out/layout/final.v]
        link_design $level
        read_level_spef [check_file $out/parasitics/$corner.spef]
        set ::flat_instances {}
        set sdc_files [list [check_env CHECK_SDC $::check_root/constraints/$level.sdc]]
    }
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "the time unit is not ps" }

    set ::SIGNOFF_MODE func
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    foreach sdc $sdc_files { read_sdc [check_file $sdc] }
    set_operating_conditions -analysis_type on_chip_variation
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { error "[get_name $clock] is not propagated" }
    }
}

proc memory_clock_pins {} {
    set pins {}
    foreach master $::check_macros {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
            set found 0
            foreach name $::memory_clock_names {
                set pin [get_pins -quiet [get_full_name $cell]/$name]
                if {$pin ne ""} {
                    lappend pins $pin
                    incr found
                }
            }
            if {!$found} { error "[get_full_name $cell] ($master) has no pin named [join $::memory_clock_names {, }]" }
        }
    }
    return $pins
}

# Gate of a memory clock pin and the buffers between them, or an error that
# says where the way up from the pin stops.
proc memory_gate {pin} {
    set buffers {}
    set load $pin
    while {1} {
        set net [get_nets -quiet -of_objects $load]
        if {$net eq ""} { error "[get_full_name $load] is not connected" }
        set drivers [sta::net_driver_pins $net]
        set loads [sta::net_load_pins $net]
        if {[llength $drivers] != 1} {
            error "net [get_full_name $net] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        if {[$driver is_top_level_port]} {
            set what "port [get_full_name $driver]"
        } else {
            set cell [$driver instance]
            set master [get_property $cell ref_name]
            set what "[get_full_name $driver] ($master)"
        }
        if {[llength $loads] != 1} {
            set others [expr {[llength $loads] - 1}]
            error "[get_full_name $load] shares net [get_full_name $net] from $what with $others more [expr {$others == 1 ? "load" : "loads"}]"
        }
        if {[$driver is_top_level_port]} { error "[get_full_name $load] is driven by $what" }
        if {[string match ICG* $master] && [get_property $driver lib_pin_name] eq "GCLK"} {
            return [list $cell $buffers]
        }
        if {![string match BUF* $master]} { error "[get_full_name $load] is driven by $what" }
        lappend buffers $cell
        set load [get_pins [get_full_name $cell]/A]
    }
}

# Rising arrival of a clock at a pin, early and late
proc clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising [get_name $clock] arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Worst enable slack of a gate, or "" where the enable is not timed
proc enable_slack {gate way} {
    set ends [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay $way]
    if {![llength $ends]} { return "" }
    set slack [get_property [lindex $ends 0] slack]
    if {abs($slack) > 1e20} { return "" }
    return $slack
}

proc pin_scope {pin} {
    set name [get_full_name $pin]
    foreach instance $::flat_instances {
        if {[string match $instance/* $name]} { return $instance }
    }
    return top
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Hold session at the fast corner
if {[info exists ::env(CHECK_GATE_SESSION)]} {
    check_run memory_gates_hold {
        read_design fast
        foreach pin [memory_clock_pins] {
            if {[catch {memory_gate $pin} found]} continue
            set slack [enable_slack [lindex $found 0] min]
            puts "HOLD [get_full_name $pin] [expr {$slack eq "" ? "untimed" : $slack}]"
        }
        return {}
    }
}

check_run memory_gates {
    set flat [info exists ::env(CHECK_FLAT_TOP_OUT)]
    set levels [check_env CHECK_LEVEL [expr {$flat ? "corr_band naryn_corr" : ""}]]
    set label [expr {$flat ? "flat" : [lindex $levels end]}]
    # 24 memories with 32 clock pins flat, four with six on the partition
    # alone. Any other level must give both.
    set expected_memories [check_env CHECK_MEMORIES [expr {$flat ? 24 : ($label eq "corr_band" ? 4 : "")}]]
    set expected_pins [check_env CHECK_MEMORY_PINS [expr {$flat ? 32 : ($label eq "corr_band" ? 6 : "")}]]
    set schedule [check_file [check_env CHECK_SCHEDULE $check_root/constraints/skew_schedule.tcl]]
    set report [check_env CHECK_REPORT $check_root/build/memory_gates/$label.rpt]

    set ::env(CHECK_GATE_SESSION) fast
    set hold_session [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]] 2>@1"]
    unset ::env(CHECK_GATE_SESSION)
    read_design slow

    # Gates
    set misses {}
    set pins [memory_clock_pins]
    set memories {}
    foreach pin $pins { dict set memories [get_full_name [$pin instance]] 1 }
    figure memories [dict size $memories]
    figure memory_clock_pins [llength $pins]
    if {[dict size $memories] != $expected_memories} {
        lappend misses "expected $expected_memories memories, found [dict size $memories]"
    }
    if {[llength $pins] != $expected_pins} {
        lappend misses "expected $expected_pins memory clock pins, found [llength $pins]"
    }
    set gates {}
    set ungated 0
    foreach pin $pins {
        if {[catch {memory_gate $pin} found]} {
            lappend misses "[get_full_name $pin] is not behind a clock gate of its own: $found"
            incr ungated
        } else {
            dict set gates [get_full_name $pin] $found
        }
    }
    figure memory_gates [dict size $gates]

    # Test enable held low
    # Sign-off holds scan_en at 0 in func, so a gate whose SE is not 0 there
    # would stay open whatever its enable does.
    dict for {name found} $gates {
        set test_enable [get_pins [get_full_name [lindex $found 0]]/SE]
        set value [sta::pin_sim_logic_value $test_enable]
        if {$value ne "0"} {
            lappend misses "[get_full_name $test_enable] is $value in func, not 0"
        }
    }

    # Skew groups and balanced clk_core sinks
    source $schedule
    set group_of {}
    set members {}
    foreach level $levels {
        if {![dict exists $::skew_schedule $level]} { error "the skew schedule has no groups for $level" }
        dict for {group plan} [dict get $::skew_schedule $level] {
            set group_pins [[dict get $plan members]]
            if {![llength $group_pins]} { error "skew group $group finds no clock pin" }
            set offset [dict get $plan offset]
            if {[dict get $plan direction] eq "early"} { set offset [expr {-$offset}] }
            foreach pin $group_pins {
                dict set members [get_full_name $pin] 1
                dict set group_of [get_full_name $pin] [list $group $offset]
            }
        }
    }
    # Balanced sinks of every clock, by level: the registers outside the
    # groups, memories left out
    set memory_names {}
    foreach pin $pins { dict set memory_names [get_full_name $pin] 1 }
    set balanced {}
    foreach clock [all_clocks] {
        set scope_mids {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[dict exists $members [get_full_name $pin]]} continue
            if {[dict exists $memory_names [get_full_name $pin]]} continue
            lassign [clock_arrival $clock $pin] early late
            dict lappend scope_mids [pin_scope $pin] [expr {($early + $late) / 2.0}]
        }
        dict for {scope mids} $scope_mids { dict set balanced [get_name $clock] $scope [mean $mids] }
    }
    set landing_limit [check_env CHECK_LANDING_LIMIT 20]
    # The small test cases have no clk_smp register, so they judge clk_core alone.
    set landing_clocks [check_env CHECK_LANDING_CLOCKS [lmap clock [all_clocks] {get_name $clock}]]

    # Setup, arrivals and landing at the slow corner
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "Worst enable path of each memory clock gate, func mode, slow corner (SS)\n"
    set rows {}
    set worst_landing 0.0
    dict for {name found} $gates {
        lassign $found gate buffers
        set pin [get_pins $name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} { error "$name has [llength $clocks] clocks" }
        set clock [lindex $clocks 0]
        set gate_clock [get_pins [get_full_name $gate]/CLK]
        lassign [clock_arrival $clock $gate_clock] gate_early gate_late
        lassign [clock_arrival $clock $pin] pin_early pin_late
        set setup [enable_slack $gate max]
        if {$setup eq ""} {
            lappend misses "the enable of [get_full_name $gate] is not timed at the slow corner"
        } elseif {$setup < 0} {
            lappend misses [format "the enable of %s has %.1f ps of setup slack at the slow corner" [get_full_name $gate] $setup]
        }
        # Landing against the balanced sinks of the pin's clock and level.
        # A member of a group counts from its plan, which check_clocks
        # holds; any other memory must land within the limit of balanced.
        set group ""
        set plan ""
        set scope [pin_scope $pin]
        set landed ""
        if {[get_name $clock] in $landing_clocks} {
            if {![dict exists $balanced [get_name $clock] $scope]} {
                error "$name is in $scope, which has no balanced [get_name $clock] sink"
            }
            set landed [expr {($pin_early + $pin_late) / 2.0 - [dict get $balanced [get_name $clock] $scope]}]
        } else {
            puts "landing of $name not judged: [get_name $clock] is not in CHECK_LANDING_CLOCKS"
        }
        if {[dict exists $group_of $name]} {
            lassign [dict get $group_of $name] group plan
        } elseif {$landed ne ""} {
            if {abs($landed) > $landing_limit} {
                lappend misses [format "%s lands %+.1f ps from balanced %s, more than %s ps" \
                    $name $landed [get_name $clock] $landing_limit]
            }
            set worst_landing [expr {max($worst_landing, abs($landed))}]
        }
        dict set rows $name [list $gate [get_name $clock] [llength $buffers] $gate_late $pin_late $setup $group $landed $plan]

        puts $channel "Gate [get_full_name $gate] ([get_property $gate ref_name]) for $name\n"
        with_output_to_variable text [list report_checks -to [get_pins [get_full_name $gate]/ENA] -path_delay max \
            -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
        puts $channel $text
    }
    close $channel

    # Hold at the fast corner
    set text [read $hold_session]
    set failed [catch {close $hold_session}]
    if {$failed || ![regexp -line {^PASS memory_gates_hold} $text]} {
        error "the fast-corner session ended badly: [string range [string trim $text] end-400 end]"
    }
    set holds {}
    foreach line [split $text \n] {
        if {[regexp {^HOLD (\S+) (\S+)$} $line -> name slack]} { dict set holds $name $slack }
    }

    # Table
    puts [format "%-44s %-10s %-44s %3s %7s %7s %6s %7s %7s %-16s %7s %5s" \
        "memory pin" clock gate buf "CLK at" "pin at" delay setup hold group landed plan]
    set worst_setup ""
    set worst_hold ""
    dict for {name row} $rows {
        lassign $row gate clock buffer_count gate_late pin_late setup group landed plan
        if {![dict exists $holds $name]} { error "the fast-corner session gave no hold slack for $name" }
        set hold [dict get $holds $name]
        if {$hold eq "untimed"} {
            lappend misses "the enable of [get_full_name $gate] is not timed at the fast corner"
            set hold ""
        } elseif {$hold < 0} {
            lappend misses [format "the enable of %s has %.1f ps of hold slack at the fast corner" [get_full_name $gate] $hold]
        }
        foreach {variable value} [list worst_setup $setup worst_hold $hold] {
            if {$value ne "" && ([set $variable] eq "" || $value < [set $variable])} { set $variable $value }
        }
        puts [format "%-44s %-10s %-44s %3d %7.1f %7.1f %6.1f %7s %7s %-16s %7s %5s" \
            $name $clock [get_full_name $gate] $buffer_count $gate_late $pin_late [expr {$pin_late - $gate_late}] \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] \
            [expr {$group eq "" ? "-" : $group}] [expr {$landed eq "" ? "-" : [format %+.1f $landed]}] \
            [expr {$plan eq "" ? "-" : [format %+d $plan]}]]
    }
    figure memory_landing_worst_ps [format %.1f $worst_landing]
    if {$worst_setup ne ""} { figure memory_gate_setup_wns_ps [format %.1f $worst_setup] }
    if {$worst_hold ne ""} { figure memory_gate_hold_wns_ps [format %.1f $worst_hold] }
    puts "Enable paths: $report"

    if {$ungated} {
        lappend misses "$ungated of [llength $pins] memory clock pins are not behind their own clock gate"
    }
    return $misses
}
