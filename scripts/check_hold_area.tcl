# Hold share = area of the hold repair's buffers / area of logic cells; taps, fill and decap left out
#
# The repair names its buffers hold1, hold2 and so on (CHECK_HOLD_NAMES is
# the regular expression). A match that is not a buffer or delay cell stops
# the check, because a register or gate of the design would then be counted.

source [file join [file dirname [info script]] check_views.tcl]

check_run hold_area {
    set def [check_file [check_env CHECK_DEF]]
    set limit [check_env CHECK_LIMIT 10]
    set names [check_env CHECK_HOLD_NAMES {^hold[0-9]+$}]
    check_read_lefs
    read_def $def

    set std_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[check_instance_kind $inst] ne "std"} continue
        set master [$inst getMaster]
        set area [check_master_area $master]
        set std_area [expr {$std_area + $area}]
        if {![regexp -- $names [$inst getName]]} continue
        if {![regexp {^(BUF|HB|DLY)} [$master getName]]} {
            error "[$inst getName] matches the hold names but is a [$master getName]"
        }
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {$std_area <= 0} { error "the DEF has no standard cells" }
    set share [expr {100.0 * $hold_area / $std_area}]

    figure std_cell_area_um2 [format %.2f $std_area]
    figure hold_cells $hold_cells
    figure hold_area_um2 [format %.2f $hold_area]
    figure hold_area_share_pct [format %.2f $share]

    set misses {}
    if {$share >= $limit} {
        lappend misses [format "hold buffers take %.2f%% of the cell area, the bar is under %s%%" $share $limit]
    }
    return $misses
}
