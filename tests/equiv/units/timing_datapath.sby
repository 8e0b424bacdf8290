# ============================================================================
# timing_datapath.sby    Timing datapath against release 1.4, from reset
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
read_slang --no-implicit-memories --top timing_datapath gate/rtl/leaf_clock_gate.sv gate/rtl/sine_table.sv gate/rtl/timing_datapath.sv
hierarchy -top timing_datapath
proc
flatten
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json timing_datapath gate_model.json
read_json gate_model.json
hierarchy -top timing_datapath
cd timing_datapath
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -assert -cover -remove
rename timing_datapath gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top timing_datapath gold/rtl/sine_table.sv gold/rtl/timing_datapath.sv reset_start.sv reset_bind.sv
hierarchy -top timing_datapath
proc
flatten
chformal -assert -cover -remove
rename timing_datapath gold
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
bind timing_datapath reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v           clock_gate_cell.v
gate_enables.py             gate_enables.py
reset_start.sv              reset_start.sv
gate/rtl/leaf_clock_gate.sv gate/rtl/leaf_clock_gate.sv
gate/rtl/sine_table.sv      gate/rtl/sine_table.sv
gate/rtl/timing_datapath.sv gate/rtl/timing_datapath.sv
gold/rtl/sine_table.sv      gold/rtl/sine_table.sv
gold/rtl/timing_datapath.sv gold/rtl/timing_datapath.sv
