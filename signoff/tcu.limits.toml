# Alrakis-TCU transaction checkpoint unit, limits of the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW assumed for each SRAM macro
[power]
macro_mw = { fakeregfile_64x64 = 2.5, fakeregfile_128x64 = 2.5, fakeregfile_32x46 = 2.5 }

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# functional ports by interface
[[timing.port]]
name = ["lsu_*", "snp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# test ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# throughput and latency, from the workload run
[[goal]]
figure = "bench_drain_bytes_per_cycle"
min = 32

[[goal]]
figure = "bench_load_latency_cycles"
max = 6

# outline at RTL freeze, 52% utilization of the L: 140.40 um square bounding box
[[goal]]
figure = "die_area_um2"
max = 19713
