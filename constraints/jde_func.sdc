# ==============================================================================
# jde_func.sdc : functional-mode constraints of the jitter engine
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The level's period of clk_smp: 888.889 ps, or 800 ps for the fast grade.
# The build and sign-off pass it in JDE_SMP_PERIOD_PS, and the constraints
# stop without it, so that no level is timed at another's period.
set smp_period $::env(JDE_SMP_PERIOD_PS)
set ring_period  10000.0

create_clock -name clk_smp  -period $smp_period  [get_ports clk_smp]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The layout flow sets JDE_SCAN_FREE to leave scan_en free, so that hold
# repair also covers the chain paths.
if {![info exists ::env(JDE_SCAN_FREE)]} {
    # Shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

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

# Sample word
set sample_ports [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$smp_clock -max 360 $sample_ports
set_input_delay {*}$smp_clock -min 0   $sample_ports

# Stream
set stream_inputs  [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay  {*}$smp_clock -max 450 $stream_inputs
set_input_delay  {*}$smp_clock -min 0   $stream_inputs
set_output_delay {*}$smp_clock -max 450 $stream_outputs
set_output_delay {*}$smp_clock -min 0   $stream_outputs

# Scan chains 0 to 2
set smp_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_en}]
set smp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$smp_clock -max 4500 $smp_scan_inputs
set_input_delay  {*}$smp_clock -min 0    $smp_scan_inputs
set_output_delay {*}$smp_clock -max 4500 $smp_scan_outputs
set_output_delay {*}$smp_clock -min 0    $smp_scan_outputs

# ------------------------------------------------------------------------------
# clk_ring ports
# ------------------------------------------------------------------------------

set ring_clock [at_mean_arrival clk_ring]

# Ring frames and node strap
set ring_inputs  [get_ports {ring_in_* ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# Scan chain 3
set ring_scan_inputs  [get_ports {scan_in[3]}]
set ring_scan_outputs [get_ports {scan_out[3]}]
set_input_delay  {*}$ring_clock -max 4500 $ring_scan_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_scan_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_scan_outputs
set_output_delay {*}$ring_clock -min 0    $ring_scan_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The tester shifts the chains in shift mode only, at 10 ns. In functional mode
# scan_en holds SI off, but the scan flops' unconditional checks still time the
# chain ends at the functional period, so these keep their hold checks alone.
set_false_path -setup -from [get_ports {scan_in[*]}]

if {[info exists ::env(JDE_SCAN_FREE)]} {
    # With scan_en free in the layout flow, it reaches the scan and clock-gate
    # enables at the functional period. It changes at the tester's pace, so
    # the flow times it for hold alone.
    set_false_path -setup -from [get_ports scan_en]

    # The tester reads the chain outputs in shift mode only. With scan_en
    # held low, as sign-off holds it, they stay low and need no exception.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set_input_delay {*}$smp_clock  0 [get_ports rst_smp_n]
set_input_delay {*}$ring_clock 0 [get_ports rst_ring_n]

set reset_ports [get_ports {rst_smp_n rst_ring_n}]

# Each reset enters a two-flop synchronizer in every domain that uses it. The
# bound keeps the port-to-synchronizer wire within one clk_smp period.
set_max_delay -ignore_clock_latency $smp_period -from $reset_ports

# The synchronizer's first stage resolves any hold miss on an asynchronous edge.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Mailbox crossing between clk_ring and clk_smp
# ------------------------------------------------------------------------------

# The request and acknowledge pass two-flop synchronizers, and address, data and
# read data are held while they are high. Bounding every crossing path to one
# clk_smp period settles the held word before the far side samples it, two of
# its own edges after the request or acknowledge changes.
set_max_delay -ignore_clock_latency $smp_period -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# The acknowledge and the read data back to clk_ring take the same bound.
set_max_delay -ignore_clock_latency $smp_period -from [get_clocks clk_smp] -to [get_clocks clk_ring]

# The clocks are asynchronous, so no hold relation between them exists.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_smp]

# The same holds from clk_smp to clk_ring.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_ring]
