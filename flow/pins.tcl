set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# CLOCK PIN
# The clock enters at the centre of the south edge, under the trunk.
set clock_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# SIDES
set regions {south bottom north top west left east right}
foreach {side patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set span {}
  if {[dict exists $pin_spans $side]} {
    set span [join [dict get $pin_spans $side] -]
  } else {
    set span *
  }
  set_io_pin_constraint -region [dict get $regions $side]:$span -pin_names $names
}

# MACRO EDGES
# Pins stay clear of macros that stand against the die edge, because their
# obstructions leave no way in from the pin layer.
set excludes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $macro_halo}]
  set x1 [expr {double([$box xMax]) / $dbu + $macro_halo}]
  set y0 [expr {double([$box yMin]) / $dbu - $macro_halo}]
  set y1 [expr {double([$box yMax]) / $dbu + $macro_halo}]
  set reach [expr {$core_margin + $macro_halo}]
  if {$y0 < $reach} {
    lappend excludes -exclude [format "bottom:%.3f-%.3f" [expr {max($x0, 0)}] [expr {min($x1, $die_width)}]]
  }
  if {$y1 > $die_height - $reach} {
    lappend excludes -exclude [format "top:%.3f-%.3f" [expr {max($x0, 0)}] [expr {min($x1, $die_width)}]]
  }
  if {$x0 < $reach} {
    lappend excludes -exclude [format "left:%.3f-%.3f" [expr {max($y0, 0)}] [expr {min($y1, $die_height)}]]
  }
  if {$x1 > $die_width - $reach} {
    lappend excludes -exclude [format "right:%.3f-%.3f" [expr {max($y0, 0)}] [expr {min($y1, $die_height)}]]
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks {*}$excludes
