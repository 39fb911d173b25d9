# ============================================================================
# slack_histogram.tcl
# Setup endpoints near zero slack at one corner
# ============================================================================

foreach lib $::env(HISTOGRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(HISTOGRAM_DB)
read_sdc $::env(HISTOGRAM_SDC)
read_spef $::env(HISTOGRAM_SPEF)

set within {10 0 20 0 50 0}
set total 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    incr total
    foreach bound {10 20 50} {
        if {$slack < $bound} {
            dict incr within $bound
        }
    }
}
if {$total == 0} {
    error "no timed endpoints"
}
puts [format "Histogram: worst %.1f ps, endpoints within 10 ps %d, 20 ps %d, 50 ps %d of %d" \
    [worst_slack -max] [dict get $within 10] [dict get $within 20] [dict get $within 50] $total]
