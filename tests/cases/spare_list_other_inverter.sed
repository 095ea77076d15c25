# The drop change is listed on the group's other inverter.
s/^spare_4_inv0 /spare_4_inv1 /
