# UNIT MEMBERSHIP
# Synthesis flattens the top, so gates keep no module name. A register takes
# its unit from its name, and a gate takes the unit of the first register
# that it drives.
proc register_unit {name} {
  foreach {unit patterns} $::unit_registers {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc gate_unit {inst} {
  global gate_units
  set name [$inst getName]
  if {[info exists gate_units($name)]} {
    return $gate_units($name)
  }
  set gate_units($name) ""
  set unit ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[[$next getMaster] isSequential]} {
        set unit [register_unit [$next getName]]
      } elseif {![[$next getMaster] isBlock]} {
        set unit [gate_unit $next]
      }
      if {$unit ne ""} {
        break
      }
    }
    if {$unit ne ""} {
      break
    }
  }
  set gate_units($name) $unit
  return $unit
}

proc unit_members {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    if {[$master isSequential]} {
      set unit [register_unit [$inst getName]]
    } else {
      set unit [gate_unit $inst]
    }
    if {$unit ne ""} {
      dict lappend members $unit $inst
    }
  }
  return $members
}

# STRIPS
# Boxes in um, from the placed lane row and the core.
proc strip_box {strip from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lanes [instances_of $::hardened_blocks]
  set row_left [[[lindex $lanes 0] getBBox] xMin]
  set row_right [[[lindex $lanes end] getBBox] xMax]
  set row_bottom [[[lindex $lanes 0] getBBox] yMin]
  set row_top [[[lindex $lanes 0] getBBox] yMax]
  set halo_x [expr {round([lindex $::macro_row_halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $::macro_row_halo 1] * $dbu)}]
  switch $strip {
    south {
      set box [list $row_left [$core yMin] $row_right [expr {$row_bottom - $halo_y}]]
    }
    north {
      set box [list $row_left [expr {$row_top + $halo_y}] $row_right [$core yMax]]
    }
    east {
      set box [list [expr {$row_right + $halo_x}] [$core yMin] [$core xMax] [$core yMax]]
    }
  }
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  return [list [expr {round($x0 + $from * $width)}] $y0 [expr {round($x0 + $to * $width)}] $y1]
}

# FENCES
# Each unit is held to its part of a strip during global placement only.
# The fences are removed before repair and legalization, so that buffers on
# a unit's nets stay beside them.
proc create_unit_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members [unit_members]
  foreach {unit strip from to} $::unit_fences {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    lassign [strip_box $strip $from $to] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $unit]
    set area 0.0
    foreach inst [dict get $members $unit] {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "fence %-12s %6d cells %8.0f um2 in %8.0f um2 (%.0f%%)" $unit \
      [llength [dict get $members $unit]] [expr {$area / $dbu / $dbu}] \
      [expr {$box_area / $dbu / $dbu}] [expr {100.0 * $area / $box_area}]]
  }
}

proc remove_unit_fences {} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
