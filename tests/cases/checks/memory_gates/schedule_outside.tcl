# One register as the only group, so that the banks' read clocks land
# against balanced and their gates' delay puts them far late
set ::skew_schedule {
    membank {
        one_register {
            offset 0
            direction late
            members membank_one_register
            reason "test case"
        }
    }
}

proc membank_one_register {} {
    foreach pin [all_registers -clock clk_core -clock_pins] {
        if {![string match *u_regfile* [get_full_name $pin]]} { return [list $pin] }
    }
}
