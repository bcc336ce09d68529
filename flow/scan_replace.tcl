# Scan replacement: every flop becomes the scan flop before the power grid exists
source [file join [file dirname [info script]] setup.tcl]

read_verilog $flow_out/01_synth.v
link_design drfm
read_flow_constraints

# Synthesis buffers go; repair_design buffers again from placement
remove_buffers

# Swap each flop for the scan flop with the same name and nets. The instance is rebuilt because
# swapMaster needs equal pin lists. Shift enable joins at once, shift data at stitching.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $shift_enable
    incr swapped
}
puts "scan replacement: $swapped flops"

set left {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
if {[llength $left]} { error "flops left without scan: [lrange $left 0 9]" }

# Area that sizes the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set report [open $flow_out/reports/scan_area.txt w]
puts $report [format "standard cells %d, area %.0f um2" $cells $cell_area]
puts $report [format "macros %d, area %.0f um2" [llength [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? 1 : 0}}] 0]] $macro_area]
close $report

save_stage 02_scan
