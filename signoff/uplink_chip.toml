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

# Corner and filler cells of the pad ring, by the LEF that the layout was made with, and
# bond pads from the flow's platform. None of them is in the RTL.
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = "flow/views/bondpad_70x70.lib"
model = ["flow/views/bondpad_70x70.v"]

# Release 1.2's final layout, rebuilt from its own commit by make release-views-1.2
[frozen]
start = "build/release_1.2/tree/build/final/uplink_chip.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.8 keeps release 1.2's die, pad ring and pins, which are release 1.0's, so the package, the board and the abstract stay valid; its RTL change to release 1.7's adds a compare of the list's first entry with the carrier that the window's frame expects, and the layout is made again from synthesis, the flow that releases 1.3 to 1.7 took, rather than as a change to release 1.7's routed layout with spare cells, for which no scripted stage exists (runs/eco_02, runs/fix_locked_take)"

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

# Synthesis forms the hop predictor's best-hit channel bits in a way that the register-by-register
# check cannot follow (run record signoff_14)
[[retimed]]
registers = ["u_core.u_hop_predictor.best_channel*"]
reason = "synthesis forms the hop predictor's best-hit channel bits so that their next state differs from the RTL's with every register free: in signoff_14's first run the check found best_channel[0] and [1] and 23 registers that read them (the best carriers and protocols, the tie marks and bit 23 of the hop word) differing, and with the two listed here all 25 pass on its random runs; the placed netlist is proved equal to the RTL as a whole, registers free, by the equivalence proof (make equivalence), and the bench passes on the synthesized and final netlists (gatesim)"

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

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_spi.request", "u_core.u_host.u_registers.spi_acknowledge", "u_core.u_test.u_tap.run_bit", "u_core.u_test.u_march.done"]
reason = "four-phase request and acknowledge levels between spi_sclk and clk_core, and the BIST run request and done flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.request_address", "u_core.u_host.u_spi.request_data", "u_core.u_host.u_spi.request_write"]
to = ["u_core.u_host.u_registers.access_address", "u_core.u_host.u_registers.access_data", "u_core.u_host.u_registers.access_write"]
reason = "held stable from before the request rises until the acknowledge, and loaded by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_registers.spi_rdata"]
to = ["u_core.u_host.u_spi.shift_out"]
reason = "read data held from before the acknowledge rises, and loaded into the shifter only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_test.u_march.fail", "u_core.u_test.u_march.pass"]
to = ["u_core.u_test.u_tap.data_shift"]
reason = "BIST results stay fixed once done is set, and the TAP captures them only after the synchronized done flag"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks.u_rst_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset also holds the SPI domain's ready synchronizer, which it releases with the core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset asserts asynchronously: the spi_sclk domain leaves reset at the next transfer, while spi_sclk stands still, so no clock edge meets the release, and the core reset and the chip reset of FLOOR_INIT and SCALE_INIT each release through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "bist"]
reason = "in test mode every register's reset comes straight from the rst_n pad past its synchronizer (design review R2), and the tester holds rst_n high while the clocks run"

[[crossing]]
scheme = "static"
from = ["u_core.u_test.u_tap.bist_instruction"]
to = ["u_core.u_clocks.u_sram_gate.u_cell.GATE"]
modes = ["capture", "bist"]
reason = "the TAP's BIST instruction changes only at Update-IR, while the SRAM clock is idle; a synchronizer would add scan flops that could open the SRAM clock in shift"

[decks]
# The kit's extra rules are left out, as a release leaves them out above 10,000 cells: they
# add five decks of 12 to 25 minutes each to a run, and on this layout (runs/signoff_02)
# the four of them that finished found no marker.
extra_rules = false
