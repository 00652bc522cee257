# Plans for the two small partitions read flat: the first partition's first
# flop balanced, at either level
set ::skew_schedule {
    tiny {
        band_flop {
            offset 0
            direction late
            members tiny_band_flop_pins
            reason "test case"
        }
    }
    tinytop {
        top_flop {
            offset 0
            direction late
            members tiny_top_flop_pins
            reason "test case"
        }
    }
}

proc tiny_band_flop_pins {} {
    get_pins u_band0/r0/CLK
}

proc tiny_top_flop_pins {} {
    get_pins u_band1/r7/CLK
}
