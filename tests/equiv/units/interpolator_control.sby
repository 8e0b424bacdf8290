# ============================================================================
# interpolator_control.sby    Interpolator control against release 1.4, from reset
# ============================================================================

# The registered end test of release 2.0 is also proved equal to the
# comparison that it replaces.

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
read_slang --no-implicit-memories --top interpolator_control gate/rtl/leaf_clock_gate.sv gate/rtl/interpolator_control.sv
hierarchy -top interpolator_control
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json interpolator_control gate_model.json
read_json gate_model.json
hierarchy -top interpolator_control
cd interpolator_control
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:ahead_past_last_check %d
rename interpolator_control gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top interpolator_control gold/rtl/interpolator_control.sv reset_start.sv reset_bind.sv
hierarchy -top interpolator_control
proc
flatten
chformal -assert -cover -remove
rename interpolator_control gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind interpolator_control reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v                clock_gate_cell.v
gate_enables.py                  gate_enables.py
reset_start.sv                   reset_start.sv
gate/rtl/leaf_clock_gate.sv      gate/rtl/leaf_clock_gate.sv
gate/rtl/interpolator_control.sv gate/rtl/interpolator_control.sv
gold/rtl/interpolator_control.sv gold/rtl/interpolator_control.sv
