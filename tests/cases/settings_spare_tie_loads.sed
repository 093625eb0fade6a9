s/^set spare_tie_loads_max .*/set spare_tie_loads_max 10/
