Runs
====

One row per run that decided something. Stage is the last stage reached; slack is at
SS with 5% OCV and the specification's uncertainties, ideal clocks before the clock
tree; area is the standard-cell area from synthesis. Records of the runs follow the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - trial-units
     - bd62934 and earlier
     - unit synthesis
     - see record
     -
     -
     -
     -
     - see record
     -
   * - place-1
     - 3fbb634 (RTL of 09:31)
     - placement
     - -84.0
     - -826.9
     - +2.7
     - 0
     - not run
     - 187,123 synthesized, 196,808 placed
     - 33,200
   * - place-2
     - see record
     - placement
     - -23.4
     - see record
     - +9.9
     - not run
     - not run
     - 185,889 synthesized, 203,974 placed
     - 33,008
   * - place-3
     - see record
     - placement
     - -48.7
     - see record
     - +10.0
     - not run
     - not run
     - 191,736 synthesized
     - see record
   * - equiv-1
     - 3fbb634
     - equivalence, full design
     - 
     -
     -
     -
     -
     - 187,123
     -

trial-units: unit synthesis and the decoder count
-------------------------------------------------

Each unit was synthesized alone at SS (LVT, RVT and SLVT libraries, same polarity,
658.8 ps for clk_line units) before integration, as the review finding DR-9 asks.

===================  ==============  ==========  =============================================
Unit                 Cells           Registers   Note
===================  ==============  ==========  =============================================
ribm                 20,995          1,305       meets 470 ps at synthesis; SLVT 11.7%
syndrome             13,200          1,655       12,214 after the XOR-mask rewrite
chien_forney         21,332          2,631       over its 14k aim (release scatter 5.6k)
rs_encoder           11,664          1,194       feedback matrix about 8k
rx_demux             2,240           1,120       one inverter per flop (QN-only flops)
am_lock (each)       908             130         x16
lane_gearbox (each)  350             82          x16
deskew               1,356           257         plus 16 macros
lane_reorder         8,138           643         16 x 16 x 40-bit crossbar
rx_interleave        5,064           1,564
cw_delay             1,208           586         plus 3 macros
corrector            4,581           1,245
counters             6,402           2,309
tx_frame             959             317
tx_stripe            3,963           1,968
am_insert            1,648           5
tx_mux               2,240           1,120
===================  ==============  ==========  =============================================

The decoders alone (syndrome, solver, Chien and Forney) are about 55,000 cells each,
and the whole block synthesized to 187,123 cells (place-1). That is 1.7 times the
machine's sign-off capacity of about 110,000 synthesized cells in one level, and the
sizing rule therefore selects one decoder (a 200G flow on 8 lanes, about 40% fewer
cells). The one-decoder build is not made yet: the specification has first to settle
the 200G framing against IEEE 802.3 Clause 119 (DR-15), and the syndrome, Chien and
encoder units need their one-decoder form. The two-decoder design stays the built
one until then, and the size stands open in signoff/pending.

Every register costs about two cells, because the kit's flops have only an inverted
output and synthesis keeps register polarity for the equivalence checks.

place-1: first placement of the full design
-------------------------------------------

Synthesis 210 s, floorplan 12 s, placement 88 s on 4 threads. The die is
280.80 x 261.36 um with the notch from (141.48, 131.76); utilization over the L core is
67.3% after placement. Global routing of the placed design showed no overflow (M4 34.8%,
M3 33.1%, M6 30.9%). The worst setup path (-84.0 ps) ends at a live counter register in
the counters unit; no timing repair had run yet. `signoff run --early` on the placed
DEF passed sdc, constrained, exceptions and placement (11 minutes). The floorplan check
failed only the chain length: 40 chains gave 722 flops each against 700, so the RTL now
has 42 scan ports.

place-2: placement of the integrated RTL
----------------------------------------

The same flow on the RTL after the syndrome rewrite and the transmit-delay fix:
synthesis 146 s (185,889 cells, 28,001 registers, 33,008 um2; the synthesis estimate
showed -129.8 ps), floorplan 8 s, placement 77 s. After placement the worst setup slack
at SS is -23.4 ps and the worst hold slack +9.9 ps, with ideal clocks; utilization over
the L is 67.4% (36,266 of 53,843 um2). That meets the trial-netlist aim of about -33 ps.
The floorplan check failed only the scan chains (714 flops each in 39 line chains), so
the flow now stitches 42 chains.

place-3: placement with the clock gates and 42 chains
------------------------------------------------------

With the divided clocks on clock gates and the bank tag, placement first showed
-1,232 ps: the SDCs still named chain 39 as the ring chain, which with 42 chains put a
clk_line chain on clk_ring. With that fixed the worst path was -122.4 ps, an encoder
feedback path through a full-adder cell whose inverted sum output took 184 ps at SS.
Keeping that cell out of synthesis (commit after d31a129) gave 191,736 cells and, after
placement, -48.7 ps setup (corrector lane error count, from a Chien error slice) and
+10.0 ps hold at SS with ideal clocks, 67.8% over the L. The floorplan and scan check
passed: 42 of 42 chains whole, each under 700 flops.

equiv-1: equivalence of the full design
---------------------------------------

The equivalence check of the synthesized and of the placed, scan-stitched netlist
against the RTL ended without an answer every time (exit 2): 2,005 s and 1,513 s
without a named reset, 4,324 s and 3,922 s with one, peaking at 8.2 GB. About 117,000
compare points stayed undecided, starting at pma_tx_data, with no register relation
found. On single units the same check proves in seconds and fails on a netlist with
one gate changed. The check is open; CI runs it with a 900 s budget and it stands in
signoff/pending.

bench-1: the top-level bench on the integrated RTL
--------------------------------------------------

All nine runs fail on the RTL at commit 9e28f5a: no aligned pair reaches the transmit
output within 8,000 to 22,000 clk_line cycles, and the framed error pairs that the
transmit side sends meanwhile are not recognized (their parity is invalid). The
markers at the transmit pins match on all 16 lanes; after the marker group some lanes
lag by one lane row and 8 to 24 symbols read zero. The cause is not found yet. The
same bench passes all nine runs against a behavioural stand-in of the block (not
committed), and nine faults planted in that stand-in each fail a run. The RTL
simulated at about 1,300 clk_line cycles a second before the syndrome rewrite.
