# Slack of the worst path through each net that a metal-only ECO changed
#
# One corner a session, from the level's sign-off netlist and parasitics:
# setup at SS (CHECK_ROLE slow) or hold at FF (fast), in CHECK_MODE. Tie
# nets carry no timed path. In func any other changed net without one fails,
# since the new logic must be timed; in shift the scan flops' D pins are
# deselected, so the data nets are counted and left out.

source [file join [file dirname [info script]] check_views.tcl]

proc read_level_spef {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}

check_run eco_paths {
    set out [check_env CHECK_OUT]
    set level [check_env CHECK_LEVEL]
    set role [check_env CHECK_ROLE]
    set mode [check_env CHECK_MODE func]
    set corner [dict get {slow SS fast FF} $role]
    set kind [dict get {slow max fast min} $role]
    set list [open [check_file [check_env CHECK_NETS]]]
    set nets [split [string trim [read $list]] \n]
    close $list

    suppress_msg 1212
    foreach lib [check_lib_files $role] { read_liberty $lib }
    read_verilog [check_file $out/layout/final.v]
    link_design $level
    read_level_spef [check_file $out/parasitics/$corner.spef]
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "the time unit is not ps" }
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc [check_file [check_env CHECK_SDC $::check_root/constraints/$level.sdc]]
    set_operating_conditions -analysis_type on_chip_variation

    set misses {}
    set worst ""
    set ties 0
    set untimed 0
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} { error "the netlist has no net $name" }
        set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
            if {[regexp {^spare_[0-9]+_[0-9]+_lo[0-9]+$} $name]} {
                incr ties
                continue
            }
            if {$mode eq "func"} {
                lappend misses "no timed path through $name"
            } else {
                incr untimed
            }
            continue
        }
        set path [lindex $paths 0]
        set slack [sta::time_sta_ui [$path slack]]
        figure "slack_$name" [format "%.1f ps to %s" $slack [get_full_name [$path pin]]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            lappend misses [format "%s path through %s: %.1f ps at %s in %s" \
                [dict get {max setup min hold} $kind] $name $slack $corner $mode]
        }
    }
    # Endpoints that the ECO's logic reaches, one pin a line in CHECK_PINS
    if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) ne ""} {
        set list [open [check_file $::env(CHECK_PINS)]]
        set pins [split [string trim [read $list]] \n]
        close $list
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { error "the netlist has no pin $name" }
            set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                if {$mode eq "func"} { lappend misses "no timed path to $name" }
                continue
            }
            set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
            figure "endpoint_$name" [format "%.1f ps" $slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                lappend misses [format "%s at %s: %.1f ps at %s in %s" \
                    [dict get {max setup min hold} $kind] $name $slack $corner $mode]
            }
        }
    }

    figure tie_nets $ties
    figure untimed_nets $untimed
    if {$worst ne ""} {
        figure worst_slack_ps [format %.1f $worst]
    }
    return $misses
}
