# ANTENNAS
# Repaired with margin at global route, because every later repair costs another detailed route.
# On an overflowing route each incremental reroute of the repair runs the router's congestion
# iterations again (over 40 minutes after repair_design in run 34), so a route taken on with its
# overflow (ROUTE_OVERFLOW_ACCEPTED) gets no diodes, and its antenna check is left to sign-off. At an
# overflow of 694 the repair found 1,307 nets over the margin, inserted 514 jumpers and 4,119 diodes,
# and its reroute after the diodes still ran on one thread after 10 minutes (trial 56). With diodes
# only, the legalizer behind the repair failed on three cells in the flag search's corner (DPL-0036,
# trial 62).
# Repair after global routing itself reroutes in seconds there (15 s after repair_design).
# Jumpers alone need no legalization, and one pass of them took 43 s on run 51's placement and cut
# the nets over the margin from 1,312 to 961 (trial 74), so an overflowing route gets that pass.
if { [info exists ::env(ROUTE_OVERFLOW_ACCEPTED)] && $::env(ROUTE_OVERFLOW_ACCEPTED) == 1 } {
  utl::warn FLW 952 "Antenna repair by jumpers only on an overflowing route."
  repair_antennas -jumper_only -allow_congestion -iterations 1 -ratio_margin 30
} else {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose
