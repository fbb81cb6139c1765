# ==============================================================================
# jde_top.sdc : clocks and derates of the view test top
# ==============================================================================

# Times in ps. The top's own ports are left unconstrained, because only the
# paths between the port flops and the macro are timed.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_smp runs at the level's period, which the fast grade shortens.
create_clock -name clk_smp  -period $::env(JDE_SMP_PERIOD_PS) [get_ports clk_smp]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_propagated_clock [all_clocks]

# Clock spine and ring clock buffers of the chip. A session that sets
# ideal_clock_ports drives the clock ports ideally instead, which leaves out
# the driver's view of the macro's clock pin.
if {![info exists ::ideal_clock_ports] || !$::ideal_clock_ports} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_smp clk_ring}]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

# The macro's model holds its delays without derate and its checks with it,
# so these derates serve the model as they serve a cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
