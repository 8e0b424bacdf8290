# ============================================================================
# equalizer.sby    Equalizer against release 1.4, from reset
# ============================================================================

# The lanes of both designs are cut at their ports: their outputs are
# inputs shared by the two designs, and their inputs are compared, with the
# 2.0 tap select against the decoded 1.4 load slot. The lane proof shows
# that the two lanes then agree. The tap banks' arrays are shared inputs in
# the same way, and their pins are compared. The registered gate enables of
# release 2.0 are also proved equal to the conditions they replace.

[options]
mode prove
timeout 1800

[engines]
# Signal correspondence merges the registers that the two designs share.
# A bounded search of 40 cycles then looks for a difference, and pdr
# proves what is left.
abc dc2; scorr; bmc3 -F 40 -T 600; pdr -T 1200

[script]
# Release 2.0, each gated flop on its gate's enable, scan_en at 0
read_verilog -lib clock_gate_cell.v
read_verilog read_models.v
read_slang --no-implicit-memories --top equalizer gate/rtl/leaf_clock_gate.sv gate/rtl/sine_table.sv gate/rtl/carrier_loop.sv gate/rtl/cordic_atan.sv gate/rtl/carrier_start.sv gate/rtl/slicer.sv gate/rtl/equalizer_error.sv lane_boundary_gate.sv gate/rtl/tap_bank_port.sv gate/rtl/sram_1p_256x32.sv gate/rtl/equalizer.sv
hierarchy -top equalizer

# Bank macros under release 1.4's names, which the miter pairs by port
cd equalizer
rename g_tap_bank[0].u_tap_bank.u_macro u_tap_bank_0.u_macro
rename g_tap_bank[1].u_tap_bank.u_macro u_tap_bank_1.u_macro
cd ..
proc
flatten
opt_expr -mux_undef
expose -input w:*.array_word w:*.u_lane.free_*
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN w:*.u_lane.seen_*
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json equalizer gate_model.json
read_json gate_model.json
hierarchy -top equalizer
cd equalizer
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:line_shift_check c:line_ready_check c:sum_clear_check c:phase_request_flop_check c:load_select_check %u %u %u %u %d
rename equalizer gate
design -stash gate

# Release 1.4
read_verilog read_models.v
read_slang --no-implicit-memories --top equalizer gold/rtl/sine_table.sv gold/rtl/carrier_loop.sv gold/rtl/cordic_atan.sv gold/rtl/carrier_start.sv gold/rtl/slicer.sv gold/rtl/equalizer_error.sv lane_boundary_gold.sv gold/rtl/tap_bank_port.sv gold/rtl/sram_1p_256x32.sv gold/rtl/equalizer.sv reset_start.sv reset_bind.sv
hierarchy -top equalizer
proc
flatten
opt_expr -mux_undef
chformal -assert -cover -remove
rename equalizer gold
expose -input w:*.array_word w:*.u_lane.free_*
expose w:*.u_macro.A_MEN w:*.u_macro.A_WEN w:*.u_macro.A_ADDR w:*.u_macro.A_DIN w:*.u_lane.seen_*
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean

# The sine table's part-selects pad with x beyond the table, which their
# index never reaches, and the AIG takes no x
techmap -map +/techmap.v t:$shiftx
setundef -zero
setundef -init -zero

[file reset_bind.sv]
bind equalizer reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v             clock_gate_cell.v
gate_enables.py               gate_enables.py
read_models.v                 read_models.v
reset_start.sv                reset_start.sv
lane_boundary_gold.sv         lane_boundary_gold.sv
lane_boundary_gate.sv         lane_boundary_gate.sv
gate/rtl/leaf_clock_gate.sv   gate/rtl/leaf_clock_gate.sv
gate/rtl/sine_table.sv        gate/rtl/sine_table.sv
gate/rtl/carrier_loop.sv      gate/rtl/carrier_loop.sv
gate/rtl/cordic_atan.sv       gate/rtl/cordic_atan.sv
gate/rtl/carrier_start.sv     gate/rtl/carrier_start.sv
gate/rtl/slicer.sv            gate/rtl/slicer.sv
gate/rtl/equalizer_error.sv   gate/rtl/equalizer_error.sv
gate/rtl/tap_bank_port.sv     gate/rtl/tap_bank_port.sv
gate/rtl/sram_1p_256x32.sv    gate/rtl/sram_1p_256x32.sv
gate/rtl/equalizer.sv         gate/rtl/equalizer.sv
gold/rtl/sine_table.sv        gold/rtl/sine_table.sv
gold/rtl/carrier_loop.sv      gold/rtl/carrier_loop.sv
gold/rtl/cordic_atan.sv       gold/rtl/cordic_atan.sv
gold/rtl/carrier_start.sv     gold/rtl/carrier_start.sv
gold/rtl/slicer.sv            gold/rtl/slicer.sv
gold/rtl/equalizer_error.sv   gold/rtl/equalizer_error.sv
gold/rtl/tap_bank_port.sv     gold/rtl/tap_bank_port.sv
gold/rtl/sram_1p_256x32.sv    gold/rtl/sram_1p_256x32.sv
gold/rtl/equalizer.sv         gold/rtl/equalizer.sv
