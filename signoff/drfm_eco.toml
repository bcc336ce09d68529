# drfm_eco sign-off configuration: release 1.2 (the clip flag, the configuration port's ready at a
# configuration reset, and the lanes' RUN), made by ECO on release 1.1.1's routed database. The
# limits are the specification's, as for the base.
include = "signoff/drfm.limits.toml"
name = "drfm_eco"
design = "build/eco/source/design.json"

# Flat block of 4.5 mm2 and about 84,000 placed cells: every tool gets twice its time
patience = 2

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/01_synth.v"
odb = "$eco/16_release.odb"
gds = "$eco/16_release.gds"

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

# The ECO keeps release 1.1.1's ports, pins, outline, placement and clock tree
[frozen]
start = "$flow/15_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The four new registers join the clock tree, and the base gates that lost every load to the new
# cones were swept: those of the read-value bits 8 and 9, four lanes' RUN inputs, and the tie cell
# on the ready register's reset pin (eco/edit.tcl lists them in build/eco/reports/edit.txt)
except = ["u_config.u_registers.dac_clip_sticky$_SDFF_PP0_", "u_output_sum.dac_clip$_SDFF_PP0_",
          "run_delay*$_SDFF_PP0_", "_075012_", "_075013_", "_085640_", "_085641_", "_096374_",
          "_096375_", "_107095_", "_107096_", "_119259_", "_119261_", "_119263_", "_119265_",
          "_119756_", "_119757_", "_119759_", "_119760_", "_119761_", "_119762_", "_119763_",
          "_119772_", "_119774_", "_119775_", "_119776_", "_119779_", "_119780_", "_119781_",
          "u_config.u_framing.ready_held$_SDFF_PP0__5282"]
reason = "release 1.2 adds the clip register, the sticky DAC_CLIP register and the two RUN delay registers, and sweeps the base gates of the cones that it replaced"

# Release 1.2 aims: release 1.1.1's slack less 20 ps (+0.166 and +0.101 ns in run 23), the clock
# group and the total at the virus workload inside release 1.1's aims, and no base cell moved
[[goal]]
figure = "setup_slack_ns"
min = 0.146

[[goal]]
figure = "hold_slack_ns"
min = 0.081

[[goal]]
figure = "clock_power_mw"
max = 25.0

[[goal]]
figure = "power_mw"
max = 140.0

[[goal]]
figure = "cells_moved"
max = 0
