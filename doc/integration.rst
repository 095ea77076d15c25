=================
Integration notes
=================

The flood detector is one hardened ASAP7 block, ``flood_detector``, placed once for each 400GbE port of the chip.
It sits between the port's parser to the north, the verdict consumer and the register and test access to the south, and the traffic manager, whose transmit bus crosses it from north to south over its west half.
The block contains four copies of its own hardened tile, ``lane_tile``, which chip integration does not see separately.
Ports, protocols and registers are given in *Flood detector interface*.

Hand-off views
==============

``make views-flood_detector`` builds the top's views into ``build/flood_detector/``, and ``make views-lane_tile`` those of the tile into ``build/lane_tile/``.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - view
     - file
     - notes
   * - layout
     - ``flood_detector.gds``
     - tiles merged in, pins on their drawing layers
   * - abstract
     - ``flood_detector.lef``
     - outline, pins, supply pins on M9, obstruction on M1 to M9
   * - timing
     - ``flood_detector_slow.lib``, ``flood_detector_typical.lib``, ``flood_detector_fast.lib``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C, each written in a session of its own
   * - netlist
     - ``flood_detector.v``
     - final netlist with scan, tiles as ``lane_tile`` modules
   * - parasitics
     - ``flood_detector.spef``, with ``lane_tile.spef`` among the tile's views
     - one RC set, as ASAP7 has only one
   * - constraints
     - ``flood_detector.sdc``
     - ``func`` as the layout flow wrote it; the project's constraint file holds all three modes, chosen by ``SIGNOFF_MODE``

The timing views are written from constraints without the driving-cell lines, so the views carry no input driver of their own.

Pin orders
==========

Pins are listed from west to east.
The stream and the south pins under the spine lie on M5, and the pass-through bus on M7.
Each group is spread evenly over the free tracks of its layer, one pitch clear of the supply straps.

Parser, north edge over the spine
---------------------------------

``s_axis_tdata[0]`` to ``[511]``, ``s_axis_tkeep[0]`` to ``[63]``, ``s_axis_tuser[0]`` to ``[15]``, ``s_axis_tlast``, ``s_axis_tvalid``.
The 594 pins lie on M5 over the spine's 108.6 um.

Traffic manager, north and south edges over the west tiles
----------------------------------------------------------

``ptb_in_data``, ``ptb_in_side`` on the north edge over the NW tile, and ``ptb_out_data``, ``ptb_out_side`` on the south edge over the SW tile.
Each output bit lies at the same x as its input bit, on M7, so the bus runs straight through.
The order and x positions are the traffic manager's own.
Until its pin file is available we place ``ptb_in_data[0]`` to ``[511]`` and then ``ptb_in_side[0]`` to ``[31]`` on every other free M7 track over the NW tile, and this order is open.

Verdict consumer, register and test access, south edge under the spine
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - pins, west to east
   * - scan inputs
     - ``scan_in[0]`` to ``[23]``, ``test_mode``, ``scan_en``
   * - verdict
     - ``verdict_valid``, ``verdict_drop``, ``verdict_lane_mask[0]`` to ``[3]``, ``verdict_tag[0]`` to ``[15]``
   * - register read data
     - ``reg_rdata[0]`` to ``[31]``
   * - clocks and resets
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, in the middle, where the clock trunk starts
   * - register request
     - ``reg_ack``, ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``
   * - scan outputs
     - ``scan_out[0]`` to ``[23]``

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - pin
     - requirement
   * - ``clk``
     - 889 ps (1.125 GHz) in ``func`` and ``bist``, 10 ns in ``shift``, driven as by ``BUFx4_ASAP7_75t_L``
   * - ``reg_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``, 10 ns in ``shift``
   * - ``rst_n``
     - active low, may be asserted and released at any time, low for at least 16 ``clk`` cycles with ``clk`` running
   * - ``reg_rst_n``
     - active low, may be asserted and released at any time, low for at least 8 ``reg_clk`` cycles with ``reg_clk`` running
   * - ``test_mode``, ``scan_en``
     - held low in functional operation

The two resets need no order between them.
The block synchronizes both inside. In ``test_mode`` each port reset reaches its domain past the synchronizer's asynchronous stages, through an AND with the last plain stage, which scan loads.
Port budgets count from the mean clock arrival at the block's registers, so the neighbours' budgets (400 ps into the stream, 355 ps from the verdict, 445 ps each way on the pass-through bus, 1.6 ns on the register port) are met against that arrival.
The clock latency from the ``clk`` pin to the registers comes with the timing views.

Power
=====

The supplies are ``VDD`` and ``VSS``.
The block's supply pins are its M9 straps, 6.0 um wide every 21.6 um.
The chip feeds each rail at bump sites on every other strap of that rail (43.2 um apart), in rows 40 um apart.
M8 and M9 carry the block's power only, and its signals stay on M7 and below.
The abstract obstructs every layer, so no chip signal crosses the block, and the traffic manager's bus is carried through it instead.

The static IR drop is limited to 3% of the supply on each rail.
The block takes 2% at its top level and 1% inside each tile, so the chip's grid and bumps must deliver the supply at the M9 sites with no further drop.
The macro power in the IR runs is the Liberty figure (about 3 mW a macro at full rate), which exceeds the estimates in the requirements.
The block draws about 222 mW under the testbench's workload, 206 mW of it in the tiles, by partial sign-off runs of the top (runs flood_detector_signoff_3 and flood_detector_signoff_4).
This is an estimate, because the register-file power rests on a typical-only model.

Tile abstract
=============

``lane_tile`` is hardened once and placed four times, R0 on the east and MY on the west.
It is 91.692 x 105.840 um and holds 14 SRAM macros.
Its abstract is a LEF with all 190 pins on M4 along the spine edge (the west edge in R0), M1 to M6 obstructed and supply pins on M6, and a Liberty view for each corner written from its routed layout.
Its budgets are 40% of the period outside the tile on every input and output in ``func`` and ``bist`` (356 ps of 889 ps), and 2 ns of 10 ns in ``shift``, with the same driver and load as the top.
The mean clock arrival at the tile's registers is 229 ps at SS, 170 ps at TT and 136 ps at FF, and the top feeds each tile's clock pin that much earlier than the spine's registers.

Open
====

These items are not done yet and must not be read as results:

- a complete sign-off run of the tile and of the top, including the top's power and IR, its crossing and structure checks, and DRC and LVS of the top;
- the function checks of sign-off (testbench, gate-level simulation, coverage and mutants);
- the traffic manager's pin order and x positions for the pass-through bus.

Flat timing across both levels has been run on the routed tile and top, with +111.7 ps of setup at SS and +9.4 ps of hold at FF (run flood_detector_route_1).
