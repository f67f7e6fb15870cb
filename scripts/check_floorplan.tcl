set level $::env(LEVEL)
set build $::env(BUILD)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/place.odb"}]
source $settings
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "ok:   $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# The limit that a locked file gives under [routing]
proc routing_limit {key} {
  set file [open signoff/$::level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\\\[routing\\\]\[^\\\[\]*$key = \"(\[^\"\]+)\"" $text -> value]} {
    fail "signoff/$::level.limits.toml gives no routing $key"
    return ""
  }
  return $value
}

# DATABASE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $black_boxes {
  read_lef $platform/lef/$macro.lef
}
foreach block $hardened_blocks {
  read_lef build/$block/$block.lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {[info exists target_utilization_pct]} {
  if {abs($utilization - $target_utilization_pct) > 1.0} {
    fail [format "utilization %.1f%% is more than a point from %s%%" $utilization $target_utilization_pct]
  } else {
    pass [format "utilization %.1f%% (target %s%%)" $utilization $target_utilization_pct]
  }
} else {
  puts [format "info: utilization %.1f%%" $utilization]
}

# OUTLINE AND CHANNELS
if {[info exists aspect_range]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_range low high
  if {$ratio < $low || $ratio > $high} {
    fail [format "outline %.1f x %.1f um is %.2f:1, outside %s to %s" [microns [$die dx]] [microns [$die dy]] $ratio $low $high]
  } else {
    pass [format "outline %.1f x %.1f um, %.2f:1" [microns [$die dx]] [microns [$die dy]] $ratio]
  }
}
set lanes {}
foreach inst $macros {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $hardened_blocks] && [llength $lanes] < 2} {
  fail "channels: [llength $lanes] instances of $hardened_blocks, so no channel to measure"
}
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[lindex $lanes $index-1 1] getBBox]
  set east [[lindex $lanes $index 1] getBBox]
  set gap [microns [expr {[$east xMin] - [$west xMax]}]]
  if {$gap > $max_channel || $gap < 0 || [$east yMin] != [$west yMin]} {
    fail [format "channel of %.2f um between lanes %d and %d" $gap [expr {$index - 1}] $index]
  } else {
    pass [format "channel of %.2f um between lanes %d and %d" $gap [expr {$index - 1}] $index]
  }
}

# PIN SIDES
set pin_failures 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set wanted ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$name eq "clk"} {
    set wanted south
    if {abs([microns [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]) > 1.0} {
      fail "clk pin is not at the centre of the south edge"
      incr pin_failures
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not the ${wanted} edge"
    incr pin_failures
  }
}
if {!$pin_failures} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# MACRO ORIENTATION AND KEEP-OUTS
lassign $macro_row_halo halo_x halo_y
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] in $black_boxes} {
    set sum_x 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        incr sum_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr count
      }
    }
    set pin_x [expr {$sum_x / $count}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set facing west
      set room [microns [expr {[$box xMin] - [$core xMin]}]]
    } else {
      set facing east
      set room [microns [expr {[$core xMax] - [$box xMax]}]]
    }
    if {$room < 5.0} {
      fail [format "%s faces its pins %s into %.1f um against the core edge" [$inst getName] $facing $room]
    } else {
      pass [format "%s faces its pins %s, %.1f um of logic beyond" [$inst getName] $facing $room]
    }
  }
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the keep-out of [$inst getName]"
  } else {
    pass "keep-out of [$inst getName] is clear"
  }
}

# SCAN CHAINS
source flow/scan.tcl
set synchronizers [synchronizer_flops]

# The next scan flop or scan output that a net reaches, through the buffers
# that repair and hold fixing put in, up to 64 deep
proc scan_successor {net depth} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
      return [list flop [$pin getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth < 64} {
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set expected {}
foreach {clock count} $scan_chains {
  dict incr expected $clock $count
}
set found {}
set chained {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set end ""
  while {$net ne "NULL" && [llength $flops] < 100000} {
    lassign [scan_successor $net 0] kind object
    if {$kind eq "flop" && [string match SDFH* [[$object getMaster] getName]]} {
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    } else {
      if {$kind eq "port"} {
        set end [$object getName]
      }
      set net NULL
    }
  }
  if {![llength $flops]} {
    continue
  }
  set clocks {}
  foreach flop $flops {
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set name [$flop getName]
    if {[dict exists $synchronizers $name]} {
      fail "chain from [$bterm getName] holds synchronizer flop $name"
    }
    dict set chained $name 1
  }
  set clocks [dict keys $clocks]
  if {[llength $clocks] != 1} {
    fail "chain from [$bterm getName] mixes clocks $clocks"
  }
  if {$end eq ""} {
    fail "chain from [$bterm getName] reaches no scan output"
  }
  dict incr found [lindex $clocks 0]
  puts [format "info: chain %s to %s on %s, %d flops" [$bterm getName] $end [lindex $clocks 0] [llength $flops]]
}
if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
  fail "chains per clock are {$found}, not {$expected}"
} else {
  pass "chains per clock {$found}"
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan flops are in no chain"
} else {
  pass "every scan flop is in a chain"
}

# ROUTING LAYERS
set top_layer [routing_limit top_layer]
set top_supply_layer [routing_limit top_supply_layer]
if {$max_routing_layer ne $top_layer} {
  fail "the flow routes up to $max_routing_layer, the limit is $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
if {$grid_top_layer ne $top_supply_layer} {
  fail "the grid reaches $grid_top_layer, the limit is $top_supply_layer"
} else {
  pass "supply grid up to $top_supply_layer"
}
set limit_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $limit_level} {
        fail "pin [$bterm getName] lies on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {![$shape isVia] && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]} {
        fail "$net has straps on [$layer getName]"
        break
      }
    }
  }
}

# THRESHOLD VOLTAGES
set logic 0
set slvt 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
if {$share > $slvt_limit_pct} {
  fail [format "SLVT is %.1f%% of %d cells" $share $logic]
} else {
  pass [format "SLVT is %.1f%% of %d cells" $share $logic]
}

puts "check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
