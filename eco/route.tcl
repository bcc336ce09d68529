# Route an ECO's changed nets while every other net keeps its signed-off wiring
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 8

set eco_dir $::env(ECO_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Physical views, the kit's SRAM views first as in setup.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_masters {
    set lef $sram_ref/lef/$macro.lef
    if {![file exists $lef]} { set lef $platform/lef/$macro.lef }
    read_lef $lef
}

# Timing views at one corner and the clocks, so that global route can tell clock nets. It keeps
# the tree's trunks on clock_layers and routes the leaves, which drive register clock pins, on
# signal_layers, as it did in the base flow.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_masters {
    set lib $sram_ref/lib/${macro}_typ_1p20V_25C.lib
    if {![file exists $lib]} { set lib $platform/lib/${macro}_typ_1p20V_25C.lib }
    read_liberty $lib
}

# The session reads the DEF, since reading the signed-off .odb in a session like this one crashed:
# the edit stage's placement, with the antenna diodes of earlier sessions (eco/route.sh)
read_def $eco_dir/placed.def
set block [ord::get_db_block]
read_sdc $flow_sdc

# Changed nets, found with or without escaped brackets
set changed {}
set missing {}
set released {}
if {[file exists $eco_dir/released_nets.txt]} {
    set listing [open $eco_dir/released_nets.txt]
    set released [split [string trim [read $listing]] \n]
    close $listing
}
set listing [open $eco_dir/eco_nets.txt]
foreach name [concat [split [read $listing] \n] $released] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
    }
    if {$net eq "NULL"} {
        lappend missing $name
    } else {
        dict set changed [$net getId] $net
    }
}
close $listing
if {[llength $missing]} {
    error "ECO: [llength $missing] listed nets are not in the design: [join $missing {, }]"
}

foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Global route of the changed nets alone. The other nets still carry their wires here, and
# global route takes those as blockages.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [dict values $changed] {
    grt::add_net_to_route $net
}
global_route -verbose -congestion_iterations 100 -congestion_report_file $eco_dir/reports/route_congestion.rpt

# Held nets become special wiring. The detailed router treats special wiring as fixed metal,
# whereas it rips up and reroutes neighbours and clock trunks of the nets it routes even when
# their wires are FIXED or dont_touch.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]

proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0

    # Segments with their end extensions, and vias
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }

    # The path iterator skips patches (RECT), and the decoder cannot hand their offsets to Tcl,
    # so the offsets are read from the wire's own stream (opcode 14) in the order the decoder
    # meets the patches.
    set offsets {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend offsets [list [$wire getData $i] [$wire getData [incr i]] [$wire getData [incr i]] [$wire getData [incr i]]]
        }
    }
    if {[llength $offsets]} {
        $::decoder begin $wire
        while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_RECT} continue
            lassign [$::decoder getPoint] x y
            lassign [lindex $offsets 0] x1 y1 x2 y2
            set offsets [lrange $offsets 1 end]
            odb::dbSBox_create $swire [$::decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
            incr count
        }
    }

    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getId]] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    incr held_shapes [hold_net $net]
    incr held_nets
}
puts "ECO: held $held_nets nets as special wiring, $held_shapes shapes"

# Detailed route. A held neighbour that the router can't keep its spacing to (8 Metal2 spacing
# markers in run 24, each between a changed net and a held one, unchanged from the 7th iteration
# on) is let go: it is listed, and eco/route.sh starts the session again with it among the
# changed nets, so that global route plans it with them.
set drc_report $eco_dir/reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter [expr {[llength $released] ? 64 : 16}] -verbose 1
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set text [read $report]
    close $report
    set neighbours {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[lsearch -exact $neighbours $name] < 0} { lappend neighbours $name }
    }
    if {[llength $neighbours]} {
        set listing [open $eco_dir/released_nets.txt a]
        foreach name $neighbours { puts $listing $name }
        close $listing
        puts "ECO: [llength $neighbours] held nets let go: [join $neighbours {, }]"
        exit 3
    }
}

# Results
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
}
set routed 0
set unrouted {}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "ECO: routed $routed of [dict size $changed] listed nets, $violations violations"
if {$violations} { error "ECO: detailed route left $violations violations, see $drc_report" }
if {[llength $unrouted]} { error "ECO: unrouted nets: [join $unrouted {, }]" }

# The held nets are special here, so the antenna check covers the changed nets alone. Each pin
# that it flags gets a diode beside it (eco/diodes.tcl) and eco/route.sh starts the session again:
# in run 24 two long ECO nets broke the Metal4 ratio at a new gate's input (259 and 229, at most
# 200). A pin that breaks it with two diodes stops the stage.
set antenna_report $eco_dir/reports/route_antenna.txt
if {[check_antennas -report_file $antenna_report]} {
    set flagged {}
    set pin ""
    foreach line [split [exec cat $antenna_report] \n] {
        if {[regexp {^Net: (\S+)} $line]} { set pin ""; continue }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {$pin eq "" || ![string match *VIOLATED* $line]} continue
        if {[lsearch -exact $flagged $pin] < 0} { lappend flagged $pin }
        set pin ""
    }
    if {![llength $flagged]} { error "ECO: check_antennas counted violations that $antenna_report does not name" }
    set listed {}
    if {[file exists $eco_dir/antenna_pins.txt]} {
        set listed [split [string trim [exec cat $eco_dir/antenna_pins.txt]] \n]
    }
    set listing [open $eco_dir/antenna_pins.txt a]
    foreach pin $flagged {
        if {[llength [lsearch -all -exact $listed $pin]] >= 2} { error "ECO: $pin breaks the antenna rule with two diodes" }
        puts $listing $pin
    }
    close $listing
    puts "ECO: [llength $flagged] pins over the antenna ratio: [join $flagged {, }]"
    exit 4
}
write_def $eco_dir/routed.def

# The nets whose wiring the splice takes from here
set listing [open $eco_dir/routed_nets.txt w]
foreach net [dict values $changed] { puts $listing [$net getName] }
close $listing
puts "ECO: [llength $released] held nets routed again beside the changed ones"
