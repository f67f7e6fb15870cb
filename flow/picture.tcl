read_db $::env(BUILD)/$::env(STAGE).odb
set block [ord::get_db_block]
set out [open $::env(BUILD)/reports/$::env(STAGE)_instances.tsv w]

# DIE AND INSTANCES
set die [$block getDieArea]
set unit [$block getDefUnits]
puts $out "die\t-\t[expr {[$die xMin] / double($unit)}]\t[expr {[$die yMin] / double($unit)}]\t[expr {[$die xMax] / double($unit)}]\t[expr {[$die yMax] / double($unit)}]"
# Fillers, decaps and taps would hide the logic.
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $out "$kind\t[$inst getName]\t[expr {[$box xMin] / double($unit)}]\t[expr {[$box yMin] / double($unit)}]\t[expr {[$box xMax] / double($unit)}]\t[expr {[$box yMax] / double($unit)}]"
}
close $out
