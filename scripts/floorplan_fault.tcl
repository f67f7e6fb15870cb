set level $::env(LEVEL)
set fault $::env(FAULT)
source flow/settings/$level.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

proc fault_error {message} {
  puts "FAULT ERROR: $message"
  exit 1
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
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Instances of the given masters, west to east
proc macros_of {masters} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $found] < 2} {
    fault_error "fewer than two instances of $masters"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Moves every shape of a pin by dx, dy um
proc move_pin {name dx dy} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fault_error "no pin $name"
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer [expr {$x0 + [dbu $dx]}] [expr {$y0 + [dbu $dy]}] \
        [expr {$x1 + [dbu $dx]}] [expr {$y1 + [dbu $dy]}]
    }
  }
}

switch $fault {
  outline {
    # A square die
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
  }
  channel {
    # The east lane moves off to leave 12 um beside its west neighbour.
    set lanes [macros_of $hardened_blocks]
    set west [[lindex $lanes end-1] getBBox]
    set east [lindex $lanes end]
    set shift [expr {[dbu 12.0] - ([[$east getBBox] xMin] - [$west xMax])}]
    $east setPlacementStatus PLACED
    $east setLocation [expr {[[$east getBBox] xMin] + $shift}] [[$east getBBox] yMin]
  }
  pin_side {
    # win_data[0] moves from the south edge to the north edge.
    set box [[lindex [[$block findBTerm {win_data[0]}] getBPins] 0] getBBox]
    move_pin {win_data[0]} 0 [expr {double([$die yMax] - [$box yMax]) / $dbu}]
  }
  clock_pin {
    move_pin clk -10.0 0
  }
  orientation {
    # The east SRAM is mirrored in place, so that its pins face the core edge.
    set east [lindex [macros_of $black_boxes] end]
    set box [$east getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $east setPlacementStatus PLACED
    $east setOrient MY
    $east setLocation $x $y
  }
  keep_out {
    # One cell moves to just beyond the pin edge of the west SRAM.
    set box [[lindex [macros_of $black_boxes] 0] getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        break
      }
    }
    $inst setLocation [expr {[$box xMax] + [dbu 0.216]}] [expr {[$box yMin] + [dbu 2.16]}]
  }
  chain {
    # The first scan flop that another flop drives is cut from its chain.
    set cut ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
          set cut $inst
        }
      }
      if {$cut ne ""} {
        break
      }
    }
    if {$cut eq ""} {
      fault_error "no scan flop is driven by another"
    }
    [$cut findITerm SI] disconnect
    puts "cut [$cut getName] from its chain"
  }
  slvt {
    # Every logic cell with an SLVT twin of the same footprint is swapped to it.
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)[RL]$} [$master getName] -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "$swapped cells swapped to SLVT"
  }
  pin_layer {
    # win_data[0] is redrawn on M7.
    set layer [[ord::get_db_tech] findLayer M7]
    set bpin [lindex [[$block findBTerm {win_data[0]}] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$corners
  }
  default {
    fault_error "no fault $fault"
  }
}

write_db $::env(OUT)
