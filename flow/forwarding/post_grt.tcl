# ============================================================================
# post_grt.tcl: forwarding's antenna jumpers on the global routes
# ============================================================================
# The diodes of the antenna repair after detailed routing found no free site
# near their gates in forwarding's full western column: placed up to 195 um
# away and joined through upper metal, they mended none of the 60 nets that
# broke the rule, in five rounds (run antenna-1). A jumper to a higher layer
# near the gate needs no site. On the same global routes, jumpers alone took
# the router's count from 67 nets to 21 in one round, and further rounds left
# it there (run antenna-1). The diodes after detailed routing repair the rest.

set ::antenna_before [check_antennas]
repair_antennas -jumper_only -allow_congestion -iterations 3
utl::info FLW 988 "Antenna jumpers on the global routes: nets over the rule $::antenna_before before, [check_antennas] after"
