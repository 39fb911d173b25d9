# ============================================================================
# dfdiv_shift.sdc
# Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 10000

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is high in shift mode, so every scan flop captures SI and every
# clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift mode, so the reset pins drive the domain resets
# past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# ----------------------------------------------------------------------------
# Core ports and chains 0 to 10 (clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set core_inputs       [concat [get_ports -filter "direction == input" issue_*] [get_ports kill] $core_scan_inputs]
set core_outputs      [concat [get_ports {result_* issue_ready}] $core_scan_outputs]

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Register port and chain 11 (reg_clk)
# ----------------------------------------------------------------------------

set register_clock   [at_mean_arrival reg_clk]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[11]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[11]}]

set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# With test_mode high the reset pins drive the synchronous resets and the
# port gating directly. Test equipment changes them only between shifts, so
# their paths keep a bound of one clk period and no edge timing.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Reset changes are not aligned to a clock edge, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register port handshake
# ----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Request and acknowledge pass two-stage
# synchronizers, and address, write data and read data are held stable
# while they cross, so reg_clk to clk paths are bounded to one clk period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge, read data and core reset flag cross back to reg_clk under
# the same handshake, with the same bound.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No edge pair of the two asynchronous clocks defines a hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No edge pair defines a hold check in the reverse direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
