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

Release 1.1
===========

Release 1.1 adds a detect-only mode as a functional ECO on the routed 1.0 top (*Flood detector specification*, section Release 1.1).
The make targets named in this section are those of commit ``6f1875f``, which builds release 1.1.
The plan's section on the change already carried the fixes of its own reading of the change, E1 to E5.
The change was then reviewed against the requirements by one reviewer who had no part in it and was given only the requirements and the plan, by reading; nothing was simulated or laid out for the review.
Its findings are E6 to E17.

Bench runs are those of release 1.1's patched bench (``+test=detect_only``, and ``+detect_only`` added to the ``mixed`` and ``table`` runs, in which every configuration also sets ``MODE``), and the case that covers a finding is the one that the run prints with the finding's id.
Layout runs are named by their run records in runs/.
Fourteen mutants of the changed logic (``MODE``'s reset, write, data and read-back, ``VERSION``, the ``DROPPED`` event, the drop gate and a gate one cycle late) are each caught by ``detect_only``.
In release 1.1 (commit ``6f1875f``) they were ``tests/eco_mutants``, run on the patched copy by ``make check-eco-mutants``, and from release 2.0 on they are ``tests/detect_only_mutants``, run on rtl/ by ``make check-detect-only-mutants``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the mode bit in ``CONTROL`` bit 4, which 1.0 ignores, software for 1.0 that writes ``CONTROL`` = 0xFFFF_FFF5 to enable lanes 0 and 2 would turn enforcement off with no sign of it, and a driver matching ``ID`` exactly would refuse release 1.1.
     - high
     - ``MODE`` at 0x0018 (bit 0 ``DETECT_ONLY``) and ``VERSION`` at 0x001C, both unmapped in 1.0. ``ID`` and ``CONTROL`` are unchanged.
     - ``detect_only``: the 1.0 register sequence with masked writes gives 1.0's verdicts, every hit dropped, in lanes 0 and 2 only. ``registers``: ``MODE`` and ``VERSION`` with masked writes, address bits [1:0] and writes to read-only addresses.
   * - E2
     - Gating the input of the ``verdict_drop`` register leaves the verdict in cycle C+1 at the old mode, while the first take-effect rule gave it the new one.
     - medium
     - The bit gates the register's input. The verdict in C+1 keeps the old mode and every later one has the new.
     - ``detect_only``: ``MODE`` set and cleared ten times under a hit verdict in every cycle, checking the verdicts in C+1 and C+2, and a lone hit in each cycle from C-2 to C+3 of a write that sets and of one that clears it.
   * - E3
     - The spine chain nearest the new flop is the ``reg_clk`` chain 23, whose hop to a ``clk`` flop no hold check sees, and one more QN-to-SI flop flips a chain's polarity.
     - medium
     - The flop joins a ``clk`` chain (16 to 22) beside a flop on the same clock leaf, with an inverter on the hop.
     - Run flood_detector_eco_1: chain 16 beside a flop on the same leaf. Run own_checks_3: the scan shift simulation through all 24 chains of the ECO netlist with no chain inverting, and flat timing in shift at SS and FF.
   * - E4
     - With ``DROPPED`` following the gated drop bit, it stayed 0 in detect-only mode, and ``HITS`` counts lanes, so no register gave the packets that would have been dropped.
     - medium
     - ``DROPPED`` counts verdicts with a non-zero lane mask in both modes, 1.0's count.
     - ``detect_only``: packets hitting in lanes 0 and 2, in lanes 1 and 3 and in all four, each counted once in ``DROPPED``, with ``MODE`` 0 and 1, and every statistic equal in both modes.
   * - E5
     - The routed 1.0 top is filled, so placing the ECO's cells needs fill removed, which a freeze of every placed cell fails, and a general legalization after hold repair can move cells of 1.0.
     - low
     - Fill is removed only where new cells go and refilled after; new cells are placed without a legalization pass; the targets are no cell of 1.0 moved, removed or resized.
     - Run flood_detector_eco_signoff_1: the ``frozen`` check and its figures, and the goals on them. ``make check-eco-fill`` of release 1.1 (commit ``6f1875f``): the removed cells are fill only.
   * - E6
     - 0x0018 and 0x001C had to be shown free in 1.0, or software for 1.0 could see a change there.
     - medium
     - Both read 0 and ignore writes in 1.0 (*Flood detector interface*, register map).
     - 1.0 bench, ``registers``: both addresses in the unmapped list. Release 1.1 bench, ``registers``: the remaining unmapped list.
   * - E7
     - The rule ``verdict_drop`` = OR of the lane mask no longer holds, and a bench that checks only the count of drops would miss a drop in the wrong mode.
     - medium
     - ``verdict_drop`` is specified as the OR of the lane mask when ``DETECT_ONLY`` was 0 for that verdict, else 0.
     - Every run of the release 1.1 bench checks ``verdict_drop`` of each verdict against the mode that the model holds for it; ``mixed`` and ``table`` run with ``+detect_only``.
   * - E8
     - The take-effect rule counts from the core cycle of the access, which cannot be seen at the ports.
     - medium
     - The interface places the access in one core cycle between the rise of ``reg_req`` and ``reg_ack``, and the write takes effect at the ``clk`` edge that ends it.
     - ``detect_only``: the bench derives C from the two clocks and checks it by ``PACKETS`` reads against a verdict in every cycle before it checks C+1 and C+2.
   * - E9
     - The gate ahead of the ``verdict_drop`` register lengthens a path from the tiles' lane masks.
     - low
     - The ECO reports the slack of each net that it touches, before and after, and repairs what timing asks for.
     - Run flood_detector_eco_1: slack of the touched nets, before and after. Run flood_detector_eco_signoff_1: slack. Run own_checks_3: flat timing.
   * - E10
     - ``MODE`` is a new endpoint of the register-clock crossing.
     - low
     - The write crosses like every other configuration register: the bridge's request and data are held through the handshake, and the constraints bound every path between the two clocks.
     - Run flood_detector_eco_signoff_1: ``crossings`` and ``exceptions``.
   * - E11
     - A flop on a gated or macro branch of the core tree would be clocked apart from ``csr_block``'s registers.
     - medium
     - The flop goes on an ungated leaf of the register tree that already clocks ``csr_block``'s registers.
     - Run flood_detector_eco_1: the leaf chosen and its sinks. Run flood_detector_eco_signoff_1: ``clocks``. Run own_checks_3: the clock checks on the ECO'd top.
   * - E12
     - New cells may find no room in the filled rows near their logic without moving cells.
     - low
     - Each new cell goes in the nearest stretch of fill wide enough for it; nothing is legalized.
     - Run flood_detector_eco_signoff_1: ``frozen`` and ``placement``.
   * - E13
     - One more flop changes chain 16's length and the hand-off's scan description.
     - low
     - *Flood detector test access* gives chain 16 at 581 flops and the inverter on the new hop.
     - Run own_checks_3: ``make check-scan-flood_detector`` on the ECO netlist, chain 16 at 581 flops.
   * - E14
     - Which reset clears ``MODE`` was not stated: a core reset alone must return the detector to enforcing, and a register-port reset must not.
     - medium
     - ``rst_n`` clears ``MODE``; ``reg_rst_n`` does not. Software writes ``MODE`` again after each core reset.
     - ``detect_only``: ``rst_n`` alone with ``MODE`` 1 in mid-traffic, ``MODE`` read and written in the first core cycles after ``rst_n``, and ``reg_rst_n`` alone with ``MODE`` 1 followed by a read and a write in the first cycle after it. ``make check-reset-x-netlist``: the four-state reset simulation on the ECO netlist.
   * - E15
     - The ECO's start is the 1.0 top rebuilt by make, which must be the layout that release 1.0 signed off.
     - medium
     - The rebuilt start's DEF is held to the fingerprint of the DEF built from release 1.0's commit.
     - Run own_checks_3: ``make check-eco-start`` of release 1.1 (commit ``6f1875f``) found the fingerprint equal to that of the DEF built from release 1.0's commit.
   * - E16
     - The hand-off, the levels check and the flat timing must read the ECO'd top, not the 1.0 one.
     - low
     - make's signed top selects the ECO'd top's netlist, views, DEF and GDS for every step after the ECO.
     - Run flood_detector_eco_signoff_1: ``levels``. Run own_checks_3: flat timing, scan, clock and pin-order checks on the ECO'd top.
   * - E17
     - Equivalence in functional mode does not cover the new scan hop.
     - low
     - Equivalence holds scan enable and test mode at 0; the scan hop is covered by the shift simulation.
     - Run flood_detector_eco_signoff_1: ``equiv`` and ``rtl``. Run own_checks_3: ``make check-scan-flood_detector``.

Release 2.0
===========

Release 2.0 builds the function of release 1.1 from the RTL on a smaller outline (*Flood detector specification*, section Floorplan study of release 2.0).
The change was reviewed against the requirements and the whole plan by one reviewer who had no part in it, by reading only, for faults in ordinary operation, at limits and mode changes, and against the budgets.
Nothing was simulated or laid out for the review, and the plan carries each fix.
Its findings are A1 to A5.

The runs that cover them are those of flood_detector_signoff_8, ``make signoff`` on the working checkout at commit ``b84c4ff``: the sign-off runs of the tile (lane_tile_signoff_7) and of the top, flat timing and the own checks (own_checks_4), and the flow's own logs of the same build.
A testbench run is named by its ``+test`` argument, and the sign-off command ran each one on the RTL (``bench``) and on the synthesized and the routed netlist (``gatesim``) of its level.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The early sections of the plan sized the BIST for 12 macros a tile (12 fail bits a tile, 48 in all, and a clear of 12 macros), while the study of release 2.0 counts 14. With five sketch rows, the two macros of row 4 in each tile would have had no fail bit and no clear.
     - high
     - The plan states the build as it stands since release 1.0: ``SKETCH_ROWS`` is 5, with 14 macros a tile and 56 in all, and the fail map, both status registers and the clear are sized from 4 + 2 x ``SKETCH_ROWS``. Fail bit 16 x lane + macro belongs to each macro (*BIST and scan access*, section Fail bits).
     - ``bist``: a run over all 56 macros with every fail bit read 0 at the register port. ``bist_sweep``: a stuck read bit moves through the 56 macros in the order of their fail bits, both macros of row 4 in every tile included, with one BIST run per macro. After each run that macro's bit alone reads 1 in ``BIST_FAIL0`` and ``BIST_FAIL1``, and every run takes 2,092 cycles. ``bist_fault``: stuck, coupling and neighbour faults in all 14 macros of one tile give that tile's 14 bits, one run per tile, and a mix over the tiles (stuck bits in macro 1 of row 4 and neighbour faults in macro 0 of row 0 in every tile, a coupling fault in way 2 of ``u_tile_sw``, and a write-mask bit stuck at 1 in macro 0 of row 2 of ``u_tile_ne``, which only the mask test finds) gives bits 4, 13, 20, 24, 29, 34, 36, 45, 52 and 61 and no other. The tile's own bench adds stuck, coupling and neighbour faults in ways 1 to 3 and in macros of rows 1, 2 and 4 (bits 1, 2, 6 and 3, 9, 13 at the tile's ports). These pass on the RTL and on both netlists of each level. ``bist_sweep`` is newer than run flood_detector_signoff_8, and passes the top's ``bench`` and ``gatesim`` checks of the sign-off command on the RTL and on both netlists.
   * - A2
     - The rule that the tile is the lowest whose channels hold their logic never binds, because a lower tile is wider and has more room. A tile of 114.2 x 85 um meets it and leaves a spine of 9.5 um (a die of 45,100 um2), which holds neither the 159 south pins (15.3 um at every other M5 track) nor the spine's 2,170 um2 of cells.
     - medium
     - The study first derives the narrowest spine from its pins and from its cells at a stated utilization, and then takes the lowest tile that leaves at least that spine.
     - *Flood detector specification*, section Floorplan study of release 2.0: a spine floor of 38.68 um and the tile of 329 rows. The top's floorplan: a spine column of 40.01 um and channels of 11.92 um, with the spine's cells at 27.8% of the column (*Flood detector specification*, section Die outline and channels). The top's pin step places the 594 stream pins on 367 M5 and 259 M7 tracks over the spine, and the 159 south pins lie under it on M5. Run own_checks_4: the pin order check found all 1,841 pins of the three neighbours in order.
   * - A3
     - A stream pin over the NE tile can reach the spine only on M7, which runs north to south over the tile, and the 2.16 um die margin holds about 78 east-west tracks. About 200 stream bits would then run some 89 um south and back, about 215 um of extra wire on a port with a 400 ps budget.
     - medium
     - Every stream pin stands over the spine, on every other free track of M5 and M7, which takes about 33 um for the 594 pins before the straps' share. That sets a spine floor near 40 um, a tile near 107 x 91 um and a die near 51,000 um2.
     - The top's pin step reports "Stream pins: 594 on 367 M5 and 259 M7 tracks over the spine", and in the top's final DEF every ``s_axis_*`` pin lies between x 109.84 and 147.80 um, within the spine's 108.81 to 148.82 um. In the top's sign-off timing (run flood_detector_signoff_8) the worst setup slack from an ``s_axis_*`` port at SS in ``func`` is +227.6 ps (``s_axis_tdata[297]``), against +76.0 ps for the whole top.
   * - A4
     - The locked tb/pending holds the single row ``*``, which would let any failing check stand as pending.
     - medium
     - No change. The lock holds the locked testbench's files equal to their copies whatever the pending list holds, and a failing test stays in as a listed miss with its figure, as every open item must. The row lets the project keep its one open list in tb/pending.
     - The lock check in ``make ci`` (``signoff run --only lock,design,bench,coverage,mutants``) on every landing. In run flood_detector_signoff_8 both levels' lock checks found 0 of 9 locked files changed and 0 pending rows off the locked list, with tb/pending empty.
   * - A5
     - The plan's four pair columns taking 112.6 um did not follow from its own figures, since 4 x 26.7 um is 106.9 um.
     - low
     - The plan states the 1.94 um between back-to-back columns that the built figure includes: 4 x 26.7 + 3 x 1.94 = 112.6 um.
     - *Flood detector specification*, section Floorplan study of release 2.0, Tile floorplan: four pair columns take 112.67 um, over the core's 104.49 um, so each band holds three pair columns and one single macro (94.32 um). The tile's floorplan in run flood_detector_signoff_8 leaves the 10.17 um strip on the spine edge that the study gives.

Release 2.1
===========

Release 2.1 adds spare cells for metal-only ECOs to both levels of the release 2.0 layout (*Flood detector specification*, section Spare cells).
The change was reviewed against the requirements and the whole plan by one reviewer who had no part in it, by reading only, for faults in ordinary operation, at limits and mode changes, and against the budgets.
Nothing was simulated or laid out for the review, and the plan carries each fix.
Its findings are S1 to S4 of release 2.1, which are cited with the release, because the review cases S1 to S5 above have the same ids.
The review found no fault in the outline and area goals, the scan stitching and order, the clock scripts, the tie cell's load, the choice of spare flop, the four-state and scan shift simulations, the reach counts, or power and IR.

The runs that cover them are flood_detector_signoff_10 (``make signoff`` at commit ``d807e4e``, with lane_tile_signoff_9 and own_checks_6), the ``--only`` runs of the final bench in run record bench_survivors_1, and the release run of record release_4.
In them the spare check passed on the tile's placed DEF in CI and on both final DEFs (worst reach 19.60 um in the tile and 18.49 um at the top, with its four groups of the west channel inside ``ptb_stations``), and failed on both cases of tests/cases; the spares take 1.69% of the tile's cell area after routing and 1.63% of the top's; and the mutants checks caught 27 of 30 and 18 of 20 in the tile and 30 of 30 and 17 of 20 at the top, each survivor with its reason in bench_survivors_1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - CI places only the tile, because placing the top needs the routed tile's abstract and timing views (about 40 minutes). A CI check of the top's spares would have nothing to read, and the tile's check in CI reads the layout before the clock tree, hold repair and fill, so fixed placement and unclocked spare flops on the final layout would go unchecked.
     - medium
     - CI holds the tile's spares on its placed DEF, and ``make signoff`` runs the same check on the final DEF of both levels, with a case that fails it.
     - The spare check in CI (``check-spares-lane_tile-placed``) and in ``make signoff`` (``check-spares``), and its case in tests/cases, which the check must fail.
   * - S2
     - The region ``ptb_stations`` keeps every cell that does not belong to it out of the west channel. Spare groups placed in the channel and legalized outside the region would be pushed to its mouth on the spine (x near 111 um), so station cells near x = 5 um would lie about 100 um from any group, against the reach of 20 um.
     - medium
     - The west channel's groups join ``ptb_stations`` before they are legalized.
     - The spare check's worst reach at the top, read on the final DEF in ``make signoff``.
   * - S3
     - A group is 1.81 um2 (6.70 um of row), not 1.6 um2. Fifteen groups are then 27.1 um2, 2.1% of the tile's 1,266.6 um2 of cells at the floorplan, so the expected share of under 2% failed on that basis.
     - low
     - The group's area is corrected, and the spare share is stated against the level's cell area after routing (1.7% for fifteen groups in the tile).
     - *Flood detector specification*, section Spare cells: the group's size, and the generated table of spare area and its share after routing at both levels. The record of release 2.1's release run, with its before-and-after table against release 2.0.
   * - S4
     - The list of mutants that survive the locked bench of release 2.0 left out the tile's two surviving control mutants (18 of 20 caught in run lane_tile_signoff_7).
     - low
     - The list names every survivor: tile 3 of 30 and control 2 of 20, top 2 of 30 and control 6 of 20. Each gets a test that kills it, or is shown to change no behaviour at the ports, with the reason.
     - The tile's and the top's mutants checks in sign-off, with the bench's test for each survivor.

Release 2.2
===========

Release 2.2 makes the exempt class and the new ``VERSION`` as a metal-only change on the routed 2.1 top (*Flood detector specification*, section Release 2.2).
The make targets named in this section are those of commit ``d124b0b``, which builds release 2.2; release 3.0 folded the change into rtl/ and retired them.
The plan was reviewed against the requirements, the whole plan and the release 2.1 build by one reviewer who had no part in it, by reading only, for faults at limits, errors and mode changes, and against the budgets.
Nothing was simulated or laid out for the review, and the plan carries each fix.
Its findings are C1 to C5.

The review found no fault in the alignment of tag and drop bit at one edge, in the old drop function (reset, detect-only mode and busy lanes are already in it, so reset, BIST and the table clear stay free of drops), in the distances from the registers to their groups, or in hold, since the worst flat hold is a station scan hop in the west channel on no net of the change and every change adds delay to its own hold paths.
Nor did it find one in the load enable of ``read_held``, which includes the core reset, in the register-port crossing, whose 889 ps bound covers the new read-back logic, or in the frozen keep list.
It judged that one more function run of the patched top fits CI's 20 minutes; a trial of CI on a clean clone with that run took 18.2 minutes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The planned tap for tag bit 15 was the D net of ``verdict_tag[15]``, which runs 20 um on M7 through two V6 vias, so routing it again would change the M7 mask that the plan keeps. The plan also let V6 change while M7 stayed, although every V6 via lands on M7. And that net carries the true tag, on which a NAND2 and an INV give the old drop function AND the tag, the inverse of the rule.
     - high
     - Tap the QN output net of ``delay_tag[111]``, which is NOT tag 15 on M1 to M3, and bring it south on M6 or below. D = INV(NAND2(old D, NOT tag 15)). The change's nets are routed with M6 as their top layer, no net with M7 or V6 shapes in release 2.1 is removed or tapped, and the frozen layers are V6, M7, V7, M8, V8 and M9.
     - The sign-off frozen check of the changed top, with its layers and figures. Equivalence of the changed top against the patched RTL. The bench's exempt runs on the change's netlist (``make check-eco-bench-netlist``).
   * - C2
     - The sign-off DRC judges a sample of the top's 10 um windows (104 of 520). The window of group 4, the group nearest ``verdict_drop``, lies far from the sample, and the window of ``verdict_drop`` and ``read_held[0]`` at its edge, so the change's new wires might never be judged.
     - medium
     - The change's record lists the windows that its nets cross and the DRC run that judged each. Further DRC runs with their own seeds, each in its own output folder, judge the rest, and their seeds are recorded.
     - The sign-off DRC run and the run of seed 3 in ``make signoff``, which together judge all 13 windows of the change, held to that by ``make drc-windows`` (run flood_detector_eco_2).
   * - C3
     - The four-state reset simulation drove ``s_axis_tuser`` to 0 from time 0 and sent tags 0 to 39, so the tag delay line held 0 when the reset ended and tag bit 15 was never 1. A drop gate that let an unknown tag through would have passed.
     - medium
     - The run drives the stream's data and ``s_axis_tuser`` to X whenever ``tvalid`` is low, from time 0 through the reset, and sends hit packets with tag bit 15 set.
     - The four-state run on the change's netlist (``make check-reset-x-eco-netlist``), and its failing case.
   * - C4
     - The ``[frozen]`` table holds the change to whatever make rebuilds as release 2.1. A change of flow script or tool that moves one cell of the start would pass the frozen check while the masks no longer fitted the wafers made from commit ``1f6d500``. Release 1.1 had a start check (finding E15), and the plan for release 2.2 had left it out.
     - medium
     - make holds the final DEF of the rebuilt 2.1 top to a fingerprint from a clean build of release 2.1, and fails on a mismatch before the change runs.
     - The start check in ``make signoff`` (``make check-eco-start``), and its failing case, a start with the ``verdict_drop`` register moved by one site (tests/cases/move_start_cell.sed).
   * - C5
     - The plan held that no net of the 2.1 top decodes word 0x07, but one does: an OR2 whose output is exactly NOT(word == 0x07), on M1 to M3. Building the decode again from the 14 address bits would take about 13 gates, more than the two groups near ``read_held`` hold.
     - low
     - Use that decode net and the existing inverse of the load enable, which needs four cells for both bits.
     - Equivalence of the changed top against the patched RTL, and the bench's ``VERSION`` reads.

Release 3.0
===========

Release 3.0 re-closes the block at 750 ps with the function of release 2.2.
The plan was reviewed against the requirements, the whole plan, the planned limits and the project as built by one reviewer who had no part in it, by reading only, for faults in operation, at limits and mode changes, and against the budgets.
G4 was found by running the patched copy's bench with its clock at 0.75 ns.
The plan carries each fix.
G4 was fixed first, because the bench is locked before the re-closure starts.
The review found no fault in the split of the statistics counters, the register-port crossing at the new ratio of the clocks, the reset lengths, the epoch rules, the BIST cycle count, hold, the SLVT share, the verdict and pass-through latencies, or the IR arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The flow derived the tile's outline from its synthesized cell area at exactly 54%. The tile of release 2.0 is 9,704.1 um2 against its goal of 9,705 um2, because its core needed 104.484 um and got 104.490 um, so about 0.3 um2 more cells would add a site column (9,709.0 um2) and widen the top by 0.1 um. A netlist synthesized for 750 ps grows by far more, while both outlines must stay.
     - high
     - Both outlines are fixed in the flow (``TILE_DIE_WIDTH`` and ``TILE_DIE_HEIGHT``, ``TOP_DIE_WIDTH`` and ``TOP_DIE_HEIGHT``), which stops rather than grow them. The tile's starting utilization is measured on the fixed outline and must be 54% to the whole percent (53.5% to 54.5%). Speed is bought after the floorplan, by sizing, threshold voltage, buffering and the clock tree, not by a larger synthesized netlist.
     - The floorplan check in CI (``make check-floorplan``), which fails on its case with every ``DFFHQNx1`` of the tile replaced by ``DFFHQNx3`` (54.85%). On the 750 ps netlist the outline step measured 53.98% and the floorplan check 54.12% on the floorplan DEF. Run flood_detector_signoff_13 signed both levels off on the fixed outlines (tile die 9,704.1 um2).
   * - G2
     - The top's IR drop is read at a tile, and most of it lies in the tile's M6 strap between the analysis's single injection point under the tile's centre and the nearest M7 strap. Scaled to 750 ps it is about 2.13% on ``VDD`` against the top's 2%. More pitch on M7 to M9 or more bump pads hardly moves it, so the top would miss, or pass only with a strap aligned to the injection point.
     - high
     - The margin is bought where the drop is. The tile's M6 straps, which are its supply pins, now stand 2.7 um apart instead of 5.4 um at the same width, so each of the 33 pins a rail carries half the current, and its M5 straps stand 2.7 um apart too. The top's M7 over the tiles was left as it was, because the tile's change alone brought the top to 1.28%. The bump sites stay. A strap placed only for the injection point is no fix, so the specification gives the drop along the whole strap as well.
     - The sign-off ir checks of both levels and ``make check-ir-split``. Runs tile_grid_1 and flood_detector_signoff_13: tile 0.42% and 0.39%, top 1.28% and 1.32%, 1.70% and 1.71% together (``VDD`` and ``VSS``).
   * - G3
     - ``scan_in[0]`` reaches the NW tile's first chain flop, and the NE tile's last chain flop reaches ``scan_out[4]``, with no spine flop between. With 40% of the period outside the top's port and 40% outside the tile's pin, the 100 um of top wire between them gets no share, and on the 2.2 layout at 750 ps the flat ``func`` slack of these paths falls to about +7 and +15 ps.
     - medium
     - In ``func`` and ``bist`` the top's scan ports keep 20% of the period outside (150 ps), the wire gets the other 20%, and the tile keeps 60% inside its pin. ``shift`` keeps 2 ns.
     - Flat timing in ``func`` and ``bist`` at SS. In the flat timing of run flood_detector_signoff_13 every path in ``func`` and ``bist`` meets, worst +67.6 ps at SS.
   * - G4
     - With the clock at 0.75 ns the patched top bench failed its last ``bist_fault`` run (``+mbist_fault=rows[4],macros[1]``, seed 1) with "sketch rows found: 4". The macro models plant the stuck read bit from time 0, and the sketch-row check at start-up reads row 4 through the faulty macro whenever the random partner window's counter falls there. The period changes the draw, and at 889 ps the draw missed it.
     - high
     - The check draws its window pairs again, from a generator of its own, while a counter lies in the lane that the faults change (lane 0) of a macro that a fault plusarg names, or meets a counter of the check's first step. The top bench's draws were also made independent of the simulator's evaluation order.
     - ``make bench-sweep``: both levels' benches on the 2.1 sources and the patched copy at 889 and 750 ps over seeds 1 to 8 in two simulators, 1,472 of 1,472 runs pass. ``make selftest-bench-sweep``: the check of release 2.2 fails the case at 750 ps and seed 1 (run bench_sweep_1).

Release 3.1
===========

Release 3.1 clocks the tiles' register files on a scrub slot only inside a pass, to cut the block's power at the line rate and at idle (*Flood detector specification*, sections Scrub passes and Release 3.1).
The plan was reviewed against the requirements, the whole plan and the released RTL and specification of release 3.0 by one reviewer who had no part in it, by reading only, for faults in operation, at limits and mode changes, and against the budgets.
The plan carries each fix.
The review found no fault in the events that start a pass (the epoch is sampled with the operation, and an insert in flight at an epoch change is cleared by the pass through the overlay), in the sketch rows (a scrub changes a counter only when its stamp differs, and a gap in the pipeline is safe because every forward match is gated by its valid bit), or in changes of TTL away from 0, BIST and resets in the middle of a pass, lane enable changes and ``test_mode``.
Nor did it find one in the chain lengths, the depth of the clock gates' enables, the plan's power arithmetic at 65,536-cycle epochs, or judging IR at the sign-off workload.
A planted macro fault makes the register-file contents of the two releases differ without changing a port, so the comparison bench runs without one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An insert takes the TTL register of its decision stage, four cycles after its slot, while the plan gated scrub slots on TTL at the slot. With TTL 8 and a steady epoch, TTL becomes 0 at edge T. Window W (slot T-4, set s) decides with TTL 0 and writes an entry that is dead at once at T+2. In release 3.0 the scrub of slot T-3 (set s) sees W through the overlay and clears it at T+3, but the plan skipped that scrub, and the pass that starts at T reaches set s 64 slots later. The way differs from release 3.0 for 64 cycles or more, and an epoch jump followed by BIST in that time makes the entry live in release 3.1 only.
     - medium
     - Outside a pass the drop table's scrub still runs through the decision stage with no macro read and every way from a macro taken as invalid, so that only overlaid ways can be cleared, as in release 3.0. The sketch rows see no operation.
     - The comparison bench against release 3.0's tile RTL (``make check-scrub-compare``), with TTL changes to and from 0 at each offset around inserts and scrubs in flight: ports and register files equal in every cycle over seeds 1 to 4 at 3,000,000 cycles. Its failing case with no decision outside a pass fails on a port or register-file word (``make selftest-scrub-compare``, run scrub_pass_1).
   * - P2
     - The targets spread a pass over 65,536 cycles, the specification's software rule, as if it were the shortest epoch. The precise rule allows 69-cycle epochs at idle, and the locked tile bench changes the epoch every 500 and 700 cycles. A pass costs about 154 nJ for the block, so the line-rate target fails below about 8,700-cycle epochs and the idle target below about 5,100.
     - medium
     - The targets are stated at 65,536-cycle epochs as an assumption, and the specification and the integration notes give the power against epoch length.
     - The power read's table against epoch length (``make check-power``, run power_read_2): a pass costs 155.0 nJ at the line rate and 155.1 nJ at idle, and the targets hold down to about 9,650 and 7,200 cycles.
   * - P3
     - Sign-off counts each tile copy at its own bench's power (264.4 mW = 17.6 mW for the spine + 4 x 61.7 mW), so line-rate and idle stimuli run at the top would still read about 257 mW at idle in both releases, a false saving of 0%.
     - medium
     - The power read takes the activity of all four tile instances from the top's simulation, reads each tile on the tile's final netlist with its parasitics, and adds the spine. Release 3.0's figures are read the same way.
     - The power read of release 3.0 (run power_read_1) and of release 3.1 (run power_read_2): 256.8 and 247.1 mW against 148.6 and 48.6 mW at 65,536-cycle epochs, 42.1% and 80.4% lower.
   * - P4
     - Mutants that only add scrub operations (the gate held open, the end-of-busy event dropped) change no port and no register-file word, so the locked bench cannot catch them, and the sign-off equivalence check cannot replace it because it cuts the register files out. The tile passed release 3.0 with 27 of 30 against a bar of 26.
     - medium
     - The gating logic is kept minimal, and the mutant check runs on the 3.1 RTL before the layout. The comparison bench counts register-file clock pulses and kills such survivors in tests/, and each is listed.
     - The tile's mutant check on the 3.1 RTL: 27 of 30 and 15 of 20. The seven survivors that only add pulses (9, 19, 98, 99, 100, 103 and 106) each fail the comparison bench on the pulse count (``make check-scrub-survivors``), and 13 changes nothing at the ports (run scrub_pass_1). The top kept 29 of 30 and 18 of 20 (run flood_detector_signoff_15).
   * - P5
     - The plan's section on release 3.0 gave the tile's band as about 1,254 to 1,278 um2 of cells, but 53.5% to 54.5% of the 9,281.8 um2 core less 3,745.3 um2 of macros is 1,220 to 1,313 um2.
     - low
     - Corrected, and the gating adds about 10 to 15 um2 to release 3.0's 1,278 um2.
     - The floorplan check (``make check-floorplan``): 54.31% on the 3.1 netlist, about 1,296 um2 of cells (run lane_tile_signoff_16).
