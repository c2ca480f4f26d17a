# Kauri-QM frame queue manager: limits of the specification

kind = "block"
kit = "asap7"

# planned size, corrected from about 50,000 after the first synthesis at
# four work queues per channel, the low end of the allowed range
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis, per instance
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0
fakeregfile_128x64 = 2.0
fakeram_32x46 = 1.0

# one clock: 900 MHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west command ports (portal network)
[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# east channel ports (dispatch network)
[[timing.port]]
name = "chan*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# east response port, beside the channel ports
[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained even enqueue/dequeue mix over 256 frame queues
[[goal]]
figure = "bench_mix_commands_per_cycle"
min = 0.9

# west port register to east port register, no contention
[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 10

# outline fixed at RTL freeze: a 3:1 die of 434.16 x 144.72 um, whose core
# of 429.84 x 140.40 um holds the first synthesis at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 62831.0
max = 62832.5

# 16 x 256x64, 4 x 256x128, 2 x 128x64 1R1W and 1 x 32x46
[[goal]]
figure = "macro_area_um2"
min = 17483.0
max = 17484.5
