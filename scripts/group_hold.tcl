# Hold and setup slack into and out of each scheduled group, per mode, at one corner
#
# A report for the run records, not a check: sign-off judges the slack
# itself. GROUP_OUT is a level's sign-off output folder (layout/final.v and
# parasitics/SS.spef or FF.spef), GROUP_LEVEL the level, GROUP_MODE func or
# shift and GROUP_CORNER slow or fast, one session each. Late groups pay hold on the paths they capture and early groups on the
# paths they launch, so both directions are printed.

source [file join [file dirname [info script]] check_views.tcl]

proc read_level_spef {file} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
    read_spef $file
    sta::set_path_divider /
}

proc worst {way args} {
    set paths [find_timing_paths -path_delay $way {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "no timed path" }
    set path [lindex $paths 0]
    format "%+.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

check_run group_slack {
    set out [check_env GROUP_OUT]
    set level [check_env GROUP_LEVEL]
    set mode [check_env GROUP_MODE]
    set role [check_env GROUP_CORNER fast]
    set spef_name [dict get {slow SS fast FF} $role]

    foreach lib [check_lib_files $role] { read_liberty $lib }
    read_verilog [check_file $out/layout/final.v]
    link_design $level
    read_level_spef [check_file $out/parasitics/$spef_name.spef]
    source [check_file $check_root/constraints/skew_schedule.tcl]

    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc [check_file $check_root/constraints/$level.sdc]
    set_operating_conditions -analysis_type on_chip_variation

    dict for {group plan} [dict get $::skew_schedule $level] {
        set cells [get_cells -of_objects [[dict get $plan members]]]
        set inputs [get_pins -of_objects $cells -filter "direction == input"]
        puts [format "%-6s %-4s %-13s hold into    %s" $mode $role $group [worst min -to $inputs]]
        puts [format "%-6s %-4s %-13s hold out of  %s" $mode $role $group [worst min -from $cells]]
        puts [format "%-6s %-4s %-13s setup into   %s" $mode $role $group [worst max -to $inputs]]
        puts [format "%-6s %-4s %-13s setup out of %s" $mode $role $group [worst max -from $cells]]
    }
    return {}
}
