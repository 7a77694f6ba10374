# Stage cts: clock trees, skew schedule, timing repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] stitch.tcl]
flow::begin cts
flow::load_stage place
set dir [flow::stage_dir cts]
set block [ord::get_db_block]
set db [ord::get_db]

# legalise the global placement
detailed_placement

# ---- schedule ----
set schedule [flow::read_schedule [file join $flow::root flow skew_schedule.csv]]
foreach group $schedule {
    if {![llength [flow::group_pins $group]]} { flow::fail "schedule group [dict get $group group] matches no pin" }
}

# Take the SRAM clock pins off their nets, so that the tree builder does not
# balance them on a macro tree of their own. They hang back on below.
set freed {}
foreach group $schedule {
    foreach pin [flow::group_pins $group] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend freed [list $group $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
flow::note "[llength $freed] SRAM clock pins taken off the tree"

# ---- trees ----
# The tree builder's own options (a bound on skew) come from the tool layer
# in CTS_ARGS. Without a bound it spends skew on the data paths.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
# The tree is built of SLVT buffers, which keep the insertion of the far
# corner under 350 ps on the 1.6:1 outline. They are about 1,300 cells,
# well inside the SLVT share.
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_size 32 -apply_ndr none {*}$tree_options

# Swap the clock gates for their SLVT twins
# Every gated register has one on its clock path.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICGx\d+)_ASAP7_75t_L$} $name -> size]} continue
    $inst swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
    incr swapped
}
flow::note "$swapped clock gates swapped for SLVT"

# The tree builder buffers the short net from core_clk to the two inputs of
# its clock mux, which costs about 40 ps of insertion for nothing. Remove
# those buffers so that the port drives the mux directly.
proc unbuffer {net port_net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        unbuffer $out $port_net
        foreach load [$out getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $port_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
}

# Step past a port buffer
proc past_port_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match port_buffer* [$inst getName]]} { return $net }
    return [[$inst findITerm Y] getNet]
}

set core_port_net [[$block findBTerm core_clk] getNet]
unbuffer $core_port_net $core_port_net

# Buffer the core_clk port
# The port buffer stands beside the pin and drives the clock mux alone.
# An SLVT cell keeps its delay out of the 350 ps insertion budget.
set core_term [$block findBTerm core_clk]
set core_box [$core_term getBBox]
set port_buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$core_port_net getName] \
    -location [list [flow::um [expr {([$core_box xMin] + [$core_box xMax]) / 2}]] \
                    [flow::um [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]] \
    -buffer_name port_buffer_core_clk -net_name core_clk_buffered]
set core_port_net [[[$block findInst [get_full_name $port_buffer]] findITerm Y] getNet]

# The scan clock runs from the south edge to the three clock muxes under
# the north pins. Buffer that trunk with the tree's cells.
set scan_term [$block findBTerm scan_clk]
set scan_net [past_port_buffer [$scan_term getNet]]
set scan_box [$scan_term getBBox]
set scan_x [flow::um [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]]
set scan_y [flow::um [expr {([$scan_box yMin] + [$scan_box yMax]) / 2}]]
set mux_y 0.0
foreach iterm [$scan_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set mux_y [expr {max($mux_y, [flow::um $y])}]
}
set step [expr {($mux_y - $scan_y) / 3.0}]
for {set k 1} {$k <= 2} {incr k} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$scan_net getName] \
        -location [list $scan_x [expr {$mux_y - $k * $step}]] \
        -buffer_name scan_clk_trunk -net_name scan_clk_trunk
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_name {iterm} { get_full_name [sta::db_to_sta_pin $iterm] }

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list [flow::um $x] [flow::um $y]
}

# ---- late leaves ----
# Upsize the drivers of the registers that the tree left latest, to keep
# insertion under 350 ps with a margin for the routes.
set sinks [flow::unscheduled_sinks $schedule]
set tail_limit 338.0
set late_drivers {}
dict for {name time} [flow::arrivals $sinks ss] {
    if {$time <= $tail_limit} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver [[driver_of $net] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} { dict set late_drivers [$driver getName] $net }
}
set upsized 0
dict for {name net} $late_drivers {
    set driver [$block findInst $name]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { sta::db_to_sta_pin $iterm } else continue }]
    set before [[$driver getMaster] getName]
    set best [list [lindex [flow::spread [flow::arrivals $loads ss]] 3] $before]
    foreach master {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
        $driver swapMaster [$db findMaster $master]
        set latest [lindex [flow::spread [flow::arrivals $loads ss]] 3]
        if {$latest < [lindex $best 0] - 1.0} { set best [list $latest $master] }
    }
    $driver swapMaster [$db findMaster [lindex $best 1]]
    if {[lindex $best 1] ne $before} { incr upsized }
}
flow::note "$upsized leaf drivers of registers later than $tail_limit ps at ss resized"

# ---- mean arrival of the unscheduled registers ----
foreach corner {ss ff} {
    lassign [flow::spread [flow::arrivals $sinks $corner]] count mean low high
    set tree_mean($corner) $mean
    flow::note [format "tree at %s: %d registers, arrival mean %.1f, %.1f to %.1f ps" $corner $count $mean $low $high]
}

# ---- shift mode: ring and time trees ----
# In shift mode the three trees hang from scan_clk, and the functional
# crossings between them are timed for hold. Pad the roots of the ring and
# time trees with buffers until their registers are clocked with the core's.
proc mux_of {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set hops 0} {$hops < 8} {incr hops} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} { return $inst }
            set next [[$inst findITerm Y] getNet]
        }
        if {$next eq ""} break
        set net $next
    }
    flow::fail "no clock mux behind $port"
}

proc behind_mux {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![string match ICG* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} { lappend pins $pin }
    }
    set mux_pin [sta::db_to_sta_pin [[mux_of $clock] findITerm Y]]
    set mean [lindex [flow::spread [flow::arrivals $pins ss $clock]] 1]
    expr {$mean - [flow::arrival $mux_pin ss $clock]}
}

set core_behind [behind_mux core_clk]
foreach clock {ring_clk time_clk} {
    set mux_net [[[mux_of $clock] findITerm Y] getNet]
    set padding 0
    while {[set short [expr {$core_behind - [behind_mux $clock]}]] > 6.0 && $padding < 24} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$mux_net getName] \
            -buffer_name shift_balance -net_name shift_balance
        estimate_parasitics -placement
        incr padding
    }
    flow::note [format "%s: %d buffers behind its mux, %.1f ps short of core_clk at ss" $clock $padding $short]
}

# ---- hang the SRAM clock pins back with their offsets ----
# Nets of the core_clk tree that no clock gate feeds: the mux output and
# every net behind the tree's buffers.
proc tree_nets {root} {
    set found [list $root]
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend found $out
            lappend todo $out
        }
    }
    return $found
}

set offset_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Give a buffer the master that brings the pins' mean arrival nearest to
# the targets at both corners; returns {error ss ff}. A new master keeps
# the wires, so the parasitics stand.
proc tune {inst pins target_ss target_ff {masters ""}} {
    global db offset_masters
    if {$masters eq ""} { set masters $offset_masters }
    set best {}
    foreach name $masters {
        $inst swapMaster [$db findMaster $name]
        lassign [flow::spread [flow::arrivals $pins ss]] count ss
        lassign [flow::spread [flow::arrivals $pins ff]] count ff
        set error [expr {max(abs($ss - $target_ss), abs($ff - $target_ff))}]
        if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $ss $ff $name] }
    }
    $inst swapMaster [$db findMaster [lindex $best 3]]
    lrange $best 0 2
}

proc add_buffer {pins name location} {
    global block
    set new [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name $name -net_name $name]
    $block findInst [get_full_name $new]
}

# Hang a pin from one tap through two buffers, one beside the tap driver
# (so that the tree net takes only a short wire and one small input) and one
# beside the pin (which drives the SRAM's 25 fF clock pin); returns
# {error ss ff buffers}.
proc try_tap {iterm tap name target_ss target_ff} {
    lassign $tap net tap_ss tap_ff x y
    $iterm connect $net
    set pin [sta::db_to_sta_pin $iterm]
    set near [add_buffer $pin $name [list $x $y]]
    set far [add_buffer $pin $name [iterm_xy $iterm]]
    estimate_parasitics -placement
    tune $near [list $pin] $target_ss $target_ff {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    lassign [tune $far [list $pin] $target_ss $target_ff] error ss ff
    list $error $ss $ff [list $near $far]
}

# Take a tried hang off again and leave the pin free.
proc untry {iterm buffers} {
    global block
    if {![llength $buffers]} return
    remove_buffers [lmap inst $buffers { get_cells [$inst getName] }]
    $iterm disconnect
    estimate_parasitics -placement
}

# Hang one SRAM clock pin back. The first tap is the one whose arrival,
# with a guess for the two buffers and the wire, comes nearest the target;
# each try corrects the guess, and the best of five stays.
proc hang {group iterm} {
    global taps tree_mean
    set target_ss [expr {$tree_mean(ss) + [dict get $group ss]}]
    set target_ff [expr {$tree_mean(ff) + [dict get $group ff]}]
    lassign [iterm_xy $iterm] px py
    set name skew_[dict get $group group]
    set hang_delay 45.0
    set tried {}
    set results {}
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        set best_cost ""
        foreach tap $taps {
            lassign $tap net ss ff x y
            if {$net in $tried} continue
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance > 160.0} continue
            set cost [expr {abs($ss + $hang_delay + 0.2 * $distance - $target_ss) + 0.05 * $distance}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set pick $tap
                set pick_distance $distance
            }
        }
        if {$best_cost eq ""} break
        lassign $pick net tap_ss
        lappend tried $net
        set result [try_tap $iterm $pick $name $target_ss $target_ff]
        if {[lindex $result 0] < 4.0} { return $result }
        lappend results [list [lindex $result 0] $pick]
        set hang_delay [expr {[lindex $result 1] - $tap_ss - 0.2 * $pick_distance}]
        untry $iterm [lindex $result 3]
    }
    if {![llength $results]} { flow::fail "no tree net within 160 um of [pin_name $iterm]" }
    try_tap $iterm [lindex [lsort -real -index 0 $results] 0 1] $name $target_ss $target_ff
}

# taps: {net arrival_ss arrival_ff x y}, leaving out the mux output and the
# root's own nets, which a tap would slow for the whole tree
set mux_out ""
foreach iterm [$core_port_net getITerms] {
    if {[$iterm isInputSignal]} { set mux_out [[[$iterm getInst] findITerm Y] getNet] }
}
set trunk [list $mux_out]
foreach iterm [$mux_out getITerms] {
    if {[$iterm isInputSignal]} { lappend trunk [[[$iterm getInst] findITerm Y] getNet] }
}
set taps {}
foreach net [tree_nets $mux_out] {
    if {$net in $trunk} continue
    set driver [driver_of $net]
    set pin [sta::db_to_sta_pin $driver]
    lassign [iterm_xy $driver] x y
    lappend taps [list $net [flow::arrival $pin ss] [flow::arrival $pin ff] $x $y]
}
flow::note "[llength $taps] ungated nets of the core_clk tree to hang from"

set offset_buffers {}
foreach item $freed {
    lassign $item group iterm
    lassign [hang $group $iterm] error ss ff buffers
    lappend offset_buffers {*}$buffers
    flow::note [format "%-12s %-50s %+6.1f ss %+6.1f ff (plan %s, %s)" [dict get $group group] [pin_name $iterm] \
        [expr {$ss - $tree_mean(ss)}] [expr {$ff - $tree_mean(ff)}] [dict get $group ss] [dict get $group ff]]
}

# Worst distance of any pin from its targets at both corners
proc pin_error {pins target_ss target_ff} {
    set worst 0.0
    foreach corner {ss ff} target [list $target_ss $target_ff] {
        foreach time [dict values [flow::arrivals $pins $corner]] {
            set worst [expr {max($worst, abs($time - $target))}]
        }
    }
    return $worst
}

# ---- late registers ----
# One buffer a leaf net in front of the group's clock pins on that net.
foreach group $schedule {
    if {[dict get $group role] ne "late"} continue
    set target_ss [expr {$tree_mean(ss) + [dict get $group ss]}]
    set target_ff [expr {$tree_mean(ff) + [dict get $group ff]}]
    set by_net {}
    foreach pin [flow::group_pins $group] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend by_net [[$iterm getNet] getName] $pin
    }
    set worst_error 0.0
    set bare_leaves 0
    dict for {net pins} $by_net {
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set centre [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
        set name skew_[dict get $group group]

        # Measure the leaf as the tree left it
        set bare [pin_error $pins $target_ss $target_ff]

        set added {}
        set inst [add_buffer $pins $name $centre]
        lappend added $inst
        estimate_parasitics -placement
        lassign [tune $inst $pins $target_ss $target_ff] error ss ff
        set chain 1
        while {$error > 8.0 && $ss < $target_ss && $chain < 3} {
            set inst [add_buffer $pins $name $centre]
            lappend added $inst
            estimate_parasitics -placement
            lassign [tune $inst $pins $target_ss $target_ff] error ss ff
            incr chain
        }

        # Take the buffers out where each pin of the leaf came nearer the
        # plan without them, as on a late leaf whose smallest delay
        # overshoots.
        set buffered [pin_error $pins $target_ss $target_ff]
        if {$bare <= $buffered} {
            remove_buffers [lmap item $added { get_cells [$item getName] }]
            estimate_parasitics -placement
            set buffered $bare
            incr bare_leaves
        } else {
            lappend offset_buffers {*}$added
        }
        set worst_error [expr {max($worst_error, $buffered)}]
    }
    flow::note [format "%s: %d leaf nets, %d delayed, worst pin %.1f ps from plan" [dict get $group group] [dict size $by_net] \
        [expr {[dict size $by_net] - $bare_leaves}] $worst_error]
}

# The timing repair must leave the trees and the offsets as they are.
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|skew_|scan_clk_trunk|shift_balance|port_buffer_core_clk)} [$inst getName]]} continue
    set_dont_touch [sta::db_to_sta_inst $inst]
    set_dont_touch [sta::db_to_sta_net [[$inst findITerm Y] getNet]]
    incr kept
}
flow::note "[llength $offset_buffers] offset buffers; $kept clock buffers kept from repair"

# ---- scan chains by clock arrival ----
# The chains were stitched by location before the tree. Each is ordered
# anew from its latest leaf group to its earliest, with 3 ps of tolerance
# at FF, so that shift needs hold buffers only where the tree gives no
# other way.
estimate_parasitics -placement
flow::restitch_by_arrival [file join [flow::stage_dir place] scan_chains.txt] $dir/scan_chains.txt ff 3.0

# ---- port budgets follow the tree ----
set ::clock_tree_built 1
flow::read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -corner ss -path_delay max -format end -group_path_count 20 > $dir/setup_before_repair.rpt
report_checks -corner ff -path_delay min -format end -group_path_count 20 > $dir/hold_before_repair.rpt

# ---- repair ----
# The estimates foretell the routed wires, so hold is repaired only where it
# misses, with 2 ps in hand. The route stage pads what the global routes
# still miss.
set hold_margin 2.0
repair_timing -setup -setup_margin 0.0
flow::repair_hold_misses $hold_margin
detailed_placement
estimate_parasitics -placement

# ---- reports ----
proc worst {corner side} {
    with_output_to_variable text [list report_checks -corner $corner -path_delay $side -format end -group_path_count 1]
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> value]} {
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
    }
    return $slack
}
report_checks -corner ss -path_delay max -group_path_count 5 > $dir/setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_ff.rpt
report_checks -corner ss -path_delay min -format end -group_path_count 5 > $dir/hold_ss.rpt
report_clock_latency -corner ss > $dir/latency_ss.rpt
report_clock_latency -corner ff > $dir/latency_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $dir/electrical.rpt

set fh [open $dir/clock.txt w]
foreach corner {ss ff} {
    lassign [flow::spread [flow::arrivals $sinks $corner]] count mean low high
    set tree_mean($corner) $mean
    set line [format "unscheduled %s: %d registers, mean %.1f, insertion %.1f to %.1f, skew %.1f ps" \
        $corner $count $mean $low $high [expr {$high - $low}]]
    flow::note $line
    puts $fh $line
}
foreach group $schedule {
    set pins [flow::group_pins $group]
    foreach corner {ss ff} {
        lassign [flow::spread [flow::arrivals $pins $corner]] count mean low high
        set line [format "%-12s %s: %4d pins, plan %+6.1f, achieved %+6.1f (%+6.1f to %+6.1f) ps" [dict get $group group] $corner \
            $count [dict get $group $corner] [expr {$mean - $tree_mean($corner)}] \
            [expr {$low - $tree_mean($corner)}] [expr {$high - $tree_mean($corner)}]]
        flow::note $line
        puts $fh $line
    }
}
close $fh

set fh [open $dir/timing.txt w]
foreach {corner side} {ss max ss min ff max ff min} {
    set slack [worst $corner $side]
    puts $fh "worst_${side}_$corner $slack"
    flow::note "worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner: $slack ps"
}
close $fh

# ---- shift mode hold ----
# In shift mode every clock gate is held open and all three trees hang from
# scan_clk, so the chains and the crossings see other arrivals than in the
# functional mode. Repair hold in shift too; the functional constraints are
# dropped from the session here, so their reports above come first.
set_mode shift
flow::read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -corner ff -path_delay min -format end -group_path_count 20 > $dir/hold_shift_before_repair.rpt
flow::repair_hold_misses $hold_margin
detailed_placement
estimate_parasitics -placement
report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_shift_ff.rpt
set fh [open $dir/timing.txt a]
foreach {corner side} {ss max ff min} {
    set slack [worst $corner $side]
    puts $fh "shift_worst_${side}_$corner $slack"
    flow::note "shift mode: worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner: $slack ps"
}
close $fh

flow::save cts
