# Monarch-IMD 1.2 GHz speed grade, flat on ASAP7: the partition hand-off
# sheet's limits with the core clock at 1.2 GHz and the config clock at 600 MHz

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M7"             # the block's own grid ends on M7; M8 and M9 carry the SoC top's grid

[power]
macro_mw = { fakeram_256x128 = 4.37 }  # each SRAM taken as 4 mW at 1.1 GHz, scaled to 1.2 GHz and rounded up

# ---------------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833              # core clock, 1.2 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.666              # config clock, 600 MHz, divided from the core clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------------------

# The outside delays are the neighbours' clock-to-output and the SoC's
# wires, which do not shrink with the period, so they stay as at 1.1 GHz.

[[timing.port]]
name      = "job_*"                 # north, motion search
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name      = "tile_*"                # west, DMA across the die
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "dec_*"                 # east, entropy packer
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "s_axi_*"               # south, AXI4-Lite on the config clock
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# ---------------------------------------------------------------------------
# Throughput, from the bench's sustained workload
# ---------------------------------------------------------------------------

[[goal]]
figure = "subpel_lane_cycles"       # 16x16 sub-pixel candidate: 96 cycles per kernel at 4 lanes
value  = "bench_subpel_cycles * bench_lanes"
max    = 384

[[goal]]
figure = "fullpel_lane_cycles"      # 16x16 full-pixel candidate: 64 cycles at 4 lanes
value  = "bench_fullpel_cycles * bench_lanes"
max    = 256

[[goal]]
figure = "bench_superblock_cycles" # all-8x8 superblock, every candidate, with its window load
max    = 35948

# ---------------------------------------------------------------------------
# Outline, the released block's footprint
# ---------------------------------------------------------------------------

# The speed grade takes the released block's place on the SoC floorplan:
# the outline fixed at RTL freeze, 272.592 x 170.370 um
[[goal]]
figure = "die_area_um2"
max    = 46442
