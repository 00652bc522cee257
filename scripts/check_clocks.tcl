# Clock insertion delay, skew and scheduled offsets on propagated clocks

# A sink's latency is its rising clock arrival from report_arrival, early and
# late. Insertion is the latest late arrival, skew the spread of the mid
# arrivals, and a group's offset is its mean mid arrival less that of the
# balanced clk_core sinks, which is how the skew schedule measures itself.
# On one level, CHECK_DEF is the layout and CHECK_SPEF is read when given;
# otherwise parasitics are estimated from placement, which serves a database
# after the clock tree. With CHECK_FLAT_TOP_OUT and CHECK_FLAT_BAND_OUT the
# check reads both levels' sign-off netlists and parasitics flat, as
# flat_timing.tcl does, and CHECK_LEVEL lists every level whose groups count.

source [file join [file dirname [info script]] check_views.tcl]

proc sink_latency {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising [get_name $clock] arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc read_level_spef {file args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Scope of a pin in a flat reading: the partition instance that holds it, or
# "top". On one level every pin is in scope "top".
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

check_run clocks {
    set levels [check_env CHECK_LEVEL]
    set role [check_env CHECK_CORNER slow]
    set sdc [check_file [check_env CHECK_SDC $check_root/constraints/[lindex $levels end].sdc]]
    set schedule [check_file [check_env CHECK_SCHEDULE $check_root/constraints/skew_schedule.tcl]]
    if {[info commands suppress_message] ne ""} { suppress_message STA 1212 } else { suppress_msg 1212 }

    set ::flat_instances {}
    if {[info exists ::env(CHECK_FLAT_TOP_OUT)]} {
        # Both levels flat, each partition instance with its own parasitics
        set top_out [check_env CHECK_FLAT_TOP_OUT]
        set band_out [check_env CHECK_FLAT_BAND_OUT]
        set spef_name [dict get {slow SS fast FF} $role]
        foreach lib [check_lib_files $role] { read_liberty $lib }
        read_verilog [check_file $band_out/layout/final.v]
        read_verilog [check_file $top_out/layout/final.v]
        link_design [check_env CHECK_FLAT_TOP naryn_corr]
        read_level_spef [check_file $top_out/parasitics/$spef_name.spef]
        set ::flat_instances [check_env CHECK_FLAT_INSTANCES {u_band0 u_band1 u_band2 u_band3}]
        foreach instance $::flat_instances {
            if {[get_cells -quiet $instance] eq ""} { error "the top has no instance $instance" }
            read_level_spef [check_file $band_out/parasitics/$spef_name.spef] -path $instance
        }
        figure parasitics flat
    } else {
        # One level from its layout
        set def [check_file [check_env CHECK_DEF]]
        check_read_lefs
        foreach lib [check_lib_files $role] { read_liberty $lib }
        read_def $def
        if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
            read_level_spef [check_file $::env(CHECK_SPEF)]
            figure parasitics spef
        } else {
            source [check_file $check_platform/setRC.tcl]
            estimate_parasitics -placement
            figure parasitics estimated
        }
    }
    if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { error "the time unit is not ps" }

    # Constraints
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_sdc $sdc
    source $schedule
    set groups {}
    set group_level {}
    foreach level $levels {
        if {![dict exists $::skew_schedule $level]} { error "the skew schedule has no groups for $level" }
        dict for {group plan} [dict get $::skew_schedule $level] {
            set pins [[dict get $plan members]]
            if {![llength $pins]} { error "skew group $group finds no clock pin" }
            dict set groups $group $pins
            dict set group_level $group $level
        }
    }
    set members {}
    foreach pin [concat {*}[dict values $groups]] { dict set members [get_full_name $pin] 1 }

    # Limits in ps: insertion, then skew outside the scheduled groups
    set limits {
        clk_core {600 100}
        clk_smp* {600 100}
        clk_cfg {350 80}
    }

    set misses {}
    set balanced {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![$clock is_propagated]} { error "$name is not propagated" }
        set limit {}
        dict for {pattern values} $limits {
            if {[string match $pattern $name]} { set limit $values; break }
        }
        if {$limit eq ""} { error "no limit is given for clock $name" }
        lassign $limit insertion_limit skew_limit

        set sinks [all_registers -clock $name -clock_pins]
        if {![llength $sinks]} { error "$name reaches no register" }
        set late_max -1e9
        set mids {}
        set scope_mids {}
        foreach pin $sinks {
            lassign [sink_latency $clock $pin] early late
            set late_max [expr {max($late_max, $late)}]
            if {$name eq "clk_core" && [dict exists $members [get_full_name $pin]]} continue
            set mid [expr {($early + $late) / 2.0}]
            lappend mids $mid
            dict lappend scope_mids [pin_scope $pin] $mid
        }
        if {![llength $mids]} { error "$name has no sink outside the scheduled groups" }
        set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
        if {$name eq "clk_core"} {
            set balanced {}
            dict for {scope values} $scope_mids { dict set balanced $scope [mean $values] }
        }

        figure ${name}_sinks [llength $sinks]
        figure ${name}_insertion_ps [format %.1f $late_max]
        figure ${name}_skew_ps [format %.1f $skew]
        if {$late_max > $insertion_limit} {
            lappend misses [format "%s insertion %.1f ps is over %d ps" $name $late_max $insertion_limit]
        }
        if {$skew > $skew_limit} {
            lappend misses [format "%s skew %.1f ps is over %d ps" $name $skew $skew_limit]
        }
    }
    if {$balanced eq ""} { error "the design has no clk_core" }
    if {[llength $::flat_instances]} {
        dict for {scope value} $balanced { figure clk_core_balanced_${scope}_ps [format %.1f $value] }
    } else {
        figure clk_core_balanced_ps [format %.1f [dict get $balanced top]]
    }

    # Scheduled offsets
    # Each group counts from the balanced sinks of its own level: in a flat
    # reading, a partition's groups from that partition instance's sinks and
    # the top's groups from the top's own.
    dict for {group pins} $groups {
        set plan [dict get $::skew_schedule [dict get $group_level $group] $group]
        set offset [dict get $plan offset]
        if {[dict get $plan direction] eq "early"} { set offset [expr {-$offset}] }
        set scope_mids {}
        foreach pin $pins {
            lassign [sink_latency [get_clocks clk_core] $pin] early late
            dict lappend scope_mids [pin_scope $pin] [expr {($early + $late) / 2.0}]
        }
        figure skew_${group}_pins [llength $pins]
        figure skew_${group}_plan_ps $offset
        dict for {scope mids} $scope_mids {
            if {![dict exists $balanced $scope]} { error "group $group has pins in $scope, which has no balanced sink" }
            set landed [expr {[mean $mids] - [dict get $balanced $scope]}]
            set label [expr {$scope eq "top" ? $group : "${group}_$scope"}]
            figure skew_${label}_offset_ps [format %.1f $landed]
            if {abs($landed) > 150} {
                lappend misses [format "group %s is %+.1f ps from balanced, more than 150 ps" $label $landed]
            }
            if {abs($landed - $offset) > 20} {
                lappend misses [format "group %s landed at %+.1f ps against a plan of %+d ps" $label $landed $offset]
            }
        }
    }
    return $misses
}
