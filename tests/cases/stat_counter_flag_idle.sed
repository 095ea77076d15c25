s/low_full <= (low == 24'hFF_FFFF);/low_full <= (low == 24'hFF_FFFB);/
