# CROSSTALK BUFFERING
# The repair at global route buffers nets over and into the tiles against noise from switching neighbours,
# which no limit of this design asks for. On the pass-through bus and the tile links that took about 3,100
# buffers, so it is turned off. The setting stays in the database for the later steps.
set_signoff_parts -noise_cures 0
