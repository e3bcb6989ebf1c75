# Guillemot-FHD, flat chip level with its pad ring (IHP SG13G2)
kind = "block"
kit = "ihp-sg13g2"

# a ceiling, twice the estimate of about 32,000 instances, because synthesis
# settings alone move the count by half; the lane count sets the real size
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# static drop within 2% at 1.25 times the sustained-workload power,
# which is 1.6% at the workload power that the check simulates
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, grid and pad straps on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the final GDS is filled
[decks]
density = true

# core clock, 118 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.255]

# scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# forwarded radio clocks, 16 MHz
[[timing.clock]]
name = ["rf_a_clk", "rf_b_clk"]
modes = ["func", "bist"]
period_ns = 62.5
uncertainty_ns = [0.05, 1.875]

# SPI clock, 20 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# radio data valid 45% of the forwarded clock's period after its edge
[[timing.port]]
name = ["rf_a_frame", "rf_a_data*", "rf_b_frame", "rf_b_data*"]
modes = ["func", "bist"]
input_pct = [0.0, 45.0]

# SPI inputs 40% of the SCK period
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

# SPI output 50% of the SCK period, into 10 pF
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_pct = [0.0, 50.0]
load_ff = 10000

# search throughput over the search time of a hypothesis set: one slot's
# 2^20 hypotheses (2 bands x 256 start bins x 2,048 hop patterns) within
# the slot's 3,776,000 cycles
[[goal]]
figure = "bench_hypotheses_per_kcycle"
min = 278

# outline frozen with the RTL: a 2,994 um square die around a 2,207.52 um
# square core, which gives 53% utilization of the free core area
[[goal]]
figure = "die_area_um2"
max = 8964036
