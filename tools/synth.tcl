# Synthesis of fsync

# Take the settings from the environment
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef
set threads    [env_or THREADS 8]
set slvt_max   [env_or SLVT_MAX_PCT 32]
set effort     [env_or SYNTH_EFFORT medium]
set slvt_price [env_or SLVT_PRICE 0.25]
set macros     {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
file mkdir $out_dir

set_thread_count $threads

# Read the SS libraries
# The LVT sequential library comes first because the first file sets the time
# unit (ps) and it holds the flops. The macros' Liberty, in ns, comes last.
# Logic is RVT, with SLVT where timing needs it.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }

# Read the LEFs and wire RC
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R SL L} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $lef_dir/$macro.lef }
source $platform/setRC.tcl

# Bar cells
# Besides the platform's list, this bars DFFHQx4, which has no scan twin for
# the flop swap after the floorplan, and flops or latches of any Vt but LVT.
set_dont_use [list {*x1p*_ASAP7*} {*xp*_ASAP7*} {SDF*} {ICG*} {DFFHQx4*} {DFFLQx4*} \
    {DFF*_ASAP7_75t_R} {DFF*_ASAP7_75t_SL} {DHL*_ASAP7_75t_R} {DHL*_ASAP7_75t_SL} \
    {DLL*_ASAP7_75t_R} {DLL*_ASAP7_75t_SL}]

# Keep every register
# Sign-off's register check pairs each flop with the RTL, so registers are
# neither merged nor inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Price SLVT above RVT
# The price keeps SLVT off paths that do not need its speed.
set_layout_estimate -figures [list leak_price $slvt_price]

# Read the design
set rtl_args [list -top $top]
foreach dir [env_or RTL_INC {}] { lappend rtl_args -include $dir }
read_rtl {*}$rtl_args {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Synthesize
# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $effort -stages $out_dir/stages

# Write the reports and the netlist
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v

# Count the cells by flavour
# The written netlist is counted from the file, for the run record and the
# SLVT ceiling.
set counts [dict create L 0 R 0 SL 0 macro 0 flops 0 other 0]
set area 0.0
set fh [open $out_dir/$top.v]
set text [read $fh]
close $fh
foreach {whole cell} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $text] {
    if {$cell eq "module"} continue
    if {$cell in $macros} { dict incr counts macro; continue }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        dict incr counts $vt
        if {[string match DFF* $cell]} { dict incr counts flops }
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_pct [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set fh [open $out_dir/census.txt w]
puts $fh "cells $cells"
puts $fh "flops [dict get $counts flops]"
puts $fh "lvt [dict get $counts L]"
puts $fh "rvt [dict get $counts R]"
puts $fh "slvt [dict get $counts SL]"
puts $fh "slvt_pct [format %.1f $slvt_pct]"
puts $fh "macros [dict get $counts macro]"
close $fh
puts "census: $cells standard cells, [dict get $counts flops] flops, SLVT [format %.1f $slvt_pct]%, [dict get $counts macro] macros"
if {$slvt_pct > $slvt_max} {
    puts stderr "ERROR: SLVT is [format %.1f $slvt_pct]% of the cells, over the ceiling of $slvt_max%"
    exit 1
}
