Design review record
====================

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. A second review of the plan added cases R2-1 to
R2-3, and rows OWN-1 to OWN-34 are faults found while building the block and verifying it at its ports. Each row gives the failing case, its severity, the fix that the specification
now carries, and the test or run that covers it. A run name such as ``test=skew`` is a
run of the top-level testbench; the unit benches are under tests/unit.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-1
     - A lane's period is not a whole number of 70-bit words, so the marker drifts by 50 bits a period at P = 4,096. Confirming at the same offset one period later never locks, and a spacing that is a multiple of 7 pairs hides it.
     - serious
     - Marker lock counts lane symbols to predict the next marker and searches all seven positions of one symbol alignment at a time.
     - Top-level runs with periods of 9, 13 and 23 pairs and lanes at many bit offsets; the marker-lock unit bench at P = 4,096.
   * - DR-2
     - The far end descrambles, so forcing header bits to fixed values leaves about half the blocks of an uncorrectable pair decoding as data.
     - serious
     - Each forced bit is the target plus the transmitted bits 39 and 58 places earlier in the data-block stream, reaching into the previous pair for the first block.
     - model/frame.py self-test; corrector unit bench; ``test=uncorrectable`` descrambles the output, block 0 after a clean pair included.
   * - DR-3
     - A sync pulse that reloads the divider out of phase shortens a clk_q cycle and slips all lanes.
     - serious
     - A pulse only holds the count until it is in phase and sets PHASE_SLIP; the datapath is then reset.
     - ``test=sync`` moves the pulse in mid-traffic and checks PHASE_SLIP and the recovery.
   * - DR-4
     - A ring reset of this block alone replaced passing flits, and a node waking mid-request could take a data flit for a header.
     - serious
     - The pass-through stages have no reset; the node decodes headers only after two idle flits following its reset.
     - ``test=ring``: ring reset in the middle of a request to another block, then an access right after the reset ends.
   * - DR-5
     - At 38 ns of skew with four entries of read-start latency the 32-entry buffer fills and a marker entry can be overwritten.
     - serious
     - Read-start latency of two entries at most, so occupancy stays at 30 or less.
     - Deskew unit bench at exactly 38 ns across marker offsets with an occupancy check; ``test=skew``.
   * - DR-6
     - The requirements put marker insertion on clk_q, the plan had it on clk_line.
     - serious
     - Markers are written into the clk_q word by am_insert; the encoders take zeros there and add the markers' fixed parity.
     - ``test=workload`` and the tx path unit bench check every AM pair's markers, pad and parity at the pins.
   * - DR-7
     - With a binary count clk_q rises as clk_h falls, halving the receive crossing, while STA with aligned generated clocks passes it.
     - serious
     - The divider gates clk_q and clk_h on the same clk_line edge, and the generated clocks' edges describe that waveform.
     - The func-mode timing report of the receive crossing (1,317.6 ps relation); the top-level runs check the lane order of the receive stream, which breaks if the phases disagree.
   * - DR-8
     - A codeword spans up to 40 slices, so a data-aligned Chien search and a slow syndrome put D at about 127 of 128 beats.
     - serious
     - Syndrome correction within two cycles, a codeword-aligned Chien search at 16 positions a cycle, error values released to the delayed stream; D stated exactly.
     - The chien_forney unit bench asserts decision and value timing at the worst offset; ``test=uncorrectable`` covers all seven pair offsets.
   * - DR-9
     - The arithmetic was under-budgeted; two decoders may exceed the machine's 110,000-cell sign-off capacity.
     - serious
     - Trial synthesis of the arithmetic units first, then the number of decoders from the counts. Two decoders came to 197,103 cells (route-6), over the 110,000, but that level ran a whole sign-off on this machine (whole-3, 20.9 GB at four jobs), so the one reason to go below two does not arise and NUM_DECODERS stays 2. One decoder would be a different product, a 200G flow on two PMA lanes and 8 PCS lanes with 11 macros, where the requirements name four PMA lanes, 16 lane buffers and 19 macros. The 86,000 cells of the requirements are an estimate, and the planned size is corrected to the measured count, unit by unit (specification, Size).
     - Run records trial-units and route-6 (counts) and whole-3 (the whole sign-off at two decoders, whose size check passed), and the per-unit table (specification, Size).
   * - DR-10
     - All signal pins of the 64x256 macro are on one edge, so three unrotated macros in a row cannot all face one channel.
     - serious
     - Two macros as MY and R0 facing a shared channel, the third stacked on one of them.
     - The floorplan check in CI and the placed picture.
   * - DR-11
     - The counters and snapshot are 2,300 to 3,500 flops against a 3,500-cell budget.
     - minor
     - Budget raised; live and snapshot copies only.
     - First synthesis counts.
   * - DR-12
     - A ring reset after an odd number of snapshots leaves request and acknowledge unequal, so the datapath takes a snapshot nobody asked for.
     - minor
     - A reset of either domain clears the handshake at both ends.
     - Counters unit bench; ``test=ring`` resets the ring after an odd number of snapshots, then takes one.
   * - DR-13
     - After a ring reset the configuration registers read their reset values while the datapath keeps the old configuration.
     - minor
     - Configuration reaches the datapath only at a datapath reset or lock restart, and reads return the value in use.
     - ``test=ring``: ring reset alone in mid-traffic, read-back of AM_PERIOD.
   * - DR-14
     - A read right behind a snapshot write returned the old snapshot, a shadow update between a read's two flits tore it, and clearing on snapshot lost that cycle's increments.
     - minor
     - Completion bit; counter reads return 0 while pending; reads latch 32 bits at the header; counters restart from that cycle's increments.
     - Counters unit bench; ``test=workload`` compares every counter with the bench's tally after a snapshot.
   * - DR-15
     - 200GBASE-R may keep the two-way interleave, so a one-decoder variant without it decodes wrongly.
     - minor
     - Not applicable at two decoders. NUM_DECODERS stays 2 for the reason given at DR-9, so no one-decoder build is made and the 200G framing is left unsettled. It would have to be settled against IEEE 802.3 Clause 119 before any such build.
     - Not applicable at two decoders. The testbench runs the two-decoder block only.
   * - DR-16
     - Exact marker matching misses about 1.2% of markers at a bit error ratio of 2.4e-4, and a corrupted UM misroutes the crossbar.
     - minor
     - A candidate matches when either CM half is exact; the lane number is taken only when two markers agree.
     - Marker-lock unit bench with errors in one and in both halves; ``test=errors`` with bit errors inside markers.
   * - DR-17
     - With the test mux ahead of the root delay, clk_line sinks trail the divided clocks by about 80 ps in shift.
     - minor
     - In test mode the divided-clock gates pass every clk_line pulse, and clk_line leaves through a buffer that matches a gate's delay.
     - Clock-tree report in both modes (make clock-tree-report), route-8: in shift mode the three branches of clk_line span 242.1 to 310.4 ps at SS (68.3 ps) and 158.0 to 203.9 ps at FF (45.8 ps), each branch within its functional limits; shift-mode hold is met (+5.1 ps at FF, route-8 final timing; sign-off slack check, whole-4). The specification sets no skew limit for the shift clock as a whole.
   * - DR-18
     - ASAP7's asynchronous flop has no scan input, so the reset synchronizers' first stages cannot be in the chains.
     - minor
     - They are non-scan with the divider and bypassed in test mode.
     - Scan shift simulation through every chain; the chain report lists the non-scan flops.
   * - DR-19
     - 1,120 transmit pins on about 100 um of edge exceed M4's tracks at two-track spacing.
     - minor
     - Pins on M4 and M6.
     - The floorplan check (pin sides and layers).
   * - DR-20
     - The solver's longest path is the delta0 and gamma fan-out into the multipliers, not the select broadcast.
     - minor
     - SLVT goes to the multiplier trees first.
     - Placed timing at SS and the SLVT share script.
   * - R2-1
     - The divider was reset by rst_line_n, so a datapath reset released off the clk_q phase moved clk_q against the PMA gearboxes, and the prescribed recovery was another reset.
     - serious
     - The divider has no reset; a sync pulse loads it while the datapath is in reset and only holds it otherwise.
     - ``test=resets`` releases rst_line_n in each of the four clk_line phases and checks the output lane timing.
   * - R2-2
     - The clk_line edge on which clk_q rises after sync_in was not defined, so our capture edge and the gearboxes' launch edge could differ by a clk_line cycle.
     - serious
     - clk_q rises on the clk_line edge after the one that samples sync_in high; the gearboxes do the same.
     - The testbench drives and samples the PMA ports from its own clk_q derived from sync_in by that rule.
   * - R2-3
     - A datapath reset during a snapshot dropped the request with no completion, so software polled forever.
     - serious
     - The ring end completes a pending snapshot with the in-reset bit when it sees the datapath in reset.
     - ``test=resets``: rst_line_n in every cycle of the handshake; the completion bit must come.
   * - OWN-1
     - The transmit path from the delay buffer to the striping was 9 cycles (corrector 4, framing 1, encoders 4), so the beat stream arrived one phase off the lane order and every lane of the clk_q word was rotated.
     - serious
     - The framing unit passes the beat without a register; the path is 8 cycles and the whole delay 128.
     - tx path unit bench (27 checks pass); top-level runs.
   * - OWN-2
     - A ring write took effect one cycle after its last data flit, so a read right behind it returned the old value, and a SNAPSHOT write followed at once by a read reported no pending snapshot.
     - minor
     - The write takes effect with its second data flit.
     - Ring unit bench.
   * - OWN-3
     - A ring reset cleared the lock-restart toggle, which the clk_q end took as a restart, reloading AM_PERIOD with its reset value and breaking DR-13 after an odd number of restarts.
     - minor
     - The clk_q end follows the toggle without a restart while it sees the ring reset, which it does before the toggle moves.
     - Ring unit bench (ring reset after 13, 15 and 23 restarts).
   * - OWN-4
     - The divided clocks came from flops on clk_line, so in RTL simulation their edges fell after the clk_line flops had updated, unlike in silicon: the clk_h phase flag read the new divider count, the receive beat stream broke the lane order by 8 symbols, and every top-level run failed.
     - serious
     - clk_h and clk_q come from clock gates on clk_line enabled by the divider count.
     - All nine top-level runs.
   * - OWN-5
     - The truncated pair at alignment made the solver restart and drop a result, after which the Chien unit's write banks stayed swapped against its release banks and most error values were never applied.
     - serious
     - A bank tag, the parity of each codeword's start boundary, travels from the syndrome unit through the solver to the Chien unit.
     - ``test=workload`` and ``test=errors`` (every correctable pair compared with what was sent).
   * - OWN-6
     - A SNAPSHOT write in the first clk_ring cycle after the ring end sees a datapath reset end can meet the answer to a request sent before the reset. The write then sends no request and completes with that answer, whose copy is up to about three clk_ring cycles older than the write, where the interface specification said such an answer is not reported (found with a probe of 160 release phases, 6 of which hit the case).
     - minor
     - No count is lost and the copy follows the reset, so the behaviour stands; the interface specification (Snapshot) now states it.
     - Ring unit bench covers the answer in flight (answered exactly once); the late-answer case itself has no check yet.
   * - OWN-7
     - The clock tree puts the sync_in capture registers (divider, line phase, slip flag) at the end of the full clk_line tree, about 300 ps after the clk_line pin, so sync_in, whose minimum delay is 0 at that pin, missed hold by 188 ps at SS, and repair could not pad the path that the clock gates' enables share.
     - serious
     - The clock-tree stage puts delay cells before those registers' data inputs until hold is met, before general repair.
     - Clock-tree stage log (sync_in capture lines) and the final timing report.
   * - OWN-8
     - The outline was sized from the synthesized area before the scan swap, which made every flop larger, so the floorplan started at 64.8% of what the macros leave instead of 62%; and a chain could end on a synchronizer's first stage because the stitch's name test missed the register suffix.
     - minor
     - The floorplan counts each flop as its scan twin and the macros with their halos; the stitch matches the suffix.
     - Utilization script on the floorplan; floorplan and scan check (chain ends).
   * - OWN-9
     - The Chien unit's root queue had 8 entries. A codeword with errors at positions 530 to 543 and 0, followed by the same decoder's next codeword with 15 errors at 0, 16, ..., 224, both correctable, filled it to 9 entries, and error values were lost. The worst case with legal traffic is 11 entries: 15 roots in a codeword's last search cycle, then a codeword 38 slices later with a root in each of its first search cycles. The Chien unit bench with both cases failed 23 of 2,312 checks.
     - serious
     - A queue of 16 entries, from the bound of 11 (specification, Delay buffer), which also covers solver results 34 cycles apart. The value and bank timing still hold in the worst case.
     - Chien unit bench: both cases, and a check that the queue peaks at exactly 11 entries (2,313 checks pass).
   * - OWN-10
     - In four-state simulation every top-level run failed while two-state runs passed (bench-3 in runs/). Unknown symbols of the cut-off codeword before alignment reached the new codeword's syndromes through the boundary sum, and an unknown root push made the Chien unit's queue count unknown, so its error slices stayed unknown. The hardware is not affected.
     - minor
     - The syndrome unit opens a new codeword from that codeword's own pairs (the suffix of the boundary half) instead of the full slice minus the prefix, and the queue count changes under the pointers' own conditions. Neither changes the function.
     - All nine top-level runs in four-state simulation, seeds 1 to 9 and 11 to 19; unit benches; sign-off bench check.
   * - OWN-11
     - In functional mode the raw rst_line_n reached 1,508 clock-gate enables and flops past the reset synchronizers (sign-off crossings check, whole-2). Synthesis had built each synchronizer's test bypass with the mux's consensus term, so the port stayed on a path that case analysis can't cut. The function was not affected.
     - minor
     - The bypass is an AO22 and an inverter of the kit, which synthesis keeps; with test_mode at 0 the reset's AND term is constant.
     - Sign-off crossings check (whole-3).
   * - OWN-12
     - The top-level bench required zero on the scan outputs, which only the RTL ties low. On the routed netlist every run failed at once, so the workload for power and IR drop could not run (whole-1).
     - serious
     - The bench fails only on an unknown or floating scan output. The interface specification calls the scan outputs undefined in functional mode.
     - Sign-off bench, gatesim and power checks (whole-3).
   * - OWN-13
     - The power grid had M6 and M8 straps that both run across and no M7 straps, so the grid joined them only where straps lay on top of each other, through via stacks 288 um long with cuts 34 nm apart (6,240 V6 spacing and 11 M7 width markers in sign-off's DRC, decks-1). The M8 and M9 meshes reached the standard-cell grid at only 11 places.
     - serious
     - M7 straps of 0.544 um under the M9 straps join M6 to M8 at every crossing, with V6 cuts at a 0.34 by 0.08 um pitch.
     - Sign-off DRC, grid and IR-drop checks (whole-3).
   * - OWN-14
     - The GDS merge kept the SRAM abstracts' LEF views, whose unused pins stood alone as 24 nm squares of M4, under the 44 nm width rule (432 markers, decks-1).
     - minor
     - The merge leaves cells without a layout empty. LVS takes the macros as black boxes at their LEF pins.
     - Sign-off DRC and LVS (whole-3).
   * - OWN-15
     - A lane that loses lock at the marker of a pair starting at beat offset 5 or 6 can drop alignment in the last word of the pair before it. That pair still leaves whole and was counted from its aligned first beat, and its last four symbols share a beat with the unaligned start of the next pair. No run compared the counters across a lock loss, so a corrector that counted those symbols by the new pair's flag survived the mutant draw of whole-3.
     - minor
     - None in the design. ``test=lockloss`` drops lock on the lane with the longest delay at such a marker and, once the pair before it has left whole, compares every counter with all pairs since the last alignment.
     - ``test=lockloss``; the whole-3 survivor, applied by hand, fails it.
   * - OWN-16
     - When a datapath reset lands on sparse data, the receive side's registers repeat a word that the decoders take as a short codeword they can correct. Its corrections are placed as if it ended at position 543, past its cut. Its bank's release ends with the boundary slice, but in release 1.0 that slice still takes the bank's values at and after the new codeword's start (OWN-17, OWN-24). No run checked the first aligned pair strictly or compared the counters after it.
     - minor
     - None in the design. ``test=phases`` adds six datapath resets on sparse pairs, released one pair period apart and in steps of 19 cycles; the first aligned pair after a cut is checked strictly and the counters are compared after each reset. The Chien unit survivor of the mutant draws holds bank 1 of decoder 1 active for its thirteenth entry at slice position 0 only. It shows only when a cut codeword with at least 13 corrections places the thirteenth at slice position 0 of one of the first six or seven slices after the cut, before the bank is emptied for its next codeword. ``test=cutcorrections`` makes such a codeword. Its sparse pairs set pair symbols 9 mod 64, which leaves codeword B two stale symbols every clk_q cycle, and its fourth reset cuts a codeword of 400 symbols with 14 corrections, whose thirteenth lands on the seventh slice of the first aligned pair. The sign-off mutants check has not been rerun with this case.
     - ``test=phases``; a bank flag held active for every entry of a bank, applied by hand, fails it (lane counters after the third reset). ``test=cutcorrections +seed=8`` passes with the functional ECO 1 patch, and the survivor applied by hand to the patched RTL fails it (lane counters after the fourth reset). On release 1.0 the case fails on OWN-24.
   * - OWN-17
     - With those resets released in steps of 13 cycles (``test=phases +sparse_step=13``, seed 8), a correction of the short codeword falls in the boundary beat past its end, on a marker symbol of the first aligned pair. Markers are regenerated, so the output is correct, but LANE_ERRORS counts one symbol too many after the sixth reset. The ending codeword's error slice is not limited to the positions before the boundary. Steps 3 to 14 fail the same way (OWN-24).
     - minor
     - The ending codeword's error slice is limited to the positions before the boundary (OWN-24).
     - ``test=phases +sparse_step=13`` in make test.
   * - OWN-18
     - The Chien unit loads the degree of Lambda when a solver result arrives and decides 36 cycles later. A result of the same decoder exactly 35 cycles later would decide the earlier codeword with the later one's degree, and 34 cycles or fewer would cut its search short. Results of one decoder come at least 38 cycles apart, except that the result of the codeword cut by alignment can follow its predecessor's sooner, and that predecessor belongs to a framed pair, whose decision reaches no output and no counter. A degree register loaded a cycle late, which survived the mutant draw of whole-3, therefore shows no difference on legal traffic.
     - minor
     - None. The bench asserts that framed pairs always stand between an aligned pair and the next alignment, so no aligned codeword is followed by a result less than 38 cycles later.
     - All top-level runs; a bench variant that ignores framed pairs fails the check (``test=lockloss``).
   * - OWN-19
     - A read of AM_PERIOD latches the value in use with no synchronizer. The interface forbade reads in a datapath reset without saying why, and missed the start of a reset: the value in use takes the ring register when a reset starts, before STATUS shows it, so a read then can meet the change if a write has not yet been taken by a restart.
     - minor
     - The interface specification (Register ring, Configuration) states when software may read AM_PERIOD and why. A read right behind a restart returns the old value.
     - Ring unit bench: every AM_PERIOD read is checked against changes of the value in use in its decode cycle and for 1 ns after, with restarts taken in all eight eighths of the clk_q period; a variant that reads right behind a write in a datapath reset fails it.
   * - OWN-20
     - Static IR drop read 12.1% on VDD and 21.5% on VSS against 3% (whole-3). The VSS feed points sat about 4 um off their M8 straps, so each one's current ran some 16 um along one M9 strap to a via stack; the feed points were 60 um apart and left the northwest unfed; and the M8 and M9 straps (1.6 um at 20 um) were too thin for the kit's 0.4 ohm a square.
     - serious
     - The grid is sized from a drop budget (specification, Power grid): M8 and M9 straps of 1.8 um at a 10 um pitch, M7 straps at a 10 um pitch, fed from a 20 um bump array over the whole L whose feed points a script generates on the crossings of each net's own M9 and M8 straps.
     - Sign-off ir check, whole-4: 2.33% on VDD, 2.49% on VSS; make check-power-sources (the committed feed points are the routed grid's).
   * - OWN-21
     - scan_en and test_mode are constant under case analysis in both modes, so repair passed over their nets and nothing held their slew: two scan-enable pins reached 0.341 ns at SS against 0.32 ns (whole-3).
     - minor
     - Placement builds their trees with the case lifted and a 25% slew and capacitance margin, then restores it.
     - Sign-off electrical check (whole-4); final timing of both modes with no slew, capacitance or fan-out violator (route-8), which the route check fails on.
   * - OWN-22
     - The flow timed only the functional mode, so a shift-mode miss showed first at sign-off. With the denser grid, removal at the line reset synchronizer's first stage missed by 2.9 ps in shift mode at FF (route-7).
     - minor
     - make final-timing times the shift mode in sessions of its own at SS and FF and the route check judges all four; eight delay cells stand before each reset synchronizer's first stage (six before). A shift-mode repair step is not in the flow.
     - Final timing, shift FF hold +5.1 ps (route-8); sign-off slack check.
   * - OWN-23
     - The stage hashes include the thread count, so a make call with the default of four threads after an eight-thread build silently rebuilt the layout, with different results (route-7).
     - minor
     - The Makefile's default is eight threads, as CI runs.
     - A clean-checkout make signoff reproduces the CI layout (same DEF).
   * - OWN-24
     - A sweep of ``test=phases`` over ``+sparse_step`` 1 to 19 with seeds 1, 3 and 8 failed the lane counter comparison at steps 3 to 14 (32 of 57 cases), each time after a reset whose cut codeword had corrections. In the boundary slice the Chien unit releases both banks, and there the ending bank's window covers the positions just past its cut. The cut codeword's values are placed as if it ended at position 543, so some of them land on the first slice of the first aligned pair. That pair is an AM pair whose first beat holds only marker symbols, and the corrector adds the values and counts them in LANE_ERRORS. The output is right, because markers are regenerated, and the codeword counters are right, because the cut pair arrived unaligned and is not counted.
     - minor
     - In the boundary slice the ending bank scatters only onto the slice positions below twice the start offset. No register is added, and only the next state of each Chien unit's 140-bit error slice changes. A codeword of full length has no value past position 543, so nothing else moves. Functional ECO 1 made the same change on release 1.0's layout.
     - The same sweep (steps 1 to 14, seeds 1, 3 and 8) and ``test=cutcorrections +seed=8``, which adds a cut codeword with 14 corrections, in make test. Release 1.0's RTL fails 32 of the sweep's cases and ``test=cutcorrections``.
   * - OWN-25
     - The same sweep failed at steps 1 to 8 on the cut framed pair, which showed 700, 138 or 464 message bits set. Each time it was an AM pair whose marker group still ran into the clk_q word in which the first aligned pair starts. Marker insertion starts the new group in that word and drops the rest of the old one, so the cut pair carried its markers only up to that word. The bench took a cut pair for an AM pair only when its whole prefix showed markers, and otherwise counted the marker bits as message bits. The specification did not say what a cut AM pair carries.
     - minor
     - The interface specification (Alignment after a datapath reset) states that the cut pair's markers end at the start of that word, and the bench checks exactly that. The RTL is not changed. The cut pair is an error pair without data, the far end has to find the new marker cadence in any case, and keeping the old group would change the next state of most of the transmit output registers.
     - ``test=phases`` at steps 1 to 8. On release 1.0, ten of the 24 cases at these steps that failed now pass with the corrected bench, and the others fail on OWN-24 only. A bench variant that expects one more marker symbol fails step 1 on release 1.0.
   * - OWN-26
     - In the mutant draw on the functional ECO 1 patch (eco1-mut-1), a mutant of decoder 0's Chien unit survived that inverts the placement condition of bank 0's fifteenth result entry at slice position 3. That correction is dropped while the bank is released, and placed while it is not. Only a correctable codeword of decoder 0 with exactly 15 corrections, released from bank 0, whose last correction falls on slice position 3 can show it, and the twelve bench runs of the patch passed with the mutant on. Such codewords came only from random error counts, and the last correction lands on a given position and bank in one codeword in 28. A last correction in the parity symbols would also show only in LANE_ERRORS, because parity is regenerated.
     - minor
     - None in the design. ``test=errors`` adds 28 pairs whose codewords both carry exactly 15 errors, the last on message symbol 513 in the first 14 pairs and on 512 in the next 14. Each pair starts two slice positions earlier than the one before, and a decoder's codewords alternate between its result banks, so the fifteenth correction falls on every slice position of both banks in both decoders. The run checks 28 more pairs and counts those it checked. A probe of the Chien units, run on the ECO patch outside the repository, saw the fifteenth correction on all 56 combinations of decoder, bank and slice position.
     - ``test=errors +seed=2`` passes on release 1.0 and on the ECO patch. With the survivor on, the sign-off mutants build of the patched RTL fails it at pair 110, symbol 513 of codeword A. The sign-off mutants check has not been rerun.
   * - OWN-27
     - The project's final-timing and report scripts read the constraints before the extracted parasitics. The constraints' port budgets count from the register nearest the tree's mean arrival, which they pick when they are read, so the pick was made on a tree without wires. On ECO 1's layout it fell on a register clocked 216.3 ps late at FF in shift mode, about 27 ps after the mean with wires, and the route check read a hold miss of -11.9 ps at pma_tx_data that sign-off, which reads the parasitics first, does not see (eco1-vt).
     - minor
     - The scripts read the parasitics first, as sign-off does. A variant that repaired the shift mode at FF alone, to meet the wrong budget, would have added 2,884 hold buffers; it was not adopted.
     - Route check of ECO 1 (shift FF hold +2.3 ps) and of release 1.0 (+1.7 ps, 5.1 before), eco1-vt; sign-off slack check of both (rel-5, rel-6).
   * - OWN-28
     - A far end that sends the alignment markers of IEEE 802.3 Table 119-2 gets only the physical lane that carries lane 6 locked, since its UM0 (0x42) is the value the design used for lane 0. The block never aligns and every AM pair it sends carries the design's own bytes. The specification's lane table held placeholder values, and it stated that the UM0 bytes differ in at least three bits, which the standard's do not (lanes 11 and 12, 0x22 and 0xA2, differ in one).
     - serious
     - The specification, the reference model and the generated marker constants take the bytes of Table 119-2, so marker lock, marker insertion and the encoders' marker parity follow them. Nothing rests on the UM0 distance (OWN-31).
     - Every top-level run: the far end sends the standard markers, and the testbench compares every marker group leaving pma_tx_data with its own copy of the table. On release 1.0's RTL only one lane locks and the old bytes leave. Marker model self-test.
   * - OWN-29
     - A far end that distributes its pairs as Clause 119 does (in odd rows of a pair the two lanes of each lane pair exchanged) gets every codeword counted uncorrectable and every pair marked, because the specification put pair symbol k on lane k mod 16 in every row. The receive gearing, the transmit striping, the markers' parity constants and the lane error counters followed it.
     - serious
     - Pair symbol 16r + c travels on lane c XOR (r mod 2). The receive gearing exchanges the lane slots of odd rows in its wiring, the transmit striping exchanges them after its clk_q register by a registered row parity, the marker parity constants are generated from the new mapping, and the corrector counts a correction on the lane the symbol travelled on. The beat stream and the decoders keep pair order. The reading rests on the clause's public reference models, not on the standard's text.
     - Every top-level run: the far end and the output checks use the standard mapping, lane counters included. With the old marker bytes and the new mapping, release 1.0's RTL aligns and counts every codeword uncorrectable. Unit benches of the receive gearing, the transmit path and the corrector; the model's distribution test.
   * - OWN-30
     - A restart, lock loss, markers that disagree or the occupancy limit that ends alignment inside a pair leave the pair's headers before the loss unmarked. For a restart at about symbol 1004 the pair left with symbols 1004 to 1087 changed and both codewords valid, since the receive registers repeat their last word, so the far end took 240 wrong bits of block 39 as data. The corrector decided the marking at the pair's first beat.
     - serious
     - The delay buffer keeps a bit for each pair that is set when any beat of the pair arrives unaligned before the next pair's start beat, and the corrector marks the whole pair from its first beat when the bit is set. The bit is complete at most 39 beats after the pair's first beat, which leaves the delay buffer about 120 beats later. A loss inside the next pair's start beat costs the earlier pair at most its last 24 parity symbols, which the decoders correct as errors, so that pair leaves whole unless a codeword is uncorrectable. The pair in progress is counted once in PAIRS, its codewords and corrections in any class.
     - ``test=cutpair`` at seeds 1 to 3: 32 restarts taken across the pair and 7 lock losses aimed at symbols 500 and 1004 to 1084; the cut pair must leave with every block header marked and be counted once. Release 1.0's RTL fails all three seeds. Corrector and delay-buffer unit benches with losses at several points of a pair.
   * - OWN-31
     - When a PMA receive lane slips by one bit, three of its PCS lanes carry their neighbours' markers exactly where they predict their own. A locked lane checked only the CM bits, so those lanes kept their old numbers, the fourth locked again on a number still held, and deskew waited with every lane locked (STATUS 0xFFFF0000) until software restarted it. Two exchanged lanes of equal skew stayed aligned and every pair left marked.
     - serious
     - A locked lane's marker matches only when one CM half is exact and its UM0 is the lane's own or its UM3 the complement. A marker with another number counts as a failed marker, three in a row drop lock, and deskew aligns after the relock. A bit error in one UM byte costs nothing.
     - ``test=bitslip`` at seeds 1 and 2: the slip, then two lanes exchanged; the lanes with other numbers must read unlocked from their third marker, and the block must align again within 15 marker periods and pass pairs as sent. Release 1.0's RTL fails both seeds. Marker-lock and deskew unit benches.
   * - OWN-32
     - A ring reset one to seven clk_ring cycles after a SNAPSHOT write cleared complete after the line end had copied the counters and restarted them, so that copy could never be read and the next request overwrote it. The events between the snapshot read before and the copy were in no snapshot.
     - minor
     - Both ends hold their handshake toggles from the ring reset on. A copy that the line end took for the last request, and from which no counter was read, is kept, and the first SNAPSHOT write after the reset completes at once with it.
     - ``test=snapringreset``: ring resets 0 to 7 clk_ring cycles after a SNAPSHOT write on traffic with corrections, every event found once in the snapshots read afterwards. Release 1.0's RTL fails offsets 1 to 7. Ring unit bench.
   * - OWN-33
     - A counter read latched between the second and third clk_line edges after rst_line_n fell returned the live count, because the snapshot bank's clock gate opened while its reset was low and the ring end served reads from it with nothing synchronized. In silicon the read could also catch the 32 bits changing.
     - minor
     - The bank changes only at a copy that answers a request, and the ring end serves counter reads only while its own valid bit, set by the synchronized acknowledge and cleared by a new request, a ring reset or the synchronized datapath reset, is set. A read returns the last snapshot or 0.
     - ``test=resetread``: rst_line_n falls 0 to 23 clk_line edges before a PAIRS read latches; every read returns the last snapshot or 0. Release 1.0's RTL returns the live count at two edges. Ring and counters unit benches.
   * - OWN-34
     - In a datapath reset the value of AM_PERIOD in use was loaded from the clk_ring register at every clk_q edge, with no synchronizer. A write whose bits arrive at the last clk_q edge in reset can leave a mix of the old and new value in use (0x1400 or 0x0000 for 0x1000 to 0x0400), so marker lock never confirms.
     - minor
     - An AM_PERIOD write flips a toggle whose synchronized copy loads a clk_q copy of the register two clk_q cycles later, and the value in use is loaded only from that copy. The sign-off crossing reasons for the register, its copy and the read-back state what holds.
     - Ring unit bench: the crossing's bits are unknown for one clk_q cycle after each change, the datapath reset released from 6 ns before to 16 ns after a write, and the value in use must be the old or the new period. Release 1.0's RTL leaves the value in use unknown in 322 clk_q cycles. A top-level case that forced the ring register's bits to arrive one at a time failed on release 1.0's RTL and passed after the fix, but it is not kept, because the top-level bench must not reach inside the design.
