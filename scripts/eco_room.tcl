set level $::env(LEVEL)
set database $::env(DB)
set spef $::env(SPEF)
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM
set margin_um 20.0
set slack_goal_ps 100.0

proc fail {message} {
  puts "ECO ROOM ERROR: $message"
  exit 1
}

# STAGES
# The endpoints are the data pins of the registers that the anchor registers
# feed. Register names come from the wires that they drive after flattening,
# so some bits of one RTL register carry other names, and the endpoints are
# found from the fanout of the anchor rather than by name. With "from all",
# every path into the endpoints belongs to the stage.
set stages {
  crx_top  {title "carrier phase detector, cycle 3" anchor {u_carrier.use_flag2$*} from all}
  crx_lane {title "error to gradient, cycles 4 to 5" anchor {error[*]$*} from anchor}
}
if {![dict exists $stages $level]} {
  fail "no ECO stage is defined for $level"
}
set stage [dict get $stages $level]
if {[info exists ::env(ANCHOR)]} {
  dict set stage anchor $::env(ANCHOR)
}

# DATABASE AND LIBERTY
foreach file [list $database $spef] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_db $database
source $platform/liberty_suppressions.tcl
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_[dict get $dates $group].lib*] 0]
  }
}
foreach macro $black_boxes {
  read_liberty $lib_dir/$macro.lib
}

# A hardened block's view is read from BLOCK_LIBS when it is given, so that a
# routed database can be studied while its block's build folder is rebuilt.
set block_libs {}
foreach block $hardened_blocks {
  lappend block_libs build/$block/${block}_ss.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  set block_libs $::env(BLOCK_LIBS)
}
foreach lib $block_libs {
  if {![file readable $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}

# TIMING
# Parasitics ahead of the SDC, as sign-off reads them.
source $platform/setRC.tcl
read_spef $spef
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
set anchor_cells [get_cells -quiet [dict get $stage anchor]]
if {![llength $anchor_cells]} {
  fail "anchor [dict get $stage anchor] matches no cell"
}
set anchor_pins [get_pins -of_objects $anchor_cells -filter "direction == output"]
set endpoints {}
foreach pin [get_fanout -flat -from $anchor_pins -endpoints_only] {
  if {[get_property $pin name] eq "D"} {
    lappend endpoints $pin
  }
}
if {![llength $endpoints]} {
  fail "anchor [dict get $stage anchor] feeds no register data pin"
}

# WORST PATHS
# A new path search frees the path ends of the last one, so the figures are
# taken from each search before the next.
proc path_figures {path_end} {
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

set path_args [list -path_delay max -to $endpoints]
if {[dict get $stage from] eq "anchor"} {
  lappend path_args -from $anchor_cells
}
set path_ends [find_timing_paths {*}$path_args -group_path_count [llength $endpoints] -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $path_ends]} {
  fail "no timed path into the [llength $endpoints] endpoints of $level"
}
set path_count [llength $path_ends]
set worst [path_figures [lindex $path_ends 0]]
set short 0
foreach path_end $path_ends {
  set figures [path_figures $path_end]
  if {[lindex $figures 0] < $slack_goal_ps} {
    incr short
  }
  if {[lindex $figures 0] < [lindex $worst 0]} {
    set worst $figures
  }
}
set any_start [path_figures [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] 0]]

# STAGE CELLS
# The stage's cells are its start and end registers and the logic that lies
# both after the startpoints and before the endpoints. Other registers met on
# the way are reached through scan inputs only and are left out.
# Startpoints found by fanin are clock pins, and the search goes on from the
# outputs of their cells.
set start_pins $anchor_pins
if {[dict get $stage from] eq "all"} {
  set start_cells [get_cells -of_objects [get_fanin -flat -to $endpoints -startpoints_only]]
  set start_pins [get_pins -of_objects $start_cells -filter "direction == output"]
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set after {}
foreach cell [get_fanout -flat -from $start_pins -only_cells] {
  dict set after [get_full_name $cell] 1
}
set stage_cells {}
foreach cell [get_fanin -flat -to $endpoints -only_cells] {
  set name [get_full_name $cell]
  if {[dict exists $after $name] && ![dict exists $registers $name]} {
    dict set stage_cells $name $cell
  }
}
foreach pin [concat $start_pins $endpoints] {
  set cell [get_cells -of_objects $pin]
  dict set stage_cells [get_full_name $cell] $cell
}

# ROOM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($margin_um * $dbu)}]

proc overlap {rect window} {
  set width [expr {min([$rect xMax], [lindex $window 2]) - max([$rect xMin], [lindex $window 0])}]
  set height [expr {min([$rect yMax], [lindex $window 3]) - max([$rect yMin], [lindex $window 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

proc microns {values} {
  set text {}
  foreach value $values {
    lappend text [format %.2f [expr {double($value) / $::dbu}]]
  }
  return [join $text " "]
}

# Fillers and decaps are spacers and count as free. Taps and logic count as
# used, and so does any part of a block or macro that lies over a row.
proc report_room {label cells} {
  set box {}
  foreach cell $cells {
    set rect [[sta::sta_to_db_inst $cell] getBBox]
    set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    if {![llength $box]} {
      set box $edges
    }
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
  set window [list [expr {[lindex $box 0] - $::margin}] [expr {[lindex $box 1] - $::margin}] \
    [expr {[lindex $box 2] + $::margin}] [expr {[lindex $box 3] + $::margin}]]

  set rows {}
  set row_area 0.0
  foreach row [$::block getRows] {
    set rect [$row getBBox]
    set area [overlap $rect $window]
    if {$area > 0} {
      lappend rows [list [expr {max([$rect xMin], [lindex $window 0])}] [expr {max([$rect yMin], [lindex $window 1])}] \
        [expr {min([$rect xMax], [lindex $window 2])}] [expr {min([$rect yMax], [lindex $window 3])}]]
      set row_area [expr {$row_area + $area}]
    }
  }

  set used_area 0.0
  foreach inst [$::block getInsts] {
    set type [[$inst getMaster] getType]
    if {![$inst isPlaced] || $type eq "CORE_SPACER"} {
      continue
    }
    set rect [$inst getBBox]
    if {[string match CORE* $type]} {
      set used_area [expr {$used_area + [overlap $rect $window]}]
      continue
    }
    foreach row $rows {
      set used_area [expr {$used_area + [overlap $rect $row]}]
    }
  }

  set square [expr {double($::dbu) * $::dbu}]
  set row_um2 [expr {$row_area / $square}]
  set free_um2 [expr {($row_area - $used_area) / $square}]
  puts [format "%s: %d cells, box %s um, rows %.1f um2, free %.1f um2 (%.1f%%) within %.0f um" $label [llength $cells] \
    [microns $box] $row_um2 $free_um2 [expr {$row_um2 > 0 ? 100.0 * $free_um2 / $row_um2 : 0.0}] $::margin_um]
}

# REPORT
puts "eco_room $level: [dict get $stage title], anchor [dict get $stage anchor]"
puts "endpoints: [llength $endpoints], timed paths: $path_count, under $slack_goal_ps ps: $short"
puts [format "worst slack SS: %.1f ps at %s from %s" [lindex $worst 0] [lindex $worst 2] [lindex $worst 1]]
if {[dict get $stage from] eq "anchor"} {
  puts [format "worst slack SS into these endpoints from any startpoint: %.1f ps from %s" {*}[lrange $any_start 0 1]]
}
report_room "stage cells" [dict values $stage_cells]
set end_cells {}
foreach pin $endpoints {
  lappend end_cells [get_cells -of_objects $pin]
}
report_room "endpoint registers" $end_cells
report_checks {*}$path_args -group_path_count 1 -fields {slew cap fanout} -digits 1

# VERDICT
if {$short} {
  puts "FAIL eco_room $level: $short endpoints under $slack_goal_ps ps at SS"
  exit 1
}
puts "eco_room $level: every endpoint has at least $slack_goal_ps ps at SS"
