s/^(INSTANCE u_tile_se$/(INSTANCE u_tile_sx/
