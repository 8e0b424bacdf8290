# ============================================================================
# step_divider.sby    Step divider against release 1.4, from reset
# ============================================================================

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
# Release 2.0 behind the 1.4 ports, each gated flop on its gate's enable,
# scan_en at 0
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top step_divider_ports gate/rtl/leaf_clock_gate.sv gate/rtl/step_divider.sv step_divider_ports.sv
hierarchy -top step_divider_ports
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json step_divider_ports gate_model.json
read_json gate_model.json
hierarchy -top step_divider_ports
chformal -assert -cover -remove
rename step_divider_ports gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top step_divider gold/rtl/step_divider.sv reset_start.sv reset_bind.sv
hierarchy -top step_divider
proc
flatten
chformal -assert -cover -remove
rename step_divider gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind step_divider reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v              clock_gate_cell.v
gate_enables.py                gate_enables.py
reset_start.sv                 reset_start.sv
step_divider_ports.sv          step_divider_ports.sv
gate/rtl/leaf_clock_gate.sv    gate/rtl/leaf_clock_gate.sv
gate/rtl/step_divider.sv       gate/rtl/step_divider.sv
gold/rtl/step_divider.sv       gold/rtl/step_divider.sv
