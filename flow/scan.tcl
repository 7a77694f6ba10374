# Scan flop stage

source [file join [file dirname [info script]] setup.tcl]
flow::begin scan
flow::load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan_en net
# The clock gates' test enables are on it already.
set se_term [$block findBTerm $cfg::scan_en_port]
if {$se_term eq "NULL"} { flow::fail "no port $cfg::scan_en_port" }
set se_net [$se_term getNet]
if {$se_net eq "NULL"} {
    set se_net [odb::dbNet_create $block $cfg::scan_en_port]
    $se_term connect $se_net
}

# Look up the scan twins
set twin {}
foreach {plain scan} $cfg::scan_swap {
    set pm [$db findMaster $plain]
    set sm [$db findMaster $scan]
    if {$sm eq "NULL"} { flow::fail "no master $scan" }
    dict set twin $plain $sm
}

# Collect the flops to swap
# ASAP7 has no scan flop with an asynchronous reset, so any flop or latch
# without a twin stops the stage.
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

# Swap each flop for its twin
# SDFH has QN only, like the DFFHQN that synthesis maps to, so D, CLK and QN
# keep their nets. SE goes to scan_en now and SI stays open until the chains
# are stitched after the first placement.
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
