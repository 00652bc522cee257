# Planned clk_core skew groups, applied after the clock tree (ps)
#
# Each offset is counted from the balanced clk_core latency of the level and
# must land within 20 ps of plan. A late group gains setup on the paths it
# captures and pays hold on them; an early group does the reverse for the
# paths it launches.

set ::skew_schedule {
    corr_band {
        bank_read {
            offset 60
            direction late
            members skew_bank_read_pins
            reason "The bank word register captures the register file's 240 ps clock-to-output after the bank select and the wire from the south edge. It launches only into the lane fan-out stage, which has a whole cycle."
        }
        state_macro {
            offset 80
            direction early
            members skew_state_macro_pins
            reason "The 256-bit context read of both 64x256 macros crosses the partition into the datapath's load muxes. Clocking the macros early gives that read the time, and it also covers the 50 ps hold of their inputs, which would otherwise need buffers."
        }
        code_window {
            offset 50
            direction early
            members skew_code_window_pins
            reason "The chip fraction, chip index and window fan out to the replica taps of all eight lanes. The loop itself has both ends in the group, and its load comes from the state macros, which are early too."
        }
    }
    naryn_corr {
        table_read {
            offset 80
            direction early
            members skew_table_read_pins
            reason "The code tables' word select and the fetch response register must leave half a cycle for the wire to the far partitions. Clocking the tables early gives the read that time and covers the 50 ps hold of their inputs."
        }
        cfg_boundary {
            offset 100
            direction early
            members skew_cfg_boundary_pins
            reason "clk_cfg reaches the hub after at most 350 ps against 450 ps for balanced clk_core. The core registers that talk to clk_cfg registers are brought to the cfg tree, so that neither direction pays 100 ps of setup or hold."
        }
    }
}

# Members

proc skew_register_clock_pins {pins} {
    set cells {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        dict set cells [get_full_name [$pin instance]] 1
    }
    set found {}
    foreach clock_pin [all_registers -clock_pins] {
        if {[dict exists $cells [get_full_name [$clock_pin instance]]]} { lappend found $clock_pin }
    }
    return $found
}

proc skew_macro_clock_pins {master clock_pin} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend pins [get_pins [get_full_name $cell]/$clock_pin]
    }
    return $pins
}

proc skew_bank_read_pins {} {
    set words {}
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
        lappend words {*}[get_pins [get_full_name $cell]/rdata_out*]
    }
    skew_register_clock_pins [get_fanout -from $words -endpoints_only -flat]
}

proc skew_state_macro_pins {} {
    skew_macro_clock_pins fakeram7_64x256 clk
}

# The code loop: chip fraction, chip index and period count of the code NCO,
# and the window, LFSRs and word pointer of the chip source. Their pipeline
# copies (_q1, _q2) and the loaded settings are left out.
proc skew_code_window_pins {} {
    set loop {u_code_nco[./](fraction|chip|period)\[|u_code_gen[./](window|lfsr_a|lfsr_b|pointer)\[}
    set pins {}
    foreach clock_pin [all_registers -clock clk_core -clock_pins] {
        if {[regexp $loop [get_full_name $clock_pin]]} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc skew_table_read_pins {} {
    skew_macro_clock_pins fakeram7_256x256 clk
}

proc skew_cfg_boundary_pins {} {
    set core_pins [all_registers -clock clk_core -clock_pins]
    set core_data [all_registers -clock clk_core -data_pins]
    set cfg_pins [all_registers -clock clk_cfg -clock_pins]
    set cfg_data [all_registers -clock clk_cfg -data_pins]
    set outputs [all_registers -clock clk_cfg -output_pins]
    set found {}
    foreach pin [get_fanin -to $cfg_data -startpoints_only -flat] {
        if {$pin in $core_pins} { lappend found $pin }
    }
    set captures {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {$pin in $core_data} { lappend captures $pin }
    }
    concat $found [skew_register_clock_pins $captures]
}

# Measurement

proc skew_pin_latency {pin} {
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "skew schedule: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc skew_mean_latency {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [skew_pin_latency $pin]}] }
    expr {$sum / [llength $pins]}
}

# Application
#
# A late group gets a buffer ahead of its pins on each leaf net. An early
# group is moved up the tree one buffer at a time, onto the net that feeds its
# leaf buffer, and never past a clock gate. A buffer that overshoots by more
# than the tolerance is taken out again. Moving sinks loads the nets above
# them, so the groups are adjusted in a few passes against the balanced
# latency as it then stands. The tree builder ignores latencies set on pins,
# so this runs after the tree and before timing repair, and detailed
# placement follows.

proc skew_buffer_group {group pins cell round} {
    set by_net {}
    foreach pin $pins {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set added {}
    set index 0
    dict for {net loads} $by_net {
        set name skew_${group}_${round}_$index
        insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $loads \
            -buffer_name $name -net_name $name
        lappend added [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
        incr index
    }
    return $added
}

proc skew_remove_buffers {added} {
    foreach output $added {
        set buffer [$output getInst]
        set source [[$buffer findITerm A] getNet]
        set net [$output getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $source
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# Head of the clock branch that serves one pin alone. A memory behind a
# clock gate and a buffer of its own moves with both, so that the buffer goes
# on driving the gate from beside it and only its input wire grows.
proc skew_branch_head {iterm} {
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            return $iterm
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $name]} {
            set iterm [$inst findITerm A]
        } else {
            return $iterm
        }
    }
}

proc skew_own_gate {iterm} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [llength [$net getITerms]] == 2
          && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

# Returns 0 when some pin sits below a cell that is not a plain buffer.
proc skew_lift_group {pins} {
    set moves {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set iterm [skew_branch_head $iterm]
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        lappend moves $iterm [[[$driver getInst] findITerm A] getNet] $driver
    }
    set emptied {}
    foreach {iterm parent driver} $moves {
        $iterm disconnect
        $iterm connect $parent
        dict set emptied [[$driver getInst] getName] $driver
    }

    # A leaf buffer left without loads goes too.
    dict for {name driver} $emptied {
        set net [$driver getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    return 1
}

# Memories outside the groups
# A memory behind a clock gate of its own sees the clock a gate's delay after
# the registers of its leaf, about 60 ps at SS, which would put the sample
# banks' read clocks as late as the bank_read group that takes their data.
# Each such memory is landed on its own clock's balanced registers as a group
# of one: lifted with its gate and buffer while late, then delayed by the
# buffer ahead of its branch that lands it nearest while early. The write
# clocks of the sample banks count against clk_smp. A trial route moves
# each memory's aim by its drift (aims, in ps from balanced).
proc skew_group_members {level} {
    set members {}
    dict for {group plan} [dict get $::skew_schedule $level] {
        lappend members {*}[[dict get $plan members]]
    }
    return $members
}

proc skew_memory_pins {level} {
    set members [skew_group_members $level]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk rclk wclk} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![skew_own_gate $iterm]} continue
            set pin [sta::db_to_sta_pin $iterm]
            if {$pin in $members} continue
            lappend pins $pin
        }
    }
    return $pins
}

proc skew_memory_clock {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "skew schedule: [get_full_name $pin] has [llength $clocks] clocks"
    }
    lindex $clocks 0
}

# Mean latency of a clock's registers outside the groups
proc skew_clock_balanced {clock members} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$pin in $members} continue
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        lappend registers $pin
    }
    if {![llength $registers]} {
        error "skew schedule: [get_name $clock] has no balanced register"
    }
    skew_mean_latency $registers
}

# Landing of each memory outside the groups, ps from its clock's balanced
# registers, by full pin name
proc skew_memory_landed {level} {
    set members [skew_group_members $level]
    set balanced {}
    set landed {}
    foreach pin [skew_memory_pins $level] {
        set clock [get_name [skew_memory_clock $pin]]
        if {![dict exists $balanced $clock]} {
            dict set balanced $clock [skew_clock_balanced [get_clocks $clock] $members]
        }
        dict set landed [get_full_name $pin] [expr {[skew_pin_latency $pin] - [dict get $balanced $clock]}]
    }
    return $landed
}

set ::skew_memory_round 0
proc skew_balance_memories {level {aims {}} {tolerance 8} {cells ""}} {
    if {$cells eq ""} { set cells $::skew_trim_cells }
    set members [skew_group_members $level]
    set pins [skew_memory_pins $level]
    if {![llength $pins]} {
        error "skew schedule: no memory behind a gate of its own outside the groups of $level"
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        set balanced [skew_clock_balanced [skew_memory_clock $pin] $members]
        set aim [expr {$balanced + ([dict exists $aims $name] ? [dict get $aims $name] : 0.0)}]
        while {[skew_pin_latency $pin] > $aim + $tolerance} {
            if {![skew_lift_group [list $pin]]} break
        }
        while {[skew_pin_latency $pin] < $aim - $tolerance} {
            set head [sta::db_to_sta_pin [skew_branch_head [sta::sta_to_db_pin $pin]]]
            set best ""
            set best_miss [expr {abs([skew_pin_latency $pin] - $aim)}]
            foreach cell $cells {
                set added [skew_buffer_group memory [list $head] $cell [incr ::skew_memory_round]]
                set miss [expr {abs([skew_pin_latency $pin] - $aim)}]
                skew_remove_buffers $added
                if {$miss < $best_miss} {
                    set best $cell
                    set best_miss $miss
                }
            }
            if {$best eq ""} break
            skew_buffer_group memory [list $head] $best [incr ::skew_memory_round]
        }
        puts [format "memory %s: %+.1f ps from balanced %s, aim %+.1f" $name \
            [expr {[skew_pin_latency $pin] - $balanced}] [get_name [skew_memory_clock $pin]] \
            [expr {$aim - $balanced}]]
    }
}

# Aims that move each memory by its drift between two measurements
proc skew_memory_aims {before after} {
    set aims {}
    dict for {name landed} $before {
        dict set aims $name [expr {$landed - [dict get $after $name]}]
    }
    return $aims
}

# Takes out the group's own trimming buffers in front of its pins, one
# level. Returns 0 when no pin has one.
proc skew_unbuffer_group {group pins} {
    set outputs {}
    foreach pin $pins {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match skew_${group}_* [$inst getName]]
            && [string match BUF* [[$inst getMaster] getName]]} {
            dict set outputs [$inst getName] $driver
        }
    }
    if {![dict size $outputs]} { return 0 }
    skew_remove_buffers [dict values $outputs]
    return 1
}

# A tolerance is one figure for every group, or a dictionary of groups with
# a "default" entry.
proc skew_tolerance {tolerance group} {
    if {[llength $tolerance] == 1} { return $tolerance }
    if {[dict exists $tolerance $group]} { return [dict get $tolerance $group] }
    dict get $tolerance default
}

proc skew_offset {level group} {
    set plan [dict get $::skew_schedule $level $group]
    expr {[dict get $plan direction] eq "early" ? -[dict get $plan offset] : [dict get $plan offset]}
}

# Trimming cells
# Between a clock gate and a memory's clock pin a buffer can make the pin
# earlier, since it drives the pin's load faster than the gate does. In front
# of state_macro's pins (run base-1, ps against no buffer): BUFx12f -8,
# BUFx6f -3, BUFx4f +6, BUFx3 +14, BUFx3 LVT +24, BUFx2 +32, BUFx4 RVT +38,
# BUFx3 RVT +39, BUFx2 LVT +45, BUFx2 RVT +67. With the SLVT cells alone the
# group could land 10 ps from plan at best. A group with register pins takes
# the SLVT cells alone, because the weaker cells on a leaf net of registers
# gave 66 ps of clock slew at TT, over sign-off's 60 ps (run base-2's first
# sign-off). Even an SLVT cell can be too weak for a large leaf: a BUFx4f on
# 38 of cfg_boundary's registers gave 62 ps at TT and 86 ps at SS (run
# base-3). Such a group therefore also refuses a cell that leaves its pins
# above ::skew_trim_slew_limit at the session's slowest corner. At SS, 78 ps
# is about 57 ps at TT.
set ::skew_trim_cells {
    BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
    BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
}
set ::skew_trim_slew_limit 78.0

proc skew_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc apply_skew_schedule {level {cells ""} {tolerance 15} {passes 3} {limit 20}} {
    if {$cells eq ""} { set cells $::skew_trim_cells }
    if {![dict exists $::skew_schedule $level]} {
        error "skew schedule: no groups for $level"
    }
    set grouped {}
    dict for {group plan} [dict get $::skew_schedule $level] {
        set pins [[dict get $plan members]]
        if {![llength $pins]} {
            error "skew schedule: group $group finds no clock pin"
        }
        dict set grouped $group $pins
    }
    set all_members [concat {*}[dict values $grouped]]
    set others {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {$pin ni $all_members} { lappend others $pin }
    }

    set group_cells {}
    set group_slew_limit {}
    dict for {group pins} $grouped {
        set registers 0
        foreach pin $pins {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { incr registers }
        }
        dict set group_cells $group [expr {$registers ? [lsearch -all -inline $cells *_SL] : $cells}]
        dict set group_slew_limit $group [expr {$registers ? $::skew_trim_slew_limit : "Inf"}]
        if {![llength [dict get $group_cells $group]]} {
            error "skew schedule: no trimming cell for group $group"
        }
    }

    # The balanced registers are measured again for each group and after
    # each move. Lifting one group can shift them by several ps, and a stale
    # reference once lifted a group that lay within its tolerance by a whole
    # buffer level (run fix-1).
    set round 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        dict for {group pins} $grouped {
            set margin [skew_tolerance $tolerance $group]
            # A late group loses its own trimming buffers before it is moved
            # up the tree.
            while {1} {
                set target [expr {[skew_mean_latency $others] + [skew_offset $level $group]}]
                if {[skew_mean_latency $pins] <= $target + $margin} break
                if {![skew_unbuffer_group $group $pins] && ![skew_lift_group $pins]} break
            }
            # Each step takes the buffer cell that lands the group nearest
            # its target, and none where every cell would leave it farther.
            while {[skew_mean_latency $pins] < $target - $margin} {
                set best ""
                set best_miss [expr {abs([skew_mean_latency $pins] - $target)}]
                foreach try [dict get $group_cells $group] {
                    set added [skew_buffer_group $group $pins $try [incr round]]
                    set miss [expr {abs([skew_mean_latency $pins] - $target)}]
                    set slew [skew_worst_slew $pins]
                    skew_remove_buffers $added
                    if {$slew > [dict get $group_slew_limit $group]} continue
                    if {$miss < $best_miss} {
                        set best $try
                        set best_miss $miss
                    }
                }
                if {$best eq ""} break
                skew_buffer_group $group $pins $best [incr round]
            }
        }
    }

    set balanced [skew_mean_latency $others]
    set missed {}
    dict for {group pins} $grouped {
        set offset [skew_offset $level $group]
        set landed [expr {[skew_mean_latency $pins] - $balanced}]
        puts [format "skew group %s: %d pins, %+.1f ps from balanced, plan %+d ps" \
            $group [llength $pins] $landed $offset]
        if {abs($landed - $offset) > $limit} { lappend missed $group }
    }
    if {[llength $missed]} {
        error "skew schedule: [join $missed {, }] landed more than $limit ps from plan"
    }
}

# Offset of each group of a level from the balanced registers, as it stands
proc skew_landed_offsets {level} {
    set grouped {}
    dict for {group plan} [dict get $::skew_schedule $level] {
        dict set grouped $group [[dict get $plan members]]
    }
    set members [concat {*}[dict values $grouped]]
    set others {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {$pin ni $members} { lappend others $pin }
    }
    set balanced [skew_mean_latency $others]
    set landed {}
    dict for {group pins} $grouped {
        dict set landed $group [expr {[skew_mean_latency $pins] - $balanced}]
    }
    return $landed
}

# Moves each group's aim by its drift between two measurements, as a trial
# global route shows it against the placement estimate. The plan itself is
# restored by the caller.
proc skew_aim_for_drift {level before after} {
    dict for {group landed} $before {
        set drift [expr {[dict get $after $group] - $landed}]
        set aim [expr {round([skew_offset $level $group] - $drift)}]
        dict set ::skew_schedule $level $group offset [expr {abs($aim)}]
        dict set ::skew_schedule $level $group direction [expr {$aim < 0 ? "early" : "late"}]
        puts [format "skew group %s: %+.1f ps on placement, %+.1f on global routing, aimed at %+d ps" \
            $group $landed [dict get $after $group] $aim]
    }
}
