# Flow settings with a pin-edge halo wider than the placed design keeps; the floorplan check must fail on keep-outs
source flow/settings.tcl
set pin_edge_halo 60.0
