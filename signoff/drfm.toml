# drfm sign-off configuration; the limits are the specification's
include = "signoff/drfm.limits.toml"
design = "design.json"

# Flat block of 4.5 mm2 and about 84,000 placed cells: every tool gets twice its time
patience = 2

# A run on another build folder or stage: -D flow=build/release -D stage=12_final
[vars]
flow = "build/flow"
stage = "15_eco"

[files]
synth = "$flow/01_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/drfm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drfm_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Each rail is fed over its block pins, the five full-height TopMetal1 tap stripes that the chip's
# TopMetal2 straps cover, so no sources are given.

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the chains after global placement"

# Synthesis merges each Gray pointer's top bit with the binary count's top bit, which is the same
# function, so bit 3 of each pointer crosses from the binary register.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_request_fifo.write_gray", "u_config.u_request_fifo.read_gray",
        "u_config.u_response_fifo.write_gray", "u_config.u_response_fifo.read_gray",
        "u_config.u_request_fifo.write_binary[3]", "u_config.u_request_fifo.read_binary[3]",
        "u_config.u_response_fifo.write_binary[3]", "u_config.u_response_fifo.read_binary[3]",
        "u_config.cfg_side_reset_held"]
gated_by = ["u_config.cfg_side_wait"]
reason = "Gray pointers of the two FIFOs, and the cfg_clk side reset seen from clk; the clk side synchronizers are cleared by cfg_side_wait, a clk register that holds them until the cfg_clk side has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_request_fifo.storage*", "u_config.u_response_fifo.storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port has a reset synchronizer in both domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode hands both reset ports to the logic past the synchronizers"

# The kit's extra DRC rules are left out, as a release run of a block over 10,000 cells leaves
# them out. On this die they ran past 80 minutes without finishing (run 06).
[decks]
extra_rules = false

# Release 1.1 aims (not the specification's limits): the clock group and the total at the virus
# workload, on sign-off's power check. Release 1.0 measured 40.5 mW and 151.4 mW (run 19).
[[goal]]
figure = "clock_power_mw"
max = 25.0

[[goal]]
figure = "power_mw"
max = 140.0
