source flow/common.tcl

read_verilog $build/synth.v
link_design $top_module
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# A partition is sized from its synthesized area. A level that places
# hardened blocks takes its size from their abstract instead: the blocks in a
# row between the south and north strips, then the east strip.
set blocks [instances_of $hardened_blocks]
if {![llength $blocks]} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($cell_area * $placed_growth + $macro_area) * 100.0 / $target_utilization_pct}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set die_width [snap_up [expr {$core_width + 2 * $core_margin}] 0.432]
  set die_height [snap_up [expr {$core_area / $core_width + 2 * $core_margin}] 0.54]
  puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
} else {
  set block_master [[lindex $blocks 0] getMaster]
  set block_width [expr {double([$block_master getWidth]) / $dbu}]
  set block_height [expr {double([$block_master getHeight]) / $dbu}]
  set count [llength $blocks]
  set die_width [expr {2 * $core_margin + $count * $block_width + $count * $channel + $east_strip}]
  set die_height [expr {2 * $core_margin + $south_strip + $block_height + $north_strip}]
  set die_width [snap_up $die_width 0.432]
  set die_height [snap_up $die_height 0.54]
}
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um" $die_width $die_height]

# MACROS
source flow/macros.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_row_halo 0] \
  -halo_width_y [lindex $macro_row_halo 1]

# PINS
source flow/pins.tcl

# SCAN FLOPS
source flow/scan.tcl
swap_scan_flops

write_db $build/floorplan.odb
