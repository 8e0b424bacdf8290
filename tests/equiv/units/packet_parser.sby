# ============================================================================
# packet_parser.sby    Packet parser against release 1.4, from reset
# ============================================================================

# The parser has no clock gate. Its new write select is left out of the
# comparison and proved equal to the decoded address of a register write.

[options]
mode prove
timeout 1800

[engines]
# Signal correspondence merges the registers that the two designs share.
# A bounded search of 40 cycles then looks for a difference, and pdr
# proves what is left.
abc dc2; scorr; bmc3 -F 40 -T 600; pdr -T 1200

[script]
# Release 2.0
read_slang --no-implicit-memories --top packet_parser gate/rtl/packet_parser.sv
hierarchy -top packet_parser
proc
flatten
opt_expr -mux_undef
cd packet_parser
delete -port register_write_select
cd ..
chformal -cover -remove
chformal -assert -remove c:* c:write_select_check %d
rename packet_parser gate
design -stash gate

# Release 1.4
read_slang --no-implicit-memories --top packet_parser gold/rtl/packet_parser.sv reset_start.sv reset_bind.sv
hierarchy -top packet_parser
proc
flatten
opt_expr -mux_undef
chformal -assert -cover -remove
rename packet_parser gold
design -stash gold

# Ports compared
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
setundef -init -zero

[file reset_bind.sv]
bind packet_parser reset_start u_reset_start (.clk (clk), .rst_n (rst_n));

[files]
reset_start.sv            reset_start.sv
gate/rtl/packet_parser.sv gate/rtl/packet_parser.sv
gold/rtl/packet_parser.sv gold/rtl/packet_parser.sv
