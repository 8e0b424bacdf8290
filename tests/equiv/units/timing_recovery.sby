# ============================================================================
# timing_recovery.sby    Timing recovery against release 1.4, from reset
# ============================================================================

# The terms that release 2.0 registers for its gate enables are also
# proved equal to the conditions that they replace.

[options]
mode prove
depth 40
timeout 1800

[engines]
# Signal correspondence merges the registers that the two designs share,
# and pdr proves what is left. The bounded run finds a difference first.
abc scorr; pdr
smtbmc --basecase yices

[script]
# Release 2.0, each gated flop on its gate's enable, scan_en at 0
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top timing_recovery gate/rtl/leaf_clock_gate.sv gate/rtl/sine_table.sv gate/rtl/serial_multiplier.sv gate/rtl/cordic_atan.sv gate/rtl/step_divider.sv gate/rtl/rate_sweep.sv gate/rtl/interpolator_control.sv gate/rtl/timing_datapath.sv gate/rtl/timing_recovery.sv
hierarchy -top timing_recovery
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json timing_recovery gate_model.json
read_json gate_model.json
hierarchy -top timing_recovery
cd timing_recovery
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:u_rate_sweep.active_check c:u_rate_sweep.updating_check c:u_rate_sweep.annex_a_advance_check c:u_rate_sweep.convert_check c:u_rate_sweep.increment_large_check c:u_rate_sweep.u_cordic_atan.x_update_check c:u_interpolator_control.ahead_past_last_check %u %u %u %u %u %u %d
rename timing_recovery gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top timing_recovery gold/rtl/sine_table.sv gold/rtl/serial_multiplier.sv gold/rtl/cordic_atan.sv gold/rtl/step_divider.sv gold/rtl/rate_sweep.sv gold/rtl/interpolator_control.sv gold/rtl/timing_datapath.sv gold/rtl/timing_recovery.sv reset_start.sv reset_bind.sv
hierarchy -top timing_recovery
proc
flatten
chformal -assert -cover -remove
rename timing_recovery gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

# The sine table's part selects never leave the table, so the undefined
# bits that their multiplexers hold beyond it are set to 0 in both designs
techmap t:$shiftx
setundef -zero
opt_clean

[file reset_bind.sv]
bind timing_recovery reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v                clock_gate_cell.v
gate_enables.py                  gate_enables.py
reset_start.sv                   reset_start.sv
gate/rtl/leaf_clock_gate.sv      gate/rtl/leaf_clock_gate.sv
gate/rtl/sine_table.sv           gate/rtl/sine_table.sv
gate/rtl/serial_multiplier.sv    gate/rtl/serial_multiplier.sv
gate/rtl/cordic_atan.sv          gate/rtl/cordic_atan.sv
gate/rtl/step_divider.sv         gate/rtl/step_divider.sv
gate/rtl/rate_sweep.sv           gate/rtl/rate_sweep.sv
gate/rtl/interpolator_control.sv gate/rtl/interpolator_control.sv
gate/rtl/timing_datapath.sv      gate/rtl/timing_datapath.sv
gate/rtl/timing_recovery.sv      gate/rtl/timing_recovery.sv
gold/rtl/sine_table.sv           gold/rtl/sine_table.sv
gold/rtl/serial_multiplier.sv    gold/rtl/serial_multiplier.sv
gold/rtl/cordic_atan.sv          gold/rtl/cordic_atan.sv
gold/rtl/step_divider.sv         gold/rtl/step_divider.sv
gold/rtl/rate_sweep.sv           gold/rtl/rate_sweep.sv
gold/rtl/interpolator_control.sv gold/rtl/interpolator_control.sv
gold/rtl/timing_datapath.sv      gold/rtl/timing_datapath.sv
gold/rtl/timing_recovery.sv      gold/rtl/timing_recovery.sv
