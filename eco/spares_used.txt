# Spare cells that release 2.2 uses on the routed 2.1 top, with the net on each signal pin. The change's
# stage must choose exactly these, and the spare check holds the changed top to them.
spare_13_inv0 A=eco_version0_oai Y=eco_version0_d
spare_13_oai0 A1=_04800_ A2=_04845_ B1=_04870_ B2=_04870_ Y=eco_version0_oai
spare_14_inv0 A=_04913_ Y=eco_version1_inv
spare_14_oai0 A1=_04800_ A2=_04845_ B1=eco_version1_inv B2=eco_version1_inv Y=eco_version1_d
spare_4_inv0 A=eco_drop_nand Y=eco_drop_d
spare_4_nand0 A=_12878_ B=_02889_ Y=eco_drop_nand
