# ============================================================================
# register_file.sby    Register file against release 1.4, from reset
# ============================================================================

[options]
mode prove
timeout 1800

[engines]
# Signal correspondence merges the registers that the two designs share.
# A bounded search of 40 cycles then looks for a difference, and pdr
# proves what is left.
abc dc2; scorr; bmc3 -F 40 -T 600; pdr -T 1200

[script]
# Release 2.0 behind the 1.4 ports, each gated flop on its gate's enable,
# scan_en at 0
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top register_file_ports gate/rtl/leaf_clock_gate.sv gate/rtl/register_file.sv register_file_ports.sv
hierarchy -top register_file_ports
proc
flatten
opt_expr -mux_undef
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json register_file_ports gate_model.json
read_json gate_model.json
hierarchy -top register_file_ports
chformal -assert -cover -remove
rename register_file_ports gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top register_file gold/rtl/register_file.sv reset_start.sv reset_bind.sv
hierarchy -top register_file
proc
flatten
opt_expr -mux_undef
chformal -assert -cover -remove
rename register_file gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind register_file reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v           clock_gate_cell.v
gate_enables.py             gate_enables.py
reset_start.sv              reset_start.sv
register_file_ports.sv      register_file_ports.sv
gate/rtl/leaf_clock_gate.sv gate/rtl/leaf_clock_gate.sv
gate/rtl/register_file.sv   gate/rtl/register_file.sv
gold/rtl/register_file.sv   gold/rtl/register_file.sv
