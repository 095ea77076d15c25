# UPPER LAYERS
# The platform's wire values stop at M7, and the power grid analysis stops (PSM-0021) on the M8 and M9 straps
# without them. These are the resistances of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
