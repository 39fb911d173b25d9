# ============================================================================
# dfdiv_func.sdc
# Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period     851
set register_period 10000

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is low in functional mode, so every scan flop captures D.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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
# Issue and kill (clk)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set issue_inputs [get_ports -filter "direction == input" issue_*]

set_input_delay {*}$core_clock -max 383 $issue_inputs
set_input_delay {*}$core_clock -min 0   $issue_inputs
set_input_delay {*}$core_clock -max 468 [get_ports kill]
set_input_delay {*}$core_clock -min 0   [get_ports kill]

# ----------------------------------------------------------------------------
# Result (clk)
# ----------------------------------------------------------------------------

set result_outputs [get_ports {result_* issue_ready}]

set_output_delay {*}$core_clock -max 426 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

set register_clock [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# With scan_en low no flop captures SI, so scan_in has no functional budget
# and keeps only a bound of one clk period.
set_max_delay $core_period -from [get_ports scan_in*]
# scan_out carries no data with scan_en low, so the last flop of each chain
# keeps only a bound of one clk period to it.
set_max_delay $core_period -to [get_ports scan_out*]
# scan_in is held static in functional mode and has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# scan_out is not sampled in functional mode and has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n clear the reset synchronizers asynchronously and are
# released through them, so their paths keep only a bound of one clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [all_registers -async_pins]
# Assertion is asynchronous, so the reset pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The core reset span gates issue_ready, and through transfer the D pins of
# accept and issue_ready_reg. rst_n enters on the south edge, far from
# issue_ready, so its lead is longer than one clk period. A fall that leads
# a clk edge by 1,000 ps is seen at that edge. The bound counts the output
# budget of 426 ps, and the 26 ps of setup uncertainty, which a maximum
# delay leaves out, are taken off it. The core's register then sees
# issue_ready low at that edge with its setup kept, and accept and
# issue_ready_reg see transfer low at the same edge.
set_max_delay [expr {1000 - 26}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Register port handshake
# ----------------------------------------------------------------------------

# clk and reg_clk are asynchronous. Request and acknowledge pass two-stage
# synchronizers, and address, write data and read data are held stable
# while they cross, so reg_clk to clk paths are bounded to one clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge, read data and core reset flag cross back to reg_clk under
# the same handshake, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No edge pair of the two asynchronous clocks defines a hold check.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No edge pair defines a hold check in the reverse direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
