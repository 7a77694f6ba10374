# ECO 1: patch release 1.1's routed database

source [file join $::env(FLOW_ROOT) flow setup.tcl]
source [file join $::env(FLOW_ROOT) flow stitch.tcl]
source [file join $::env(FLOW_ROOT) flow schedule.tcl]
source [file join [file dirname [info script]] legalize.tcl]
flow::begin patch
set ::clock_tree_built 1
set dir [flow::stage_dir patch]
set start $::env(ECO_START)

# Open release 1.1's final database
flow::read_libs
read_db $start/$flow::top.odb
flow::after_load
flow::routing_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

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

# Report the start on its extracted wires
foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $start/$flow::top.spef }
set start_setup [worst ss max]
set start_hold [worst ff min]
flow::note "release 1.1: worst setup $start_setup ps at ss, worst hold $start_hold ps at ff"
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]

# Note the setup slack at each register output
# The cones read released registers; an output with little slack gets its
# new loads behind a buffer of their own, so its released paths keep their
# load.
set output_slack {}
proc pin_setup_slack {iterm} {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    expr {$slack eq "INF" ? 1e9 : $slack}
}

# Read the cones of the resynthesised netlist
source $::env(ECO_CONES)
flow::note "[llength $eco_registers] registers to patch, [llength $eco_cells] gates in their cones, [llength $eco_boundary] nets at the boundary"

# Connect a pin to a net that the clock stage kept from repair
proc join_net {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}
proc leave_net {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

proc db_name {name} { string map {[ \\[ ] \\]} $name }
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# Map the boundary nets onto the released ones
# A cone starts at a register's output or at a port; the registers of the
# patch itself are mapped when they are made.
set net_of {}
set new_names {}
foreach item $eco_registers {
    lassign $item name cell kind
    if {$kind eq "new"} { dict set new_names $name 1 }
}
foreach item $eco_boundary {
    lassign $item net kind source
    if {$kind eq "port"} {
        set bterm [$block findBTerm $source]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow::fail "no port $source for net $net" }
        dict set net_of $net [$bterm getNet]
        continue
    }
    lassign [split $source /] inst_name pin
    if {[dict exists $new_names $inst_name]} continue
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} { flow::fail "register $inst_name of the cones is not in the database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { flow::fail "$inst_name has no net on $pin" }
    dict set net_of $net [$iterm getNet]
    dict set output_slack [[$iterm getNet] getName] [pin_setup_slack $iterm]
}

proc net_for {net} {
    global net_of block
    if {![dict exists $net_of $net]} {
        set made [odb::dbNet_create $block "eco1_net[string trim $net _]"]
        if {$made eq "NULL"} { flow::fail "could not make net for $net" }
        dict set net_of $net $made
    }
    dict get $net_of $net
}

# Make the new registers
# Each is the scan twin of the flop that synthesis chose.
set twin {}
foreach {plain scan} $cfg::scan_swap { dict set twin $plain $scan }
set added {}
set register_d {}
set register_place {}
set new_registers {}
set changed_registers {}
foreach item $eco_registers {
    lassign $item name cell kind pins
    if {$kind eq "new"} {
        if {![dict exists $twin $cell]} { flow::fail "no scan twin for $cell of $name" }
        set inst [odb::dbInst_create $block [$db findMaster [dict get $twin $cell]] [db_name $name]]
        if {$inst eq "NULL"} { flow::fail "could not make $name" }
        [$inst findITerm QN] connect [net_for [dict get $pins QN]]
        lappend new_registers $inst
        lappend added $inst
    } else {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { flow::fail "register $name is not in the database" }
        lappend changed_registers $inst
    }
    dict set register_d $inst [dict get $pins D]
}

# Make the cone's gates
foreach item $eco_cells {
    lassign $item name cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { flow::fail "no master $cell" }
    set inst [odb::dbInst_create $block $master "eco1_[string trim $name _]"]
    if {$inst eq "NULL"} { flow::fail "could not make gate for $name" }
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { flow::fail "$cell has no pin $pin" }
        $iterm connect [net_for $net]
    }
    lappend added $inst
}

# Reconnect the D inputs of the patched registers
set old_d {}
foreach inst [concat $changed_registers $new_registers] {
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_d $old
    }
    $iterm connect [net_for [dict get $register_d $inst]]
}
dict for {net made} $net_of { touch $made }
flow::note "[llength $added] cells added, [llength $changed_registers] registers take a new D input"

# Sweep the gates that drive nothing now
set swept {}
set queue $old_d
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} { touch $net; continue }
    if {$driver eq ""} { odb::dbNet_destroy $net; continue }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} { touch $net; continue }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend swept "[$driver getName] [$master getName]"
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
flow::note "[llength $swept] gates swept"
set fh [open $dir/swept.txt w]
foreach line $swept { puts $fh $line }
close $fh

# Find the core clock's ungated leaves
# The registers of the patch take the clock that synthesis gives the bin
# and delay registers: the core clock mux, with no clock gate between.
set reference [$block findInst [db_name {u_estimator.last_bin[0][0]$_DFFE_PP_}]]
set core_source [flow::source_of [[$reference findITerm CLK] getNet]]
if {$core_source eq "" || [string match ICG* [[$core_source getMaster] getName]]} {
    flow::fail "the bin registers' clock does not come straight from the core clock mux"
}
proc ungated_leaf {net} {
    global core_source leaf_ok
    set name [$net getName]
    if {[dict exists $leaf_ok $name]} { return [dict get $leaf_ok $name] }
    set ok [expr {[flow::source_of $net] eq $core_source}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {![string match SDF* [[$sink getMaster] getName]] || [string match u_peaks.* [$sink getName]]} { set ok 0 }
    }
    dict set leaf_ok $name $ok
    return $ok
}
set leaf_ok {}

proc same_signal {net} {
    set found [list $net]
    set queue [list [list $net 0]]
    set seen [dict create [$net getName] 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master] || [string match eco1_* [$inst getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [dict exists $seen [$out getName]]} continue
            dict set seen [$out getName] 1
            set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            if {!$next} { lappend found $out }
            lappend queue [list $out $next]
        }
    }
    return $found
}
proc nearest_pin_distance {net x y} {
    set best 1e9
    foreach iterm [$net getITerms] {
        if {[string match eco1_* [[$iterm getInst] getName]]} continue
        lassign [flow::centre [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}
# Feed a scan input from a net
# A long hop from a register's own output would load its functional paths,
# so a buffer beside the driver takes the hop.
proc scan_feed {net x y} {
    global scan_buffers touched register_place
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} { return $net }
    if {[dict exists $register_place $driver]} {
        lassign [dict get $register_place $driver] dx dy
    } else {
        lassign [flow::centre $driver] dx dy
    }
    if {abs($dx - $x) + abs($dy - $y) <= 10.0} { return $net }
    set block [ord::get_db_block]
    set size [expr {abs($dx - $x) + abs($dy - $y) > 50.0 ? 4 : 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L] "eco1_scan[llength $scan_buffers]"]
    set out [odb::dbNet_create $block "eco1_scan_net[llength $scan_buffers]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend scan_buffers [list $buffer $dx $dy]
    dict set touched [$net getName] $net
    dict set touched [$out getName] $out
    return $out
}
set scan_buffers {}

# Find the estimator's region
# It is the box of the magnitude and estimate registers that the new logic
# joins.
set box {1e9 1e9 -1e9 -1e9}
foreach inst [$block getInsts] {
    if {![regexp {^u_estimator\.(track_mag|est_data)\\\[([0-9]+)\\\]} [$inst getName] -> kind bit] || $bit > 17} continue
    lassign [flow::centre $inst] x y
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
flow::note [format "estimator region %.1f %.1f to %.1f %.1f um" {*}$box]
proc region_distance {x y} {
    global box
    lassign $box x0 y0 x1 y1
    expr {max(0.0, max($x0 - $x, $x - $x1)) + max(0.0, max($y0 - $y, $y - $y1))}
}

# Mean arrival at FF of the flops on a leaf
# Three of its released flops stand for the leaf. Every leaf is timed before
# the new flops join, because until they are placed a leaf with a new flop
# reads late on its estimate.
proc leaf_arrival {net} {
    global arrival_of
    set name [$net getName]
    if {[dict exists $arrival_of $name]} { return [dict get $arrival_of $name] }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [llength $pins] < 3} { lappend pins [sta::db_to_sta_pin $iterm] }
    }
    set mean [lindex [flow::spread [flow::arrivals $pins ff]] 1]
    dict set arrival_of $name $mean
    return $mean
}
set arrival_of {}

# Find the ungated leaves near the region
# Each new flop hangs from the nearest of them to its own logic, at most
# four on a leaf, so its clock comes from the core clock mux with no gate
# between, as synthesis gives it, and its functional wires stay short. The
# leaves within 15 um of the region are taken, and the reach grows by 5 um
# until they have room for every new flop.
set candidates {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [flow::centre [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
    }
    if {!$n} continue
    set x [expr {$sx / $n}]
    set y [expr {$sy / $n}]
    set distance [region_distance $x $y]
    if {$distance > 60.0 || ![ungated_leaf $net]} continue
    lappend candidates [list $net $x $y $distance]
}
for {set leaf_reach 15.0} {$leaf_reach <= 60.0} {set leaf_reach [expr {$leaf_reach + 5.0}]} {
    set leaves [lmap leaf $candidates { expr {[lindex $leaf 3] <= $leaf_reach ? $leaf : [continue]} }]
    if {4 * [llength $leaves] >= [llength $new_registers]} break
}
flow::note "[llength $leaves] ungated leaves of the core clock lie within $leaf_reach um of the region"
proc anchor {register} {
    global block
    regexp {\\\[[0-9]+\\\]\\\[([0-9]+)\\\]} [$register getName] -> bit
    set points {}
    foreach kind {track_mag est_data} {
        set inst [$block findInst [db_name "u_estimator.$kind\[$bit\]\$_DFFE_PP_"]]
        if {$inst eq "NULL"} { flow::fail "no u_estimator.$kind\[$bit\] for [$register getName]" }
        lappend points [flow::centre $inst]
    }
    lassign $points p q
    list [expr {([lindex $p 0] + [lindex $q 0]) / 2.0}] [expr {([lindex $p 1] + [lindex $q 1]) / 2.0}]
}
set pairs {}
foreach register $new_registers {
    lassign [anchor $register] xr yr
    foreach leaf $leaves {
        lassign $leaf net x y
        lappend pairs [list [expr {abs($x - $xr) + abs($y - $yr)}] $register $leaf]
    }
}
set leaf_of {}
set leaf_load {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance register leaf
    set name [[lindex $leaf 0] getName]
    if {[dict exists $leaf_of $register]} continue
    if {[dict exists $leaf_load $name] && [dict get $leaf_load $name] >= 4} continue
    dict set leaf_of $register $leaf
    dict incr leaf_load $name
    lassign [anchor $register] xr yr
    dict set register_place $register [list [expr {([lindex $leaf 1] + $xr) / 2.0}] [expr {([lindex $leaf 2] + $yr) / 2.0}]]
}
if {[dict size $leaf_of] < [llength $new_registers]} { flow::fail "too few ungated leaves near the region" }
flow::note "[llength $new_registers] new flops on [dict size $leaf_load] leaves"

# Pick the chains
# The core chains whose hops come within 60 um of the region take the new
# flops, as evenly as the growth limit of 1% of the longest chain allows.
set chains [flow::read_chains $::env(ECO_CHAINS)]
set longest 0
set nearest {}
dict for {k chain} $chains {
    if {[dict get $chain clock] ne "core_clk"} continue
    set flops [dict get $chain flops]
    set longest [expr {max($longest, [llength $flops])}]
    set best 1e9
    foreach inst $flops {
        lassign [flow::centre $inst] x y
        set best [expr {min($best, [region_distance $x $y])}]
    }
    if {$best <= 60.0} { dict set nearest $k $best }
}
set limit [expr {int(floor($longest * 1.01))}]
set near [lsort -integer [dict keys $nearest]]
# Time the leaves before the new flops join them
foreach leaf $candidates { leaf_arrival [lindex $leaf 0] }
dict for {k chain} $chains {
    foreach inst [dict get $chain flops] { leaf_arrival [[$inst findITerm CLK] getNet] }
}

# Hang the new flops from their leaves
dict for {register leaf} $leaf_of {
    join_net [$register findITerm CLK] [lindex $leaf 0]
    touch [lindex $leaf 0]
}

# Find where each run can join each chain
# A run joins between flops A and B where A's leaf group is clocked no more
# than 3 ps before the run's latest flop and B's no more than 3 ps after its
# earliest, the rule by which the chains were stitched, so no hop needs a
# lockup latch. The nearest such hop to the run's flops is taken.
set used_hops {}
proc join_cost {k run} {
    global chains used_hops
    set latest -1e9
    set earliest 1e9
    set sx 0.0
    set sy 0.0
    foreach register $run {
        set t [leaf_arrival [[$register findITerm CLK] getNet]]
        set latest [expr {max($latest, $t)}]
        set earliest [expr {min($earliest, $t)}]
        lassign [dict get $::register_place $register] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $run]}]
    set cy [expr {$sy / [llength $run]}]
    set flops [dict get $chains $k flops]
    set best [list 1e9 -1]
    for {set i 0} {$i < [llength $flops] - 1} {incr i} {
        if {[dict exists $used_hops "$k $i"]} continue
        set a [lindex $flops $i]
        set b [lindex $flops [expr {$i + 1}]]
        if {[leaf_arrival [[$a findITerm CLK] getNet]] < $latest - 3.0} continue
        if {[leaf_arrival [[$b findITerm CLK] getNet]] > $earliest + 3.0} continue
        lassign [flow::centre $a] xa ya
        lassign [flow::centre $b] xb yb
        set cost [expr {abs($xa - $cx) + abs($ya - $cy) + abs($xb - $cx) + abs($yb - $cy)}]
        if {$cost < [lindex $best 0]} { set best [list $cost $i] }
    }
    return $best
}

# Give each leaf group of new flops a hop
# The new flops of one leaf form a group with one clock arrival, and each
# group joins the chain and hop nearest to it where the rule holds. A chain
# takes at most what keeps it under the growth limit, and each flop that
# it has already taken counts 5 um against it, so the groups spread over
# the chains near the region.
set groups {}
foreach register $new_registers {
    dict lappend groups [[lindex [dict get $leaf_of $register] 0] getName] $register
}
set taken {}
foreach k $near { dict set taken $k 0 }
set runs {}
foreach name [lsort -command {apply {{a b} {
    expr {[leaf_arrival [[ord::get_db_block] findNet $b]] > [leaf_arrival [[ord::get_db_block] findNet $a]] ? 1 : -1}
}}} [dict keys $groups]] {
    set run [dict get $groups $name]
    set best ""
    foreach k $near {
        if {[llength [dict get $chains $k flops]] + [dict get $taken $k] + [llength $run] > $limit} continue
        lassign [join_cost $k $run] cost i
        if {$i < 0} continue
        set cost [expr {$cost + 5.0 * [dict get $taken $k]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $k $i] }
    }
    if {$best eq ""} {
        foreach k $near {
            set times [lmap inst [dict get $chains $k flops] { leaf_arrival [[$inst findITerm CLK] getNet] }]
            flow::note [format "chain %d: arrivals %.1f to %.1f ps at ff, %d flops taken" $k \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $taken $k]]
        }
        flow::fail [format "no chain near the region can take the new flops of %s, clocked at %.1f ps at ff" \
            $name [leaf_arrival [$block findNet $name]]]
    }
    lassign $best cost k i
    dict set used_hops "$k $i" 1
    dict incr taken $k [llength $run]
    lappend runs [list $k $i $run]
}
set quota $taken
dict for {k share} $quota { if {!$share} { dict unset quota $k } }
set near [dict keys $quota]
flow::note "[llength $runs] leaf groups join [llength $near] chains: $near; the longest chain has $longest flops, at most $limit after"

# Find the scan enable branches
set scan_en_net [[$block findBTerm $cfg::scan_en_port] getNet]
set se_tree [same_signal $scan_en_net]

set fh [open $dir/stitch.txt w]
set inserted {}
set hop_ends {}
foreach item $runs {
    lassign $item k i run
    set cost [lindex [join_cost $k $run] 0]
    set flops [dict get $chains $k flops]
    set a [lindex $flops $i]
    set b [lindex $flops [expr {$i + 1}]]
    set se [[$b findITerm SE] getNet]
    set si [$b findITerm SI]
    set in_net [$si getNet]
    leave_net $si
    touch $in_net
    set ordered {}
    foreach group [lsort -unique [lmap register $run { [[$register findITerm CLK] getNet] getName }]] {
        set members [lmap register $run { expr {[[[$register findITerm CLK] getNet] getName] eq $group ? $register : [continue]} }]
        lappend ordered [list [leaf_arrival [$block findNet $group]] $members]
    }
    set chain_run {}
    set position [flow::centre $a]
    foreach group [lsort -real -decreasing -index 0 $ordered] {
        set members [flow::nearest_order [lindex $group 1] $position]
        lappend chain_run {*}$members
        set position [dict get $register_place [lindex $members end]]
    }
    foreach inst $chain_run {
        lassign [dict get $register_place $inst] x y
        set branch $se
        set branch_distance 1e9
        foreach net $se_tree {
            set distance [nearest_pin_distance $net $x $y]
            if {$distance < $branch_distance} { set branch $net; set branch_distance $distance }
        }
        join_net [$inst findITerm SE] $branch
        touch $branch
        join_net [$inst findITerm SI] [scan_feed $in_net $x $y]
        set in_net [[$inst findITerm QN] getNet]
    }
    lassign [flow::centre $b] x y
    join_net $si [scan_feed $in_net $x $y]
    lappend hop_ends $si
    if {[dict exists $inserted $k $i]} { flow::fail "chain $k: two groups join after the same flop" }
    dict set inserted $k $i $chain_run
    puts $fh [format "chain %d after %s (%.1f um of hop ends from the run): %s" $k [$a getName] $cost \
        [join [lmap inst $chain_run { format "%s@%s" [$inst getName] [[[$inst findITerm CLK] getNet] getName] }] { }]]
}
close $fh
dict for {k after} $inserted {
    set flops {}
    set i 0
    foreach inst [dict get $chains $k flops] {
        lappend flops $inst
        if {[dict exists $after $i]} { lappend flops {*}[dict get $after $i] }
        incr i
    }
    dict set chains $k flops $flops
}

# Write the new chain list
set fh [open $dir/scan_chains.txt w]
puts $fh "# chain port clock length head tail"
dict for {k chain} $chains {
    set flops [dict get $chain flops]
    puts $fh "chain $k [dict get $chain clock] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    foreach inst $flops { puts $fh "  [$inst getName]" }
}
close $fh
dict for {k share} $quota {
    flow::note "chain $k: $share new flops, [llength [dict get $chains $k flops]] flops"
}

# Add the scan buffers
foreach item $scan_buffers {
    lassign $item buffer x y
    lappend added $buffer
    dict set register_place $buffer [list $x $y]
}

# Place the new cells
# A register goes between its logic and its leaf; a gate goes to the centre of the cells it
# connects, found by a few rounds of averaging over the new cells.
set position {}
foreach inst $added {
    if {[dict exists $register_place $inst]} {
        dict set position $inst [dict get $register_place $inst]
    } else {
        dict set position $inst [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        if {[dict exists $register_place $inst]} continue
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $position $peer]} {
                    lassign [dict get $position $peer] px py
                } else {
                    lassign [flow::centre $peer] px py
                }
                set sx [expr {$sx + $px}]
                set sy [expr {$sy + $py}]
                incr n
            }
        }
        if {$n} { dict set position $inst [list [expr {$sx / $n}] [expr {$sy / $n}]] }
    }
}
set removed_fill [eco::legalize $added $position]
flow::note "[llength $added] cells placed, [llength $removed_fill] fill cells gave way"
set fh [open $dir/fill_removed.txt w]
foreach name $removed_fill { puts $fh $name }
close $fh
if {[catch {check_placement -verbose} message]} { flow::fail "placement is not legal: $message" }

# Tap the released signals near the new cells
# A new input was first joined to the register output itself, which may
# drive a long buffer tree. It moves to the branch of that tree, buffers
# and inverter pairs, that passes nearest its cell, so the root nets keep their loads and
# wires and only short branches near the estimator are routed again.
set boundary_nets {}
foreach item $eco_boundary {
    lassign $item net kind source
    if {$kind ne "register"} continue
    if {[dict exists $new_names [lindex [split $source /] 0]]} continue
    dict set boundary_nets [[dict get $net_of $net] getName] [dict get $net_of $net]
}
set retapped 0
set untouched {}
set tap_place {}
dict for {name root} $boundary_nets {
    set tree [same_signal $root]
    if {[llength $tree] < 2} continue
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![string match eco1_* [$inst getName]] || ![$iterm isInputSignal]} continue
        lassign [flow::centre $inst] x y
        set best $root
        set best_distance [nearest_pin_distance $root $x $y]
        foreach net [lrange $tree 1 end] {
            set distance [nearest_pin_distance $net $x $y]
            if {$distance < $best_distance} { set best $net; set best_distance $distance }
        }
        if {$best ne $root} {
            leave_net $iterm
            join_net $iterm $best
            touch $best
            incr retapped
        }
    }
    set own 0
    foreach iterm [$root getITerms] {
        if {[string match eco1_* [[$iterm getInst] getName]]} { incr own }
    }
    if {!$own} { dict set untouched $name $root }
}
dict for {name root} $untouched { dict unset touched $name }
flow::note "$retapped new inputs moved to a nearer branch; [dict size $untouched] register outputs keep their pins"

# Buffer the new loads of outputs with little slack
# The buffer stands beside the output's nearest released pin and drives the
# new loads of that branch alone.
set isolate_below 150.0
set taps {}
dict for {name root} $boundary_nets {
    if {[dict get $output_slack $name] >= $isolate_below} continue
    foreach net [same_signal $root] {
        set pins {}
        set sx 0.0
        set sy 0.0
        foreach iterm [$net getITerms] {
            if {[string match eco1_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                lappend pins [get_full_name [sta::db_to_sta_pin $iterm]]
                lassign [flow::centre [$iterm getInst]] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {![llength $pins]} continue
        set x [expr {$sx / [llength $pins]}]
        set y [expr {$sy / [llength $pins]}]
        set best ""
        set best_distance 1e9
        foreach iterm [$net getITerms] {
            if {[string match eco1_* [[$iterm getInst] getName]]} continue
            lassign [flow::centre [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} { set best [list $px $py]; set best_distance $distance }
        }
        set tap [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location $best \
            -buffer_name eco1_tap -net_name eco1_tap_net]
        set tap [sta::sta_to_db_inst $tap]
        lappend taps $tap
        dict set tap_place $tap $best
        touch [[$tap findITerm Y] getNet]
        flow::note [format "output %s (setup slack %.1f ps): %d new loads behind %s" $name \
            [dict get $output_slack $name] [llength $pins] [$tap getName]]
    }
}
set tap_fill [eco::legalize $taps $tap_place]
lappend removed_fill {*}$tap_fill
lappend added {*}$taps
flow::note "[llength $taps] tap buffers placed, [llength $tap_fill] more fill cells gave way"

write_db $dir/placed.odb
flow::note "saved $dir/placed.odb"

# ---- timing of the new logic ----
# The released nets keep their extracted parasitics. A net that the patch
# made or rewired has none that fit, so the timer estimates it from the
# placement, with the extraction rules.
flow::note "with the new nets estimated: worst setup [worst ss max] ps at ss, worst hold [worst ff min] ps at ff"
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_estimated.rpt

# List the ends that the patch makes or rewires
set ends {}
foreach inst [concat $new_registers $changed_registers] {
    lappend ends [$inst findITerm D]
}
foreach inst $new_registers { lappend ends [$inst findITerm SI] }
lappend ends {*}$hop_ends
flow::note "[llength $ends] ends of new paths"

proc end_slack {iterm corner side} {
    with_output_to_variable text [list report_checks -corner $corner -path_delay $side \
        -to [get_full_name [sta::db_to_sta_pin $iterm]] -format end]
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return 1e9
}

# Pad the new ends to the release's hold margin
# Release 1.1 holds 9.8 ps at FF at sign-off, so each new end is padded to
# 12 ps on these estimates; only the new ends take buffers, and the released
# paths keep theirs.
set hold_target 12.0
set hold_cell BUFx2_ASAP7_75t_R
set pads {}
proc pad_ends {mode} {
    global ends hold_target hold_cell pads
    set count 0
    foreach iterm $ends {
        for {set n 0} {$n < 6} {incr n} {
            set hold [expr {min([end_slack $iterm ff min], [end_slack $iterm ss min])}]
            if {$hold >= $hold_target} break
            set setup [end_slack $iterm ss max]
            set pin [get_full_name [sta::db_to_sta_pin $iterm]]
            lassign [flow::centre [$iterm getInst]] x y
            set pad [insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list $x $y] \
                -buffer_name eco1_hold -net_name eco1_hold_net]
            lappend pads [sta::sta_to_db_inst $pad]
            incr count
            flow::note [format "%s mode: hold at %s %.2f ps, setup %.1f ps, pad %d" $mode $pin $hold $setup [expr {$n + 1}]]
        }
    }
    flow::note "$mode mode: $count hold pads on the new ends"
}
pad_ends func
set_mode shift
flow::read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $start/$flow::top.spef }
flow::note "shift mode with the new nets estimated: worst hold [worst ff min] ps at ff"
pad_ends shift

# Place the pads beside the pins they drive
set pad_place {}
foreach inst $pads {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst} { dict set pad_place $inst [flow::centre [$load getInst]] }
        }
    }
    touch [[$inst findITerm A] getNet]
    touch [[$inst findITerm Y] getNet]
}
set pad_fill [eco::legalize $pads $pad_place]
lappend removed_fill {*}$pad_fill
lappend added {*}$pads
flow::note "[llength $pads] hold pads placed, [llength $pad_fill] more fill cells gave way"

# Check slew and load on the new nets
set new_nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set new_nets [$net getName] $net }
    }
}
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set fh [open $dir/limits.rpt w]
puts $fh $text
close $fh
set slew_faults 0
foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    if {[dict exists $new_nets [[$iterm getNet] getName]]} {
        flow::note "limit broken on a new net at $pin"
        incr slew_faults
    }
}
if {$slew_faults} { flow::fail "$slew_faults pins of new nets break a slew, load or fanout limit" }
flow::note "shift mode before routing: worst hold [worst ff min] ps at ff"
foreach iterm $ends {
    set line [format "end %s: setup %.1f ps at ss, hold %.1f ps at ff" [get_full_name [sta::db_to_sta_pin $iterm]] \
        [end_slack $iterm ss max] [end_slack $iterm ff min]]
    puts $line
}

# Write what the patch changed
# The route stage reads the touched nets; the equivalence check runs on the
# placed netlist before any wire is drawn.
set fh [open $dir/touched.txt w]
dict for {name net} $touched {
    if {![catch {$net getName}]} { puts $fh $name }
}
close $fh
set fh [open $dir/removed.txt w]
foreach item $swept { puts $fh "swept [lindex $item 0]" }
foreach name $removed_fill { puts $fh "fill $name" }
close $fh
set fh [open $dir/added.txt w]
foreach inst $added { puts $fh "[$inst getName] [[$inst getMaster] getName]" }
close $fh
flow::note "[llength $added] cells added, [llength $swept] gates swept, [llength $removed_fill] fill cells removed, [dict size $touched] nets touched"
flow::save patch
