# Aizawl-MSD media surface defect scanner: limits from the specification.
# Sizes, utilization, skew, insertion delay and crossings are held by the
# project's own scripts and configuration, not here.

kind = "block"
kit = "sky130hd"
cells = 74000                        # ceiling: twice the planned 37,000 cells

[limits]
ir_drop_pct = 2.5                    # per rail

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # grid on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # estimate, typical-only model

# Clocks: uncertainty is [hold, setup]
[[timing.clock]]
name = ["clk_rd*"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_core*"]
modes = ["func", "shift", "capture"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_ring*"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Port budgets, counted from the mean clock arrival at the registers
[[timing.port]]
name = ["rd_*"]                      # sample bus: valid 4.0 ns after the edge, held 1.0 ns after the next
modes = ["func"]
input_ns = [1.0, 4.0]

[[timing.port]]
name = ["defect_valid", "defect_data*"]
modes = ["func"]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["defect_ready"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]                         # test controls, and every port the tester drives or strobes on scan_clk
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads at the boundary
[[timing.port]]
name = ["clk_rd", "clk_core", "clk_ring", "scan_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_track_pair_cycles"   # core cycles for the merger to finish the largest track pair
max = 2100

[[goal]]
figure = "bench_track_pair_events"   # events in that pair: both tracks full
min = 1024

# Outline, fixed at RTL freeze: 1.3:1 and 46% of the core for the frozen
# netlist's cells (about 407,000 um2) and eight SRAMs (2,276,308 um2), with the
# die margin; about 2,775 x 2,140 um
[[goal]]
figure = "die_area_um2"
max = 5950000
