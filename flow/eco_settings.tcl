# Settings of the functional ECO on release 1.0's layout

source flow/backend_settings.tcl

# Placement and scan
# A new register takes a clock leaf of its group within this reach, in um, that has room
# for one more sink. Farther than that, a copy of the nearest leaf's buffer is hung on
# that buffer's own parent net beside the register. Leaves of the release span about this
# much.
set eco_clock_leaf_reach 60.0
# A chain may take new registers up to this many flops over the mean length after the
# patch. The release's chains differ by 8 flops (1.1%), and the bound of 5% is 36 flops.
set eco_chain_slack 6

# Repair
# The flow's extraction reads setup up to 0.10 ns under sign-off's: the release's worst
# path reads 0.007 ns here and 0.119 ns there. Paths of the patch are repaired to 0.05 ns
# here, and hold to the release's margin.
set patch_setup_margin 0.05
set patch_hold_margin 0.02
# Rounds of repair end when setup reads what the release's worst path reads here, after
# this many rounds, or after a round that gained under 5 ps. Each round times the wires
# that the one before routed.
set patch_setup_target 0.007
set patch_repair_rounds 4
