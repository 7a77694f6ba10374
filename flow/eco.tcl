# Stage eco: schedule trim, hold and slew on the routed layout

# Every change here is a new flavour (LVT, RVT or SLVT) of a placed cell,
# which keeps its footprint and pins, so no wire changes. The offset buffers
# in front of each scheduled sink were sized on estimated wires, and each
# gets the flavour that brings its sink nearest the plan on the extracted
# wires. Hold and slew misses on those wires follow.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] schedule.tcl]
flow::begin eco
set ::clock_tree_built 1
flow::load_stage route
set_propagated_clock [all_clocks]
set dir [flow::stage_dir eco]
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $dir/route.spef }

# Reference: mean arrival of the unscheduled registers
set schedule [flow::read_schedule [file join $flow::root flow skew_schedule.csv]]
set sinks [flow::unscheduled_sinks $schedule]
foreach corner {ss ff} {
    set tree_mean($corner) [lindex [flow::spread [flow::arrivals $sinks $corner]] 1]
    flow::note [format "tree mean at %s: %.1f ps" $corner $tree_mean($corner)]
}

# Find the offset buffers in front of a set of pins
# They are the cells named skew_* on the way back from the pins to the tree.
proc offset_chain {pins} {
    set chain {}
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match skew_* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
        set iterm [$driver findITerm A]
    }
    return $chain
}

# Worst distance of a set of pins from its targets at both corners
proc error_of {pins target_ss target_ff} {
    set ss [lindex [flow::spread [flow::arrivals $pins ss]] 1]
    set ff [lindex [flow::spread [flow::arrivals $pins ff]] 1]
    list [expr {max(abs($ss - $target_ss), abs($ff - $target_ff))}] $ss $ff
}

# Try every flavour of every buffer of a chain and keep the best
# A chain within 5 ps of its plan at both corners stays as it is.
proc trim {chain pins target_ss target_ff} {
    global db
    set flavours {L R SL}
    set best [concat [error_of $pins $target_ss $target_ff] [list [lmap inst $chain { [$inst getMaster] getName }]]]
    set start $best
    if {[lindex $start 0] <= 5.0} { return [list $start $best] }

    # The clock stage kept these buffers from repair; release them here only.
    foreach inst $chain { $inst setDoNotTouch 0 }
    set count [llength $chain]
    set combinations [expr {int(pow([llength $flavours], $count))}]
    for {set code 0} {$code < $combinations} {incr code} {
        set masters {}
        set rest $code
        foreach inst $chain {
            set flavour [lindex $flavours [expr {$rest % [llength $flavours]}]]
            set rest [expr {$rest / [llength $flavours]}]
            regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour master
            lappend masters $master
            $inst swapMaster [$db findMaster $master]
        }
        set result [error_of $pins $target_ss $target_ff]
        if {[lindex $result 0] < [lindex $best 0] - 0.05} { set best [concat $result [list $masters]] }
    }
    foreach inst $chain master [lindex $best 3] {
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch 1
    }

    # Keep the old flavours where the trim would take hold at the sinks'
    # own inputs under the floor, as a later SRAM clock pin does. The
    # sign-off timer read such an end about 3 ps worse than this one.
    set hold_after [sink_hold $pins]
    if {$hold_after < $::trim_hold_floor && [lindex $start 3] ne [lindex $best 3]} {
        foreach inst $chain master [lindex $start 3] {
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $master]
            $inst setDoNotTouch 1
        }
        flow::note [format "trim of %s kept back: hold at its sinks' inputs would be %.2f ps" \
            [[lindex $chain end] getName] $hold_after]
        set best $start
    }
    list $start $best
}

# Worst hold at FF and SS of the data inputs of the instances behind pins
set trim_hold_floor 5.0
proc sink_hold {pins} {
    set inputs {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs [sta::db_to_sta_pin $iterm] }
        }
    }
    set worst 1e9
    foreach corner {ff ss} {
        with_output_to_variable text [list report_checks -corner $corner -path_delay min -to $inputs -format end]
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} { set worst [expr {min($worst, $slack)}] }
        }
    }
    return $worst
}

# Trim each SRAM clock pin alone, and each leaf net of the late registers
set fh [open $dir/trim.txt w]
set changed 0
foreach group $schedule {
    set name [dict get $group group]
    set target_ss [expr {$tree_mean(ss) + [dict get $group ss]}]
    set target_ff [expr {$tree_mean(ff) + [dict get $group ff]}]
    set sets {}
    foreach pin [flow::group_pins $group] {
        set chain [offset_chain [list $pin]]
        if {![llength $chain]} continue
        dict lappend sets [[lindex $chain end] getName] $pin
    }
    dict for {last pins} $sets {
        set chain [offset_chain $pins]
        lassign [trim $chain $pins $target_ss $target_ff] start best
        if {[lindex $start 3] ne [lindex $best 3]} { incr changed }
        set line [format "%-12s %-48s %d pins: %+6.1f/%+6.1f -> %+6.1f/%+6.1f ps against plan %s/%s" $name $last [llength $pins] \
            [expr {[lindex $start 1] - $tree_mean(ss)}] [expr {[lindex $start 2] - $tree_mean(ff)}] \
            [expr {[lindex $best 1] - $tree_mean(ss)}] [expr {[lindex $best 2] - $tree_mean(ff)}] \
            [dict get $group ss] [dict get $group ff]]
        puts $fh $line
        if {[llength $pins] == 1} { flow::note $line }
    }
}
close $fh
flow::note "$changed offset chains changed flavour"

# Trim the late leaves that have no offset buffer
# FLOW_LEAF_TRIM turns this on. The clock stage leaves a leaf net bare
# where one buffer in front of its late pins would overshoot them, and the
# tree's mean can rise by a few ps after that. A bare leaf whose late pins
# then sit more than 10 ps from the plan gets the flavour of its driver that
# brings its worst pin nearest, while every sink of the leaf stays 10 ps
# under the insertion limit and keeps the hold floor at its inputs.
proc pin_error {pins target_ss target_ff} {
    set worst 0.0
    foreach corner {ss ff} target [list $target_ss $target_ff] {
        foreach time [dict values [flow::arrivals $pins $corner]] {
            set worst [expr {max($worst, abs($time - $target))}]
        }
    }
    return $worst
}

if {[info exists ::env(FLOW_LEAF_TRIM)]} {
    set leaf_limit 340.0
    set leaves 0
    foreach group $schedule {
        if {[dict get $group role] ne "late"} continue
        set target_ss [expr {$tree_mean(ss) + [dict get $group ss]}]
        set target_ff [expr {$tree_mean(ff) + [dict get $group ff]}]
        set by_net {}
        foreach pin [flow::group_pins $group] {
            if {[llength [offset_chain [list $pin]]]} continue
            dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        }
        dict for {net pins} $by_net {
            set start [pin_error $pins $target_ss $target_ff]
            if {$start <= 10.0} continue
            set sinks {}
            set driver ""
            foreach iterm [[$block findNet $net] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                if {[$iterm isInputSignal]} { lappend sinks [sta::db_to_sta_pin $iterm] }
            }
            set first [[$driver getMaster] getName]
            set best [list $start $first]
            $driver setDoNotTouch 0
            foreach flavour {L R SL} {
                regsub {_ASAP7_75t_(L|R|SL)$} $first _ASAP7_75t_$flavour master
                $driver swapMaster [$db findMaster $master]
                set latest [tcl::mathfunc::max {*}[dict values [flow::arrivals $sinks ss]]]
                if {$latest > $leaf_limit} continue
                set error [pin_error $pins $target_ss $target_ff]
                if {$error < [lindex $best 0] - 0.05 && [sink_hold $sinks] >= $::trim_hold_floor} {
                    set best [list $error $master]
                }
            }
            $driver swapMaster [$db findMaster [lindex $best 1]]
            $driver setDoNotTouch 1
            flow::note [format "%s leaf %s (%d of %d sinks): %s -> %s, worst pin %.1f -> %.1f ps from plan" \
                [dict get $group group] $net [llength $pins] [llength $sinks] $first [lindex $best 1] $start [lindex $best 0]]
            incr leaves
        }
    }
    flow::note "$leaves bare late leaves trimmed"
}

# Report the timing on the trimmed layout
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
foreach {corner side} {ss max ff min} {
    flow::note "after the trim: worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner [worst $corner $side] ps"
}
report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_ff.rpt

# ---- power: slower flavours where setup has room ----
# Registers are LVT and the repairs leave LVT and SLVT logic behind; a slower
# twin of the same footprint draws less power at its clock and output. A
# register goes RVT where its output keeps the register floor of setup
# slack at every corner, which covers the few ps that its clock to output
# and setup time grow. A logic cell goes RVT where its output keeps the
# logic floor, because a path can hold several such cells, and an SLVT one
# that misses it goes LVT where it keeps the step floor. Port buffers, clock
# cells and clock gates stay.
set register_floor 45.0
set logic_floor 100.0
set step_floor 50.0
set recovery_floor 30.0
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Find the cells that drive a clock net
# Besides the tree's buffers these are the clock muxes, the clock gates, the
# clock port buffers and the shift-mode balance buffers. A slower flavour
# there would delay every register behind it.
set clock_drivers {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}
flow::note "power: [dict size $clock_drivers] cells drive clock nets and keep their flavour"

set candidates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $clock_drivers $name]} continue
    if {[regexp {^(input|output)[0-9]+$|^port_buffer_|^clkbuf_|^skew_|^hold[0-9]+$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
    if {[regexp {^(ICG|DECAP|FILL|TAP)} $base]} continue
    set slack [output_slack $inst]
    if {[string match SDF* $base]} {
        set slower [expr {$slack >= $register_floor ? "R" : ""}]
    } elseif {$slack >= $logic_floor} {
        set slower R
    } else {
        set slower [expr {$flavour eq "SL" && $slack >= $step_floor ? "L" : ""}]
    }
    if {$slower eq ""} continue
    set twin [$db findMaster ${base}_ASAP7_75t_$slower]
    if {$twin ne "NULL"} { lappend candidates [list $inst $master $twin] }
}
set recovered {}
foreach item $candidates {
    lassign $item inst master twin
    dict set recovered [get_full_name [sta::db_to_sta_inst $inst]] [list $inst $master [$twin getName]]
    $inst swapMaster $twin
}
flow::note "power: [llength $candidates] cells to slower flavours; worst setup [worst ss max] ps at ss"

# Take back swaps until setup keeps the recovery floor
# Each path under the floor gives back one swap a round: the swapped logic
# cell with the largest delay on it, or its register where no logic cell on
# it was swapped. A path holds one or two registers but many logic cells,
# and a register's swap saves more. A path that shares a cell taken back in
# the same round waits for the next one, so a swap goes back only where its
# path still needs it.
proc take_back_round {floor} {
    global db recovered
    with_output_to_variable text [list report_checks -path_delay max -slack_max $floor \
        -group_path_count 2000 -endpoint_path_count 1 -format full]
    set undone {}
    set path {}
    foreach line [concat [split $text "\n"] Startpoint:] {
        if {[string match Startpoint:* [string trim $line]]} {
            if {[llength $path]} {
                set shared 0
                foreach item $path {
                    if {[dict exists $undone [lindex $item 0]]} { set shared 1 }
                }
                if {!$shared} {
                    set logic [lsearch -all -inline -index 2 $path logic]
                    set pick [lindex [lsort -real -decreasing -index 1 [expr {[llength $logic] ? $logic : $path}]] 0 0]
                    lassign [dict get $recovered $pick] inst master
                    $inst swapMaster [$db findMaster $master]
                    dict unset recovered $pick
                    dict set undone $pick 1
                }
            }
            set path {}
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/\S+ \(} $line -> delay cell] && ([dict exists $recovered $cell] || [dict exists $undone $cell])} {
            set kind logic
            if {[dict exists $recovered $cell] && [string match SDF* [lindex [dict get $recovered $cell] 1]]} { set kind register }
            lappend path [list $cell $delay $kind]
        }
    }
    return [dict size $undone]
}
set taken_back 0
for {set round 1} {$round <= 200} {incr round} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$worst >= $recovery_floor} break
    set undone [take_back_round $recovery_floor]
    incr taken_back $undone
    flow::note [format "power: round %d, worst setup %.2f ps, %d swaps taken back" $round $worst $undone]
    if {!$undone} break
}
if {[worst ss max] < $recovery_floor} {
    flow::note "power: setup stays under the recovery floor of $recovery_floor ps with no swap left to take back"
}
set by_kind {}
dict for {name item} $recovered {
    lassign $item inst master twin
    set kind [expr {[string match SDF* $master] ? "registers" : "logic cells"}]
    dict incr by_kind "$kind [regsub {^.*_ASAP7_75t_} $master {}] to [regsub {^.*_ASAP7_75t_} $twin {}]"
}
flow::note "power: [dict size $recovered] cells to slower flavours ([join [lmap {kind count} $by_kind { format "%d %s" $count $kind }] {, }]), $taken_back taken back; worst setup [worst ss max] ps at ss"

# ---- hold on the extracted wires ----
# A hold miss on the extracted wires is mended by a slower flavour of the
# cell that drives the endpoint, which keeps the footprint and the wires.
# The route stage repairs hold on the global routes with 5 ps in hand, and
# the fill then takes every free site, so no buffer can be added here. A
# swap stays only when the endpoint then holds with the margin at FF and SS,
# and every setup path through the cell keeps 10 ps at SS.
set hold_margin 2.0
set setup_floor 10.0
proc hold_misses {corner margin} {
    with_output_to_variable text [list report_checks -corner $corner -path_delay min -slack_max $margin \
        -group_path_count 200 -endpoint_path_count 1 -format end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc pin_hold {pin corner} {
    with_output_to_variable text [list report_checks -corner $corner -path_delay min -to $pin -format end]
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return 1e9
}
proc cell_setup {inst corner} {
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out [get_full_name [sta::db_to_sta_pin $iterm]] }
    }
    with_output_to_variable text [list report_checks -corner $corner -path_delay max -through $out -format end]
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
    return 1e9
}
proc mend_hold {mode} {
    global db hold_margin setup_floor
    set misses [lsort -unique [concat [hold_misses ff $hold_margin] [hold_misses ss $hold_margin]]]
    set mended 0
    foreach pin $misses {
        if {$mode ne "func"} { flow::note "$mode mode: hold at $pin under $hold_margin ps, not mended"; continue }
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [$driver isDoNotTouch]} { flow::note "hold miss at $pin: no driver to slow"; continue }
        set master [[$driver getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base flavour]} continue
        set next [dict get [dict create SL L L R R ""] $flavour]
        set before [list [pin_hold $pin ff] [pin_hold $pin ss]]
        if {$next eq "" || [$db findMaster ${base}_ASAP7_75t_$next] eq "NULL"} {
            flow::note "hold miss at $pin: $master has no slower flavour"
            continue
        }
        $driver swapMaster [$db findMaster ${base}_ASAP7_75t_$next]
        set after [list [pin_hold $pin ff] [pin_hold $pin ss]]
        set setup [cell_setup $driver ss]
        if {[tcl::mathfunc::min {*}$after] >= $hold_margin && $setup >= $setup_floor} {
            incr mended
            flow::note [format "hold at %s: %s to %s, hold %.2f/%.2f to %.2f/%.2f ps at ff/ss, setup through it %.1f ps" \
                $pin $master ${base}_ASAP7_75t_$next {*}$before {*}$after $setup]
        } else {
            $driver swapMaster [$db findMaster $master]
            flow::note [format "hold at %s: %s kept, a slower flavour gives hold %.2f/%.2f ps and setup %.1f ps" \
                $pin $master {*}$after $setup]
        }
    }
    flow::note "$mode mode: [llength $misses] hold endpoints under $hold_margin ps, $mended mended by a slower flavour"
}
mend_hold func
foreach {corner side} {ss max ff min ss min} {
    flow::note "after the eco: worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner [worst $corner $side] ps"
}

# ---- slew on the extracted wires ----
# A net whose slew comes within 5% of the library's limit on the extracted
# wires gets a faster flavour of its driver, which keeps the footprint and
# the wires. A swap stays only when hold through the driver keeps its
# margin. The nets found so far are branches of the scan enable tree, which
# the earlier stages' repair did not see under case analysis.
# The scan enable and test mode nets switch in use, although each mode's
# constraints hold them constant, so their case analysis is lifted here.
set slew_limit_ps 320.0
set_max_transition [expr {0.95 * $slew_limit_ps}] [current_design]
set held_ports {scan_en test_mode scan_clk}
foreach port $held_ports { unset_case_analysis [get_ports $port] }
proc slew_pins {} {
    with_output_to_variable text [list report_check_types -max_slew -violators]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc through_hold {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach corner {ff ss} {
            with_output_to_variable text [list report_checks -corner $corner -path_delay min \
                -through [get_full_name [sta::db_to_sta_pin $iterm]] -format end]
            if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { set worst [expr {min($worst, $slack)}] }
        }
    }
    return $worst
}
set drivers {}
foreach pin [slew_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    } else {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
    }
    if {$driver ne ""} { dict set drivers [$driver getName] $driver }
}
set faster_count 0
dict for {name driver} $drivers {
    if {[$driver isDoNotTouch]} { flow::note "slew at $name: kept, the cell is a clock or offset buffer"; continue }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base flavour]} continue
    set faster [dict get [dict create R SL L SL SL ""] $flavour]
    if {$faster eq "" || [$db findMaster ${base}_ASAP7_75t_$faster] eq "NULL"} {
        flow::note "slew at $name: $master has no faster flavour"
        continue
    }
    $driver swapMaster [$db findMaster ${base}_ASAP7_75t_$faster]
    set hold [through_hold $driver]
    if {$hold >= $hold_margin} {
        incr faster_count
        set held [expr {$hold > 1e8 ? "no hold path through it" : [format "hold through it %.1f ps" $hold]}]
        flow::note "slew at $name: $master to ${base}_ASAP7_75t_$faster, $held"
    } else {
        $driver swapMaster [$db findMaster $master]
        flow::note [format "slew at %s: %s kept, a faster flavour leaves hold %.1f ps" $name $master $hold]
    }
}
set left [llength [slew_pins]]
foreach pin [slew_pins] { flow::note "slew still within 5% of the limit at $pin" }
foreach port $held_ports { set_case_analysis 0 [get_ports $port] }
flow::note "[dict size $drivers] drivers of nets within 5% of the slew limit, $faster_count given a faster flavour; $left pins left within 5%"
foreach {corner side} {ss max ff min} {
    flow::note "after the slew mend: worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner [worst $corner $side] ps"
}

# ---- sample inputs: surplus hold padding ----
# The repairs on estimated wires can pad the sample inputs beyond what the
# extracted wires need in either mode, and that padding comes off their
# functional setup margin at SS. Each hold buffer between a sample input and
# its register takes a faster flavour, RVT to LVT and then LVT to SLVT, the
# last one first, as long as hold at the register keeps the floor at FF and
# SS. The shift mode is checked
# below, and a path that falls under the floor there gets its flavours
# back. A flavour keeps the footprint, so no wire moves. The chain of a
# port ends at the first cell that is no input or hold buffer, or, for a
# port of FLOW_PORT_REGISTERS, whose register stands beside its pin, at
# that register, so that hold buffers behind a gate count too.
set input_floor 10.0
set registered {}
if {[info exists ::env(FLOW_PORT_REGISTERS)]} {
    foreach port [get_ports $::env(FLOW_PORT_REGISTERS)] {
        set ends {}
        foreach pin [get_fanout -from $port -endpoints_only -flat] { lappend ends [get_full_name $pin] }
        dict set registered [get_full_name $port] $ends
    }
}
proc input_chain {bterm} {
    set cells {}
    set ends {}
    if {[dict exists $::registered [$bterm getName]]} { set ends [dict get $::registered [$bterm getName]] }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set load [sta::db_to_sta_pin [lindex $loads 0]]
        set inst [[lindex $loads 0] getInst]
        if {[llength $ends]} {
            if {[get_full_name $load] in $ends} { return [list $cells $load] }
        } elseif {![regexp {^(hold|input)[0-9]+$} [$inst getName]]} {
            return [list $cells $load]
        }
        lappend cells $inst
        set net [[$inst findITerm Y] getNet]
    }
    return [list $cells ""]
}
proc end_hold {pin} {
    set worst 1e9
    foreach corner {ff ss} {
        with_output_to_variable text [list report_checks -corner $corner -path_delay min -to $pin -format end]
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}
set faster {R L L SL}
set input_ends {}
set quickened {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match smp_in_* $port]} continue
    lassign [input_chain $bterm] cells pin
    if {$pin eq ""} { flow::note "sample input $port: no single path to a register"; continue }
    dict set input_ends $port $pin
    foreach pass {1 2} {
        foreach inst [lreverse $cells] {
            if {![string match hold* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
            $inst swapMaster [$db findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
            if {[end_hold $pin] < $input_floor} {
                $inst swapMaster [$db findMaster $master]
                break
            }
            dict lappend quickened $port [list $inst $master]
        }
    }
}
with_output_to_variable text [list report_checks -corner ss -path_delay max -from [get_ports smp_in_*] -format end]
if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> margin]} {
    flow::note "sample inputs: [llength [concat {*}[dict values $quickened]]] flavour steps to faster hold buffers, functional setup margin at ss $margin ps"
}

# ---- shift mode on the extracted wires ----
# The shift constraints leave scan_en free, so the capture paths, the scan
# enable tree and the gated registers' shift paths are timed here too. A
# miss is only reported: a slower flavour here would be judged against the
# shift period, not the functional one.
set_mode shift
flow::read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
mend_hold shift
report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_shift_ff.rpt
foreach {corner side} {ss max ff min ss min} {
    flow::note "shift mode after the eco: worst [expr {$side eq "max" ? "setup" : "hold"}] slack at $corner [worst $corner $side] ps"
}

# Take back the faster flavours of a sample input that misses the floor in
# the shift mode
set count 0
dict for {port swaps} $quickened {
    if {[end_hold [dict get $input_ends $port]] < $input_floor} {
        foreach swap [lreverse $swaps] {
            lassign $swap inst master
            $inst swapMaster [$db findMaster $master]
        }
        flow::note "sample input $port: faster hold buffers taken back, shift hold under $input_floor ps"
        continue
    }
    incr count [llength $swaps]
}
flow::note "sample inputs: $count flavour steps kept on [dict size $quickened] paths"

flow::save eco
