source flow/common.tcl
read_db $build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  if {$strap eq ""} {
    continue
  }
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart where the deck wants 45 nm.
if {$m7_strap ne ""} {
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# SRAM GRID
# SRAM rails are on M4 and take vias from the M5 straps that cross them.
set srams {}
foreach master $black_boxes {
  if {[llength [instances_of $master]]} {
    lappend srams $master
  }
}
if {[llength $srams]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# LANE GRID
# Lane supply pins are its M6 straps, reached from the top M7 straps.
if {[llength $hardened_blocks]} {
  lassign $block_grid_halo halo_x halo_y
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $hardened_blocks \
    -grid_over_pg_pins -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

pdngen

# SUPPLY CHECKS
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

write_db $build/pdn.odb
