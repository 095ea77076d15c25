# Nets of the 2.1 top that the change taps and that have no name of their own, found by their function in the
# netlist of the fingerprinted start. ROLE NET DRIVER
#
# not_word7: the register decode's OR2 whose output is exactly NOT(access_address[15:2] == 0x07), the VERSION
# word; its truth table over the 14 address bits was read from the netlist.
# not_load: the OR2 giving NOT(access & ~access_write), the inverse of read_held's load enable; its inverter
# drives the enable's loads.
not_word7 _04845_ OR2x2_ASAP7_75t_L
not_load  _04800_ OR2x2_ASAP7_75t_L
