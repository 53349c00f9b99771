# Moire-L1D top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 29000                  # twice the top's own planned 14,500

[[corner]]
name = "SS"                    # setup and hold, 0.63 V, 100 C
[[corner]]
name = "TT"
[[corner]]
name = "FF"                    # hold

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget; each partition takes the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0               # register ring, 100 MHz, asynchronous to the core clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111              # core clock, 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.500]        # request from the load-store unit
output_ns = [0.0, 0.450]       # response and request ready
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 0.610]        # fill, beyond the core's crossbar
output_ns = [0.0, 0.610]       # miss and write-through requests
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["l2tlb_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lines_per_kcycle"     # sustained load hits: one 128-byte line per cycle
min = 990

[[goal]]
figure = "bench_load_hit_latency"     # acceptance to response, in core cycles
max = 8

[[goal]]
figure = "die_area_um2"               # 2:1 outline frozen with the RTL: partitions at 56%, channels under 10 um
max = 175300
