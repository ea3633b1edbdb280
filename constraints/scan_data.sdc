# Scan data outside shift

# With scan_en at 0 every scan flop loads D, so SCD is sampled only in shift. Its paths
# include the chain heads' hold delay of up to three stagger steps, which no functional
# period covers, and are timed by the shift mode alone. Proof: the scan flop's next state
# is SCE ? SCD : D by its Liberty function, every SCE is driven by the scan_en tree, and
# this mode holds scan_en at 0 by case analysis; the scan shift simulation checks that
# capture loads D.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*" *]
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
