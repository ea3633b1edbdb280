# Settings of the stages after placement

source flow/settings.tcl

# Corners: cells, pads and SRAMs. The kit's fast SRAM views are characterized at -55 C.
set io_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Scan
# Registers that drive or take these ports join group 0, on the unstaggered clock
set group0_outputs {adc_clk irq frame_sync frame_lock}
set group0_inputs {adc_data*}
set sram_gate u_core.u_clocks.u_sram_gate.u_cell
# The head of a group-k chain is followed by ceil(13.2 k) of the stagger's delay cells
# (1.1 times k steps of 12) and three more (0.73 ns at the fast corner) for the 0.65 ns
set stagger_delay_cell sg13g2_dlygate4sd3_1
set stagger_cells 12
set head_delay_extra_cells 3

# Spares
# One cluster, with a tie-high and a tie-low cell that hold every input
set spare_cluster {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_8 1 sg13g2_sdfrbpq_1 2
}
# Tie cells of each kind in a cluster, and the inputs that one tie holds: the kit's fanout
# limit of 8
set spare_ties 2
set spare_tie_fanout 8
# Inputs on the tie-high nets, which split the 28 tied inputs of a cluster 14 high and 14 low,
# the flops' scan enables being on scan_en
set spare_high_inputs {
  sg13g2_inv_2 A sg13g2_nand2_2 {A B} sg13g2_nor2_2 {} sg13g2_a21oi_2 {A1 A2 B1} sg13g2_o21ai_1 {}
  sg13g2_mux2_1 {A0 A1 S} sg13g2_xor2_1 {} sg13g2_buf_8 {} sg13g2_sdfrbpq_1 RESET_B
}
# A cluster's cells stand in rows of at most this width, four rows in all
set spare_cluster_width 26.0
# 215 um makes a 7 by 7 grid, of which 22 points lie clear of the macros and channels
set spare_pitch 215.0
# 14 clusters in the control units make 36 in all, 540 cells or 1% of the 54,749 synthesized
set spare_units {u_core.u_hop_predictor 3 u_core.u_correlator 4 u_core.u_pruner 3 u_core.u_host 4}
# Macro gaps up to this wide carry the broadcast and pin nets, and clusters keep out of them
set spare_channel_width 200.0

# Clock tree
# The kit's fanout limit of 8 binds the leaves. Skew within a scan group may reach 0.6 ns,
# and half of it is kept for routing and the fast corner.
set cts_cluster_size 8
set cts_max_skew 0.3
# Cells of the tree, named: left to choose, the tree builder kept release 1.1's netlist to
# buffers alone so that every path from the clock is alike, which put 32% on the latency and
# 5,600 um2 on the area, and made shift setup into the SRAMs miss (run record signoff_08).
# With inverters and buffers named it builds release 1.0's tree exactly as it did unasked.
set cts_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# The SRAM clock gate hangs this much higher in the tree than the flops' leaves, measured
# at the slow corner
set sram_clock_lead 0.8

# Repair
# SRAM inputs need up to 1.05 ns of hold at the slow corner, and a margin of 0.1 ns held
# them through extraction.
set setup_margin 0.0
set hold_margin 0.1

# Routing
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
# Decap cells fill the rows ahead of detailed routing, with the two narrowest fillers for
# gaps that no decap fits
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_filler_cells {sg13g2_fill_2 sg13g2_fill_1}

# ECO
# The repair after routing aims only a little past zero for setup, so that it touches few
# cells, and keeps the clock tree stage's 0.1 ns for hold: at 0.02 ns release 1.2 signed off
# at +0.065 ns, under release 1.1's +0.088 ns. Hold ends that it leaves get a delay cell
# each, up to a few.
set eco_setup_margin 0.0
set eco_hold_margin 0.1
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_delay_cells_most 20

# Extraction
# The kit's rules describe one nominal corner. The slow corner takes their capacitance 12%
# higher and the fast one 12% lower, the spread that sign-off gives these rules.
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set extraction_scale {slow 1.12 fast 0.88}

# Final
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
