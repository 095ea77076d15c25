========================
Flood detector interface
========================

The flood detector takes one packet stream, returns one verdict for each packet, carries a neighbour's bus through unchanged, and is configured and read through a register port on its own clock.
This document gives everything that can be seen at its ports and registers, for releases 1.1 to 3.1.
Release 1.1 adds a detect-only mode to release 1.0 (section Release 1.1), and the text marks each place where the two differ.
Release 2.0 has the function and register map of release 1.1 on a smaller layout, so it changes no port, budget or register, and ``VERSION`` still reads 0x0000_0101.
Release 2.1 adds spare cells to that layout and changes nothing that can be seen here.
Release 2.2 never drops a packet whose tag has bit 15 set, and ``VERSION`` reads 0x0000_0102 (section Release 2.2).
Release 3.0 runs the core clock at 750 ps instead of 889 ps, with the function, pins and registers of release 2.2 (section Release 3.0).
Release 3.1 draws less power at the line rate and at idle, and changes no port, register or timing at the ports (section Release 3.1).
Release 3.1.1 reads ``BIST_STATUS`` busy from the first access after a core reset, and changes nothing else at the ports (section Release 3.1.1).
The function behind them is in *Flood detector specification*.

Top ports
=========

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF, in every mode.
Budgets are the delay outside the block, counted from the mean clock arrival at the registers.
Every minimum input and output delay is 0.
The functional budgets hold in ``func`` and ``bist``, in which ``scan_in`` and ``scan_out`` keep 150 ps (20% of the core period).
In ``shift`` both clocks run at 10 ns, ``scan_in`` has an input delay of 2 ns and ``scan_out`` an output delay of 2 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 22 18 15

   * - port
     - dir
     - width
     - clock
     - edge of the die
     - budget
     - driver / load
   * - ``clk``
     - in
     - 1
     -
     - south, at the spine
     - 750 ps period
     - BUFx4
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, at the spine
     - none
     - BUFx4
   * - ``reg_clk``
     - in
     - 1
     -
     - south, at the spine
     - 4 ns period
     - BUFx4
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south, at the spine
     - none
     - BUFx4
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - north, over the spine
     - input 400 ps
     - BUFx4
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - north, over the spine
     - input 400 ps
     - BUFx4
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - north, over the spine
     - input 400 ps
     - BUFx4
   * - ``s_axis_tuser``
     - in
     - 16
     - ``clk``
     - north, over the spine
     - input 400 ps
     - BUFx4
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - north, over the spine
     - input 400 ps
     - BUFx4
   * - ``ptb_in_data``
     - in
     - 512
     - ``clk``
     - north, over the west tiles
     - input 445 ps
     - BUFx4
   * - ``ptb_in_side``
     - in
     - 32
     - ``clk``
     - north, over the west tiles
     - input 445 ps
     - BUFx4
   * - ``ptb_out_data``
     - out
     - 512
     - ``clk``
     - south, same x as the input bit
     - output 445 ps
     - 10 fF
   * - ``ptb_out_side``
     - out
     - 32
     - ``clk``
     - south, same x as the input bit
     - output 445 ps
     - 10 fF
   * - ``verdict_valid``
     - out
     - 1
     - ``clk``
     - south, at the spine
     - output 355 ps
     - 10 fF
   * - ``verdict_tag``
     - out
     - 16
     - ``clk``
     - south, at the spine
     - output 355 ps
     - 10 fF
   * - ``verdict_drop``
     - out
     - 1
     - ``clk``
     - south, at the spine
     - output 355 ps
     - 10 fF
   * - ``verdict_lane_mask``
     - out
     - 4
     - ``clk``
     - south, at the spine
     - output 355 ps
     - 10 fF
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - south, at the spine
     - input 1.6 ns
     - BUFx4
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - south, at the spine
     - input 1.6 ns
     - BUFx4
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - south, at the spine
     - input 1.6 ns
     - BUFx4
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - south, at the spine
     - input 1.6 ns
     - BUFx4
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - south, at the spine
     - output 1.6 ns
     - 10 fF
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - south, at the spine
     - output 1.6 ns
     - 10 fF
   * - ``test_mode``
     - in
     - 1
     - static
     - south, at the spine
     - case analysis
     - BUFx4
   * - ``scan_en``
     - in
     - 1
     - static
     - south, at the spine
     - case analysis
     - BUFx4
   * - ``scan_in``
     - in
     - 24
     - shift clock of the chain
     - south, at the spine
     - input 2 ns in ``shift``, 150 ps otherwise
     - BUFx4
   * - ``scan_out``
     - out
     - 24
     - shift clock of the chain
     - south, at the spine
     - output 2 ns in ``shift``, 150 ps otherwise
     - 10 fF

There is no ``s_axis_tready``, and the block never applies backpressure.
``scan_in[22:0]`` and ``scan_out[22:0]`` are timed against ``clk`` and bit 23 against ``reg_clk``.

Tile ports
==========

``lane_tile`` has all its pins on its spine edge.
Every input is captured in a register on the tile side, and every output comes straight from a register.
The tile's budgets are 40% of the period outside the tile (300 ps at 750 ps), both ways, with the same driver and load as the top.
Cycle *k* below is the cycle in which a window is on ``win_*``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - width
     - notes
   * - ``clk``
     - in
     - 1
     - core clock, fed early by the tile's insertion delay
   * - ``rst_n``
     - in
     - 1
     - already synchronized by the spine, registered once more in the tile; low for at least 16 cycles (the spine holds it low for at least 18)
   * - ``win_valid``
     - in
     - 1
     - one window a cycle, or none
   * - ``win_data``
     - in
     - 128
     - window byte *i* is ``win_data[8i+7:8i]``, byte 0 is the first payload byte of the window
   * - ``res_valid``
     - out
     - 1
     - in cycle *k* + 5 for an examined window, 0 for a window that the tile skips
   * - ``res_hit``
     - out
     - 1
     - with ``res_valid``
   * - ``res_insert``
     - out
     - 1
     - in cycle *k* + 6
   * - ``cfg_enable``
     - in
     - 1
     - lane enable, applies to a window one cycle later
   * - ``cfg_threshold``
     - in
     - 12
     - insert threshold
   * - ``cfg_ttl``
     - in
     - 8
     - entry lifetime in epochs, bit 7 always 0
   * - ``cfg_epoch``
     - in
     - 8
     - current epoch, taken in the window's own cycle
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse, runs BIST and then the table clear, ignored unless ``mbist_busy`` is low in the cycle after the pulse
   * - ``mbist_busy``
     - out
     - 1
     - BIST or table clear running, including the clear after reset, which ends 128 edges after the first edge that samples ``rst_n`` high
   * - ``mbist_done``
     - out
     - 1
     - set when a BIST run and its clear complete: set in cycle *s* + 2,058 for an ``mbist_start`` pulse in cycle *s*, with ``mbist_busy`` high from cycle *s* + 2; cleared by ``mbist_start`` and by reset
   * - ``mbist_fail``
     - out
     - 4 + 2 x ``SKETCH_ROWS`` (14)
     - sticky fail bit for each macro, cleared by ``mbist_start`` and by reset, not by the clear
   * - ``test_mode``
     - in
     - 1
     - test enable of every clock gate (the reset bypass is in the spine's reset synchronizer)
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low until the chains are stitched

Macro *n* of ``mbist_fail`` is drop-table way *n* for *n* = 0 to 3, and sketch row *r*, macro *m* for *n* = 4 + 2r + m.

A window on ``win_*`` is examined when ``win_valid`` is high, ``cfg_enable`` was high one cycle earlier and the tile is not busy in the window's cycle.
A skipped window (lane disabled or tile busy) gives ``res_valid``, ``res_hit`` and ``res_insert`` all 0.
Each operation uses the ``cfg_epoch`` of its window's cycle for decay, stamp, liveness and expiry, and takes ``cfg_threshold`` and ``cfg_ttl`` at the decision stage.
The spine captures ``mbist_busy`` with ``res_*`` and forces the lane mask bit of a busy tile to 0.

Stream protocol and parsing
===========================

Beats and framing
-----------------

A beat is transferred in every ``clk`` cycle with ``s_axis_tvalid`` high.
Byte *i* of a beat is ``s_axis_tdata[8i+7:8i]``, and it is byte 64b + i of the packet in beat *b*.
``s_axis_tkeep[i]`` high marks byte *i* as delivered.
Multi-byte fields are big-endian, in network order.

- A beat is a packet's first beat when the cycle before had ``tvalid`` low, or ``tvalid`` and ``tlast`` high.
- The beats of a packet come on consecutive cycles, and the last one has ``tlast`` high.
- A cycle with ``tvalid`` low after a beat without ``tlast`` ends the packet as a framing error.
- ``s_axis_tuser`` is read from the first beat only.

Examinable packets
------------------

A packet is parsed from its first two beats only.
It is examinable when all of these hold:

- if beat 0 has ``tlast`` low, beat 1 follows in the next cycle;
- bytes 12 and 13 are 0x0800 (the IPv4 header, L3, starts at byte 14), or bytes 12 and 13 are 0x8100 and bytes 16 and 17 are 0x0800 (L3 at byte 18);
- byte L3 is 0x45;
- byte L3+9 is 17;
- in the 16-bit field at bytes L3+6 and L3+7 the MF bit (0x2000) and the fragment offset (0x1FFF) are 0;
- every header byte up to and including the UDP length (bytes L3+24 and L3+25) was delivered in beat 0.

Any other EtherType, including 0x88A8 and a second 0x8100 tag, makes the packet unexaminable.
The UDP payload starts at P = L3 + 28 (42, or 46 with the VLAN tag).
U is the UDP length at bytes L3+24 and L3+25, and the payload is U - 8 bytes long (none if U is under 8).

Windows
-------

Lane *i* uses field *i* of ``OFFSETS`` (value 0 to 15), and its offset is 4 times the field.
Lane *i* has a window when all of these hold:

- the packet is examinable;
- the field is at most 12;
- offset + 16 <= U - 8;
- every byte from P + offset to P + offset + 15 was delivered in this packet, in beat 0 or, for bytes 64 and above, in beat 1.

The window is bytes P + offset to P + offset + 15, and its byte 0 is packet byte P + offset.
A packet is counted in ``EXAMINED`` when at least one lane has a window, whether or not that lane's tile then examines it.
A tile examines its window only when its lane is enabled in ``CONTROL`` and it is not busy with BIST or a table clear.

Verdict
=======

Let edge B be the rising ``clk`` edge that samples a packet's first beat.
The packet's verdict is on ``verdict_*`` in the cycle after edge B+10 and is sampled by the consumer at edge B+11, 11 cycles after the first beat.
``verdict_valid`` is high in that cycle for exactly one cycle for each packet with an accepted first beat, in the order of the packets.
Back-to-back packets give back-to-back verdicts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - value
   * - ``verdict_tag``
     - ``s_axis_tuser`` of the first beat
   * - ``verdict_lane_mask[i]``
     - hit of lane *i* for this packet, 0 when the lane had no window, was disabled or its tile was busy
   * - ``verdict_drop``
     - OR of ``verdict_lane_mask``, and 0 in the detect-only mode of release 1.1 and, from release 2.2 on, for an exempt packet

From release 2.2 on, a packet is exempt when bit 15 of its tag is set, and section Release 2.2 gives the edge at which the rule applies.
``verdict_tag``, ``verdict_drop`` and ``verdict_lane_mask`` are defined only while ``verdict_valid`` is high.
A framing error found after beat 1 does not change a verdict.
An unexaminable packet gets a verdict with a zero mask.

Pass-through bus
================

In ``func`` and ``bist``, ``ptb_out_data`` and ``ptb_out_side`` equal ``ptb_in_data`` and ``ptb_in_side`` sampled two ``clk`` edges earlier, in every state of the detector and through both resets.
In ``shift`` the station registers shift with chains 16 to 22 (*BIST and scan access*, section Chains), and ``ptb_out_*`` is undefined.
The bus has no valid bit of its own and no reset, so its output after power-up is undefined for two cycles.

Register port
=============

Transfer
--------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``reg_clk`` cycle.
In that cycle ``reg_rdata`` holds the read data (0 for a write).
The requester then lowers ``reg_req`` for at least one cycle before the next transfer.
The block starts a new transfer only after it has seen ``reg_req`` low following an acknowledge.

Addresses are byte addresses, and bits 1 and 0 are ignored.
An unmapped read returns 0.
A write to a read-only or unmapped address is ignored and acknowledged.

The transfer crosses into the core domain by a four-phase handshake through two-flop synchronizers, so its latency depends on the phase of the two clocks.
It is at most six ``reg_clk`` cycles from the rise of ``reg_req`` to ``reg_ack`` while the core runs, counted from G + 4 for a request raised before it (section Register-side reset).
The access itself takes place in a single core cycle between the rise of ``reg_req`` and ``reg_ack``.
The core performs it at the ``clk`` edge that ends that cycle: a write changes its register at that edge, and a read returns the values held during the cycle.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 11 17 7 13 42 10

   * - address
     - name
     - access
     - reset
     - bits
     - release
   * - 0x0000
     - ``ID``
     - RO
     - 0x464C_4431
     - "FLD1"
     - 1.0
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [3:0] lane enable, bit *i* is ``cfg_enable`` of lane *i*
     - 1.0
   * - 0x0008
     - ``THRESHOLD``
     - RW
     - 16
     - [11:0] insert threshold
     - 1.0
   * - 0x000C
     - ``TTL``
     - RW
     - 8
     - [6:0] entry lifetime in epochs, bits 31:7 read 0
     - 1.0
   * - 0x0010
     - ``EPOCH``
     - RW
     - 0
     - [7:0] current epoch
     - 1.0
   * - 0x0014
     - ``OFFSETS``
     - RW
     - 0
     - [4i+3:4i] window offset of lane *i* in 4-byte steps, 13 to 15 give no window
     - 1.0
   * - 0x0018
     - ``MODE``
     - RW
     - 0
     - [0] ``DETECT_ONLY``, bits 31:1 read 0 and ignore writes
     - 1.1
   * - 0x001C
     - ``VERSION``
     - RO
     - 0x0000_0102
     - constant, identifies the function and register map, 0x0000_0101 in releases 1.1 to 2.1 (section Release 2.2)
     - 1.1
   * - 0x0020
     - ``BIST_CONTROL``
     - WO
     -
     - writing 1 to bit 0 starts BIST on all four tiles, ignored while any tile is busy, reads 0
     - 1.0
   * - 0x0024
     - ``BIST_STATUS``
     - RO
     - 0x0000_0001
     - [0] busy (any tile), [1] done (all four tiles), [2] fail (OR of all 56 fail bits)
     - 1.0
   * - 0x0028
     - ``BIST_FAIL0``
     - RO
     - 0
     - [15:0] lane 0, [31:16] lane 1
     - 1.0
   * - 0x002C
     - ``BIST_FAIL1``
     - RO
     - 0
     - [15:0] lane 2, [31:16] lane 3
     - 1.0
   * - 0x0100
     - ``PACKETS``
     - RO
     - 0
     - verdicts issued
     - 1.0
   * - 0x0108
     - ``EXAMINED``
     - RO
     - 0
     - packets with at least one window
     - 1.0
   * - 0x0110
     - ``DROPPED``
     - RO
     - 0
     - verdicts with a non-zero ``verdict_lane_mask``, in both modes and exempt packets included
     - 1.0
   * - 0x0118
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - packets with a verdict that were ended by ``tvalid`` low without ``tlast``
     - 1.0
   * - 0x0120 + 8i
     - ``HITS`` of lane *i*
     - RO
     - 0
     - verdicts with bit *i* of ``verdict_lane_mask`` set
     - 1.0
   * - 0x0140 + 8i
     - ``INSERTS`` of lane *i*
     - RO
     - 0
     - inserts made by lane *i*
     - 1.0

Bits outside the listed fields read 0 and ignore writes.

Fail bit 16 x lane + macro, counted over ``BIST_FAIL1`` and ``BIST_FAIL0`` as one 64-bit word, belongs to macro *macro* of tile *lane*, with the macros numbered as under Tile ports.
Each lane's field is 16 bits wide and holds its 14 fail bits in bits 13 to 0, and bits 15 and 14 read 0.
The last column gives the release that added each register.
In release 1.0, 0x0018 and 0x001C are unmapped, so they read 0 and ignore writes.
The reset values are those after ``rst_n``, since every register lives in the core domain.
``BIST_STATUS`` shows busy while the tiles clear their tables after the reset.

Statistics
----------

Each statistic is a 48-bit counter that wraps, at two words: the low word at the address in the table and the high word 4 bytes above it.
A read of the low word returns bits 31 to 0 and copies bits 47 to 32 of the same value into the counter's own latch.
A read of the high word returns the latch.
A low read followed by a high read of the same counter therefore gives one consistent 48-bit value.
The latch has no reset, and a high read before the first low read of that counter returns an undefined value.

A read returns the counter's value in the core cycle of the access.
An increment in that same cycle is not included and shows in the next read.
``PACKETS`` and ``DROPPED`` count at the verdict.
``FRAMING_ERRORS`` counts once for each such packet when its gap is seen.
``HITS`` of lane *i* counts the verdicts with bit *i* of ``verdict_lane_mask`` set, so a hit that the spine masks because its tile turned busy is not counted.
``INSERTS`` counts the inserts of every examined window, those of windows whose hit is masked included.

Resets at the ports
===================

Both resets are asserted asynchronously and released synchronously inside the block.
Either may be asserted alone or with the other, at any time.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles (12 ns at 750 ps)
     - clears the core: verdict pipeline, configuration, statistics, BIST status, tiles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (32 ns)
     - aborts the register side of the port

Core reset
----------

Let A be the first rising ``clk`` edge that samples ``rst_n`` low and F the first that samples it high again.

- A packet whose first beat is sampled at edge B gets a verdict if and only if B <= A - 9 or B >= F + 4, for each reset.
- Beats sampled at F + 4 or later are accepted, and earlier ones are not.
- The verdict of the packet at B = A - 9 is the last one sampled, at edge A + 2, and no verdict is valid after it until the first packet after the reset.
- The tail of a packet cut by the reset is discarded, including beats after F + 4 that continue it, and the gap that ends it is no framing error.
- After the reset every tile clears its tables. A packet whose first beat is sampled at F + 129 or later can be examined once ``CONTROL``, which the reset clears, enables its lanes. Earlier packets get verdicts with a zero mask. ``BIST_STATUS`` shows busy until edge F + 133.
- The pass-through bus keeps running.
- A register transfer whose access the core performed at edge A + 1 or earlier still completes, and its ``reg_ack`` may come while ``rst_n`` is low. No access is performed from A + 2 to F + 3.

Register-side reset
-------------------

Let A' be the first rising ``reg_clk`` edge that samples ``reg_rst_n`` low, and G the first that samples it high again.

- The register side clears at edge A' + 2. A ``reg_ack`` can still be raised at edges A' and A' + 1, and none after that for the transfer in flight.
- A request sampled at edge G + 4 or later is accepted.
- The requester lowers ``reg_req`` while ``reg_rst_n`` is low. A request still high at G + 4 is taken as a new transfer.

Test ports
==========

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 750 ps, ``reg_clk`` 4 ns
   * - ``bist``
     - 0
     - 0
     - as ``func``, BIST started at the register port
   * - ``shift``
     - 1
     - 1
     - both 10 ns

``test_mode`` lets both port resets reach their domains past the synchronizers (an AND with the last plain stage, which scan loads) and enables every clock gate.
``scan_out`` is defined only in ``shift``.
Chains and their use are described in *BIST and scan access*.

Collisions and order
====================

This section gives the outcome wherever two requests can meet on one address or resource.

Statistic read during an increment
   The read returns the value before the increment of the same core cycle. Nothing is lost.

Configuration write during traffic
   A packet whose first beat lies within 16 ``clk`` cycles of the core cycle of the write may be handled with the old or the new value of any configuration register except ``MODE``. Packets further away use the value in force. The choice is made in each lane on its own, and no packet sees an older value than an earlier packet of the same lane. The core cycle of the write lies between the rise of ``reg_req`` and ``reg_ack``.

``MODE`` write during traffic (1.1)
   The mode changes between two consecutive verdicts, at the verdict given in section Release 1.1, never within one. The lane masks and the statistics do not depend on the mode, so no count is lost or doubled.

BIST start while busy
   A start while any tile is busy is ignored, and the status and fail bits stay as they are. This includes the table clear after a core reset, so software waits for ``BIST_STATUS`` busy to fall before a start. A start during traffic is allowed, and verdicts continue with a zero mask until the run ends.

``reg_rst_n`` during a transfer
   A ``reg_ack`` can still appear at the first two ``reg_clk`` edges that sample ``reg_rst_n`` low (A' and A' + 1), because the register side clears only at the third (A' + 2). From then on no ``reg_ack`` is given for the transfer in flight. A write in flight is performed exactly once or not at all, and never with mixed address or data, because the register side's address, write flag and data registers have no reset and load only when a new request starts while the synchronized acknowledge is low. After the reset the register side waits for the core's acknowledge to fall before it starts the next transfer.

``rst_n`` during a transfer
   The access is never repeated and never performed between edges A + 2 and F + 3. If the core performed it at edge A + 1 or earlier, the transfer completes with its result from before the reset, and its ``reg_ack`` may come while ``rst_n`` is still low. A read then returns the data from before the reset, and a write was done and then undone by the reset. Otherwise the access is performed at F + 4 or later against the values after the reset, and ``reg_ack`` follows it. A write to ``BIST_CONTROL`` that lands during the clear after reset is ignored.

Both resets during a transfer
   A ``reg_ack`` can appear only at edges A' and A' + 1, as for ``reg_rst_n`` alone, and the written register holds either its reset value or the written data.

Insert against a later lookup
   A packet's insert is seen by the lookups of packets whose first beat is sampled at least two edges later. The packet one edge later may pass, but does not insert the same signature again.

Insert against the scrub
   A scrub clears only entries that are not live, in order with the inserts, so it never erases an insert and never loses a sketch increment. The scrub uses only slots without a window to examine.

Two inserts into one set
   Inserts are decided in window order, and each sees the ways that the earlier ones claimed, so they take different ways while a free way is left.

A full set
   When all four ways of the set are live, including ways claimed by inserts still in flight, the insert replaces the way with the fewest epochs remaining, and the lowest-numbered of those on a tie.

Repeated updates of one counter
   Each update of a sketch counter sees every earlier one, at any spacing, and an epoch change between two updates decays the counter as if it had been read from memory.

Release 1.1
===========

Release 1.1 adds a detect-only mode, in which the block finds floods and reports them as before but never asserts ``verdict_drop``.
An operator can then watch what the detector would drop before enforcement is turned on.
Release 1.1 made it as an ECO on the layout of release 1.0, and release 2.0 builds it from the RTL.
The ports, their budgets, the verdict latency and every register of release 1.0 are unchanged.

Detect-only mode
----------------

``MODE`` bit 0 (``DETECT_ONLY``) selects the mode.
At 0 the block enforces, exactly as release 1.0 does.
At 1, ``verdict_drop`` is 0 in every verdict, and all else is as in enforcing mode (section Mode change gives the verdict from which a change applies):

- ``verdict_valid``, ``verdict_tag`` and ``verdict_lane_mask``;
- the lookups, sketch updates and inserts in every tile, and so the hits of later packets;
- ``PACKETS``, ``EXAMINED``, ``DROPPED``, ``FRAMING_ERRORS``, ``HITS`` and ``INSERTS``.

A packet's lane mask is therefore the same in both modes, and in detect-only mode it names the lanes that would have dropped the packet.
``DROPPED`` counts the verdicts with a non-zero lane mask in both modes.
In enforcing mode these are the verdicts with ``verdict_drop`` high, as in release 1.0, and in detect-only mode they are the packets that would have been dropped.

Mode change
-----------

Let C be the core cycle of the access of a write to ``MODE`` (section Transfer), and W the ``clk`` edge that ends it, at which the core performs the write.

- The verdict on ``verdict_*`` in cycle C+1, which the consumer samples at edge W+1, keeps the old mode.
- Every verdict from cycle C+2 on, sampled at edge W+2 or later, has the new mode.

In the terms of section Verdict, the packets whose first beat was sampled at edge W-10 or earlier take the old mode, and those sampled at W-9 or later the new one.
This timing is exact, unlike the freedom that the other configuration registers have (section Collisions and order).
Seen from the register port, the change lands between the rise of ``reg_req`` and ``reg_ack`` of the write.
A write of the value already held changes nothing.

Resets
------

- ``rst_n`` clears ``MODE`` to 0 with the rest of the configuration. The reset changes no verdict sampled at edge A+2 or earlier (section Core reset), and every verdict after the reset is made in enforcing mode until a write to ``MODE`` takes effect as above.
- A write to ``MODE`` in flight at ``rst_n`` has the outcome of any write (section Collisions and order). If the core performed it at edge A+1 or earlier, the reset undoes it.
- ``reg_rst_n`` alone does not change ``MODE``.
- ``VERSION`` is a constant and has no reset.

Software for release 1.0
------------------------

Software written for release 1.0 runs unchanged on releases 1.1 to 2.1, and on releases 2.2 and 3.0 with the difference given in section Release 2.2:

- ``MODE`` resets to 0, and only a write to ``MODE`` sets it, so software that never writes there sees the verdicts and statistics of release 1.0;
- ``ID`` reads 0x464C_4431 in both releases, and no bit that release 1.0 ignores in its registers gains a meaning, so a write of 0xFFFF_FFF5 to ``CONTROL`` still enables lanes 0 and 2 and nothing else;
- reads of 0x0018 and 0x001C return ``MODE`` and ``VERSION`` where release 1.0 returns 0.

Software tells release 1.0 from the later releases by ``VERSION``, which reads 0 on release 1.0 and 0x0000_0101 on releases 1.1 to 2.1.
Releases 1.1 to 2.1 have the same registers and function, so software has no need to tell them apart.

Test
----

The ``MODE`` register is a scan flop on ``clk`` and sits in one of the chains 16 to 22.
In release 1.1 that chain is one flop longer than in release 1.0 and still does not invert its data.
Release 2.0 stitches its chains again from its own layout (*BIST and scan access*, section Chains).

Release 2.2
===========

Release 2.2 adds a class of exempt packets, which the block examines and counts like any other but does not drop.
The traffic manager uses it to keep packets that repeat by nature, such as keepalives and routing updates, out of enforcement.
It was made in metal on the layout of release 2.1 (*Flood detector specification*, section Release 2.2).
The ports, their budgets, the verdict latency, the scan chains, the BIST and every register except ``VERSION`` are those of release 2.1.

Exempt packets
--------------

A packet is exempt when bit 15 of its tag is set, that is ``s_axis_tuser[15]`` of its first beat, which the verdict returns as ``verdict_tag[15]``.
The verdict of an exempt packet has ``verdict_drop`` low in both modes.
All else is as for a packet with bit 15 clear:

- ``verdict_valid``, ``verdict_tag`` and ``verdict_lane_mask``;
- parsing, windows, lookups, sketch updates and inserts in every tile, so an exempt packet can cause an insert that drops a later packet with the same window and bit 15 clear;
- ``PACKETS``, ``EXAMINED``, ``DROPPED``, ``FRAMING_ERRORS``, ``HITS`` and ``INSERTS``.

The rule holds from reset, and no register enables or disables it.

With edge B as in section Verdict, the rule applies at edge B+10, at which the verdict registers load.
The drop bit loaded at B+10 is forced to 0 when bit 15 of the tag that ``verdict_tag`` loads at the same edge is 1.
That tag is the packet's own, so the rule acts on the verdict on ``verdict_*`` in the cycle after B+10 (sampled at B+11) and on no other.
A packet whose first beat is sampled at F+4, the first edge that accepts a beat after a core reset (section Core reset), is exempt or not by its own tag, like every later packet.

``DROPPED`` still counts the verdicts with a non-zero lane mask, exempt ones included, in both modes.
It therefore gives the packets that the detector found repeated.
In enforcing mode it is no longer the count of verdicts with ``verdict_drop`` high, and no register counts exempt verdicts on their own.

``VERSION``
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - release
     - ``VERSION`` (0x001C)
   * - 1.0
     - 0, unmapped
   * - 1.1, 2.0 and 2.1
     - 0x0000_0101
   * - 2.2 and 3.0
     - 0x0000_0102

Software for earlier releases
-----------------------------

No address, bit or reset value changes except the value of ``VERSION``, so software written for releases 1.0 to 2.1 configures and reads release 2.2 as before.
A driver that accepts only 0x0000_0101 in ``VERSION`` refuses release 2.2 and must also accept 0x0000_0102.
The one change in behaviour is in the stream, where a packet with tag bit 15 set is no longer dropped.
A source that uses that bit for another purpose must clear it on every packet that is to be enforced.

Test
----

The change added no flop, so in release 2.2 the chains, their lengths and polarities, and the BIST were those of release 2.1 (*BIST and scan access*).

Release 3.0
===========

Release 3.0 is the block in the chip's second speed grade, with the core clock at 750 ps (1.333 GHz).
The function, the pins and their order, the register map and ``VERSION`` (0x0000_0102) are those of release 2.2, and every port behaves cycle for cycle as in release 2.2.
Software cannot tell release 3.0 from release 2.2 by a register, and needs no change.

These are the changes at the ports:

- ``clk`` runs at 750 ps in ``func`` and ``bist``, and ``reg_clk`` (4 ns) and the shift clocks (10 ns) are unchanged;
- the top's port budgets keep their figures in picoseconds, so the neighbours' shares of the cycle are those of release 2.2 (section Top ports);
- ``scan_in`` and ``scan_out`` keep 150 ps outside in ``func`` and ``bist``, where they had 40% of the period before (355.6 ps), and 2 ns in ``shift`` as before;
- the tile's budgets stay 40% of the period, now 300 ps.

Every limit that is given in ``clk`` cycles holds in cycles, so the time that it takes shrinks with the period, for example the minimum length of ``rst_n`` (12 ns).
The register port keeps its protocol and its transfer times.

Test
----

Each statistics counter of release 3.0 has a registered wrap flag, and these 12 flops join the spine's ``clk`` chains.
Chains 16 to 22 therefore hold 581 flops each and invert their data, where chain 22 alone inverted in release 2.2 (*BIST and scan access*, section Chains).
The BIST and its registers are those of release 2.2.

Release 3.1
===========

Release 3.1 cuts the block's power at the line rate and at idle by clocking the tiles' register files on a scrub slot only when the scrub can change them (*Flood detector specification*, section Scrub passes).
It changes no port, no register or register field and no timing at the ports.
The function, the pins and their order, the register map, the reset lengths, the port budgets and ``VERSION`` (0x0000_0102) are those of release 3.0, and every port behaves cycle for cycle as in release 3.0.
Software cannot tell release 3.1 from release 3.0 by a register, and needs no change.

The rules on ``EPOCH`` in *Flood detector specification*, section Scrub and epoch rules, are unchanged.
How often software changes ``EPOCH`` and ``TTL`` now sets the block's power, and *Integration notes*, section Power by load, gives the figures.

Test
----

The scrub pass logic adds 22 flops to each tile, so the tile's chains hold 592, 592, 592 and 590 flops instead of 586 each, and none of them inverts (*BIST and scan access*, section Chains).
The BIST, its registers and its run time are those of release 3.0.

Release 3.1.1
=============

Release 3.1.1 is release 3.1 with one register read repaired.
A ``BIST_STATUS`` read that the core performs at edge F + 4 after a core reset, where a request raised while ``rst_n`` is low is performed, reads busy 1, as section Core reset gives.
In releases 1.0 to 3.1 that read returned busy 0, so a start written on it landed in the table clear and was ignored; software for those releases waits 130 core cycles after a core reset before its first read of ``BIST_STATUS``.
Every other port, register, reset value and timing at the ports is that of release 3.1, and ``VERSION`` still reads 0x0000_0102.
