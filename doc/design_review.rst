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
The testbench runs are named by their plus-arguments.
The testbench is still being written, so every run is planned and none has passed yet.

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
     - ``+test=mixed`` and ``+test=bist`` (planned): zero-payload and padded minimum-size packets after reset and after BIST, at epochs in both halves of the 8-bit range, must pass.
   * - R2
     - Epoch wrap revived stale state. A counter saturated at epoch 3 and next touched at epoch 19 read as current and inserted at once. An entry that expired at epoch 18 and was never overwritten was live again from epoch 147.
     - high
     - A scrub in each tile visits every sketch word and drop-table set within a bounded time. ``cfg_ttl`` is at most 127, and the specification gives the epoch rules that follow.
     - ``+test=epoch_wrap`` (planned): an entry and a saturated counter left untouched across a full wrap, with an idle port and under sustained traffic.
   * - R3
     - Inserts were invisible for about two cycles after their write. With identical one-beat packets on every cycle, packets P+5 and P+6 read the ways before P's write landed and passed, P+5 inserted a duplicate, and a second signature into the same set could overwrite P's way.
     - medium
     - Lookups and way choice also see a list of recent decisions that covers the read-to-compare and read-to-decision distances. Packet P's insert takes effect from packet P+2.
     - ``+test=inserts`` (planned): back-to-back identical packets crossing the threshold are all dropped from P+2 on, with exactly one insert, and two signatures crossing in one set land in different ways.
   * - R4
     - A ``tvalid`` gap between beat 0 and beat 1 made the cutter take beat 1 from the previous packet or the idle bus, so a window of the wrong packet was looked up and counted.
     - high
     - The beats of a packet are contiguous. A ``tvalid``-low cycle ends the packet as a counted framing error, and a window whose bytes have not all arrived is not examined.
     - ``+test=mixed`` (planned): gaps of 1 to 3 cycles after each beat, at offsets 0, 32 and 48, with and without VLAN.
   * - R5
     - A core reset in the middle of a 24-beat packet lost its verdict, and its remaining beats were parsed as a new packet with a stray verdict.
     - medium
     - A boundary flag with no reset, registered every cycle, marks where a packet can start. A packet gets a verdict if and only if its first beat arrives after the core reset ends.
     - ``+test=resets`` (planned): a core reset at each beat of a long packet, and a packet whose first beat is in the first cycle after reset.
   * - R6
     - A core reset during a register read cleared the held read data while the synchronized acknowledge could still complete, so ``reg_ack`` returned zero data, or data sampled while it changed.
     - medium
     - The held read data and the latched high words have no reset and change only on a new read. The interface states the outcome of a read or write in flight at each reset.
     - ``+test=resets`` and ``+test=registers`` (planned): ``rst_n`` in each core cycle of a read and of a write handshake, and ``reg_rst_n`` in each register cycle.
   * - R7
     - The macro Liberty charges 1.345 pJ per clock edge, about 6 mW for a free-running macro and 2.5 to 5 times the requirements' estimates, so IR at the planned split would be judged at about three times the planned macro current.
     - medium
     - Read and write clocks are gated for each access in the wrappers. IR is judged at the Liberty figure, which exceeds the estimates, and no macro power is added on top.
     - Runs (planned): sign-off power and IR of the tile and of the top, with macro power broken out in the run record.
   * - R8
     - Macro hold was met mostly by skew. A 40 ps buffer offset at SS is about 19 ps at FF, while the typical-only macro hold stays 50 ps, which leaves -2 to +4 ps on about 1,700 macro inputs per tile.
     - medium
     - The macro clock branch leads the register leaves by at least 30 ps at FF, and hold cells, budgeted at one per macro input and placed in the macro channels, cover the rest.
     - Run (planned): tile hold at FF, with the worst slack at macro pins reported.
   * - S1
     - The scrub took one window slot in 64 under a sustained stream, so one window in 64 went unexamined at one packet per cycle.
     - medium
     - The scrub uses only slots that carry no window to examine. Under traffic with no free slot it stalls, and the epoch rules state how many free slots it needs.
     - ``+test=workload`` (planned): every window is examined at one packet per cycle. ``+test=epoch_wrap`` (planned): the scrub keeps up in the free slots.
   * - S2
     - Asynchronously asserted resets drove synchronous-reset flops directly, so reset entry was untimed and a verdict could leave with a mix of old and cleared bits.
     - high
     - Two plain flops follow the two asynchronous-clear flops of each reset synchronizer, so the internal reset is a timed synchronous signal. The minimum lengths and exact edges are specified.
     - ``+test=resets`` (planned): each reset alone and together at its minimum length, from a random start state. Sign-off timing and crossing checks time the internal resets.
   * - S3
     - A scrub write could erase a new insert claimed in the same set, or a sketch increment made between the scrub's read and its write.
     - high
     - A scrub operation is a zero-increment sketch update through the normal read-modify-write with forwarding, and its drop-table clear is decided in the same stage as inserts, on the same state.
     - ``+test=epoch_wrap`` and ``+test=inserts`` (planned): scrub clears meeting inserts in one set, and updates to the scrubbed counter in flight.
   * - S4
     - A register-side reset during a write in flight cleared the bridge's address and data while the core still sampled them, so a wrong register could be written.
     - high
     - The bridge's address, write flag and data registers have no reset and load only when a new request starts while the synchronized acknowledge is low. A write in flight is done exactly once or not at all.
     - ``+test=resets`` and ``+test=registers`` (planned): ``reg_rst_n`` in each ``reg_clk`` cycle of a write, followed by a read-back of every register.
   * - S5
     - An insert into a full set, or into a set whose free ways were all claimed by inserts in flight, had no defined result.
     - medium
     - Way choice takes the lowest-numbered way that is not live, and in a full set the way with the fewest epochs remaining, ties to the lowest number. Claimed ways count as live.
     - ``+test=inserts`` (planned): five signatures crossing the threshold in one set, back to back and spread out, against the model's choice of victim.
