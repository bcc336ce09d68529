# Legal sites for the ECO's new cells on the routed base, for eco/edit.tcl and eco/diodes.tcl. The
# base wiring stays where it is, so a new cell goes only where no placed cell sits and no Metal2
# wire or Metal1 to Metal3 via covers one of its pins: in run 24's first placement 65 of 92 new
# cells lay under Metal2 wires, and the router left 87 violations at their pins. No placed cell
# moves. The caller sets block and dbu, and removes fillers first.

proc block_box {x1 y1 x2 y2 {kind blocked}} {
    set first [expr {max(0, ($y1 - $::row_base) / $::row_height)}]
    set last [expr {($y2 - 1 - $::row_base) / $::row_height}]
    for {set key $first} {$key <= $last} {incr key} {
        dict lappend ::$kind $key [list $x1 $x2]
    }
}

proc on_metal2 {via} {
    return [expr {[[$via getBottomLayer] getName] eq "Metal2" || [[$via getTopLayer] getName] eq "Metal2"}]
}

proc merged {key {kind blocked}} {
    upvar #0 $kind intervals
    set list [lsort -integer -index 0 [expr {[dict exists $intervals $key] ? [dict get $intervals $key] : {}}]]
    set result {}
    foreach interval $list {
        lassign $interval a b
        if {[llength $result] && $a <= [lindex $result end 1]} {
            lset result end 1 [expr {max($b, [lindex $result end 1])}]
        } else {
            lappend result [list $a $b]
        }
    }
    return $result
}

# legalize_setup SKIP: the rows, the sites that every placed cell but those in the dict SKIP
# takes, and the Metal2 that covers sites; returns the count of Metal2 shapes read
proc legalize_setup {skip} {
    global block dbu rows row_base row_height segments blocked covered
    set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
    set row_base [lindex $rows 0 1]
    set row_height [[[lindex $rows 0 0] getSite] getHeight]
    set segments [dict create]
    foreach entry $rows {
        lassign $entry row y
        set key [expr {($y - $row_base) / $row_height}]
        set site [$row getSite]
        lassign [$row getOrigin] x0
        dict lappend segments $key [list $x0 [expr {$x0 + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] $y [$row getOrient]]
    }

    set blocked [dict create]
    set covered [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $skip $inst]} continue
        set box [$inst getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # Metal2 and the vias that land on it, with 0.3 um on each side for the pins' own vias
    set margin [expr {round(0.3 * $dbu)}]
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set wire_shapes 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $path_iterator begin $wire
            while {[$path_iterator getNextPath $path]} {
                while {[$path_iterator getNextShape $path_shape]} {
                    set shape [odb::dbWirePathShape_shape_get $path_shape]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL" || ![on_metal2 $via]} continue
                    } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
                        continue
                    }
                    block_box [expr {[$shape xMin] - $margin}] [$shape yMin] [expr {[$shape xMax] + $margin}] [$shape yMax] covered
                    incr wire_shapes
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {$via eq "NULL" || ![on_metal2 $via]} continue
                } elseif {[[$box getTechLayer] getName] ne "Metal2"} {
                    continue
                }
                block_box [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax] covered
                incr wire_shapes
            }
        }
    }
    foreach key [dict keys $covered] { dict set covered $key [merged $key covered] }
    return $wire_shapes
}

# Pin spans of a master along x, from its signal pins' shapes
proc pin_spans {master} {
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend spans [list [$box xMin] [$box xMax]] }
        }
    }
    return $spans
}

proc pins_clear {key x spans} {
    if {![dict exists $::covered $key]} { return 1 }
    set list [dict get $::covered $key]
    foreach span $spans {
        set a [expr {$x + [lindex $span 0]}]
        set b [expr {$x + [lindex $span 1]}]
        set index [lsearch -integer -bisect -index 0 $list $b]
        if {$index >= 0 && [lindex $list $index 1] > $a} { return 0 }
    }
    return 1
}

# Best spot in one row for a cell wanted at x: the nearest free site-aligned place with clear pins
proc best_in_row {key x width spans limit} {
    if {![dict exists $::segments $key]} { return {} }
    set taken [merged $key]
    set best {}
    foreach segment [dict get $::segments $key] {
        lassign $segment start end site_width y orient
        set gaps {}
        set cursor $start
        foreach interval $taken {
            lassign $interval a b
            if {$b <= $cursor || $a >= $end} continue
            if {$a > $cursor} { lappend gaps [list $cursor $a] }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $end} { lappend gaps [list $cursor $end] }
        foreach gap $gaps {
            lassign $gap a b
            set left [expr {$start + (($a - $start + $site_width - 1) / $site_width) * $site_width}]
            set right [expr {$start + (($b - $width - $start) / $site_width) * $site_width}]
            if {$right < $left} continue
            set spot [expr {min(max($x, $left), $right)}]
            set spot [expr {$start + (($spot - $start) / $site_width) * $site_width}]
            if {$spot < $left} { set spot $left }
            for {set offset 0} {1} {incr offset $site_width} {
                set tried 0
                foreach candidate [list [expr {$spot - $offset}] [expr {$spot + $offset}]] {
                    if {$candidate < $left || $candidate > $right} continue
                    set tried 1
                    set cost [expr {abs($candidate - $x)}]
                    if {$cost > $limit || ([llength $best] && $cost >= [lindex $best 0])} continue
                    if {[pins_clear $key $candidate $spans]} { set best [list $cost $candidate $y $orient] }
                }
                if {!$tried || ([llength $best] && abs($spot - $x) + $offset >= [lindex $best 0]) || $offset > $limit} break
            }
        }
    }
    return $best
}

# legalize INST X Y: INST on the free site nearest to (X, Y), the point wanted for its centre, at
# most 300 um away; returns its distance from that point in database units
proc legalize {inst x y} {
    global row_base row_height dbu blocked
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2}]
    set home [expr {($y - $row_base) / $row_height}]
    set spans [pin_spans $master]
    set best {}
    set limit [expr {300 * $dbu}]
    for {set step 0} {$step < 200} {incr step} {
        if {[llength $best] && $step * $row_height > [lindex $best 0]} break
        foreach key [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
            set spot [best_in_row $key $x [$master getWidth] $spans [expr {[llength $best] ? [lindex $best 0] : $limit}]]
            if {![llength $spot]} continue
            lassign $spot cost spot_x spot_y orient
            set cost [expr {$cost + abs($spot_y + $row_height / 2 - $y)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $spot_x $spot_y $orient $key] }
        }
    }
    if {![llength $best]} { error "no free site for [$inst getName]" }
    lassign $best cost spot_x spot_y orient key
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
    dict lappend blocked $key [list $spot_x [expr {$spot_x + [$master getWidth]}]]
    return $cost
}
