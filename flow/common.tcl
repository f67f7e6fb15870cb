set level $::env(LEVEL)
set build $::env(BUILD)
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc cell_liberty {group vt corner} {
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $dates $group].lib
  return [lindex [glob $::lib_dir/$name*] 0]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[string match *R90 [$inst getOrient]] || [string match *R270 [$inst getOrient]]} {
    return [list $height $width]
  }
  return [list $width $height]
}

proc block_view {block suffix} {
  return build/$block/$block$suffix
}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $black_boxes {
  read_lef $platform/lef/$macro.lef
}
foreach block $hardened_blocks {
  read_lef [block_view $block .lef]
}

# LIBERTY
# The SRAM views are typical only and serve both corners with a wider derate.
source $platform/liberty_suppressions.tcl
# Views are written with one corner loaded, since a second corner's clock
# arrivals leak into the first one's arcs.
set corners {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [dict get {ss SS tt TT ff FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [cell_liberty $group $vt $tag]
    }
  }
  foreach macro $black_boxes {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $hardened_blocks {
    read_liberty -corner $corner [block_view $block _$corner.lib]
  }
}

proc read_timing {mode} {
  global level platform
  read_sdc constraints/${level}_$mode.sdc
  source $platform/setRC.tcl
}

# STAGE MARGINS
# A stage that the plan keeps slack on for a later change is repaired against
# a shorter delay into its registers. Only the repair stages read this, never
# the views or sign-off.
proc read_stage_margins {} {
  global clock_period_ps stage_margins
  foreach {endpoints margin} $stage_margins {
    set_max_delay [expr {$clock_period_ps - $margin}] -from [all_registers] -to [get_cells $endpoints]
  }
}

# Cells that drive a clock net are locked while cells are mirrored.
# optimize_mirroring breaks ties between the stacked balance buffers of the
# top's trunk in a different order from one run to the next, so the same
# placed database gave 15,954, 15,955 and 15,956 mirrored cells (run 028).
proc mirror_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  optimize_mirroring
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "mirroring: [llength $locked] clock cells held"
}

# Gives a net without parasitics the wire capacitance of its pins' bounding
# box until it is routed. Returns 1 where the net has two pins or more.
proc bounding_box_load {net} {
  global eco_wire_cap_ff_per_um
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set_load [expr {$length * $eco_wire_cap_ff_per_um}] [get_nets [$net getName]]
  return 1
}

# WIRE MODEL OF CHANGED NETS
# A net that a routed stage changed has no routed parasitics until it is
# routed again. wire_spef writes each such net as an RC tree over a
# rectilinear spanning tree of its pins, in the units of the extracted SPEF:
# every edge carries the wire resistance of its Manhattan length and half
# its capacitance at each end. Names are escaped as the extraction escapes
# them.
proc spef_name {name} {
  return [regsub -all {([.\[\]$])} [string map {\\ {}} $name] {\\\1}]
}

proc wire_spef {nets file ohm_per_um ff_per_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set handle [open $file w]
  set written 0
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {[$iterm isOutputSignal] ? "O" : "I"}]]
    }
    if {[llength $pins] < 2} {
      continue
    }
    # Prim's spanning tree on Manhattan distance
    set count [llength $pins]
    set in_tree [lrepeat $count 0]
    set best [lrepeat $count 1e30]
    set parent [lrepeat $count -1]
    lset best 0 0.0
    set edges {}
    for {set step 0} {$step < $count} {incr step} {
      set pick -1
      for {set i 0} {$i < $count} {incr i} {
        if {![lindex $in_tree $i] && ($pick < 0 || [lindex $best $i] < [lindex $best $pick])} {
          set pick $i
        }
      }
      lset in_tree $pick 1
      if {[lindex $parent $pick] >= 0} {
        lappend edges [list [lindex $parent $pick] $pick [lindex $best $pick]]
      }
      lassign [lrange [lindex $pins $pick] 1 2] x0 y0
      for {set i 0} {$i < $count} {incr i} {
        if {[lindex $in_tree $i]} {
          continue
        }
        lassign [lrange [lindex $pins $i] 1 2] x y
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length < [lindex $best $i]} {
          lset best $i $length
          lset parent $i $pick
        }
      }
    }
    set caps [lrepeat $count 0.0]
    set total 0.0
    foreach edge $edges {
      lassign $edge a b length
      set cap [expr {$length * $ff_per_um * 1e-3}]
      lset caps $a [expr {[lindex $caps $a] + $cap / 2}]
      lset caps $b [expr {[lindex $caps $b] + $cap / 2}]
      set total [expr {$total + $cap}]
    }
    puts $handle "\n*D_NET [spef_name [$net getName]] [format %.6g $total]"
    puts $handle "*CONN"
    foreach pin $pins {
      puts $handle "*I [lindex $pin 0] [lindex $pin 3]"
    }
    puts $handle "*CAP"
    set index 0
    for {set i 0} {$i < $count} {incr i} {
      puts $handle "[incr index] [lindex $pins $i 0] [format %.6g [lindex $caps $i]]"
    }
    puts $handle "*RES"
    set index 0
    foreach edge $edges {
      lassign $edge a b length
      puts $handle "[incr index] [lindex $pins $a 0] [lindex $pins $b 0] [format %.6g [expr {max($length, 0.01) * $ohm_per_um}]]"
    }
    puts $handle "*END"
    incr written
  }
  close $handle
  return $written
}

# DETAILED ROUTE
# A route that ends with a violation in the router's own count or in its
# report fails the stage. A route that stops returns its error, so that the
# caller can retry.
proc route_detailed {label} {
  global build detail_route_iterations
  set log $build/logs/${label}_route.log
  set report $build/reports/${label}_drc.rpt
  file delete -force $report
  if {[catch {
    tee -file $log [list detailed_route \
      -output_drc $report \
      -output_maze $build/logs/${label}_maze.log \
      -droute_end_iter $detail_route_iterations \
      -or_seed 42 \
      -verbose 1]
  } message]} {
    return $message
  }
  check_route $label $log $report
  return ""
}

proc check_route {label log report} {
  set handle [open $log]
  set counts [regexp -all -inline {Number of violations = ([0-9]+)} [read $handle]]
  close $handle
  if {![llength $counts]} {
    fail "detailed route $label: no violation count in $log"
  }
  if {![file exists $report]} {
    fail "detailed route $label: no report $report"
  }
  set handle [open $report]
  set listed [regexp -all {violation type} [read $handle]]
  close $handle
  set counted [lindex $counts end]
  if {$counted || $listed} {
    fail "detailed route $label: $counted violations counted, $listed listed in $report"
  }
  puts "detailed route $label: no violations"
}

proc set_flow_dont_use {} {
  global allow_slvt
  set patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
  if {!$allow_slvt} {
    lappend patterns *_ASAP7_75t_SL
  }
  set_dont_use $patterns
}

set_thread_count $place_threads
