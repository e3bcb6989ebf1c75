include = "signoff/guillemot.limits.toml"
design = "design.json"

# a flat 3 mm die with 90,000 instances: every tool gets three times its
# usual time
patience = 3

[files]
synth = "build/guillemot/1_synth.v"
odb = "build/guillemot/6_final.odb"
gds = "build/guillemot/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# power at the sustained workload: the window that the bench finds inside a
# search set with eight trackers in use
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# scan shift: tester timing on every port, inputs changing 20% to 40% of the
# scan period after the edge and outputs due 40% of it before the next edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [20.0, 40.0]
output_pct = [0.0, 40.0]

# every port: the board's driver, and its 10 pF on each output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# The output pads' Liberty capacitance limits (2.1 pF at the slow corner)
# lie below the board's 10 pF, which their delay tables still cover.
[[timing.macro_pin]]
name = ["u_pad_fe_en_a/pad", "u_pad_fe_en_b/pad", "u_pad_fe_gain_a0/pad", "u_pad_fe_gain_a1/pad",
        "u_pad_fe_gain_b0/pad", "u_pad_fe_gain_b1/pad", "u_pad_irq/pad", "u_pad_spi_miso/pad",
        "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad",
        "u_pad_scan_out4/pad", "u_pad_scan_out5/pad", "u_pad_scan_out6/pad", "u_pad_scan_out7/pad"]
reason = "the board's 10 pF on each output pad is above the pad's Liberty limit and inside its delay tables"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_host.u_sync_cs.stage"]
reason = "chip select is sampled in the core to arm the SPI port after a chip reset"

[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_host.u_regs.u_sync_pps.stage"]
reason = "pulse per second from the board, asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_spi.read_toggle", "u_core.u_host.u_spi.u_sync_write.d", "u_core.u_rx_a.rf_toggle", "u_core.u_rx_b.rf_toggle"]
reason = "request toggles of the SPI command and of each radio sample, each with its held register"

# In test mode the reset synchronizers are bypassed, and the tester holds
# rst_n high while the chains shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n reaches every asynchronous reset directly and the tester holds it inactive during shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_sync_chip.stage"]
reason = "chip reset pin, asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_sync_band_a.stage[1]", "u_core.u_clock_reset.u_sync_band_b.stage[1]"]
reason = "band resets from the core enter each forwarded-clock domain through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.hold_data", "u_core.u_host.u_spi.hold_addr"]
to = ["u_core.u_host.command_data", "u_core.u_host.command_addr"]
reason = "SPI command held in the SCK domain until the next frame, taken when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_a.held", "u_core.u_rx_b.held"]
to = ["u_core.sample_data_a", "u_core.sample_data_b"]
reason = "sample held for 500 ns, taken when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.u_host.read_data"]
reason = "read data is loaded by the core at least 300 ns before SCK edge 15 takes it; the SCK domain runs only in a frame and has no synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.spi_enable"]
reason = "arms the SCK-domain resets; it changes only while spi_cs_n is high, when SCK does not run"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# A full packet FIFO needs about 384 frames of packets, and three frames a
# slot with a packet starting mid-slot another 113 frames (14 s), which the
# main bench's 40 s budget cannot hold, so both run as a bench of their own.
[[extra_bench]]
top = "guillemot_tb"
files = ["tb/spi_host.sv", "tb/radio_source.sv", "tb/guillemot_tb.sv"]
plusargs = ["+test=fifo", "+test=slots"]

# Hand-off views, written by make views and committed under views/guillemot/.
# The GDS, netlists and parasitics stay build outputs for their size; their
# checksums are committed in views/guillemot/SHA256SUMS.
[[rebuilt]]
committed = "views/guillemot/*.lef"
built = "build/guillemot/views/*.lef"

[[rebuilt]]
committed = "views/guillemot/*.lib"
built = "build/guillemot/views/*.lib"

[[rebuilt]]
committed = "views/guillemot/*.sdc"
built = "build/guillemot/views/*.sdc"

[[rebuilt]]
committed = "views/guillemot/*.tsv"
built = "build/guillemot/views/*.tsv"
