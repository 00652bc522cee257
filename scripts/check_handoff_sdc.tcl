# Hand-off SDC of one level read with its netlist and SPEF, against the sign-off slack

source [file join [file dirname [info script]] check_views.tcl]

# Each SDC of a mode and corner holds the reference registers that sign-off
# picks at that corner, so its worst setup and hold slack must be sign-off's
# to the rounding of the report. A slack whose sign differs from sign-off's
# fails at any tolerance.
set tolerance_ps [check_env HANDOFF_SLACK_TOLERANCE_PS 0.01]
set modes {func shift}
set corners {SS TT FF}

# A figure of the sign-off report, in ns
proc signoff_figure {report name} {
    set channel [open [check_file $report]]
    set text [read $channel]
    close $channel
    if {![regexp "\"$name\": (-?\[0-9.eE+-\]+)" $text -> value]} {
        error "no figure $name in $report"
    }
    return $value
}

if {[info exists ::env(HANDOFF_SESSION)]} {
    check_run handoff_sdc_session {
        lassign $::env(HANDOFF_SESSION) mode corner
        set level [check_env CHECK_LEVEL]
        set folder [check_env HANDOFF_DIR]/$level
        set role [dict get {SS slow TT typical FF fast} $corner]
        if {$level eq "naryn_corr"} {
            set ::env(CHECK_LIBS) [check_file [check_env HANDOFF_DIR]/corr_band/corr_band_$role.lib]
        }

        # Registers behind a clock gate whose scan enable is held at 1 get no
        # clock edge from the timer while the gate's clock arc has a when
        # condition, so the sequential libraries are read from copies without it.
        # check_lib_files knows slow and fast only.
        suppress_msg 1212
        set scratch [check_env HANDOFF_SCRATCH]/sdc_${level}_${mode}_$corner
        file mkdir $scratch
        if {$role eq "typical"} {
            set files [lmap file [check_lib_files slow] { string map {_SS_ _TT_} $file }]
        } else {
            set files [check_lib_files $role]
        }
        foreach lib $files {
            check_file $lib
            if {[string match "*_SEQ_*" [file tail $lib]]} {
                set channel [open $lib]
                set text [read $channel]
                close $channel
                set lib $scratch/[file tail $lib]
                set channel [open $lib w]
                puts -nonewline $channel [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text ""]
                close $channel
            }
            read_liberty $lib
        }

        # Sign-off extracts one set of RC for every corner, and the hand-off
        # carries it as the SS and FF SPEF, so TT is read with the SS file.
        read_verilog [check_file $folder/$level.v]
        link_design $level
        set spef [check_file $folder/$level.[expr {$corner eq "FF" ? "FF" : "SS"}].spef]
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /

        # The file must stand alone: no helper, no variable, no other file.
        set sdc [check_file $folder/$level.$mode.$corner.sdc]
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        set misses {}
        set code [regsub -all -line {^\s*#.*$} $text ""]
        foreach pattern {{^\s*source\s} {^\s*set\s} {^\s*proc\s} {\[expr\M} {read_sdc}} {
            if {[regexp -line $pattern $code]} { lappend misses "[file tail $sdc] does not stand alone ($pattern)" }
        }
        with_output_to_variable messages [list read_sdc $sdc]
        foreach line [split $messages \n] {
            if {[regexp {^(Warning|Error)} $line]} { lappend misses "read_sdc: $line" }
        }

        # Worst setup and hold slack against sign-off's
        foreach {check way} {setup max hold min} {
            with_output_to_variable report [list report_worst_slack -$way -digits 4]
            if {![regexp -line "^worst slack $way (-?\[0-9.\]+)\$" $report -> slack]} {
                error "cannot read the worst slack from: [string trim $report]"
            }
            set reference [expr {1000.0 * [signoff_figure [check_env CHECK_REPORT] ${check}_slack_${mode}_${corner}_ns]}]
            figure ${check}_wns_${mode}_${corner}_ps $slack
            figure ${check}_wns_${mode}_${corner}_signoff_ps [format %.3f $reference]
            figure ${check}_wns_${mode}_${corner}_gap_ps [format %.4f [expr {abs($slack - $reference)}]]
            if {($slack < 0) != ($reference < 0)} {
                lappend misses [format "%s WNS %s at %s: %.1f ps, sign-off %.1f ps, of the other sign" \
                    $check $mode $corner $slack $reference]
            }
            if {abs($slack - $reference) > $::tolerance_ps} {
                lappend misses [format "%s WNS %s at %s: %.4f ps, sign-off %.4f ps (tolerance %g ps)" \
                    $check $mode $corner $slack $reference $::tolerance_ps]
            }
        }
        return $misses
    }
}

# Reasons: every exception has a comment over its paragraph.
proc exception_misses {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set misses {}
    set exceptions 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set text [lindex $lines $index]
        if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups|set_disable_timing|set_case_analysis)\s} $text]} continue
        incr exceptions
        set above [expr {$index - 1}]
        while {$above >= 0 && [regexp {^set_} [lindex $lines $above]]} { incr above -1 }
        set words 0
        while {$above >= 0 && [regexp {^#(.*)$} [lindex $lines $above] -> comment]} {
            incr words [regexp -all {\S+} $comment]
            incr above -1
        }
        if {$words < 3} {
            lappend misses "[file tail $path] line [expr {$index + 1}]: [lindex [split $text] 0] without a reason"
        }
    }
    figure exceptions_[file rootname [file tail $path]] $exceptions
    return $misses
}

# One sta session for each mode and corner, HANDOFF_SDC_JOBS at a time. The
# largest gap to sign-off is printed first, as the manifest shows the first
# figures only.
check_run handoff_sdc {
    set level [check_env CHECK_LEVEL]
    set jobs [check_env HANDOFF_SDC_JOBS 3]
    if {![string is integer -strict $jobs] || $jobs < 1} { error "HANDOFF_SDC_JOBS is not a count: $jobs" }
    set sessions {}
    foreach mode $modes {
        foreach corner $corners { lappend sessions [list $mode $corner] }
    }
    set misses {}
    set figures {}
    set gap 0.0
    while {[llength $sessions]} {
        set channels {}
        foreach session [lrange $sessions 0 [expr {$jobs - 1}]] {
            set ::env(HANDOFF_SESSION) $session
            set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit [info script]]
            dict set channels $session [open "|$command 2>@1"]
        }
        set sessions [lrange $sessions $jobs end]
        unset ::env(HANDOFF_SESSION)
        dict for {tag channel} $channels {
            set text [read $channel]
            set failed [catch {close $channel}]
            set reasons {}
            foreach line [split $text \n] {
                if {[regexp {^FIGURE } $line]} { lappend figures $line }
                if {[regexp {^FIGURE \S+_gap_ps (\S+)$} $line -> value]} { set gap [expr {max($gap, $value)}] }
                if {[regexp {^FAIL [^:]*: (.*)$} $line -> reason]} { lappend reasons "$tag: $reason" }
            }
            if {$failed && ![llength $reasons]} {
                lappend misses "$tag: session ended badly: [string range [string trim $text] end-400 end]"
            } elseif {$failed} {
                lappend misses {*}$reasons
            } elseif {![regexp -line {^PASS } $text]} {
                lappend misses "$tag: session gave no verdict"
            }
        }
    }
    figure wns_gap_max_ps [format %.4f $gap]
    foreach mode $modes {
        foreach corner $corners {
            lappend misses {*}[exception_misses [check_file [check_env HANDOFF_DIR]/$level/$level.$mode.$corner.sdc]]
        }
    }
    puts [join $figures \n]
    return $misses
}
