s/\.read_low   (read_access \&\& counter_region \&\& !counter_high \&\& (counter_index == counter)),/.read_low   (read_access \&\& counter_region \&\& !counter_high),/
