# Moguer-SCE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# static drop is judged at 3 mW for each SRAM macro
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x256 = 3.0

# core clock, 1.06 GHz at SS, 0.63 V, 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# APB clock, 200 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# packed stream, the DMA abuts the block
[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# transcript port
[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# throughput: about 80,000 cycles a slice at four multipliers
[[goal]]
figure = "slice_cycles_at_four_multipliers"
value = "bench_slice_cycles * bench_multipliers / 4"
max = 84000

# last read of a round to its evaluations on the transcript port
[[goal]]
figure = "bench_max_eval_latency"
max = 24

# the block's outline, so that the derivative takes the block's place in the strip:
# die 625.05 x 125.01 um, 5:1 at 52% start utilization
[[goal]]
figure = "die_area_um2"
min = 78130
max = 78145
