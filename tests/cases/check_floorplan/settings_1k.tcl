# Settings for the 1K derivative's cases: the cases' own, with the
# utilization that one pair of 1024 x 32 SRAMs leaves the same cells

source tests/cases/check_floorplan/settings.tcl

set utilization 0.00215
