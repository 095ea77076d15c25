=================
Integration notes
=================

The flood detector is one hardened ASAP7 block, ``flood_detector``, placed once for each 400GbE port of the chip.
It sits between the port's parser to the north, the verdict consumer and the register and test access to the south, and the traffic manager, whose transmit bus crosses it from north to south over its west half.
The block contains four copies of its own hardened tile, ``lane_tile``, which come with it as views of their own.
Ports, protocols and registers are given in *Flood detector interface*.

We hand over both levels, so that the chip can be timed flat and the tile's budgets can be checked against its neighbours in the spine.

The hand-off is that of release 3.1.1, the block in the chip's second speed grade with the core clock at 750 ps.
It is release 3.1 with ``BIST_STATUS`` reading busy from the first access after a core reset (section Release 3.1.1).
Release 3.1 clocks the tiles' register files on a scrub slot only in the pass that follows an epoch change, so it draws far less than release 3.0 at the line rate and at idle, and every port behaves as in release 3.0 (section Release 3.1).
Both levels are built from the RTL, with the function, outlines, signal pins, pin orders, register map and ``VERSION`` of release 2.2.
Release 3.0 (commit ``6149940``) is the same block without that change (section Release 3.0).
Release 2.2 remains the block of the first speed grade, at 889 ps, made of the tile of release 2.1 and the top of release 2.1 changed in metal only, so that packets whose tag has bit 15 set are not dropped (section Release 2.2).
Release 2.1 is release 2.0's layout with spare cells at both levels, and has the function, ports, budgets and registers of release 1.1 on the smaller outline of release 2.0.
Release 2.0 made both levels new layouts, so every view of both levels changed, and with the outline the chip's floorplan around the block (section Release 2.0).
Figures measured on a layout are marked with their release, and those of releases 2.0 to 2.2 were taken at 889 ps.
The figures of release 3.1 come from run flood_detector_signoff_15, ``make signoff`` on the working checkout with the sources of commit ``f74c297``, in which both levels passed sign-off at 750 ps (the tile's row is lane_tile_signoff_16, the own checks own_checks_13), and the power at each load from run power_read_2. Section Release 3.1.1 gives the figures of the top that changed in release 3.1.1.
Those of release 3.0 come from run flood_detector_signoff_13, ``make signoff`` on the working checkout at commit ``4470365`` (the tile's row is lane_tile_signoff_14, the own checks own_checks_11), and from run power_read_1.
The figures of release 2.1 in these notes come from run flood_detector_signoff_10, ``make signoff`` on the working checkout at commit ``d807e4e`` (the tile's row is lane_tile_signoff_9, the own checks own_checks_6), whose layout the release run rebuilt unchanged (run record release_4). Those of release 2.0 come from run flood_detector_signoff_8, ``make signoff`` on the working checkout at commit ``b84c4ff``, in which both levels passed sign-off (the tile's row is lane_tile_signoff_7), and from run own_checks_4 for flat timing and our own checks.

Hand-off views
==============

``make handoff`` collects the views of both levels into ``build/handoff/`` and writes a manifest beside them (``manifest.csv``), which gives each file's level, view, corner or mode, size in bytes and SHA-256.
It also checks that the tile's views are the files that the top was built with.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - files, for ``lane_tile`` and ``flood_detector``
     - notes
   * - layout
     - ``LEVEL.gds``
     - the top's GDS has the tiles merged in
   * - abstract
     - ``LEVEL.lef``
     - outline, signal and supply pins, obstructions (see Tile abstract for the tile)
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C, in ``func``
   * - timing in shift
     - ``LEVEL_shift_slow.lib``, ``LEVEL_shift_typical.lib``, ``LEVEL_shift_fast.lib``
     - the same corners in ``shift``
   * - netlist
     - ``LEVEL.v``
     - final netlist with scan, the top's tiles as ``lane_tile`` instances
   * - parasitics
     - ``LEVEL.spef``
     - one RC set, as ASAP7 has only one
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - one file a mode, every value written out
   * - spare cells
     - ``LEVEL_spares.csv``
     - instance, cell, x and y in um, and orientation of each spare cell, from release 2.1 on (section Spare cells)

Times are in ps and capacitances in fF in the Liberty views and the constraints, and lengths in um in the LEF.

Each timing view is written in a session of its own with only that corner's libraries loaded, because with several corners loaded every view would take the slow corner's clock-to-output.
The views are written from the constraints without their driving cells, or every arc would carry the driver of the clock port.
The ``func`` views hold ``test_mode`` and ``scan_en`` at 0, so that the top's have no arcs from them; the tile's leave the test pins free and keep the scan arcs.
The ``shift`` views of both levels are written from the ``shift`` constraints, at 10 ns with ``test_mode`` and ``scan_en`` at 1, one corner a session, so that the chip can time scan shift through the block from views as well as flat.
``bist`` needs no views of its own: its constraints are those of ``func`` at both levels.

The project's constraint files choose their mode from the environment and take their port delays from a helper of the sign-off tool, which the chip team does not have.
The hand-off constraints are therefore read once for each mode on the routed layout with its parasitics at the slow corner, and written out again with plain values.
Read back on the same layout at the slow corner, they give the same worst setup and hold slack as the source files in ``func`` and ``shift``, at both levels.
Each port delay counts from the clock arrival at one register (its ``-reference_pin``), which is the register nearest the mean clock arrival at SS.
The files carry the driver (``BUFx4_ASAP7_75t_L``) and load (10 fF) that the budgets assume.
They do not carry the reasons for their exceptions, which are listed here:

- ``rst_n`` and ``reg_rst_n`` are bounded by one period of their own clock from the port (``set_max_delay -ignore_clock_latency``), with no hold check, because they assert asynchronously and are released through a synchronizer inside;
- paths between ``clk`` and ``reg_clk`` are bounded by one core period, 750 ps, both ways with no hold check, because the register bridge holds address and data steady while its request and acknowledge pass two-flop synchronizers;
- ``test_mode`` and ``scan_en`` are held by case analysis, at 0 in ``func`` and ``bist`` and at 1 in ``shift``.

Cells and nets are derated by 5% early and late, and the register files inside the tiles by 10%, because they have a typical view only.

Tile abstract
=============

``lane_tile`` is hardened once and placed four times, R0 on the east and MY on the west, so that all its pins face the spine.
Its abstract is a LEF, summarized in the first table below, with a Liberty view for each corner, both written from its routed layout.
The chip never places the tile itself, but the spine's side of every tile link is budgeted against it, and flat timing reads the tile's netlist and parasitics under each instance.

Every tile port is registered on the tile side, and the spine end of each link is a spine register.
The tile therefore gets 40% of the period outside on every port in ``func`` and ``bist`` (300 ps at 750 ps), and the scan ports get 2 ns of 10 ns in ``shift``, where the other ports keep 40%.
The top feeds each tile's clock pin earlier than the spine's registers by the tile's insertion delay.
In release 3.1 the mean clock arrival at the tile's registers, from which its budgets count, is 232 ps at SS, 172 ps at TT and 138 ps at FF (run lane_tile_signoff_16), against 240, 177 and 140 ps in release 3.0.

The tables below are written by make from the final tile layout, and those in this checkout come from the layout of release 3.1 (run flood_detector_signoff_15).

.. include:: generated/tile_ports.rst

Pin orders
==========

Pins are listed from west to east.
The stream pins lie over the spine on M5 and M7, the south pins under the spine on M5, and the pass-through bus on M7.
Each group is spread evenly over the free tracks of its layers, one pitch clear of the supply straps.

The tables of the three neighbours' pins, with their layer and the x and y of each pin shape's centre, are generated from the routed top DEF by ``make check-pin-orders`` into doc/generated/.
They are *Parser pins*, *Traffic manager pins* and *Verdict, register and test pins*.
The same script checks every pin against the order below, its edge, its layer and the span that it must lie in, and checks that each pass-through output leaves at exactly the x of its input, on an M7 track one pitch clear of every M7 strap with a free track beside it.
It runs in ``make checks``, and found all 1,841 pins of the three neighbours in order on the routed top of release 3.1 (run own_checks_13), as on those of releases 2.0 and 3.0 (runs own_checks_4 and own_checks_11).
``make selftest-pin-orders`` shows it failing on two pass-through inputs that trade places.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - neighbour
     - edge and layer
     - order, west to east
   * - parser
     - north over the spine, M5 and M7
     - ``s_axis_tdata[0]`` to ``[511]``, ``s_axis_tkeep[0]`` to ``[63]``, ``s_axis_tuser[0]`` to ``[15]``, ``s_axis_tlast``, ``s_axis_tvalid``
   * - traffic manager
     - north over the NW tile in, south over the SW tile out, M7
     - ``ptb_in_data[0]`` to ``[511]``, then ``ptb_in_side[0]`` to ``[31]``, and the ``ptb_out_*`` bit of the same name at the same x
   * - verdict consumer, register and test access
     - south under the spine, M5
     - ``scan_in[0]`` to ``[23]``, ``test_mode``, ``scan_en``, ``verdict_valid``, ``verdict_drop``, ``verdict_lane_mask[0]`` to ``[3]``, ``verdict_tag[0]`` to ``[15]``, ``reg_rdata[0]`` to ``[31]``, ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, ``reg_ack``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``scan_out[0]`` to ``[23]``

The clocks and resets stand in the middle of the south edge, where the clock trunk starts.

The pass-through order and x positions belong to the traffic manager.
Neither the specification nor the interface fixes them bit by bit, since that neighbour's pin file is not yet available.
Until it is, we place ``ptb_in_data`` and then ``ptb_in_side`` on every other free M7 track over the NW tile, and the check holds the layout to that order.
These x positions move with the outline.
Over the wider NW tile of release 2.0 the bus spans x 2.19 to 108.75 um, where it spanned x 2.19 to 93.84 um in releases 1.0 and 1.1, so the traffic manager's pins must follow the layout of release 2.0.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - clock
     - period
     - mean arrival at the block's registers, SS / TT / FF, release 3.1
     - notes
   * - ``clk``
     - 750 ps in ``func`` and ``bist``, 10 ns in ``shift``
     - 311.0 / 227.8 / 180.0 ps
     - stream, verdict, pass-through bus, ``rst_n`` and scan chains 0 to 22
   * - ``reg_clk``
     - 4 ns, 10 ns in ``shift``
     - 73.0 / 55.1 / 44.7 ps
     - asynchronous to ``clk``, register port, ``reg_rst_n`` and scan chain 23

The arrivals are from the top's sign-off in release 3.1, run flood_detector_signoff_15 (335.6 / 254.0 / 207.5 ps and 78.9 / 59.5 / 48.2 ps in release 3.0, run flood_detector_signoff_13).
The timing views carry this insertion delay from the clock pin, with no source latency of their own.

Every port budget counts from the mean clock arrival at the block's registers.
To meet the neighbours' budgets as specified, the chip's tree must clock the neighbours' registers at the same time as the detector's registers, which is its insertion delay after ``clk`` reaches the detector's pin.
Registers on port paths are kept within 30 ps of that mean (sign-off allows 5% of the period, 37.5 ps at 750 ps).
In release 3.1 they lie within 11.9 ps of it at SS and 6.3 ps at FF (run flood_detector_signoff_15).
Our clock check finds the tiles' registers 19.6 to 23.2 ps after the spine's mean at SS and 12.0 to 15.5 ps after it at FF, against the 30 ps that it allows (run own_checks_13).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - minimum length
     - requirement
   * - ``rst_n``
     - 16 ``clk`` cycles (12 ns at 750 ps), ``clk`` running
     - active low, asserted and released at any time
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (32 ns), ``reg_clk`` running
     - active low, asserted and released at any time

The resets need no order between them, and either may be asserted alone.
Both are synchronized inside the block.
The pass-through bus has no reset and keeps running through both.
In ``shift`` (``test_mode`` high) each port reset reaches its domain past the synchronizer, so both must be held high while the chains shift.
The outcome of a transfer in flight at each reset is given in *Flood detector interface*, section Resets at the ports.
``rst_n`` returns ``MODE`` to 0, so the block enforces after every core reset: software that runs in detect-only mode writes ``MODE`` again after each core reset. ``reg_rst_n`` alone leaves ``MODE`` as it was.

Power
=====

The supplies are ``VDD`` and ``VSS``, and the block has no other.
Its supply pins are its M9 straps, which run north to south across the core, 2.0 um wide with one strap of each rail in every 7.2 um.
M8 and M9 carry the block's power only, and its signals stay on M7 and below.
The abstract obstructs M1 to M9 over the whole outline, so no chip signal crosses the block, and the traffic manager's bus is carried through it instead.

For the IR analysis we assume bump pads of 16 um on M9 that alternate between the rails at a 21.6 um pitch, in rows 40 um apart, each row starting with the other rail than the row below.
Each pad feeds the straps of its rail that lie wholly under it, at three points along the pad.
The chip's grid and bumps must deliver the supply at those sites with no further drop.

The static IR limit of 3% on each rail is split, because the drops of the two levels add.
The tile takes 1% and the top level 2%.
In release 3.1 the tile's drop is 0.42% on ``VDD`` and 0.39% on ``VSS`` (run lane_tile_signoff_16), and the top's 1.29% and 1.32%, read at ``u_tile_sw`` (run flood_detector_signoff_15), so the two levels together reach 1.70% and 1.71% of the 3% (run own_checks_13).
Release 3.0 gave the same figures but 1.28% on the top's ``VDD``.
In release 2.2 at 889 ps they reached 2.58% and 2.39% together, which would have scaled to about 3.05% on ``VDD`` at 750 ps.
Release 3.0 bought that margin in the tile, whose M5 and M6 straps now stand 2.7 um apart, so that each rail has 33 supply pins on M6 instead of 17 (*Flood detector specification*, section Power and IR).
The top's grid and the bump sites stay as given above, 30 pads a rail, which feed 180 source points a rail.
The first sign-off run of release 2.0, at commit ``002b117``, failed the top's drop at 3.14% and 2.87%, because the top's analysis feeds each tile's current into its M6 pins at one point under the tile's centre and the pins' resistance made most of the drop.
The tile's M6 supply pins were therefore widened from 0.288 um to 0.576 um (run flood_detector_signoff_8).
In release 1.0 the drops were 0.53% and 0.77% in the tile and 1.68% and 1.70% at the top (runs lane_tile_signoff_5 and flood_detector_signoff_6).

Power by load
-------------

The block's power depends on its load and on how often software changes the epoch.
Every change of ``EPOCH`` starts a pass of 1,024 scrub slots in each tile, in which the register files are clocked on every scrub slot as in release 3.0, and outside a pass an idle tile clocks none of them (*Flood detector specification*, section Scrub passes).
A change of ``TTL`` starts a pass too, and while ``TTL`` is 0 every scrub slot is clocked.
Block power at TT (runs power_read_2 and power_read_1, and the sign-off runs flood_detector_signoff_15 and flood_detector_signoff_13):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - load
     - release 3.1
     - release 3.0
   * - sign-off workloads (each tile counted at its own bench's power)
     - 264.7 mW (tile 61.8 mW)
     - 264.4 mW (tile 61.7 mW)
   * - line rate, 64-byte frames at 400 Gb/s, epochs of 65,536 cycles
     - 148.6 mW
     - 256.8 mW
   * - idle, epochs of 65,536 cycles
     - 48.6 mW
     - 247.1 mW
   * - energy of one epoch change
     - 155.0 nJ at the line rate, 155.1 nJ at idle
     - 0.2 nJ

The figures at the line rate and at idle assume epochs of 65,536 ``clk`` cycles (49.2 us), the software rule of *Flood detector specification*, section Scrub and epoch rules.
With a steady epoch the block draws 145.5 mW at the line rate and 45.4 mW at idle, and each epoch change adds about 155 nJ, about 38.8 nJ a tile:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - epoch (``clk`` cycles)
     - line rate
     - idle
   * - 1,024
     - 347.2 mW
     - 247.3 mW
   * - 8,192
     - 170.7 mW
     - 70.6 mW
   * - 65,536
     - 148.6 mW
     - 48.6 mW
   * - 1,048,576
     - 145.7 mW
     - 45.6 mW

At the line rate a pass lasts about 1,876 cycles, so the row of 1,024 cycles is the formula only there.
Release 3.0 draws the same at every epoch length.
The targets of release 3.1, at least 35% below release 3.0 at the line rate and 70% at idle, hold for epochs down to about 9,650 and 7,200 cycles.

The sign-off workloads change the epoch every 500 and 700 cycles, so a pass runs nearly all the time and every slot carries a full operation.
They stay the worst case, and the IR figures above are judged at them.
The register files take 52.0 mW of each tile's power there, about 3.7 mW a macro.
Their power is the Liberty figure, which exceeds the requirements' estimates of 2.5 mW and 1.2 mW at 1.125 GHz, or 2.96 mW and 1.42 mW scaled to 1.333 GHz.
The power read behind the line-rate and idle figures simulates the routed netlists without cell delays, with one seed and the pass-through bus held at zero (*Flood detector specification*, section Release 3.1).

Port budgets
============

The top's budgets are given in *Flood detector interface*, section Top ports, and the tile's in the table under Tile abstract.
In short, the neighbours get 400 ps into the stream, 355 ps from the verdict, 445 ps each way on the pass-through bus and 1.6 ns each way on the register port, in ``func`` and ``bist``.
In ``shift`` every data port gets 2 ns of the 10 ns period.
The scan ports keep 20% of the core period (150 ps) in ``func`` and ``bist``, so that their paths stay constrained.
Chains 0 to 15 run from the port straight to a tile's first or last chain flop, and the tile keeps 60% of the period inside its pin, so the other 20% is left for the top's wire between port and tile pin.
Release 2.2 gave these ports 40% (355.6 ps).
Every minimum input and output delay is 0, every input is driven as by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

Spare cells
===========

From release 2.1 on, both levels hold groups of spare cells for metal-only ECOs (*Flood detector specification*, section Spare cells).
Each tile carries its own groups inside its outline and under its abstract, so a change inside a tile is made in the tile's layout and reaches the chip with the tile's views.
The top's groups serve only the spine and the west channel, where some of them stand among the stations under the pass-through bus.

The hand-off folder holds a spare table of each level, ``lane_tile_spares.csv`` and ``flood_detector_spares.csv``, with the instance, cell, placement origin (x and y in um) and orientation of every spare cell.
Each table is in its own level's coordinates, so the tile's table holds for all four tiles, mirrored for the two west tiles.
Every spare input is tied low in the netlist and every output is open, and the spare flops are on no clock and no scan chain.
Release 2.2 used six of the top's spare cells for its change, and in releases 3.0 and 3.1 all of them are free again.

Estimates
=========

The register files have a typical timing and power view only, derated by 10% at every corner.
These figures rest on it and are estimates:

- slack on every path into or out of a register file, in the tile and in flat timing across both levels;
- the clock lead of the register-file pins over the tile's registers, and the hold margin that it gives at their inputs;
- the power of each tile and of the block, and with it every IR drop figure.

Open
====

These items are not done and must not be read as results:

- the traffic manager's pin order and x positions, which will replace the interim order above and move the bus pins;
- the reference pin of the hand-off constraints is chosen at SS and has not been compared with the mean arrival at FF;
- the drop with each tile's current spread along its M6 pins, since the top's analysis takes it in at one point under the tile's centre (run flood_detector_signoff_15). *Flood detector specification*, section Power and IR, estimates it at about 0.7% on ``VDD`` at the west tiles, against 1.29% at sign-off, but no analysis has measured it;
- the power at loads other than the two of the power read, for example larger frames, traffic on the pass-through bus or frequent ``TTL`` changes, has not been measured.

Release 1.1
===========

Release 1.1 adds the registers ``MODE`` and ``VERSION`` and the detect-only mode (*Flood detector interface*, section Release 1.1).
Software written for release 1.0 needs no change and sees release 1.0's verdicts and statistics; new software tells the releases apart by ``VERSION`` (0x0000_0101), which reads 0 in release 1.0.

For the chip, release 1.1 differs from release 1.0 only in the top's netlist, parasitics, GDS and views:

- outline, pins, pin order, abstract, supply grid and bump sites are those of release 1.0, and the tile's views are unchanged;
- the ECO added 22 cells in the spine (the ``MODE`` flop, its logic, the scan inverter and one hold delay cell) in place of fill, and moved, resized or removed no other cell;
- scan chain 16 is one flop longer (581), and still does not invert (*BIST and scan access*, section Chains);
- port budgets and constraints are those of release 1.0.

Release 2.0
===========

Release 2.0 has the function, ports, budgets and registers of release 1.1, and ``VERSION`` still reads 0x0000_0101.
Every view of both levels is new, and these are the changes that the chip sees:

- the block's outline is 257.634 x 198.180 um (51,058 um2), against 296.298 x 227.880 um, with the same pin sides and the west tiles mirrored;
- the tile's abstract is 106.650 x 90.990 um, with its 190 signal pins on M4 on the spine edge, its west edge in R0, which is now the shorter edge (y 1.98 to 89.00 um);
- the tile's supply pins are its 17 M6 straps of each rail, now 0.576 um wide every 5.4 um, which the top's M7 straps land on;
- the 594 stream pins stand over the 40.01 um spine on every other free track of M5 and M7 (x 109.84 to 147.80 um), and the 159 south pins under it on M5 (x 109.93 to 147.71 um);
- the pass-through bus keeps every other free M7 track over the west tiles, now x 2.19 to 108.75 um, with each output at the x of its input, so the traffic manager's x positions move with the outline;
- the top's grid keeps its straps and pitches, and the bump sites are generated again for the outline, 30 pads a rail;
- the scan chains keep their ports and flop groups and are ordered by clock leaf in the layout, and chain 22 now inverts its data (*BIST and scan access*, section Chains).

The tables of doc/generated are generated from the final layout of release 2.0 (run flood_detector_signoff_8): make writes the tile's abstract and budgets (``make tile-ports``), and the pin order check of ``make checks`` writes the three neighbours' pins (``make check-pin-orders``).
The notes on ``MODE`` above (section Resets) and in section Release 1.1 hold for release 2.0.

Release 2.1
===========

Release 2.1 keeps the function, ports, budgets and registers of release 2.0, and ``VERSION`` still reads 0x0000_0101.
It adds the spare groups of both levels on the outline of release 2.0, and these are the changes that the chip sees:

- the outline, the pins and pin orders, the abstract's outline and pins, and the supply grid and bump sites are those of release 2.0;
- the netlists, parasitics, layouts and timing views of both levels are new, because the spares and the cells that legalization moved round them change both layouts;
- the hand-off gains the two spare tables of section Spare cells;
- the scan chains, their lengths and polarities are those of release 2.0.

Both levels passed sign-off with the spares (runs lane_tile_signoff_9 and flood_detector_signoff_10): the top's setup slack is +43.3 ps at SS (+76.0 ps in release 2.0) and its hold +4.3 ps at FF, and flat timing across both levels reads +35.8 ps and +5.0 ps (run own_checks_6).
The tables of doc/generated are generated from the final layout of release 2.1.

Release 2.2
===========

Release 2.2 added one rule to the verdict, and ``VERSION`` reads 0x0000_0102 (*Flood detector interface*, section Release 2.2).
It was made in metal and vias alone on the routed top of release 2.1, with spare cells that already stood there, so its base layers and its masks from V6 up are those of release 2.1 (*Flood detector specification*, section Release 2.2).
It is rebuilt from commit ``d124b0b``.

Exempt packets
--------------

A packet whose tag has bit 15 set (``s_axis_tuser[15]`` of its first beat, returned as ``verdict_tag[15]``) is not dropped, and its verdict has ``verdict_drop`` low in both modes.
The traffic manager uses this to keep packets that repeat by nature, such as keepalives and routing updates, out of enforcement.
The rule holds from reset, and there is no register to set.

The tiles still examine, count and insert the windows of exempt packets.
A run of exempt packets can therefore cause an insert that drops later packets with the same window and bit 15 clear.
``verdict_lane_mask`` and every statistic are as in release 2.1.
``DROPPED`` still counts the verdicts with a non-zero lane mask, exempt ones included, so it gives the packets that the detector found repeated, not those that it dropped.

A source that uses tag bit 15 for another purpose must clear it on every packet that is to be enforced.
Software tells release 2.2 from releases 1.1 to 2.1 by ``VERSION`` (0x0000_0102 against 0x0000_0101), and no other register changes.

What the chip saw
-----------------

- The outline, the pins and pin orders, the abstract's outline and pins, the supply grid and bump sites, the port budgets and the constraints were those of release 2.1.
- The tile's views were those of release 2.1.
- The top's netlist, parasitics, GDS and timing views were written again from the changed layout, in which six spare cells carried logic and 15 nets on M1 to M6 were routed again.
- No cell was added, removed or moved, and no scan chain or BIST path changed.

The hand-off folder of release 2.2 held the changed top's views (GDS, netlist, SPEF, SDC of each mode, LEF and Liberty), the tile's views of release 2.1, the spare inventory after the change, and the mask list, which named the layers whose shapes differ between the GDS of release 2.1 and that of release 2.2 and with which the metal-only change was ordered.

Release 3.0
===========

Release 3.0 is the block in the chip's second speed grade, in which the core clock that it shares with the parser and the traffic manager runs at 1.333 GHz (750 ps).
It keeps its place in the chip, and every port behaves cycle for cycle as in release 2.2.
Software needs no change, since ``VERSION`` still reads 0x0000_0102 and no register changes.

These are the changes that the chip sees:

- ``clk`` is 750 ps in ``func`` and ``bist``, while ``reg_clk`` stays at 4 ns and both clocks at 10 ns in ``shift``;
- the top's port budgets keep their figures in picoseconds (section Port budgets), and the neighbours must meet them at 750 ps;
- the scan ports keep 150 ps outside in ``func`` and ``bist`` instead of 355.6 ps, and the tile's budgets are 300 ps;
- the crossing between ``clk`` and ``reg_clk`` is bounded by 750 ps;
- both levels are built again from the RTL, so every view of both levels is new: netlists, parasitics, GDS, timing views and constraints;
- the tile's supply pins are 33 M6 straps a rail, 0.576 um wide every 2.7 um, against 17 every 5.4 um, and carry the IR margin for 750 ps (section Power);
- the hand-off carries no mask list, and both spare tables show every spare cell free;
- the tile's spare table holds 17 groups (221 cells) and the top's 23 (299 cells), against 15 and 25 in release 2.1, because the tile's groups now go in after its clock tree and the top's count follows the spine's cells on this layout (*Flood detector specification*, section Spare cells).

These stay as in release 2.2:

- the outline, 257.634 x 198.180 um, and the tile's outline, 106.650 x 90.990 um;
- every signal pin, its layer and position, and the pin orders of the three neighbours;
- the bump sites;
- the function, the register map and ``VERSION``.

Release 3.1
===========

Release 3.1 clocks each tile's register files on a scrub slot only in the pass of 1,024 scrub slots that follows a change of ``EPOCH`` or ``TTL``, the table clear or a BIST run, and on every scrub slot while ``TTL`` is 0.
Every port, every register and the timing at the ports are those of release 3.0, and software needs no change, since ``VERSION`` still reads 0x0000_0102 (*Flood detector interface*, section Release 3.1).
At epochs of 65,536 cycles the block draws 148.6 mW at the line rate and 48.6 mW at idle, against 256.8 mW and 247.1 mW in release 3.0 (section Power by load).

These are the changes that the chip sees:

- both levels are built again, so every view of both levels is new: netlists, parasitics, GDS, timing views and constraints;
- the tile's scan chains hold 592, 592, 592 and 590 flops, against 586 each, because the pass logic adds 22 registers, and none of them inverts (*BIST and scan access*, section Chains);
- the tile's spare table holds 18 groups (234 cells) and the top's 23 (299 cells), all free, against 17 and 23 in release 3.0;
- the mean clock arrival at the tile's registers is 232 ps at SS, 172 ps at TT and 138 ps at FF, against 240, 177 and 140 ps, and the views carry it (section Tile abstract);
- the power at the line rate and at idle now depends on the epoch length, and each epoch change costs about 155 nJ (section Power by load).

These stay as in release 3.0:

- the outline, 257.634 x 198.180 um, and the tile's outline, 106.650 x 90.990 um;
- every signal pin and the pin orders of the three neighbours, which the pin order check found in order (run own_checks_13);
- the port budgets, the clocks and their periods, the resets and their lengths;
- the supply grid, the bump sites and the split of the IR limit;
- the BIST, its registers and its run time (2,090 cycles at the register port).

Release 3.1.1
=============

Release 3.1.1 resets the spine's copy of the tiles' BIST busy to busy, so that a ``BIST_STATUS`` read performed right after a core reset reads busy (*Flood detector interface*, section Release 3.1.1).
``VERSION`` still reads 0x0000_0102.
Its figures come from run flood_detector_signoff_17, ``make signoff`` on the working checkout with the sources of commit ``0ab818f`` (the tile's row is lane_tile_signoff_18, the own checks own_checks_15, the power read power_read_4).

These are the changes that the chip sees:

- the top is built again from the RTL on its floorplan, so its netlist, parasitics, DEF, GDS and timing views are new;
- the top's setup slack at SS is +58.2 ps and its hold slack at FF +4.7 ps, and flat timing gives +50.8 ps and +5.1 ps;
- the top has 19,036 placed cells, 2,130 of them hold cells, and its spare table holds 23 groups (299 cells), all free;
- at epochs of 65,536 cycles the block draws 148.8 mW at the line rate and 48.7 mW at idle, and 264.9 mW on the sign-off workload.

These stay as in release 3.1:

- the tile: its DEF, LEF, netlist and timing views equal those of release 3.1 byte for byte;
- the outline and every pin of the top's DEF, and so the pin orders of the three neighbours;
- the port budgets, the clocks and their periods, the resets and their lengths;
- the supply grid, the bump sites and the static drop (1.70% on ``VDD`` and 1.71% on ``VSS`` over both levels);
- the scan chains (581 flops in chains 16 to 22 and 70 in chain 23), the BIST and its run time (2,090 cycles at the register port).
