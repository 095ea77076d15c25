============================
Flood detector specification
============================

The flood detector watches the packets of one 400GbE port and marks those whose payload repeats too often.
It takes one packet per cycle at 1.125 GHz (889 ps), which is 1.125 Gpkt/s against the 595 Mpps of minimum-size 400GbE.
The chip carries four of these blocks, one per port.

Each packet arrives as a 512-bit AXI4-Stream with no backpressure.
The spine parses Ethernet, one optional VLAN tag and option-free IPv4/UDP, and cuts up to four 16-byte windows out of the UDP payload.
Each window goes to its own lane tile.
The tile folds the window into a 64-bit signature, looks the signature up in a 4-way drop table and counts it in a count-min sketch.
When the sketch minimum reaches a threshold, the tile inserts the signature into its drop table, so that later packets with the same window are dropped.
The spine merges the four lane hits into one verdict per packet, 11 cycles after the packet's first beat.

We build the block in ASAP7 as two levels:

- ``lane_tile``, the hardened tile, placed four times with 12 SRAM macros each;
- ``flood_detector``, the top level, which holds the spine, the four tiles and two register stations of a neighbour's pass-through bus.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module and level
     - ``flood_detector``
   * - tile module and level
     - ``lane_tile``
   * - tile instances
     - ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``, ``u_tile_se`` (lanes 0, 1, 2 and 3)
   * - clocks
     - ``clk`` (core, 889 ps), ``reg_clk`` (register port, 4 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``reg_rst_n`` (register side), both active low
   * - modes
     - ``func``, ``bist`` (at-speed memory BIST on ``clk``), ``shift`` (scan shift, 10 ns on both clocks)
   * - sizing parameter
     - ``SKETCH_ROWS``, 4 by default, 3 to 5 allowed

Everything visible at the ports and registers, including the exact parsing rules and the reset timing at the ports, is given in *Flood detector interface*.
This document covers the function behind the ports and the implementation.

Normal operation
================

Stream
------

A packet is a run of beats on consecutive cycles, the last one marked by ``s_axis_tlast``.
The spine registers every beat, tracks packet boundaries and keeps only the first two beats of each packet for parsing.
All the header fields and every window lie in those two beats (128 bytes).
A new packet may start in the cycle after a ``tlast`` beat, so one-beat packets can arrive on every cycle.

Parsing and windows
-------------------

``pkt_parser`` looks at beat 0.
A packet is examinable when it carries IPv4 (directly or behind one VLAN tag) with a 20-byte header, protocol UDP and no fragmentation, and when beat 1 follows at once if beat 0 is not the last.
Every other packet passes unexamined but still gets its verdict.

The UDP payload starts at byte 42, or 46 with a VLAN tag.
``window_cutter`` cuts lane *i*'s window at payload offset 4 times field *i* of the ``OFFSETS`` register (0 to 48 bytes).
A window is cut only when it lies completely inside the UDP payload as the UDP length gives it, and when all its bytes were delivered.
Ethernet padding is therefore never examined.
Field values 13 to 15 turn a lane's window off.

The exact byte positions and conditions are in *Flood detector interface*, section Stream protocol and parsing.

Signature and hashes
--------------------

All hashes are linear over GF(2), so each output bit is an XOR of window bits.
The window is taken as two 64-bit words, with window byte *i* at bits 8i+7 to 8i of ``win_data``::

    a   = win_data[63:0]
    b   = win_data[127:64]
    sig = a ^ rotl64(a,13) ^ rotl64(a,37) ^ b ^ rotl64(b,7) ^ rotl64(b,29) ^ rotl64(b,51)

``rotl64(x, s)`` rotates a 64-bit word left by *s*.
The drop-table set is ``sig[5:0]`` and the stored tag is ``sig[60:6]`` (55 bits).
Signature bits 63 to 61 are not stored, so a false hit needs a 55-bit tag match in the right set.

Row *r* of the sketch takes a 10-bit index from a rotated copy of the signature::

    x     = rotl64(sig, R[r])          R = {0, 16, 32, 48, 8} for r = 0 .. 4
    idx_r = x[9:0] ^ x[19:10] ^ x[29:20] ^ x[39:30] ^ x[49:40] ^ x[59:50] ^ {6'b0, x[63:60]}

``sig_fold`` computes the signature, set, tag and every row index in one cycle from the registered window.

Sketch
------

Each row holds 1,024 counters of 16 bits in two 128x64 macros.
A counter is ``{stamp[3:0], count[11:0]}``, with the stamp in bits 15 to 12.
Counter index *c* lies in macro ``c[9]``, at word ``c[8:2]``, in bits ``16*c[1:0]+15`` to ``16*c[1:0]``.
Writes use the macro's write mask, so only the counter's own 16 bits change.

The sketch decays lazily.
A counter is brought up to date only when it is touched, by halving it once for every epoch that passed since its stamp::

    E4      = cfg_epoch[3:0]
    age     = (E4 - stamp) mod 16
    decayed = (age >= 12) ? 0 : count >> age
    new     = min(decayed + inc, 4095)         written back as {E4, new}

The increment ``inc`` is 1 for a window and 0 for a scrub operation.
The count saturates at 4095 and never wraps.

Every row updates its counter for every examined window, whether the window hits or not.
The insert candidate test is ``min over r of new_r >= cfg_threshold``.

An update is a read-modify-write spread over four cycles, so up to three later updates may reach the same counter while it is in flight.
Every update must see all earlier ones.
The result register feeds the next update directly, which forms a one-cycle loop of forward mux, decay and saturating add.
The two older results in flight are merged into the read-data register, outside the loop.
A forwarded value keeps its stamp and is decayed exactly like a value read from the macro, so an epoch change between two updates of one counter is handled.

Drop table
----------

Each tile holds 4 ways of 64 sets, one 64x64 macro a way.
A word is written whole and has this format:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 63
     - valid
   * - 62:55
     - expiry epoch, the insert's ``cfg_epoch`` plus ``cfg_ttl``, modulo 256
   * - 54:0
     - tag, ``sig[60:6]``

Liveness
--------

An entry counts only while it is live::

    remaining = (expiry - cfg_epoch) mod 256
    live      = valid and 1 <= remaining <= 127

``cfg_ttl`` is at most 127 (the register holds 7 bits), so a fresh entry has ``remaining = cfg_ttl``.
It stays live for ``cfg_ttl`` epochs and is dead from the epoch equal to its expiry.
With ``cfg_ttl = 0`` an insert is never live.

Lookup and insert visibility
----------------------------

The table behaves as if every insert decision were applied in window order.
The lookup of window *j* sees every operation that entered the tile at least two cycles before *j*.
It does not see the operation of the cycle just before.
``hit(j)`` is set when a way of ``set(j)`` in that state is live and holds ``tag(j)``.

An insert caused by the window in tile cycle *k* therefore takes effect for windows from cycle *k* + 2.
At one packet per cycle, packet *P*'s insert takes effect from packet *P* + 2 (d = 2).
Packet *P* + 1 can still pass, but its insert decision sees *P*'s insert, so it never inserts the same signature a second time.

The hardware reaches this with a fixed write distance.
The insert decision is registered at edge B+9 and written to the macro at B+10, while a lookup reads at B+6 and compares at B+8.
A list of the last four decisions is overlaid on the read data of every lookup and every insert decision, which closes the gap exactly.

Suppression and way choice
--------------------------

``insert_ctrl`` decides one cycle after the lookup, on the state that includes the operation of the cycle before.
Window *j* inserts when all of these hold:

- the lane is enabled (``cfg_enable``) and the tile examined the window;
- the minimum of ``new_r`` over the rows is at least ``cfg_threshold``;
- the lookup missed (``hit(j) = 0``);
- no way of ``set(j)`` in the decision's state is live with ``tag(j)``.

The insert writes ``{1, (cfg_epoch + cfg_ttl) mod 256, tag}`` into one way:

- the lowest-numbered way that is not live;
- if all four are live, the way with the smallest ``remaining``, ties to the lowest number.

Because a claimed way is live in the state that every later decision sees, two inserts into one set never pick the same way while a free way is left.
A full set loses its entry closest to expiry.

Verdict
-------

Every packet whose first beat is accepted gets exactly one verdict, in order, at a fixed latency of 11 cycles.
Cycle 0 is the cycle in which the first beat is on ``s_axis_*``.
The verdict carries:

- ``verdict_tag``, the first beat's ``s_axis_tuser``;
- ``verdict_lane_mask[i]``, the hit of lane *i* (0 when the lane had no window, or its tile was busy);
- ``verdict_drop``, the OR of the mask.

``verdict_merge`` holds each packet's tag and window bits in a delay line until the lane results return.
The verdict latency is fixed for every packet, examined or not, and leaves one cycle of the 12-cycle bound in the requirements (section Known risks) for a later station.

Pass-through bus
----------------

The traffic manager's 512-bit transmit data and 32 bits of sideband cross the block from north to south.
Two ``ptb_station`` instances (``u_ptb_station1``, ``u_ptb_station2``) register it in turn, so ``ptb_out_*`` is ``ptb_in_*`` delayed by exactly two ``clk`` cycles.
The stations have no reset and no enable, and pass data during reset, BIST and every other state of the detector.

Special cases
=============

Framing
-------

A beat is a packet's first beat when the cycle before it had ``tvalid`` low, or ``tvalid`` and ``tlast`` high.
``stream_input`` registers this boundary flag every cycle with no reset, so it keeps tracking the stream while the core is in reset.
A cycle with ``tvalid`` low after a beat without ``tlast`` ends the packet as a framing error.
The packet keeps its verdict, and is counted in ``FRAMING_ERRORS``.
If the gap comes right after beat 0, the packet is not examined because beat 1 is missing.
A gap found after beat 1 changes neither the windows nor the verdict.
Beats that belong to no packet with an accepted first beat (the tail of a packet cut by a reset) are discarded.

Resets
------

Each domain has one ``reset_sync``.
Its first two flops are cleared asynchronously by the port reset, and two plain flops follow them.
The last flop is the domain's internal reset, and every other flop of the domain is reset synchronously from it.
The plain flops make the internal reset a timed, synchronous signal, so that no flop sees reset entry from an untimed path and the pipeline clears in one clock edge.

In the core domain, let A be the first rising ``clk`` edge that samples ``rst_n`` low, and F the first that samples it high again:

- the synchronizer's first two flops clear as soon as ``rst_n`` falls;
- the internal reset is low after edge A+1, so the spine's registers clear at edge A+2;
- the spine drives the tiles' ``rst_n`` from its internal reset register, and each tile registers it once more, so tile registers clear at A+3;
- the internal reset rises after edge F+3, so the spine accepts beats sampled at F+4 and later;
- the tiles leave reset one cycle after the spine, well before the first accepted window reaches them at F+8;
- each tile then starts its table clear, which ends at most 160 cycles after edge F+4.

The register domain has the same structure on ``reg_clk``.
With G the first ``reg_clk`` edge that samples ``reg_rst_n`` high, the bridge accepts a request sampled at edge G+4 or later.

``rst_n`` alone clears the core: pipeline, configuration and statistics, the core side of ``reg_bridge``, and every tile with its BIST controller and scrub pointer.
It does not touch the macro contents, which the table clear then overwrites, nor the held read data, the latched high words of the statistics, the boundary flag or the pass-through stations.
``reg_rst_n`` alone clears the register side of ``reg_bridge`` except its address, write flag and write data registers.
The outcome of an access in flight at each reset is given in *Flood detector interface*, section Collisions and order.

Minimum reset lengths:

- ``rst_n`` low for at least 16 ``clk`` cycles;
- ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles.

The pipeline itself clears in one edge.
The lengths are set by the handshake between the domains.
After 16 ``clk`` cycles of ``rst_n`` the core's acknowledge is held low from A+2 until F+4 at the earliest, which is at least 18 ``clk`` cycles (16 ns, four ``reg_clk`` periods).
The register side's two-flop synchronizer is therefore sure to see the acknowledge fall.
After 8 ``reg_clk`` cycles of ``reg_rst_n`` the register-side request stays low from G-6 until at least G+4, which is 10 ``reg_clk`` cycles (40 ns, 45 ``clk`` cycles).
That is far longer than the core's request synchronizer and its answer (about 4 ``clk`` cycles), so the core side is idle again before the register side leaves reset.
Either reset may be asserted alone or with the other, at any time.

In ``test_mode`` each synchronizer is bypassed by a mux after its fourth flop, and the port reset acts directly as the internal reset.

Scrub and epoch rules
---------------------

The sketch stamp has 4 bits and the drop-table expiry 8 bits, so both repeat as ``cfg_epoch`` advances.
Left alone, stale state would come back to life:

- a counter's age reads correctly only up to 15 epochs, and one untouched for 16 epochs reads as current and undecayed;
- a valid entry that expired and was never overwritten reads as live again 129 epochs after its expiry (``remaining`` wraps to 127).

``tile_scrub`` prevents both.
A scrub slot is a tile input slot that carries no window to examine (``win_valid`` low or the lane disabled) while the tile is not busy.
The scrub never takes a slot from a window.
A 10-bit scrub pointer *P* (reset to 0) advances by one with every scrub operation.
A scrub operation passes through the normal pipeline and does two things:

- in every sketch row, a zero-increment update of counter *P*, which applies the decay and restamps it to the current epoch;
- in drop-table set ``P[5:0]``, a clear of every way that is valid and not live in the state that an insert decision sees at that point.

The clear decision sits in the same decision stage as the inserts.
An insert claimed before it is live and is never erased, and an insert decided after it is written after the clear.
The zero-increment update goes through the same forwarding as a window's update, so no increment is lost either.

A full sketch pass takes 1,024 scrub operations, and every drop-table set is visited every 64.
The rules on ``cfg_epoch`` follow from this:

- ``cfg_epoch`` advances by exactly 1 (modulo 256) each time;
- any 15 consecutive advances must span at least 1,024 scrub slots in every tile, so that each counter is restamped before its stamp can alias;
- a larger jump is allowed only when a table clear (a BIST run) follows it.

The drop-table rule needs a visit to each set within 128 epochs of an entry's expiry.
Under the sketch rule each set is visited at least 16 times in 15 epochs, so the sketch rule is the binding one.

For software we state a simpler, safe form.
Advance ``cfg_epoch`` at most once every 65,536 ``clk`` cycles (58.3 us), and only while at least 1 cycle in 64 of the port carries no window on average.
That gives at least 1,024 scrub slots, one full pass, in every epoch.
At the 400GbE line rate at least 47% of cycles carry no window (595 Mpps against 1.125 G cycles a second).
Under traffic above the line rate with no free slot, the scrub stalls and the rule is broken.
We state this rather than take slots from windows.

Because decay is a right shift (``(c >> a1) >> a2 == c >> (a1 + a2)``, and a 12-bit count is 0 after 12 shifts) and a scrub clear touches only entries that are not live, the scrub changes no result while the rules hold.
The reference model therefore keeps unwrapped epoch numbers and does not model the scrub.
A fault in the scrub shows as a mismatch after an epoch wrap.

Table clear
-----------

SRAM contents are unknown at power-up.
After a tile leaves reset, and after every BIST run, ``mbist_ctrl`` writes zero to every word of all 12 macros of the tile in 128 cycles (addresses 0 to 127, the drop ways 0 to 63).
A zero word has valid = 0 and a zero counter.
The tile is busy during the clear.
While a tile is busy, its windows are not examined.
Its hit is 0, the sketch is not updated, nothing is inserted and the scrub is idle.

Memory BIST
-----------

A write of 1 to ``BIST_CONTROL`` bit 0 sends ``mbist_start`` to all four tiles in the same cycle, unless a tile is busy.
Each tile's ``mbist_ctrl`` then tests its 12 macros in parallel at the core clock:

1. The tile becomes busy and stops examining windows, then waits 8 cycles for the pipeline to drain.
2. For each background D, first solid 0 and then a checkerboard (``0x5555_5555_5555_5555`` at even addresses, ``0xAAAA_AAAA_AAAA_AAAA`` at odd ones), it runs March C-::

       M0 up   w(D)
       M1 up   (r D,  w ~D)
       M2 up   (r ~D, w D)
       M3 down (r D,  w ~D)
       M4 down (r ~D, w D)
       M5 up   r D

3. On the 128x64 macros only, it tests the write mask::

       W0 up   w(0), full mask
       W1 up   w(all ones), mask 0xFFFF_0000_FFFF_0000
       W2 up   r, expecting 0xFFFF_0000_FFFF_0000

4. It runs the table clear, then drops busy and sets done.

Addresses run 0 to 127 in lockstep for all macros, and the 64x64 macros are idle at addresses 64 to 127.
A read-and-write step reads and writes one address in the same cycle, and the read returns the old word.
A read mismatch sets the macro's sticky fail bit.
``mbist_start`` clears the fail bits and done, and the table clear does not touch them.
The run takes 2,056 cycles plus the pipeline turnarounds, as derived under Sizes and margins.
A BIST run erases the drop table and the sketch.

Configuration changes in flight
-------------------------------

Configuration lives in ``csr_block`` and is registered again in each tile.
A window within 16 cycles of a configuration change may use the old or the new value.
The testbench therefore keeps traffic away from configuration writes, except in a test of this freedom.
*Flood detector interface*, section Collisions and order, states the rule at the ports.

Implementation
==============

Pipeline
--------

Edges are counted from edge B, which samples a packet's first beat.
Tile cycle *n* ends at edge B+4+\ *n*.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - unit
     - registered at this edge
   * - B
     - ``stream_input``
     - beat 0 and the boundary flag
   * - B+1
     - ``pkt_parser``
     - parse result of beat 0, beat 1 captured
   * - B+2
     - ``window_cutter``
     - four windows and their valid bits
   * - B+3
     - ``window_station``
     - window register beside each tile, driving ``win_*``
   * - B+4
     - tile input
     - ``win_valid``, ``win_data``, scrub slot decided (tile cycle 0)
   * - B+5
     - ``sig_fold``
     - signature, set, tag and row indexes
   * - B+6
     - macros
     - read of the four ways and of one macro in every sketch row
   * - B+7
     - ``drop_table``, ``sketch_row``
     - read data, with older decisions and results overlaid
   * - B+8
     - tile output
     - hit (``res_valid``, ``res_hit``), sketch result (the one-cycle loop)
   * - B+9
     - ``insert_ctrl``, spine
     - insert or scrub-clear decision, ``res_insert``, sketch write to the macro, spine captures ``res_valid`` and ``res_hit``
   * - B+10
     - ``verdict_merge``
     - drop-table write to the macro, spine captures ``res_insert``, verdict registers load
   * - B+11
     - downstream
     - samples the verdict

Every tile port is registered on the tile side, and the spine end of every tile link is a spine register, so the tile budgets are plain fractions of the period.

Units
-----

The tile contains:

- ``sig_fold``, the signature and index hashes;
- ``drop_table``, four ``drop_ram`` wrappers, the decision overlay and the tag compare;
- ``SKETCH_ROWS`` instances of ``sketch_row``, each with two ``sketch_ram`` wrappers and its forwarding;
- ``insert_ctrl``, the insert and scrub-clear decisions and the list of recent decisions;
- ``tile_scrub``, the scrub slot decision and pointer;
- ``mbist_ctrl``, the BIST and the table clear.

The spine contains ``stream_input``, ``pkt_parser``, ``window_cutter``, four ``window_station`` instances, ``verdict_merge``, ``csr_block`` with its ``stat_counter`` instances, ``reg_bridge``, a ``reset_sync`` for each domain and the two ``ptb_station`` instances.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 15 15 20

   * - use
     - macro
     - size (um)
     - per tile
     - wrapper
   * - drop table, one per way
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4
     - ``drop_ram``
   * - sketch, two per row
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 2 x ``SKETCH_ROWS``
     - ``sketch_ram``

Each wrapper holds its macro, a ``clock_gate`` on the read clock and another on the write clock, the BIST mux and the read data register.
The clock gates open only for an access, and their test enable is ``test_mode``.
The macro's ``ren_in`` and ``wen_in`` are driven with the same enables.
Read and write at one edge to one address return the old word.

The macros have a typical timing view only (218 ps read, 50 ps setup and hold), which is derated by 10% at every corner.
Their read data goes straight into a register, and their inputs are driven from registers through the BIST mux only, to keep 45 ps of setup slack at every macro pin.
All macro pins lie on one edge, on M4.

Clocking
--------

``clk`` enters at the south end of the spine and runs north in a trunk up the spine.
The trunk feeds the spine's register groups, the stations and the four tile clock pins.
Each tile's clock pin is fed early by that tile's own insertion delay, taken from its timing view, so that tile and spine registers are clocked together and the boundary budgets hold.
Registers on port paths are kept within 30 ps of the mean clock arrival.

Inside the tile, the macro clock gates hang on a branch that leads the register leaves by at least 30 ps at FF (about 60 ps at SS).
The lead covers most of the 50 ps macro hold and costs little, because the register-to-macro paths have ample setup slack.
The rest of the hold is met by hold cells, budgeted at one per macro input and placed in the macro channels.

``reg_clk`` has a small tree of its own at the south end, for the register side of ``reg_bridge``.
In ``shift`` both clocks run at 10 ns.
The only clock gates are the macro gates, built from the kit's ``ICGx1_ASAP7_75t_L`` inside ``clock_gate``.

Power grid
----------

The tile uses M1 and M2 follow-pin rails and M5 and M6 straps, with its supply pins on M6.
Signals in the tile use M1 to M6.

At the top, M7 straps run over the whole die and join the tiles' M6 pins and the spine's grid to M8 and M9.
M7 also carries signals between its straps, and M8 and M9 carry power only.
The top is fed at bump sites on M9 at a pitch of about 40 um for each rail, not over every strap.

Static IR drop is limited to 3% of the supply on each rail.
The tile gets 1% and the top 2%, since the drops add.

The requirements (section Targets) estimate macro power at 2.5 mW for a 128x64 macro and 1.2 mW for a 64x64 macro at full rate.
The Liberty view charges 1.345 pJ on each edge of each clock pin, which gives more even with gated clocks.
Sign-off takes the Liberty figure, so IR is judged at that higher figure and no macro power is added on top (design review finding R7).

Floorplan
---------

The tile starts from 54% utilization.
Each sketch row's two macros face each other across a channel of about 10 um that holds the row's read-modify-write logic.
Rows 0 and 1 run along the tile's north edge, and rows 2 and 3 along its south edge.
The four drop-table ways sit as two facing pairs in the middle band, nearest the compare logic.
The input register, fold and hash logic sit along the spine edge.
All tile pins lie on the spine edge, which is the west edge of ``lane_tile`` in R0.

The top is a rectangle about 1.3 times as wide as tall.
The spine is a column about 50 um wide in the middle, running the full height.
The NE and SE tiles are placed R0 and the NW and SW tiles MY, so all tile pins face the spine.
The mirrored tiles with the neighbour's bus passing over them follow the abutment and mirroring scheme of *Parametrized Sorting System on the Hypercube* (section II, Description of the Network).

- The stream registers and ``pkt_parser`` sit at the north end of the spine, under the stream pins.
- Each ``window_station`` sits beside its tile's pins.
- ``verdict_merge``, ``csr_block`` and ``reg_bridge`` sit at the south end, next to their pins.
- The channel between the north and the south tiles is at most 12 um on each side.
- The two pass-through stations sit in the west channel, under the bus.

The pass-through bus enters on the north edge over the NW tile, runs on M7 over that tile to the stations, and on M7 over the SW tile to its pins on the south edge, at the same x as the input pins.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - edge
     - pins
     - position
   * - north
     - ``s_axis_*``
     - over the spine
   * - north
     - ``ptb_in_*``
     - over the NW tile
   * - south
     - ``ptb_out_*``
     - over the SW tile, at the x of each input bit
   * - south
     - ``verdict_*``, ``reg_*``, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - under the spine

Scan
----

We stitch 24 chains of at most 1,600 flops each:

- chains 0 to 15 belong to the tiles, 4 per tile, and tile *k* (lane *k*) holds chains 4k to 4k+3;
- chains 16 to 22 hold the spine's ``clk`` flops;
- chain 23 holds the ``reg_clk`` flops.

Each tile's chains enter and leave on its spine edge.
Chains never mix clocks, so no lockup latch is needed for a change of clock.
The chains are stitched by location after global placement, and a lockup latch is added only where a chain joins flops of one clock whose arrivals differ by more than the shift hold margin.
ASAP7 scan flops have no asynchronous reset, so the first two flops of each reset synchronizer stay out of the chains.
Every clock gate has its test enable on ``test_mode``.

Sizes and margins
=================

Estimates to replace
--------------------

These figures come from the plan and must be replaced by the measured ones after the first synthesis and floorplan.
``SKETCH_ROWS`` is then set to bring the tile nearest its planned size.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - estimate
     - replaced by
   * - ``lane_tile`` cells
     - 21,000
     - first synthesis
   * - spine cells, stations included
     - 15,000
     - first synthesis
   * - whole design cells
     - 99,000
     - first synthesis
   * - tile standard-cell area
     - 2,860 um2
     - first synthesis
   * - tile outline
     - 112 x 100 um
     - first floorplan
   * - die outline
     - 290 x 222 um
     - first floorplan
   * - flops per chain
     - pending
     - scan stitching

Tile outline
------------

A tile holds 4 x 234.1 um2 of drop-table macros and 8 x 280.9 um2 of sketch macros, 3,184 um2 in all.
The macro column sets the tile's height.
Two sketch pairs (33.6 um), the drop-table band (28.0 um) and two more sketch pairs (33.6 um) stack to 95.2 um, and with halos the tile is 100 um tall.
The width then follows from utilization::

    width = (cell area + 3,184 um2) / (0.54 x 100 um)

The plan's 112 um corresponds to 2,860 um2 of cells, about 0.136 um2 for each of 21,000 cells.
Each band holds two facing pairs side by side, 2 x (8.36 + 10 + 8.36) = 53.4 um, which leaves about 58 um along the spine edge for the input register, the hashes and the compare logic.

A sketch pair's channel is 10 x 33.6 um (336 um2).
It holds the write-side registers of both macros (about 290 flops, since every macro input is registered), their read data registers and the row's loop, and about 290 hold cells.
We estimate it at about 60% full, to be checked at the first floorplan.

Die outline and channels
------------------------

::

    die width  = 2 x 112 (tiles) + 50 (spine) + 2 x 8 (edge margin)  = 290 um
    die height = 2 x 100 (tiles) + 12 (channel) + 2 x 5 (edge margin) = 222 um

The aspect ratio is 1.31.
The spine is sized by its wires and pins rather than its cells.
About 14,000 spine cells at 0.136 um2 fill under a fifth of its 10,600 um2, which leaves room for the 594-bit stream and four 129-bit window buses.
The west channel holds both stations, 1,088 flops of about 0.36 um2 as scan flops (``SDFHx1``), about 400 um2 of its 1,344 um2.
The east channel carries only the grid and routing, and keeps the same 12 um so that the tiles stay aligned.

Pins per edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - group
     - pins
     - fit
   * - ``s_axis_*``, north
     - 594
     - 57 um on M5 alone at two tracks a pin (96 nm), more than the spine, so split over M5 and M7 (about 33 um)
   * - ``ptb_in_*``, north
     - 544
     - 70 um on M7 at two tracks a pin (128 nm), inside the NW tile's 112 um
   * - ``ptb_out_*``, south
     - 544
     - as ``ptb_in_*``, over the SW tile
   * - other south pins
     - 159
     - 15 um on M5, under the spine
   * - tile spine edge
     - 188
     - 18 um on M4 at two tracks a pin, on a 100 um edge

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - chains
     - count
     - capacity (flops)
     - known large groups
   * - each tile
     - 4
     - 6,400
     - every macro input register, read data registers
   * - spine, ``clk``
     - 7
     - 11,200
     - stations (1,088), stream input (594), statistics (12 x 48 plus 12 x 16 latched high words)
   * - spine, ``reg_clk``
     - 1
     - 1,600
     - register side of ``reg_bridge`` (about 100)

Chains of one group are balanced, each holding ``ceil(flops / chains)``, and the lengths are filled in after stitching.

BIST cycles
-----------

::

    drain                                   8
    March C-, 2 backgrounds x 6 x 128   1,536
    write-mask elements, 3 x 128          384
    table clear                           128
    total                               2,056 cycles plus turnarounds

The turnarounds between elements and the register path to ``mbist_start`` add a few cycles each.
The limit is under 20,000 cycles, so the run has a margin of about 9.7 times.
The testbench measures the count from the start to done.

Scrub period and epoch length
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load
     - full sketch pass
     - every drop-table set
   * - idle port
     - 1,024 cycles (0.91 us)
     - 64 cycles
   * - 400GbE line rate, 47% free slots
     - 2,180 cycles (1.94 us)
     - 136 cycles
   * - every cycle a window
     - stalls
     - stalls

The precise rule asks for 1,024 scrub slots in 15 epochs, which an idle port meets with epochs as short as 69 cycles.
The software rule of 65,536 cycles an epoch with 1 free cycle in 64 gives 1,024 slots in each epoch, 15 times the precise rule.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the registers, and every minimum input and output delay is 0.
The uncertainty is 25 ps for setup and 10 ps for hold.
Cells and nets are derated by 5% early and late, and the typical-only macros by 10%.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - path
     - outside the block
     - inside, after 25 ps uncertainty
   * - ``s_axis_*`` in
     - 400 ps
     - 464 ps
   * - ``verdict_*`` out
     - 355 ps
     - 509 ps
   * - ``ptb_in_*`` in, ``ptb_out_*`` out
     - 445 ps each
     - 419 ps each
   * - ``reg_*`` in and out
     - 1.6 ns of 4 ns
     - 2,375 ps
   * - tile ports, both ways
     - 356 ps (40% of 889)
     - 508 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2 ns of 10 ns
     - 7,975 ps

The pass-through wire of about 105 um on M7 is about 1.3 kohm and 15 fF, a few picoseconds, well inside 419 ps.
``test_mode`` and ``scan_en`` are static and set by case analysis in each mode.
SLVT cells are limited to 25% of all cells, and LVT is unrestricted.

Macro paths at SS:

- register to macro input: 889 - 25 (uncertainty) - 60 (macro clock lead) - 55 (setup with derate) - 45 (required slack) leaves 704 ps for the register, the BIST mux and the wire;
- macro read to register: 889 - 25 - 240 (218 ps read with derate) + 60 (lead) - 45 leaves 639 ps for the wire and the register's setup;
- sketch loop: 889 - 25 less the register's clock-to-output and setup (about 80 ps) leaves about 780 ps for the forward mux, decay and saturating add.

Hold at a macro input at FF needs 55 ps (50 ps with derate) plus 10 ps of uncertainty, 65 ps in all.
The 30 ps lead and the launching flop's clock-to-output (about 30 ps for ``DFFHQNx1`` at FF) give about 60 ps.
The rest is one hold cell on each of the 1,720 macro inputs of a tile (8 x 144 plus 4 x 142).

Power and IR
------------

At the typical corner (0.7 V) the IR budget is 7 mV in the tile and 14 mV at the top, on each rail.

With per-access clock gating at one packet per cycle, every drop-table way reads every cycle and every sketch macro reads and writes on half of the cycles.
Each clock pulse costs 2 x 1.345 pJ, so each macro draws about 3.0 mW by the Liberty figure::

    per macro      2 x 1.345 pJ x 1.125 GHz        = 3.0 mW
    per tile       12 x 3.0 mW                     = 36 mW   (requirements' estimate 25 mW)
    whole block    4 x 36 mW                       = 145 mW  (requirements' estimate 99 mW)

Free-running macro clocks would double this to about 6 mW a macro.
With bump sites every 40 um on M9, the 290 x 222 um die has about 7 x 5 = 35 sites on each rail.
