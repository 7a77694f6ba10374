# Floorplan and scan check

# Find the inputs
# FLOORPLAN_DEF, SCAN_DEF and PLACED_DEF can name other DEFs than the build's own.
set root $::env(FLOW_ROOT)
source $root/flow/config.tcl
set platform $::env(PLATFORM_DIR)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build/floorplan/$cfg::top.def"}]
set scan_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$build/scan/$cfg::top.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/place/$cfg::top.def"}]

# Report one line a check
set failures 0
proc pass {what text} { puts [format "PASS  %-8s %s" $what $text] }
proc fail {what text} {
    global failures
    incr failures
    puts [format "FAIL  %-8s %s" $what $text]
}
proc check {what ok good bad} { if {$ok} { pass $what $good } else { fail $what $bad } }

# Read the placed design
# The SS Liberty and the SDC give the clock domains of the scan check.
foreach file [list $floorplan_def $scan_def $placed_def] {
    if {![file exists $file]} { puts "FAIL  input    $file is missing"; exit 1 }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cfg::vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
dict for {role master} $cfg::masters { read_lef $platform/lef/$master.lef }
foreach vt {LVT RVT SLVT} {
    foreach file [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
dict for {role master} $cfg::masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $placed_def
read_sdc $::env(FUNC_SDC)
puts "check_floorplan: design read"

set block [ord::get_db_block]
set per [$block getDbUnitsPerMicron]
# Units
proc um {v} { global per; expr {double($v) / $per} }
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Check the outline
# The rows come from the floorplan stage's DEF, before the cut round the
# macros, and the cell areas from the scan netlist after the flop swap.
set dbu_fp 1000
set rx0 1e30; set ry0 1e30; set rx1 -1e30; set ry1 -1e30
set db [ord::get_db]
set fh [open $floorplan_def]
while {[gets $fh line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} { set dbu_fp $value; continue }
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1} $line -> x y n]} {
        set rx0 [expr {min($rx0, $x)}]
        set ry0 [expr {min($ry0, $y)}]
        set rx1 [expr {max($rx1, $x + $n * $cfg::site_width * $dbu_fp)}]
        set ry1 [expr {max($ry1, $y + $cfg::row_height * $dbu_fp)}]
    }
}
close $fh
set std 0.0
set macro 0.0
set scan_flops 0
set in_components 0
set fh [open $scan_def]
while {[gets $fh line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} { set in_components 0; continue }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        set m [$db findMaster $master]
        if {$m eq "NULL"} continue
        if {[$m isBlock]} {
            set macro [expr {$macro + [area_of $m]}]
        } elseif {[string match CORE* [$m getType]] && [$m getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            set std [expr {$std + [area_of $m]}]
            if {[string match SDF* $master]} { incr scan_flops }
        }
    }
}
close $fh
if {!$scan_flops} { fail outline "no scan flops in $scan_def" }
set core_w [expr {($rx1 - $rx0) / $dbu_fp}]
set core_h [expr {($ry1 - $ry0) / $dbu_fp}]
if {$core_w <= 0 || $core_h <= 0} {
    fail outline "no rows in $floorplan_def"
} else {
    set util [expr {($std + $macro) / ($core_w * $core_h)}]
    set aspect [expr {$core_w / $core_h}]
    check outline [expr {abs($util - $cfg::utilisation) <= $cfg::utilisation_tol}] \
        [format "utilisation %.2f%% of the scan netlist (%.0f + %.0f um2 over %.0f um2)" [expr {100 * $util}] $std $macro [expr {$core_w * $core_h}]] \
        [format "utilisation %.2f%% of the scan netlist, target %.0f%% +/- %.0f" [expr {100 * $util}] [expr {100 * $cfg::utilisation}] [expr {100 * $cfg::utilisation_tol}]]
    check outline [expr {abs($aspect - $cfg::aspect) <= $cfg::aspect_tol && $core_w > $core_h}] \
        [format "core %.3f x %.3f um, aspect %.3f, long side east-west" $core_w $core_h $aspect] \
        [format "core %.3f x %.3f um, aspect %.3f, target %.2f with the long side east-west" $core_w $core_h $aspect $cfg::aspect]
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set by_role {}
dict for {role master} $cfg::masters {
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]]
    dict set by_role $role $found
    set want [dict get $cfg::counts $role]
    check macros [expr {[llength $found] == $want}] "$want x $master" "[llength $found] x $master, $want wanted"
}
set boxes {}
set bad {}
foreach inst $macros {
    set name [$inst getName]
    set b [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is not fixed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend bad "$name is turned by 90 degrees ([$inst getOrient])" }
    if {[$b xMin] < [$core xMin] || [$b yMin] < [$core yMin] || [$b xMax] > [$core xMax] || [$b yMax] > [$core yMax]} {
        lappend bad "$name lies outside the core"
    }
    foreach {other ob} $boxes {
        lassign $ob ox0 oy0 ox1 oy1
        if {[$b xMin] < $ox1 && $ox0 < [$b xMax] && [$b yMin] < $oy1 && $oy0 < [$b yMax]} { lappend bad "$name overlaps $other" }
    }
    lappend boxes $name [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
check macros [expr {![llength $bad]}] "[llength $macros] macros fixed, inside the core, apart, none turned by 90 degrees" [join $bad "; "]

# Check the halos
set bad {}
set hx [expr {round($cfg::halo_x * $per)}]
set hy [expr {round($cfg::halo_y * $per)}]
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { lappend bad "[$inst getName] has no halo"; continue }
    if {[$halo xMin] < $hx || [$halo xMax] < $hx || [$halo yMin] < $hy || [$halo yMax] < $hy} {
        lappend bad "[$inst getName] has a halo under $cfg::halo_x x $cfg::halo_y um"
    }
}
set rows_under 0
foreach row [$block getRows] {
    set rb [$row getBBox]
    foreach {name box} $boxes {
        lassign $box x0 y0 x1 y1
        if {[$rb xMin] < $x1 + $hx && $x0 - $hx < [$rb xMax] && [$rb yMin] < $y1 + $hy - 1 && $y0 - $hy + 1 < [$rb yMax]} {
            incr rows_under
        }
    }
}
if {$rows_under} { lappend bad "$rows_under rows run under a macro or its halo" }
check halos [expr {![llength $bad]}] "every macro has its halo ($cfg::halo_x x $cfg::halo_y um), rows cut round it" [join [lrange $bad 0 5] "; "]

# Check the history tiles
proc box_um {inst} {
    set b [$inst getBBox]
    list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1
set mid_y [expr {($cy0 + $cy1) / 2}]
set bad {}
set history [dict get $by_role history]
set west_limit [expr {$cx0 + ($cfg::history_frac + 0.05) * ($cx1 - $cx0)}]
set north 0
set south 0
foreach inst $history {
    lassign [box_um $inst] x0 y0 x1 y1
    if {$x1 > $west_limit} { lappend bad "[$inst getName] lies east of the western [expr {int(100 * $cfg::history_frac)}]%" }
    if {$y0 > $mid_y} { incr north } else { incr south }
}
if {$north != 4 || $south != 4} { lappend bad "history banks: $north on the north side, $south on the south (4 each wanted)" }
# Pair the banks of each tile
# The nearest bank east of each MY bank on its row must be upright (R0).
set pairs 0
foreach inst $history {
    if {[$inst getOrient] ne "MY"} continue
    lassign [box_um $inst] x0 y0 x1 y1
    set best ""
    foreach other $history {
        if {$other eq $inst} continue
        lassign [box_um $other] ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1 || $ox0 < $x1} continue
        if {$best eq "" || $ox0 < [lindex [box_um $best] 0]} { set best $other }
    }
    if {$best eq "" || [$best getOrient] ne "R0"} { lappend bad "[$inst getName] (MY) has no upright partner facing it"; continue }
    set gap [expr {[lindex [box_um $best] 0] - $x1}]
    if {$gap < $cfg::tile_channel_min} {
        lappend bad [format "%s and %s share a channel of %.2f um, under %.2f" [$inst getName] [$best getName] $gap $cfg::tile_channel_min]
    } else {
        incr pairs
    }
}
check tiles [expr {![llength $bad] && $pairs == 4}] "four history tiles of facing banks (MY west, R0 east), two on each long edge, in the west" \
    [join [concat $bad [list "$pairs facing pairs of 4"]] "; "]

# Check the delay columns
set bad {}
set delay [dict get $by_role delay]
set columns {}
foreach inst $delay { dict lappend columns [format %.3f [lindex [box_um $inst] 0]] $inst }
if {[dict size $columns] != 2} {
    lappend bad "delay banks stand in [dict size $columns] columns, two wanted"
} else {
    lassign [lsort -real [dict keys $columns]] wx ex
    set wcol [dict get $columns $wx]
    set ecol [dict get $columns $ex]
    if {[llength $wcol] != 2 || [llength $ecol] != 2} { lappend bad "columns of [llength $wcol] and [llength $ecol] banks, two each wanted" }
    foreach inst $wcol { if {[$inst getOrient] ne "MY"} { lappend bad "[$inst getName] in the west column is [$inst getOrient], not MY (pins east)" } }
    foreach inst $ecol { if {[$inst getOrient] ne "R0"} { lappend bad "[$inst getName] in the east column is [$inst getOrient], not R0 (pins west)" } }
    set channel [expr {$ex - [lindex [box_um [lindex $wcol 0]] 2]}]
    if {$channel <= 0} { lappend bad "the columns leave no channel between their pin edges" }
    foreach col [list $wcol $ecol] {
        lassign [box_um [lindex $col 0]] a0 ay0 a1 ay1
        lassign [box_um [lindex $col 1]] b0 by0 b1 by1
        if {$ay0 < $by1 && $by0 < $ay1} { lappend bad "banks of a column overlap" }
    }
    if {$ex < $cx0 + 0.75 * ($cx1 - $cx0)} { lappend bad "the delay columns are not near the east edge" }
}
check delay [expr {![llength $bad]}] [expr {[info exists channel] ? [format "two columns of two, west mirrored, pin edges facing a %.2f um channel" $channel] : ""}] [join $bad "; "]

# Check the pins
set die [$block getDieArea]
set side_of {}
dict for {side patterns} $cfg::pin_sides {
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { dict set side_of [get_full_name $port] $side }
    }
}
set bad {}
set count 0
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {"\\" ""} [$bterm getName]]
    incr count
    if {![dict exists $side_of $name]} { lappend bad "$name has no side in the settings"; continue }
    set want [dict get $side_of $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend bad "$name is not placed"; continue }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} { lappend bad "$name on $layer" }
            set at {}
            if {[$box xMin] <= [$die xMin]} { lappend at west }
            if {[$box xMax] >= [$die xMax]} { lappend at east }
            if {[$box yMax] >= [$die yMax]} { lappend at north }
            if {[$box yMin] <= [$die yMin]} { lappend at south }
            if {$want ni $at} { lappend bad "$name is on the [join $at /] edge, not $want" }
        }
    }
}
check pins [expr {![llength $bad]}] "$count signal pins on their sides (west samples in, east samples out and estimates, north ring, time, clocks, resets, south scan), on M1..M7" \
    "[llength $bad] faults: [join [lrange $bad 0 7] {; }]"

# Check the layers
set bad {}
foreach {kind pair} [list signal $cfg::signal_layers clock $cfg::clock_layers] {
    foreach layer $pair { if {$layer ni $allowed} { lappend bad "$kind layer $layer is outside M1..M7" } }
}
if {$cfg::top_signal_layer ne "M7"} { lappend bad "top signal layer $cfg::top_signal_layer, not M7" }
# Look for signal wires on M8 and M9
# Only the supplies, as special nets, may use them.
set above 0
set in_nets 0
set fh [open $placed_def]
while {[gets $fh line] >= 0} {
    if {[regexp {^NETS \d+} $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} { break }
    if {$in_nets && [regexp {\m(M8|M9)\M} $line]} { incr above }
}
close $fh
if {$above} { lappend bad "$above signal wire segments on M8/M9" }
check layers [expr {![llength $bad]}] "signals on [join $cfg::signal_layers -], clocks on [join $cfg::clock_layers -], none above M7" [join $bad "; "]

# Check the scan chains
proc is_scan {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc input_of {inst} {
    foreach it [$inst getITerms] { if {[$it isInputSignal]} { return $it } }
    return NULL
}
proc output_of {inst} {
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return $it } }
    return NULL
}
# Find the SI pins a net reaches
proc si_loads {net {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 32} { return $found }
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        if {[is_scan $inst] && [[$it getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            set out [output_of $inst]
            if {$out ne "NULL"} { lappend found {*}[si_loads [$out getNet] [expr {$depth + 1}]] }
        }
    }
    return $found
}
proc reaches_port {net port {depth 0}} {
    if {$net eq "NULL" || $depth > 32} { return 0 }
    foreach bt [$net getBTerms] { if {[string map {"\\" ""} [$bt getName]] eq $port} { return 1 } }
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        if {[is_buffer $inst] && [reaches_port [[output_of $inst] getNet] $port [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}
# Trace a net to its driver
proc trace_source {net} {
    set inversions 0
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bt [$net getBTerms] { if {[$bt getIoType] eq "INPUT"} { return [list "port [string map {"\\" ""} [$bt getName]]" $inversions] } }
        set driver ""
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it; break } }
        if {$driver eq ""} { return [list "" $inversions] }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            if {[string match *INV* [[$inst getMaster] getName]]} { incr inversions }
            set net [[input_of $inst] getNet]
            continue
        }
        return [list $inst $inversions]
    }
    return [list "" $inversions]
}
proc source_of {net} { lindex [trace_source $net] 0 }

# Sort the flops by domain
set domain_of {}
foreach {clock count} $cfg::chains {
    foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan $inst]} { dict set domain_of $inst $clock }
    }
}
set scan_flops [lmap inst [$block getInsts] { expr {[is_scan $inst] ? $inst : [continue]} }]
set bad {}
set plain [lmap inst [$block getInsts] { expr {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
if {[llength $plain]} { lappend bad "[llength $plain] flops or latches without scan, such as [lrange $plain 0 2]" }
foreach inst $scan_flops {
    if {![dict exists $domain_of $inst]} { lappend bad "[$inst getName] is in no clock domain of the settings" }
    lassign [trace_source [[$inst findITerm SE] getNet]] src inversions
    if {$src ne "port $cfg::scan_en_port" || $inversions % 2} {
        lappend bad "[$inst getName]: SE is not driven by $cfg::scan_en_port (found '$src' through $inversions inverters)"
    }
}
# Find the synchroniser first stages
set firsts {}
foreach inst $scan_flops {
    if {![dict exists $domain_of $inst]} continue
    set src [source_of [[$inst findITerm D] getNet]]
    if {$src eq ""} continue
    if {[string match "port *" $src]} {
        if {[string match {*rst_n*} $src]} { dict set firsts $inst 1 }
    } elseif {[dict exists $domain_of $src] && [dict get $domain_of $src] ne [dict get $domain_of $inst]} {
        dict set firsts $inst 1
    }
}
# Trace each chain from its scan_in
set chains {}
set seen {}
set ins {}
foreach bterm [$block getBTerms] {
    set name [string map {"\\" ""} [$bterm getName]]
    if {[regexp "^$cfg::scan_in_port\\\[(\\d+)\\\]\$" $name -> k]} { dict set ins $k $bterm }
}
foreach k [lsort -integer [dict keys $ins]] {
    set net [[dict get $ins $k] getNet]
    set chain {}
    set ended ""
    while {1} {
        set next [si_loads $net]
        if {[reaches_port $net "$cfg::scan_out_port\[$k\]"] && ![llength $next]} { set ended ok; break }
        if {[llength $next] != 1} { set ended "branches to [llength $next] SI pins after [llength $chain] flops"; break }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} { set ended "meets [$inst getName] twice"; break }
        dict set seen $inst 1
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$ended ne "ok"} { lappend bad "chain $k $ended"; continue }
    set domains [lsort -unique [lmap inst $chain { expr {[dict exists $domain_of $inst] ? [dict get $domain_of $inst] : "none"} }]]
    if {[llength $domains] != 1} { lappend bad "chain $k crosses domains: [join $domains {, }]"; continue }
    if {[dict exists $firsts [lindex $chain end]]} { lappend bad "chain $k ends on a synchroniser's first stage, [[lindex $chain end] getName]" }
    dict lappend chains [lindex $domains 0] [llength $chain]
}
set missing [expr {[llength $scan_flops] - [dict size $seen]}]
if {$missing} { lappend bad "$missing scan flops are in no chain" }
# The chains of a domain lie within one flop of each other, or within the
# spread that an ECO states for its layout (CHAIN_SPREAD).
set spread [expr {[info exists ::env(CHAIN_SPREAD)] ? $::env(CHAIN_SPREAD) : 1}]
set summary {}
foreach {clock count} $cfg::chains {
    set lengths [expr {[dict exists $chains $clock] ? [dict get $chains $clock] : {}}]
    if {[llength $lengths] != $count} { lappend bad "$clock has [llength $lengths] chains, $count wanted" }
    if {[llength $lengths]} {
        set lo [tcl::mathfunc::min {*}$lengths]
        set hi [tcl::mathfunc::max {*}$lengths]
        if {$hi - $lo > $spread} { lappend bad "$clock chains are $lo to $hi flops long, not balanced within $spread" }
        lappend summary "$clock [llength $lengths] x $lo..$hi"
    }
}
check scan [expr {![llength $bad]}] "[dict size $ins] chains, [dict size $seen] flops: [join $summary {, }]; none crosses a domain or ends on a first stage ([dict size $firsts] first stages)" \
    "[llength $bad] faults: [join [lrange $bad 0 7] {; }]"

# Report the verdict
if {$failures} {
    puts "check_floorplan: $failures checks FAILED on $placed_def"
    exit 1
}
puts "check_floorplan: all checks passed on $placed_def"
exit 0
