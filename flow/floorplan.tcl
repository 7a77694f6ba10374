# Floorplan stage

source [file join [file dirname [info script]] setup.tcl]
flow::begin floorplan

# Read the netlist
set netlist [file join $flow::build synth $flow::top.v]
if {![file exists $netlist]} { flow::fail "no synthesized netlist ($netlist); run make synth" }
flow::load_netlist $netlist

# Size the core
# Every flop counts at the size of its scan twin, which the scan stage swaps
# in, so the outline is that of the scan netlist.
lassign [flow::cell_areas] std_area macro_area
set per [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $cfg::scan_swap [$master getName]]} continue
    set twin [[ord::get_db] findMaster [dict get $cfg::scan_swap [$master getName]]]
    set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $per / $per}]
}
flow::note [format "synthesized cells %.1f um2, %.1f um2 more with scan flops" $std_area $scan_growth]
set std_area [expr {$std_area + $scan_growth}]
if {abs($macro_area - $cfg::macro_area_expected) > 1.0} {
    flow::fail "macro area [format %.1f $macro_area] um2, the specification has $cfg::macro_area_expected"
}
set core_target [expr {($std_area + $macro_area) / $cfg::utilisation}]
set height [expr {sqrt($core_target / $cfg::aspect)}]
set width  [expr {$height * $cfg::aspect}]

# Keep a frozen outline
# A later netlist of the block keeps the core of its RTL freeze, given as
# width and height in um, so the utilisation moves instead of the outline.
if {[info exists ::env(FLOW_CORE_UM)]} {
    lassign $::env(FLOW_CORE_UM) width height
}
# Snap up to rows and M5-aligned sites
# Whole rows (0.27) and sites that fall on the M5 pitch (0.432) keep the
# utilisation a little under the target, never over it.
set height [flow::snap_up $height $cfg::row_height]
set width  [flow::snap_up $width 0.432]
set m $cfg::core_margin
set core [list $m $m [expr {$m + $width}] [expr {$m + $height}]]
set die  [list 0 0 [expr {$width + 2 * $m}] [expr {$height + 2 * $m}]]
flow::note [format "standard cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), utilisation %.2f%%, aspect %.3f" \
    $std_area $macro_area $width $height [expr {$width * $height}] \
    [expr {100.0 * ($std_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]

# Make the rows
initialize_floorplan -die_area $die -core_area $core -site $cfg::site

# Make the tracks
# Offsets of a quarter pitch keep the tracks between the cells' own pin
# columns. M2 follows the rows, with seven tracks in each 0.27 row between
# the rails.
proc tracks {layer xoff xpitch yoff ypitch} {
    make_tracks $layer -x_offset $xoff -x_pitch $xpitch -y_offset $yoff -y_pitch $ypitch
}
tracks M1 0.009 0.036 0.009 0.036
foreach yoff {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    tracks M2 0.009 0.036 $yoff 0.270
}
tracks M3 0.009 0.036 0.009 0.036
tracks M4 0.009 0.036 0.012 0.048
tracks M5 0.012 0.048 0.012 0.048
tracks M6 0.012 0.048 0.016 0.064
tracks M7 0.016 0.064 0.016 0.064
tracks M8 0.116 0.080 0.116 0.080
tracks M9 0.116 0.080 0.116 0.080
flow::routing_layers

# Record the outline
set fh [open [file join [flow::stage_dir floorplan] outline.txt] w]
puts $fh "std_area_um2 [format %.3f $std_area]"
puts $fh "macro_area_um2 [format %.3f $macro_area]"
puts $fh "core_width_um [format %.3f $width]"
puts $fh "core_height_um [format %.3f $height]"
puts $fh "utilisation [format %.4f [expr {($std_area + $macro_area) / ($width * $height)}]]"
puts $fh "aspect [format %.4f [expr {$width / $height}]]"
close $fh

flow::save floorplan
