# Bad input for scripts/scan_shift.py: the shift input of chain 2's 100th flop is cut in the netlist
set cut [$block findInst [lindex [dict get $chain_flops 2] 99]]
[$cut findITerm SCD] disconnect
puts "cut the shift input of [$cut getName]"
