# Liberty views of one level against its netlist and SPEF, port by port, in sta

source [file join [file dirname [info script]] check_views.tcl]

# The views are written from the router's own extraction and are read here
# against sign-off's, through the tables of the view.
set tolerance_ps [check_env HANDOFF_LIB_TOLERANCE_PS 10.0]

# Clocks and the data ports that each one times, in func
set interfaces {
    corr_band {
        clk_core {1000 {epoch[*] fetch_* res_* cmd_*}}
        clk_smp {8000 {smp_data[*]}}
    }
    naryn_corr {
        clk_core {1000 {epoch dump_*}}
        clk_cfg {2000 {s_axi_*}}
        clk_smp0 {8000 {smp0_data[*]}}
        clk_smp1 {8000 {smp1_data[*]}}
        clk_smp2 {8000 {smp2_data[*]}}
        clk_smp3 {8000 {smp3_data[*]}}
    }
}
set loads_ff {corr_band 5 naryn_corr 10}
set corner_spef {slow SS typical SS fast FF}

# A module around the view with the netlist's own ports
proc write_wrapper {netlist level path} {
    set channel [open $netlist]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && [regexp {^\s*(wire|[A-Za-z_\\])} $line]} {
            break
        }
    }
    close $channel
    if {![llength $names]} { error "no ports in $netlist" }
    set out [open $path w]
    puts $out "module handoff_wrapper ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $level view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $out "endmodule"
    close $out
}

if {[info exists ::env(HANDOFF_SESSION)]} {
    check_run handoff_lib_session {
        lassign $::env(HANDOFF_SESSION) kind role
        set level [check_env CHECK_LEVEL]
        set folder [check_env HANDOFF_DIR]/$level
        if {$level eq "naryn_corr"} {
            set ::env(CHECK_LIBS) [check_file [check_env HANDOFF_DIR]/corr_band/corr_band_$role.lib]
        }
        set corner [dict get {slow SS typical TT fast FF} $role]

        # Cells at the corner. check_lib_files knows slow and fast only.
        suppress_msg 1212
        if {$role eq "typical"} {
            set files [lmap file [check_lib_files slow] { string map {_SS_ _TT_} $file }]
        } else {
            set files [check_lib_files $role]
        }
        foreach lib $files { read_liberty [check_file $lib] }
        if {$kind eq "netlist"} {
            read_verilog [check_file $folder/$level.v]
            link_design $level
            set spef [check_file $folder/$level.[dict get $::corner_spef $role].spef]
            sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
            read_spef $spef
            sta::set_path_divider /
        } else {
            read_liberty [check_file $folder/${level}_$role.lib]
            set wrapper [check_env HANDOFF_SCRATCH]/${level}_wrapper.v
            read_verilog [check_file $wrapper]
            link_design handoff_wrapper
        }

        # Bare constraints, the same in both sessions
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
        set data {}
        dict for {clock plan} [dict get $::interfaces $level] {
            lassign $plan period patterns
            create_clock -name $clock -period $period [get_ports $clock]
            foreach port [get_ports $patterns] {
                if {[get_property $port direction] eq "input"} {
                    set_input_delay 0 -clock $clock $port
                } else {
                    set_output_delay 0 -clock $clock $port
                }
                lappend data $port
            }
        }
        # Propagated in the view too, where it adds the clock tree latency of the view.
        set_propagated_clock [all_clocks]

        # The views' input checks carry the SDC's derates, and their
        # clock-to-output arcs do not, so the netlist's inputs are timed with
        # the derates and its outputs without them.
        set derates {}
        if {$kind eq "netlist"} {
            set channel [open [check_file $folder/$level.func.$corner.sdc]]
            set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $channel]]
            close $channel
            if {![llength $derates]} { error "no set_timing_derate in $level.func.$corner.sdc" }
        }
        foreach direction {input output} {
            if {$direction eq "input"} {
                foreach derate $derates { eval $derate }
            } else {
                foreach derate $derates { eval [regsub {(-early|-late) [0-9.]+} $derate {\1 1.0}] }
            }
            foreach port $data {
                if {[get_property $port direction] ne $direction} continue
                set name [get_full_name $port]
                if {$kind eq "netlist" && $direction eq "input"
                    && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]]} {
                    puts "PORT $name $direction unloaded unloaded"
                } else {
                    puts "PORT $name $direction [get_property $port slack_max] [get_property $port slack_min]"
                }
            }
        }
        return {}
    }
}

# Sessions: the netlist at each corner side by side, then the views
check_run handoff_lib {
    set level [check_env CHECK_LEVEL]
    set folder [check_env HANDOFF_DIR]/$level
    file mkdir [check_env HANDOFF_SCRATCH]
    write_wrapper [check_file $folder/$level.v] $level [check_env HANDOFF_SCRATCH]/${level}_wrapper.v

    set slacks {}
    set misses {}
    foreach kind {netlist view} {
        set channels {}
        foreach role {slow typical fast} {
            set ::env(HANDOFF_SESSION) [list $kind $role]
            set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]]
            dict set channels $role [open "|$command 2>@1"]
        }
        dict for {role channel} $channels {
            set text [read $channel]
            if {[catch {close $channel}] || ![regexp -line {^PASS } $text]} {
                lappend misses "$kind at $role: [string range [string trim $text] end-400 end]"
                continue
            }
            foreach line [split $text \n] {
                if {[regexp {^PORT (\S+) (\S+) (\S+) (\S+)$} $line -> port direction setup hold]} {
                    dict set slacks $role $port $kind [list $direction $setup $hold]
                }
            }
        }
    }
    unset -nocomplain ::env(HANDOFF_SESSION)
    if {[llength $misses]} { return $misses }

    # Port by port: a port timed in one session and not in the other is a miss.
    foreach role {slow typical fast} {
        set compared 0
        set unloaded 0
        set worst {setup 0.0 hold 0.0}
        dict for {port sides} [dict get $slacks $role] {
            if {![dict exists $sides netlist] || ![dict exists $sides view]} {
                lappend misses "$port at $role: not in both sessions"
                continue
            }
            lassign [dict get $sides netlist] direction netlist(setup) netlist(hold)
            lassign [dict get $sides view] - view(setup) view(hold)
            # An input that the netlist does not read must have no arc in the view.
            if {$netlist(setup) eq "unloaded"} {
                set netlist(setup) INF
                set netlist(hold) INF
                incr unloaded
            }
            foreach check {setup hold} {
                set timed [expr {[string is double -strict $netlist($check)] && abs($netlist($check)) < 1e29}]
                set modelled [expr {[string is double -strict $view($check)] && abs($view($check)) < 1e29}]
                if {$timed != $modelled} {
                    lappend misses "$port ($direction) at $role: $check slack $netlist($check) ps in the netlist, $view($check) ps in the view"
                    continue
                }
                if {!$timed} continue
                incr compared
                set gap [expr {$view($check) - $netlist($check)}]
                if {abs($gap) > abs([dict get $worst $check])} {
                    dict set worst $check $gap
                    dict set worst ${check}_port "$port netlist [format %.1f $netlist($check)] view [format %.1f $view($check)]"
                }
                if {abs($gap) > $::tolerance_ps} {
                    lappend misses [format "%s (%s) at %s: %s slack %.1f ps in the netlist, %.1f ps in the view" \
                        $port $direction $role $check $netlist($check) $view($check)]
                }
            }
        }
        if {$compared == 0} { lappend misses "no port timed at $role" }
        figure port_checks_$role $compared
        figure unread_inputs_$role $unloaded
        foreach check {setup hold} {
            figure ${check}_gap_max_${role}_ps [format %.2f [dict get $worst $check]]
            if {[dict exists $worst ${check}_port]} {
                figure ${check}_gap_port_$role "{[dict get $worst ${check}_port]}"
            }
        }
    }
    if {[llength $misses] > 20} {
        set misses [concat [lrange $misses 0 19] [list "and [expr {[llength $misses] - 20}] more"]]
    }
    return $misses
}
