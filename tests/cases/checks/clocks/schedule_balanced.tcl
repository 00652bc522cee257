# A plan that the small design follows: its first flop is balanced
set ::skew_schedule {
    small {
        first_flop {
            offset 0
            direction late
            members small_first_flop_pins
            reason "test case"
        }
    }
}

proc small_first_flop_pins {} {
    get_pins r0/CLK
}
