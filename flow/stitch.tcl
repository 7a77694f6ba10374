# Scan chain stitching by location, after a first global placement.
#
#   cfg::chains gives each clock domain and its number of chains: ring_clk 1,
#   time_clk 1, core_clk 14. A flop's domain is the functional clock that
#   reaches it (func constraints, test_mode = 0); gated clocks belong to
#   their master. No chain crosses a domain, so no lockup latch is needed.
#   The core's chains are balanced within one flop: the core flops are
#   sorted west to east and cut into 14 strips of equal count (plus one for
#   the first N mod 14), and each strip is ordered by nearest neighbour from
#   its scan_in pin on the south edge.
#   A chain must not end on a synchroniser's first stage (its QN would then
#   drive the scan_out port besides the second stage): such a tail swaps
#   places with the nearest flop before it that is no first stage.
#   SDFH has QN only, so each stage inverts; SI of flop k takes QN of flop k-1.
#
# Procedures: flow::stitch_chains (does it all), and helpers.

# Position (um) of an instance's centre.
proc flow::centre {inst} {
    set b [$inst getBBox]
    list [flow::um [expr {([$b xMin] + [$b xMax]) / 2}]] [flow::um [expr {([$b yMin] + [$b yMax]) / 2}]]
}

# Scan flops of each domain, by the functional clocks of the loaded SDC.
proc flow::is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }

proc flow::flops_by_domain {} {
    set domains {}
    set owner {}
    foreach {clock count} $::cfg::chains {
        set flops {}
        foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
            set inst [sta::sta_to_db_inst $cell]
            if {![flow::is_scan_flop $inst]} continue
            if {[dict exists $owner $inst]} {
                flow::fail "flop [$inst getName] is clocked by both [dict get $owner $inst] and $clock"
            }
            dict set owner $inst $clock
            lappend flops $inst
        }
        dict set domains $clock $flops
    }
    # every scan flop in exactly one domain
    set orphans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[flow::is_scan_flop $inst] && ![dict exists $owner $inst]} {
            lappend orphans [$inst getName]
        }
    }
    if {[llength $orphans]} {
        flow::fail "[llength $orphans] scan flops are in no domain of cfg::chains, such as [lrange $orphans 0 4]"
    }
    return $domains
}

# The driver of a net, through buffers and inverters: {source inversions},
# where source is an instance, "port NAME", or "" where logic drives it.
# Placement's repair can build deep trees of inverters on a wide net.
proc flow::trace_source {net} {
    set inversions 0
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]" $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [list "" $inversions] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            if {[string match *INV* $master]} { incr inversions }
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
            }
            continue
        }
        return [list $inst $inversions]
    }
    return [list "" $inversions]
}
proc flow::source_of {net} { lindex [flow::trace_source $net] 0 }

# First stages of synchronisers: scan flops whose D comes straight (through
# buffers and inverters only) from a flop of another domain or from an
# asynchronous port (a reset).
proc flow::first_stages {domains} {
    set domain_of {}
    dict for {clock flops} $domains {
        foreach inst $flops { dict set domain_of $inst $clock }
    }
    set firsts {}
    dict for {clock flops} $domains {
        foreach inst $flops {
            set d [[$inst findITerm D] getNet]
            set src [flow::source_of $d]
            if {$src eq ""} continue
            if {[string match "port *" $src]} {
                if {[string match {*rst_n*} [lindex $src 1]]} { dict set firsts $inst 1 }
            } elseif {[dict exists $domain_of $src] && [dict get $domain_of $src] ne $clock} {
                dict set firsts $inst 1
            }
        }
    }
    return $firsts
}

# Order flops by nearest neighbour from a start point {x y}.
proc flow::nearest_order {flops start} {
    set left {}
    foreach inst $flops { lappend left [list $inst {*}[flow::centre $inst]] }
    lassign $start px py
    set order {}
    while {[llength $left]} {
        set best -1
        set best_d 1e30
        set i 0
        foreach item $left {
            set d [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
            if {$d < $best_d} { set best_d $d; set best $i }
            incr i
        }
        set item [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $item 0]
        lassign [lrange $item 1 2] px py
    }
    return $order
}

# Ports scan_in[k] / scan_out[k] by index: {k bterm}
proc flow::scan_ports {base} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [string map {"\\" ""} [$bterm getName]]
        if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" $name -> k]} { dict set found $k $bterm }
    }
    return $found
}

proc flow::bterm_xy {bterm} {
    set box [$bterm getBBox]
    list [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an instance's output pin, made if the pin has none.
proc flow::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Drive port bterm from net, freeing it from the tie cell that held it low.
proc flow::rewire_output {bterm net} {
    set block [ord::get_db_block]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        # a tie cell whose net now drives nothing goes, with its net
        if {[llength [$old getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    if {[regexp {^TIE} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
                }
                if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
            }
        }
    }
    $bterm connect $net
}

proc flow::stitch_chains {report} {
    set block [ord::get_db_block]
    set domains [flow::flops_by_domain]
    set firsts [flow::first_stages $domains]
    set ins  [flow::scan_ports $::cfg::scan_in_port]
    set outs [flow::scan_ports $::cfg::scan_out_port]
    set total 0
    foreach {clock count} $::cfg::chains { incr total $count }
    if {[dict size $ins] != $total || [dict size $outs] != $total} {
        flow::fail "$total chains need $total scan_in and scan_out ports, found [dict size $ins] and [dict size $outs]"
    }

    # groups of flops, one a chain: {clock flops}
    set groups {}
    foreach {clock count} $::cfg::chains {
        set flops [dict get $domains $clock]
        if {[llength $flops] < $count} { flow::fail "$clock has [llength $flops] flops for $count chains" }
        set sorted [lsort -command flow::by_x $flops]
        set n [llength $sorted]
        set base [expr {$n / $count}]
        set extra [expr {$n % $count}]
        set at 0
        for {set c 0} {$c < $count} {incr c} {
            set size [expr {$base + ($c < $extra ? 1 : 0)}]
            lappend groups [list $clock [lrange $sorted $at [expr {$at + $size - 1}]]]
            incr at $size
        }
    }

    # ports to groups: both sorted west to east (group by mean x)
    set keyed {}
    set i 0
    foreach group $groups {
        set sx 0.0
        foreach inst [lindex $group 1] { set sx [expr {$sx + [lindex [flow::centre $inst] 0]}] }
        lappend keyed [list $i [expr {$sx / [llength [lindex $group 1]]}]]
        incr i
    }
    set port_keys {}
    dict for {k bterm} $ins { lappend port_keys [list $k [lindex [flow::bterm_xy $bterm] 0]] }
    set group_order [lmap item [lsort -real -index 1 $keyed] { lindex $item 0 }]
    set port_order  [lmap item [lsort -real -index 1 $port_keys] { lindex $item 0 }]

    set fh [open $report w]
    puts $fh "# chain port clock length head tail"
    foreach g $group_order k $port_order {
        lassign [lindex $groups $g] clock flops
        set in_term [dict get $ins $k]
        set out_term [dict get $outs $k]
        set chain [flow::nearest_order $flops [flow::bterm_xy $in_term]]
        # the tail must be no synchroniser first stage
        set last [expr {[llength $chain] - 1}]
        if {[dict exists $firsts [lindex $chain $last]]} {
            for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
                if {![dict exists $firsts [lindex $chain $j]]} break
            }
            if {$j < 0} { flow::fail "chain $k holds only synchroniser first stages" }
            set tail [lindex $chain $last]
            set chain [lreplace $chain $last $last [lindex $chain $j]]
            set chain [lreplace $chain $j $j $tail]
        }
        # wire it
        set in_net [$in_term getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block [string map {"\\" ""} [$in_term getName]]]
            $in_term connect $in_net
        }
        set prev $in_net
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $prev
            # SE hangs on scan_en, perhaps behind the buffers that placement added
            lassign [flow::trace_source [[$inst findITerm SE] getNet]] src inversions
            if {$src ne "port $::cfg::scan_en_port" || $inversions % 2} {
                set what [expr {[string match "port *" $src] || $src eq "" ? "'$src'" : "[$src getName] ([[$src getMaster] getName])"}]
                flow::fail "[$inst getName]: SE is driven by $what through $inversions inverters, not by $::cfg::scan_en_port"
            }
            set prev [flow::output_net $inst QN]
        }
        flow::rewire_output $out_term $prev
        puts $fh "chain $k $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
        foreach inst $chain { puts $fh "  [$inst getName]" }
    }
    close $fh
    flow::note "stitched $total chains; first stages of synchronisers: [dict size $firsts]"
}

proc flow::by_x {a b} {
    set xa [lindex [flow::centre $a] 0]
    set xb [lindex [flow::centre $b] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}
