/^      ( spare_13_/ s/ ( spare_13_nand1 A )//
/^    - _02889_ / s/ + USE SIGNAL$/ ( spare_13_nand1 A ) + USE SIGNAL/
