# Macro placement stage

source [file join [file dirname [info script]] setup.tcl]
flow::begin macros
flow::load_stage floorplan

# Set the placement grid
# x snaps to the site grid and y to the M4 pitch, so the macros' M4 pins sit
# on tracks.
lassign [flow::core_box] cx0 cy0 cx1 cy1
set cw [expr {$cx1 - $cx0}]
set ch [expr {$cy1 - $cy0}]
set ygrid 0.048
set xgrid $cfg::site_width

# Measure a master in um
proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [flow::um [$master getWidth]] [flow::um [$master getHeight]]
}

set placed {}
# Place a macro by its lower-left corner
proc put {inst x y orient} {
    global placed
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    lappend placed $inst
    set box [$inst getBBox]
    flow::note [format "%-40s %-18s %-3s at %8.3f %8.3f" $name [[$inst getMaster] getName] $orient \
        [flow::um [$box xMin]] [flow::um [$box yMin]]]
}

# Place the history tiles
# The eight banks form four tiles of two in the western share of the core,
# channels 0 and 1 along the north edge and 2 and 3 along the south edge. The
# west bank of a tile is mirrored (MY), so both pin edges face one channel.
lassign [size_of [dict get $cfg::masters history]] hw hh
set region_w  [expr {$cfg::history_frac * $cw}]
set tile_w    [expr {($region_w - $cfg::tile_gap) / 2.0}]
set channel   [flow::snap_down [expr {$tile_w - 2 * $hw}] $xgrid]
if {$channel < $cfg::tile_channel_min} {
    flow::fail [format "history tile channel %.2f um, under the least %.2f um: the core is too narrow" $channel $cfg::tile_channel_min]
}
set y_north [flow::snap_down [expr {$cy1 - $hh}] $ygrid]
set y_south [flow::snap_up $cy0 $ygrid]
set history [flow::macros_of history]
set tiles {}
# Walk the tiles by channel, column and edge
foreach {c column y} [list 0 0 $y_north 1 1 $y_north 2 0 $y_south 3 1 $y_south] {
    set tx [flow::snap_up [expr {$cx0 + $column * ($tile_w + $cfg::tile_gap)}] $xgrid]
    set west [lindex $history [expr {2 * $c}]]
    set east [lindex $history [expr {2 * $c + 1}]]
    put $west $tx $y MY
    set ex [flow::snap_up [expr {$tx + $hw + $channel}] $xgrid]
    put $east $ex $y R0
    dict set tiles $c [list [expr {$tx + $hw}] $ex $y [expr {$y + $hh}]]
}
set tiles_east [expr {$cx0 + 2 * $tile_w + $cfg::tile_gap}]
set band_lo [expr {$y_south + $hh}]
set band_hi $y_north
flow::note [format "history: tile %.2f um wide, pin channel %.2f um, middle band %.2f um high" \
    $tile_w $channel [expr {$band_hi - $band_lo}]]

# Place the template bank
lassign [size_of [dict get $cfg::masters template]] tw th
set template [flow::macros_of template]
set tx [flow::snap_up [expr {$tiles_east + $cfg::template_gap}] $xgrid]
set ty [flow::snap_down [expr {($cy0 + $cy1 - $th) / 2.0}] $ygrid]
put [lindex $template 0] $tx $ty R0

# Place the accumulator banks
# A row of four in the middle band ends short of the template's pin edge,
# their pins facing west toward the correlator rows.
lassign [size_of [dict get $cfg::masters accum]] aw ah
set accum [flow::macros_of accum]
if {$ah + 2 * $cfg::halo_y > $band_hi - $band_lo} {
    flow::fail "the middle band ([expr {$band_hi - $band_lo}] um) is lower than an accumulator bank"
}
set ay [flow::snap_down [expr {($band_lo + $band_hi - $ah) / 2.0}] $ygrid]
set pitch [expr {$aw + $cfg::accum_gap}]
set ax_last [expr {$tx - $cfg::accum_template_gap - $aw}]
set accum_x {}
foreach k {0 1 2 3} inst $accum {
    set x [flow::snap_down [expr {$ax_last - (3 - $k) * $pitch}] $xgrid]
    put $inst $x $ay R0
    lappend accum_x $x
}

# Place the delay banks
# Two columns of two stand at the east edge. The west column is mirrored, so
# both pin edges face one channel.
lassign [size_of [dict get $cfg::masters delay]] dw dh
set delay [flow::macros_of delay]
set xb [flow::snap_down [expr {$cx1 - $cfg::delay_east - $dw}] $xgrid]
set xa [flow::snap_down [expr {$xb - $cfg::delay_channel - $dw}] $xgrid]
set ylo [flow::snap_down [expr {($cy0 + $cy1) / 2.0 - $dh - $cfg::delay_gap / 2.0}] $ygrid]
set yhi [flow::snap_up [expr {$ylo + $dh + $cfg::delay_gap}] $ygrid]
put [lindex $delay 0] $xa $ylo MY
put [lindex $delay 1] $xa $yhi MY
put [lindex $delay 2] $xb $ylo R0
put [lindex $delay 3] $xb $yhi R0

# Add halos and taps
set hx [flow::dbu $cfg::halo_x]
set hy [flow::dbu $cfg::halo_y]
foreach inst [flow::all_macros] {
    odb::dbBox_create $inst $hx $hy $hx $hy
}
tapcell -distance $cfg::tap_distance -tapcell_master $cfg::tap_master -endcap_master $cfg::tap_master \
    -halo_width_x $cfg::halo_x -halo_width_y $cfg::halo_y

# Block the channel mouths
# Soft blockages keep the global placer out, leaving room for the wires
# that leave each channel, while the legaliser and later repair may still
# use the rows. A blockage with a density limit would count as hard for the
# legaliser and its check, which then reject the end caps in those rows.
set d $cfg::mouth_depth
dict for {c box} $tiles {
    lassign $box x0 x1 y0 y1
    if {$c < 2} {
        set region [list $x0 [expr {$y0 - $d}] $x1 $y0]
    } else {
        set region [list $x0 $y1 $x1 [expr {$y1 + $d}]]
    }
    create_blockage -region $region -soft
}
set dx0 [expr {$xa + $dw}]
set dx1 $xb
create_blockage -region [list $dx0 [expr {$ylo - $d}] $dx1 $ylo] -soft
create_blockage -region [list $dx0 [expr {$yhi + $dh}] $dx1 [expr {$yhi + $dh + $d}]] -soft

# Clear the accumulator pin edges
# The banks' M4 supply straps start 0.024 um east of their M4 pins, so a
# via dropped onto a pin shorts or crowds them. An M5 obstruction over the
# pin column leaves only the clean way in, on M4 from the west, and a soft
# blockage beyond the halo keeps the placer's cells off those M4 tracks.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set ay1 [expr {$ay + $ah}]
foreach x $accum_x {
    set x0 [expr {$x - $cfg::halo_x - $cfg::accum_keepout}]
    create_blockage -region [list $x0 [expr {$ay - $cfg::halo_y}] [expr {$x - $cfg::halo_x}] [expr {$ay1 + $cfg::halo_y}]] -soft
    odb::dbObstruction_create $block $m5 [flow::dbu [expr {$x - 0.072}]] [flow::dbu $ay] \
        [flow::dbu [expr {$x + 0.1}]] [flow::dbu $ay1]
}

# Check the macros
set boxes {}
foreach inst [flow::all_macros] {
    if {$inst ni $placed} { flow::fail "macro [$inst getName] was not placed" }
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { flow::fail "macro [$inst getName] is turned ($orient)" }
    set b [$inst getBBox]
    set box [list [flow::um [$b xMin]] [flow::um [$b yMin]] [flow::um [$b xMax]] [flow::um [$b yMax]]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
        flow::fail "macro [$inst getName] lies outside the core: $box"
    }
    foreach {other obox} $boxes {
        lassign $obox ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + $cfg::halo_x && $ox0 < $x1 + $cfg::halo_x && $y0 < $oy1 + $cfg::halo_y && $oy0 < $y1 + $cfg::halo_y} {
            flow::fail "macros [$inst getName] and $other overlap or touch halos"
        }
    }
    lappend boxes [$inst getName] $box
}
flow::note "[llength $placed] macros placed, legal"

flow::save macros
