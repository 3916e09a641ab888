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
# nets' routing guides, in um. The detailed router strays up to a gcell
# (7.2 um) off a guide, and at 5 um a flag wire of release 1.6 came
# within 0.28 um of a clock stub with 0.56 um of spacing.
set eco_guide_reach 15.0
