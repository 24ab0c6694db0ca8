# Petrel-CPG top level, twelve pairs, metal-only ECO rehearsal: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                  # ceiling: twice the planned 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop budget

[routing]
top_layer = "Metal5"           # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # top grid on Metal5, TopMetal1 and TopMetal2

# Clocks by mode
[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 6.667              # 150 MHz sample clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 10.0               # 100 MHz fabric clock, asynchronous to clk_sample
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_sample"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.3]

# DAC interface link, east edge
[[timing.port]]
name = "dac_*"
modes = ["func"]
input_pct = [0.0, 65.0]        # 4.33 ns of 6.667 ns
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Host streams, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Epoch pulse, west edge
[[timing.port]]
name = "epoch_pulse"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, from the top-level bench's workload
[[goal]]
figure = "bench_output_words_per_cycle"     # valid 64-bit output words per sample cycle
min = 1.0

[[goal]]
figure = "bench_epoch_update_cycles_per_pair"
max = 4.0

[[goal]]
figure = "bench_epoch_latency_cycles"       # epoch_pulse sampled to parameter registers loaded
max = 5.0

[[goal]]
figure = "bench_phase_to_output_cycles"     # phase register to dac_data
max = 12.0

# Outline of the whole block
[[goal]]
figure = "die_area_um2"
max = 7000000.0                # the 7 mm2 limit of the whole outline
