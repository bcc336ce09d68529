# Global placement, timing driven, with the pins fixed by the floorplan
source [file join [file dirname [info script]] setup.tcl]
load_stage 04_power_grid

global_placement -density $placement_density -timing_driven -routability_driven -skip_io

estimate_parasitics -placement
report_stage 05_global_place

save_stage 05_global_place
