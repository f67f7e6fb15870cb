proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-28s %-6s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

set core_left $core_margin
set core_bottom $core_margin

# M4 macro pins land on track when the origin is on this grid.
set macro_y_grid 2.16

# HARDENED BLOCKS
# Lanes sit in a row above the south strip, lane 0 at the west end where the
# samples arrive. Origins on 0.432 um keep their M5 pins on the top's tracks.
set x $core_left
foreach lane [instances_of $hardened_blocks] {
  lassign [size_of $lane] width height
  set y [snap_up [expr {$core_bottom + $south_strip}] 0.54]
  put_macro $lane [snap_up $x 0.432] $y R0
  set x [expr {[snap_up $x 0.432] + $width + $channel}]
}

# SAMPLE STORE
# The two sample SRAMs stand at the south end of the lane against its west
# and east edges, mirrored so that their pin edges face the logic between them.
set stores [instances_of fakeram_256x64]
if {[llength $stores] == 2} {
  lassign $stores west east
  set y [snap_up $core_bottom $macro_y_grid]
  put_macro $west [snap_up $core_left 0.054] $y MY
  lassign [size_of $east] width height
  put_macro $east [snap_down [expr {$core_right - $width}] 0.054] $y R0
}

# EAST STRIP
# The tap store takes the north-east corner next to the registers, and the
# capture buffer stands below it. Both face their pins west to the carrier logic.
set tap_store [instances_of fakeram7_128x64]
set capture [instances_of fakeram_256x128]
if {[llength $tap_store] == 1 && [llength $capture] == 1} {
  lassign [size_of $tap_store] width height
  set x [snap_down [expr {$core_right - $width}] 0.054]
  set y [snap_down [expr {$core_top - $height}] $macro_y_grid]
  put_macro $tap_store $x $y R0
  lassign [size_of $capture] width height
  set x [snap_down [expr {$core_right - $width}] 0.054]
  set y [snap_down [expr {$y - $height}] $macro_y_grid]
  put_macro $capture $x $y R0
}

# LEGALITY
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "macro [$inst getName] has no placement rule"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
}
