# Scan chain stitching

# Find an instance's centre in um
proc flow::centre {inst} {
    set b [$inst getBBox]
    list [flow::um [expr {([$b xMin] + [$b xMax]) / 2}]] [flow::um [expr {([$b yMin] + [$b yMax]) / 2}]]
}

# Sort the scan flops by domain
# A flop's domain is the functional clock that reaches it, and gated clocks
# belong to their master.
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
    # Check that no flop is left out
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

# Trace a net to its driver
# The walk passes buffers and inverters, because placement's repair can build
# deep inverter trees on a wide net. It returns the source (an instance,
# "port NAME", or "" for logic) and the number of inversions.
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

# Find the synchroniser first stages
# These are the flops whose D comes, through buffers and inverters alone,
# from another domain's flop or from a reset port.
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

# Order flops by nearest neighbour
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

# Index the scan ports
proc flow::scan_ports {base} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [string map {"\\" ""} [$bterm getName]]
        if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" $name -> k]} { dict set found $k $bterm }
    }
    return $found
}

# Find a pin's centre in um
proc flow::bterm_xy {bterm} {
    set box [$bterm getBBox]
    list [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Get or make an output net
proc flow::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $iterm connect $net
    }
    return $net
}

# Rewire an output port
# The port leaves the tie cell that held it low.
proc flow::rewire_output {bterm net} {
    set block [ord::get_db_block]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set kept 1

        # Remove the idle tie cell and its net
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
                if {[llength [$old getITerms]] == 0} {
                    odb::dbNet_destroy $old
                    set kept 0
                }
            }
        }

        # Rename a tie net that still feeds other pins
        # It carries the port's name, and a netlist written from the layout
        # would then join it to the port beside the chain's last flop.
        if {$kept && [$old getName] eq [$bterm getName]} {
            $old rename "[$bterm getName]_tie"
        }
    }
    $bterm connect $net
}

# Stitch the chains
# No chain crosses a domain, so no lockup latch is needed.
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

    # Cut each domain into strips
    # The flops are sorted west to east and cut into strips of equal count,
    # the first ones one flop longer, so the chains balance within one flop.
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

    # Match ports to strips west to east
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
        # Move a first stage off the tail
        # Its QN would otherwise drive scan_out besides the second stage, so
        # it swaps places with the nearest flop before it that is no first stage.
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
        # Wire the chain
        # SDFH has QN only, so every stage inverts.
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
            # Check SE through placement's buffers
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

# Compare by x
proc flow::by_x {a b} {
    set xa [lindex [flow::centre $a] 0]
    set xb [lindex [flow::centre $b] 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}

# Restitch the chains by clock arrival
# A hop from a flop to one that the tree clocks later needs hold padding in
# shift, so after the tree each chain keeps its flops and its ports but runs
# from its latest leaf group to its earliest. Flops that share a leaf net
# form a group. The next group is the nearest of those within the tolerance
# of the latest one left, so no hop reaches a flop clocked more than the
# tolerance later, and no lockup latch is needed.
proc flow::read_chains {file} {
    set fh [open $file]
    set chains {}
    foreach line [split [read $fh] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> k clock length]} {
            set current $k
            dict set chains $k [dict create clock $clock flops {}]
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} { flow::fail "chain $current: no flop $name" }
            dict with chains $current { lappend flops $inst }
        }
    }
    close $fh
    return $chains
}

# Sum the hop lengths of a chain in um
proc flow::hop_length {flops} {
    set total 0.0
    set last ""
    foreach inst $flops {
        set here [flow::centre $inst]
        if {$last ne ""} {
            set total [expr {$total + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    return $total
}

# Remove buffers left with no load
proc flow::drop_dead_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} return
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
        set in [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $in
    }
}

proc flow::restitch_by_arrival {old_report new_report corner tolerance} {
    set block [ord::get_db_block]
    set chains [flow::read_chains $old_report]
    set firsts [flow::first_stages [flow::flops_by_domain]]
    set outs [flow::scan_ports $::cfg::scan_out_port]
    set fh [open $new_report w]
    puts $fh "# chain port clock length head tail"
    set report {}
    dict for {k chain} $chains {
        set clock [dict get $chain clock]
        set flops [dict get $chain flops]
        set head [lindex $flops 0]
        set tail [lindex $flops end]

        # Group the flops by leaf net
        set groups {}
        foreach inst $flops {
            set clk [$inst findITerm CLK]
            set time [flow::arrival [sta::db_to_sta_pin $clk] $corner $clock]
            if {$time eq ""} { flow::fail "no $clock arrival at [$inst getName] at $corner" }
            dict lappend groups [[$clk getNet] getName] [list $inst $time]
        }
        set keyed {}
        dict for {net members} $groups {
            set sum 0.0
            foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
            lappend keyed [list $net [expr {$sum / [llength $members]}] [lmap member $members { lindex $member 0 }]]
        }

        # Order the groups, latest first
        set position [flow::centre $head]
        set order {}
        set worst_step 0.0
        set previous ""
        while {[llength $keyed]} {
            set latest [tcl::mathfunc::max {*}[lmap item $keyed { lindex $item 1 }]]
            set best -1
            set best_distance 1e30
            set i 0
            foreach item $keyed {
                if {[lindex $item 1] >= $latest - $tolerance} {
                    foreach inst [lindex $item 2] {
                        lassign [flow::centre $inst] x y
                        set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
                        if {$distance < $best_distance} { set best_distance $distance; set best $i }
                    }
                }
                incr i
            }
            set item [lindex $keyed $best]
            set keyed [lreplace $keyed $best $best]
            if {$previous ne ""} { set worst_step [expr {max($worst_step, [lindex $item 1] - $previous)}] }
            set previous [lindex $item 1]
            set members [flow::nearest_order [lindex $item 2] $position]
            lappend order {*}$members
            set position [flow::centre [lindex $members end]]
        }

        # Move a first stage off the tail
        set last [expr {[llength $order] - 1}]
        if {[dict exists $firsts [lindex $order $last]]} {
            for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
                if {![dict exists $firsts [lindex $order $j]]} break
            }
            set moved [lindex $order $last]
            set order [lreplace $order $last $last [lindex $order $j]]
            set order [lreplace $order $j $j $moved]
        }

        # Find the ends of the old chain
        set in_net [[$head findITerm SI] getNet]
        set out_bterm [dict get $outs $k]
        set out_net [$out_bterm getNet]
        set out_load $out_bterm
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set out_load [[$iterm getInst] findITerm A] }
        }
        lassign [flow::trace_source [$out_bterm getNet]] source inversions
        if {$source ne $tail || $inversions % 2} {
            flow::fail "chain $k: scan_out does not come from the tail [$tail getName]"
        }

        # Wire the chain anew
        set before [flow::hop_length $flops]
        set after [flow::hop_length $order]
        set prev $in_net
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $prev} {
                $si disconnect
                flow::drop_dead_buffers $old
                $si connect $prev
            }
            set prev [flow::output_net $inst QN]
        }
        if {$out_load eq $out_bterm} {
            flow::rewire_output $out_bterm $prev
        } elseif {[$out_load getNet] ne $prev} {
            set old [$out_load getNet]
            $out_load disconnect
            flow::drop_dead_buffers $old
            $out_load connect $prev
        }

        # Remove the stitch nets that no pin reads any more
        foreach inst $order {
            set net [[$inst findITerm QN] getNet]
            if {[string match scan_q_* [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                [$inst findITerm QN] disconnect
                odb::dbNet_destroy $net
            }
        }

        puts $fh "chain $k $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        foreach inst $order { puts $fh "  [$inst getName]" }
        flow::note [format "chain %d: %d flops in %d leaf groups, worst step to a later group %.1f ps at %s, hops %.0f um (%.0f before)" \
            $k [llength $order] [dict size $groups] $worst_step $corner $after $before]
    }
    close $fh
}
