# Netlist and scan chain order of a database, for the project's own simulations
set database $::env(EXPORT_DATABASE)
set out_dir $::env(EXPORT_DIR)
read_db $database
set block [ord::get_db_block]

# Port nets; bus bits keep the escape before their brackets in the database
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

# Next SCD on a net, through the buffers and hold delay cells that repair may have added
proc shift_load {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list [$iterm getInst] $net] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
        if {[llength [$net getBTerms]]} { set last $net }
    }
    return [list "" [expr {[info exists last] ? $last : "NULL"}]]
}

set chain_flops {}

# One line a chain: index, clock port, length, whether it reaches its scan_out, then the flops
set chains [open $out_dir/chains.txt w]
for {set chain 0} {[port_net "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set flops {}
    set clocks {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        lassign [shift_load $net] next net
        if {$next eq ""} break
        lappend flops [$next getName]
        dict set clocks [clock_port [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm Q] getNet]
    }
    set reaches [expr {$net ne "NULL" && $net eq [port_net "scan_out\[$chain\]"]}]
    puts $chains "$chain [join [dict keys $clocks] ,] [llength $flops] $reaches $flops"
    dict set chain_flops $chain $flops
}
close $chains

# A bad input for the checks edits the netlist only, after the chains were traced
if {[info exists ::env(EXPORT_EDIT)] && $::env(EXPORT_EDIT) ne ""} {
    source $::env(EXPORT_EDIT)
}

write_verilog $out_dir/netlist.v
puts "exported $chain chains"
