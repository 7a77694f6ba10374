# Place-and-route hooks

# Pad only the ends that miss hold
# laypnr's -hold_missed_only leaves the ends that meet hold as they are, so
# a late repair on the global routes costs buffers only where hold fails.
proc flow::repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Estimate from the extraction rules
# laypnr's estimates use the layer RC alone until an extraction rules file
# is named (EST-0322); with it they foretell the extraction that sign-off
# makes. -flow keeps the rules when a platform script sets the RC again.
proc flow::estimate_rules {} {
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
