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
read_verilog read_models.v
read_slang --top sequencer_record gold/rtl/synchronizer.sv gold/rtl/capture_control.sv gold/rtl/results_port.sv gold/rtl/sram_1p_64x64.sv gold/rtl/sequencer.sv sequencer_record.sv
hierarchy -top sequencer_record
proc
flatten
chformal -assert -cover -remove c:u_sequencer.*
rename sequencer_record gold
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
design -stash gold

read_verilog read_models.v
read_slang --top sequencer_record gate/rtl/synchronizer.sv gate/rtl/capture_control.sv gate/rtl/results_port.sv gate/rtl/sram_1p_64x64.sv gate/rtl/sequencer.sv sequencer_record.sv
hierarchy -top sequencer_record
proc
flatten
chformal -assert -cover -remove c:u_sequencer.*
rename sequencer_record gate
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[files]
read_models.v                read_models.v
sequencer_record.sv          sequencer_record.sv
gold/rtl/synchronizer.sv     gold/rtl/synchronizer.sv
gold/rtl/capture_control.sv  gold/rtl/capture_control.sv
gold/rtl/results_port.sv     gold/rtl/results_port.sv
gold/rtl/sram_1p_64x64.sv    gold/rtl/sram_1p_64x64.sv
gold/rtl/sequencer.sv        gold/rtl/sequencer.sv
gate/rtl/synchronizer.sv     gate/rtl/synchronizer.sv
gate/rtl/capture_control.sv  gate/rtl/capture_control.sv
gate/rtl/results_port.sv     gate/rtl/results_port.sv
gate/rtl/sram_1p_64x64.sv    gate/rtl/sram_1p_64x64.sv
gate/rtl/sequencer.sv        gate/rtl/sequencer.sv
