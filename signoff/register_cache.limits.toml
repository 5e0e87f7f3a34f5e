# Register cache and bypass scoreboard: limits from the specification

kind = "block"
kit = "asap7"
cells = 230000                 # twice the corrected plan of about 115,000 synthesized cells at 24 entries

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5   # per SRAM at 875 MHz, for IR analysis

# Setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.142857           # 875 MHz
uncertainty_ns = [0.008, 0.034]
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz fabric
uncertainty_ns = [0.008, 0.034]
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.034]

# Ports in func: west edge (issue queue, rename)
[[timing.port]]
name = ["iq_*", "rn_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# East edge (writebacks in, operands out)
[[timing.port]]
name = ["wb_*", "ex_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: AHB-Lite on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# South edge: core clock, reset and test ports, and any other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_operands_per_cycle"
min = 6.0
[[goal]]
figure = "bench_writebacks_per_cycle"
min = 4.0
[[goal]]
figure = "bench_peak_backing_reads_per_cycle"
min = 8.0
[[goal]]
figure = "bench_max_hitmiss_latency_cycles"
max = 1.0
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 4.0
[[goal]]
figure = "bench_max_miss_latency_cycles"
max = 7.0

# Outline fixed at RTL freeze: 48% start utilization, 1.4:1, long edges west and east
[[goal]]
figure = "die_area_um2"
max = 40498.0                  # die 170.640 x 237.330 um, core 166.320 x 233.010 um
