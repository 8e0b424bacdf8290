# ============================================================================
# synth.tcl    Flat synthesis to the slow-corner Liberty
# ============================================================================

yosys -import
package require json
source flow/ebro_acq/setup.tcl

set design [json::json2dict [read [open $design_json]]]
set top    [dict get $design top]
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}

set slang_args {}
if {[dict exists $design inc]} {
    foreach folder [dict get $design inc] {
        lappend slang_args -I $folder
    }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    dict for {name value} [dict get $design defines] {
        lappend slang_args -D $name=$value
    }
}
read_slang --top $top --ignore-assertions {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Arrays become flops one element per word. The memory pass would join
# the elements into wide words, whose flops then carry other elements' names.
yosys proc
memory_collect
memory_map

# Flops are split to single bits and kept through generic synthesis, so
# that flops of one D input, such as the timing and capture gate enables,
# stay apart. Only unused flops are removed after it, since opt would merge
# the rest.
simplemap t:\$*dff*
setattr -set keep 1 t:\$_*DFF*

synth -flatten -top $top {*}$synth_options -run :fine
synth -top $top {*}$synth_options -run fine:
setattr -unset keep t:\$_*DFF*
opt_clean -purge

# Flops keep their RTL names, which the equivalence proof relies on.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell $synth_dont_use_cells {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Delay-driven mapping with buffering and sizing, which gave faster logic on
# this kit than the default script.
abc -liberty $cell_lib -constr $constraint_file -D $clock_period_ps {*}$dont_use \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $build_dir/reports/synth_check.txt check
check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_lib

# The mapper's buffers are removed at the floorplan, so the size is counted without them.
tee -o $build_dir/reports/synth_stat_unbuffered.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* %d
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
