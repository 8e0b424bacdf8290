# ============================================================================
# config_unit.sby    Configuration unit against release 1.4, from reset
# ============================================================================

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
read_slang --no-implicit-memories --top config_unit gate/rtl/leaf_clock_gate.sv gate/rtl/request_queue.sv gate/rtl/packet_parser.sv gate/rtl/register_file.sv gate/rtl/memory_port.sv gate/rtl/skid_buffer.sv gate/rtl/response_sender.sv gate/rtl/config_unit.sv
hierarchy -top config_unit
proc
flatten
opt_expr -mux_undef
opt_clean
write_json gate_flat.json
design -reset
exec -expect-return 0 -- python3 gate_enables.py gate_flat.json config_unit gate_model.json
read_json gate_model.json
hierarchy -top config_unit
cd config_unit
delete -port scan_en
connect -set scan_en 1'b0
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:u_packet_parser.write_select_check %d
rename config_unit gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top config_unit gold/rtl/request_queue.sv gold/rtl/packet_parser.sv gold/rtl/register_file.sv gold/rtl/memory_port.sv gold/rtl/skid_buffer.sv gold/rtl/response_sender.sv gold/rtl/config_unit.sv reset_start.sv reset_bind.sv
hierarchy -top config_unit
proc
flatten
opt_expr -mux_undef
chformal -assert -cover -remove
rename config_unit gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind config_unit reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
clock_gate_cell.v             clock_gate_cell.v
gate_enables.py               gate_enables.py
reset_start.sv                reset_start.sv
gate/rtl/leaf_clock_gate.sv   gate/rtl/leaf_clock_gate.sv
gate/rtl/request_queue.sv     gate/rtl/request_queue.sv
gate/rtl/packet_parser.sv     gate/rtl/packet_parser.sv
gate/rtl/register_file.sv     gate/rtl/register_file.sv
gate/rtl/memory_port.sv       gate/rtl/memory_port.sv
gate/rtl/skid_buffer.sv       gate/rtl/skid_buffer.sv
gate/rtl/response_sender.sv   gate/rtl/response_sender.sv
gate/rtl/config_unit.sv       gate/rtl/config_unit.sv
gold/rtl/request_queue.sv     gold/rtl/request_queue.sv
gold/rtl/packet_parser.sv     gold/rtl/packet_parser.sv
gold/rtl/register_file.sv     gold/rtl/register_file.sv
gold/rtl/memory_port.sv       gold/rtl/memory_port.sv
gold/rtl/skid_buffer.sv       gold/rtl/skid_buffer.sv
gold/rtl/response_sender.sv   gold/rtl/response_sender.sv
gold/rtl/config_unit.sv       gold/rtl/config_unit.sv
