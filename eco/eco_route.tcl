# Functional ECO, second step: routing of the changed nets alone
#
# The router also moves the wires of neighbouring nets and clock trunks, and
# neither FIXED wires nor dont_touch stop it. In this scratch session every
# other signal net is therefore made special, with its wires as special
# shapes, so that the router sees them as obstructions. Only the changed
# nets' wiring is taken from this session's DEF into the patched layout.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(ECO_EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)

set block [ord::get_db_block]
set list [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $list]] \n]
close $list

# Held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $changed } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::report "ECO: $held nets held, [llength $changed] to route"

# Changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_def $::env(ECO_ROUTED_DEF)
