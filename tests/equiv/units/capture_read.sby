# ============================================================================
# capture_read.sby    Capture read against release 1.4, from reset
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
# Release 2.0, each gated flop on its gate's enable, scan_en at 0
read_verilog -lib clock_gate_cell.v
read_slang --no-implicit-memories --top capture_read gate/rtl/leaf_clock_gate.sv gate/rtl/capture_read.sv
hierarchy -top capture_read
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json capture_read gate_model.json
read_json gate_model.json
hierarchy -top capture_read
cd capture_read
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -assert -cover -remove
rename capture_read gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top capture_read gold/rtl/capture_read.sv reset_start.sv reset_bind.sv
hierarchy -top capture_read
proc
flatten
chformal -assert -cover -remove
rename capture_read gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind capture_read reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v           clock_gate_cell.v
gate_enables.py             gate_enables.py
reset_start.sv              reset_start.sv
gate/rtl/leaf_clock_gate.sv gate/rtl/leaf_clock_gate.sv
gate/rtl/capture_read.sv    gate/rtl/capture_read.sv
gold/rtl/capture_read.sv    gold/rtl/capture_read.sv
