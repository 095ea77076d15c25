============================
Flood detector specification
============================

The flood detector watches the packets of one 400GbE port and marks those whose payload repeats too often.
It takes one packet per cycle at 1.333 GHz (750 ps), which is 1.333 Gpkt/s against the 595 Mpps of minimum-size 400GbE.
The chip carries four of these blocks, one per port.

Each packet arrives as a 512-bit AXI4-Stream with no backpressure.
The spine parses Ethernet, one optional VLAN tag and option-free IPv4/UDP, and cuts up to four 16-byte windows out of the UDP payload.
Each window goes to its own lane tile.
The tile folds the window into a 64-bit signature, looks the signature up in a 4-way drop table and counts it in a count-min sketch.
When the sketch minimum reaches a threshold, the tile inserts the signature into its drop table, so that later packets with the same window are dropped.
The spine merges the four lane hits into one verdict per packet, 11 cycles after the packet's first beat.

We build the block in ASAP7 as two levels:

- ``lane_tile``, the hardened tile, placed four times with 14 SRAM macros each;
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
     - ``clk`` (core, 750 ps), ``reg_clk`` (register port, 4 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core), ``reg_rst_n`` (register side), both active low
   * - modes
     - ``func``, ``bist`` (at-speed memory BIST on ``clk``), ``shift`` (scan shift, 10 ns on both clocks)
   * - sizing parameter
     - ``SKETCH_ROWS``, 5 as built, 3 to 5 allowed

The requirements speak of 48 SRAMs, which is the plan's four sketch rows a tile.
The block as built has five rows and 56 SRAMs, 14 in each tile (4 drop-table ways and 10 sketch macros).
Five rows lie within the accepted range of 3 to 5.
We chose them after the first synthesis, in which a tile with four rows came to about 7,200 cells against the plan's 21,000 (run lane_tile_synth_1).
Five rows, the largest number allowed, bring the tile nearest its planned size, at 8,171 cells synthesized.
No number of rows within the range reaches it.
``flood_detector`` instantiates ``lane_tile`` with no parameter override, so the hardened tile and the RTL agree.

Everything visible at the ports and registers, including the exact parsing rules and the reset timing at the ports, is given in *Flood detector interface*.
This document covers the function behind the ports and the implementation.
Release 1.1 adds a detect-only mode to release 1.0, made as an ECO on its layout (section Release 1.1).
Release 2.0 builds the function of release 1.1 from the RTL on a smaller outline, which section Floorplan study of release 2.0 derives.
Release 2.1 adds spare cells for metal-only ECOs to both levels of that layout and changes nothing else (section Spare cells).
Release 2.2 does not drop a packet whose tag has bit 15 set, and was made in metal on the routed top of release 2.1 with its spare cells (section Release 2.2).
Release 3.0 is the block in the chip's second speed grade, with the function of release 2.2 at a core clock of 750 ps instead of 889 ps, built from the RTL on the outlines and pins of release 2.0 (section Release 3.0).
Release 3.1 keeps the function, pins and floorplan of release 3.0 and clocks the tiles' register files on a scrub slot only in the pass that follows an epoch or TTL change or a busy period, which cuts the block's power at the line rate and at idle (section Release 3.1).
Release 3.1.1 resets the spine's copy of the tiles' BIST busy to busy, so that ``BIST_STATUS`` reads busy from the first access after a core reset, and builds the top again (section Release 3.1.1).
The function described in the rest of this document holds for every release, with the exempt rule from release 2.2 on.
Sections Implementation and Sizes and margins describe release 3.1, which keeps the floorplan of release 2.0 and the spare groups of release 2.1, except that the tile's groups now go in after its clock tree (section Spare cells).
Where a figure is measured on a layout, it is marked with its release, and figures of releases 2.0 to 2.2 were taken at 889 ps.
The layout of releases 1.0 and 1.1 is kept in the run record layout_1_0.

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

Examined windows
----------------

A tile examines the window on its ``win_*`` pins when all of these hold:

- ``win_valid`` is high;
- ``cfg_enable`` was high one cycle earlier;
- the tile is not busy with BIST or a table clear in the window's cycle.

Only an examined window is looked up, updates the sketch and can insert.
``res_valid`` marks an examined window, so a window that the tile skips gives ``res_valid``, ``res_hit`` and ``res_insert`` all 0.
Each operation uses the ``cfg_epoch`` of its window's cycle for the decay and stamp of its counters and for the liveness and expiry of its entries.
``cfg_threshold`` and ``cfg_ttl`` are taken at the decision stage.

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

- the tile examined the window;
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
- ``verdict_drop``, the OR of the mask, held at 0 in the detect-only mode of release 1.1 and, from release 2.2 on, for a packet whose tag has bit 15 set (section Release 2.2).

The spine captures each tile's ``mbist_busy`` with its ``res_*`` at edge B+9 and forces the mask bit of a busy lane to 0.
A window that entered its tile just before a BIST start therefore gives no hit in the verdict.

``verdict_merge`` holds each packet's tag and window bits in a delay line until the lane results return.
The verdict latency is fixed for every packet, examined or not, and leaves one cycle of the 12-cycle bound in the requirements (section Known risks) for a later station.

Pass-through bus
----------------

The traffic manager's 512-bit transmit data and 32 bits of sideband cross the block from north to south.
Two ``ptb_station`` instances (``u_ptb_station1``, ``u_ptb_station2``) register it in turn, so ``ptb_out_*`` is ``ptb_in_*`` delayed by exactly two ``clk`` cycles.
The stations have no reset and no enable. In ``func`` and ``bist`` they pass data in every state of the detector and through both resets. In ``shift`` the station registers are scan flops that shift with chains 16 to 22, and ``ptb_out_*`` is undefined.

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
- each tile holds ``mbist_busy`` high through its reset, then runs its table clear and drops ``mbist_busy`` at edge F+132; the spine's copy of it, which the reset sets to busy as well, falls at F+133, 130 cycles after the tiles' ``rst_n`` rose, so a register read performed at F+4 or later returns busy until then;
- a packet whose first beat is sampled at F+129 or later is examined by the tiles, and earlier packets after the reset get a zero mask.

The register domain has the same structure on ``reg_clk``.
With G the first ``reg_clk`` edge that samples ``reg_rst_n`` high, the bridge accepts a request sampled at edge G+4 or later.

``rst_n`` alone clears the core: pipeline, configuration and statistics, and every tile with its BIST controller and scrub pointer.
It does not touch the macro contents, which the table clear then overwrites, nor the held read data, the latched high words of the statistics, the boundary flag or the pass-through stations.
The core side of ``reg_bridge`` keeps its acknowledge high through the reset while the synchronized request is still high, so an access done before the reset completes and is never repeated.
``reg_rst_n`` alone clears the register side of ``reg_bridge`` except its address, write flag and write data registers.
The outcome of an access in flight at each reset is given in *Flood detector interface*, section Collisions and order.

Minimum reset lengths:

- ``rst_n`` low for at least 16 ``clk`` cycles (12 ns at 750 ps);
- ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles (32 ns).

The pipeline itself clears in one edge, and the tiles one edge later.
With 16 ``clk`` cycles of ``rst_n`` the internal core reset is seen low at the 18 edges from A+2 to F+3, far more than the two that the spine and the tiles need.
The bridge's core side holds its acknowledge through the reset, so no handshake sets this length.
The register side sets the other one.
After 8 ``reg_clk`` cycles of ``reg_rst_n`` the register-side request stays low from G-6 until at least G+4, which is 10 ``reg_clk`` cycles (40 ns, 53 ``clk`` cycles at 750 ps).
That is far longer than the core's request synchronizer and its answer, so the core side has lowered its acknowledge before the register side can start again.
Either reset may be asserted alone or with the other, at any time.

In ``test_mode`` the port reset reaches the domain past the synchronizer: the internal reset is the AND of the fourth flop and the port reset, and scan loads the fourth flop. A multiplexer was tried first, and synthesis built it with a redundant term that kept ``rst_n`` on every register's reset path in functional mode.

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
- a larger jump is allowed only when a table clear (a BIST run) follows it, and lane masks, ``HITS`` and ``INSERTS`` are undefined from the jump until that run starts.

The drop-table rule needs a visit to each set within 128 epochs of an entry's expiry.
Under the sketch rule each set is visited at least 16 times in 15 epochs, so the sketch rule is the binding one.

For software we state a simpler, safe form.
Advance ``cfg_epoch`` at most once every 65,536 ``clk`` cycles (49.2 us at 750 ps), and only while at least 1 cycle in 64 of the port carries no window on average.
That gives at least 1,024 scrub slots, one full pass, in every epoch.
At the 400GbE line rate at least 55% of cycles carry no window (595 Mpps against 1.333 G cycles a second).
Under traffic above the line rate with no free slot, the scrub stalls and the rule is broken.
We state this rather than take slots from windows.

Because decay is a right shift (``(c >> a1) >> a2 == c >> (a1 + a2)``, and a 12-bit count is 0 after 12 shifts) and a scrub clear touches only entries that are not live, the scrub changes no result while the rules hold.
The reference model therefore keeps unwrapped epoch numbers and does not model the scrub.
A fault in the scrub shows as a mismatch after an epoch wrap.

Scrub passes
------------

From release 3.1 a scrub slot reads and writes the register files only inside a pass.
A pass is the 1,024 scrub slots that follow the latest of these events, and the count starts again at each new one:

- a change of the tile's registered ``cfg_epoch``, to any value, seen where the operation register samples it (``epoch`` differs from ``op_epoch``);
- a busy period, that is the table clear after reset and every BIST run, so that the count starts when busy falls;
- a change of the tile's registered ``cfg_ttl``.

While ``cfg_ttl`` is 0 every scrub slot is inside a pass.
The scrub pointer advances on every scrub slot, inside a pass or not, so each pass visits the counters and sets in the order of release 3.0.

Outside a pass a scrub slot is decision-only.
The sketch rows see no operation, and the drop table reads no way macro.
The operation still runs through the lookup and decision stages, with every way that comes from a macro taken as invalid, so that only the ways overlaid from the four decisions ahead can be cleared.

The decision is made one cycle ahead, in ``tile_scrub``, and registered into the operation register as ``op_scrub_full`` beside ``op_scrub``.
The macro clock gates' enables therefore take a register output through the same gates as before.
The logic is an 11-bit down counter of the slots left, one 8-bit register of the last ``cfg_ttl`` and two flags in the drop table's read and lookup stages.

Every port and every register file's contents equal those of release 3.0 in every cycle.
Inside a pass a slot is the same operation as in 3.0.
Outside a pass, 3.0's scrub operation changes nothing, for these reasons:

- The last pass ran 1,024 consecutive scrub slots with the current epoch, one on each counter, and every window since then took the current epoch too. Every counter therefore carries the current 4-bit stamp, its age reads 0, and 3.0's zero-increment update writes back the word it read.
- The same pass visited every drop-table set 16 times, the last visit within the last 64 slots. Every entry written since then was inserted with the current epoch and a ``cfg_ttl`` of 1 to 127 (a change of ``cfg_ttl`` starts a pass, and 0 keeps one running), so it stays live until the epoch changes. A window in flight across an event decides within four cycles and is seen by a later visit of the same pass. No way in a macro is valid and not live, so 3.0's clear decision has nothing to clear in the ways that come from a macro.
- An insert takes ``cfg_ttl`` at its decision stage, four cycles after its slot. When ``cfg_ttl`` becomes 0, a window already in flight can write an entry that is dead at once, while the scrub slots between it and the first slot that sees ``cfg_ttl`` = 0 lie outside a pass. Those scrubs see the entry through the overlay and clear it as 3.0 does, which is why the drop table keeps the decision-only scrub rather than skipping the slot.

Only the register files' clock pulses and read pins differ from release 3.0.
The comparison bench in tests/ runs 3.0's tile RTL beside 3.1's and checks both claims cycle by cycle (section Release 3.1).

Table clear
-----------

SRAM contents are unknown at power-up.
After a tile leaves reset, and after every BIST run, ``mbist_ctrl`` writes zero to every word of all 14 macros of the tile in 128 cycles (addresses 0 to 127, the drop ways 0 to 63).
A zero word has valid = 0 and a zero counter.
The tile is busy during the clear.
While a tile is busy, its windows are not examined.
Its hit is 0, the sketch is not updated, nothing is inserted and the scrub is idle.

Memory BIST
-----------

A write of 1 to ``BIST_CONTROL`` bit 0 sends ``mbist_start`` to all four tiles in the same cycle, unless a tile is busy.
Each tile's ``mbist_ctrl`` then tests its 14 macros in parallel at the core clock:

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
The run takes 2,058 cycles in the tile from the start to done (1.54 us at 750 ps), as derived under Sizes and margins.
A BIST run erases the drop table and the sketch.

Configuration changes in flight
-------------------------------

Configuration lives in ``csr_block`` and is registered again in each tile.
As built, a window takes ``cfg_epoch`` from the tile pins in its own cycle, and ``cfg_threshold`` and ``cfg_ttl`` four cycles later, at the decision stage.
The port rule is looser, so that the pipeline may change.
A window within 16 cycles of a configuration change may use the old or the new value.
``MODE`` of release 1.1 is the exception, and its change applies from an exact verdict (section Release 1.1).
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
     - insert or scrub-clear decision, ``res_insert``, sketch write to the macro, spine captures ``res_valid``, ``res_hit`` and ``mbist_busy``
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
- ``tile_scrub``, the scrub slot decision, the scrub pointer and the pass count;
- ``mbist_ctrl``, the BIST and the table clear.

The spine contains ``stream_input``, ``pkt_parser``, ``window_cutter``, four ``window_station`` instances, ``verdict_merge``, ``csr_block`` with its ``stat_counter`` instances, ``reg_bridge``, a ``reset_sync`` for each domain and the two ``ptb_station`` instances.

Statistics counters
-------------------

Each statistic in ``csr_block`` is a ``stat_counter`` of 48 bits, split into a low part and a high part of 24 bits each so that no carry crosses more than 24 bits in one cycle.
A registered flag, ``low_full``, is high while the low part is all ones.
The flag is set one cycle early, from the low part's value and the increment, so the high part increments on that flag and the increment alone, in the same cycle in which the low part wraps.
Every read therefore returns the same value in every cycle as a plain 48-bit counter, and the high-word latch works as before (*Flood detector interface*, section Statistics).
The plain increment carried the worst setup path of release 2.2 (+43.3 ps at the top's sign-off at 889 ps), which the 139 ps shorter period of release 3.0 would have turned negative.
In release 3.0 the counters' worst setup path, in the low half of counter 7, keeps +82.2 ps at SS (run flood_detector_signoff_13).

A formal proof shows the split counter equal to the plain one in every cycle (``make check-stat-counter-proof``, on abc pdr).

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
     - 2 x ``SKETCH_ROWS`` (10)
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

``clk`` enters at the south end of the spine, and its tree is built from the port up the spine.
The trunk feeds the spine's registers, the station leaves and the four tile clock pins.
The tree builder balances both clocks with a skew target of 20 ps and builds them from plain buffers only, while the HB delay cells are left to hold repair.

The 1,088 station registers in the west channel are cut into 68 groups of 16 neighbours along the channel, each with a ``BUFx4f`` leaf buffer at its centre inside the region ``ptb_stations``.
We build these leaves ourselves because the tree builder does not place buffers inside the region, and from the channel mouth its own leaves would drive wires across the whole channel (run flood_detector_cts_1).
Each group holds eight pairs, a station-1 register and the station-2 register of the same name that it feeds, so that both ends of every hop share a leaf.

The 780 registers of the 12 statistics counters sit together in the spine and hang on a branch of their own, ``clock_counter``, whose root buffer stands at their centre and which the tree builder balances on its own.
The tree builder takes the root's input as one more sink of ``clk``, so the counters would arrive later than the rest of the spine by the branch's own insertion delay.
After the tree the flow moves the root's input up the trunk to the net that is that much earlier.
By the flow's estimate the move took the counters' mean arrival at SS from 105.2 ps after the spine's to 2.5 ps before it when it was first made (run flood_detector_signoff_12, run record clock_skew_1), and from 122.8 ps after to 2.8 ps before it on the final layout of release 3.0 (run flood_detector_signoff_13).
Left late, they moved the spine's mean arrival, from which the port budgets count, away from the tiles', and flat timing read the stream inputs' hold 8.6 ps worse than the top alone.

Registers that launch into each other must be clocked together, because an early capture comes straight off the setup slack and a late one off the hold slack.
The target for each group of related registers is a spread of at most 15 ps at SS, which is under half of the hold that the shortest of these paths (a station register, an inverter and the next station register) has at FF before repair, and under a fifth of the sketch loop's setup slack.
``scripts/check_clock.py`` judges the spread at SS from the routed layouts with their extracted wires, and prints it at FF:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - group
     - spread
   * - each sketch row's loop: the read data registers of its two macros, its ``merge_*`` registers and ``result``
     - latest less earliest arrival in the row
   * - the statistics counters, every register under ``u_csr_block.g_counter``
     - latest less earliest arrival over all 12 counters
   * - the pass-through stations, each station-1 register with the station-2 register of the same name
     - largest capture less launch over the pairs

In release 3.1 the spread at SS is at most 6.0 ps in a sketch row's loop (row 0), 2.7 ps over the 780 counter registers and 1.0 ps over the 544 station pairs (run own_checks_13), against 6.9, 2.3 and 0.7 ps in release 3.0.

Each tile's clock pin is fed early by the tile's own insertion delay, so that tile and spine registers are clocked together and the boundary budgets hold.
The tile's timing view carries that delay, and the tree builder takes it from the view.
Registers on port paths must lie within 30 ps of the mean clock arrival.
In release 3.1 the mean clock arrival from which the tile's port budgets count is 232 ps at SS, 172 ps at TT and 138 ps at FF (run lane_tile_signoff_16), against 240, 177 and 140 ps in release 3.0.
The tile's own clock report, which takes the late arrival at each register, gives its 2,366 registers a mean insertion delay of 251.1 ps at SS and 147.6 ps at FF (run own_checks_13).
On the routed top the spine's registers arrive between 320.4 and 339.1 ps at SS (mean 330.8 ps) and between 185.2 and 198.7 ps at FF (mean 190.5 ps), and the tiles' registers 19.6 to 23.2 ps after the spine's mean at SS and 12.0 to 15.5 ps after it at FF (run own_checks_13).
In release 3.0 the spine's mean was 352.4 ps at SS and the tiles lay 11.3 to 13.5 ps after it (run own_checks_11).

Inside the tile the clock port feeds two branches, and the tree builder balances each on its own with a skew target of 30 ps:

- a macro branch, a ``BUFx16f`` root driving the 28 register-file clock gates. Each gate is the x5 gate, placed next to the pin that it drives, because the x1 gate of the RTL drives the 25 fF pin with 310 ps of slew at SS, over the pin's limit of 227 ps (run lane_tile_cts_1).
- a register branch, five ``BUFx2`` in series and a ``BUFx12`` root, then the 2,366 registers (2,344 before release 3.1).

The delay buffers make the register-file clock pins lead the registers, so that the lead and the launching flop's clock-to-output cover the 50 ps macro hold.
The lead must be at least 30 ps at FF.
In release 3.1 it is 41.3 ps worst and 47.9 ps on the mean at FF (run own_checks_13), against 44.8 ps and 51.8 ps in release 3.0.
This figure is an estimate, because the register files have a typical-only timing model.

``reg_clk`` has a small tree of its own at the south end, for the register side of ``reg_bridge``, with a mean arrival of 73.0 ps at SS in release 3.1 (run flood_detector_signoff_15) and 78.9 ps in release 3.0.
In ``shift`` both clocks run at 10 ns.
The only clock gates are the register-file gates, built from the kit's ICG inside ``clock_gate``.
Spare flops are not clocked (section Spare cells), so the spares add no sinks to the trees.

After the tree the flow orders the scan chains by clock leaf (section Scan) and repairs setup only.
In the tile the spare groups go in next (section Spare cells).
Hold is repaired once, on extracted wires after detailed routing, with a margin of 5 ps at both levels.
Repaired on estimated wires after the tree and again at global route, the top's stream inputs kept a median of 34.3 ps of hold at FF once extracted, against a margin of 12 ps (run flood_detector_hold_2).
The setup repair after the tree still pads hold at the endpoints that it counts as missing once it has sized cells down on paths with setup to spare (73 cells at the top of release 2.1, 107 in release 2.0).
Without the down-sizing it pads none, but the top loses 15 to 54 ps of setup at route, so the down-sizing and its cells stay (run flood_detector_hold_3).
Section Measured sizes counts the hold cells by cause.

Power grid
----------

The tile has M1 and M2 follow-pin rails under every row, M5 straps 0.12 um wide and M6 straps 0.576 um wide, each rail every 2.7 um.
The M6 straps are the tile's supply pins, and the top's M7 straps land on them.
They are twice as wide as the top's own M6 straps, for the reason given in section Power and IR.
Over each register file two pairs of M5 straps pick up the macro's M4 supply bars and join the M6 straps.
Signals in the tile are routed on M2 to M6.

At the top the rails and the M5 and M6 straps of the spine and channels stop at the tiles:

- M7 straps 0.544 um wide run every 10.8 um over the whole core, and join the tiles' M6 pins and the spine's grid to M8;
- over the west tiles M7 also carries the pass-through bus between its straps;
- over the east tiles, which carry no signal on M7, a grid of their own puts the M7 straps every 5.4 um, which doubles the vias into their M6 pins;
- M8 straps are 2.0 um wide every 6.0 um and M9 straps 2.0 um wide every 7.2 um. Both layers carry power only, and the block's supply pins are its M9 straps.

The via arrays from M6 to M7 and from M8 to M9 get an explicit cut pitch, because the default arrays put V6 cuts 34 nm apart against the 45 nm that the rules ask, and break the V8 rules.

The top is fed at bump pads of 16 um on M9 that alternate between the rails at a pitch of 21.6 um, in rows 40 um apart.
``scripts/bump_sites.py`` generates them from the layout's M9 straps, 30 pads a rail on the outline of release 2.0, and each pad feeds the straps of its rail that lie wholly under it (run flood_detector_place_4).

Static IR drop is limited to 3% of the supply on each rail.
The tile gets 1% and the top 2%, since the drops add.

The requirements (section Targets) estimate macro power at 2.5 mW for a 128x64 macro and 1.2 mW for a 64x64 macro at full rate.
The Liberty view charges 1.345 pJ on each edge of each clock pin, which gives more even with gated clocks.
Sign-off takes the Liberty figure, so IR is judged at that higher figure and no macro power is added on top (design review finding R7).

Floorplan
---------

The tile
~~~~~~~~

The tile's die is fixed at 106.650 x 90.990 um, a core of 329 rows (88.83 um) by 104.49 um with a margin of 4 rows round it.
Release 2.0 derived this outline (sections Tile outline and Floorplan study of release 2.0), and the flow now takes it as given and stops rather than grow it.

The macros stand in two bands, 33.6 um tall, against the north and south edges of the core.
Each sketch row's two macros and each pair of drop-table ways face each other across a channel of 9.99 um that holds their logic, and each band holds three such pair columns from the east edge, back to back 1.944 um apart:

- the east column holds sketch row 1 in the north band and row 3 in the south band;
- the next column holds rows 0 and 2;
- the third column holds drop-table ways 0 and 1 in the north and ways 2 and 3 in the south. The ways are 28.0 um tall and stand flush with the band's outer edge, so 5.6 um of rows beside them join the logic strip.

Sketch row 4 is split, because a fourth pair column would not fit the width.
Its macro 0 stands alone in the north band and its macro 1 in the south band, each back to back with the third column and facing the spine edge.
The 10.17 um of rows between the two singles and the spine edge are their channel and the approach to the tile's pins.

The macro pins lie on M4 on one edge of each macro, so the west macro of a pair is placed MY, the east one R0, and the singles R0.
Each band moves to the nearest height that puts those pins on the M4 tracks, down in the north and up in the south.
V4 and M5 are blocked along the pin edges, because the macros' own supply bars end 24 nm from the pins, and the pins are reached along M4 (run lane_tile_route_1).
Rows are cut 1 um round each macro, and the placer keeps the same halo.
The gap between the backs of two columns is narrower than the two halos and holds no row, so it stays a routing corridor.

The input register, fold, hash and decision logic sit in the strip between the two bands, 21.60 um tall as placed (run lane_tile_place_4), and row 4's logic sits in the strip between its two macros.

All 190 tile pins lie on M4 along the spine edge, which is the west edge of ``lane_tile`` in R0.
From north to south they hold the configuration, the upper half of the window, clock and reset, the lower half of the window, the results and the memory test.
Scan chain *k* enters at the top of the *k*-th quarter of the edge and leaves at its bottom, next to its own flops.

The top
~~~~~~~

The top's die is fixed at 257.634 x 198.180 um, 1.30 times as wide as tall, with a margin of 8 rows and 40 sites (2.16 um) round its core.
The outline step takes it as given and stops if the tiles would leave the spine under 40 um, the floor that the stream pins need, or a channel over 12 um (section Die outline and channels).

The tiles stand in the four corners of the core.
The NE and SE tiles are placed R0 and the NW and SW tiles MY, so all tile pins face the spine.
The mirrored tiles with the neighbour's bus passing over them follow the abutment and mirroring scheme of *Parametrized Sorting System on the Hypercube* (section II, Description of the Network).
The spine is a column 40.01 um wide in the middle, running the full height, and the channels between the north and the south tiles are 11.92 um on each side, rounded down to whole rows so that they stay within 12 um.
Rows keep 40 sites clear of the tiles' pin edges for the routes into their pins, and only 4 rows clear of their north and south edges, which have no pins.

The spine's cells follow the data flow:

- the stream registers and ``pkt_parser`` sit at the north end of the spine, under the stream pins;
- each ``window_station`` sits beside its tile's pins;
- ``verdict_merge``, ``csr_block`` and ``reg_bridge`` sit at the south end, next to their pins.

The two pass-through stations sit in the west channel, under the bus.
The channel is the region ``ptb_stations``, from the west edge of the core to the east edge of the west tiles, and the placer keeps every cell that does not belong to it out of the channel.
Its members are the stations' flops with the inverter or buffer beside each, the pass-through port buffers, the station clock leaves and the spare groups of the channel.
At the floorplan of release 3.0 the region holds 2,176 cells, as in release 2.0 (run flood_detector_signoff_13).
The east channel carries only the grid and routing, and keeps the same width so that the tiles stay aligned.

Every switching port gets a ``BUFx2`` before global placement, held through it so that the placer does not take it out again, and released for sizing before the resizer runs.
The wires of the pass-through bus between its pins and its port buffers cross a tile on M7, where no cell can stand, so they are never buffered.

The pass-through bus enters on the north edge over the NW tile, runs on M7 over that tile to the stations, and on M7 over the SW tile to its pins on the south edge, at the same x as the input pins.
The top places its pins after the grid, each on a track that keeps one pitch clear of every supply strap of its layer, and each group on every other such track, so that every pin wire has a free track beside it.
Section Pins per edge gives the counts and spans.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - edge
     - pins
     - position
   * - north
     - ``s_axis_*``
     - over the spine, 1 um clear of each tile, on M5 and M7 merged in x
   * - north
     - ``ptb_in_*``
     - over the NW tile, on M7
   * - south
     - ``ptb_out_*``
     - over the SW tile, on M7, at the x of each input bit
   * - south
     - ``verdict_*``, ``reg_*``, clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - under the spine, on M5, with the clocks in the middle where the trunk starts

Scan
----

We stitch 24 chains of at most 1,600 flops each:

- chains 0 to 15 belong to the tiles, 4 per tile, and tile *k* (lane *k*) holds chains 4k to 4k+3, with 592, 592, 592 and 590 flops;
- chains 16 to 22 hold the spine's 4,067 ``clk`` flops, 581 in each;
- chain 23 holds the 70 ``reg_clk`` flops.

These are the lengths of release 3.1 (run own_checks_13).
The 22 registers of release 3.1's scrub pass logic joined the tile's chains, which held 586 flops each in release 3.0.
In release 3.0 the counters' 12 wrap flags joined the spine's chains, and releases 2.0 to 2.2 had 580 flops in each of chains 16 to 21 and 575 in chain 22.
Each tile's chains enter and leave on its spine edge, and chains 0 to 15 pass through the top with no spine flop on the way.
Chains never mix clocks, so no lockup latch is needed for a change of clock.
Each scan flop inverts from SI to QN, so a chain with an odd number of flops inverts its data, which in releases 3.0 and 3.1 is every one of chains 16 to 22 and no other.

Synthesis maps the registers to plain flops, and scan goes in with the layout.
Each ``DFFHQN`` becomes the ``SDFH`` of the same drive and threshold under the same name, with SE on ``scan_en`` and SI open, in the tile after macro placement and at the top after the floorplan, where a flop in ``ptb_stations`` stays in the region.
ASAP7 scan flops have no asynchronous reset, so the first two flops of each reset synchronizer stay plain and out of the chains.
Every clock gate has its test enable on ``test_mode``.

The chains are stitched by location after global placement, so that the rest of placement and the repairs see the chains' wires:

- in the tile, the flops are cut into four horizontal bands of equal counts, north to south in the order of the chains' ports. A chain runs east through the upper half of its band and back west through the lower half, crossing strips 4 um wide in turn, so that it enters and leaves next to its pins on the spine edge.
- at the top, the ``clk`` flops are taken in bands of ten rows (2.7 um) from south to north, west to east and back in turn, and cut into chains 16 to 22 of equal length. The ``reg_clk`` flops form chain 23 in the same order. A chain never ends on the first stage of a two-flop synchronizer, whose output would then reach a port, so where one would, its last two flops trade places.

Each scan port has its own buffer near its pin.

Once the clock tree is built, the chains are ordered again by clock leaf (``flow/common/scan_reorder.tcl``).
A shift hop between two leaves needs hold padding for their skew and for the derates on their separate clock paths, while a hop inside one leaf needs almost none.
Each chain keeps its flops, its first and its last flop, and takes the rest leaf by leaf, the leaves in the order in which the stitch first reached them.
At the top the chains that lead into a tile are the tile's own and stay as they are.
Hops between leaves fell from 1,195 to 294 at the top and from 625 to 120 in the tile, and the hold cells on scan hops from 971 to 195 at the top and from 146 to 17 in the tile (run flood_detector_hold_2).

In the tile, ``scan_en`` reaches the SE pins through a tree of our own, built after the chains: a ``BUFx12`` root at the port, ``BUFx8`` trunk buffers that each gather at most 12 leaves, and ``BUFx4`` leaf buffers that each serve at most 24 flops nearby.
For the 2,344 flops that is one root, 16 trunk and 128 leaf buffers (run lane_tile_ci_1).
Any buffering that global placement gave ``scan_en`` is removed first, because its branches would be left without load.
At the top the flow's repair buffers ``scan_en`` like any other net of high fanout.

Spare flops are placed after the chains are stitched, and they are on no chain (section Spare cells).

Spare cells
-----------

Both levels hold spare cells for metal-only ECOs from release 2.1 on.
A logic change found after the base layers are made can only be made in metal if unused gates already stand in the base layers near the logic that changes.
Release 2.0 had none, because every cell served the function and the free sites carried decap and filler.

Spare group
~~~~~~~~~~~

Both levels use one kind of group, in LVT like the logic.
A group is 13 cells in one row, 6.70 um long and 1.81 um2:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - use in an ECO
   * - ``INVx2``
     - 2
     - a change of polarity, or a delay in a hold fix
   * - ``BUFx4``
     - 1
     - drive for a longer net, or a delay in a hold fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any logic function, from the two together
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-input multiplexer, or a change of two terms in one cell
   * - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - ``SDFHx1``
     - 2
     - a new register, which can join a scan chain by metal, because it is the scan flop that the design's registers use
   * - ``TIELOx1``
     - 1
     - the group's tie-low net

The cells stand west to east in the order inverter, NAND, NOR, AOI, flop, tie, flop, OAI, XOR, NOR, NAND, buffer, inverter, with the tie in the middle to keep its net short.
Instances are named ``spare_<group>_<kind><n>``, for example ``spare_3_nand1`` and ``spare_3_flop0``, so that an ECO script finds them by name.
Groups are numbered from west to east, and from south to north where two stand at one x.

Every input of a group, the flops' D, SI, SE and CLK included, is on its tie net ``spare_<group>_low``, and every output is left open.
One tie cell holds the group's 29 inputs, since ``TIELOx1`` has no fanout or capacitance limit in the Liberty and the constraints set none.
The spare flops are not clock-tree sinks and are on no chain, so they add no sink to the clock trees and no hop to the chains or to shift timing.
Every spare cell and tie net is dont_touch, so repair neither sizes nor removes them, and the cells are placed at legal sites and fixed, so no later stage moves them.
Release 2.2 connected six of the top's spare cells to its change (section Release 2.2).
Releases 3.0 and 3.1 are built from the RTL, so every spare of both levels is free again.

Count and places
~~~~~~~~~~~~~~~~

Every standard cell of a level, taps, fill, decap and the spares aside, must lie within 20 um of one of that level's spare groups, measured Manhattan from the cell's centre to the group's outline.
The top's groups serve the spine and the west channel, and each tile's cells are served by the tile's own groups.

``flow/common/spares.tcl`` derives the count and places of the groups from each level's placed logic.
At the top it runs after global placement and scan stitching.
In the tile it runs at the end of the clock tree stage, after the chains are ordered and setup is repaired, on the legal layout with the tree's buffers, and the cells that a group overlaps are then legalized around it.
At both levels it takes these steps:

#. The cells to serve are the placed standard cells, taps aside, each at its centre.
#. The candidate places are runs of free sites as long as a group, taken every 2 um along every fourth row. Fixed instances (taps, macros and tiles) and hard blockages are cut out of the rows. Placed cells are no obstacle, because legalization moves them off the groups afterwards.
#. A greedy cover then takes, in each round, the candidate that brings the most cells not yet served within reach, the lowest and then the westmost on a tie. The reach is ``SPARE_REACH`` less ``SPARE_MARGIN``, 20 - 1.5 = 18.5 um. The margin covers the cells that later stages still add or move: at the top the clock tree, repair and legalization, and in the tile the router's hold cells and the legalization around the groups.
#. Any group whose cells are all within reach of other groups is removed, the one with the fewest cells of its own first.

The step stops with an error when a cell lies beyond every free run.
At the top a candidate that overlaps ``ptb_stations`` must lie wholly inside it, and its group joins the region before legalization.
Without that the region would push the group out to the channel's mouth on the spine, and the station cells at the channel's far west end would lie about 100 um from any group (*Design review*, section Release 2.1, finding S2).

In the tile the groups fall in the logic strip, in the channels between the macro columns and in the rows between the single macros and the spine edge.
Until the first layouts of release 3.0 the tile's groups also went in after global placement.
At 750 ps that left a repair buffer 20.12 um from its group once legalization had moved it, and groups chosen after detailed placement instead left a leaf buffer of the register files' clock branch, which the tree builder put between two drop-table macros, 20.39 um from the nearest group in the routed tile (run spares_tile_2).
The tile's groups therefore go in after its tree, and the cover serves the tree's buffers too.
In release 3.1 it takes 18 groups in the tile and 23 at the top (run flood_detector_signoff_15), against 17 and 23 in release 3.0 and 15 and 25 in release 2.1 (runs spares_tile_2 and flood_detector_signoff_13).
The count does not fall steadily with the margin, since the cover is greedy: at the tile of release 2.1 a margin of 2 um gave 18 groups, 2.02% of the cell area, and 1.5 um gave 15 at 1.69%.
After routing the farthest cell lies 18.50 um from a group in the tile and 18.63 um at the top.
The top's farthest cell lies 0.13 um beyond the cover's 18.5 um, inside the margin that the cover keeps for the later stages, and both are within the limit of 20 um.
At the top the groups fall in the spine and in the west channel, and their count follows from the spine's cells and the stations in the same way.

The spares do not move the tile's starting utilization, which is measured at the floorplan before they are added, nor the outlines, the pins, the port model or the area goals of the two levels.

``make spare-tables`` (``scripts/check_spares.py``) reads the final DEF of each level and writes the figures below: the groups and spare cells, their area and its share of the level's cell area after routing, and the worst and mean reach.
The figures below are those of release 3.1, written from the final DEFs of run flood_detector_signoff_15.

.. include:: generated/spares.rst

Check
~~~~~

The spare check (``scripts/check_spares.py``) holds each level to the rules of this section: the names, the cells of each kind in every group and their LVT masters, fixed placement, every input on its own group's tie net and every output open, no spare flop on a chain or a clock, and the reach.
CI lays out only the tile, since placing the top needs the routed tile's views.
It takes the tile through the clock tree stage, where the groups go in, and holds the tile's spares on that DEF (``make check-spares-lane_tile-placed``).
``make signoff`` runs the same check on the final DEF of both levels (``make check-spares``), after the clock tree, hold repair and fill.
A case in tests/cases must fail it.
``make handoff`` writes a spare table of each level, as *Integration notes* describe.

Sizes and margins
=================

Measured sizes
--------------

The plan's estimates are replaced by these figures of the release 3.1.1 layout at 750 ps.
They come from run flood_detector_signoff_17, ``make signoff`` on the working checkout with the sources of commit ``0ab818f`` (the tile's row is lane_tile_signoff_18, the own checks own_checks_15), and from the flow's logs of the same build.
Release 3.1.1 keeps the tile of release 3.1 and the outlines, the spine column and the channels, and section Tile outline gives its starting utilization.
The figures of release 3.1 are those of run flood_detector_signoff_15 (the tile's row lane_tile_signoff_16), and those of release 3.0 of run flood_detector_signoff_13 (the tile's row lane_tile_signoff_14).
Cell counts leave out tap and fill cells and include the spare cells.
The sizes of releases 1.0 and 1.1 are kept in the run record layout_1_0, those of release 2.0 in run flood_detector_signoff_8, and those of releases 2.1 and 2.2 in run flood_detector_signoff_10.

.. list-table::
   :header-rows: 1
   :widths: 24 14 31 31

   * - figure
     - plan
     - release 3.1, 750 ps
     - release 3.1.1, 750 ps
   * - ``lane_tile`` cells
     - 21,000
     - 8,234 synthesized, 9,944 placed after routing (234 spares)
     - as release 3.1
   * - spine cells, stations included
     - 15,000
     - 13,854 synthesized, 19,109 placed after routing (299 spares)
     - 13,826 synthesized, 19,036 placed after routing (299 spares)
   * - whole design cells
     - 99,000
     - 46,790 synthesized, 58,885 placed after routing
     - 46,762 synthesized, 58,812 placed after routing
   * - cell area after routing, tile and top
     -
     - 1,623.1 um2, 2,819.8 um2
     - 1,623.1 um2, 2,820.5 um2
   * - SRAM macros
     - 48
     - 56 (14 a tile)
     - 56 (14 a tile)
   * - tile outline
     - 112 x 100 um
     - 106.650 x 90.990 um
     - 106.650 x 90.990 um
   * - tile utilization
     - 54%
     - 54% at the floorplan, 58.6% after routing
     - as release 3.1
   * - top utilization after routing
     -
     - 84.9%
     - 84.9%
   * - die outline
     - 290 x 222 um
     - 257.634 x 198.180 um
     - 257.634 x 198.180 um
   * - spine column
     - 50 um
     - 40.01 um
     - 40.01 um
   * - channels
     - 12 um
     - 11.92 um
     - 11.92 um

The cells placed after routing include the hold cells: in release 3.1.1, 400 in each tile and 2,130 in the spine, against 400 and 2,189 in release 3.1 and 325 and 2,132 in release 3.0.
At both levels most of them pad input port paths, whose budgets count from the mean clock arrival.
``make hold-cells`` counts them by the path that each one pads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - input port paths
     - scan hops
     - other paths
   * - ``lane_tile``, 3.0 / 3.1 and 3.1.1
     - 294 / 381
     - 28 / 17
     - 3 / 2
   * - ``flood_detector``, 3.0 / 3.1 / 3.1.1
     - 1,945 / 2,111 / 1,923
     - 43 / 45 / 46
     - 144 / 33 / 161

The tile's repair after routing found the same 167 endpoints with hold misses in releases 3.0 and 3.1, the worst at -61.8 ps in release 3.1 and -60.0 ps in release 3.0.
In release 3.1 it chose smaller delay cells (16 ``HB4xp67`` against 54), so it placed more of them for the same misses (run flood_detector_signoff_15).

RTL freeze
----------

The RTL of release 1.0 is frozen at commit ``adffc4b``, and later RTL changes need a reason from a report, a review or a failing test.
At that commit the die outline is 296.298 x 227.880 um, 67,520 um2, with the tiles at 54% utilization at the floorplan (run flood_detector_signoff_4), and that outline joined the limits as the goal of releases 1.0 and 1.1.
The one RTL change since is release 1.1's detect-only change, which release 2.0 folds into rtl/.
Release 2.0 takes a die of at most 56,000 um2 as the top's goal, 17% below release 1.0, and keeps 9,705 um2 as the tile's.
Release 2.1 keeps both goals and changes no RTL, since its spare cells are added in the layout.
Release 2.2 left rtl/ at release 2.1 too, and its RTL change was a patch that make applied to a copy (section Release 2.2).
Release 3.0 folds that patch into rtl/ and changes the statistics counters for 750 ps, cycle for cycle at the ports (section Release 3.0), and its RTL is frozen at the release commit ``6149940``.
Release 3.1 changes the tile's scrub for power, on the reason given by the power read of release 3.0 (run power_read_1), and keeps every port and register file as in release 3.0 in every cycle (section Scrub passes).
Its RTL is frozen again at the release commit ``f74c297``.
Release 3.1.1 changes the reset value of one spine register, on a failing read of ``BIST_STATUS`` right after a core reset (section Release 3.1.1), and its RTL is frozen at the release commit ``33ff8f8``.
A later RTL change again needs a reason from a report, a review or a failing test.
The design is far smaller than the plan in logic, not in registers, and no allowed ``SKETCH_ROWS`` reaches the planned size.

Tile outline
------------

The tile's die is fixed at 106.650 x 90.990 um (``TILE_DIE_WIDTH`` and ``TILE_DIE_HEIGHT`` in the tile's flow settings), because the block keeps its place in the chip and the top's outline and pins rest on it.
The flow stops rather than grow it.

Release 2.0 derived this outline from the tile's cells and macros at exactly 54%.
A tile holds 4 x 234.1 um2 of drop-table macros and 10 x 280.9 um2 of sketch macros, 3,745.3 um2 in all, and release 2.0 had 1,266.6 um2 of cells at the floorplan.
At 54% the core's area is fixed, and only its shape is free, so release 2.0 took the lowest core that leaves the spine its floor (section Floorplan study of release 2.0)::

    core height = 329 rows x 0.27 um                                      =  88.83 um
    core width  = (1,266.6 + 3,745.3) / (0.54 x 88.83), in whole sites    = 104.49 um (1,935 sites)
    tile        = core + 2 x 1.08 (margin)                                = 106.650 x 90.990 um, 9,704.1 um2

That tile lies 0.9 um2 under its goal of 9,705 um2.
A netlist only a few cells larger would have added a site column, and with it broken the tile's goal and widened the top (*Design review*, section Release 3.0, finding G1).
From release 3.0 on, the outline is therefore fixed and the starting utilization is measured on it::

    core         = 104.49 x 88.83 um                                                = 9,281.8 um2
    utilization  = (cells + 3,745.3) / 9,281.8 at the floorplan, 53.5% to 54.5%
    cells        = 0.535 x 9,281.8 - 3,745.3  to  0.545 x 9,281.8 - 3,745.3         = 1,220 to 1,313 um2

The starting utilization must be 54% to the whole percent.
The outline step measures it on the synthesized netlist and stops outside the band.
The floorplan check (``make check-floorplan``, in CI) measures it again on the floorplan DEF, after the tie cells are inserted, and fails outside the band.
Its failing case replaces every ``DFFHQNx1`` of the tile with the larger ``DFFHQNx3``, which gives 54.85%.
On the 750 ps netlist of release 3.0 the outline step measured 53.98% and the floorplan check 54.12%, which is 1,278 um2 of cells.
The scrub pass logic of release 3.1 brought the floorplan check to 54.31% (run lane_tile_signoff_16), about 1,296 um2 of cells, still inside the band.
Speed is bought after the floorplan, by sizing and threshold voltage during placement, by buffering and by the clock tree, and not by a larger synthesized netlist.

Each band holds three pair columns and one single macro, 94.32 um, which leaves 10.17 um of rows on the spine edge.
The logic strip between the two bands is 21.60 um tall as placed, because each band moves to the height that puts its macro pins on the M4 tracks.

Die outline and channels
------------------------

The top's die is fixed at 257.634 x 198.180 um (``TOP_DIE_WIDTH`` and ``TOP_DIE_HEIGHT`` in the top's flow settings), and the flow stops rather than grow it.
Release 2.0 derived it from the tile's outline::

    core height = 2 x 90.99 (tiles) + 12 (channel), rounded down to whole rows    = 193.86 um
    die height  = 193.86 + 2 x 2.16 (edge margin)                                 = 198.18 um
    die width   = 1.3 x 198.18, core rounded up to whole sites                     = 257.634 um
    spine       = 257.634 - 2 x 106.650 (tiles) - 2 x 2.16 (edge margin)           = 40.014 um

The outline step now checks the fixed die against the tile's abstract instead, and stops if the spine would fall under 40 um or a channel exceed 12 um.
The die is 51,058 um2, 24.4% below the 67,520 um2 of releases 1.0 and 1.1 and within the goal of 56,000 um2.
The top's floorplan places the tiles with channels of 11.92 um on both sides.
The east channel carries only the grid and routing, and keeps the same width so that the tiles stay aligned.

In release 2.0 at 889 ps the spine's cells, the stations aside, took 2,157 um2 and filled 27.8% of the spine column, and the west channel held both stations, 4,086 cells of 624 um2 with their hold cells.
These areas are counted in the top's final DEF of run flood_detector_signoff_8, with the cell sizes of the kit's LEFs.

Pins per edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - group
     - pins
     - placement
   * - ``s_axis_*``, north
     - 594
     - on every other free track of M5 and M7 over the spine, 352 on M5 and 242 on M7, x 109.84 to 147.80 um
   * - ``ptb_in_*``, north
     - 544
     - on M7, every other free track over the NW tile, x 2.19 to 108.75 um
   * - ``ptb_out_*``, south
     - 544
     - as ``ptb_in_*``, over the SW tile, each at the x of its input
   * - other south pins
     - 159
     - on M5, spread over the free tracks under the spine, x 109.93 to 147.71 um
   * - tile spine edge
     - 190
     - on M4 along the 90.99 um edge, y 1.98 to 89.00 um, at least 0.432 um apart

The top's pin step reports 367 M5 and 259 M7 tracks over the spine for the 594 stream pins.
The positions are those of the top's final DEF and the tile's abstract.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - chains
     - count
     - capacity (flops)
     - flops
     - known large groups
   * - each tile
     - 4
     - 6,400
     - 2,366
     - every macro input register, read data registers
   * - spine, ``clk``
     - 7
     - 11,200
     - 4,067
     - stations (1,088), stream input (596), ``csr_block`` (875 in release 2.2)
   * - spine, ``reg_clk``
     - 1
     - 1,600
     - 70
     - register side of ``reg_bridge``

Chains of one group are balanced, each holding at most ``ceil(flops / chains)``.
The flop counts are those of release 3.1 (run own_checks_13).
The tile held 2,344 flops in release 3.0, and the spine's ``clk`` chains held 4,055 in releases 2.0 to 2.2.

BIST cycles
-----------

::

    start register and start of the run         2
    drain                                       8
    March C-, 2 backgrounds x 6 x 128       1,536
    write-mask elements, 3 x 128              384
    table clear                               128
    total in the tile, start to done        2,058 cycles, 1.54 us at 750 ps

The limit is under 20,000 cycles, so the run has a margin of about 9.7 times.
The testbench (``+test=bist``) counts ``clk`` cycles from the rise of ``reg_req`` for the start write to the ``reg_ack`` of the status read that shows done, so its figure includes the register port crossing both ways and the polling.
At 750 ps the top's bench measured 2,090 cycles (1.57 us) and the tile's own bench 2,058 cycles from start to done, in release 3.0 (runs flood_detector_signoff_13 and lane_tile_signoff_14) and again in release 3.1 (runs flood_detector_signoff_15 and lane_tile_signoff_16).
Releases 1.0 to 2.2 measured 2,093 cycles at 889 ps.

Scrub period and epoch length
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - load
     - full sketch pass
     - every drop-table set
   * - idle port
     - 1,024 cycles (0.77 us)
     - 64 cycles
   * - 400GbE line rate, 55% free slots
     - 1,850 cycles (1.39 us)
     - 116 cycles
   * - every cycle a window
     - stalls
     - stalls

The precise rule asks for 1,024 scrub slots in 15 epochs, which an idle port meets with epochs as short as 69 cycles.
The software rule of 65,536 cycles an epoch with 1 free cycle in 64 gives 1,024 slots in each epoch, 15 times the precise rule.

From release 3.1 the full sketch pass in this table is also the time for which an epoch change raises the power, because the register files are clocked on scrub slots only during a pass.
The power read measured a pass window of 1,051 cycles at idle and 1,876 cycles at the line rate, including the pipeline (run power_read_2).
The shorter the epochs, the larger the share of this time, and section Release 3.1 gives the power against epoch length.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the registers, and every minimum input and output delay is 0.
The uncertainty is 25 ps for setup and 10 ps for hold.
Cells and nets are derated by 5% early and late, and the typical-only macros by 10%.

The top's port budgets keep their figures of release 2.2 in picoseconds, because they are the neighbours' shares of the cycle.
The block's own share therefore shrinks by the whole 139 ps between 889 and 750 ps, and what is left inside is the period less the budget and the 25 ps of uncertainty.
The tile's budgets stay fractions of the period, 40% outside its pins, so 60% less the uncertainty remains inside.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - path
     - outside the block
     - inside, after 25 ps uncertainty
   * - ``s_axis_*`` in
     - 400 ps
     - 325 ps
   * - ``verdict_*`` out
     - 355 ps
     - 370 ps
   * - ``ptb_in_*`` in, ``ptb_out_*`` out
     - 445 ps each
     - 280 ps each, on either side of the two stations
   * - ``reg_*`` in and out
     - 1.6 ns of 4 ns
     - 2,375 ps
   * - tile ports, both ways
     - 300 ps (40% of 750)
     - 425 ps
   * - ``scan_in``, ``scan_out`` in ``func`` and ``bist``
     - 150 ps (20% of 750)
     - 575 ps, 150 ps of it for the top's wire and 425 ps inside the tile
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2 ns of 10 ns
     - 7,975 ps

Chains 0 to 15 run from a top scan port straight to a tile's first chain flop, and from its last one straight to a port, with no spine flop between.
With 40% outside the top's port and 40% outside the tile's pin, as in release 2.2, the 100 um of top wire between them would get no share of the cycle.
On the 2.2 layout at 750 ps these paths would keep only about +7 and +15 ps in ``func`` (*Design review*, section Release 3.0, finding G3).
The top's scan ports therefore keep 20% outside in ``func`` and ``bist``, and the wire gets the other 20%.
In ``shift`` they keep 2 ns of the 10 ns period.

Paths between ``clk`` and ``reg_clk`` are bounded by one core period, 750 ps, with the clock latency ignored and no hold check, because the register bridge holds address and data steady while its request and acknowledge pass two-flop synchronizers.

The pass-through wire of about 105 um on M7 is about 1.3 kohm and 15 fF, a few picoseconds, well inside 280 ps.
``test_mode`` and ``scan_en`` are static and set by case analysis in each mode.
SLVT cells are limited to 25% of all cells, and LVT is unrestricted.
In release 3.1 SLVT cells are 2.2% of the whole design, 2.1% in the tile and 2.4% in the spine (run own_checks_13), against 2.4%, 1.6% and 3.9% in release 3.0.

Macro paths at SS, by the plan's 60 ps lead:

- register to macro input: 750 - 25 (uncertainty) - 60 (macro clock lead) - 55 (setup with derate) - 45 (required slack) leaves 565 ps for the register, the BIST mux and the wire;
- macro read to register: 750 - 25 - 240 (218 ps read with derate) + 60 (lead) - 45 leaves 500 ps for the wire and the register's setup;
- sketch loop: 750 - 25 less the register's clock-to-output and setup (about 80 ps) leaves about 645 ps for the forward mux, decay and saturating add.

Hold at a macro input at FF needs 55 ps (50 ps with derate) plus 10 ps of uncertainty, 65 ps in all.
The plan gave it a lead of at least 30 ps and one hold cell on each of the 1,752 register-file inputs of a tile.
The 64 write-mask inputs of each drop-table way are tied, which is why the count is 10 x 144 plus 4 x 78.
The clock lead of section Clocking and the launching flop's clock-to-output cover most of that, and hold repair pads what remains like any other path.

Release 3.1 gave these slacks (runs lane_tile_signoff_16, flood_detector_signoff_15 and own_checks_13):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 3.1, 750 ps
     - release 3.0, 750 ps
   * - tile, worst setup at SS / hold at FF
     - +73.8 ps / +9.1 ps, setup on the sketch loop into ``rows[4].result``
     - +72.4 ps / +7.8 ps, setup on the sketch loop into ``rows[3].result``
   * - top, worst setup at SS / hold at FF
     - +67.1 ps / +4.5 ps, setup on the pass-through bus into station 1
     - +77.6 ps / +4.5 ps, setup on the pass-through bus into station 1
   * - register-file pins, worst setup at SS
     - +150.1 ps
     - +119.6 ps
   * - flat across both levels, setup at SS in ``func`` and ``bist`` / in ``shift``
     - +59.7 ps / +127.9 ps
     - +67.6 ps / +123.0 ps
   * - flat across both levels, hold at FF
     - +5.0 ps (+23.4 ps at SS)
     - +1.4 ps (+11.9 ps at SS)

In release 3.0 flat hold at FF was 3.1 ps under the top's own, on the pass-through inputs into station 1 (``ptb_in_data[368]``).
Their budgets count from a register near the mean clock arrival, which the flat session picks among the registers of both levels and the top alone among the spine's.
In release 3.1 flat hold at FF is 0.5 ps above the top's own.
The release 3.0 column is from runs lane_tile_signoff_14, flood_detector_signoff_13 and own_checks_11.

Figures at register-file pins are estimates, because the register files have a typical-only timing model.

Power and IR
------------

At the typical corner (0.7 V) the IR budget is 7 mV in the tile and 14 mV at the top, on each rail.

With per-access clock gating at one packet per cycle, every drop-table way reads every cycle and every sketch macro reads and writes on half of the cycles.
Each clock pulse costs 2 x 1.345 pJ, so the plan put each macro at about 3.0 mW by the Liberty figure, 42 mW for the 14 macros of a tile.
Sign-off of release 3.1 under each level's own bench's workload at TT gave these figures (runs lane_tile_signoff_16 and flood_detector_signoff_15):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 3.1, 750 ps
     - release 3.0, 750 ps
     - requirements' estimate, 1.125 GHz
   * - tile power
     - 61.8 mW
     - 61.7 mW
     -
   * - register files of a tile
     - 52.0 mW
     - 52.0 mW
     - 29.8 mW
   * - block power
     - 264.7 mW
     - 264.4 mW
     -

The register files take 84% of the tile's power on this workload.
The tile's bench changes the epoch every 500 and 700 cycles, so in release 3.1 a pass runs nearly all the time and every slot carries a full operation, as every slot did in release 3.0.
A port at the line rate or at idle draws far less in release 3.1 (section Release 3.1).
Sign-off power may be at most 2% above release 3.0's, 62.95 mW for the tile and 269.72 mW for the block.
In the tile of release 1.0 at 889 ps each 128x64 macro drew 2.8 to 3.5 mW and each 64x64 macro about 3.1 mW (run lane_tile_power_1), against the requirements' 2.5 mW and 1.2 mW at 1.125 GHz, which become 2.96 mW and 1.42 mW at 750 ps.
The 64x64 ways draw as much as the sketch macros because every examined window and every scrub slot inside a pass reads all four ways.
Free-running macro clocks would double the register-file figure.
Release 2.2 drew 52.3 mW in the tile and 223.6 mW in the block at 889 ps.
These figures are estimates, because the register-file power also rests on the typical-only model.

The top's analysis feeds each tile's current into its M6 pins at one point under the tile's centre, so the resistance of the pins between there and the top's M7 straps makes most of the drop read at the tiles.
With the pins 0.288 um wide, as the top's own M6 straps are, the first sign-off run of release 2.0 read 3.14% and 2.87% at the top (commit ``002b117``, run flood_detector_signoff_8).
The tile's M6 straps, which are its supply pins, were therefore widened to 0.576 um.

Static IR drop follows the switching rate, which rises by 889 / 750 = 1.185 at 750 ps.
Scaled from release 2.2 (0.78% and 0.68% in the tile, 1.80% and 1.72% at the top), the top's drop would have become about 2.13% on ``VDD`` against its 2%, and the two levels together 3.05% against the 3%.
Most of the top's figure is the tile's own M6 strap between the injection point under the tile's centre and the nearest M7 strap, so pitch on M7 to M9 or more bump pads would hardly move it: a 3x narrower M9 with 234 source points a rail moved it by 0.001% (run flood_detector_grid_1, *Design review*, section Release 3.0, finding G2).
Release 3.0 therefore buys the margin in the tile, where the drop arises.
Its M5 and M6 straps stand 2.7 um apart instead of 5.4 um, so each rail has 33 supply pins instead of 17, and each pin carries half the current (run tile_grid_1).
The top's grid is that of release 2.2, and the bump sites are unchanged, 30 pads a rail (runs own_checks_11 and own_checks_13), which feed 180 source points a rail on the M9 straps (run own_checks_4).

Release 3.1 gave these static drops (runs lane_tile_signoff_16, flood_detector_signoff_15 and own_checks_13), those of release 3.0 but for the top's ``VDD`` (1.28% in run flood_detector_signoff_13):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - ``VDD``
     - ``VSS``
     - limit
   * - tile
     - 0.42%
     - 0.39%
     - 1%
   * - top, read at ``u_tile_sw``
     - 1.29%
     - 1.32%
     - 2%
   * - both levels together
     - 1.70%
     - 1.71%
     - 3%

Release 2.2 read 2.58% and 2.39% for both levels together at 889 ps.
The drops rest on the register files' power, so they are estimates too.

IR stays judged at the sign-off workload in release 3.1.
Every slot carries a full operation there, and a pass at idle after an epoch change is the same register-file activity for about 1,024 cycles, so the sign-off workload stays the worst case.
In the power read a tile draws 60.8 mW in a pass at the line rate and 58.0 mW in a pass at idle, against 61.8 mW at sign-off (run power_read_2).

Drop along the tile's supply pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A strap placed only to meet the analysis's injection point is not a fix, so we judge the tile's straps by the drop along the whole strap as well as by the sign-off figure.
The sign-off analysis takes each tile's current into each of its M6 pins at one point under the tile's centre, while the cells draw it along the whole pin.
We estimate both cases from the kit's M6 resistance, 0.38 ohm per square, which is 0.66 ohm/um at the pins' width of 0.576 um:

- The tile draws 61.8 mW on the workload, 88 mA at 0.7 V, so each of its 33 ``VDD`` pins takes 2.68 mA.
- On the west tiles the injection point lies 4.2 um and 6.6 um from the two nearest ``VDD`` straps on M7, which stand 10.8 um apart. The pin's own resistance between them, 1.7 ohm in parallel, drops about 4.5 mV at that point, 0.64% of ``VDD``.
- The cells draw their current along the whole pin, through M5 straps every 2.7 um. Spread evenly, the largest drop along the pin between two M7 straps 10.8 um apart is about 0.25 mV (0.035%).

About 0.6 points of the 1.29% read at ``u_tile_sw`` therefore come from the single injection point.
With the current spread along the pins, the top's drop at the west tiles would be about 0.7% on ``VDD``, against the sign-off figure of 1.29%.
Over the east tiles the M7 straps stand 5.4 um apart, and the injection point lies 2.2 um and 3.2 um from its two feeds, which drops about 2.3 mV (0.33%).
The east tiles read 0.98% and 0.99% at sign-off in release 3.0 (run flood_detector_signoff_13).
In release 2.2 the tile had 17 pins a rail, 5.4 um apart, and each pin carried twice the current.
The single injection point stays listed as a limit of the analysis.

Release 1.1
===========

Release 1.1 adds a detect-only mode, so that an operator can watch what the detector would drop before enforcement is turned on in a network.
In that mode the tiles look up, count and insert as before, and every hit shows in the lane mask and the statistics, but ``verdict_drop`` stays 0.
The registers ``MODE`` and ``VERSION``, the verdict from which a mode change applies and the compatibility with software for release 1.0 are given in *Flood detector interface*, section Release 1.1.

Function
--------

The change lies in two spine units, ``csr_block`` and ``verdict_merge``.
The tile and every other unit are unchanged.

- ``csr_block`` holds ``detect_only``, a ``clk`` register that a write to word 6 (0x0018) loads from write data bit 0. It is reset with the rest of the configuration. ``VERSION`` (word 7) is a constant in the read-back.
- ``verdict_merge`` gates the input of the ``verdict_drop`` register. The drop bit loaded at edge B+10 is the OR of the lane mask, forced to 0 when ``detect_only`` was 1 before that edge.
- The ``DROPPED`` counter increments on the OR of the registered ``verdict_lane_mask`` instead of on ``verdict_drop``. The two are equal in enforcing mode, so the count is that of release 1.0, and it keeps counting in detect-only mode.

A write that the core performs at edge W loads ``detect_only`` at W.
The verdict registers that load at W still see the old value, and those that load at W+1 or later see the new one.
The verdict loaded at W, which belongs to the packet with B = W-10, is on ``verdict_*`` in the cycle after W, so that verdict keeps the old mode and every later one has the new mode.
We gate the register's input rather than its output so that ``verdict_drop`` still leaves the block straight from a register, as its 355 ps output budget assumes, and no path from ``csr_block`` reaches the port.
The cost is one verdict of delay against a gate on the output.

``detect_only`` is reset synchronously from the core's internal reset, so it clears at edge A+2 with the spine's other registers.
``reg_rst_n`` does not reach it.

The new register is a scan flop on ``clk``.
It joins one of the spine's ``clk`` chains (16 to 22) beside a flop on the same clock leaf, so chains still never mix clocks.
Each scan flop inverts from SI to QN, and every chain of release 1.0 holds an even number of them, so none inverts its data.
An inverter on the hop out of the new flop keeps that true for the chain that gains it.

ECO on the layout of release 1.0
--------------------------------

Release 1.1 is made as an ECO on the routed top database of release 1.0, not by a new run of the flow.
The tile, the floorplan and the clock tree of release 1.0 stay as they are, and the tile's GDS, abstract and budgets are those of release 1.0.

- In release 1.1, rtl/ stayed at the frozen release 1.0, so that make rebuilt the databases of release 1.0 as the ECO's start, and the RTL change was a patch in eco/ that make applied to a copy of rtl/. Release 2.0 folds that patch into rtl/, and make builds neither the 1.0 base nor the ECO, which stay buildable from commit ``6f1875f``.
- The ECO removes filler only where the new cells go and refills afterwards. It places the new cells without a general legalization pass and moves no other cell, reroutes only the touched nets and repairs what timing then asks for.
- The ECO finds the objects that it changes by the RTL's register and port names, not by instance names of one run.
- The ECO's netlist must be proved equal to the patched RTL, and the scan shift and four-state simulations run on it.
- Its sign-off uses the top's limits, with the routed database of release 1.0 as the frozen start. Its own targets are that cells are only added, none is moved and only fill is removed.

Release 2.2
===========

Release 2.2 lets the traffic manager keep packets that repeat by nature, such as keepalives and routing updates, out of enforcement.
A packet whose tag has bit 15 set is exempt.
The tiles examine it as before, but its verdict does not drop it.
``VERSION`` reads 0x0000_0102, so that software can tell release 2.2 from release 2.1.
The rule at the ports, the values of ``VERSION`` and the compatibility with earlier software are given in *Flood detector interface*, section Release 2.2.

Release 2.2 treated the base layers of release 2.1 (commit ``1f6d500``) as made.
The change was therefore made in metal and vias alone on the routed 2.1 top, with spare cells that already stood in it, and the tile was that of release 2.1.
Release 3.0 builds the same function from rtl/ (section Release 3.0).

Function
--------

The change lies in ``verdict_merge`` and ``csr_block``, and every other unit is unchanged.

- ``verdict_merge`` gates the input of the ``verdict_drop`` register with the inverse of tag bit 15 in the last stage of the tag delay line (``delay_tag[111]``), the stage that ``verdict_tag`` loads. The drop bit loaded at edge B+10 is the OR of the lane mask, forced to 0 when ``detect_only`` was 1 before that edge or when bit 15 of the tag that ``verdict_tag`` loads at B+10 is 1. Tag and drop bit load at the same edge, so the rule always applies to the packet's own verdict.
- ``csr_block`` returns 0x0000_0102 for word 7 (``VERSION``).

An exempt packet is parsed, cut, looked up, counted in the sketch and can insert as before.
``verdict_valid``, ``verdict_tag``, ``verdict_lane_mask`` and every counter are those of release 2.1.
``DROPPED`` still counts verdicts with a non-zero lane mask, exempt ones included, so it gives the packets that the detector found repeated.
The rule is fixed from reset, and no register enables it.

The tag delay line has no reset, and its stages hold unknown tags after power-up until packets fill them.
The old drop function is 0 through a reset and outside a packet's verdict, and the gate gives 0 whenever the old function is 0, whatever the tag.
An unknown tag therefore never makes ``verdict_drop`` unknown.
The four-state reset simulation shows it on the RTL and on the top's netlist (``make check-reset-x`` and ``make check-reset-x-netlist``).
It drives the stream's data and ``s_axis_tuser`` to X whenever ``tvalid`` is low, from time 0 through the reset, and sends hit packets with tag bit 15 set (*Design review*, section Release 2.2, finding C3).
``make selftest-reset-x-exempt`` shows it failing on a gate of the right function that passes an unknown tag.

Metal-only change on the 2.1 layout
-----------------------------------

This section records how release 2.2 was built at commit ``d124b0b``.
The ECO stage, its patches in eco/ and the make targets named here left the project with release 3.0.

In release 2.2, rtl/, tb/ and model/ stayed at release 2.1, so make rebuilt the 2.1 tile and top, which were the change's start.
The changes were patches in eco/ that make applied to a copy of rtl/, tb/ and model/.
Synthesis turned the patched RTL into the reference netlist for equivalence, and that netlist was never laid out.

Before the change ran, make held the final DEF of the rebuilt 2.1 top to a SHA-256 fingerprint recorded from a clean build of commit ``1f6d500``, and stopped on a mismatch (``make check-eco-start``).
The frozen check alone would have accepted any start that make rebuilt, so a flow or tool change that moved one cell would have passed it while the masks no longer fitted the base layers of release 2.1.
``make selftest-eco-start`` showed the start check failing on a start in which the ``verdict_drop`` register had moved by one site.

The change script worked on the routed 2.1 top database.
It used only spare cells that were already placed, and no cell was added, removed, moved or resized, fill and decap included.
It found registers by their RTL names and chose each group by its distance from the pin to be driven, among the groups that had the kinds free.
ASAP7's scan flop has only a QN output, so the polarity of every net that the change used was read from the netlist.

Gates
~~~~~

- ``verdict_drop``: D = INV(NAND2(old D, NOT tag 15)). NOT tag 15 was the QN output net of the ``delay_tag[111]`` register, on M1 to M3. The D net of ``verdict_tag[15]`` carried the true tag but ran 20 um on M7, so it was not touched (*Design review*, section Release 2.2, finding C1).
- ``read_held`` bit 0 lost the ``VERSION`` term: D0 = INV(OAI22(NOT load, NOT word 7, old D0, old D0)).
- ``read_held`` bit 1 gained it: D1 = OAI22(NOT load, NOT word 7, NOT old D1, NOT old D1), with one INV for NOT old D1.

``read_held`` merges its load enable into its D logic, so both bits were gated with that enable, and a held value never changes.
NOT word 7 was the register decode's existing OR2 output, which is exactly NOT(word == 0x07), and NOT load the existing OR2 that gives the inverse of the load enable.
The netlist gave neither net a name of its own, so a list in eco/ named both with their function, which held because the start was fingerprinted and rebuilt byte for byte.

The spares used were listed once in eco/, and ``make check-eco-spare-list`` held the script's choice to that list:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - group
     - distance
     - cells and use
   * - 4
     - 4.1 um from ``verdict_drop``
     - ``spare_4_nand0`` and ``spare_4_inv0``, the drop gate
   * - 13
     - 1.9 um from ``read_held[0]``
     - ``spare_13_oai0`` and ``spare_13_inv0``, bit 0
   * - 14
     - 3.1 um from ``read_held[1]``
     - ``spare_14_inv0`` and ``spare_14_oai0``, bit 1

Nets and layers
~~~~~~~~~~~~~~~

The change touched 15 nets:

- six new nets between the spares and the registers: ``eco_drop_nand``, ``eco_drop_d``, ``eco_version0_oai``, ``eco_version0_d``, ``eco_version1_inv`` and ``eco_version1_d``;
- the old D nets of the three registers, ``_12878_`` (``verdict_drop``), ``_04870_`` (``read_held[0]``) and ``_04913_`` (``read_held[1]``);
- the three tapped nets, ``_02889_`` (NOT tag 15), ``_04845_`` (NOT word 7) and ``_04800_`` (NOT load);
- the tie nets of the three groups, ``spare_4_low``, ``spare_13_low`` and ``spare_14_low``.

Their wires were removed and routed again with M6 as the top layer, and every other net kept its 2.1 wiring.
The masks of V6, M7, V7, M8, V8 and M9 were therefore those of release 2.1.
V6 was kept with M7 because every V6 via carries an M7 landing.
The mask list in the hand-off folder of release 2.2 (``make mask-list``) named M2 to M6 and V1 to V5, and M1 and every layer from V6 up were unchanged.

Timing
~~~~~~

Timing could be repaired only by another choice of spares, by free spare buffers and inverter pairs, or by routing.
A path that still failed would have been a reason to redesign the change, never to add a cell.
In the change's own session, on global-route estimates, the touched nets kept at least 207 ps of setup slack (at ``read_held[0]``) and 41.8 ps of hold slack (run flood_detector_eco_2).
The sign-off slack check on the changed top gave +43.3 ps of setup at SS and +4.3 ps of hold at FF, as in release 2.1, whose worst setup path is the carry of a 48-bit statistics counter that a metal change cannot move (run flood_detector_eco_2).
In shift mode the worst flat path became the bounded crossing path into ``read_held[0]``, through the new OAI22 and inverter, with 197.9 ps to spare.

The release 2.1 column is from its release run on a fresh clone (runs flood_detector_signoff_11 and own_checks_7), and the release 2.2 column from ``make signoff`` on the changed top (runs flood_detector_eco_signoff_2 and own_checks_8), both at 889 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 2.1
     - release 2.2
   * - top setup at SS, sign-off
     - +43.3 ps
     - +43.3 ps
   * - top hold at FF, sign-off
     - +4.3 ps
     - +4.3 ps
   * - flat setup at SS
     - +35.8 ps
     - +35.7 ps
   * - flat hold at FF
     - +5.0 ps
     - +5.0 ps
   * - flat setup at SS, shift mode
     - +209.5 ps
     - +197.9 ps
   * - static IR drop of the top, ``VDD`` / ``VSS``
     - 1.80% / 1.72%
     - 1.80% / 1.72%
   * - power at TT on the workload
     - 223.6 mW
     - 223.6 mW

Sign-off
~~~~~~~~

The changed top had its own sign-off configuration with the top's locked limits.
Its ``[frozen]`` table started from the rebuilt 2.1 routed top, kept the ports, clock tree, base layers, pins, pin order and outline, and froze the layers V6, M7, V7, M8, V8 and M9.
Its own targets were 0 cells added, removed, moved and resized, and at most 17 nets rerouted, the change's 15 and two for a neighbour that the router moves aside on M1 to M6.
The frozen check counted 15 nets rerouted and 0 cells added, removed, moved or resized, and found V6, V7, V8 and M7 to M9 unchanged (run flood_detector_eco_2).
The changed top's netlist was proved equal to the synthesized patched copy by the sign-off equivalence check.

The sign-off DRC judges a sample of the die's 10 um windows, which could miss the windows that the change's wires crossed.
The change's nets and cells crossed 13 windows, and the sign-off draw left out one of them, the window of group 4.
``make signoff`` of release 2.2 therefore also ran the DRC deck with seed 3, whose draw held that window, and ``make drc-windows`` failed unless every window of the change was judged (run flood_detector_eco_2).

Release 3.0
===========

Release 3.0 is the block in the chip's second speed grade, in which the core clock that the block shares with the parser and the traffic manager runs at 1.333 GHz (750 ps).
The block keeps its place in the chip.
The outline (257.634 x 198.180 um), the tile's outline (106.650 x 90.990 um), every signal pin and its order, the function of release 2.2, the register map and ``VERSION`` (0x0000_0102) therefore stay.
Release 2.2 remains the block of the first speed grade, at 889 ps.

Every port behaves cycle for cycle as in release 2.2, with the verdict 11 cycles after the first beat, the pass-through bus exactly 2 cycles behind and one packet a cycle.
The testbench and the reference model are locked at the function of release 2.2.
The targets are those of the requirements with the period changed, so the macro pins keep 45 ps of setup slack at SS, the static IR limit stays 3% a rail shared as 1% and 2%, and BIST must finish in under 20,000 cycles at 750 ps.

What changed
------------

- ``clk`` is 750 ps in ``func`` and ``bist`` at both levels. ``reg_clk`` stays at 4 ns and the shift clock at 10 ns, with the uncertainty (25 ps setup, 10 ps hold), SS at 0.63 V and 100 C with 5% OCV, and hold at FF as before.
- The top's port budgets keep their figures in picoseconds, so the block's own share of each port path shrinks by 139 ps, and the crossing between the clocks is bounded by 750 ps (section Timing budgets).
- The top's scan ports keep 20% of the period outside in ``func`` and ``bist``, so that the top's wire to the tiles' chain ends has its share (section Timing budgets).
- rtl/ holds the function of release 2.2 directly. The exempt class and ``VERSION`` are folded in from the release 2.2 patch, and the metal-only change stage and its checks are retired. Every spare cell of both levels is free again.
- Both outlines are fixed in the flow, and the tile's starting utilization is measured on the fixed outline (sections Tile outline and Die outline and channels).
- The statistics counters split their 48-bit increment (section Statistics counters).
- IR margin is bought in the tile, whose M5 and M6 straps stand 2.7 um apart (section Power and IR).
- The tile's spare groups go in at the end of its clock tree stage, so that they also serve the tree's buffers (section Spare cells).

The sketch loop stays a one-cycle loop, because pipelining it would break the rule that every update sees all earlier ones.

Release 3.1
===========

Release 3.1 cuts the block's power at the line rate and at idle.
In release 3.0 every scrub slot clocks all 14 register files of a tile, so each tile gives 14 register-file pulses a cycle at any load.
The block then draws 256.8 mW at the line rate and 247.1 mW at idle, and 200.9 mW of either is register-file pulses (run power_read_1).
A 400GbE port carries at most 595.2 Mpps, 0.446 frames a cycle at 750 ps, and is often idle, and once a pass has restamped every counter most of those pulses change nothing.

Release 3.1 keeps the function, the pins and their order, both outlines, the floorplan, the grid, the stations, the register map and ``VERSION`` (0x0000_0102) of release 3.0.
Every port and every register file's contents equal those of release 3.0 in every cycle.
Release 3.0 stays buildable from its commit ``6149940``.

What changed
------------

- A scrub slot reads and writes the register files only inside a pass, the 1,024 scrub slots after an epoch or TTL change or a busy period, and every scrub slot while ``cfg_ttl`` is 0. Section Scrub passes gives the rule and why nothing changes at the ports or in the register files.
- The logic lies in ``tile_scrub``, ``sig_fold``, ``drop_table`` and ``lane_tile``: an 11-bit down counter, an 8-bit register of the last ``cfg_ttl``, ``op_scrub_full`` in the operation register and two flags in the drop table, 22 registers in all. No other RTL changes, and no port or register.
- The tile is built again from rtl/ on its fixed outline, pins and macro places, with its spare groups. The top keeps its floorplan, grid and stations and takes the new tile views.
- Sign-off power may be at most 2% above release 3.0's (section Power and IR).

Power
-----

Block power at TT on the routed layouts with extracted parasitics (runs power_read_1 and power_read_2, and the sign-off runs flood_detector_signoff_13 and flood_detector_signoff_15):

.. list-table::
   :header-rows: 1
   :widths: 34 18 26 22

   * - load
     - release 3.0
     - release 3.1
     - target for release 3.1
   * - sign-off workloads
     - 264.4 mW
     - 264.7 mW
     - at most 269.7 mW
   * - line rate, epochs of 65,536 cycles
     - 256.8 mW
     - 148.6 mW, 42.1% below
     - at least 35% below
   * - idle, epochs of 65,536 cycles
     - 247.1 mW
     - 48.6 mW, 80.4% below
     - at least 70% below

With the epoch steady the block draws 145.5 mW at the line rate and 45.4 mW at idle.
At the line rate a tile then pulses its register files for its windows only, 6.25 pulses a cycle against 14, and at idle it gives none.
An epoch change starts a pass in every tile, which costs 155.0 nJ for the block at the line rate and 155.1 nJ at idle, about 38.8 nJ a tile.
Nearly all of it is the pass's 1,024 x 14 register-file pulses at 2.69 pJ each.
Spread over an epoch, the pass adds its energy divided by the epoch's length to the steady power:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - epoch (cycles)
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

Release 3.0 draws 256.8 mW at the line rate and 247.1 mW at idle at every epoch length.
At the line rate a pass lasts about 1,876 cycles, so the row of 1,024 cycles is the formula only there.

The targets take epochs of 65,536 cycles, the software rule of section Scrub and epoch rules.
The precise rule allows much shorter epochs, and the saving falls with the epoch length (*Design review*, section Release 3.1, finding P2).
A target holds while the epoch is at least the pass energy divided by the margin between the target power and the steady power.
That is about 9,650 cycles for the line-rate target (155.0 nJ over 166.9 - 145.5 mW) and about 7,200 cycles for the idle target (155.1 nJ over 74.1 - 45.4 mW).

At idle the block still draws 45.4 mW, of which clock trees take 11.1 mW, registers 23.5 mW, leakage 7.3 mW and logic 3.5 mW.
The largest register groups are the register-file read data registers, 896 a tile, which capture on every cycle and draw 6.0 mW of the block, the window and stream registers with 3.4 mW, and the pass-through stations with 1.7 mW.
We made no further change, because both targets are met with margin.
The read data registers are the next candidate, worth about 6 mW or 2.4% of release 3.0's block, but gating them would put 896 flops a tile on gated clock branches, among them the sketch loops' read data registers, whose clock spread is held to 15 ps (section Clocking).

Power read
----------

Sign-off counts each tile at its own bench's power, so the top's sign-off figure cannot show what a port's load draws (*Design review*, section Release 3.1, finding P3).
The power read (``make check-power``) measures the block under the two loads of a port:

- The top's routed netlist, with every tile on the tile's routed netlist, runs ``tests/power_read_tb.sv`` without cell delays at 750 ps.
- At the line rate the stream carries 64-byte IPv4/UDP frames in one beat each, 25 in every 56 cycles, which is 400 Gb/s of 84-byte frame slots. Every ``OFFSETS`` field is 0 and every lane enabled, so every frame is examined in all four tiles. The payloads are random and 25% of the frames repeat one of eight signatures, and with ``THRESHOLD`` 4 and ``TTL`` 8 the tiles insert and hit.
- At idle the stream carries no frames. The pass-through bus is held at zero in both loads.
- Every window opens at cycle 2,560, after each tile has had at least 1,024 scrub slots since its table clear and the last configuration write. A steady window lasts 2,048 cycles with the epoch unchanged. A pass window opens with a write of ``EPOCH`` and closes 16 cycles after every tile has had 1,024 scrub slots since the tiles saw it.
- Each tile is read on the tile's netlist and SPEF with the activity of its own instance, and the spine on the top's netlist and SPEF, at TT (0.7 V, 25 C) in ``func``.
- A pass costs the pass window's power less the steady power, times the window's length, and the power at an epoch length adds that energy over the epoch to the steady power.

Release 3.0's figures come from the same read on its release layouts (run power_read_1) and stand in ``runs/power_read_3_0.json``.
``make check-power`` fails unless release 3.1 is at least 35% below them at the line rate and 70% below at idle, at epochs of 65,536 cycles.
The read takes one seed and TT only, leaves glitch power out, and rests on the register files' typical-only view, so its figures are estimates.

Sign-off power stays at the workloads of the locked benches, 61.8 mW a tile and 264.7 mW for the block (runs lane_tile_signoff_16 and flood_detector_signoff_15).
On those workloads a pass runs nearly all the time, so they stay the worst case, and section Power and IR judges the static IR drop at them.

Comparison with release 3.0
---------------------------

The comparison bench, ``tests/scrub_compare_tb.sv`` (``make check-scrub-compare``), runs release 3.0's tile RTL, generated from commit ``6149940`` by ``scripts/release_tile.py``, beside the present tile on the same inputs.
It compares every tile port and every word of the 14 register files in every cycle, and counts the register-file clock pulses against its own model of the pass rule.
Its stimulus puts an inserting window on the counter and set of the next scrub slot and changes the epoch or ``cfg_ttl``, to and from 0, at each offset from 0 to 8 slots after it, and applies resets, BIST and lane enable changes in the middle of a pass.
It plants no macro fault, because a fault makes the contents of the two releases differ without changing a port.

A mutant that only adds register-file pulses changes no port and no register-file word, so the locked benches cannot see it.
``make check-scrub-survivors`` runs each such survivor of the tile's mutant check through the comparison bench, which must fail it on a pulse that release 3.0 does not give.
Run scrub_pass_1 records both checks and their failing cases.

Earlier releases
----------------

Each earlier release is rebuilt from its own commit, by ``git checkout`` of the commit and ``make signoff`` with build/ empty.
Release 3.1.1 is built from rtl/ at the head.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - release
     - commit
     - ``clk``
     - what make builds
   * - 1.0
     - ``bfcc7ec``
     - 889 ps
     - both levels from the RTL
   * - 1.1
     - ``6f1875f``
     - 889 ps
     - the 1.0 tile and top, then the ECO of release 1.1 on the top
   * - 2.0
     - ``e21adfe``
     - 889 ps
     - both levels from the RTL on the outline of release 2.0
   * - 2.1
     - ``1f6d500``
     - 889 ps
     - both levels from the RTL, with the spare groups
   * - 2.2
     - ``d124b0b``
     - 889 ps
     - the 2.1 tile and top, then the metal-only change on the top
   * - 3.0
     - ``6149940``
     - 750 ps
     - both levels from the RTL
   * - 3.1
     - ``f74c297``
     - 750 ps
     - both levels from the RTL

Release 3.1.1
=============

Release 3.1.1 changes the reset value of one register.
``csr_block`` keeps a registered copy of each tile's ``mbist_busy`` (``busy``), which drives ``BIST_STATUS`` bit 0, the spine's check that drops a start while a tile is busy, and ``lane_busy`` to ``verdict_merge``.
The reset now sets the copy to busy, the value that each tile holds through its own reset and the table clear after it.
A read performed at F+4, the first edge at which an access can follow a core reset, therefore returns busy, and the copy follows the tiles from F+4 on as before.
The spine's other copies of tile state, those of ``mbist_done``, ``mbist_fail``, ``res_valid``, ``res_hit`` and ``res_insert``, reset to 0 as the tiles' outputs do.
A start written at F+4 is now dropped in the spine, where the tile used to ignore it during its clear, and ``lane_busy`` meets only tile results of 0 until the clear ends, so nothing else at the ports changes.

The tile is unchanged and its layout is that of release 3.1.
The top is synthesized, placed and routed again from rtl/ on its floorplan, grid, outline and pins.
Both levels passed sign-off at 750 ps, with setup +73.8 ps in the tile and +58.2 ps at the top and hold +9.1 ps and +4.7 ps (runs lane_tile_signoff_18 and flood_detector_signoff_17); flat timing gave +50.8 ps and +5.1 ps, and the power read 148.8 mW at the line rate and 48.7 mW at idle at 65,536-cycle epochs (runs own_checks_15 and power_read_4).

Floorplan study of release 2.0
==============================

Release 2.0 builds the function of release 1.1 on a smaller outline.
The outline of releases 1.0 and 1.1 follows from the tile's shape rather than from the spine's needs.
Its tile stacks the macros in three bands and stands 105.84 um tall, and with the die held at 1.3 times as wide as tall the two stacked tiles leave a spine of 108.6 um, which its cells fill to 9%.
The chip carries four blocks, so the empty spine is paid four times.

In release 2.0 each tile holds its macros in two bands with the logic between them, so that the tile is lower and wider.
We take the lowest tile that still leaves the spine what its pins and cells need.
The other rules stand: tiles at 54% starting utilization and at most 9,705 um2, plain channels of at most 12 um, tile pins on the spine edge, the west tiles mirrored, the outline 1.3 times as wide as tall and a die of at most 56,000 um2.
The margins are those of release 1.0, 4 rows round the tile's core and 8 rows and 40 sites (2.16 um) round the top's core.

This study was made before any layout of release 2.0 existed.
``scripts/floorplan_study.py`` computes the figures of this section from the inputs in the table that follows, writes its tables and calculations, and draws the plan to scale.
The measured inputs are cell areas of releases 1.0 and 1.1, whose function release 2.0 keeps, and the tile's RTL has not changed since they were measured.

.. include:: generated/floorplan_study.rst
   :start-after: .. part: inputs
   :end-before: .. part: spine floor

.. figure:: floorplan_study.png

   The planned floorplan of release 2.0, to scale: the top with its four tiles (left) and one tile in R0 (right),
   generated by ``scripts/floorplan_study.py``.

Spine floor
-----------

Every stream pin stands over the spine (*Design review*, finding A3).
The top crosses a tile only on M7, which runs north to south, so a stream pin over the NE tile would run the tile's height south and back to reach the spine.
The 594 stream pins take every other free track of M5 and M7 over the spine, 1 um clear of each tile.
A track is free when it keeps one pitch clear of every strap of its layer, as the top's pin script asks, so the tracks between the two straps of a pair count as well.
We also keep spare the pin tracks that one more strap pair of each layer would take, because where the straps fall against the tiles' edges moves with the outline.

The 159 south pins take M5 alone under the spine.
We size the spine for its cells without the stations at 40%, below the tiles' 54%, because the stream and the four windows also cross its rows.

.. include:: generated/floorplan_study.rst
   :start-after: .. part: spine floor
   :end-before: .. part: tile area

The stream pins bind.
The last line applies the same track rule to the outline of release 1.x, and its counts are those that we counted in the final DEF of release 1.1 (run flood_detector_eco_signoff_1).
The plan put the floor near 40 um (*Design review*, finding A3), and the study's figure replaces that estimate.

Tile shape
----------

.. include:: generated/floorplan_study.rst
   :start-after: .. part: tile area
   :end-before: .. part: row search

The 54% rule fixes the core's area, so only its shape is free.
The goal of 9,705 um2 is the die of the release 1.x tile, which holds the same cells and macros at 54% (9,704.7 um2).
Every shape of about this size therefore lands within a few um2 of the goal, and the rounding of the core's width to whole sites decides whether it fits.

A lower tile gives a smaller die.
The die's height follows from the tile's height alone and its width from the 1.3 rule, while the tile's width only decides how that width is shared between the tiles and the spine.
We try row counts upward from two sketch bands with a 4 um gap, and take the lowest tile that rounds within the goal and leaves the spine its floor, counted in exact tracks over that spine.

.. include:: generated/floorplan_study.rst
   :start-after: .. part: row search
   :end-before: .. part: candidates

.. include:: generated/floorplan_study.rst
   :start-after: .. part: candidates
   :end-before: .. part: top outline

- 322 rows is the lowest tile within the goal, but its spine is far under the floor.
- 328 rows leaves tracks over the spine for the 594 stream pins but not for the spare, so one more strap pair in the span would leave a pin without a track.
- 329 rows is the tile we build, 106.65 x 90.99 um.
- The next tiles within the goal leave more spine for a larger die.

The plan's three cases are computed here by the same rules.
The first two leave a wider spine than needed, and the third leaves a spine under the floor and holds its cells and macros just over 54%.
The plan estimated a tile near 107 x 91 um, a spine near 40 um and a die near 51,000 um2.
The study's figures replace that estimate and agree with it.

Top outline
-----------

.. include:: generated/floorplan_study.rst
   :start-after: .. part: top outline
   :end-before: .. part: tile floorplan

We keep the 1.3 rule rather than narrow the spine to its floor.
At the floor the die would save little area at a worse aspect, as the last line shows, and the spine would lose its only margin for its wiring.

Tile floorplan
--------------

Each tile holds its macros in two bands, 33.6 um tall, along the north and south edges of its core, and its input, fold, hash and decision logic in the strip between them.
A pair column is two facing macros with a channel of 10 um (9.99 um in whole sites), and back-to-back columns stand 1.944 um apart, as in release 1.x.

.. include:: generated/floorplan_study.rst
   :start-after: .. part: tile floorplan
   :end-before: .. part: top floorplan

Four pair columns in a band would take more than the core's width (the plan's 112.6 um, *Design review*, finding A5).
We split one sketch row instead, and each band holds three pair columns from the east edge and one single macro at the spine end:

- sketch rows 0 and 1 take the north band's two east columns, and rows 2 and 3 the south band's;
- each band's third column is a pair of drop-table ways, ways 0 and 1 in the north and ways 2 and 3 in the south. They are 28.0 um tall and flush with the band's outer edge, so 5.6 um of rows beside them join the middle strip;
- row 4's two macros are the singles, one in each band, back to back with the third column and facing the spine edge. The strip between them and the spine edge is their channel and the approach to the tile's pins, and row 4's logic sits in the middle strip between the two.

The macro pins lie on M4 on one edge, so the west macro of a pair is placed MY and the east one R0, and the singles R0.
The tile's pins stay on its west edge, the spine edge, which is now the shorter one at 90.99 um.

We refused two other ways to fit the width:

- Four pair columns with narrower channels, as in the last line above. Each channel carries the read-modify-write logic of its row and the wires to the 420 signal pins of its two macros, and inside the macros' 1 um halos a channel of 6.9 um keeps 4.9 um of rows against 8 um.
- Macros turned R90. The pins would then lie along a horizontal edge, with their M4 bars running north to south, across the direction of M4.

Top floorplan
-------------

The tiles stand in the four corners of the core, the west pair mirrored, with the spine column between them and a channel between each north and south tile.
The data flow is that of release 1.x:

- the stream registers and ``pkt_parser`` sit at the north end of the spine, under the stream pins;
- each ``window_station`` sits beside its tile's pins;
- ``verdict_merge``, ``csr_block`` and ``reg_bridge`` sit at the south end, next to their pins;
- both pass-through stations sit in the west channel, under the bus.

.. include:: generated/floorplan_study.rst
   :start-after: .. part: top floorplan
   :end-before: .. part: sizes

The stream pins stand over the spine on M5 and M7, and the south pins on M5 under it.
The pass-through bus takes every other free M7 track over the west tiles, with each output on the south edge at the x of its input.
The stations' cells fill less of the west channel's rows than in release 1.x, because the channel is as long as the wider tile.

The grid and the bump array of release 1.x are regenerated for the outline, with pads of 16 um at a pitch of 21.6 um in rows 40 um apart (``scripts/bump_sites.py``).
The smaller die holds 30 pads a rail against 39.
The top's static drop was 1.70% of its 2% on 39 pads (run flood_detector_signoff_6), and the same power now enters through fewer pads over shorter straps, so the top's IR drop is the first figure of the layout to check.

Sizes
-----

.. include:: generated/floorplan_study.rst
   :start-after: .. part: sizes

These are the study's figures.
The layout's own figures are in section Sizes and margins.
