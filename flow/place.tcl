# Placement stage

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stitch.tcl]
flow::begin place
flow::load_stage scan
set dir [flow::stage_dir place]

# Place, stitch the chains, place again
global_placement -timing_driven -density $cfg::place_density
flow::stitch_chains $dir/scan_chains.txt

# Buffer the ports
# buffer_ports leaves out the clock inputs and the inputs held by case
# analysis in the functional mode, but these switch too (scan_clk, scan_en,
# test_mode), so each gets a buffer of its own beside its pin. core_clk
# alone drives its clock mux directly: a buffer there adds to the insertion
# of every core register, which is already at its 350 ps limit.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] eq "core_clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer_$name -net_name ${name}_buffered
    incr port_buffers
}
flow::note "$port_buffers inputs buffered beside buffer_ports"

global_placement -incremental -timing_driven -density $cfg::place_density

# Move the input registers of some ports beside their pins
# FLOW_PORT_REGISTERS names input ports whose cells up to the first
# register are moved next to the pin, and the clock tree stage legalises
# them there. Timing-driven placement pulls such a register towards its
# loads, and the port's input then spends on the wire the margin that the
# chip was given. The wire moves to the register's output, which has a
# whole cycle.
if {[info exists ::env(FLOW_PORT_REGISTERS)]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [get_ports $::env(FLOW_PORT_REGISTERS)] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set insts {}
        foreach cell [get_fanout -from $port -only_cells -flat] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL"} { lappend insts $inst }
        }
        if {![llength $insts] || [llength $insts] > 8} {
            flow::fail "port [get_full_name $port] reaches [llength $insts] cells up to its registers"
        }
        foreach inst $insts {
            set master [$inst getMaster]
            set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$master getWidth]))}]
            set y [expr {max([$core yMin], min($pin_y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
            $inst setLocation $x $y
            incr moved
        }
    }
    flow::note "$moved cells moved beside the pins of $::env(FLOW_PORT_REGISTERS)"
}

# Repair slew, load and fanout
# The functional mode holds scan_en and test_mode constant, and the timer
# gives a constant net no slew, so the repair would pass over their trees.
# Their case analysis is lifted for it. The margins cover the routed wires,
# which on the scan enable tree came out up to 20% above this estimate.
set switching [get_ports {scan_en test_mode}]
unset_case_analysis $switching
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $switching

# Report timing at the slow corner
# Clocks are still ideal and the parasitics come from placement.
estimate_parasitics -placement
report_checks -corner ss -path_delay max -group_path_count 3 -format end > $dir/timing_ss.rpt
report_checks -corner ss -path_delay max > $dir/worst_path_ss.rpt

# Record the setup slack
# The scene commands are tried first, and the older corner commands stand in
# where the scene is missing.
if {[catch {
    set scene [sta::find_scene ss]
    set wns [sta::worst_slack_scene $scene max]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
}]} {
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
}
set fh [open $dir/timing.txt w]
puts $fh "wns_ss [sta::format_time $wns 2]"
puts $fh "tns_ss [sta::format_time $tns 2]"
close $fh
flow::note "setup at ss after placement: WNS [sta::format_time $wns 2], TNS [sta::format_time $tns 2] (ps)"
report_wns
report_tns

flow::save place
