# Noatak-CFE slice partition: limits from the block specification

kind = "block"
kit = "asap7"
cells = 52000                          # ceiling: twice the specification's 26,000 per slice

[limits]
ir_drop_pct = 0.4                      # slice share of 2.4% at peak (3% at 1.25 x peak)

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_p23off"]
period_ns = 0.840                      # 1,190 MHz core clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                       # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 9.0

[[goal]]
figure = "bench_event_interval_cycles"     # sustained workload, cycles per accepted event
max = 2.0

[[goal]]
figure = "bench_max_record_latency_cycles" # event accepted to second record beat, worst run
max = 12

[[goal]]
figure = "die_area_um2"                    # outline at RTL freeze: 54% starting utilization of the slice
max = 10250
