=============
Design review
=============

Before design work started, the plan was reviewed by three reviewers who had no part in it and were given only the requirements and the plan.
One took ordinary operation, one limits, errors and mode changes, and one the budgets.
They worked concrete cases through the plan by hand and reported only faults they could show with a failing case.
Nothing was simulated or laid out for the review.
Findings reported by more than one reviewer are merged below.

The budget review recomputed the cell and macro counts, the tile and die outlines and aspect, the scan chain capacity, the BIST cycle estimate, the sketch loop, the port budgets and the pass-through wire on M7, and found no fault in them.
These are estimates from library tables, not layout figures.

The decisions that later settled the plan's open points (scrub, resets, register bridge and inserts) changed the architecture, so they got the same review.
Its five cases are S1 to S5.

Every fix below is in *Flood detector specification* or *Flood detector interface*.
A testbench run is named by its ``+test`` argument, as in the testbench's run list, and the case that covers a finding is the one that the run prints with the finding's id (review cases 1 to 5 are S1 to S5).
Layout runs are named by their run records.
Figures at the register files rest on a typical-only model and are estimates.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A drop-table word had no room for a valid bit (6-bit set, 58-bit tag and 8-bit expiry make 66 bits). After a clear every way held tag 0, and the 16 zero bytes of a padded 60-byte UDP frame fold to signature 0, so that frame hit in all four ways and was dropped with no flood.
     - high
     - The entry holds a valid bit, an 8-bit expiry and a 55-bit tag, and the clear writes valid = 0. Windows are bounded by the UDP length, so padding is never examined.
     - ``table``: zero payloads and padded minimum-size frames after reset at epochs 0 and 200. ``bist``: the same after BIST at epochs 5 and 133. ``random_start``: the same after reset from a random start state.
   * - R2
     - Epoch wrap revived stale state. A counter saturated at epoch 3 and next touched at epoch 19 read as current and inserted at once. An entry that expired at epoch 18 and was never overwritten was live again from epoch 147.
     - high
     - A scrub in each tile visits every sketch word and drop-table set within a bounded time. ``cfg_ttl`` is at most 127, and the specification gives the epoch rules that follow.
     - ``wrap``: a saturated counter and a table entry left alone over 257 epoch steps, with an idle port and with traffic on every other cycle.
   * - R3
     - Inserts were invisible for about two cycles after their write. With identical one-beat packets on every cycle, packets P+5 and P+6 read the ways before P's write landed and passed, P+5 inserted a duplicate, and a second signature into the same set could overwrite P's way.
     - medium
     - Lookups and way choice also see a list of recent decisions that covers the read-to-compare and read-to-decision distances. Packet P's insert takes effect from packet P+2.
     - ``table``: 20 identical packets back to back crossing the threshold give one insert a lane and drops from P+2, and two signatures of one set crossing together land in different ways.
   * - R4
     - A ``tvalid`` gap between beat 0 and beat 1 made the cutter take beat 1 from the previous packet or the idle bus, so a window of the wrong packet was looked up and counted.
     - high
     - The beats of a packet are contiguous. A ``tvalid``-low cycle ends the packet as a counted framing error, and a window whose bytes have not all arrived is not examined.
     - ``mixed``: gaps of 1 to 3 cycles after each of the first three beats, at offsets 0, 32 and 48, with and without VLAN.
   * - R5
     - A core reset in the middle of a 24-beat packet lost its verdict, and its remaining beats were parsed as a new packet with a stray verdict.
     - medium
     - A boundary flag with no reset, registered every cycle, marks where a packet can start. A packet gets a verdict if and only if its first beat arrives after the core reset ends.
     - ``reset_core``: a core reset at each beat of a 24-beat packet, each followed by a packet in the first cycle after the reset.
   * - R6
     - A core reset during a register read cleared the held read data while the synchronized acknowledge could still complete, so ``reg_ack`` returned zero data, or data sampled while it changed.
     - medium
     - The held read data and the latched high words have no reset and change only on a new read. The interface states the outcome of a read or write in flight at each reset.
     - ``reset_transfer``: ``rst_n`` alone in each ``clk`` cycle of a write and of a read. ``reset_register``: ``reg_rst_n`` alone in each ``reg_clk`` cycle of a write and of a read. ``reset_core``: a read and a write started around the end of a core reset.
   * - R7
     - The macro Liberty charges 1.345 pJ per clock edge, about 6 mW for a free-running macro and 2.5 to 5 times the requirements' estimates, so IR at the planned split would be judged at about three times the planned macro current.
     - medium
     - Read and write clocks are gated for each access in the wrappers. IR is judged at the Liberty figure, which exceeds the estimates, and no macro power is added on top.
     - Run lane_tile_power_1: the tile draws 51.4 mW, of which the register files 43.8 mW, 2.8 to 3.5 mW for each 128x64 and about 3.1 mW for each 64x64 against the requirements' 2.5 and 1.2 mW. Static IR drop is 0.77% against the tile's 1%. These are estimates. The top draws 221.8 mW, 206.0 mW of it in the tiles, with static IR drop of 1.75% against the top's 2% (run flood_detector_signoff_4, timing, layout and logic groups). A whole sign-off run of the top is still to come.
   * - R8
     - Macro hold was met mostly by skew. A 40 ps buffer offset at SS is about 19 ps at FF, while the typical-only macro hold stays 50 ps, which leaves -2 to +4 ps on about 1,700 macro inputs per tile.
     - medium
     - The macro clock branch leads the register leaves by at least 30 ps at FF, and hold cells, budgeted at one per macro input and placed in the macro channels, cover the rest.
     - Runs lane_tile_cts_1 and lane_tile_hold_1: the register-file clock gates sit on their own branch, which leads the register branch by 38.7 ps worst at FF. No hold cell was needed at a register-file input, against the plan's budget of about 1,700 a tile, and those inputs keep +26.6 ps of hold at FF. The 1,383 hold buffers of the tile went mostly on scan hops. These are estimates.
   * - S1
     - The scrub took one window slot in 64 under a sustained stream, so one window in 64 went unexamined at one packet per cycle.
     - medium
     - The scrub uses only slots that carry no window to examine. Under traffic with no free slot it stalls, and the epoch rules state how many free slots it needs.
     - ``table``: review case 1, the same payload on every cycle for 3,000 cycles, every packet dropped. ``workload``: back-to-back packets at one a cycle, with every verdict checked. ``wrap``: the scrub keeps up with traffic on every other cycle.
   * - S2
     - Asynchronously asserted resets drove synchronous-reset flops directly, so reset entry was untimed and a verdict could leave with a mix of old and cleared bits.
     - high
     - Two plain flops follow the two asynchronous-clear flops of each reset synchronizer, so the internal reset is a timed synchronous signal. The minimum lengths and exact edges are specified.
     - ``reset_core``: review case 2, resets at arbitrary times while verdicts leave every cycle, and the verdict rule at the minimum and longer lengths. ``random_start`` and ``reset_register``: both resets together, from a random start state and during a write. Sign-off's crossing check passes on the routed top (run flood_detector_signoff_4), after the test bypass of each synchronizer became an AND with its last plain stage.
   * - S3
     - A scrub write could erase a new insert claimed in the same set, or a sketch increment made between the scrub's read and its write.
     - high
     - A scrub operation is a zero-increment sketch update through the normal read-modify-write with forwarding, and its drop-table clear is decided in the same stage as inserts, on the same state.
     - ``table``: review case 3, scrub clears against inserts into expired ways of the same sets, and scrub updates against sketch increments of the same counters.
   * - S4
     - A register-side reset during a write in flight cleared the bridge's address and data while the core still sampled them, so a wrong register could be written.
     - high
     - The bridge's address, write flag and data registers have no reset and load only when a new request starts while the synchronized acknowledge is low. A write in flight is done exactly once or not at all.
     - ``reset_register``: review case 4, ``reg_rst_n`` alone in each ``reg_clk`` cycle of a configuration write, then a read in the first cycle after the reset and a read-back of the other registers.
   * - S5
     - An insert into a full set, or into a set whose free ways were all claimed by inserts in flight, had no defined result.
     - medium
     - Way choice takes the lowest-numbered way that is not live, and in a full set the way with the fewest epochs remaining, ties to the lowest number. Claimed ways count as live.
     - ``table``: review case 5, five signatures of one set crossing on consecutive cycles, and a set of four live entries with different remaining life, against the model's choice of victim.
