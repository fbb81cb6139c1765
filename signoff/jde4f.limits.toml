# Gotland-JDE jitter decomposition engine, fast grade of the four-lane
# engine at 1.25 GHz: limits from the specification. One flat level. Times in
# ns, loads in fF.

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 standard cells of four lanes; sign-off allows 1.5 times

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the chip grid

[power]
macro_mw.fakeregfile_128x64 = 3.35  # each of the eight bank macros: 3 mW at 1.125 GHz, scaled to 1.25 GHz

# Clocks by mode. The first entry that matches a clock binds.

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.8                     # 1.25 GHz, ADC rate of 20 GS/s over sixteen
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0                    # 100 MHz, asynchronous to clk_smp
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz on every clock
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface and mode. Clock ports first, so that their driver binds in both modes.

[[timing.port]]
name = ["clk_smp", "clk_ring"]
driver = "BUFx8_ASAP7_75t_L"        # clock spine and ring clock buffers

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.36]              # deinterleaver abuts
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]             # memory controller across the die
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput from the sustained workload, latency from every run that prints it.

[[goal]]
figure = "bench_lane_edges_per_cycle"   # FIGURE lane_edges_per_cycle: timed edges per lane per cycle
min = 1.0

[[goal]]
figure = "bench_max_stream_latency_cycles"  # FIGURE stream_latency_cycles, worst over the runs that print it
max = 24

# Outline fixed at the fast grade's RTL freeze: 190.944 x 127.296 um, 1.5:1,
# derived at 54% from the routed area of the first layout and routed at 52.8%.

[[goal]]
figure = "die_area_um2"
max = 24307
