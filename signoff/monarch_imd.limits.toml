# Monarch-IMD, flat on ASAP7: limits from the partition hand-off sheet

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the planned 50,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M7"             # the block's own grid ends on M7; M8 and M9 carry the SoC top's grid

[power]
macro_mw = { fakeram_256x128 = 4.0 }   # each SRAM taken as 4 mW at 1.1 GHz

# ---------------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909              # core clock, 1.1 GHz
uncertainty_ns = [0.008, 0.027]     # hold, setup

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.818              # config clock, 550 MHz, divided from the core clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------------------
# Port budgets, functional mode
# ---------------------------------------------------------------------------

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
figure = "bench_superblock_cycles" # all-8x8 superblock, every candidate, with its window load: 4K30 per instance
max    = 35948

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ---------------------------------------------------------------------------

# 54 % starting utilization: 24,472 um2 of cells and SRAMs at the frozen
# netlist's first placement need a 45,319 um2 core, which a 1.6:1 die with a
# 2.16 um core margin encloses in 47,230 um2
[[goal]]
figure = "die_area_um2"
max    = 47230
