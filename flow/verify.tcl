# Check run after placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
set mode $::env(CHECK_MODE)
flow::begin place
set dir [flow::stage_dir place]

# Run the checks of one mode
# The func run must come first, because it writes the list of endpoints that
# the shift run compares with its own. An endpoint passes when either mode
# times it.
switch $mode {
    func {
        flow::load_stage place $::env(FUNC_SDC)
        flow::verdict "macro placement" [flow::check_macros]
        flow::verdict "supplies" [flow::check_supplies]
        flow::verdict "func constraints" [flow::check_unmatched func]
        set fh [open $dir/unconstrained.func.txt w]
        puts $fh [join [flow::unconstrained_endpoints $dir/check_setup.func.rpt] "\n"]
        close $fh
    }
    shift {
        flow::load_stage place $::env(SHIFT_SDC)
        flow::verdict "shift constraints" [flow::check_unmatched shift]
        set shift [flow::unconstrained_endpoints $dir/check_setup.shift.rpt]
        set fh [open $dir/unconstrained.func.txt]
        set func [split [string trim [read $fh]] "\n"]
        close $fh
        set both {}
        foreach name $shift {
            if {$name in $func} { lappend both $name }
        }
        flow::note "untimed endpoints: func [llength $func], shift [llength $shift], both [llength $both]"
        flow::verdict "unconstrained endpoints" [lmap name $both { format "%s is timed in neither mode" $name }]
    }
    default { flow::fail "CHECK_MODE must be func or shift" }
}
