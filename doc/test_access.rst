=====================
BIST and scan access
=====================

The flood detector holds 56 SRAM macros, 14 in each of its four lane tiles (4 drop-table ways and 10 sketch macros, for five sketch rows).
A memory BIST tests all of them at the core clock from the register port, and 24 scan chains cover the flops.

Memory BIST
===========

Running it
----------

All registers below are on the register port (``reg_clk``), with the protocol of *Flood detector interface*, section Register port.

1. Read ``BIST_STATUS`` (0x0024) until bit 0 (busy) is 0. After a core reset the tiles clear their tables for about 130 cycles, and a start in that time is ignored.
2. Write 1 to ``BIST_CONTROL`` (0x0020). All four tiles start in the same core cycle.
3. Read ``BIST_STATUS`` until bit 1 (done) is 1. Done is set when all four tiles have finished the test and the table clear that follows it.
4. Bit 2 of ``BIST_STATUS`` is the OR of all 56 fail bits. Read ``BIST_FAIL0`` (0x0028, lane 0 in bits 15 to 0 and lane 1 in bits 31 to 16) and ``BIST_FAIL1`` (0x002C, lanes 2 and 3 likewise) to find the failing macros.

The run needs ``clk`` at speed and ``test_mode`` and ``scan_en`` low.
It takes 2,058 core cycles in the tiles from the start to done, about 1.83 us, against a limit of 20,000 cycles.
The testbench measures 2,093 cycles from the rise of ``reg_req`` for the start write to the ``reg_ack`` of the status read that shows done, which adds the register port crossing and the polling.
Traffic may continue during the run, and every verdict then has a zero lane mask.
The run erases the drop tables and the sketches.
A new start clears the fail bits and done, and a core reset clears them too.

Algorithm
---------

Each tile runs March C- on all its macros in lockstep, with a solid 0 background and then a checkerboard, and then a write-mask test on its 128x64 macros.
A read mismatch sets the macro's sticky fail bit.
*Flood detector specification*, section Memory BIST, gives the elements.

Fail bit mapping
----------------

Fail bit *n* = 16 x lane + macro, with ``BIST_FAIL1`` and ``BIST_FAIL0`` read as one 64-bit word.
Bits 14 and 15 of each lane's field read 0.
Lanes 0 to 3 are the tiles ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw`` and ``u_tile_se``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 25 35

   * - macro
     - function
     - macro type
     - instance in the tile (RTL)
   * - 0 to 3
     - drop-table way 0 to 3
     - ``fakeregfile_64x64``
     - ``u_table/ways[w].u_way/u_macro``
   * - 4 + 2r + m
     - sketch row *r* (0 to 4), macro *m* (0 or 1)
     - ``fakeregfile_128x64``
     - ``rows[r].u_row/macros[m].u_ram/u_macro``

For example, fail bit 34 is lane 2 (``u_tile_sw``), macro 2, which is drop-table way 2.
Fail bit 29 is lane 1 (``u_tile_ne``), macro 13, which is sketch row 4, macro 1.

Scan
====

Shift mode
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - value
   * - ``test_mode``
     - 1, held for the whole test
   * - ``scan_en``
     - 1 to shift, 0 for a capture cycle
   * - ``clk``, ``reg_clk``
     - 10 ns each
   * - ``scan_in``
     - input delay 2 ns
   * - ``scan_out``
     - output delay 2 ns
   * - ``rst_n``, ``reg_rst_n``
     - held high while shifting

In ``test_mode`` the internal reset of each domain is the AND of its port reset and the synchronizer's last plain stage, which is on a scan chain, so ``rst_n`` and ``reg_rst_n`` reset their domains directly in a capture cycle once that stage is loaded with 1.
``test_mode`` also holds every macro clock gate open.
The first two flops of each reset synchronizer have an asynchronous clear and are on no chain.

Chains
------

Each chain has the clock of its flops, and no chain mixes clocks.
The tiles' chains enter and leave each tile on its spine edge.
ASAP7 scan flops have only an inverted output, so a chain may invert its data, and the inversion is listed with each length.
The lengths are those stitched after global placement (runs lane_tile_place_3 and flood_detector_place_3).
The inversion of each chain is reported by the scan shift check and is not yet recorded.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 15 15

   * - chains
     - clock
     - holds
     - length
     - inverts
   * - 0 to 3
     - ``clk``
     - tile ``u_tile_nw`` (lane 0)
     - 586 each
     - pending
   * - 4 to 7
     - ``clk``
     - tile ``u_tile_ne`` (lane 1)
     - 586 each
     - pending
   * - 8 to 11
     - ``clk``
     - tile ``u_tile_sw`` (lane 2)
     - 586 each
     - pending
   * - 12 to 15
     - ``clk``
     - tile ``u_tile_se`` (lane 3)
     - 586 each
     - pending
   * - 16 to 22
     - ``clk``
     - spine flops, stations included
     - 580 each in 16 to 21, 574 in 22
     - pending
   * - 23
     - ``reg_clk``
     - register side of the register port
     - 70
     - pending

Every chain holds at most 1,600 flops.
