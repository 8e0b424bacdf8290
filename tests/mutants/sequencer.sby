# ============================================================================
# sequencer.sby    Sequencer against its mutant, as the classifier sees it
# ============================================================================

[options]
mode prove
timeout 1800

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
read_slang --no-implicit-memories --top sequencer_record gold/rtl/leaf_clock_gate.sv gold/rtl/synchronizer.sv gold/rtl/capture_control.sv gold/rtl/results_port.sv gold/rtl/sram_1p_64x64.sv gold/rtl/sequencer.sv sequencer_record.sv
hierarchy -top sequencer_record
proc
flatten
chformal -assert -cover -remove c:u_sequencer.*
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
opt_clean
write_json gold_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gold_flat.json sequencer_record gold_model.json
read_json gold_model.json
hierarchy -top sequencer_record
cd sequencer_record
delete -port scan_en
connect -set scan_en 1'b0
cd ..
rename sequencer_record gold
design -stash gold

# Mutant, modelled in the same way
read_verilog -lib clock_gate_cell.v
read_verilog read_models.v
read_slang --no-implicit-memories --top sequencer_record gate/rtl/leaf_clock_gate.sv gate/rtl/synchronizer.sv gate/rtl/capture_control.sv gate/rtl/results_port.sv gate/rtl/sram_1p_64x64.sv gate/rtl/sequencer.sv sequencer_record.sv
hierarchy -top sequencer_record
proc
flatten
chformal -assert -cover -remove c:u_sequencer.*
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json sequencer_record gate_model.json
read_json gate_model.json
hierarchy -top sequencer_record
cd sequencer_record
delete -port scan_en
connect -set scan_en 1'b0
cd ..
rename sequencer_record gate
design -stash gate

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[files]
clock_gate_cell.v            clock_gate_cell.v
gate_enables.py              gate_enables.py
read_models.v                read_models.v
sequencer_record.sv          sequencer_record.sv
gold/rtl/leaf_clock_gate.sv  gold/rtl/leaf_clock_gate.sv
gold/rtl/synchronizer.sv     gold/rtl/synchronizer.sv
gold/rtl/capture_control.sv  gold/rtl/capture_control.sv
gold/rtl/results_port.sv     gold/rtl/results_port.sv
gold/rtl/sram_1p_64x64.sv    gold/rtl/sram_1p_64x64.sv
gold/rtl/sequencer.sv        gold/rtl/sequencer.sv
gate/rtl/leaf_clock_gate.sv  gate/rtl/leaf_clock_gate.sv
gate/rtl/synchronizer.sv     gate/rtl/synchronizer.sv
gate/rtl/capture_control.sv  gate/rtl/capture_control.sv
gate/rtl/results_port.sv     gate/rtl/results_port.sv
gate/rtl/sram_1p_64x64.sv    gate/rtl/sram_1p_64x64.sv
gate/rtl/sequencer.sv        gate/rtl/sequencer.sv
