# Power breakdown, clock gating and memory enables of one sign-off run

proc fail {message} {
    puts stderr "FAIL $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Inputs
if {![info exists ::env(POWER_RUN)] || $::env(POWER_RUN) eq ""} { fail "POWER_RUN is not set" }
set run [file normalize $::env(POWER_RUN)]
set out [file normalize [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "."}]]
file mkdir $out

set odb_file $run/layout/final.odb
set spef_file $run/parasitics/TT.spef
set activity_file $run/activity/activity.tcl
set ports_file $run/power/ports.sdc
set power_script $run/power/power.tcl
set mode_file $run/power/mode.sdc
set missing {}
foreach path [list $odb_file $spef_file $activity_file $ports_file $power_script $mode_file $run/power/instances.tsv $run/report.json] {
    if {![file readable $path] || [file size $path] == 0} { lappend missing $path }
}
if {[llength $missing]} { fail "missing or empty input: [join $missing {, }]" }

# Library list of the sign-off power run
if {![regexp -line {^set ::so::libs \[list (.*)\]$} [read_text $power_script] -> libs] || [llength $libs] == 0} {
    fail "no library list in $power_script"
}
foreach lib $libs {
    if {![file readable $lib]} { fail "library $lib of $power_script cannot be read" }
}

# Clock ports from the mode's constraints
set clock_ports {}
foreach {line port} [regexp -all -inline -line {^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]\s*$} [read_text $mode_file]] {
    lappend clock_ports $port
}
if {[llength $clock_ports] == 0} { fail "no create_clock on a port in $mode_file" }

# Design, parasitics, loads and activity as the sign-off command reads them
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
namespace eval ::so {}
source $activity_file
if {[array size ::so::activity] == 0} { fail "$activity_file sets no activity" }

set block [ord::get_db_block]
set level [$block getName]

# Cell kinds by master
proc master_kind {master} {
    set name [$master getName]
    if {[info exists ::master_kinds($name)]} { return $::master_kinds($name) }
    set libcell [get_lib_cells -quiet */$name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set kind physical
    } elseif {[regexp {^fake(ram|regfile)} $name]} {
        set kind memory
    } elseif {[$master isBlock]} {
        set kind partition
    } elseif {[llength $libcell] == 0} {
        fail "no Liberty view of $name"
    } elseif {[regexp {^ICG} $name]} {
        set kind gate
    } else {
        set kind logic
        foreach pin [get_lib_pins -quiet */$name/*] {
            if {[get_property $pin is_register_clock]} {
                set kind register
                lappend ::register_clock_pin($name) [get_name $pin]
            }
        }
        if {$kind eq "logic" && ([$libcell is_buffer] || [$libcell is_inverter])} { set kind buffer }
    }
    set ::master_kinds($name) $kind
    return $kind
}

proc activity_of {pin_key} {
    if {![info exists ::so::activity($pin_key)]} { fail "no activity for $pin_key" }
    return $::so::activity($pin_key)
}

# Instance power as the sign-off command computes it
set scene [sta::cmd_scene]
set instance_count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set handle($name) $inst
    set power($name) [sta::instance_power $inst $scene]
    incr instance_count
}

# Clock network, traced from the clock ports
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port is not in the layout" }
    lappend queue [list [$bterm getNet] "" $port]
}
set clock_as_data {}
set clock_logic {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net gate root
    if {[info exists visited([$net getName])]} continue
    set visited([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        set kind [master_kind [$inst getMaster]]
        switch $kind {
            buffer {
                set tree($name) $root
                set tree_gate($name) $gate
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $gate $root] }
                }
            }
            gate {
                if {$pin ne "CLK"} {
                    lappend clock_as_data $name/$pin
                    continue
                }
                set gate_root($name) $root
                set gate_parent($name) $gate
                set gate_feed($name) ""
                set gate_feed_loads($name) 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set gate_feed($name) [string map {\\ {}} [[$other getInst] getName]]
                    } elseif {[$other isInputSignal]} {
                        incr gate_feed_loads($name)
                    }
                }
                set output [$inst findITerm GCLK]
                if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $name $root] }
            }
            register {
                if {$pin in $register_clock_pin([[$inst getMaster] getName])} {
                    set register_gate($name) $gate
                    set register_root($name) $root
                } else {
                    lappend clock_as_data $name/$pin
                }
            }
            memory {
                set memory_clock($name/$pin) $gate
                lappend memory_clock_pins($name) $pin
            }
            partition {
                set partition_clock($name/$pin) $gate
            }
            physical {}
            default {
                lappend clock_logic $name
            }
        }
    }
}
if {[array size tree] == 0} { fail "no clock buffer found from $clock_ports" }

# Classes of the breakdown
set clock_named_off_tree {}
set repair_patterns {
    rebuffer  {^rebuffer[0-9]+$}
    split     {^split[0-9]+$}
    input     {^input[0-9]+$}
    output    {^output[0-9]+$}
    wire      {^wire[0-9]+$}
    max_cap   {^max_cap[0-9]+$}
    max_length {^max_length[0-9]+$}
    load_slew {^load_slew[0-9]+$}
    remap     {^remap[0-9]+$}
    repair    {^repair}
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set cell [$master getName]
    if {![info exists power($name)]} { fail "$name of the layout has no power" }
    set kind [master_kind $master]
    set group ""
    # Spare cells are tied off and unclocked
    if {[string match spare_* $name]} {
        set kind [expr {$kind eq "register" ? "spare_register" : "spare"}]
    }
    switch $kind {
        spare          { set class spare }
        spare_register { set class spare_register }
        physical  { set class physical }
        memory    { set class memory }
        partition { set class partition }
        gate      { set class clock_gate }
        register  { set class register }
        default {
            if {[info exists tree($name)]} {
                set class clock_tree
            } elseif {$kind eq "buffer" && [regexp {^hold[0-9]+$} $name]} {
                set class hold
            } elseif {$kind eq "buffer"} {
                set class logic
                foreach {pattern expression} $repair_patterns {
                    if {[regexp $expression $name]} {
                        set class repair
                        set group $pattern
                        break
                    }
                }
            } else {
                set class logic
            }
        }
    }
    if {[regexp {^hold[0-9]+$} $name] && $class ne "hold"} { fail "$name is named as a hold buffer but is a $cell ($class)" }
    set clock_named [regexp {^(clkbuf|clkload|skew_)} $name]
    if {$class eq "clock_tree"} {
        set group [expr {$clock_named ? "clock name" : "other name"}]
    } elseif {$clock_named} {
        lappend clock_named_off_tree $name
    }
    set vt ""
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> suffix]} {
        set vt [dict get {L LVT R RVT SL SLVT} $suffix]
    } elseif {$class in {memory partition}} {
        set vt $class
    } else {
        fail "$cell has no threshold-voltage suffix"
    }
    set class_of($name) [list $cell $class $group $vt]
}
if {[array size class_of] != $instance_count} {
    fail "the layout holds [array size class_of] instances and the timer [set instance_count]"
}

# Clock gates and memory enables before the activity is changed
set gates [open $out/gates.tsv w]
puts $gates "gate\tcell\troot\tparent\tena_density_per_ns\tena_duty\tse_density_per_ns\tgclk_density_per_ns\tgclk_duty\tregisters\tmemory_pins\tpower_w\tfeed\tfeed_loads"
foreach name [lsort [array names gate_root]] {
    set behind($name) 0
    set memories_behind($name) 0
}
foreach name [array names register_gate] {
    if {$register_gate($name) ne ""} { incr behind($register_gate($name)) }
}
foreach key [array names memory_clock] {
    if {$memory_clock($key) ne ""} { incr memories_behind($memory_clock($key)) }
}
foreach name [lsort [array names gate_root]] {
    lassign [activity_of $name.ENA] ena_density ena_duty
    lassign [activity_of $name.SE] se_density se_duty
    lassign [activity_of $name.GCLK] gclk_density gclk_duty
    puts $gates [join [list $name [lindex $class_of($name) 0] $gate_root($name) $gate_parent($name) \
        [expr {$ena_density * 1e-9}] $ena_duty [expr {$se_density * 1e-9}] \
        [expr {$gclk_density * 1e-9}] $gclk_duty $behind($name) $memories_behind($name) \
        [lindex $power($name) 3] $gate_feed($name) $gate_feed_loads($name)] \t]
}
close $gates

set sinks [open $out/sinks.tsv w]
puts $sinks "sink\tkind\troot\tgate"
foreach name [lsort [array names register_gate]] { puts $sinks "$name\tregister\t$register_root($name)\t$register_gate($name)" }
foreach key [lsort [array names memory_clock]] { puts $sinks "$key\tmemory\t\t$memory_clock($key)" }
foreach key [lsort [array names partition_clock]] { puts $sinks "$key\tpartition\t\t$partition_clock($key)" }
foreach key $clock_as_data { puts $sinks "$key\tclock_as_data\t\t" }
foreach name $clock_logic { puts $sinks "$name\tlogic_on_clock\t\t" }
close $sinks

# Tree buffers above the clock gates and below them
set buffers [open $out/tree.tsv w]
puts $buffers "buffer\tcell\troot\tgate\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach side {above below} { set tree_sum($side) {0 0.0} }
foreach name [lsort [array names tree]] {
    puts $buffers [join [list $name [lindex $class_of($name) 0] $tree($name) $tree_gate($name) {*}$power($name)] \t]
    set side [expr {$tree_gate($name) eq "" ? "above" : "below"}]
    lassign $tree_sum($side) count watts
    set tree_sum($side) [list [incr count] [expr {$watts + [lindex $power($name) 3]}]]
}
close $buffers

set enables [open $out/memories.tsv w]
puts $enables "memory\tcell\tpin\tdensity_per_ns\tduty"
foreach name [lsort [array names class_of]] {
    if {[lindex $class_of($name) 1] ne "memory"} continue
    foreach pin [get_pins -of_objects $handle($name)] {
        set pin_name [get_name $pin]
        if {[get_property $pin direction] ne "input" || [regexp {addr|wd_in|wdata|wmask} $pin_name]} continue
        lassign [activity_of [string map {\\ {} / .} [get_full_name $pin]]] density duty
        puts $enables [join [list $name [lindex $class_of($name) 0] $pin_name [expr {$density * 1e-9}] $duty] \t]
    }
}
close $enables

# Clock-pin share of registers and memories
# Every other pin is set to zero toggles at its own duty, so the state-dependent
# tables and the leakage stay as they were.
foreach name [array names class_of] {
    set class [lindex $class_of($name) 1]
    if {$class eq "register"} {
        set keep $register_clock_pin([lindex $class_of($name) 0])
        if {![info exists register_gate($name)]} { fail "register $name is not reached from a clock port" }
    } elseif {$class eq "memory"} {
        if {![info exists memory_clock_pins($name)]} { fail "memory $name is not reached from a clock port" }
        set keep $memory_clock_pins($name)
    } else {
        continue
    }
    foreach pin [get_pins -of_objects $handle($name)] {
        if {[get_name $pin] in $keep || [get_property $pin direction] ni {input output}} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        sta::set_power_pin_activity $pin 0 [lindex [activity_of $key] 1]
    }
    lappend clocked $name
}
foreach name $clocked {
    set clock_pin($name) [lindex [sta::instance_power $handle($name) $scene] 0]
}

# Per-instance table
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tclass\tgroup\tvt\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
foreach name [lsort [array names class_of]] {
    set clock [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
    puts $table [join [list $name {*}$class_of($name) {*}$power($name) $clock] \t]
}
close $table

# Breakdown of the computed instance power
set lines {
    clock_tree  "Clock buffers and inverters"
    clock_gate  "Clock gates"
    reg_clock   "Register clock pins"
    mem_clock   "Memory clock pins"
    register    "Registers (data)"
    logic       "Logic"
    hold        "Hold buffers"
    repair      "Other repair buffers"
    spare_register "Spare flops"
    spare       "Spare gates and ties"
    memory      "Memories (data and leakage)"
    partition   "Partitions"
    physical    "Tap, fill and decap"
}
foreach {line label} $lines { foreach field {count internal switching leakage} { set sum($line,$field) 0.0 } }
foreach name [array names class_of] {
    set class [lindex $class_of($name) 1]
    lassign $power($name) internal switching leakage
    set clock [expr {[info exists clock_pin($name)] ? $clock_pin($name) : 0.0}]
    if {$class in {register memory}} {
        set split [expr {$class eq "register" ? "reg_clock" : "mem_clock"}]
        set sum($split,internal) [expr {$sum($split,internal) + $clock}]
        set sum($split,count) [expr {$sum($split,count) + 1}]
        set internal [expr {$internal - $clock}]
    }
    set sum($class,count) [expr {$sum($class,count) + 1}]
    set sum($class,internal) [expr {$sum($class,internal) + $internal}]
    set sum($class,switching) [expr {$sum($class,switching) + $switching}]
    set sum($class,leakage) [expr {$sum($class,leakage) + $leakage}]
}
set total 0.0
foreach {line label} $lines {
    set total [expr {$total + $sum($line,internal) + $sum($line,switching) + $sum($line,leakage)}]
}
set reference 0.0
foreach row [lrange [split [string trim [read_text $run/power/instances.tsv]] \n] 1 end] {
    set reference [expr {$reference + [lindex [split $row \t] 5]}]
}
if {abs($total - $reference) > 1e-6 * $reference} {
    fail [format "instance power sums to %.6f mW here and %.6f mW in the run's own table" [expr {$total * 1e3}] [expr {$reference * 1e3}]]
}

puts [format "Power of %s at TT, workload activity (%s)" $level $run]
puts [format "%-30s %7s %10s %10s %10s %10s %7s" Line Cells "Int mW" "Sw mW" "Leak mW" "Total mW" Share]
foreach {line label} $lines {
    set line_total [expr {$sum($line,internal) + $sum($line,switching) + $sum($line,leakage)}]
    puts [format "%-30s %7d %10.4f %10.4f %10.4f %10.4f %6.2f%%" $label [expr {int($sum($line,count))}] \
        [expr {$sum($line,internal) * 1e3}] [expr {$sum($line,switching) * 1e3}] [expr {$sum($line,leakage) * 1e3}] \
        [expr {$line_total * 1e3}] [expr {100.0 * $line_total / $total}]]
}
puts [format "%-30s %7d %43.4f" "Instances in all" $instance_count [expr {$total * 1e3}]]
if {[llength $clock_named_off_tree]} {
    puts "Clock-tree names off the traced tree: [llength $clock_named_off_tree] ([lrange $clock_named_off_tree 0 9])"
}
puts [format "Clock sinks: %d registers, %d memory pins, %d partition pins; clock as data %d, logic on clock nets %d" \
    [array size register_gate] [array size memory_clock] [array size partition_clock] [llength $clock_as_data] [llength $clock_logic]]

puts [format "Clock tree: %d buffers above the gates %.4f mW, %d below %.4f mW" \
    [lindex $tree_sum(above) 0] [expr {[lindex $tree_sum(above) 1] * 1e3}] \
    [lindex $tree_sum(below) 0] [expr {[lindex $tree_sum(below) 1] * 1e3}]]

set meta [open $out/run.txt w]
puts $meta "run\t$run"
puts $meta "level\t$level"
puts $meta "clock_ports\t[join $clock_ports ,]"
puts $meta "instance_power_w\t$total"
close $meta
puts "POWER TABLE WRITTEN $out"
