# ECO 1: timing on the extracted wires

source [file join $::env(FLOW_ROOT) flow setup.tcl]
flow::begin timing
set ::clock_tree_built 1
set dir [flow::stage_dir timing]
set final $::env(ECO_FINAL)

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

# Open the final layout with its parasitics
flow::read_libs
read_db $final/$flow::top.odb
flow::after_load
set_propagated_clock [all_clocks]
foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $final/$flow::top.spef }

# Report both modes at SS and FF
set fh [open $dir/timing.txt w]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        set_mode shift
        flow::read_constraints $::env(SHIFT_SDC)
        set_propagated_clock [all_clocks]
        foreach corner [dict keys $::cfg::corners] { read_spef -corner $corner $final/$flow::top.spef }
    }
    foreach {corner side} {ss max ff min ss min ff max} {
        set line [format "%s %s %s %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] [worst $corner $side]]
        puts $fh $line
        flow::note $line
    }
    report_checks -corner ss -path_delay max -group_path_count 5 > $dir/setup_ss_$mode.rpt
    report_checks -corner ff -path_delay min -group_path_count 5 > $dir/hold_ff_$mode.rpt
}
close $fh
