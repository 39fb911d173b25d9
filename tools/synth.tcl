# ============================================================================
# synth.tcl
# gatesyn synthesis of dfdiv at the slow corner
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top           [setting DESIGN_NAME dfdiv]
set results       [setting RESULTS_DIR build/synth]
set reports       [setting REPORTS_DIR $results]
set width         [setting DIGITS_PER_PASS 12]
file mkdir $results $reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count [setting NUM_CORES 4]

# Kit cells first so that they set the units, the SRAM view last.
read_liberty {*}[setting LIB_FILES]
read_lef {*}[setting LEF_FILES]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
set_dont_use [setting DONT_USE_CELLS]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Equal and constant registers stay, so that the netlist pairs register by
# register with the RTL in the sign-off equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter DIGITS_PER_PASS=$width {*}[setting VERILOG_FILES]
read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] [setting SDC_FILE]

# The clock gates in the SRAM wrappers are instantiated cells. Keep them as
# written even where synthesis finds an enable that is always true.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Registers that load through an enable get a clock gate for each enable of
# at least SYNTH_GATE_MIN_BITS bits, so that they take no clock while they
# hold. The scan swap joins each gate's test enable to scan_en.
set gate_cell [setting SYNTH_GATE_CELL]
if {$gate_cell ne ""} {
    unset_dont_use $gate_cell
    set_clock_gating -cells $gate_cell -min_bits [setting SYNTH_GATE_MIN_BITS 16] \
        -except [setting SYNTH_GATE_EXCEPT]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The leakiest twin of a cell counts as this share larger, so SLVT is taken
# only where the slack calls for it.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# The inner stages guide eqcheck from the RTL to the routed netlist.
set stages [setting STAGES_DIR]
synthesize -effort [setting SYNTH_EFFORT medium] {*}[expr {$stages eq "" ? {} : [list -stages $stages]}]

report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt

write_netlist $results/$top.v
write_register_record -flat $reports/synth_registers.tsv
