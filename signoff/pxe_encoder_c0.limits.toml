# Revision C0: the limits of every revision, B0's refinement rates, and power on the workload.
include = "signoff/pxe_encoder.limits.toml"

# RATE OF REVISION B0, kept by C0
# Figures printed by the testbench (Rashtel-PXE tile encoder specification, section Revision B0).
[[goal]]
figure = "bench_refine1_subblock_cycles"
max = 72

[[goal]]
figure = "bench_refine2_subblock_cycles"
max = 96

[[goal]]
figure = "bench_sweep_refine_subblock_cycles"
max = 96

[[goal]]
figure = "bench_sweep_detect_pixels_per_cycle"
min = 1.172

[[goal]]
figure = "bench_refine1_tile_cycles"
max = 320

# POWER
# Total power at the typical corner on the bench's workload run. Revision B0 draws 116.43 mW on that run.
[[goal]]
figure = "power_mw"
max = 90.0
