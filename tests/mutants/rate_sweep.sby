# ============================================================================
# rate_sweep.sby    Rate sweep against its mutant, as timing recovery reads it
# ============================================================================

[options]
mode prove
timeout 1800

[engines]
# Signal correspondence merges the registers that the two copies share,
# and pdr proves what is left. A second pdr runs without it.
abc scorr; pdr
abc pdr

[script]
# RTL, each gated flop on its gate's enable, scan_en at 0
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top rate_sweep_offset gold/rtl/leaf_clock_gate.sv gold/rtl/serial_multiplier.sv gold/rtl/cordic_atan.sv gold/rtl/step_divider.sv gold/rtl/rate_sweep.sv rate_sweep_offset.sv
hierarchy -top rate_sweep_offset
proc
flatten
chformal -remove
opt_clean
write_json gold_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gold_flat.json rate_sweep_offset gold_model.json
read_json gold_model.json
hierarchy -top rate_sweep_offset
cd rate_sweep_offset
delete -port scan_en
connect -set scan_en 1'b0
cd ..
rename rate_sweep_offset gold
design -stash gold

# Mutant, modelled in the same way
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top rate_sweep_offset gate/rtl/leaf_clock_gate.sv gate/rtl/serial_multiplier.sv gate/rtl/cordic_atan.sv gate/rtl/step_divider.sv gate/rtl/rate_sweep.sv rate_sweep_offset.sv
hierarchy -top rate_sweep_offset
proc
flatten
chformal -remove
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json rate_sweep_offset gate_model.json
read_json gate_model.json
hierarchy -top rate_sweep_offset
cd rate_sweep_offset
delete -port scan_en
connect -set scan_en 1'b0
cd ..
rename rate_sweep_offset gate
design -stash gate

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[files]
rate_sweep_offset.sv             rate_sweep_offset.sv
clock_gate_cell.v                clock_gate_cell.v
gate_enables.py                  gate_enables.py
gold/rtl/leaf_clock_gate.sv      gold/rtl/leaf_clock_gate.sv
gold/rtl/serial_multiplier.sv    gold/rtl/serial_multiplier.sv
gold/rtl/cordic_atan.sv          gold/rtl/cordic_atan.sv
gold/rtl/step_divider.sv         gold/rtl/step_divider.sv
gold/rtl/rate_sweep.sv           gold/rtl/rate_sweep.sv
gate/rtl/leaf_clock_gate.sv      gate/rtl/leaf_clock_gate.sv
gate/rtl/serial_multiplier.sv    gate/rtl/serial_multiplier.sv
gate/rtl/cordic_atan.sv          gate/rtl/cordic_atan.sv
gate/rtl/step_divider.sv         gate/rtl/step_divider.sv
gate/rtl/rate_sweep.sv           gate/rtl/rate_sweep.sv
