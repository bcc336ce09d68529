# Repair procedures of the clock tree stage
# Chains of the resizer's rebuffer cells
# repair_timing can string dozens of rebuffer cells one after another on a path and then fail on
# it: run 20's clock tree stage ended at -0.825 ns on one input-stage path through 48 buf_1 in a
# row, and the path met with +0.019 ns once they were taken out. A rebuffer cell whose driver or
# only load is another rebuffer cell belongs to a chain; chains are removed before setup repair
# runs again. remove_buffers with an empty list would strip every buffer, so it is never called
# with one.
proc remove_buffer_chains {} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {($driver ne "" && [string match rebuffer* [$driver getName]])
                || ([llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]])} {
            lappend members [$inst getName]
        }
    }
    if {[llength $members]} { remove_buffers {*}$members }
    puts "rebuffer cells in chains removed: [llength $members]"
    return [llength $members]
}
