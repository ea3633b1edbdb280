include = "signoff/uplink_chip.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/uplink_chip.v"
def = "build/final/uplink_chip.def"
gds = "build/final/uplink_chip.gds"

# Pad cells' Liberty beside the kit's cells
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
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# Ports

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# The board's 10 pF lies above the output pads' Liberty capacitance limit (about 2.1 pF), inside their tables
[[timing.macro_pin]]
name = ["u_pad_adc_clk/pad", "u_pad_irq/pad", "u_pad_frame_sync/pad", "u_pad_frame_lock/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "a 10 pF board load is beyond the pad's Liberty limit but within its delay tables"

# The shift mode gives staggered groups 1 to 3 clocks of their own at the stagger muxes
[[timing.clock]]
name = "clk_group*"
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.225]
