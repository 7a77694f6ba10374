# Place-and-route hooks

# Pad only the ends that miss hold
# laypnr's -hold_missed_only leaves the ends that meet hold as they are, so
# a late repair on the global routes costs buffers only where hold fails.
proc flow::repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
