# ============================================================================
# rate_sweep.sby    Rate sweep against release 1.4, from reset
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
read_slang --no-implicit-memories --top rate_sweep gate/rtl/leaf_clock_gate.sv gate/rtl/serial_multiplier.sv gate/rtl/cordic_atan.sv gate/rtl/step_divider.sv gate/rtl/rate_sweep.sv
hierarchy -top rate_sweep
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json rate_sweep gate_model.json
read_json gate_model.json
hierarchy -top rate_sweep
cd rate_sweep
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:active_check c:updating_check c:annex_a_advance_check c:convert_check c:increment_large_check c:u_cordic_atan.x_update_check %u %u %u %u %u %d
rename rate_sweep gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top rate_sweep gold/rtl/serial_multiplier.sv gold/rtl/cordic_atan.sv gold/rtl/step_divider.sv gold/rtl/rate_sweep.sv reset_start.sv reset_bind.sv
hierarchy -top rate_sweep
proc
flatten
chformal -assert -cover -remove
rename rate_sweep gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind rate_sweep reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v             clock_gate_cell.v
gate_enables.py               gate_enables.py
reset_start.sv                reset_start.sv
gate/rtl/leaf_clock_gate.sv   gate/rtl/leaf_clock_gate.sv
gate/rtl/serial_multiplier.sv gate/rtl/serial_multiplier.sv
gate/rtl/cordic_atan.sv       gate/rtl/cordic_atan.sv
gate/rtl/step_divider.sv      gate/rtl/step_divider.sv
gate/rtl/rate_sweep.sv        gate/rtl/rate_sweep.sv
gold/rtl/serial_multiplier.sv gold/rtl/serial_multiplier.sv
gold/rtl/cordic_atan.sv       gold/rtl/cordic_atan.sv
gold/rtl/step_divider.sv      gold/rtl/step_divider.sv
gold/rtl/rate_sweep.sv        gold/rtl/rate_sweep.sv
