lane_tile_signoff_3
===================

The first whole sign-off run of the tile, on the layout of lane_tile_hold_1, with the function checks
run by the top's bench on the instance ``u_tile_nw``.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 60 % (at least 85), 18 of 30 caught
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL lane_tile (not signed off): 26 passed; failed: mutants, record

Twenty-six checks pass. The sharper bench that followed catches 23 of the 30 (a mutant run of its own).
Of the seven left, five change no output: the clock gate's test enable (the macro's own enables carry the
same signal), an extra sketch read that nothing uses, the retire stage's lost reset (hidden by the clear
after every reset), the checkerboard phase and the order of one March element. One row-hash bit needs an
index difference that the five row hashes can't give, and the forwarded age bit 2 needs the epoch to move
by 4 within three cycles. The bar of 26 is therefore out of reach by tests alone, and the item stays open.

Figures: setup +183.0 ps at SS, hold +10.3 ps at FF, power 51.0 mW, cells 8,157 synthesized.
