spares_tile_2
=============

Where the tile's spare groups go in, at 750 ps. Until release 2.2 the groups were chosen after global
placement, to bring every cell within 18.5 um of a group (the 20 um reach less a margin of 1.5 um for the
cells that the tree, repair and legalization add or move later). On the first layouts of release 3.0 the
landing check of the placed tile failed on the reach (landing check trial of commit ``451b6b0``):

.. code-block:: text

   FAIL lane_tile reach: worst rebuffer954 at 20.12 um from spare_4, over 20 um

``rebuffer954`` is a buffer of the placement's repair, placed beside the drop-table macro ``ways[3]`` at the
edge of the south band, which legalization then moved away from the group that covered it. Three changes
were tried on the landing check's tile and the full build:

=========================================  ============  ============================================
Groups chosen                              Tile groups   Worst reach
=========================================  ============  ============================================
after global placement, margin 1.5 um      15            20.12 um, placed tile (landing check fails)
after global placement, margin 2.0 um      17            20.28 um, placed tile (landing check fails)
after detailed placement, margin 1.5 um    17            19.01 um placed, 20.39 um routed (fails)
after the tree and its repair, 1.5 um      17            18.31 um placed, 18.33 um routed
=========================================  ============  ============================================

After detailed placement the placed tile passed, but in the routed tile a leaf buffer of the register
files' clock branch, which the tree builder put at the top of a channel between two drop-table macros,
stood 20.39 um from the nearest group. The groups now go in at the end of the tree stage, on the legal
layout with the tree's buffers, and the cells that a group overlaps are legalized around it. The landing
check's tile is taken after the same stage. The tile has 17 groups instead of 15, 1.92% of its cell area.
Only the router's hold buffers come later, and they stand beside the cells that they pad.
