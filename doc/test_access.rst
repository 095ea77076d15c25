=====================
BIST and scan access
=====================

The flood detector holds 56 register-file macros, 14 in each of its four lane tiles (4 drop-table ways and 10 sketch macros, for five sketch rows).
A memory BIST in each tile tests its macros at the core clock, started and read at the register port.
The flops are covered by 24 scan chains, 4 in each tile and 8 in the spine.
This note describes release 3.1, which runs the core clock at 750 ps like release 3.0.
Its BIST, the BIST registers, the scan ports and the way the chains are built are those of releases 2.0 to 3.0.
The chain lengths are those of release 3.1, as routed and signed off in run flood_detector_signoff_15 (``make signoff`` on the working checkout with the sources of commit ``f74c297``), with those of earlier releases where they differ.
From release 2.1 on, the spare flops for metal-only ECOs stay outside the chains (section Spare flops).
Release 2.2 was a metal-only change of the 2.1 top that used no spare flop and changed no chain, BIST path or scan port (run record release_5, in which the scan shift of all 24 chains passed on its netlist).
The BIST, its registers and the scan ports are the same in every release.

Memory BIST
===========

Running it
----------

The run needs ``clk`` at speed (750 ps), with ``test_mode`` and ``scan_en`` low and both resets released.
Every access goes through the register port on ``reg_clk`` with the protocol of *Flood detector interface*, section Register port.

1. Read ``BIST_STATUS`` until busy is 0. After a core reset the tiles clear their tables for about 130 cycles, and a start in that time is ignored.
2. Write 1 to ``BIST_CONTROL``. All four tiles start in the same core cycle.
3. Read ``BIST_STATUS`` until done is 1. Done is set when all four tiles have finished the test and the table clear that follows it.
4. If fail is 1, read ``BIST_FAIL0`` and ``BIST_FAIL1`` to find the failing macros.

A new start clears the fail bits and done, and so does a core reset.
A start while any tile is busy is ignored.
Traffic may continue during the run, and every verdict then has a zero lane mask.
The run erases the drop tables and the sketches, so the tables start empty afterwards.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - register
     - access
     - bits
   * - 0x0020
     - ``BIST_CONTROL``
     - WO
     - [0] write 1 to start, reads 0
   * - 0x0024
     - ``BIST_STATUS``
     - RO
     - [0] busy (any tile), [1] done (all four tiles), [2] fail (OR of all 56 fail bits)
   * - 0x0028
     - ``BIST_FAIL0``
     - RO
     - [13:0] lane 0 (``u_tile_nw``), [29:16] lane 1 (``u_tile_ne``), other bits 0
   * - 0x002C
     - ``BIST_FAIL1``
     - RO
     - [13:0] lane 2 (``u_tile_sw``), [29:16] lane 3 (``u_tile_se``), other bits 0

Fail bits
---------

Each macro has a sticky fail bit, set by its first read mismatch.
The table gives the register bit of every macro of every tile.
The instance paths are inside ``lane_tile``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 24 11 11 12 12

   * - macro
     - function and type
     - instance in the tile
     - lane 0, ``BIST_FAIL0``
     - lane 1, ``BIST_FAIL0``
     - lane 2, ``BIST_FAIL1``
     - lane 3, ``BIST_FAIL1``
   * - 0
     - drop-table way 0, 64x64
     - ``u_table.ways[0].u_way.u_macro``
     - 0
     - 16
     - 0
     - 16
   * - 1
     - drop-table way 1, 64x64
     - ``u_table.ways[1].u_way.u_macro``
     - 1
     - 17
     - 1
     - 17
   * - 2
     - drop-table way 2, 64x64
     - ``u_table.ways[2].u_way.u_macro``
     - 2
     - 18
     - 2
     - 18
   * - 3
     - drop-table way 3, 64x64
     - ``u_table.ways[3].u_way.u_macro``
     - 3
     - 19
     - 3
     - 19
   * - 4
     - sketch row 0, macro 0, 128x64
     - ``rows[0].u_row.macros[0].u_ram.u_macro``
     - 4
     - 20
     - 4
     - 20
   * - 5
     - sketch row 0, macro 1, 128x64
     - ``rows[0].u_row.macros[1].u_ram.u_macro``
     - 5
     - 21
     - 5
     - 21
   * - 6
     - sketch row 1, macro 0, 128x64
     - ``rows[1].u_row.macros[0].u_ram.u_macro``
     - 6
     - 22
     - 6
     - 22
   * - 7
     - sketch row 1, macro 1, 128x64
     - ``rows[1].u_row.macros[1].u_ram.u_macro``
     - 7
     - 23
     - 7
     - 23
   * - 8
     - sketch row 2, macro 0, 128x64
     - ``rows[2].u_row.macros[0].u_ram.u_macro``
     - 8
     - 24
     - 8
     - 24
   * - 9
     - sketch row 2, macro 1, 128x64
     - ``rows[2].u_row.macros[1].u_ram.u_macro``
     - 9
     - 25
     - 9
     - 25
   * - 10
     - sketch row 3, macro 0, 128x64
     - ``rows[3].u_row.macros[0].u_ram.u_macro``
     - 10
     - 26
     - 10
     - 26
   * - 11
     - sketch row 3, macro 1, 128x64
     - ``rows[3].u_row.macros[1].u_ram.u_macro``
     - 11
     - 27
     - 11
     - 27
   * - 12
     - sketch row 4, macro 0, 128x64
     - ``rows[4].u_row.macros[0].u_ram.u_macro``
     - 12
     - 28
     - 12
     - 28
   * - 13
     - sketch row 4, macro 1, 128x64
     - ``rows[4].u_row.macros[1].u_ram.u_macro``
     - 13
     - 29
     - 13
     - 29

Read as one 64-bit word (``BIST_FAIL1`` above ``BIST_FAIL0``), fail bit *n* is 16 x lane + macro.
For example, a fault in drop-table way 2 of ``u_tile_sw`` sets bit 2 of ``BIST_FAIL1`` (bit 34 of the word).
The testbench checks the map one macro at a time.
In its ``bist_sweep`` run a stuck read bit moves through the macro models in the order of their fail bits, one BIST run per macro, and after each of the 56 runs exactly that macro's bit reads 1 and every other bit reads 0.

Algorithm and run time
----------------------

Each tile's controller drives all 14 macros in lockstep through the BIST multiplexer in front of their pins, at addresses 0 to 127, and the 64x64 macros stay idle at addresses 64 to 127.
After a drain of 8 cycles it runs March C- with a solid 0 background and then a checkerboard, then a write-mask test on the 128x64 macros, and then the table clear.
*Flood detector specification*, section Memory BIST, gives the elements.

::

    start register and start of the run         2
    drain                                       8
    March C-, 2 backgrounds x 6 x 128       1,536
    write-mask elements, 3 x 128              384
    table clear                               128
    total in the tile, start to done        2,058 cycles, 1.54 us at 750 ps

The testbench's ``+test=bist`` run counts ``clk`` cycles from the rise of ``reg_req`` for the start write to the ``reg_ack`` of the status read that shows done.
That span adds the register port crossing both ways and the polling.
At 750 ps the top's bench measured 2,090 cycles (1.57 us) and the tile's own bench 2,058 cycles from start to done, in release 3.1 (runs flood_detector_signoff_15 and lane_tile_signoff_16) as in release 3.0 (runs flood_detector_signoff_13 and lane_tile_signoff_14).
Releases 1.0 to 2.2 measured 2,093 cycles at 889 ps (the top's sign-off in run flood_detector_signoff_8 for release 2.0, and run flood_detector_signoff_6 for release 1.0).
The limit is 20,000 cycles.

Everything of the test runs on ``clk`` at 750 ps: the controller, the multiplexer, the macros with their clock gates, the read data registers and compare, the fail bits and the copies of busy, done and fail in the spine.
Only the register port transfers that start the run and read its result cross from ``reg_clk``.
Sign-off times the ``bist`` mode at 750 ps with the same constraints as ``func``.

Scan
====

Shift mode
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - pin
     - value
   * - ``test_mode``
     - 1 for the whole test
   * - ``scan_en``
     - 1 to shift, 0 for a capture cycle
   * - ``clk``, ``reg_clk``
     - 10 ns each (100 MHz shift)
   * - ``rst_n``, ``reg_rst_n``
     - 1 while shifting
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 2 ns of the 10 ns period outside the block, on the south edge

In ``func`` and ``bist`` the scan ports carry nothing that is sampled, but their paths stay timed with 150 ps outside the block (20% of 750 ps).
Chains 0 to 15 run from the port straight to a tile's first chain flop, and from its last one straight to the port, with no spine flop between, and that share leaves the top's wire its part of the cycle.

In ``test_mode`` the internal reset of each domain is the AND of its port reset and the synchronizer's last plain stage, which is on a chain.
A port reset held high therefore leaves the internal reset to the scanned value.
``test_mode`` also holds every macro clock gate open.
The first two flops of each reset synchronizer have an asynchronous clear and are on no chain.

Chains
------

Each chain has the clock of its flops, and no chain mixes clocks.
Chain 4k + j enters the block at ``scan_in[4k+j]``, runs through chain *j* of the tile of lane *k* between the tile's own ``scan_in[j]`` and ``scan_out[j]`` on its spine edge, and leaves at ``scan_out[4k+j]``, with no spine flop on the way.
The spine chains run through the top level alone.
Each chain keeps its flops and its ends, and after the clock tree is built the layout orders its flops leaf by leaf.
The lengths and polarities below are those of release 3.1, from the scan shift check on its routed netlists in run own_checks_13, and every chain holds at most 1,600 flops.
Release 3.1 adds the 22 flops of the scrub pass logic to each tile, whose chains now hold 592, 592, 592 and 590 flops against 586 each in release 3.0.
Release 3.0 added a registered flag to each of the 12 statistics counters, and with these flops the spine's ``clk`` chains hold 581 flops each.
Chains 16 to 22 therefore each hold an odd number of flops and invert their data, so a pattern leaves ``scan_out[16]`` to ``scan_out[22]`` inverted.
The tile chains and chain 23 do not invert.
In releases 2.0 to 2.2 chain 22 alone inverted.
The ``MODE`` register of release 1.1 adds one flop to the spine's ``clk`` chains.
In release 1.1 the ECO put it into chain 16 with an inverter on its hop, so that chain 16 held 581 flops and no chain inverted (run own_checks_3).

.. list-table::
   :header-rows: 1
   :widths: 8 14 15 15 34 14

   * - chain
     - scan in
     - scan out
     - clock
     - level
     - flops, release 3.1
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - ``lane_tile`` ``u_tile_nw``, tile chain 0
     - 592
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - ``lane_tile`` ``u_tile_nw``, tile chain 1
     - 592
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - ``lane_tile`` ``u_tile_nw``, tile chain 2
     - 592
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - ``lane_tile`` ``u_tile_nw``, tile chain 3
     - 590
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - ``lane_tile`` ``u_tile_ne``, tile chain 0
     - 592
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - ``lane_tile`` ``u_tile_ne``, tile chain 1
     - 592
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - ``lane_tile`` ``u_tile_ne``, tile chain 2
     - 592
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - ``lane_tile`` ``u_tile_ne``, tile chain 3
     - 590
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``clk``
     - ``lane_tile`` ``u_tile_sw``, tile chain 0
     - 592
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - ``clk``
     - ``lane_tile`` ``u_tile_sw``, tile chain 1
     - 592
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - ``clk``
     - ``lane_tile`` ``u_tile_sw``, tile chain 2
     - 592
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - ``clk``
     - ``lane_tile`` ``u_tile_sw``, tile chain 3
     - 590
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - ``clk``
     - ``lane_tile`` ``u_tile_se``, tile chain 0
     - 592
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - ``clk``
     - ``lane_tile`` ``u_tile_se``, tile chain 1
     - 592
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - ``clk``
     - ``lane_tile`` ``u_tile_se``, tile chain 2
     - 592
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``clk``
     - ``lane_tile`` ``u_tile_se``, tile chain 3
     - 590
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (580 in releases 2.0 to 2.2, 581 not inverting in release 1.1)
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (580 in releases 2.0 to 2.2)
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (580 in releases 2.0 to 2.2)
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (580 in releases 2.0 to 2.2)
   * - 20
     - ``scan_in[20]``
     - ``scan_out[20]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (580 in releases 2.0 to 2.2)
   * - 21
     - ``scan_in[21]``
     - ``scan_out[21]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (580 in releases 2.0 to 2.2)
   * - 22
     - ``scan_in[22]``
     - ``scan_out[22]``
     - ``clk``
     - ``flood_detector`` spine
     - 581, inverting (575 in releases 2.0 to 2.2, 574 in releases 1.0 and 1.1)
   * - 23
     - ``scan_in[23]``
     - ``scan_out[23]``
     - ``reg_clk``
     - ``flood_detector``, register side of the register port
     - 70

In releases 3.0 and 3.1 the spine's ``clk`` chains hold 4,067 flops (4,055 in releases 2.0 to 2.2 and 4,054 in release 1.0), the two pass-through stations (1,088) among them.
The tiles hold 2,366 each in release 3.1 and 2,344 in earlier releases.

Spare flops
-----------

From release 2.1 on, each spare group of both levels holds two scan flops (``SDFHx1``, named ``spare_<group>_flop0`` and ``spare_<group>_flop1``) for metal-only ECOs.
They are outside the chains.
Their SI, SE, D and CLK are tied low through the group's tie cell, and QN is left open.
They are placed after the chains are stitched, so the stitch and the order by clock leaf never see them.
The chain lengths stay those of the table above, and the spares add no shift path.

An ECO that adds a register can take a spare flop into a chain by metal alone.
SI is cut from the tie and joined to the QN of the flop before it on the chain, QN drives the SI of the flop after it, SE goes to the scan enable and CLK to a leaf of the register's clock.
The chain is then one flop longer, and because each flop inverts, its data flips unless a spare inverter goes on the new hop, as release 1.1 did for chain 16.
The lengths and polarities in this note must then be brought up to date.

Scan shift simulation
---------------------

The scan shift check (``make check-scan-lane_tile check-scan-flood_detector``, runs own_checks_2 for release 1.0, own_checks_3 for release 1.1, own_checks_4 for release 2.0, own_checks_9 for release 2.2, own_checks_11 for release 3.0 and own_checks_13 for release 3.1) traces every chain in the netlist and then shifts it in the simulator with ``test_mode`` and ``scan_en`` at 1, both resets high and both clocks at 10 ns.
Each chain is flushed with zeros and then filled and emptied with its own pseudo-random pattern, and every bit must leave ``scan_out`` exactly its chain length later.
All 24 chains of the top and the 4 chains of the tile alone shift cleanly.

It ran on these netlists:

- the routed tile netlist of lane_tile_signoff_5, on its own, for the tile's 4 chains;
- the routed top netlist of flood_detector_signoff_6 (release 1.0), with the four tile instances taken from the tile's hand-off netlist of the same routed tile, for all 24 chains;
- the ECO'd top netlist of flood_detector_eco_signoff_1 (release 1.1), in the same way, for all 24 chains (own_checks_3);
- the routed tile and top netlists of flood_detector_signoff_8 (release 2.0), in the same way, for the tile's 4 chains and all 24 (own_checks_4);
- the tile netlist of lane_tile_signoff_12 and the changed top netlist of flood_detector_eco_signoff_3 (release 2.2), in the same way, for all 24 chains (own_checks_9);
- the routed tile and top netlists of flood_detector_signoff_13 (release 3.0), in the same way, for the tile's 4 chains and all 24 (own_checks_11);
- the routed tile and top netlists of flood_detector_signoff_15 (release 3.1), in the same way, for the tile's 4 chains and all 24 (own_checks_13);
- the kit's cell models with a 10 ps clock-to-output on every flop and no other delay, and the register files as their behavioural models.

The check does not cover:

- capture cycles (``scan_en`` at 0), so the functional paths into the chains and the reset taken through ``test_mode`` are not simulated;
- shift timing, which the sign-off timing check covers in ``shift`` mode at both corners from the routed layouts and their parasitics;
- test patterns or fault coverage, since no ATPG has been run;
- the register-file macros, which only the BIST tests;
- the two asynchronous flops at the head of each reset synchronizer, which are on no chain;
- the layouts rebuilt after these runs. The check must be run again on each new routed netlist.
