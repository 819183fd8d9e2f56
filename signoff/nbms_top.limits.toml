# ----------------------------------------------------------------------
# nbms_top.limits.toml
# Sign-off limits of the top level
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own planned 12,000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.98039            # 1.02 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# Detector ports take 345 ps at 1.02 GHz and 330 ps at 1.06 GHz,
# so the lower share of the period serves both revisions.
[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_pct = [0.0, 34.97]
output_pct = [0.0, 34.97]

# Decoder ports take 440 ps at 1.02 GHz and 425 ps at 1.06 GHz.
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_pct = [0.0, 44.87]
output_pct = [0.0, 44.87]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0              # this level's share of the 3% static drop

[routing]
top_layer = "M7"

# Throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_edge_write_cycles"
max = 3072

[[goal]]
figure = "bench_edge_read_cycles"
max = 3072

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

[[goal]]
figure = "bench_merge_visible_cycles"
max = 9

[[goal]]
figure = "bench_detector_in_cycles"
max = 4096

[[goal]]
figure = "bench_detector_out_cycles"
max = 4096

# Frozen outline of the top, as the bounding rectangle of the notched die
[[goal]]
figure = "die_area_um2"
min = 59500.3
max = 59500.5
