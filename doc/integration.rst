=================
Integration notes
=================

The flood detector is one hardened ASAP7 block, ``flood_detector``, placed once for each 400GbE port of the chip.
It sits between the port's parser to the north, the verdict consumer and the register and test access to the south, and the traffic manager, whose transmit bus crosses it from north to south over its west half.
The block contains four copies of its own hardened tile, ``lane_tile``, which chip integration does not see separately.
Ports, protocols and registers are given in *Flood detector interface*.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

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
     - ``flood_detector_ss.lib``, ``flood_detector_tt.lib``, ``flood_detector_ff.lib``
     - SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C, each written in a session of its own
   * - netlist
     - ``flood_detector.v``
     - final netlist with scan, tiles as ``lane_tile`` modules
   * - parasitics
     - ``flood_detector.spef``, ``lane_tile.spef``
     - one RC set, as ASAP7 has only one
   * - constraints
     - ``flood_detector_func.sdc``, ``flood_detector_bist.sdc``, ``flood_detector_shift.sdc``
     - one for each mode, with the budgets below

The timing views are written from constraints without the driving-cell lines, so the views carry no input driver of their own.

Pin orders
==========

Pins are listed from west to east.
On the north edge the pins lie on M5 and M7, and on the south edge under the spine on M5.

Parser, north edge over the spine
---------------------------------

``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[0]`` to ``[15]``, ``s_axis_tkeep[0]`` to ``[63]``, ``s_axis_tdata[0]`` to ``[511]``.
The 594 pins take about 33 um, centred on the spine, with consecutive pins on M5 and M7 in turn.

Traffic manager, north and south edges over the west tiles
----------------------------------------------------------

``ptb_in_data``, ``ptb_in_side`` on the north edge over the NW tile, and ``ptb_out_data``, ``ptb_out_side`` on the south edge over the SW tile.
Each output bit lies at the same x as its input bit, on M7, so the bus runs straight through.
The order and x positions are the traffic manager's own.
Until its pin file is available we place ``ptb_in_data[0]`` to ``[511]`` and then ``ptb_in_side[0]`` to ``[31]`` at two M7 tracks a pin (128 nm), about 70 um in all, and this order is open.

Verdict consumer, register and test access, south edge under the spine
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - pins, west to east
   * - verdict
     - ``verdict_valid``, ``verdict_drop``, ``verdict_lane_mask[0]`` to ``[3]``, ``verdict_tag[0]`` to ``[15]``
   * - clocks and resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, at the spine's centre line
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[23]``, ``scan_out[0]`` to ``[23]``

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
The block synchronizes both inside, and in ``test_mode`` the resets bypass the synchronizers and act directly.
Port budgets count from the mean clock arrival at the block's registers, so the neighbours' budgets (400 ps into the stream, 355 ps from the verdict, 445 ps each way on the pass-through bus, 1.6 ns on the register port) are met against that arrival.
The clock latency from the ``clk`` pin to the registers comes with the timing views.

Power
=====

The supplies are ``VDD`` and ``VSS``.
The block's supply pins are its M9 straps, and the chip feeds them at bump sites every 40 um or so on each rail, about 35 sites per rail.
M8 and M9 carry the block's power only, and its signals stay on M7 and below.
The abstract obstructs every layer, so no chip signal crosses the block, and the traffic manager's bus is carried through it instead.

The static IR drop is limited to 3% of the supply on each rail.
The block takes 2% at its top level and 1% inside each tile, so the chip's grid and bumps must deliver the supply at the M9 sites with no further drop.
The macro power in the IR runs is the Liberty figure (about 3 mW a macro at full rate), which exceeds the estimates in the requirements.

Tile abstract
=============

``lane_tile`` is hardened once and placed four times, R0 on the east and MY on the west.
Its abstract is a LEF with all pins on the spine edge (the west edge in R0), M1 to M6 obstructed and supply pins on M6, and a Liberty view for each corner written from its routed layout.
Its budgets are 40% of the period outside the tile on every input and output in ``func`` and ``bist`` (356 ps of 889 ps), and 2 ns of 10 ns in ``shift``, with the same driver and load as the top.
The top feeds each tile's clock pin early by the tile's insertion delay from that view.

Open
====

These items are not done yet and must not be read as results:

- layout figures, including the measured tile and die outlines, cell counts and utilization, which the specification still gives as estimates;
- sign-off results of the tile and of the top, flat timing across both levels, power and IR;
- the scan chain lengths, which are known only after stitching;
- the traffic manager's pin order and x positions for the pass-through bus.
