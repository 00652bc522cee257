# Views, figures and verdicts for the check scripts

set check_platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set check_root [file normalize [file join [file dirname [info script]] ..]]
set check_macros {fakeregfile_128x64 fakeram7_64x256 fakeram7_256x256 fakeram_256x128}

proc check_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc check_file {path} {
    if {![file readable $path]} { error "cannot read $path" }
    if {[file size $path] == 0} { error "$path is empty" }
    return $path
}

# Technology, the three flavours and every macro of both levels. CHECK_LEFS
# adds the partition's abstract for the top.
proc check_read_lefs {} {
    set lef $::check_platform/lef
    read_lef [check_file $lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} { read_lef [check_file $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef] }
    foreach macro $::check_macros { read_lef [check_file $lef/$macro.lef] }
    if {[info exists ::env(CHECK_LEFS)]} {
        foreach extra $::env(CHECK_LEFS) { read_lef [check_file $extra] }
    }
}

# Liberty of one corner role. The macros have one view, used at both corners.
# CHECK_LIBS adds the partition's view of that corner for the top.
proc check_lib_files {role} {
    switch -- $role {
        slow { set corner SS }
        fast { set corner FF }
        default { error "unknown corner role '$role'" }
    }
    set dir $::check_platform/lib/NLDM
    set files {}
    # The fast corner also has a newer SIMPLE library. The release dates pin
    # the set that the flow and sign-off read.
    foreach flavour {RVT LVT SLVT} {
        foreach {part release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            lappend files [check_file $dir/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release]
        }
    }
    foreach macro $::check_macros { lappend files [check_file $dir/$macro.lib] }
    if {[info exists ::env(CHECK_LIBS)]} {
        foreach extra $::env(CHECK_LIBS) { lappend files [check_file $extra] }
    }
    return $files
}

# Placed instances by kind: std (logic), tap, fill (fill and decap), macro.
# Any other class, or an instance that is not placed, stops the check.
proc check_instance_kind {inst} {
    if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
    set master [$inst getMaster]
    set type [$master getType]
    switch -- $type {
        CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL { return std }
        CORE_WELLTAP { return tap }
        CORE_SPACER { return fill }
        BLOCK - BLOCK_SOFT { return macro }
        default { error "[$inst getName] ([$master getName]) has master class $type" }
    }
}

proc check_master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# Runs body, which returns a list of misses. An error in it is a failure too.
proc check_run {name body} {
    # The body ends with return, which catch reports as code 2.
    if {[catch {uplevel #0 $body} misses] == 1} {
        puts "FAIL $name: cannot run: $misses"
        exit 1
    }
    if {[llength $misses]} {
        foreach miss $misses { puts "FAIL $name: $miss" }
        exit 1
    }
    puts "PASS $name"
    exit 0
}
