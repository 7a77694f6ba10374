# Stage scan: every flip-flop swapped for its scan twin (cfg::scan_swap),
# after the floorplan and before placement.
#
# The ASAP7 scan flops (SDFH) have QN only, like the DFFHQN that synthesis
# maps to, so D, CLK and QN keep their nets and each chain inverts at every
# stage. No scan flop has an asynchronous reset; the design has none either,
# and any flop without a twin stops the stage. SE goes to scan_en at once;
# SI stays open until the chains are stitched after the first placement
# (place.tcl).

source [file join [file dirname [info script]] setup.tcl]
flow::begin scan
flow::load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# scan_en: the port's net (clock gates' test enables already use it)
set se_term [$block findBTerm $cfg::scan_en_port]
if {$se_term eq "NULL"} { flow::fail "no port $cfg::scan_en_port" }
set se_net [$se_term getNet]
if {$se_net eq "NULL"} {
    set se_net [odb::dbNet_create $block $cfg::scan_en_port]
    $se_term connect $se_net
}

# masters: plain flop -> scan twin
set twin {}
foreach {plain scan} $cfg::scan_swap {
    set pm [$db findMaster $plain]
    set sm [$db findMaster $scan]
    if {$sm eq "NULL"} { flow::fail "no master $scan" }
    dict set twin $plain $sm
}

# every sequential instance must have a twin (or already be a scan flop)
set to_swap {}
set odd {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twin $master]} {
        lappend to_swap $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend odd "[$inst getName] ($master)"
    }
}
if {[llength $odd]} {
    flow::fail "[llength $odd] flops or latches have no scan twin, such as [lrange $odd 0 4]"
}

set swapped 0
foreach inst $to_swap {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [dict get $twin $master] $name]
    if {$new eq "NULL"} { flow::fail "could not create the scan twin of $name" }
    dict for {pin net} $nets {
        set iterm [$new findITerm $pin]
        if {$iterm eq "NULL"} { flow::fail "[$new getName]: the twin has no pin $pin" }
        $iterm connect $net
    }
    [$new findITerm SE] connect $se_net
    incr swapped
}
global_connect
flow::note "$swapped flops swapped for scan flops; SE on $cfg::scan_en_port"

flow::save scan
