# ============================================================================
# sync_detect.sby    Sync detector against its mutant, from reset
# ============================================================================

# The module's own assertions become assumptions on its inputs: a clear
# starts only outside a pass with no counter update in progress, and no sync
# byte arrives during a clear or an update. The testbench runs check both.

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
read_slang --top sync_detect gold/rtl/byte_packer.sv gold/rtl/sram_1p_256x16.sv gold/rtl/sync_detect.sv
hierarchy -top sync_detect
proc
flatten
chformal -assert2assume
rename sync_detect gold
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN
design -stash gold

read_verilog read_models.v
read_slang --top sync_detect gate/rtl/byte_packer.sv gate/rtl/sram_1p_256x16.sv gate/rtl/sync_detect.sv
hierarchy -top sync_detect
proc
flatten
chformal -remove
rename sync_detect gate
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
gold/rtl/byte_packer.sv    gold/rtl/byte_packer.sv
gold/rtl/sram_1p_256x16.sv gold/rtl/sram_1p_256x16.sv
gold/rtl/sync_detect.sv    gold/rtl/sync_detect.sv
gate/rtl/byte_packer.sv    gate/rtl/byte_packer.sv
gate/rtl/sram_1p_256x16.sv gate/rtl/sram_1p_256x16.sv
gate/rtl/sync_detect.sv    gate/rtl/sync_detect.sv
