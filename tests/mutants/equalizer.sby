# ============================================================================
# equalizer.sby    Equalizer outputs only inside a pass, from reset
# ============================================================================

# The equalizer's rule on its start pulses, asserted in its RTL, becomes an
# assumption. Its other assertions are left out.

[options]
mode prove
timeout 900
vcd off

[engines]
# Three runs of the same engine, the first to decide ends the proof. ABC's
# pdr gives each output a wall-clock budget in turn, so its run time on one
# model varies from run to run: the sequencer proof took 148 s in run
# close-8 and passed its time-out of 1,800 s in run rel-12, and 141 s and
# 206 s in two later runs of the same model.
abc pdr
abc pdr
abc pdr

[script]
# RTL, each gated flop on its gate's enable, scan_en at 0
read_verilog -lib clock_gate_cell.v
read_verilog read_models.v
read_slang --no-implicit-memories --top equalizer_window gate/rtl/leaf_clock_gate.sv gate/rtl/sine_table.sv gate/rtl/carrier_loop.sv gate/rtl/cordic_atan.sv gate/rtl/carrier_start.sv gate/rtl/slicer.sv gate/rtl/equalizer_error.sv gate/rtl/equalizer_lane.sv gate/rtl/tap_bank_port.sv gate/rtl/sram_1p_256x32.sv gate/rtl/equalizer.sv equalizer_window.sv
hierarchy -top equalizer_window
proc
flatten
chformal -assert2assume c:u_equalizer.control_check
chformal -assert -remove c:u_equalizer.*
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json equalizer_window gate_model.json
read_json gate_model.json
hierarchy -top equalizer_window
cd equalizer_window
delete -port scan_en
connect -set scan_en 1'b0
cd ..
opt_clean
setundef -init -zero

[files]
clock_gate_cell.v            clock_gate_cell.v
gate_enables.py              gate_enables.py
read_models.v                read_models.v
equalizer_window.sv          equalizer_window.sv
gate/rtl/leaf_clock_gate.sv  gate/rtl/leaf_clock_gate.sv
gate/rtl/sine_table.sv       gate/rtl/sine_table.sv
gate/rtl/carrier_loop.sv     gate/rtl/carrier_loop.sv
gate/rtl/cordic_atan.sv      gate/rtl/cordic_atan.sv
gate/rtl/carrier_start.sv    gate/rtl/carrier_start.sv
gate/rtl/slicer.sv           gate/rtl/slicer.sv
gate/rtl/equalizer_error.sv  gate/rtl/equalizer_error.sv
gate/rtl/equalizer_lane.sv   gate/rtl/equalizer_lane.sv
gate/rtl/tap_bank_port.sv    gate/rtl/tap_bank_port.sv
gate/rtl/sram_1p_256x32.sv   gate/rtl/sram_1p_256x32.sv
gate/rtl/equalizer.sv        gate/rtl/equalizer.sv
