# ==============================================================================
# jde_shift.sdc : scan shift constraints of the jitter engine
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set shift_period 10000.0

create_clock -name clk_smp  -period $shift_period [get_ports clk_smp]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set clock_ports [get_ports {clk_smp clk_ring}]
set data_inputs [get_ports {rst_smp_n rst_ring_n smp_* m_axis_tready ring_in_* ring_node_id[*] scan_en scan_in[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# clk_smp ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set smp_clock [at_mean_arrival clk_smp]

set smp_inputs  [get_ports {rst_smp_n smp_data[*] smp_valid m_axis_tready scan_en scan_in[0] scan_in[1] scan_in[2]}]
set smp_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$smp_clock -max 4500 $smp_inputs
set_input_delay  {*}$smp_clock -min 0    $smp_inputs
set_output_delay {*}$smp_clock -max 4500 $smp_outputs
set_output_delay {*}$smp_clock -min 0    $smp_outputs

# ------------------------------------------------------------------------------
# clk_ring ports
# ------------------------------------------------------------------------------

set ring_clock [at_mean_arrival clk_ring]

set ring_inputs  [get_ports {rst_ring_n ring_in_* ring_node_id[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_* scan_out[3]}]
set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_smp_n rst_ring_n}]

# Each reset enters a two-flop synchronizer in every domain that uses it. The
# bound covers the tester's 4.5 ns and the wire within one shift period.
set_max_delay -ignore_clock_latency $shift_period -from $reset_ports

# The synchronizer's first stage resolves any hold miss on an asynchronous edge.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossing between clk_ring and clk_smp
# ------------------------------------------------------------------------------

# Both clocks come from the tester, but the functional crossings between them
# keep their synchronizers and the same bound as in functional mode, scaled to
# the shift period. The chains never cross, since each domain has its own.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# The acknowledge and the read data back to clk_ring take the same bound.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_smp] -to [get_clocks clk_ring]

# The clocks are not phase-related, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# The same holds from clk_smp to clk_ring.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
