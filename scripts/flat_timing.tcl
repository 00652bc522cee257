# Flat setup and hold of the top with its partitions, in sta
#
# FLAT_TOP_OUT and FLAT_BAND_OUT are the output folders of the two levels'
# sign-off runs. Without FLAT_MODE the script starts one sta session for each
# mode and corner, four side by side, and judges what they print. A session
# holds one corner only, because with several loaded the timer mixes their
# clock latencies.

source [file join [file dirname [info script]] check_views.tcl]

set modes [check_env FLAT_MODES {func shift}]
set roles [check_env FLAT_CORNERS {slow fast}]

# SPEF of one level for a corner role, named as the sign-off run names its corners
proc level_spef {out role} {
    set names [dict get {slow {SS slow WC} fast {FF fast BC}} $role]
    foreach name $names {
        if {[file readable $out/parasitics/$name.spef]} { return [check_file $out/parasitics/$name.spef] }
    }
    error "no [join $names /] SPEF in $out/parasitics"
}

proc read_level_spef {file args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Reads "NAME VALUE" from a report, where VALUE must be a number.
proc report_value {command name} {
    with_output_to_variable text $command
    if {![regexp -line "^$name (-?\[0-9.\]+)\$" $text -> value]} {
        error "cannot read '$name' from: [string trim $text]"
    }
    return $value
}

if {[info exists ::env(FLAT_MODE)]} {
    check_run flat_timing_session {
        set mode [check_env FLAT_MODE]
        set role [check_env FLAT_CORNER]
        set top_out [check_env FLAT_TOP_OUT]
        set band_out [check_env FLAT_BAND_OUT]
        set top [check_env FLAT_TOP naryn_corr]
        set instances [check_env FLAT_INSTANCES {u_band0 u_band1 u_band2 u_band3}]
        set sdc [check_file [check_env FLAT_SDC $check_root/constraints/naryn_corr.sdc]]
        set flat_sdc [check_file [check_env FLAT_EXTRA_SDC $check_root/constraints/naryn_corr_flat.sdc]]

        # Netlists and parasitics
        suppress_msg 1212
        # The partitions are timed from their netlists, never from their views.
        unset -nocomplain ::env(CHECK_LIBS)
        foreach lib [check_lib_files $role] { read_liberty $lib }
        read_verilog [check_file $band_out/layout/final.v]
        read_verilog [check_file $top_out/layout/final.v]
        link_design $top
        read_level_spef [level_spef $top_out $role]
        set band_spef [level_spef $band_out $role]
        foreach instance $instances {
            if {[get_cells -quiet $instance] eq ""} { error "the top has no instance $instance" }
            read_level_spef $band_spef -path $instance
        }

        # Constraints
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1
        read_sdc $sdc
        read_sdc $flat_sdc
        set_operating_conditions -analysis_type on_chip_variation
        set sta_recovery_removal_checks_enabled 1
        foreach clock [all_clocks] {
            if {![$clock is_propagated]} { error "[get_name $clock] is not propagated" }
        }

        # Annotation
        # A driver whose net has no load (an unread input port, or a spare
        # output such as a half adder's CON) has no parasitics and times
        # nothing, so it is counted apart.
        with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
        if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            error "cannot read the parasitic annotation report"
        }
        set unannotated $partial
        set unloaded 0
        set section ""
        foreach line [split $text \n] {
            set name [string trim $line]
            if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
                set section [expr {$part eq "" ? "whole" : "partial"}]
                continue
            }
            if {$name eq "" || $section ne "whole"} continue
            if {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } elseif {[set pin [get_pins -quiet $name]] ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                error "cannot find the unannotated driver '$name'"
            }
            set loads 0
            if {$net ne ""} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }
            if {$loads} { incr unannotated } else { incr unloaded }
        }
        if {$unannotated + $unloaded != $listed + $partial} {
            error "the annotation report lists [expr {$listed + $partial}] drivers, of which [expr {$unannotated + $unloaded}] were read"
        }

        set tag ${mode}_$role
        figure unannotated_${tag} $unannotated
        figure unloaded_unannotated_${tag} $unloaded
        set misses {}
        foreach {check way} {setup max hold min} {
            set wns [report_value [list report_worst_slack -$way -digits 3] "worst slack $way"]
            set tns [report_value [list report_tns -$way -digits 3] "tns $way"]
            figure ${check}_wns_${tag}_ps $wns
            figure ${check}_tns_${tag}_ps $tns
            if {$wns < 0} { lappend misses "$check slack $wns ps in $mode at $role" }
        }
        if {$unannotated > 0} { lappend misses "$unannotated drivers have no parasitics in $mode at $role" }
        return $misses
    }
}

# One session for each mode and corner
check_run flat_timing {
    set sessions {}
    foreach mode $modes {
        foreach role $roles {
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $role
            set channel [open "|[list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]] 2>@1"]
            dict set sessions ${mode}_$role $channel
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

    set misses {}
    dict for {tag channel} $sessions {
        set text [read $channel]
        set failed [catch {close $channel}]
        set figures [regexp -all -line {^FIGURE } $text]
        set reasons {}
        foreach line [split $text \n] {
            if {[regexp {^FIGURE } $line]} { puts $line }
            if {[regexp {^FAIL [^:]*: (.*)$} $line -> reason]} { lappend reasons "$tag: $reason" }
        }
        if {$failed && ![llength $reasons]} {
            lappend misses "$tag: session ended badly: [string range [string trim $text] end-400 end]"
        } elseif {$failed} {
            lappend misses {*}$reasons
        } elseif {$figures != 6 || ![regexp -line {^PASS } $text]} {
            lappend misses "$tag: session printed $figures figures and no verdict"
        }
    }
    return $misses
}
