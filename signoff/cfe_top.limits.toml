# Noatak-CFE top level: limits from the block specification

kind = "block"
kit = "asap7"
cells = 32000                          # ceiling: twice the specification's 16,000 at the top

[limits]
ir_drop_pct = 2.0                      # top share of 2.4% at peak (3% at 1.25 x peak), per rail

[[timing.clock]]
name = ["clk"]
modes = ["func", "func_p23off"]
period_ns = 0.840                      # 1,190 MHz core clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "func_p23off"]
period_ns = 1.333                      # 750 MHz AHB fabric clock
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                       # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ev*"]
modes = ["func", "func_p23off"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "func_p23off"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["h*"]
modes = ["func", "func_p23off"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeram_256x128 = 9.0
macro_mw.fakeram_256x64 = 5.0

[[goal]]
figure = "bench_event_interval_cycles"     # sustained workload, worst slice, cycles per accepted event
max = 2.0

[[goal]]
figure = "die_area_um2"                    # the outline that 54% starting utilization gives: the synthesized top's cells and SRAMs
max = 58312                                 # (3,376.7 + 5,493.7 um2) / 0.54, plus four slices of 10,246.2 um2 and the 900 um2 keep-out
