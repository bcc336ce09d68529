# Power grid: Metal1 rails, Metal5 straps, TopMetal1 stripes and the SRAM grids
source [file join [file dirname [info script]] setup.tcl]
load_stage 03_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Macro keep-outs across the width, for the stripes and straps below
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
set keepout_spans {}
foreach box $macros {
    lappend keepout_spans [list [expr {[$box xMin] / double($dbu) - $side_halo}] [expr {[$box xMax] / double($dbu) + $side_halo}]]
}

# Core grid. The TopMetal1 stripe pairs stand every twentieth of the width, so that every fourth
# one, at (2k+1)W/10, lies under a TopMetal2 strap of the chip and becomes a tap. A pair that
# would straddle a macro's keep-out edge is moved off it, toward the logic, with a column of
# stripe_clearance left free. Cut at the keep-out, such a pair lost its outer stripe beside the
# macro, and the rows there hung on Metal1 rails fed from the next pair 132 um away (run 12: the
# VSS stripe at x = 1,742 um beside the scenario tables, 26 mV of bounce at virus power).
# pdngen takes each pair's offset to its first stripe's centre line, from the core's left edge.
set stripe_pitch [expr {$core_width / (4 * $tap_stripes)}]
set pair_width [expr {2 * $tap_stripe_width + $tap_stripe_spacing}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set pair_offsets {}
for {set pair 1} {$pair < 4 * $tap_stripes} {incr pair} {
    set left [expr {$core_x + $pair * $stripe_pitch - $tap_stripe_width / 2.0}]
    set right [expr {$left + $pair_width}]
    if {$pair % 4 != 2} {
        foreach span $keepout_spans {
            lassign $span keepout_left keepout_right
            if {$right <= $keepout_left || $left >= $keepout_right} continue
            if {$left >= $keepout_left && $right <= $keepout_right} continue
            if {$left < $keepout_left} {
                set left [expr {$keepout_left - $stripe_clearance - $pair_width}]
            } else {
                set left [expr {$keepout_right + $stripe_clearance}]
            }
            set right [expr {$left + $pair_width}]
            puts [format "stripe pair %d moved to x = %.2f um, clear of the keep-out at %.2f to %.2f um" \
                $pair [expr {$left + $tap_stripe_width / 2.0}] $keepout_left $keepout_right]
        }
    }
    lappend pair_offsets [expr {$left + $tap_stripe_width / 2.0 - $core_x}]
}

# The west and east columns are narrower than the stripe pitch, so each gets a pair of its own
lappend pair_offsets [expr {($west_column - $pair_width + $tap_stripe_width) / 2.0}] \
    [expr {$core_width - ($east_column + $pair_width - $tap_stripe_width) / 2.0}]
foreach offset $pair_offsets {
    add_pdn_stripe -grid core -layer TopMetal1 -width $tap_stripe_width -spacing $tap_stripe_spacing \
        -pitch $core_width -offset $offset -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids. The macros' supply pins stand upright on Metal4 over their whole height, VDD! in
# the periphery band at the pin edge and VDDARRAY! above it, so Metal5 straps cross the whole macro.
# Over the SRAM rows Metal5 is the only layer left to signals, and the lane's east-west nets
# (write data from the input column, sum inputs toward the output column, configuration and BIST
# distribution) cross there. A pair of 2 um straps with its spacing takes about 15 tracks, so at
# a 30 um pitch about 80% of the 523 tracks over a delay line stay free.
# The straps stay inside the macro, and the halo keeps the core grid's rails and stacks out of its
# keep-out. Straps carried over the edge put their TopVia1 arrays onto the core stacks beside the
# macro, and the two arrays' cuts broke TV1.a and TV1.b.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $side_halo $side_halo $side_halo $side_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps across the width, between the macros. pdngen counts any rail near a Metal5 strap as
# cut off from its TopMetal1 via stacks (PDN-0179), so these are drawn here. Each strap lies right
# over a rail of its own net, VDD and VSS two rails apart, and joins the stacks that rise from it.
# A strap stops at the macro's keep-out, clear of the SRAM grid's own straps. Over the mixer
# cluster, from the delay lines' keep-out to the stripe pair west of the scenario tables, a second
# strap stands halfway between, since the cluster's current flows east and west there to the
# stripes. The virus map's worst drop lay east of the middle tap pair, where the second straps
# used to end (run 12). They still stop short of the tables: the lanes' nets squeeze between the
# tables on Metal3 and Metal5, and straps run on to the tables left 68 gcells in overflow (run 11).
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core_middle [expr {($core_x + $core_right) / 2.0 * $dbu}]
set east_keepout [expr {$core_right * $dbu}]
set gap_left [expr {$core_x * $dbu}]
foreach box $macros {
    if {[$box xMax] < $core_middle} {
        set gap_left [expr {max($gap_left, [$box xMax])}]
    } else {
        set east_keepout [expr {min($east_keepout, [$box xMin])}]
    }
}
proc micron {value} { return [expr {round($value * $::dbu)}] }
set gap_left [expr {$gap_left + [micron $side_halo]}]
set gap_right [expr {$east_keepout - [micron [expr {$side_halo + $stripe_clearance}]]}]

proc draw_strap {net centre left right} {
    set bottom [micron [expr {$centre - $::core_strap_width / 2.0}]]
    set top [micron [expr {$centre + $::core_strap_width / 2.0}]]
    set cuts {}
    foreach box $::macros {
        if {[$box yMax] + [micron $::side_halo] < $bottom || [$box yMin] - [micron $::side_halo] > $top} continue
        lappend cuts [list [expr {[$box xMin] - [micron $::side_halo]}] [expr {[$box xMax] + [micron $::side_halo]}]]
    }
    set wire [odb::dbSWire_create [$::block findNet $net] ROUTED]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_left cut_right
        if {$cut_left > $left} { odb::dbSBox_create $wire $::metal5 $left $bottom [expr {min($cut_left, $right)}] $top STRIPE }
        set left [expr {max($left, $cut_right)}]
    }
    if {$left < $right} { odb::dbSBox_create $wire $::metal5 $left $bottom $right $top STRIPE }
}

set vdd_rail [expr {$core_y + $row_height}]
set strap_count 0
set gap_strap_count 0
for {set rail [expr {$vdd_rail + $core_strap_pitch / 2.0}]} {$rail + $row_height < $core_top} \
        {set rail [expr {$rail + $core_strap_pitch}]} {
    foreach net {VDD VSS} centre [list $rail [expr {$rail + $row_height}]] {
        draw_strap $net $centre [micron $core_x] [micron $core_right]
        incr strap_count
        set between [expr {$centre + $core_strap_pitch / 2.0}]
        if {$between + $row_height < $core_top} {
            draw_strap $net $between $gap_left $gap_right
            incr gap_strap_count
        }
    }
}
puts "Metal5 straps over the gap: $gap_strap_count"
puts "Metal5 straps across the width: $strap_count"

# Block supply pins: the five tap stripe pairs, full core height
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    for {set tap 0} {$tap < $tap_stripes} {incr tap} {
        set centre [expr {$core_x + (2 * $tap + 1) * $core_width / (2.0 * $tap_stripes)}]
        if {$net eq "VSS"} { set centre [expr {$centre + $tap_stripe_width + $tap_stripe_spacing}] }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tm1 [micron [expr {$centre - $tap_stripe_width / 2.0}]] [micron $core_y] \
            [micron [expr {$centre + $tap_stripe_width / 2.0}]] [micron $core_top]
        $pin setPlacementStatus FIRM
    }
}

# Every instance on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 04_power_grid
