s/^set spare_distance_max .*/set spare_distance_max 5/
