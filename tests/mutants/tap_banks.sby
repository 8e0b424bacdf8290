# ============================================================================
# tap_banks.sby    Tap bank arbiter and banks against the mutant
# ============================================================================

[options]
mode prove
timeout 600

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
read_slang --top sram_1p_256x32 gold/rtl/sram_1p_256x32.sv
rename sram_1p_256x32 sram_1p_256x32_reference
read_slang --top sram_1p_256x32 gold/rtl/sram_1p_256x32.sv
read_slang --top tap_bank_port gold/rtl/tap_bank_port.sv
read_verilog tap_banks.v
hierarchy -top tap_banks
proc
flatten
chformal -remove
rename tap_banks gold
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
design -stash gold

read_verilog read_models.v
read_slang --top sram_1p_256x32 gold/rtl/sram_1p_256x32.sv
rename sram_1p_256x32 sram_1p_256x32_reference
read_slang --top sram_1p_256x32 gate/rtl/sram_1p_256x32.sv
read_slang --top tap_bank_port gate/rtl/tap_bank_port.sv
read_verilog tap_banks.v
hierarchy -top tap_banks
proc
flatten
chformal -remove
rename tap_banks gate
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
read_models.v              read_models.v
tap_banks.v                tap_banks.v
gold/rtl/sram_1p_256x32.sv gold/rtl/sram_1p_256x32.sv
gold/rtl/tap_bank_port.sv  gold/rtl/tap_bank_port.sv
gate/rtl/sram_1p_256x32.sv gate/rtl/sram_1p_256x32.sv
gate/rtl/tap_bank_port.sv  gate/rtl/tap_bank_port.sv
