# Layout flow setup

source [file join [file dirname [info script]] config.tcl]

# Take the settings from the Makefile
namespace eval flow {
    variable root     $::env(FLOW_ROOT)
    variable build    $::env(FLOW_BUILD)
    variable platform $::env(PLATFORM_DIR)
    variable threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
    variable top      $::cfg::top
}

# Messages
proc flow::note {text} { puts "flow: $text" }

# Repair hold where it misses
# Plain OpenROAD pads every end under the margin. The tool layer may give a
# repair that pads only the ends that miss (FLOW_HOOKS).
proc flow::repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin
}

# Tie the estimates to extraction
# Plain OpenROAD estimates wires from the layer RC alone. The tool layer may
# have its estimates foretell the extraction rules (FLOW_HOOKS).
proc flow::estimate_rules {} {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc flow::fail {text} {
    puts "ERROR: flow: $text"
    exit 1
}

# Units
proc flow::um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc flow::dbu {um} {
    set per [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {int(round($um * $per))}
}
# Snap to a grid
proc flow::snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc flow::snap_up   {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Start a stage
proc flow::begin {stage} {
    variable threads
    set_thread_count $threads
    file mkdir [flow::stage_dir $stage]
    flow::note "stage $stage, $threads threads"
}

proc flow::stage_dir {stage} {
    variable build
    return [file join $build $stage]
}

# Read the LEFs
proc flow::read_lefs {} {
    variable platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::cfg::vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach {role master} $::cfg::masters {
        read_lef $platform/lef/$master.lef
    }
}

# Read the Liberty at every corner
# The macros' one typical view stands in at each corner.
proc flow::read_libs {} {
    variable platform
    set dir $platform/lib/NLDM
    define_corners {*}[dict keys $::cfg::corners]
    dict for {corner tag} $::cfg::corners {
        foreach vt $::cfg::vts {
            set v ${vt}VT
            foreach file [list INVBUF_${v}_${tag}_nldm_220122.lib.gz SIMPLE_${v}_${tag}_nldm_211120.lib.gz \
                              AO_${v}_${tag}_nldm_211120.lib.gz OA_${v}_${tag}_nldm_211120.lib.gz \
                              SEQ_${v}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $dir/asap7sc7p5t_$file
            }
        }
        foreach {role master} $::cfg::masters {
            read_liberty -corner $corner $dir/$master.lib
        }
    }
}

# Set the wire RC
# The platform gives M8 and M9 no resistance, which stops the power
# analysis, so they get one here. Clock wires are priced on M5, where the
# tree is routed. The estimates then take the extraction rules where the
# tool layer can.
proc flow::wire_rc {} {
    variable platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    flow::estimate_rules
}

# Bar cells from sizing and repair
# Besides the platform's list, this bars flops without a scan twin, new clock
# gates and every sequential cell but LVT.
proc flow::bar_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DFFASRHQN*
        DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
        DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
}

# Set the routing layers
proc flow::routing_layers {} {
    lassign $::cfg::signal_layers low high
    lassign $::cfg::clock_layers clow chigh
    set_routing_layers -signal $low-$high -clock $clow-$chigh
}

# Open the synthesized netlist
proc flow::load_netlist {netlist} {
    variable top
    flow::read_lefs
    flow::read_libs
    read_verilog $netlist
    link_design $top
    flow::after_load
}

# Open an earlier stage
# The functional constraints are read unless another SDC is given.
proc flow::load_stage {stage {sdc ""}} {
    variable top
    set odb [file join [flow::stage_dir $stage] $top.odb]
    if {![file exists $odb]} { flow::fail "no database from stage $stage ($odb)" }
    flow::read_libs
    read_db $odb
    flow::after_load $sdc
    flow::routing_layers
}

# Finish loading
proc flow::after_load {{sdc ""}} {
    flow::wire_rc
    flow::bar_cells
    if {$sdc eq ""} { set sdc $::env(FUNC_SDC) }
    flow::read_constraints $sdc
}

# Read the constraints
# The object queries are wrapped while the SDC is read, so every query that
# matches nothing lands in flow::unmatched for the checks after placement.
namespace eval flow { variable unmatched {} }
proc flow::read_constraints {sdc} {
    variable unmatched
    set unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach cmd $queries {
        rename ::$cmd ::flow::real_$cmd
        proc ::$cmd {args} [string map [list CMD $cmd] {
            set found [uplevel 1 [list ::flow::real_CMD {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { lappend ::flow::unmatched "CMD $args" }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach cmd $queries {
        rename ::$cmd {}
        rename ::flow::real_$cmd ::$cmd
    }
    if {$failed} { flow::fail "reading $sdc: $message" }
}

# Save a stage
# The DEF goes beside the database for the tools that can read only DEF.
proc flow::save {stage} {
    variable top
    set dir [flow::stage_dir $stage]
    write_db  $dir/$top.odb
    write_def $dir/$top.def
    write_verilog $dir/$top.v
    flow::note "saved $dir/$top.odb and $top.def"
}

# Find the macros of a role
# They are sorted by name, so a tile always gets the same banks.
proc flow::macros_of {role} {
    set master [dict get $::cfg::masters $role]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    set found [lsort -command flow::by_name $found]
    set want [dict get $::cfg::counts $role]
    if {[llength $found] != $want} {
        flow::fail "$want instances of $master expected ($role), found [llength $found]"
    }
    return $found
}

proc flow::by_name {a b} { string compare [$a getName] [$b getName] }

# Find all macros
proc flow::all_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Get the core box in um
proc flow::core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    list [flow::um [$box xMin]] [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]
}

# Tell logic cells from taps and fill
proc flow::is_logic_cell {master} {
    set type [$master getType]
    expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# Sum the cell and macro areas
proc flow::cell_areas {} {
    set std 0.0
    set macro 0.0
    set per [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $per / $per}]
        if {[$master isBlock]} {
            set macro [expr {$macro + $area}]
        } elseif {[flow::is_logic_cell $master]} {
            set std [expr {$std + $area}]
        }
    }
    list $std $macro
}
