# Constraints of one level in one mode, written out as plain SDC for the hand-off
#
# HANDOFF_DEF is the routed DEF, HANDOFF_LEVEL the level, HANDOFF_MODE func or
# shift, HANDOFF_SDC the file to write. The committed SDC chooses its mode
# from SIGNOFF_MODE and places its port budgets behind the built tree, so the
# written file holds what sign-off reads in that mode.

source [file join [file dirname [info script]] check_views.tcl]

check_run handoff_sdc {
    set level [check_env HANDOFF_LEVEL]
    set mode [check_env HANDOFF_MODE]
    check_read_lefs
    foreach lib [check_lib_files slow] { read_liberty $lib }
    read_def [check_file [check_env HANDOFF_DEF]]

    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc [check_file $check_root/constraints/$level.sdc]
    write_sdc -no_timestamp [check_env HANDOFF_SDC]
    return {}
}
