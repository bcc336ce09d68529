# Floorplan: outline, channel lanes, SRAM places, keep-outs and pins
source [file join [file dirname [info script]] setup.tcl]
load_stage 02_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# Outline
set core_x $core_margin_x
set core_y $core_margin_y
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_x $core_y $core_right $core_top]

# One tie cell for each constant input, next to its load
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# Routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Channel lanes, south to north above the south strip
set lane_height [expr {($core_height - $south_strip) / $channels}]
proc lane_top {channel} {
    return [expr {$::core_y + $::south_strip + ($channel + 1) * $::lane_height}]
}

# One SRAM pair per lane, both at the lane's top with their pins facing south into its logic band.
# The delay line stands at the west next to the input column, the scenario table at the east
# next to the output column, and the mixer cluster fills the gap between them.
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp $pattern [$inst getName] -> channel]} { dict set found $channel $inst }
    }
    if {[dict size $found] != $::channels} { error "found [dict size $found] macros for $pattern" }
    return $found
}

proc place_sram {inst x top} {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($::dbu)}]
    set x [snap $x $::site_width]
    set y [expr {$::core_y + [snap_down [expr {$top - $::core_y - $height}] $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    return [list $x $y [expr {$x + [$master getWidth] / double($::dbu)}] [expr {$y + $height}]]
}

set keepouts {}
dict for {channel inst} [find_macro $delay_line_pattern] {
    lappend keepouts [place_sram $inst [expr {$core_x + $west_column}] [lane_top $channel]]
}
dict for {channel inst} [find_macro $table_pattern] {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    lappend keepouts [place_sram $inst [expr {$core_right - $east_column - $width}] [lane_top $channel]]
}

# Keep-outs: the pin edge gets the wide halo for the read-capture and write-data registers' wiring
foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($core_x, $x1 - $side_halo)}]
    set y1 [expr {max($core_y, $y1 - $pin_edge_halo)}]
    set x2 [expr {min($core_right, $x2 + $side_halo)}]
    set y2 [expr {min($core_top, $y2 + $side_halo)}]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
cut_rows

# Pins, in order along each edge and centred on its logic
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc place_edge {side names centre pitch} {
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set die [$::block getDieArea]
    set right [expr {[$die xMax] / double($::dbu)}]
    set top [expr {[$die yMax] / double($::dbu)}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $side {
            west  { set layer Metal3; set location [list 0 [snap $along 0.42]]; set size {1.0 0.3} }
            east  { set layer Metal3; set location [list $right [snap $along 0.42]]; set size {1.0 0.3} }
            south { set layer Metal2; set location [list [snap $along $::site_width] 0]; set size {0.3 1.0} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ADC and the core clock at the middle of the west edge, beside the input column
set middle [expr {$core_y + $core_height / 2.0}]
place_edge west [concat [bits adc_i 12] adc_valid adc_chirp clk rst_n [bits adc_q 12]] $middle 3.36

# DAC at the middle of the east edge, beside the output sum
place_edge east [concat [bits dac_i 16] dac_valid [bits dac_q 16]] $middle 3.36

# Configuration and scan on the south edge, above the configuration front end and BIST
set south_pins [concat cfg_clk cfg_rst_n [bits cfg_in_data 32] cfg_in_valid cfg_in_ready \
    [bits cfg_out_data 32] cfg_out_valid cfg_out_ready scan_en scan_mode [bits scan_in 9] [bits scan_out 9]]
place_edge south $south_pins [expr {$core_x + $core_width / 2.0}] 2.88

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage 03_floorplan
