# Layout settings of uplink_chip, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner slow_1p08V_125C
set io_corner slow_1p08V_3p0V_125C
set site CoreSite
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
set core_utilization 0.56
# Release 1.0's core side, before rounding to the site and row grid. Later releases keep its
# die, pad ring and pins, so the core no longer follows the netlist's area.
set core_side_frozen 1637.0
set repair_allowance 0.08
set ring_to_pad_space 2.0
set macro_halo 40.0

# Pad ring, from the die edge inward
# The kit's seal ring ends 36.4 um inside the die edge. The bond pad's opening lies 2.135 um
# inside its metal and keeps the 25 um that the kit recommends for wire bonding from the ring.
# The bond pad abuts the pad cell's outer edge, where the cell's pad pin is.
# The offset is rounded up to half a micron: the pad rows stand on 1 um sites, so on a die
# of whole microns the far rows would otherwise come up to 1 um closer to the core.
set seal_ring_width 36.4
set opening_to_seal_ring 25.0
set bond_pad_master bondpad_70x70
set bond_pad_size 70.0
set bond_pad_opening_inset 2.135
set bond_pad_offset [expr {ceil(2 * ($seal_ring_width + $opening_to_seal_ring - $bond_pad_opening_inset)) / 2.0}]
set pad_width 80.0
set pad_height 180.0
set least_pad_gap 2.0
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads by side, west and east from bottom to top, north and south from left to right.
# VDD and VSS are core supply pads, IOVDD and IOVSS the I/O ring's.
set pads_west {
  adc_clk IOVSS adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] VDD
  VSS adc_data[5] adc_data[6] adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11]
}
set pads_east {
  IOVSS IOVDD spi_sclk spi_cs_n spi_mosi spi_miso IOVDD VDD
  VSS IOVSS irq frame_sync frame_lock IOVDD IOVSS IOVDD
}
set pads_north {
  IOVDD IOVSS scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD VSS
  VDD VSS scan_out[4] scan_out[5] scan_out[6] scan_out[7] IOVSS IOVDD
}
set pads_south {
  IOVDD IOVSS IOVDD IOVSS test_mode clk_core VDD VSS
  VDD VSS rst_n scan_en IOVDD IOVSS IOVDD IOVSS
}

# Macros by data flow: instance, place in the core, orientation and the side its pins face.
# The kit's SRAMs have every signal pin on the bottom edge, so R0 faces south and MX north.
set macros {
  u_sb0     west_upper   R0  south
  u_sb1     west_lower   MX  north
  u_bin0    centre_1     R0  south
  u_bin1    centre_2     MX  north
  u_energy  centre_3     R0  south
  u_floor   centre_4     MX  north
  u_sym0    north_east   R0  south
  u_sym1    south_east   MX  north
  u_hop     east_upper   R0  south
  u_report  east_lower   MX  north
}
# Height of the channel between the two macros of a facing pair
set pin_channel 160.0
# Gap between the backs of the two pairs in the centre column
set back_gap 40.0

# Power grid
set ring_width 10.0
# The kit recommends 5 um between TopMetal2 lines wider than 5 um over a 50 um run
# (TM2.bR), which the deck doesn't check. The rings run the whole core side.
set ring_spacing 5.0
set ring_core_offset 4.0
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 13.6
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_pitch 40.0

# Routing
# Tracks on Metal1 to Metal5 follow the cells' own grid (0.48 um sites, 0.42 um in a
# 3.78 um row), so that every pin lies under a track in both directions. The platform's
# tracks, which swap the two pitches on every other layer, left hundreds of Metal1
# spacing markers at the pins.
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Placement
set place_density 0.62
set place_seed 1
