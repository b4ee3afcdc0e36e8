RS(544,514) FEC retimer: specification
======================================

The block ``rsfec`` carries one 400G flow on the line side of an optical-module DSP.
Four 106.25 Gb/s PMA lanes arrive, are split into 16 PCS lanes, locked on their
alignment markers, deskewed and reordered. Two RS(544,514) decoders correct every
codeword pair, the retimer regenerates markers and parity, and the flow leaves on four
PMA lanes. Codeword pairs that cannot be corrected leave with their block headers
corrupted, so the far end sees valid parity and error blocks. It is one flat ASAP7 level
with 19 SRAM macros, clocked at 1.518 GHz.

This document is the specification. Port and register behaviour is in the interface
specification (RS(544,514) FEC retimer: interface), the review findings in the design
review record, and the integration notes cover the floorplan and views.

Rates
-----

The PMA delivers 280 bits per lane in every clk_q cycle, with no valid signal.

============================  ============================================================
Quantity                      Value
============================  ============================================================
PCS lane                      70 bits (7 symbols) per clk_q cycle, 26.5625 Gb/s
codeword pair                 1,088 symbols, codewords A and B interleaved (A0 B0 A1 B1 ...)
datapath                      28 symbols (280 bits) per clk_line cycle, 425.0 Gb/s
pair period                   38.857 clk_line cycles (25.6 ns); 7 pairs every 272 cycles
decoder load                  14 symbols per cycle each; decoder 0 takes codeword A
============================  ============================================================

Symbols and codewords
---------------------

The field is GF(2^10) with p(x) = x^10 + x^3 + 1 and primitive element alpha = x.
Bit i of a symbol is the coefficient of alpha^i, and bit 0 is the first bit in time.
A codeword has 544 symbols c[0] to c[543]. Symbol c[0] is the coefficient of x^543
and goes first. The generator polynomial g(x) has the roots alpha^0 to alpha^29, so
c[514] to c[543] are the coefficients of m(x) x^30 mod g(x), highest degree first.
Syndromes are S_j = r(alpha^j) for j = 0 to 29. The model (model/rs.py) states the
solver's scaling, the error value formula and the rule that declares a codeword
uncorrectable.

Pair symbol k belongs to codeword A (symbol k/2) when k is even and to codeword B when
k is odd. A pair is sent as 68 rows of 16 symbols, one symbol per PCS lane. Pair symbol
k = 16r + c lies in row r and column c, and it travels on lane c in even rows and on
lane c XOR 1 in odd rows. Lanes 2j and 2j+1 therefore carry symbol 8r+j of codewords A
and B in even rows and of B and A in odd rows, and every lane carries 34 symbols of each
codeword in a pair. For example, row 1 starts with pair symbols 16 and 17 (A8 and B8),
which travel on lanes 1 and 0.

This is the symbol distribution of IEEE 802.3 Clause 119 (119.2.4.7) as the clause's
public reference models implement it. It has not been checked against the standard's
text.

Framing
-------

A pair's message is its symbols 0 to 1027, read as 10,280 bits in time order (pair bit
m is bit m mod 10 of pair symbol m/10). Symbols 1028 to 1087 are parity. The message is
40 blocks of 257 bits, block n at bits 257n to 257n+256; the first five bits of a block
are its header.

An AM pair starts an alignment period. Its first 1,920 message bits (rows 0 to 11) are
the marker group, placed so that every lane's first 12 symbols are its own 120-bit
marker. Marker symbol t of lane i is pair symbol 16t + i for even t and 16t + (i XOR 1)
for odd t, which is the marker mapping of Clause 119 (119.2.4.4) as the same reference
models read it. The next 136 bits are the pad, and data blocks 8 to 39 follow, so
an AM pair has 32 data blocks and a plain pair 40. The pad is carried through unchanged.

The period is P pairs: 4,096 after reset and set by the AM_PERIOD register (interface
specification), so that simulation can use short periods. On a lane one period is
680 P bits. That is exactly 17 P deskew entries of 40 bits, but not a whole number of
70-bit clk_q words: at P = 4,096 the marker moves on by 50 bits within the word every
period. The marker start therefore always keeps the same offset modulo 10 within the
word, and marker lock predicts the next marker by counting lane symbols.

Each marker is CM0, CM1, CM2, UP0, CM3, CM4, CM5, UP1, UM0, UM1, UM2, UP2, UM3, UM4,
UM5, each byte sent least significant bit first. CM0 to CM2 are 0x9A, 0x4A and 0x26 on
every lane, CM3 to CM5 their complements, and UM3 to UM5 the complements of UM0 to UM2.

.. list-table:: Lane-specific marker bytes (IEEE 802.3, Table 119-2)
   :header-rows: 1

   * - Lane
     - UP0
     - UP1
     - UP2
     - UM0
     - UM1
     - UM2
   * - 0
     - 0xB6
     - 0xD9
     - 0x26
     - 0x01
     - 0x71
     - 0xF3
   * - 1
     - 0x04
     - 0x67
     - 0x98
     - 0x5A
     - 0xDE
     - 0x7E
   * - 2
     - 0x46
     - 0xFE
     - 0x01
     - 0x3E
     - 0xF3
     - 0x56
   * - 3
     - 0x5A
     - 0x84
     - 0x7B
     - 0x86
     - 0x80
     - 0xD0
   * - 4
     - 0xE1
     - 0x19
     - 0xE6
     - 0x2A
     - 0x51
     - 0xF2
   * - 5
     - 0xF2
     - 0x4E
     - 0xB1
     - 0x12
     - 0x4F
     - 0xD1
   * - 6
     - 0x3D
     - 0xEE
     - 0x11
     - 0x42
     - 0x9C
     - 0xA1
   * - 7
     - 0x22
     - 0x32
     - 0xCD
     - 0xD6
     - 0x76
     - 0x5B
   * - 8
     - 0x60
     - 0x9F
     - 0x60
     - 0xE1
     - 0x73
     - 0x75
   * - 9
     - 0x6B
     - 0xA2
     - 0x5D
     - 0x71
     - 0xC4
     - 0x3C
   * - 10
     - 0xFA
     - 0x04
     - 0xFB
     - 0x95
     - 0xEB
     - 0xD8
   * - 11
     - 0x6C
     - 0x71
     - 0x8E
     - 0x22
     - 0x66
     - 0x38
   * - 12
     - 0x18
     - 0x5B
     - 0xA4
     - 0xA2
     - 0xF6
     - 0x95
   * - 13
     - 0x14
     - 0xCC
     - 0x33
     - 0x31
     - 0x97
     - 0xC3
   * - 14
     - 0xD0
     - 0xB1
     - 0x4E
     - 0xCA
     - 0xFB
     - 0xA6
   * - 15
     - 0xB4
     - 0x56
     - 0xA9
     - 0xA6
     - 0xBA
     - 0x79

UP2 is the complement of UP1 on every lane, and every lane has its own UM0. The UM0
bytes of lanes 11 and 12 (0x22 and 0xA2) differ in only one bit.

Scrambling and error marking
----------------------------

The far end scrambles its data blocks with 1 + x^39 + x^58 before it adds markers and
parity. The scrambled stream is the sequence of data-block bits of consecutive pairs,
with markers, pad and parity left out; its descrambler computes
d[n] = s[n] + s[n-39] + s[n-58] over that stream.

When either codeword of a pair is uncorrectable, or the pair did not arrive aligned, the
retimer replaces the five header bits of every data block of the pair. Each forced bit
is s[n] = t + s[n-39] + s[n-58], where t is 0 for the first header bit and 1 for the
other four, and s are the bits as transmitted. The far end's descrambler then yields
the header 0, 1, 1, 1, 1, which no valid block has. Bits n-39 and n-58 always lie in
the payload of the previous data block, which the marking never changes. For the first
data block of a pair (block 0, or block 8 of an AM pair) they reach back into the last
58 message bits of the previous pair. This reading of Clause 119 has not been checked
against the standard's text.
When the first aligned pair after an alignment is marked, the header bits of its first
data block are free, because the pair before it was cut short.

A pair that starts aligned and loses alignment before the beat in which the next pair
starts did not arrive aligned, so every header of it is marked, those that passed before
the loss too. The decisions can't be trusted for such a pair. For example, a restart
that takes effect at pair symbol 1004 leaves symbols 1004 to 1087 changed, and the
decoders may still find both codewords correctable, because the receive registers repeat
their last word after the loss. The delay buffer keeps one bit a pair that tells the
corrector at the pair's first beat (see Delay buffer). Alignment that ends in the next
pair's start beat costs the pair before it at most its last 24 parity symbols, 12 a
codeword. The decoders take those as errors, and the encoders regenerate the parity, so
that pair is sent unmarked unless a codeword is found uncorrectable.

While the receive side is not aligned, the retimer sends framed error pairs: the
message is all zeros before marking, markers are inserted on schedule, and parity is
valid.

Lanes
-----

``pma_rx_data`` bit 280j + b (bit 280j first in time) goes to PCS lane 4j + (b mod 4),
as that lane's bit b/4 of the clk_q cycle. Before lock these are physical lanes; marker
lock finds each one's logical number. Transmit uses the same map with logical lanes, so
``pma_tx_data`` bit 280j + b is bit b/4 of logical lane 4j + (b mod 4), and the block
adds no skew between transmit lanes.

Clocks
------

==========  ===============================  ==========  =============================================  ===================
Clock       Source                           Period      Clocks                                         Setup uncertainty
==========  ===============================  ==========  =============================================  ===================
clk_line    port, from the clock unit        658.8 ps    decoders, delay buffer, corrector, framing,    20 ps
                                                         encoders, counters
clk_h       divide by 2 of clk_line          1,317.6 ps  lane gearboxes, deskew buffers, reorder        40 ps
clk_q       divide by 4 of clk_line          2,635.2 ps  PMA ports, demux, marker lock, marker          80 ps
                                                         insertion, transmit mux
clk_ring    port, from the control hub       4,000 ps    register ring, configuration, shadow reads     120 ps
==========  ===============================  ==========  =============================================  ===================

One two-bit count on clk_line enables two clock gates on clk_line: the clk_h gate
passes every second pulse and the clk_q gate every fourth, both on the edge where the
count wraps to 0, so every clk_q rising edge is also a clk_h rising edge. The generated
clocks are defined on the gates' outputs with the edges of that waveform (a high phase
of one clk_line pulse, then two or four clk_line periods), and clk_line leaves through a
buffer of about a gate's delay. Because all three clocks leave the root through one
cell each, a flop on any of them sees the same edge in simulation as in silicon; divided
clocks taken from flop outputs would let an RTL simulation read data one cycle early
across every crossing. Every path among clk_line, clk_h and clk_q is timed with no
exception. clk_ring is asynchronous to the others.

The datapath knows each cycle's place within clk_q from ``line_phase`` (clk_line: 0 in
the cycle that begins at a clk_q rising edge, then 1, 2, 3) and ``h_phase`` (clk_h: 0 in
the cycle that begins at a clk_q rising edge).

Sync pulse
~~~~~~~~~~

``sync_in`` comes from the clock unit, which gives the same pulse to the PMA gearboxes.
It is high for one clk_line cycle, at a multiple of four cycles from the previous pulse.
If the clk_line rising edge that samples it high is edge S, clk_q and clk_h rise on edge
S + 1, and the gearboxes' clk_q does the same, so that both ends see the same clk_q
edges.

A sync pulse holds the count by keeping both gates closed, so a held cycle simply
passes no divided pulse. The count is not reset by ``rst_line_n``. While the datapath is in reset a pulse loads
the count, so the phase is right from the first cycle after reset. Out of reset a pulse
that finds the count out of phase holds it until the phases agree, which stretches
clk_h and clk_q cycles by up to three clk_line cycles and never shortens them, and sets
the sticky PHASE_SLIP status. The datapath must then be reset. At power-up the count is
unknown until the first pulse, so ``rst_line_n`` must stay low until one pulse has been
sampled.

Test mode
~~~~~~~~~

With ``test_mode`` high the clock gates' test enables pass every clk_line pulse to the
clk_h and clk_q branches, so every scan chain shifts at the tester's rate, and the reset
synchronizers pass the reset ports straight through. The divider flops and the
asynchronous first stages of the reset synchronizers are the only flops outside the
chains.

Resets
------

``rst_line_n`` resets the clk_line, clk_h and clk_q domains and ``rst_ring_n`` the
ring domain. Both assert asynchronously into a synchronizer in each domain and release
on that domain's second clock edge. Control flops have a synchronous reset; datapath
flops have none, because ASAP7 scan flops have no asynchronous pins.

============  ===========================  ==========================================================
Reset         Minimum low time             A reset of this domain alone
============  ===========================  ==========================================================
rst_line_n    64 clk_line cycles (42 ns)   Lock, deskew, framing and counters restart. The ring keeps
                                           its registers; a snapshot requested before or during the
                                           reset completes with the in-reset bit set. The divider keeps
                                           its phase. The transmit side sends framed error pairs until
                                           the receive side is aligned again.
rst_ring_n    4 clk_ring cycles (16 ns)    The ring registers return to their reset values and the
                                           snapshot handshake clears at both ends, but a counter copy
                                           that software has not read is kept for the next SNAPSHOT
                                           write. The datapath keeps running on the configuration it
                                           uses. Flits pass through unchanged, and the node decodes no
                                           header until two idle flits have passed after the release.
============  ===========================  ==========================================================

The minimum of ``rst_line_n`` covers two clk_q edges of the slowest synchronizer (8
cycles), the 30-entry deskew window and the control pipelines with margin. The minimum
of ``rst_ring_n`` covers the ring synchronizer, the clk_line synchronizer that carries the
ring reset to the snapshot handshake, and the way back of the acknowledge that the
clk_line end holds from that moment. The ring end compares it with its own last request
on its last reset edge, at least five clk_ring cycles after its synchronized reset falls,
and the held acknowledge has settled three cycles after that fall.

Modes
-----

``func`` is the functional mode. ``shift`` is scan shift at 100 MHz with
``test_mode`` = 1 and ``scan_en`` = 1. Clock gates (ICG cells behind the ``clock_gate``
wrapper, test enable on ``scan_en``) stand on every register bank with an enable.

Datapath
--------

The beat stream
~~~~~~~~~~~~~~~

From ``rx_interleave`` to ``tx_stripe`` the flow is a stream of beats, one per
clk_line cycle and never idle. Beat symbol s (bits 10s to 10s+9) is stream symbol
28n + s of beat n. Each beat has six flag bits:

=========  ===============  =============================================================
Bits       Name             Meaning
=========  ===============  =============================================================
2:0        pair_offset      with pair_start: the new pair's symbol 0 is beat symbol 4 x pair_offset
3          pair_start       a pair starts in this beat
4          am_pair          with pair_start: the new pair is an AM pair
5          aligned          the beat carries deskewed data
=========  ===============  =============================================================

The stream keeps column order: the beat in a cycle with line_phase = k starts at a stream
symbol index congruent to 12k modulo 16, so beat symbol s of that beat is in column
(12k + s) mod 16. Every delay between ``rx_interleave`` and ``tx_stripe`` is a multiple
of four cycles, which keeps this true.

While not aligned, ``rx_interleave`` keeps the pair and AM cadence running from its own
counters, and the corrector sends framed error pairs. Alignment restarts the cadence, so
the transmit side sends one truncated pair at that moment.

Receive units
~~~~~~~~~~~~~

==================  ========  =====================================================================
Unit                Clock     Function
==================  ========  =====================================================================
rx_demux            clk_q     registers the 1,120 input bits and splits them into 16 lanes of 70 bits
am_lock (x16)       clk_q     aligns symbols, finds and confirms markers, takes the lane number
lane_gearbox (x16)  clk_h     takes 7 symbols per clk_q and writes 4-symbol entries aligned to the marker
deskew              clk_h     16 buffers; starts all reads at their markers once the last lane's is in
lane_reorder        clk_h     16 x 16 crossbar from physical to logical lane
rx_interleave       clk_h to  64 pair-ordered symbols per entry set, 56 per clk_h, two beats per clk_h
                    clk_line  into clk_line, with the beat flags
==================  ========  =====================================================================

Marker lock searches one symbol alignment (the bit offset modulo 10) at a time for one
period, checking the CM bits at all seven symbol positions of each word. A candidate
matches when CM0 to CM2 or CM3 to CM5 are exact, which tolerates any errors confined to
one half, and it carries a lane number when its UM0 is in the table and UM3 is the
complement. The next marker is then expected exactly 68 P symbols later. When it
matches too and carries the same number, the lane is locked on that number.

A locked lane tags the marker at every predicted position and checks it there. The
marker matches when CM0 to CM2 or CM3 to CM5 are exact and either UM0 is the lane's own
UM0 or UM3 is its complement. A marker with another lane's number fails both UM tests,
so it counts as a failed marker just like one with broken CM bits, while a bit error in
one UM byte costs nothing. The lane loses lock after three predicted markers in a row
fail, and its search starts again at the bit offset it had. For example, when a PMA
lane slips by one bit, three of its PCS lanes carry their neighbours' markers exactly
where they predict their own. Those three lose lock at the third marker after the slip
and lock again on their new numbers, and the fourth loses its markers and finds them
again one bit later.

Where two lanes' UM0 bytes differ in one bit, two bit errors at the same place in UM0
and UM3 give the other lane's number. A number is therefore taken only when two markers
in a row agree on it, and a lane locked on a wrong one loses it at the next three
markers.

Deskew starts reading when every lane is locked, the 16 lanes hold 16 different numbers,
and one marker group has been written within the skew window. While two lanes hold the
same number, deskew waits. With a far end that sends each number once, one of the two
lanes then receives markers with another number, so marker lock drops it within three
markers, and deskew aligns at the first complete marker group after that lane locks
again.
With error-free markers the receive side is aligned within 16 alignment periods after
``rst_line_n`` rises or a restart takes effect.

Decoders
~~~~~~~~

Decoder 0 takes the even beat symbols and decoder 1 the odd ones, 14 symbols a cycle,
slice symbol t being beat symbol 2t + d. A pair that starts at beat offset 4q starts
both codewords at slice position 2q. Each decoder is a ``syndrome`` unit, an ``ribm``
solver and a ``chien_forney`` unit, all at fixed latency, so the decision and the error
values of each codeword reach the corrector exactly when the codeword leaves the delay
buffer. Each codeword carries a bank tag, the parity of its start boundary since reset,
from the syndrome unit through the solver to the Chien unit, whose release side counts
boundaries the same way in the delayed stream. A short codeword, such as the one that
alignment cuts off, can make the solver drop a result, and the tag keeps the following
codewords in their banks.

=============  ====================================================================================
Unit           Function
=============  ====================================================================================
syndrome       30 syndromes from 14 symbols a cycle; at a boundary the prefix belongs to the ending
               codeword and the suffix to the new one, and the ending one is corrected by
               alpha^(-(14-b)j)
ribm           46 processing elements, one step a cycle, 30 steps
chien_forney   roots at 16 codeword-aligned positions a cycle, error values from one shared
               inverter, released as 14-symbol error slices aligned to the delayed stream
=============  ====================================================================================

Transmit units
~~~~~~~~~~~~~~

=============  ==========  ================================================================================
Unit           Clock       Function
=============  ==========  ================================================================================
cw_delay       clk_line    three single-port macros in lockstep; 560-bit lines, writes on even and reads on
                           odd cycles; delays every beat and its flags by D cycles
corrector      clk_line    adds the error slices, marks uncorrectable and unaligned pairs, counts
tx_frame       clk_line    zeroes the marker positions of AM pairs for the encoders
rs_encoder x2  clk_line    parity of each codeword at 14 symbols a cycle, slices aligned to the message end;
                           in AM pairs the markers' fixed parity contribution is added
tx_stripe      clk_line    four beats into one 1,120-bit clk_q word in lane order
               to clk_q
am_insert      clk_q       writes the regenerated markers into the clk_q word
tx_mux         clk_q       bit-multiplexes 16 lanes onto four PMA lanes and registers the outputs
=============  ==========  ================================================================================

Memories
--------

=========================  =====================  =====  ========  ================================================
Use                        Macro                  Count  Clock     Organization
=========================  =====================  =====  ========  ================================================
deskew, one per lane       fakeregfile_32x46      16     clk_h     32 entries of 4 symbols (40 bits) and a marker
                           (1R1W)                                  tag, written in 7 of 8 clk_h cycles
codeword delay buffer      fakeram7_64x256        3      clk_line  64 lines of 560 data bits and 12 flag bits across
                           (single port)                           the three
=========================  =====================  =====  ========  ================================================

Deskew depth
~~~~~~~~~~~~

A lane carries 26.5625 Gb/s, so 38 ns of skew is 1,009 bits, or 25.2 entries of 40 bits
(one entry is 1.506 ns). The last lane's marker entry can be written one clk_h cycle
late, and the earliest lane holds its own marker entry too, so the occupancy reaches
about 27 entries. The control adds at most two entries of latency between the last
lane's marker write and the first read, which keeps the occupancy at 30 or less of the
32 entries.

Delay buffer
~~~~~~~~~~~~

The buffer holds 128 beats. The delay D must cover the time from a pair's first symbol
until both decoders have decided it, because the marking reaches back to the pair's
first block. Counting from the slice E in which a codeword's last symbol reaches the
syndrome unit, the syndromes are done at E+9 (the ending codeword is rescaled in up to
six steps of alpha^(-2j)), the solver takes 32 cycles (E+41), and the Chien search of
34 cycles at 16 positions gives the decision from E+78. A codeword starts 38 or 39
slices before E, so D must be at least 39 + 78 = 117. D is 120, the next multiple of
four, which leaves three cycles. Error values come from one shared inverter, one root a
cycle, and the search cycles that hold roots wait for it in a queue. The queue is longest
when a codeword has 15 roots in its last search cycle, which hold the inverter for 15
cycles while the next codeword, 38 slices later, adds a root in each of its first ten
search cycles. That makes 11 entries. The queue has 16, which also covers solver results
as close together as the 34-cycle search. The values reach their bank at least ten
cycles before their symbols leave the buffer, even for 15 roots at the end of a codeword
and for the roots of the next codeword that wait behind them. Two result banks suffice:
a codeword's bank is last read at E+120 and is reused no earlier than E+126. The Chien
unit bench asserts both conditions at the worst offset and at the longest queue, and
D = 116 fails it.

Beside the lines the buffer keeps one bit a pair, set when a beat of the pair ahead of
the next pair's start beat arrives unaligned. The bit is complete when the next pair
starts, at most 39 beats after the pair's own start, and it is read when the pair's first
beat leaves D = 120 beats after it came in, so it is always ready. The bits wait in a
queue of four entries. A pair's bit waits from the next pair's start until its own first
beat leaves, so every waiting pair and the pair after it have started within the last D
beats. Whole pairs start 38.86 beats apart, so three waiting pairs fit. The only shorter
pair is the one that alignment cuts short where it begins, which happens at a marker,
at least eight pairs after the last such pair. That makes four. The delay buffer unit
bench reaches four waiting pairs at D = 124 with a one-beat pair.

From the buffer output to ``tx_stripe`` the corrector adds four cycles, ``tx_frame``
none and the encoders four, so the whole delay from ``rx_interleave`` is 128 cycles and
keeps the column order.

Size
----

The block is built with two decoders, and the number of decoders (the requirements'
sizing parameter) stays at 2. The two-decoder level ran a whole sign-off on this machine
(whole-3, largest process 20.9 GB at four jobs), so the one reason that the requirements
give for going below two does not arise. One decoder would also be a different product:
a 200G flow on two PMA lanes and 8 PCS lanes with 11 macros, where the requirements name
four PMA lanes, 16 lane buffers and 19 macros for this block. The requirements' 86,000
placed cells are therefore an estimate, and the planned size is the count measured
below. No logic was added or trimmed for size.

.. list-table:: Size of the level
   :header-rows: 1

   * - Figure
     - Standard cells
     - Also
     - Source
   * - Estimate
     - about 86,000 placed
     - 19 macros
     - requirements
   * - Budget by unit before synthesis
     - about 142,100 synthesized
     - 19 macros
     - this section, below
   * - Planned size, corrected
     - 197,084 synthesized, 228,900 placed
     - 19 macros, 8,280 taps
     - route-6
   * - Measured at synthesis
     - 197,084 (197,103 instances with the macros)
     - 19 macros
     - route-6
   * - Measured in the layout
     - 228,900 placed
     - 8,280 taps, 19 macros
     - route-6
   * - Measured at synthesis, release 2.0
     - 197,937 (197,956 instances with the macros)
     - 19 macros
     - route-10

Release 2.0's RTL synthesizes to 853 more cells than route-6's (route-10): marker lock
grows by 622 for the lane-number check in the locked state, and every other unit
differs by at most 738 cells, up or down (scripts/unit_size.py on route-10's netlist). The
tables below keep the planned size of route-6.

The table below gives the synthesized netlist of route-6 unit by unit, as
scripts/unit_size.py counts it. Cells are standard cells, area is their Liberty area
(non-scan flops, as synthesized), and the share is of all standard cells. Synthesis
flattens the level, so only registers, clock gates and macros keep their unit in their
names. The script counts every other cell in the unit whose registers, macros or output
ports it feeds, an inverter on a register's output (the kit's flops have only an
inverted output) with that register, and a cell that feeds several units with the unit
that feeds it. The 78 cells that neither rule places are top level: the 42 buffers on
the scan outputs, which the RTL ties low, and 36 cells that feed several units and are
fed by several or by none, the two tie cells among them. Counting the register output
inverters with the cells they feed instead moves at most 655 cells of one unit type
(lane_gearbox), so a row is good to about that.

Two units have no register stage at their outputs, and their logic is counted in the
unit that registers it. Since tx_mux is registers only, its row holds am_insert's marker
OR network (2,324 cells) besides its own 1,120 output registers and their 1,120 output
inverters. The rs_encoder row holds tx_frame's zeroing of the marker positions.

.. Generated by scripts/unit_size.py from the synthesized netlist synth.v (sha256 53a93bd6e7bb) and the ASAP7 SS Liberty; do not edit by hand.

====================  =========  ========  =======  ==========  ======  ======
Unit                  Instances  Cells     Flops    Area (um2)  Share   Macros
====================  =========  ========  =======  ==========  ======  ======
clock_reset           1          96        16       14.7        <0.1%
rx_demux              1          1,697     1,120    351.8       0.9%
am_lock               16         15,044    2,080    1,907.5     7.6%
lane_gearbox          16         6,956     1,312    946.8       3.5%
deskew                1          1,482     257      189.0       0.8%    16
lane_reorder          1          6,815     643      954.9       3.5%
rx_interleave         1          4,737     1,569    804.2       2.4%
cw_delay              1          1,234     586      225.0       0.6%    3
syndrome              2          27,294    3,316    4,274.5     13.8%
ribm                  2          41,920    2,612    5,457.8     21.3%
chien_forney          2          47,573    5,800    6,607.4     24.1%
corrector             1          4,349     1,245    682.6       2.2%
tx_frame              1          64        27       11.0        <0.1%
rs_encoder            2          22,029    2,388    3,484.6     11.2%
tx_stripe             1          3,132     1,968    626.8       1.6%
am_insert             1          16        5        2.3         <0.1%
tx_mux                1          4,564     1,120    552.6       2.3%
counters              1          6,837     2,309    1,089.8     3.5%
ring_node             1          925       83       129.3       0.5%
regs                  1          242       83       35.5        0.1%
top level                        78        0        6.9         <0.1%
total                            197,084   28,539   28,355.0    100%    19
====================  =========  ========  =======  ==========  ======  ======

The 28,539 flops take 14,903 output inverters, so registers account for 43,442 cells,
22% of the total. The two decoders (syndrome, ribm, chien_forney) are 116,787 cells,
59% of the total and more than the whole estimate.

Where the count differs
~~~~~~~~~~~~~~~~~~~~~~~

The estimate is one figure with no split by unit. Before synthesis the plan split about
142,100 synthesized cells among the units, 56,100 more than the estimate, and 108,000 of
them were the arithmetic of the decoders and encoders. The design review record has the
finding that the arithmetic was under-budgeted (DR-9). Synthesis then came to 54,984
cells more than the budget, and the layout added 31,816 to synthesis. The table gives
each unit's budget and how far its synthesized count lies from it.

.. list-table:: Synthesized count against the budget, route-6
   :header-rows: 1

   * - Unit
     - Budget
     - Difference
   * - chien_forney x2
     - 12,000 each
     - +23,573
   * - am_lock x16
     - 4,000 in all
     - +11,044
   * - tx_stripe, am_insert and tx_mux
     - 3,200
     - +4,512
   * - syndrome x2
     - 12,000 each
     - +3,294
   * - rx_interleave
     - 1,500
     - +3,237
   * - corrector
     - 2,000
     - +2,349
   * - ribm x2
     - 20,000 each
     - +1,920
   * - lane_reorder
     - 5,000
     - +1,815
   * - rs_encoder x2 and tx_frame
     - 10,000 each and 800
     - +1,293
   * - counters, ring_node and regs
     - 7,000
     - +1,004
   * - deskew
     - 800
     - +682
   * - rx_demux
     - 1,200
     - +497
   * - cw_delay
     - 800
     - +434
   * - top level
     - none
     - +78
   * - clock_reset
     - 300
     - -204
   * - lane_gearbox x16
     - 7,500 in all
     - -544
   * - total
     - 142,100
     - +54,984

Two units carry most of it. A Chien and Forney unit is about 23,800 cells, 2,900 of
them flops. Synthesized alone it was 21,332 cells, of which the release scatter that
aligns the error values to the delayed stream took about 5,600 (trial-units). Marker
lock is 940 cells a lane, 130 of them flops, where the budget allowed 250.

Of the 31,816 cells that the layout adds, 1,956 are clock-tree buffers (clock-tree
report of route-6), where synthesis left only the root buffer and the clock gates. The
others are the port buffers and the buffers and delay cells that placement, the
clock-tree stage and the routing ECO insert for setup, slew, capacitance and hold.

Register ring
-------------

The ring is a daisy chain of 16-bit flits through the DSP's blocks and the control hub,
on clk_ring. The protocol and the register map are in the interface specification.
Every read is served from clk_ring registers or from values that are static while they
are read: status arrives through synchronizers, and counters arrive as a snapshot.

The snapshot bank in clk_line changes only at a copy that answers a request, never in a
datapath reset. The ring end keeps its own valid bit for the bank, set by the synchronized
acknowledge (or by a copy kept through a ring reset) and cleared by the write that sends
the next request, by a ring reset and when it sees a datapath reset, and serves counter
reads only while it is set. Configuration crosses the other way as toggles. A write of
AM_PERIOD flips a toggle, and two clk_q cycles after the toggle reaches the first
synchronizer stage, the clk_q end loads its own copy of the register, from which the value in use is loaded at a restart or in a datapath reset. The
ring register is static from a write until the next write, at least 12 ns later, and the
load comes 5.3 to 10.5 ns after the write, so no flop takes it while it changes.

Floorplan
---------

The outline is an L: a rectangle with its northeast quarter cut out for the clock
unit. Rows, grid and pins stay off the notch. The data flows west to east along the
bottom and up through the northwest quarter.

==========================  =====================================================================
Region                      Contents
==========================  =====================================================================
west strip, full height     PMA receive pins, capture, demux, marker lock and gearboxes
just inside it              the 16 deskew macros in two columns of eight, pin edges east
centre-west                 reorder, interleave and the clk_h to clk_line crossing
northwest quarter, east     decoder 0
centre                      decoder 1
south band, centre          the three delay macros, unrotated
southeast quarter           corrector, framing, encoders, striping; transmit flops along the east edge
notch inner corner          clock unit: divider, clock gates, reset synchronizers; clock root
south edge                  ring and test pins, ring node
==========================  =====================================================================

Signals route on M1 to M7; M8 and M9 carry the power grid.

Outline
~~~~~~~

The outline is sized from the synthesized netlist so that the standard cells start at
62% of the L's core once the macros and their halos are taken out. The die area of the
L's bounding box has a locked goal of at most 80,000 um2. The floorplan computes the
sizes below from the netlist, and these are the figures of route-10.

.. list-table:: Outline of route-10
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells
     - 30,620.4 um2
     - synthesized area (28,534.5 um2) with each flop counted as the scan flop that
       replaces it, the divider's flops excepted
   * - Macros with halos
     - 9,276.1 um2
     - three delay macros of 33.25 x 46.80 um and 16 deskew macros of 6.08 x 16.80 um,
       each with a 2.16 um halo
   * - Taps and end caps
     - 0.5% of the L
     - allowance (route-6 placed 8,280 taps, 241.4 um2 or 0.41%)
   * - L core, asked for
     - 59,065.3 um2
     - 30,620.4 / (0.62 - 0.005) + 9,276.1
   * - Core rectangle
     - 290.52 x 270.54 um
     - the L over 0.75 at a height of 0.93 times the width (291.00 x 270.63 um), each
       half rounded to ten sites (0.54 um) and to a row (0.27 um)
   * - L core, built
     - 58,948.0 um2
     - the rectangle without its northeast quarter of 145.26 x 135.27 um
   * - Die
     - 292.68 x 272.70 um, 79,813.8 um2
     - the core with a margin of 1.08 um on every side, notch from (147.42, 137.43) um

The die area is 79,814 um2 (route-10), 186 um2 inside the goal. The goal leaves little
room: the next step of the rounding, a core of 291.60 x 270.54 um, gives 80,108 um2. The
area moves only with the RTL or the synthesis settings.

The utilization script measured 61.31% over the L at the floorplan (route-10). That is
under 62% because the sizing counts every halo in full, while 660 um2 of halo overlaps
another or lies outside the core. Of that, 342 um2 lies between the two stacked deskew
macros of each of the eight pairs, 156 um2 between the two stacked delay macros, and 162
um2 below the two delay macros that stand on the core's south edge. The macros then take
8,617 um2 of the L core, and the cells and taps (30,859 um2) fill 61.31% of the 50,331
um2 that is left.

Power grid
----------

The grid is sized from the current it carries, against the limit of 3% static drop on
each rail (21 mV of 0.7 V).

Current. The workload draws 0.251 W at TT (run whole-3), 0.359 A on each rail. The L
covers 60,165 um2 (the 79,814 um2 bounding box less the 145.26 x 135.27 um notch), so
the mean current density is 6.0 uA/um2. The 19 macros take about 82 mW of it (whole-3's
power report: 4.3 mW for each deskew buffer, 4.4 mW for each delay macro); a deskew
buffer draws 6.1 mA over 102 um2, ten times the mean density, and these estimates rest
on the macros' stated power and typical-only views.

Resistances. The kit's sheet resistances, in ohm a square: M1 1.268, M2 0.832, M3 0.654,
M4 0.487, M5 0.463, M6 0.380, M7 to M9 0.401; a via cut: V1 to V3 17.2 ohm, V4 and V5
11.8, V6 and V7 8.2, V8 6.3.

Budget and derivation. A strap of one net at pitch p, fed from crossings a distance L
apart, drops J p L\ :sup:`2` / 8 times its resistance per unit length; a mesh fed from
bumps drops about I R\ :sub:`s` / (2 pi) ln(r / r\ :sub:`0`) around each bump, with I the
bump's current, R\ :sub:`s` the mesh's sheet resistance and r the radius of the area it
feeds. At the mean density:

=======================================  ===========================================  ==========  =========
Part                                     Built                                        Derivation  Budget
=======================================  ===========================================  ==========  =========
bumps, M8 and M9 mesh                    1.8 um straps at 10 um a net on both layers  4.9 mV      6 mV
M7 straps and V7                         0.544 um at 10 um, fed every 10 um           0.6 mV      3 mV
M6 straps and V6 (6 cuts)                0.288 um at 4.32 um, fed every 10 um         0.8 mV      3 mV
M5 straps, V5 and the rails' via stacks  0.12 um at 2.16 um; V2 to V4 on each rail    0.5 mV      2 mV
deskew buffers' local density            M5 over each macro onto its M4 pins          (below)     7 mV
total                                                                                             21 mV
=======================================  ===========================================  ==========  =========

The mesh row sets the bump pitch. With 1.8 um straps at a 10 um pitch the mesh has
2.2 ohm a square in each direction. Bumps at a 20 um pitch, VDD and VSS alternating as a
checkerboard, feed 800 um2 each (4.8 mA), for 4.9 mV; at a 40 um pitch each bump feeds
3,200 um2 (19 mA) and the mesh alone would drop 24 mV. The chip therefore feeds the block
from a bump (or bond pad) array at a 20 um pitch over the whole L; each bump lands on the
crossing of its net's M9 and M8 straps nearest its centre. The sign-off configuration's
feed points are that array, generated from the routed grid (make power-sources).
The deskew buffers' local drop is left to the solver; the sign-off ir check judges the
whole grid at the workload's power (figures in the README and the run records).

Feed points must lie on a crossing of the net's own M8 and M9 straps: the first layouts'
VSS points sat about 4 um off their M8 straps, so each one's current ran some 16 um along a
single M9 strap to a via stack, and VSS dropped 21.5% against VDD's 12.1% (whole-3).

Timing plan
-----------

Setup closes at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and
nets and the uncertainties above. Insertion delay is at most 380 ps on clk_line and
450 ps on clk_h and clk_q, with at most 60 ps of skew within each domain and among the
three at crossing registers.

==================================  ===========  ====================
Crossing                            Width        Time allowed
==================================  ===========  ====================
clk_q to clk_h (receive gearing)    1,120 bits   one clk_h period
clk_h to clk_line (deskewed beats)  560 bits     one clk_line period
clk_line to clk_q (transmit)        1,120 bits   one clk_line period
clk_ring to the others              status,      synchronizers and qualified copies,
                                    snapshot,    bounded by set_max_delay
                                    AM_PERIOD
==================================  ===========  ====================

Insertion delay
~~~~~~~~~~~~~~~

All three synchronous clocks leave the root at the notch's inner corner through one cell
each (Clocks), so their trees start together. The farthest sinks, at the core's
southwest, northwest and southeast corners, are 280.3 um (Manhattan) from the notch's
inner corner on the route-6 outline. clk_line sets the depth. It has 19,425 sinks
against 3,530 on clk_h and 5,473 on clk_q, and at route-6 its tree had 9 to 10 levels
against 5 to 8 and 6 (clock-tree report).

The targets follow from the limits:

- clk_line reaches its latest sink within 380 ps at SS. With up to 60 ps of skew in the
  domain, its earliest sink must arrive by 320 ps.
- clk_h and clk_q aim at clk_line's latency at the crossing registers, because the three
  must agree there within 60 ps. That holds their crossing registers to 440 ps at
  most, so their own limit of 450 ps binds only their other sinks.
- All three are kept as short as the distance allows, because insertion costs margin
  twice. The 5% OCV derate takes 5% of both the launch and the capture insertion from
  every crossing, since the trees split at the root and share almost no common path.
  And sync_in, whose minimum input delay is 0 at the clk_line pin, needs as much data
  delay as the insertion at its three capture registers (OWN-7 in the design review
  record).

At route-6 the clk_line sinks arrived between 265.2 and 303.3 ps at SS, and the spread
of the three clocks at crossing registers was 46.4 ps at SS and 28.7 ps at FF
(clock-tree report).

Crossing margins
~~~~~~~~~~~~~~~~

Out of the time that its relation allows, a crossing path at SS gives up the capturing
clock's setup uncertainty, up to 60 ps of skew among the three clocks, and the OCV on
both trees. At the route-6 latencies at crossing registers (295.5 ps on clk_line, 263.8
ps on clk_h and clk_q) the OCV takes about 28 ps. What is left covers the launch flop's
clock-to-output, the wires and logic, and the capture flop's setup time.

.. list-table:: Setup margins of the crossings at SS (ps)
   :header-rows: 1

   * - Crossing
     - Allowed
     - Setup uncertainty
     - Skew
     - OCV
     - Left
     - Worst setup slack, route-6
   * - clk_q to clk_h
     - 1,317.6
     - 40
     - 60
     - 28
     - 1,189.6
     - +466.1
   * - clk_h to clk_line
     - 658.8
     - 20
     - 60
     - 28
     - 550.8
     - +355.5
   * - clk_line to clk_q
     - 658.8
     - 80
     - 60
     - 28
     - 490.8
     - +157.6

Hold is checked on the same edge. The data must then outlast the capture flop's hold
time by the hold uncertainty of 10 ps, up to 60 ps of skew and the OCV, which is about
18 ps at FF (5% of about 180 ps on each tree), or about 88 ps in all. The scan flop's
clock-to-output at FF is 33 to 47 ps (20 ps clock slew, 1.4 to 5.8 fF load), so hold
repair pads the crossings. At route-6 the worst crossing hold was +45.1 ps at SS and
+13.1 ps at FF, scan paths included (crossing report).

Measured on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout that whole-4 judged is route-8. Its clock-tree report (make
clock-tree-report, one mode and corner a session, extracted parasitics) gives, in ps:

.. list-table:: Insertion delay and skew, route-8 (ps)
   :header-rows: 1

   * - Clock
     - func SS
     - func FF
     - shift SS
     - shift FF
     - Limit (insertion, skew)
   * - clk_line
     - 284.6 to 310.4, skew 25.8
     - 182.7 to 203.9, skew 21.2
     - as func
     - as func
     - 380, 60
   * - clk_h
     - 242.1 to 280.5, skew 38.4
     - 158.0 to 182.6, skew 24.6
     - as func
     - as func
     - 450, 60
   * - clk_q
     - 258.4 to 274.8, skew 16.4
     - 166.1 to 184.3, skew 18.2
     - as func
     - as func
     - 450, 60
   * - clk_ring
     - 94.1 to 96.3, skew 2.3
     - 63.0 to 65.9, skew 2.9
     - as func
     - as func
     - none, 60
   * - spread at crossing registers
     - 47.2
     - 35.0
     - 47.2
     - 35.0
     - 60

In shift mode the three branches are one clock, clk_line, whose 28,428 sinks arrive
between 242.1 and 310.4 ps at SS (68.3 ps) and between 158.0 and 203.9 ps at FF
(45.8 ps); no skew limit is set for the shift clock as a whole, and shift hold is met.

The crossing report (make crossing-report, functional mode, extracted parasitics) gives
the worst slack of each direction over all register endpoints and, in brackets, over the
functional data pins alone (scan inputs left out); a dash marks a direction with scan
paths only:

.. list-table:: Crossing slack, route-8 (ps)
   :header-rows: 1

   * - Direction
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - clk_line to clk_h
     - +283.6 (+432.2)
     - +39.3 (+50.8)
     - +424.3 (+509.2)
     - +15.8 (+24.4)
   * - clk_line to clk_q
     - +119.4 (+119.4)
     - +42.8 (+45.8)
     - +317.1 (+317.1)
     - +13.0 (+13.0)
   * - clk_h to clk_line
     - +168.9 (+328.3)
     - +56.5 (+56.5)
     - +366.4 (+473.4)
     - +21.4 (+21.4)
   * - clk_h to clk_q
     - +992.9 (-)
     - +66.5 (-)
     - +1,109.3 (-)
     - +22.3 (-)
   * - clk_q to clk_line
     - +380.1 (-)
     - +57.5 (-)
     - +504.2 (-)
     - +20.6 (-)
   * - clk_q to clk_h
     - +442.0 (+442.0)
     - +42.0 (+42.0)
     - +840.0 (+840.0)
     - +21.6 (+21.6)

The reports as printed are in the run records' excerpts (route-8).
