s/low_full <= (low == 24'hFF_FFFE);/low_full <= (low == 24'hFF_FFFF);/
