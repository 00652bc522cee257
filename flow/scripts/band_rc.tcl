# Wire RC of the partition: the platform's, with clock wires priced as M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
