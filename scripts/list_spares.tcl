# Spare cells listed for a metal-only ECO, and checked for area, reach, ties and open outputs
#
# A spare is an instance named spare_<row>_<column>_..., and the two numbers
# name its cluster. Spares that a metal-only ECO has taken are named one per
# line in the file CHECK_USED: each is listed with its nets, must drive a
# load, and stays out of the share and reach, which count what remains. Registers are the logic cells with a clock pin other than
# clock gates. The distance is straight-line, from a register's centre to the
# mean of the cell centres of the nearest cluster. The listing gives each
# spare's origin in um and its orientation as OpenROAD names it (R0, MX).

source [file join [file dirname [info script]] check_views.tcl]

check_run spares {
    set def [check_file [check_env CHECK_DEF]]
    set list_file [check_env CHECK_LIST]
    set used {}
    set eco [expr {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""}]
    if {$eco} {
        set used_file [open [check_file $::env(CHECK_USED)]]
        set used [split [string trim [read $used_file]] \n]
        close $used_file
    }
    set share_min [check_env CHECK_SHARE_MIN 1.5]
    set share_max [check_env CHECK_SHARE_MAX 3]
    set distance_limit [check_env CHECK_DISTANCE 22]
    check_read_lefs
    read_def $def

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set std_area 0.0
    set spare_area 0.0
    set spares {}
    set taken {}
    set registers {}
    foreach inst [$block getInsts] {
        if {[check_instance_kind $inst] ne "std"} continue
        set master [$inst getMaster]
        set area [check_master_area $master]
        set std_area [expr {$std_area + $area}]
        if {[regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> row column]} {
            if {[$inst getName] in $used} {
                lappend taken $inst
                continue
            }
            set spare_area [expr {$spare_area + $area}]
            lappend spares [list $inst ${row}_$column]
            continue
        }
        if {[string match ICG* [$master getName]]} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
                lappend registers $inst
                break
            }
        }
    }
    if {$std_area <= 0} { error "the DEF has no standard cells" }

    # Listing
    set lines {}
    foreach entry $spares {
        lassign $entry inst cluster
        lassign [$inst getLocation] x y
        lappend lines [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
            [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $cluster] \t]
    }
    set out [open $list_file w]
    puts $out [join {name master x_um y_um orientation cluster} \t]
    foreach line [lsort -dictionary $lines] {
        puts $out $line
    }
    close $out

    # Spares taken by the ECO, with their new nets
    set misses {}
    foreach name $used {
        if {[lsearch -exact [lmap inst $taken {$inst getName}] $name] < 0} {
            lappend misses "used spare $name is not in the layout"
        }
    }
    if {$eco} {
        set out [open [file rootname $list_file]_used.tsv w]
        puts $out [join {name master x_um y_um cluster nets} \t]
        foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taken] {
            regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> row column
            lassign [$inst getLocation] x y
            set nets {}
            set loads 0
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                lappend nets "[$mterm getName]=[expr {$net eq {NULL} ? {open} : [$net getName]}]"
                if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads == 0} {
                lappend misses "used spare [$inst getName] drives no load"
            }
            puts $out [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
                [format %.3f [expr {double($y) / $dbu}]] ${row}_$column [join $nets " "]] \t]
        }
        close $out
        figure spare_cells_used [llength $taken]
        figure spare_used_list [file rootname $list_file]_used.tsv
    }

    if {![llength $spares]} {
        figure spare_cells 0
        return [list "no spare cells (instances named spare_<row>_<column>_*)"]
    }

    # Types, area and clusters
    set types [dict create]
    set sums [dict create]
    foreach entry $spares {
        lassign $entry inst cluster
        set master [$inst getMaster]
        dict incr types [$master getName]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[dict exists $sums $cluster]} {
            lassign [dict get $sums $cluster] sum_x sum_y count
            dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        } else {
            dict set sums $cluster [list $x $y 1]
        }
        if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} continue

        # Inputs from a tie alone, outputs without loads
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin "[$inst getName]/[$mterm getName]"
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    lappend misses "spare input $pin is not connected"
                    continue
                }
                set drivers [lmap driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set driver
                }]
                if {[llength [$net getBTerms]] || [llength $drivers] != 1
                    || [[[[lindex $drivers 0] getInst] getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
                    lappend misses "spare input $pin is on net [$net getName], which no tie cell alone drives"
                }
            } elseif {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > 0} {
                    lappend misses "spare output $pin drives net [$net getName] (loads: $loads)"
                }
            }
        }
    }
    set centres [lmap {cluster sum} $sums {
        lassign $sum sum_x sum_y count
        list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }]

    # Registers to the nearest cluster
    if {![llength $registers]} { error "the DEF has no registers" }
    set worst 0.0
    set worst_register ""
    set worst_cluster ""
    foreach inst $registers {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set nearest ""
        foreach centre $centres {
            lassign $centre cluster centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set nearest_cluster $cluster
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_register [$inst getName]
            set worst_cluster $nearest_cluster
        }
    }

    set share [expr {100.0 * $spare_area / $std_area}]
    figure spare_cells [llength $spares]
    foreach master [lsort [dict keys $types]] {
        figure spare_cells_$master [dict get $types $master]
    }
    figure spare_clusters [dict size $sums]
    figure spare_area_um2 [format %.2f $spare_area]
    figure std_cell_area_um2 [format %.2f $std_area]
    figure spare_area_share_pct [format %.2f $share]
    figure registers [llength $registers]
    figure register_distance_max_um [format %.2f $worst]
    figure farthest_register $worst_register
    figure farthest_register_cluster $worst_cluster
    figure spare_list $list_file

    if {$share < $share_min || $share > $share_max} {
        lappend misses [format "spares take %.2f%% of the cell area, outside %s%% to %s%%" $share $share_min $share_max]
    }
    if {$worst > $distance_limit} {
        lappend misses [format "register %s is %.2f um from the nearest cluster (%s), over %s um" \
            $worst_register $worst $worst_cluster $distance_limit]
    }
    return $misses
}
