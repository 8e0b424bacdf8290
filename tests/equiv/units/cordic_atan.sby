# ============================================================================
# cordic_atan.sby    CORDIC against release 1.4, from reset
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
# Release 2.0, each gated flop on its gate's enable, scan_en at 0, with
# the registered step term proved equal to the decode it replaces
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top cordic_atan gate/rtl/leaf_clock_gate.sv gate/rtl/cordic_atan.sv
hierarchy -top cordic_atan
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json cordic_atan gate_model.json
read_json gate_model.json
hierarchy -top cordic_atan
cd cordic_atan
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:x_update_check %d
rename cordic_atan gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top cordic_atan gold/rtl/cordic_atan.sv reset_start.sv reset_bind.sv
hierarchy -top cordic_atan
proc
flatten
chformal -assert -cover -remove
rename cordic_atan gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind cordic_atan reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v           clock_gate_cell.v
gate_enables.py             gate_enables.py
reset_start.sv              reset_start.sv
gate/rtl/leaf_clock_gate.sv gate/rtl/leaf_clock_gate.sv
gate/rtl/cordic_atan.sv     gate/rtl/cordic_atan.sv
gold/rtl/cordic_atan.sv     gold/rtl/cordic_atan.sv
