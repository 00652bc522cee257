# Utilization = (standard cells + taps + macros) / core box, by LEF size; fill and decap cells left out
#
# The core box is OpenROAD's core area, the bounding box of the rows, so the
# macros and their halos lie inside it. Run with openroad: CHECK_DEF is the
# placed or routed DEF, CHECK_LIMIT the bar in percent.

source [file join [file dirname [info script]] check_views.tcl]

check_run utilization {
    set def [check_file [check_env CHECK_DEF]]
    set limit [check_env CHECK_LIMIT 54]
    check_read_lefs
    read_def $def

    set block [ord::get_db_block]
    set area(std) 0.0
    set area(tap) 0.0
    set area(fill) 0.0
    set area(macro) 0.0
    foreach inst [$block getInsts] {
        set kind [check_instance_kind $inst]
        set area($kind) [expr {$area($kind) + [check_master_area [$inst getMaster]]}]
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0} { error "the DEF has no rows, so no core area" }
    if {$area(std) <= 0} { error "the DEF has no standard cells" }
    set used [expr {$area(std) + $area(tap) + $area(macro)}]
    set utilization [expr {100.0 * $used / $core_area}]

    figure std_cell_area_um2 [format %.2f $area(std)]
    figure tap_area_um2 [format %.2f $area(tap)]
    figure macro_area_um2 [format %.2f $area(macro)]
    figure core_area_um2 [format %.2f $core_area]
    figure utilization_pct [format %.2f $utilization]

    set misses {}
    if {$utilization > $limit} {
        lappend misses [format "utilization %.2f%% is over %s%%" $utilization $limit]
    }
    return $misses
}
