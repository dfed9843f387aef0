# After global routing

# Repair antennas with diodes while the routes are still global
repair_antennas -iterations 5 -ratio_margin 30
