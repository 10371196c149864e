# ============================================================================
# g1150/place.mk : lane repair margins, 1.15 GHz grade
# ============================================================================
# LG1's routed lane read up to 363 ps of slew at SS on the loads of four
# nets of 78 to 103 loads, which the repair of the placed and globally
# routed lane had left whole on their estimated slew (Liberty limit 320 ps).
# Repair works to 60% of the slew limit, as at the top, whose routed slews
# came out 1.5 to 1.7 times the placement estimate.
export SLEW_MARGIN = 40
export CAP_MARGIN  = 20
