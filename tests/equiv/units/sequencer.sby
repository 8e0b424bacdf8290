# ============================================================================
# sequencer.sby    Sequencer against release 1.4, from reset
# ============================================================================

# The results memory's array is an input shared by both designs, and its
# pins are compared, so both arrays see the same writes. The registered
# phase flags of release 2.0 are also proved equal to the decodes that they
# replace.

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
read_verilog read_models.v
read_slang --no-implicit-memories --top sequencer gate/rtl/leaf_clock_gate.sv gate/rtl/synchronizer.sv gate/rtl/capture_control.sv gate/rtl/results_port.sv gate/rtl/sram_1p_64x64.sv gate/rtl/sequencer.sv
hierarchy -top sequencer
proc
flatten
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json sequencer gate_model.json
read_json gate_model.json
hierarchy -top sequencer
cd sequencer
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:idle_check c:sweeping_check c:drain_end_check c:results_phase_check %u %u %u %d
rename sequencer gate
design -stash gate

# Release 1.4
read_verilog read_models.v
read_slang --no-implicit-memories --top sequencer gold/rtl/synchronizer.sv gold/rtl/capture_control.sv gold/rtl/results_port.sv gold/rtl/sram_1p_64x64.sv gold/rtl/sequencer.sv reset_start.sv reset_bind.sv
hierarchy -top sequencer
proc
flatten
chformal -assert -cover -remove
rename sequencer gold
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind sequencer reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v             clock_gate_cell.v
gate_enables.py               gate_enables.py
read_models.v                 read_models.v
reset_start.sv                reset_start.sv
gate/rtl/leaf_clock_gate.sv   gate/rtl/leaf_clock_gate.sv
gate/rtl/synchronizer.sv      gate/rtl/synchronizer.sv
gate/rtl/capture_control.sv   gate/rtl/capture_control.sv
gate/rtl/results_port.sv      gate/rtl/results_port.sv
gate/rtl/sram_1p_64x64.sv     gate/rtl/sram_1p_64x64.sv
gate/rtl/sequencer.sv         gate/rtl/sequencer.sv
gold/rtl/synchronizer.sv      gold/rtl/synchronizer.sv
gold/rtl/capture_control.sv   gold/rtl/capture_control.sv
gold/rtl/results_port.sv      gold/rtl/results_port.sv
gold/rtl/sram_1p_64x64.sv     gold/rtl/sram_1p_64x64.sv
gold/rtl/sequencer.sv         gold/rtl/sequencer.sv
