# SLVT share = SLVT logic cells / logic cells, by count; taps, fill and decap left out

source [file join [file dirname [info script]] check_views.tcl]

check_run vt_share {
    set def [check_file [check_env CHECK_DEF]]
    set limit [check_env CHECK_LIMIT 35]
    check_read_lefs
    read_def $def

    set count(R) 0
    set count(L) 0
    set count(SL) 0
    set area(R) 0.0
    set area(L) 0.0
    set area(SL) 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[check_instance_kind $inst] ne "std"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            error "cannot tell the flavour of $master ([$inst getName])"
        }
        incr count($flavour)
        set area($flavour) [expr {$area($flavour) + [check_master_area [$inst getMaster]]}]
    }

    set cells [expr {$count(R) + $count(L) + $count(SL)}]
    if {$cells == 0} { error "the DEF has no standard cells" }
    set total_area [expr {$area(R) + $area(L) + $area(SL)}]
    set share [expr {100.0 * $count(SL) / $cells}]

    figure std_cells $cells
    figure rvt_cells $count(R)
    figure lvt_cells $count(L)
    figure slvt_cells $count(SL)
    figure slvt_area_share_pct [format %.2f [expr {100.0 * $area(SL) / $total_area}]]
    figure slvt_share_pct [format %.2f $share]

    set misses {}
    if {$share > $limit} {
        lappend misses [format "SLVT share %.2f%% of %d cells is over %s%%" $share $cells $limit]
    }
    return $misses
}
