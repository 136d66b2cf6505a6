# Synthesis of one level with Yosys (yosys -c synth.tcl).
# Environment: LEVEL (top module), BUILD_DIR, TOP_LAYER, RTL_FILES, CLOCK_PERIOD (ps), FLATTEN (1 flattens
# every module, 0 keeps the hierarchy) and BLACKBOXES (optional: modules read as black boxes, such as hardened blocks).

yosys -import
source [file dirname [info script]]/asap7.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Kit cells as black boxes
foreach lib $liberty(SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $level]
if {!$::env(FLATTEN)} {
  lappend slang_args --keep-hierarchy
}
foreach module [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Register names
# Only ports and register outputs keep public names. Yosys names a net after one of
# its public aliases, which for a register is often a port further up the hierarchy.
# With the others hidden, every flop is named after its own register, as the column
# placement, the scan stitching and the equivalence check need.
yosys proc
select -set registers {*}{t:$*dff* %co:+[Q] w:* %i}
yosys rename -hide {*}{w:* @registers %d}

# Coarse synthesis
# Adders take Kogge-Stone carry trees, and no generic ABC pass runs before the
# mapping below.
set flatten [expr {$::env(FLATTEN) ? "-flatten" : ""}]
synth -top $level {*}$flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $liberty(SS) {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt

# Logic, mapped for delay at the slow corner
# ABC's &-based script mapped 17% fewer cells but left 24 ps less slack after placement.
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.0"
close $constraints
abc -script [file dirname [info script]]/abc_delay.script {*}$lib_args {*}$dont_use_args \
  -constr $build_dir/abc.constr -D $::env(CLOCK_PERIOD)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Results
tee -o $build_dir/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
