# ANTENNAS
# Repaired with margin at global route, because every later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
