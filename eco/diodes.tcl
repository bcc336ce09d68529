# Antenna diodes for the ECO's routing: an sg13g2_antennanp beside each pin that eco/route.tcl's
# antenna check listed in antenna_pins.txt (a pin listed twice gets two), placed by
# eco/legalize.tcl on the edit stage's database and joined to the pin's net. The result is the
# placed DEF that the next routing session reads and the splice takes as its base.
source [file join [file dirname [info script]] .. flow settings.tcl]
set eco_out $::env(ECO_OUT)
read_db $eco_out/edit.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] legalize.tcl]
legalize_setup [dict create]

set master [$db findMaster $antenna_diode]
set log [open $eco_out/reports/diodes.txt w]
set index 0
foreach pin [split [string trim [exec cat $eco_out/antenna_pins.txt]] \n] {
    set pin [string trim $pin]
    if {$pin eq ""} continue
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm eq "NULL"} { set iterm [$block findITerm $pin] }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna pin $pin is not a connected pin of the design" }
    set diode [odb::dbInst_create $block $master eco_diode_$index]
    set box [$iterm getBBox]
    set cost [legalize $diode [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$diode findITerm A] connect [$iterm getNet]
    puts $log [format "eco_diode_%d: net %s, beside %s, %.1f um from the pin" $index [[$iterm getNet] getName] $pin [expr {double($cost) / $dbu}]]
    incr index
}
close $log
puts "ECO: $index antenna diodes"
global_connect
check_placement -verbose
write_def $eco_out/placed.def
