# ============================================================================
# seed_port.sby    Seed port against its mutant, from reset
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
read_slang --top seed_port gold/rtl/skid_buffer.sv gold/rtl/seed_port.sv
hierarchy -top seed_port
proc
flatten
chformal -remove
rename seed_port gold
design -stash gold

read_slang --top seed_port gate/rtl/skid_buffer.sv gate/rtl/seed_port.sv
hierarchy -top seed_port
proc
flatten
chformal -remove
rename seed_port gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[files]
gold/rtl/skid_buffer.sv gold/rtl/skid_buffer.sv
gold/rtl/seed_port.sv   gold/rtl/seed_port.sv
gate/rtl/skid_buffer.sv gate/rtl/skid_buffer.sv
gate/rtl/seed_port.sv   gate/rtl/seed_port.sv
