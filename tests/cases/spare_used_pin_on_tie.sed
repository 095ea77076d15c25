/^    - _02889_ / s/ ( spare_13_nand0 B )//
/^    - spare_13_low / s/ ( spare_13_nor0 A )/ ( spare_13_nand0 B )&/
