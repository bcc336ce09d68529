# Synthesis of drfm: hierarchical mapping for the per-module count, then one flat netlist
yosys -import

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
    $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_ref/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

# Cells and macros as black boxes
foreach lib [concat [list $cell_lib] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Design sources, as design.json lists them
set slang_args [list -D SYNTHESIS --top drfm --keep-hierarchy --ignore-assertions]
foreach dir $::env(DESIGN_INC) { lappend slang_args -I $dir }
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top drfm

# The chirp-start tree must stay balanced and every synchronizer stage must stay a flop of its own,
# so these registers are kept out of register merging.
select -set tree drfm_chirp_tree*/t:*dff*
select -set named w:*chirp_tree* {%ci1:+[Q]} t:*dff* %i
select -set stages drfm_sync_bit*/t:*dff* drfm_reset_sync*/t:*dff*
select -set kept @tree @named @stages
setattr -set keep 1 @kept
set kept_count [scan [tee -q -s result.string select -count @kept] %d]
puts "kept registers: $kept_count"

# Generic synthesis, module by module
synth -top drfm -run :fine
synth -top drfm -run fine:check
opt -purge

# Flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# Flops: one cell for all, so that scan replacement is a one-to-one swap
set flop_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
set dfflibmap_args [list -liberty $cell_lib]
foreach cell $flop_dont_use { lappend dfflibmap_args -dont_use $cell }
dfflibmap {*}$dfflibmap_args
opt
setundef -zero

# Logic: the area script maps for delay at the core period and came out faster than the speed script
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set abc_args [list -script [file dirname [info script]]/abc.script -liberty $cell_lib -constr $constraints -D 8333]
foreach cell $dont_use { lappend abc_args -dont_use $cell }
abc {*}$abc_args
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
tee -q -o $reports/synth_check.txt check -mapped

# Cells per module, buffers and ties left out
tee -q -o $reports/synth_stat.txt stat -top drfm -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
proc count_cells {selection} {
    scan [tee -q -s result.string select -count {*}$selection] %d count
    return $count
}
set modules [lsort [tee -q -s result.string select -list-mod *]]
set copies [dict create drfm 1]
set pending {drfm}
while {[llength $pending]} {
    set parent [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach module $modules {
        set inside [count_cells [list =$parent/t:$module]]
        if {!$inside} continue
        dict incr copies $module [expr {$inside * [dict get $copies $parent]}]
        lappend pending $module
    }
}
# Uniquified copies (name\$path) are summed under their module
set totals {}
foreach module $modules {
    if {![dict exists $copies $module]} continue
    set all [count_cells [list =$module/t:sg13g2_*]]
    set buffers [count_cells [list =$module/t:sg13g2_buf_*]]
    set ties [count_cells [list =$module/t:sg13g2_tie*]]
    set flops [count_cells [list =$module/t:sg13g2_dfrbpq_1]]
    set times [dict get $copies $module]
    set name [lindex [split $module \$] 0]
    foreach {key value} [list copies $times cells [expr {($all - $buffers - $ties) * $times}] \
            buffers [expr {$buffers * $times}] ties [expr {$ties * $times}] flops [expr {$flops * $times}]] {
        dict set totals $name $key [expr {[dict exists $totals $name $key] ? [dict get $totals $name $key] + $value : $value}]
    }
}
set table [open $reports/synth_cells.txt w]
puts $table "Cells per module after mapping, own cells only (submodules counted under their own name)."
puts $table "Cells exclude buffers and ties.\n"
puts $table [format "%-24s %6s %10s %10s %8s %8s %8s" module copies cells "per copy" flops buffers ties]
set sum 0
dict for {name entry} $totals {
    dict with entry {
        puts $table [format "%-24s %6d %10d %10d %8d %8d %8d" $name $copies $cells [expr {$cells / $copies}] $flops $buffers $ties]
        incr sum $cells
    }
}
puts $table [format "%-24s %6s %10d" total "" $sum]
close $table

# One flat netlist for the back end
flatten
opt_clean -purge
# Ports stay buses: sign-off's gate simulation and power run bind the netlist to the RTL's ports
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
set total [count_cells {=drfm/t:sg13g2_*}]
set buffers [count_cells {=drfm/t:sg13g2_buf_*}]
set ties [count_cells {=drfm/t:sg13g2_tie*}]
set flops [count_cells {=drfm/t:sg13g2_dfrbpq_1}]
set table [open $reports/synth_cells.txt a]
puts $table "flat netlist: [expr {$total - $buffers - $ties}] cells without buffers and ties, $buffers buffers, $ties ties, $flops flops"
close $table
tee -q -o $reports/synth_stat_flat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/01_synth.v
