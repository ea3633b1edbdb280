# Settings of the functional ECO on release 1.0's layout

source flow/backend_settings.tcl

# Placement and scan
# A new register takes a clock leaf of its group within this reach, in um, that has room
# for one more sink. Farther than that, a copy of the nearest leaf's buffer is hung on
# that buffer's own parent net beside the register. Leaves of the release span about this
# much.
set eco_clock_leaf_reach 60.0
