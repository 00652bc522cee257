# Picture of the area that a metal-only ECO changed, with the changed nets' wires alone
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list [open $::env(PICTURE_NETS)]
set names [split [string trim [read $list]] \n]
close $list

# Only the changed nets keep their wires, in this session alone
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $names } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Box around the pins of the nets that PICTURE_FOCUS matches, with a margin
set focus [expr {[info exists ::env(PICTURE_FOCUS)] ? $::env(PICTURE_FOCUS) : "*"}]
set margin [expr {int(2 * $dbu)}]
set box {}
foreach name $names {
  if { ![string match $focus $name] } {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set bbox [[$iterm getInst] getBBox]
    if { $box eq {} } {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
}
if { $box eq {} } {
  error "no changed net matches $focus"
}
# A narrow box is widened to 3:5, so that the picture shows the neighbours.
lassign $box x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
if { $width < 0.6 * $height } {
  set grow [expr {int((0.6 * $height - $width) / 2)}]
  set x0 [expr {$x0 - $grow}]
  set x1 [expr {$x1 + $grow}]
} elseif { $height < 0.6 * $width } {
  set grow [expr {int((0.6 * $width - $height) / 2)}]
  set y0 [expr {$y0 - $grow}]
  set y1 [expr {$y1 + $grow}]
}
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
utl::report "ECO picture: area $area um"
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} \
  $::env(PICTURE_PNG)
