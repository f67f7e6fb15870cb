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

proc set_flow_dont_use {} {
  global allow_slvt
  set patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}
  if {!$allow_slvt} {
    lappend patterns *_ASAP7_75t_SL
  }
  set_dont_use $patterns
}

set_thread_count $place_threads
