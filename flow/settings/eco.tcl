# Metal-only change of a routed level

# Changed nets route below TopMetal1, so the grid on TopMetal1 and TopMetal2
# stays exactly as in the base
set eco_min_layer Metal1
set eco_max_layer Metal5

# Spare cells: cluster, kind and index in the name, as spare_c04_nand2_1
set spare_pattern {^(spare_c[0-9]+)_([a-z0-9]+)_([0-9]+)$}
set tie_masters {sg13g2_tiehi sg13g2_tielo}
# The kit's fanout limit, which the Liberty files set on every output
set eco_max_fanout 8

# Held clock wires keep their wider spacing this far around the changed
# nets' routing guides, in um
set eco_guide_reach 5.0
