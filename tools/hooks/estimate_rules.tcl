# Estimates from the platform's extraction rules (laypnr)
# laypnr prices estimated wires from the rules that extraction reads once
# set_extraction_rules_file names them; -flow keeps them when the platform's
# scripts set wire values again. On the top of run base-1 the global-route
# estimate then gave the hub's registers and both skew groups within 1.6 ps
# of the routed layout's extraction, where the wire values put the registers
# 18 ps later and table_read 11 ps further ahead than extraction.
set_extraction_rules_file -flow $::env(RCX_RULES)
