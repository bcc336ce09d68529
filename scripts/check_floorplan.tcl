# Floorplan and scan targets, held against the placed database and the flow's settings.
# CHECK_SETTINGS and CHECK_DATABASE name other inputs.

set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/08_detail_place.odb"}]

# Bounds of this check. The placed design lies below the utilization target by the clock tree
# still to come.
set utilization_window {48.0 55.0}
set gap_density_limit 65.0
set rows_under_delay_line 8

set passed 0
set failed 0
proc verdict {item ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {$ok} { incr ::passed } else { incr ::failed }
}
proc finish {} {
    puts "floorplan check: $::passed passed, $::failed failed"
    exit [expr {$::failed ? 1 : 0}]
}

# Inputs
foreach path [list $settings $database] {
    if {![file exists $path]} {
        verdict inputs 0 "$path is missing"
        finish
    }
}
source $settings
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_masters { read_lef $sram_ref/lef/$macro.lef }
if {[catch {read_db $database} message]} {
    verdict inputs 0 "$database: $message"
    finish
}
verdict inputs 1 "$database with $settings"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set lane_height [expr {($core_height - $south_strip) / $channels}]
proc lane_bottom {channel} { return [expr {$::core_y + $::south_strip + $channel * $::lane_height}] }

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc filler {inst} {
    return [regexp {^sg13g2_(fill|decap)} [[$inst getMaster] getName]]
}
proc overlap {box x1 y1 x2 y2} {
    return [expr {max(0.0, min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)) *
                  max(0.0, min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1))}]
}

# Outline against the settings
set width [um [$core dx]]
set height [um [$core dy]]
verdict outline [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
    [format "core %.2f x %.2f um, planned %.2f x %.2f um, aspect %.3f" $width $height $core_width $core_height [expr {$width / $height}]]

# Utilization: standard cells without fill and decap, plus macros, over the core
set cells 0.0
set macros 0.0
set standard {}
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macros [expr {$macros + [area_of $inst]}]
        lappend sram $inst
    } elseif {![filler $inst]} {
        set cells [expr {$cells + [area_of $inst]}]
        lappend standard $inst
    }
}
set utilization [expr {100.0 * ($cells + $macros) / ($width * $height)}]
lassign $utilization_window low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), window %.1f to %.1f%% before the clock tree, target %.1f%%" \
        $utilization $cells $macros $low $high $utilization_target]

# Macros: each channel's delay line at the west and table at the east of its lane, at the lane's
# top, facing south (R0) into the lane's logic band
set found {}
set problems {}
foreach inst $sram {
    set name [$inst getName]
    if {[regexp $delay_line_pattern $name -> channel]} {
        set kind delay_line
        set planned_x [expr {$core_x + $west_column}]
    } elseif {[regexp $table_pattern $name -> channel]} {
        set kind table
        set planned_x [expr {$core_x + $core_width - $east_column - [um [[$inst getMaster] getWidth]]}]
    } else {
        lappend problems "$name belongs to no lane"
        continue
    }
    dict set found $kind $channel $inst
    set box [$inst getBBox]
    set top [expr {[lane_bottom $channel] + $lane_height}]
    if {[$inst getOrient] ne "R0"} { lappend problems "$name is [$inst getOrient]" }
    if {abs([um [$box xMin]] - $planned_x) > 1.0} { lappend problems "$name at x [um [$box xMin]], planned $planned_x" }
    if {[um [$box yMax]] > $top + 0.01 || [um [$box yMax]] < $top - $row_height} {
        lappend problems "$name top at [um [$box yMax]], lane top $top"
    }
}
foreach kind {delay_line table} {
    if {![dict exists $found $kind] || [dict size [dict get $found $kind]] != $channels} {
        lappend problems "$channels ${kind}s expected"
    }
}
verdict macro_orientation [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $sram] SRAMs R0, pins south, delay lines west, tables east"}]

# Keep-outs: no standard cell in a macro's halo, to within one site, the grid that the
# placement blockages snap to
set intruders {}
foreach inst $sram {
    set box [$inst getBBox]
    set x1 [expr {[um [$box xMin]] - $side_halo + $site_width}]
    set y1 [expr {[um [$box yMin]] - $pin_edge_halo + $site_width}]
    set x2 [expr {[um [$box xMax]] + $side_halo - $site_width}]
    set y2 [expr {[um [$box yMax]] + $side_halo - $site_width}]
    foreach cell $standard {
        if {[overlap [$cell getBBox] $x1 $y1 $x2 $y2] > 0} { lappend intruders "[$cell getName] in the halo of [$inst getName]" }
    }
}
verdict keepouts [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells, [lindex $intruders 0]" : \
    "no cell within $pin_edge_halo um of a pin edge or $side_halo um of another edge"}]

# Pins by side; supply pins on TopMetal1 only
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set plain [string map {\\ ""} $name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { lappend misplaced "$name on $layer" }
                continue
            }
            if {[$box xMin] <= [$die xMin]} { set side west
            } elseif {[$box xMax] >= [$die xMax]} { set side east
            } elseif {[$box yMin] <= [$die yMin]} { set side south
            } elseif {[$box yMax] >= [$die yMax]} { set side north
            } else { set side inside }
            set planned none
            foreach {edge patterns} $pin_sides {
                foreach pattern $patterns { if {[string match $pattern $plain]} { set planned $edge } }
            }
            if {$side ne $planned} { lappend misplaced "$plain on $side, planned $planned" }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] "; "] : \
    "[llength [$block getBTerms]] ports on their planned edges"}]

# Routing layers: signals on Metal1 to Metal5, the grid on Metal1, Metal4 (SRAM pins), Metal5 and
# TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set highest [[$tech findLayer $highest_signal_layer] getRoutingLevel]
set wrong {}
if {![string match "*-$highest_signal_layer" $signal_layers]} { lappend wrong "flow routes signals on $signal_layers" }
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_layers} { lappend wrong "[$net getName] strap on $layer" }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $highest} { lappend wrong "[$net getName] on [[$shape getTechLayer] getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} { lappend wrong "port [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
verdict routing_layers [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] "; "] : \
    "signals up to $highest_signal_layer, supply on [join $supply_layers {, }], nothing on TopMetal2"}]

# Cell density in each SRAM gap, over the lane's height
set densities {}
set dense {}
for {set channel 0} {$channel < $channels} {incr channel} {
    if {![dict exists $found delay_line $channel] || ![dict exists $found table $channel]} continue
    set x1 [expr {[um [[[dict get $found delay_line $channel] getBBox] xMax]] + $side_halo}]
    set x2 [expr {[um [[[dict get $found table $channel] getBBox] xMin]] - $side_halo}]
    set y1 [lane_bottom $channel]
    set y2 [expr {$y1 + $lane_height}]
    set used 0.0
    foreach cell $standard { set used [expr {$used + [overlap [$cell getBBox] $x1 $y1 $x2 $y2]}] }
    set density [expr {100.0 * $used / (($x2 - $x1) * ($y2 - $y1))}]
    lappend densities [format "%d: %.0f%%" $channel $density]
    if {$density > $gap_density_limit} { lappend dense $channel }
}
verdict gap_density [expr {![llength $dense] && [llength $densities] == $channels}] \
    "[join $densities {, }] (gap width [format %.0f [expr {$x2 - $x1}]] um, limit $gap_density_limit%)"

# Rows under each delay line, between its lane's bottom and its halo
set counts {}
set short {}
for {set channel 0} {$channel < $channels} {incr channel} {
    if {![dict exists $found delay_line $channel]} continue
    set box [[dict get $found delay_line $channel] getBBox]
    set floor [lane_bottom $channel]
    set ceiling [expr {[um [$box yMin]] - $pin_edge_halo}]
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box yMin]] >= $floor - 0.01 && [um [$row_box yMax]] <= $ceiling + 0.01 &&
            [$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]} { incr rows }
    }
    lappend counts "$channel: $rows"
    if {$rows < $rows_under_delay_line} { lappend short $channel }
}
verdict rows_under_sram [expr {![llength $short] && [llength $counts] == $channels}] \
    "[join $counts {, }] rows (at least $rows_under_delay_line)"

# South strip: below lane 0's halos
set strip_top [expr {$core_y + $south_strip}]
set lowest 1e9
foreach channel_inst [list [dict get $found delay_line 0] [dict get $found table 0]] {
    set lowest [expr {min($lowest, [um [[$channel_inst getBBox] yMin]] - $pin_edge_halo)}]
}
verdict south_strip [expr {$lowest >= $strip_top}] \
    [format "strip up to %.2f um, lane 0 halo from %.2f um" $strip_top $lowest]

# Scan chains: traced from each scan_in through the SCD pins to its scan_out
proc port_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$::block findBTerm $candidate]
        if {$bterm ne "NULL"} { return [$bterm getNet] }
    }
    return NULL
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
# The next flop's SCD on a net, through the buffers that repair put on it; else the last net
proc shift_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list [$iterm getInst] $net] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
        if {[llength [$net getBTerms]]} { set last $net }
    }
    return [list "" [expr {[info exists last] ? $last : "NULL"}]]
}

set planned_chains 0
foreach {clock count} $scan_chains { incr planned_chains $count }
set stitched 0
set scan_flops 0
foreach inst $standard {
    set shift_in [$inst findITerm SCD]
    if {$shift_in eq "NULL"} continue
    incr scan_flops
    if {[$shift_in getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
    verdict scan_chains [expr {$planned_chains == 9 && [port_net "scan_in\[[expr {$planned_chains - 1}]\]"] ne "NULL"}] \
        "not stitched yet: plan of $planned_chains chains ([join $scan_chains { }])"
} else {
    set problems {}
    set lengths {}
    set on_chain 0
    set domains {}
    for {set chain 0} {$chain < $planned_chains} {incr chain} {
        set net [port_net "scan_in\[$chain\]"]
        set last ""
        set clocks {}
        set length 0
        while {$net ne "NULL" && $length < 100000} {
            lassign [shift_load $net] next net
            if {$next eq ""} break
            dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
            set last $next
            incr length
            set net [[$next findITerm Q] getNet]
        }
        set output [port_net "scan_out\[$chain\]"]
        set reaches [expr {$net eq $output}]
        if {!$reaches} { lappend problems "chain $chain does not reach scan_out" }
        if {[dict size $clocks] != 1} { lappend problems "chain $chain spans [dict keys $clocks]" }
        if {$last ne "" && [regexp $synchronizer_first_stage [$last getName]]} { lappend problems "chain $chain ends on [$last getName]" }
        lappend lengths $length
        dict lappend domains [lindex [dict keys $clocks] 0] $chain
        incr on_chain $length
    }
    foreach {clock count} $scan_chains {
        if {![dict exists $domains $clock] || [llength [dict get $domains $clock]] != $count} { lappend problems "$count chains planned on $clock" }
    }
    if {$on_chain != $scan_flops} { lappend problems "$on_chain of $scan_flops scan flops on a chain" }
    verdict scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
        "$planned_chains chains ($domains), lengths [join $lengths /], all $scan_flops scan flops, none ends on a first stage"}]
}

finish
