# ============================================================================
# classifier.sby    Classifier against release 1.4, from reset
# ============================================================================

# The histogram's array is an input shared by both designs, and its pins are
# compared, so both arrays see the same writes. The registered idle flag of
# release 2.0 is also proved equal to the flags that it replaces.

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
read_verilog read_models_2p.v
read_slang --no-implicit-memories --top classifier gate/rtl/leaf_clock_gate.sv gate/rtl/classifier_weights_pkg.sv gate/rtl/isqrt.sv gate/rtl/histogram_update.sv gate/rtl/template_match.sv gate/rtl/sram_2p_256x16.sv gate/rtl/classifier.sv
hierarchy -top classifier
proc
flatten
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN w:*.u_macro.A_BM w:*.u_macro.B_MEN w:*.u_macro.B_REN w:*.u_macro.B_ADDR
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json classifier gate_model.json
read_json gate_model.json
hierarchy -top classifier
cd classifier
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:u_histogram_update.busy_check %d
rename classifier gate
design -stash gate

# Release 1.4
read_verilog read_models_2p.v
read_slang --no-implicit-memories --top classifier gold/rtl/classifier_weights_pkg.sv gold/rtl/isqrt.sv gold/rtl/histogram_update.sv gold/rtl/template_match.sv gold/rtl/sram_2p_256x16.sv gold/rtl/classifier.sv reset_start.sv reset_bind.sv
hierarchy -top classifier
proc
flatten
chformal -assert -cover -remove
rename classifier gold
expose -input w:*.array_word
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN w:*.u_macro.A_BM w:*.u_macro.B_MEN w:*.u_macro.B_REN w:*.u_macro.B_ADDR
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

# The weight lookup's part-select past the table, for orders 5 to 7 that the
# sweep never reaches, is x in both designs. The AIGER engine takes no x, so
# it is tied low in both.
techmap t:$shiftx
setundef -zero

[file reset_bind.sv]
bind classifier reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v                    clock_gate_cell.v
gate_enables.py                      gate_enables.py
read_models_2p.v                     read_models_2p.v
reset_start.sv                       reset_start.sv
gate/rtl/leaf_clock_gate.sv          gate/rtl/leaf_clock_gate.sv
gate/rtl/classifier_weights_pkg.sv   gate/rtl/classifier_weights_pkg.sv
gate/rtl/isqrt.sv                    gate/rtl/isqrt.sv
gate/rtl/histogram_update.sv         gate/rtl/histogram_update.sv
gate/rtl/template_match.sv           gate/rtl/template_match.sv
gate/rtl/sram_2p_256x16.sv           gate/rtl/sram_2p_256x16.sv
gate/rtl/classifier.sv               gate/rtl/classifier.sv
gold/rtl/classifier_weights_pkg.sv   gold/rtl/classifier_weights_pkg.sv
gold/rtl/isqrt.sv                    gold/rtl/isqrt.sv
gold/rtl/histogram_update.sv         gold/rtl/histogram_update.sv
gold/rtl/template_match.sv           gold/rtl/template_match.sv
gold/rtl/sram_2p_256x16.sv           gold/rtl/sram_2p_256x16.sv
gold/rtl/classifier.sv               gold/rtl/classifier.sv
