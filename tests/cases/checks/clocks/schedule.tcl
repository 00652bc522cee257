# A plan that the small design does not follow: its first flop is to be 60 ps late
set ::skew_schedule {
    small {
        first_flop {
            offset 60
            direction late
            members small_first_flop_pins
            reason "test case"
        }
    }
}

proc small_first_flop_pins {} {
    get_pins r0/CLK
}
