# The read clock pins of the small banks as one group, late by the delay of
# their gates
set ::skew_schedule {
    membank {
        bank_read_late {
            offset 180
            direction late
            members membank_read_pins
            reason "test case"
        }
    }
}

proc membank_read_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
        lappend pins [get_pins [get_full_name $cell]/rclk]
    }
    return $pins
}
