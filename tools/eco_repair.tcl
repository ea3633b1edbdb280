# Repair settings of the layout tool for the ECO's timing rounds

# The patch is a few hundred cells in a full die. The tool prices area against the whole
# design by default and stopped setup repair 3 ns short of the target (RSZ-9933), so
# area is priced low here.
set_opt_config -area_per_period 20
