# The net count is that of the release 2.1 top, which is rebuilt byte for byte.
s/^NETS 19721 ;$/NETS 19723 ;/
/^    - spare_13_low / s/ ( spare_13_inv0 A ) ( spare_13_nand0 A ) ( spare_13_nand0 B )//
/^    - _12878_ / s/( u_verdict_merge\.verdict_drop\$_SDFF_PP0_ D )/( spare_13_nand0 A )/
/^    - _02889_ / s/ + USE SIGNAL$/ ( spare_13_nand0 B ) + USE SIGNAL/
/^END NETS$/ i\
    - eco_drop_nand ( spare_13_nand0 Y ) ( spare_13_inv0 A ) + USE SIGNAL ;\
    - eco_drop_d ( spare_13_inv0 Y ) ( u_verdict_merge.verdict_drop$_SDFF_PP0_ D ) + USE SIGNAL ;
