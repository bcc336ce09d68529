# Repair after stitching: slew, capacitance, fanout and long wires, then setup
source [file join [file dirname [info script]] setup.tcl]
load_stage 06_scan_chains

# A buffer at every switching port, which sign-off asks for. Added here, the buffers are placed,
# repaired and routed with the rest; left to the ECO they were 126 new cells on routed wires.
buffer_ports -inputs -outputs

# The SRAM inputs allow only 0.6 ns of slew, so repair aims 10% below every limit
estimate_parasitics -placement
repair_design -slew_margin 10

# The fanout limit of 8 leaves strings of small buffers on wide selects, such as the request
# FIFO's read mux, about 2 ns over at the slow corner. Sizing them up before the tree is cheap.
repair_timing -setup -skip_last_gasp

# Timing repair moves loads, so the electrical pass runs once more
repair_design -slew_margin 10
report_stage 07_repair_design

save_stage 07_repair_design
