yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
set cell_libs {}
foreach vt $synth_vts {
  lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach macro [concat $black_boxes $block_macros] {
  read_liberty -lib $lib_dir/$macro.lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top_module]
foreach dir $::env(VERILOG_INCLUDE) {
  lappend slang_args -I $dir
}
foreach module $hardened_blocks {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top_module

# Registers take the names of their RTL signals before flattening, so that
# each keeps its instance path and the scan swap can tell synchronizer flops.
yosys proc
yosys rename -wire t:$*dff* t:$*ff*

# Synchronizer instances lose their module names when flattened, so their
# paths are written out here for the scan swap.
set sync_file [open $build/sync_instances.txt w]
foreach module $sync_modules {
  foreach name [tee -q -s result.string select -list-mod $module\$*] {
    regsub "^$module\\\$$top_module\\." $name {} path
    puts $sync_file $path
  }
}
close $sync_file

# GENERIC SYNTHESIS
# The full-adder map stays empty and the internal ABC pass is skipped,
# because the full-adder cells give slow multiplier trees at this period.
# Carry chains map to a Kogge-Stone prefix network.
synth -top $top_module -flatten -noabc {*}$synth_args \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLIP-FLOPS
# Flops are split and named after their registers so that equivalence
# matches them quickly.
splitnets
yosys rename -wire t:*DFF*
set dff_lib [glob $lib_dir/asap7sc7p5t_SEQ_${dff_vt}_SS_nldm_2*.lib]
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraint_file $build/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint "set_load 3.898"
close $constraint
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/$abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Hardened blocks lose the parameters that elaboration copied onto them,
# because the layout tools read no parameters on instances.
foreach module $hardened_blocks {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# REPORTS
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
foreach macro $black_boxes {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build/reports/synth_stat.json stat -json {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
