# ============================================================================
# carrier_start.sby    Carrier start against release 1.4, from reset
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
# Release 2.0, each gated flop on its gate's enable, scan_en at 0
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top carrier_start gate/rtl/leaf_clock_gate.sv gate/rtl/cordic_atan.sv gate/rtl/carrier_start.sv
hierarchy -top carrier_start
proc
flatten
opt_expr -mux_undef
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json carrier_start gate_model.json
read_json gate_model.json
hierarchy -top carrier_start
cd carrier_start
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -assert -cover -remove
rename carrier_start gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top carrier_start gold/rtl/cordic_atan.sv gold/rtl/carrier_start.sv reset_start.sv reset_bind.sv
hierarchy -top carrier_start
proc
flatten
opt_expr -mux_undef
chformal -assert -cover -remove
rename carrier_start gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind carrier_start reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v           clock_gate_cell.v
gate_enables.py             gate_enables.py
reset_start.sv              reset_start.sv
gate/rtl/leaf_clock_gate.sv gate/rtl/leaf_clock_gate.sv
gate/rtl/cordic_atan.sv     gate/rtl/cordic_atan.sv
gate/rtl/carrier_start.sv   gate/rtl/carrier_start.sv
gold/rtl/cordic_atan.sv     gold/rtl/cordic_atan.sv
gold/rtl/carrier_start.sv   gold/rtl/carrier_start.sv
