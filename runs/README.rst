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
   * - route-1
     - 9622d53
     - final (first routed pass)
     - -73.4 (own report)
     - see record
     - -53.2 (own report)
     - 748 tracks at global route
     - 12
     - not counted
     - 39,094 after the tree
   * - route-2
     - 5283a1a
     - final, with the timing ECO
     - +14.0 (sign-off, func SS)
     - 0 (sign-off, func)
     - +6.3 (sign-off, func FF)
     - 424 tracks at global route
     - 0
     - 222,689 placed
     - 39,496
   * - route-3
     - f03c005
     - final (GDS see record)
     - -39.0 (own report)
     - see record
     - -37.9 (own report)
     - see record
     - 0
     - see record
     - see record
   * - so-phys-1
     - f03c005 (layout route-3)
     - sign-off structure, placement, grid, macros, electrical
     -
     -
     -
     -
     -
     -
     -
   * - so-slack-1
     - 5283a1a (layout route-2)
     - sign-off slack check only
     - -1,618 (shift SS)
     - see record
     - -49.3 (shift SS)
     -
     -
     -
     -
   * - route-4
     - adf8b46
     - final, GDS
     - +7.7 (own, SS)
     - 0 (own)
     - +8.5 (own, FF)
     - 877 tracks at global route
     - 0
     - 192,289 synthesized
     - see record
   * - timing-1
     - adf8b46 (layout route-4)
     - sign-off timing group
     - +111.3 func SS; -1,465 shift SS
     - see record
     - +9.4 func FF; +3.9 shift FF
     -
     -
     -
     -
   * - decks-1
     - adf8b46 (layout route-4)
     - sign-off DRC and LVS
     -
     -
     -
     -
     - 6,667 markers in 162 windows
     -
     -
   * - bench-3
     - 4c57ae0, 5924405
     - unit and top-level benches
     -
     -
     -
     -
     -
     -
     -
   * - route-5
     - 4e89c84 (RTL of 5924405)
     - final, GDS
     - +2.6 (own, SS)
     - 0 (own)
     - +7.9 (own, FF)
     - 182 tracks at global route
     - 0
     - 195,227 synthesized, 228,405 placed
     - see record
   * - equiv-2
     - 0418161 (netlists of route-5)
     - equivalence, full design
     - proved
     -
     -
     -
     -
     - 195,227
     -
   * - whole-2
     - cfee336 (layout route-5)
     - whole sign-off, stopped
     -
     -
     -
     -
     -
     -
     -
   * - route-6
     - 6d4548b
     - final, GDS, views
     - +6.8 (own, SS)
     - 0 (own)
     - +8.1 (own, FF)
     - 153 tracks at global route
     - 0
     - 197,103 synthesized, 228,900 placed
     - see record
   * - whole-3
     - 4acfe32 (layout route-6)
     - whole sign-off
     - +14.0 func SS (sign-off)
     - 0
     - +7.8 func FF (sign-off)
     -
     - DRC and LVS pass
     - 228,900 placed
     -
   * - route-7
     - uncommitted: 9bc1adc with six reset delay cells, four threads
     - final
     - +8.0 (own, SS)
     - 0 (own)
     - -2.9 (own, shift FF)
     - 279 tracks at global route
     - 0
     - see record
     - see record
   * - route-8
     - 1ead5dc
     - final, GDS
     - +18.7 (own, SS)
     - 0 (own)
     - +5.1 (own, shift FF)
     - 329 tracks at global route
     - 0
     - 197,103 synthesized
     - see record
   * - whole-4
     - 1ead5dc (layout route-8), bench of 0bfee3c
     - whole sign-off
     - +19.0 func SS (sign-off)
     - 0
     - +8.7 func and shift FF (sign-off)
     -
     - DRC and LVS pass
     - 197,084 synthesized
     - 33,689 placed cells
   * - rel-1
     - 5aba265 (release 1.0; layout as route-8)
     - whole sign-off from a clean checkout
     - +19.0 func SS (sign-off)
     - 0
     - +8.7 func and shift FF (sign-off)
     - 329 tracks at global route
     - DRC and LVS pass; 0 router markers
     - 197,084 synthesized
     - 33,689 placed cells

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

route-1: first pass through routing
-----------------------------------

The first run through the clock tree and routing (flow stages cts and route, eight
threads) showed three faults, each fixed before route-2.

The tree put the sync_in capture registers (divider, line phase, slip flag) at the end
of the full clk_line tree, about 300 ps after the clk_line pin, while sync_in's minimum
delay counts from that pin. Hold missed by 188.5 ps at SS after repair, which could not
pad the path that the clock gates' enables share::

    u_clock_reset.divider_count[0]$_DFF_P_/D   329.6  141.1  -188.5 (VIOLATED)
    u_clock_reset.line_phase[0]$_DFF_P_/D      320.6  141.1  -179.5 (VIOLATED)

The clock-tree stage now puts delay cells before those data inputs until hold is met
(about 20 a register), ahead of general repair (OWN-7).

Detailed routing left 12 markers, all on the clock unit's three pins at the notch's
lower edge, which abutted the notch that the router counts as an obstruction
(DRT-9950). The pins now stop 0.1 um short of the edge.

With extraction, the tree was 207 ps deep where the estimate had said 300 ps, so the
sync_in padding overshot setup by 73 ps (-73.4 ps, own report). The estimates now follow
the kit's extraction rules (tools/layout_hooks.tcl), and an ECO stage repairs on
extracted parasitics and routes the changes again.

The floorplan had been sized before the scan swap and read 64.8% at the floorplan; it
now counts the scan flops and the macro halos and reads 61.1% (utilization script on
2_floorplan.def of route-2), and a chain no longer ends on a synchronizer's first
stage (OWN-8).

route-2: routed with the timing ECO
-----------------------------------

Synthesis gave 192,289 cells (33,702 um2). After the floorplan (die 290.52 x 270.00 um,
notch from 146.34, 136.08), placement, the tree (11,459 hold buffers at the tree, most
on scan-chain and PMA receive paths), global routing and the ECO, the final database has
222,689 standard cells and 8,232 taps besides the 19 macros. Global routing ended with
424 tracks of overflow on M3 in places, and detailed routing ended with no markers.

The flow's own figures (estimates and extraction in one session with SS and FF loaded)
were:

=====================  =========  ========
Stage                  Setup ps   Hold ps
=====================  =========  ========
clock tree, repaired   +6.2       +5.1
global route           +5.5       +5.5
ECO, router's view     +5.8       +7.0
final, own report      -13.8      -43.0
=====================  =========  ========

The final own report disagrees with sign-off, which times one corner a session: its
slack check on the same layout (so-slack-1) passes the functional mode at every corner.
The route check therefore carries route_setup and route_hold in the pending list.

The clock-tree report on the layout of 16:12, an intermediate run between route-1 and
route-2 with the pins already moved (its SPEF), gave at SS an
insertion of 262.9 to 298.9 ps on clk_line, 244.2 to 271.8 ps on clk_h and 241.8 to
266.1 ps on clk_q, skews of 36.0, 27.7 and 24.3 ps, and 53.2 ps across the three at
crossing registers; at FF the crossing spread was 38.5 ps. The crossing report gave
hold of +11.4 ps or more in every functional direction at FF, and -0.3 ps on one
scan-chain path from clk_q to clk_line at FF.

so-slack-1: sign-off slack on route-2
-------------------------------------

``signoff run signoff/rsfec.toml --only slack -j 4`` on route-2 took 1,823 s; 39 of
45 items passed:

==============  =========  ========
Mode, corner    Setup ns   Hold ns
==============  =========  ========
func SS         +0.0140    +0.0205
func TT         +0.1465    +0.0140
func FF         +0.1904    +0.0063
shift SS        -1.6183    -0.0493
shift TT        -1.4456    -0.0444
shift FF        -1.3488    -0.0386
==============  =========  ========

Both shift misses are on the resets. rst_ring_n reaches clk_line registers through the
test bypass, and the shift constraints' ring-crossing bound of 1 ns also caught the port
with its 2 ns input delay; the port is now bounded by the shift period. rst_line_n
reaches the first stages of the line, h and q reset synchronizers at the late end of
the tree, where removal missed by up to 49 ps; the clock-tree stage now gives each of
those reset pins six delay cells. Neither fix has been through sign-off yet.

route-3: the shift-mode fixes in the layout
-------------------------------------------

The flow of commit f03c005 (ring reset bound in the shift constraints, six delay cells
on each first-stage reset pin) routed with no DRC markers. The flow's own final report
read -39.0 ps setup and -37.9 ps hold, with the same two-corner pessimism as route-2
(the router's own extracted view before its repair read +8.6 ps and +2.7 ps). The
SLVT script counted 6.56% of the 223,089 standard cells as SLVT, and the GDS merge
wrote the GDS in 323 s. The route check passed (no unrouted net, no open supply pin,
no DRC marker; both slack rows listed), and failed as it should on a DRC report with one
marker. The scan shift passed on all 42 chains of the routed netlist (27,997 flops on
chains, 8 off them: the divider and the asynchronous first stages) in 19 s.

The clock-tree and crossing reports on its SPEF (excerpts in runs/excerpts) met every
limit: at SS clk_line 269.6 to 296.9 ps with 27.3 ps of skew, clk_h up to 265.0 ps
with 44.7 ps, clk_q up to 262.5 ps with 15.2 ps, and 53.1 ps across the three at
crossing registers (37.5 ps at FF); the worst crossing hold was +38.4 ps at SS and
+11.8 ps at FF.

so-phys-1, ``signoff run signoff/rsfec.toml --only placement,macros,grid,routing,antenna,
structure,clocks,electrical,sdc,constrained,exceptions -j 2`` on this layout, passed
structure (219 s), placement (461 s), grid (514 s) and macros (2,342 s); antenna is N/A
on this kit. Electrical failed one item of 13 after 3,550 s::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The chains are stitched after placement, behind the port buffers, so the stitch joins a
scan output straight to its chain's last flop; the scan outputs need a buffer after
stitching (listed). The routing, clocks, sdc, constrained and exceptions checks had not
finished when this record was written, and the slack check has not been run on this
layout.

route-4: the layout rebuilt, scan port buffers and per-corner final timing
--------------------------------------------------------------------------

The flow of commit adf8b46 puts a buffer of its own at each of the 84 scan ports after
stitching. It routed with no DRC marker and 877 tracks of global-route overflow, all on
edges with free tracks. The finish stage's own report, with SS and FF loaded in one
session, read -66.2 ps setup and -29.6 ps hold. Its worst setup path was sync_in into
phase_slip, whose hold at FF the tree stage pads with 19 delay cells, and the hold
repair had added ten more on the same path. With both corners loaded, a divided clock
takes the slow corner's latency at the fast one too. So the route check now reads
``make final-timing``, which times the routed level one corner a session on the finish
stage's SPEF: +7.7 ps setup at SS and +8.5 ps hold at FF, with +28.0 ps hold at SS.

timing-1: sign-off's timing group on route-4
--------------------------------------------

``signoff run signoff/rsfec.toml --only timing -j 4`` took 4,286 s (excerpt in
runs/excerpts/timing-1.txt). The functional mode met setup and hold at every corner:
setup +111.3 ps at SS, hold +27.6 ps at SS, +16.9 ps at TT and +9.4 ps at FF. The scan
output buffers passed the electrical check, and the delay cells on the reset
synchronizers' first stages passed removal in shift mode. Clocks, sdc, constrained,
parasitics and corners passed.

Two items failed. In shift mode rst_line_n reaches the ring domain's datapath reset
synchronizer through the test bypass, under the 1 ns bound of the ring crossing
(-1,465 ps at SS). The tester holds its resets for whole shift cycles, so 4bdc6c9
bounds that crossing by the shift period, as for rst_ring_n. The exceptions check found
no reason right next to the two hold false paths between the shift clocks, and 8777105
puts one above each. Neither fix has been through sign-off yet.

decks-1: sign-off's DRC and LVS on route-4
------------------------------------------

LVS passed (394 s). DRC, on 162 of the 810 windows, failed on three rules
(runs/excerpts/decks-1.txt):

===============  =======  ======================================================
Rule             Markers  Cause
===============  =======  ======================================================
V6.S.1-2-3       6,240    grid: M6 and M8 straps both run across; pdngen joined
                          them only where they lay on top of each other, by via
                          stacks 288 um long with wide-strap cuts 34 nm apart
M7.W.2           11       the M7 landing shapes of those same stacks
M4.W.5           446      432 at unused SRAM pins, which the GDS merge copied from
                          the LEF views as lone 24 nm squares; 14 at router
                          patches beside a via's landing
===============  =======  ======================================================

The grid got M7 straps of 0.544 um under the M9 straps, with V6 cuts at a 0.34 by
0.08 um pitch, and the GDS merge now leaves the SRAM abstracts empty (4e89c84). The
router patches were not diagnosed further.

bench-3: the Chien unit's root queue and the four-state bench
-------------------------------------------------------------

The top-level bench passed in two-state simulation but failed eight of nine runs in
four-state simulation. Unknown symbols read before alignment made the Chien unit's
queue count unknown, since it was written as one sum of push and pop, and the count
then stayed unknown, so no result was stored. At alignment the syndrome unit opened a
new codeword as the old part added to the whole slice, and an unknown added to itself
stays unknown. Neither happens in hardware. 5924405 counts the queue under the pointers'
own conditions and opens the new codeword from its own pairs, with no change of
function, and all nine runs then pass in four states (seeds 1 to 9 and 11 to 19).

The same work found a real fault. The Chien unit's root queue of eight entries
overflowed when a codeword with 15 roots in its last search cycle was followed 38
slices later by a codeword with roots in each of its first ten search cycles. The
worst occupancy is 11. With the new generator cases the Chien unit bench failed 23 of
2,312 checks. 4c57ae0 makes the queue 16 entries deep, and the bench now checks a peak
of exactly 11. The sign-off function checks then passed: 425.02 Gb/s, coverage 99.8%
of lines and branches, and the same three mutant survivors as before.

route-5: the grid with M7 straps and setup repair at placement
--------------------------------------------------------------

This layout is commit 4e89c84 with the RTL of 5924405. Setup repair after placement
(5b61725) took the placed WNS from -99.7 ps to +3.8 ps at SS, so the placed timing now
meets the aim of -33 ps. Global-route overflow fell to 182 tracks, and the router left
no DRC marker. Final timing, one corner a session, read +2.6 ps setup at SS and +7.9 ps
hold at FF. In the floorplan, utilization over the L is 61.23% (62.98% with the macros).
SLVT cells are 7.09% of the final cells. There are 228,405 placed standard cells, 8,267
taps and 19 macros.

The scan shift passed all 42 chains (28,531 flops on chains, eight off them). The
floorplan check had stopped at the inverter pairs that placement repair puts on the
scan paths, and it follows them since dfedab5. The clock-tree report (excerpt in
runs/excerpts/route-5-clock-tree.txt) gives these figures at SS:

=========  ================  =========  =========
Clock      Insertion (ps)    Limit      Skew (ps)
=========  ================  =========  =========
clk_line   282.2 to 310.3    380        28.2
clk_h      255.4 to 276.4    450        21.0
clk_q      256.9 to 273.4    450        16.5
=========  ================  =========  =========

The spread across the three clocks at crossing registers is 52.0 ps at SS and 35.1 ps
at FF, against a limit of 60. In the crossing report, every direction meets, with a
worst hold of +32.5 ps at SS and +14.2 ps at FF.

equiv-2: equivalence decided
----------------------------

equiv-1 stayed undecided because the reference holds unknown values from reads past the
end of a vector in rs_encoder, at a window index of 7 that no codeword start reaches.
With those values free, the proof had to match every one of them in that unreachable
state. Taken as don't-care, as synthesis treats them (6f3d435), both the synthesized
and the routed netlist of route-5 prove equal to the RTL, in 50.3 s and 50.8 s at a
peak of 4.2 GB.

The claim is weaker in three ways. Where the RTL leaves a value open, the netlist may
hold any value. With two clocks, control_rule is off, so glitches and crossings are not
judged. The reset ticks are not counted. Three planted faults each failed the check:
an inverter made a buffer before ring_out[0] gave "not equivalent" in 208 s, while an
XOR made XNOR in the encoder and an OR4 made AND4 before pma_tx_data[5] ended
undecided (exit 2), which the script also fails.

whole-2: the first whole sign-off run, stopped at the crossings
---------------------------------------------------------------

A whole run on route-5 with the bench fix of cfee336 (an earlier start, whole-1, had
shown that the bench required zero on the scan outputs, which only the RTL gives).
After 576 s, lock, size, design, structure, placement and grid had passed, and
crossings had failed on two items:

* 16 crossings from u_regs.am_period, the marker period in use, into the ring node's
  read latch had no entry. They are now listed as static, with their reason.
* In functional mode the raw rst_line_n reached 1,508 clock-gate enables and flops. Synthesis
  had built each reset synchronizer's test bypass with the mux's consensus term,
  (test_mode | stage2) & (!test_mode | reset) & (reset | stage2), so case analysis
  could not cut the port from the logic. The bypass is now an AO22 and an inverter
  of the kit (6d4548b).

The run was stopped there, and the layout was rebuilt as route-6.

route-6: the layout of the reset bypass fix
-------------------------------------------

This layout is commit 6d4548b, and its RTL is the final one. Synthesis gave 197,103
cells. The placed WNS was +31.7 ps at SS, and global-route overflow was 153 tracks. The
router left no DRC marker. Final timing, one corner a session, read +6.8 ps setup and
+23.7 ps hold at SS, and +8.1 ps hold at FF. In the floorplan, utilization over the L is
61.09%. SLVT cells are 5.62% of the final cells. There are 228,900 placed standard
cells, 8,280 taps and 19 macros.

All 42 chains shifted (28,531 flops), and the floorplan and route checks passed. The
clock-tree report (runs/excerpts/route-6-clock-tree.txt) gives these figures at SS:

=========  ================  =========  =========
Clock      Insertion (ps)    Limit      Skew (ps)
=========  ================  =========  =========
clk_line   265.2 to 303.3    380        38.1
clk_h      233.7 to 273.0    450        39.3
clk_q      255.5 to 274.6    450        19.1
=========  ================  =========  =========

The spread across the three clocks at crossing registers is 46.4 ps at SS and 28.7 ps
at FF. The crossing report (runs/excerpts/route-6-crossings.txt) meets every
direction: the worst setup is +157.6 ps, from clk_line to clk_q, and the worst hold is
+45.1 ps at SS and +13.1 ps at FF. ``make views`` wrote the hand-off views in 205 s.

whole-3: the whole sign-off run on route-6
------------------------------------------

``signoff run signoff/rsfec.toml -j 4`` on route-6, with the configuration of 4acfe32
(excerpt in runs/excerpts/whole-3.txt). It took 6,415 s, and its largest process
peaked at 20.9 GB on the 48 GB machine, so the two-decoder level fits a whole run here at
four jobs. The verdict was SIGNOFF FAIL, with 25 checks passed and ir, slack,
electrical and record failed:

* Passed: lock, size, design, bench (425.02 Gb/s), coverage (99.8% of lines and
  branches), mutants (three survivors, as before), gatesim (the bench on the
  synthesized and the routed netlist, 18 of 18), equiv, rtl (2,583 of 89,245 compare
  points on 20,000 random cycles), structure, crossings, placement, grid, macros,
  power (0.251 W at TT), DRC (168 of 840 windows), LVS (macros as black boxes),
  corners, parasitics, clocks, sdc, constrained, exceptions, routing (the trace of all
  wires and the router's rules) and goals. Antenna, rebuilt, frozen, levels and faults
  are N/A.
* Slack: setup and hold pass in both modes at SS, TT and FF. In functional mode setup
  is +14.0 ps at SS, and hold is +25.0 ps at SS, +16.0 ps at TT and +7.8 ps at FF. In
  shift mode setup is +496.9 ps at SS. The only failing item was the stale pending
  row of the shift reset, now removed.
* Electrical failed on slew at two scan-enable pins: 0.341 ns at SS against 0.32 ns.
  The scan_en tree is buffered at placement only, under case analysis, and later
  stages do not repair it.
* IR drop failed: 12.1% on VDD and 21.5% on VSS against 3%. The worst point is at the
  top of the west deskew column, above the highest bump stand-in (y = 190 um). On VDD,
  the drop under the bump columns is 9 to 25 mV and rises to 76 mV at the top. VSS
  reads 60 to 140 mV across the whole die, with no dip under its bumps, and that cause
  has not been found. The M8 and M9 straps are 1.6 um wide at a 20 um pitch,
  about 8% of each layer per net at 0.4 ohm a square, against about 4 W/mm2.

* Record stopped with an error, because runs/signoff.csv has no row yet. The next whole
  run records one with ``--record``.

route-7: the denser grid and the test-control trees
---------------------------------------------------

The grid of b57024b (M8 and M9 straps 1.8 um wide at a 10 um pitch, M7 straps at a
10 um pitch) and the test-control trees of 9bc1adc, built with six reset delay cells and
four threads. Global routing ended with 279 tracks of overflow (153 on route-6), which the
router cleared: no DRC marker. The new shift-mode pass of final timing (make
final-timing, one mode and corner a session) gave +8.0 ps setup at SS and +9.1 ps hold at
FF in the functional mode, and +499.7 ps setup at SS but -2.9 ps hold at FF in shift
mode: removal at the line reset synchronizer's first stage, fed by the tester's
rst_line_n through the six delay cells. The layout was rebuilt with eight (route-8).
Before this run, four grid variants had been compared on route-6's placement with the
layout tool's static solver at whole-3's instance powers; that comparison is not part
of the flow, and its figures are not cited here.

route-8: the layout that whole-4 judges
---------------------------------------

Commit 1ead5dc, eight threads (now the Makefile's default, as in CI, since the stage
hashes include the thread count). Global routing ended with 329 tracks of overflow on
319 gcell edges, and the router left no marker. Placed timing was +18.9 ps at SS. Final
timing, one mode and corner a session: functional setup +18.7 ps at SS and hold +9.4 ps
at FF; shift setup +477.3 ps at SS and hold +5.1 ps at FF. No slew, capacitance or
fan-out violator in any of the four reports, and the route check passed. The scan-enable
and test-mode trees came out of placement with no violator at a 25% margin
(build/rsfec/place_test_controls.rpt was empty). scripts/power_sources.py placed 67 VDD
and 66 VSS feed points at a 20 um pitch, and check-power-sources was seen to fail once
with one point taken out of the committed file.
A clean checkout's ``make signoff`` (rel-1) rebuilt this layout to the same DEF, byte
for byte. ``make views`` wrote the hand-off views from it in 591 s: GDS, abstract LEF,
Liberty at SS and FF, netlist, SPEF and the stand-alone constraints of both modes at SS
and FF.

whole-4: the whole sign-off run on route-8
------------------------------------------

``signoff run signoff/rsfec.toml -j 5 --record`` on route-8 with the configuration of
1ead5dc and the top-level bench as it stood between 0bfee3c and a6caec8 (excerpt in
runs/excerpts/whole-4.txt). It took about 6,900 s. The verdict was SIGNOFF FAIL, with
24 checks passed and four failed:

* Passed, with the checks that whole-3 failed first: electrical (worst slew 0.306 ns
  against 0.32 ns in both modes at SS, no pin over; the scan-enable pins now read at
  most 0.276 ns at TT), ir (2.33% or 16.3 mV on VDD at a deskew buffer at (70, 178),
  2.49% or 17.4 mV on VSS at another at (70, 228), against 3%, fed at the 67 and 66
  points of the 20 um bump array) and slack (45 of 45 items: functional setup +19.0 ps
  at SS, +153.1 ps at TT and +195.9 ps at FF; hold +28.2, +16.9 and +8.7 ps; shift setup
  +496.4 ps at SS and removal +17.7 ps at FF). Then lock, size, design, bench
  (425.02 Gb/s), coverage (99.82% of lines, 99.77% of branches), mutants (29 of 30, 19 of
  20 control; survivors 30 and 108), gatesim (18 of 18), equiv, rtl, structure,
  crossings, placement, grid, macros, power (251.2 mW at TT), DRC (168 of 840 windows),
  LVS, corners, parasitics, routing (no marker, open or short on the new grid) and goals
  (die area 79,656 um2 against the locked 80,000). Antenna, rebuilt, frozen, levels and
  faults are N/A, and record wrote 13 figures to runs/signoff.csv without comparing.
* Failed: clocks, sdc, constrained and exceptions, all on one cause: their shared
  single-threaded timing audit had not finished after 60 minutes (its limit at the
  default patience) and was stopped. In whole-3 it had taken about 55 minutes. The
  configuration now sets patience 6 (5fbddb6).

rel-1: release 1.0, the clean checkout's make signoff
-----------------------------------------------------

``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a fresh clone of 5aba265 with
an empty build folder (excerpt in runs/excerpts/rel-1.txt), 107 minutes in all. The flow
rebuilt route-8's DEF byte for byte (eight threads); the project's checks passed: the
floorplan check, the route check with final timing of both modes at SS and FF (setup
+18.7 ps func SS, hold +5.1 ps shift FF, no slew, capacitance or fan-out violator), the
feed points matching the grid, scan shift (42 chains, 28,531 flops), SLVT share 7.41%,
utilization 61.09%, the clock-tree report of both modes and the crossing report.

The sign-off verdict was SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record were not applicable (record wrote 17 figures to
runs/signoff.csv, committed after the run). Its figures equal whole-4's where both ran:
functional setup +19.0 ps at SS, +153.1 ps at TT, +195.9 ps at FF; hold +28.2, +16.9 and
+8.7 ps; shift setup +496.4 ps at SS, removal +17.7 ps and hold +8.7 ps at FF; worst slew
0.306 ns; IR drop 2.33% on VDD and 2.49% on VSS; power 251.2 mW; bench 425.02 Gb/s;
coverage 99.82% and 99.77%; mutants 29 of 30 and 19 of 20; DRC on 168 of 840 windows.
The timing audit behind clocks, sdc, constrained and exceptions finished after about 58
minutes, inside the limit that patience 6 sets.

sweep-1: test=phases over the cut's step, on release 1.0
--------------------------------------------------------

The top-level bench's test=phases with +sparse_step from 1 to 19 and seeds 1, 3 and 8
(57 runs in the simulator of make test, four-state) on the released RTL and the bench of
c4c6259. Steps 15 to 19 passed; every step from 1 to 14 failed (42 runs), with one or
more of: a framed pair cut short by alignment with 700, 464 or 138 message bits set
(steps 1 to 8), and the lane error counters off the tally after a reset (steps 3 to 14).
The seeds changed little, since the case is timed by its resets. All 42 went into make
test as listed misses (3ee381f) before any diagnosis.

Causes (design review OWN-24 and OWN-25): the message bits were the markers of a cut
AM pair, which the bench did not expect past a whole prefix (a bench fault, fixed in
ef637d9; 10 cases then passed on release 1.0 and left the list); the lane errors were
error values of the codeword cut at alignment placed on the first aligned pair's first
beat (an RTL fault, fixed by functional ECO 1, eco/eco1_rtl.patch). After both fixes,
make test on release 1.0 gave 32 passed and 33 failed, all listed (the 32 lane-error
cases and test=cutcorrections), and make ECO=eco1 test on the patched RTL 65 passed and
0 failed (8a6d7eb).

eco1-mut-1: mutants and coverage on the patched RTL
---------------------------------------------------

``signoff run signoff/rsfec_eco1.toml --only mutants,coverage -j 4`` on the patched RTL
with the bench of b524ebf and the ECO's twelve bench runs. Coverage passed (3 of 3).
Mutants passed, 29 of 30 and 19 of 20 control, in 1,155 s. Survivors: 30, the scatter
condition of one unrolled instance in decoder 0's Chien unit inverted (the fifteenth
queued root at one slice position), and 108, the degree register's load condition
(design review OWN-18).

eco1-bench-1: the ECO's bench runs
----------------------------------

``signoff run signoff/rsfec_eco1.toml --only bench`` on the patched RTL with the bench of
31737db (twelve runs: the nine of release 1.0, test=phases at sparse steps 5 and 13, and
test=cutcorrections). All twelve passed, bench_throughput_gbps 425.02 as in release 1.0;
the runs took 37.2 s together on a loaded machine (31.8 s one after another alone). The
same bench passed release 1.0's nine runs on the released RTL.

eco1-mut-2: mutants on the patched RTL with the 15-error stimulus
-----------------------------------------------------------------

``signoff run signoff/rsfec_eco1.toml --only mutants -j 3`` with the bench of 31737db:
passed, 30 of 30 and 19 of 20 control (3 mutants equivalent), in 970 s. Survivor 30 of
eco1-mut-1 is caught by test=errors, whose new phase puts the fifteenth correction on
every slice position of both banks (design review OWN-26). Survivor 108 remains
(OWN-18).

eco1-trial: the ECO stage in a scratch clone
--------------------------------------------

Trial builds of ``make ECO=eco1 route`` before the stage was committed, on a copy of
release 1.0's build folder. Cone finding by structural hashing alone flagged 16,860
data pins (synthesis noise); random simulation alone found 65 of the 280 changed
error_slice pins, since the change shows only in boundary slices. The committed matcher
finds exactly the 280 (224 proved different, 56 by simulation). Timing, functional mode
at SS, worst setup: routed repair alone -230.6 ps; repair at placement -219.0 to -5.1 ps
on placement estimates, then -71.0 ps after routing and the routed repair of both modes;
hold +9.1 ps (func FF) and +6.2 ps (shift FF). Detailed routing of the touched nets took
504 to 1,130 s where the router met shorts among the new nets, and 21 s in rel-2.

eco1-own-1: the project's own checks on ECO 1 (b718177)
-------------------------------------------------------

``make ECO=eco1 check-floorplan check-route check-power-sources scan-shift slvt-share
utilization clock-tree-report crossing-report`` in a clone of c58a739 whose build folder
started from rel-2's; since b718177 changed the ECO's placement (one free site beside
each new cell), the stage rebuilt from placement on. Floorplan check passed (8 groups,
42 chains whole, 68.7% over the L after the ECO's placement). Route check: 0 unrouted
nets, 0 open supply pins, 0 router DRC, no slew, capacitance or fan-out violator; final
timing func setup -19.6 ps at SS (listed, eco1_route_setup) and +184.7 ps at FF, func
hold +29.7 ps at SS and +9.4 ps at FF, shift setup +477.4 ps at SS and hold +4.7 ps at
FF. Feed points match the grid; scan shift passed; SLVT 9.52%; utilization at the
floorplan 61.09%; clk_line / clk_h / clk_q insertion at most 310.9 / 280.5 / 276.2 ps
and skew 25.5 / 38.4 / 17.8 ps at SS; skew at crossing registers 48.9 ps at SS and
36.4 ps at FF; worst crossing hold +39.8 ps at SS and +13.2 ps at FF. Against release
1.0: 11,630 cells added, 7,227 removed, 378 resized, 363 moved (by the routed repair),
24,945 nets rerouted (eco_changes.rpt). Release 1.0 has no spare cells, so this is an
all-layer change. Before b718177 the same stage gave -71.3 ps (rel-2's build: 9,107
added, 0 resized, 0 moved, 20,722 nets).

ci-eco1: the landing check with the ECO
---------------------------------------

.ci/run on a clean clone of f3f7ef9, 57 min 55 s (the machine also ran rel-2): every
stage passed up to the last, the equivalence of ECO 1's routed netlist with the patched
RTL, which ended with no answer after 767 s and was not yet listed; the row
equivalence_eco1 was added in c387aea. Release 1.0's equivalence proved in about 75 s.

rel-2: the release run, not finished
------------------------------------

``make signoff SIGNOFF_CORES=6 SIGNOFF_ECO_FLAGS=--record`` in a clean clone of 75191f2,
started 18:13. The flow rebuilt route-8's DEF byte for byte. Release 1.0's half passed
its own checks and, by the end of the session, 24 sign-off checks, with frozen, rebuilt
and antenna not applicable; mutants, DRC, the timing audit (clocks, sdc, constrained,
exceptions), routing, goals and record had not reported. The ECO's half built the ECO
(func setup -71.3 ps at SS in own final timing) and stopped at the project's floorplan
check, whose wire walk failed on the ECO's placed database (fixed in c58a739); its
sign-off did not start. An earlier attempt of the same run in a clone of a67c6bc was
stopped after ten minutes: the ECO's sub-make had inherited release 1.0's build folder
(fixed in 75191f2).

eco1-part2: partial sign-off of ECO 1 (eco1-own-1's layout)
-----------------------------------------------------------

``signoff run signoff/rsfec_eco1.toml -j 6 --only lock,frozen,placement,grid,routing,
macros,slack,electrical,goals``. Passed: lock, placement, grid, macros. Failed: slack
(func SS setup -12.6 ps, release_bank to error_slice[40] of decoder 0; 130 of 58,637
endpoints, -451.5 ps in all; the other 44 items passed), electrical (one scan-enable
pin at 0.3202 ns against 0.32 ns in both modes at SS), frozen (ports, pins, pin order
and outline kept; placement: 7,590 changes, the 7,227 removed gates not listed under
except and 363 cells moved by the routed repair; clock tree: two leaf buffers moved by
the repair; the except pattern FILLER_* matches no change). Routing and goals had not
reported when the session stopped. An earlier partial run was stopped to keep memory for
rel-2.

eco1-lock: the ECO's repair with release 1.0's cells kept
---------------------------------------------------------

Builds of ``make ECO=eco1 route`` in the working copy, from the placement step on, with
the first form of the patch (the cone report and netlist of eco1-own-1). Own final timing
(``check-route``) or the repair's last round, functional mode at SS:

* every release cell locked and ``dont_touch`` in the routed repair, clock nets too,
  placement repair aiming at 40 ps: placement -27.7 ps, routed -40.4 ps; 0 cells moved,
  0 resized, 12,449 added, 25,441 nets rerouted (over the goal of 25,000);
* the same with the placement repair aiming at 0 (as before, -14.2 ps placed) and the
  SLVT twin of the same width for 104 release cells on failing paths (f287ff7): -33.7 ps
  in own final timing, hold +9.4 ps (func FF) and +4.7 ps (shift FF), route check passed
  with the listed miss; 11,916 added, 7,227 removed, 104 resized, 0 moved, 24,578 nets
  rerouted. The layout tool's own extraction at the repair's start read -52.8 ps with
  and without the swap, and hold before the repair fell from +9.4 to -7.1 ps;
* the same without the swap (8e9d4f7, in a scratch folder): the repair's last round
  -31.9 ps;
* release cells free in the functional repair (clock cells and clock nets kept), then
  each shifted release cell returned to its release site and overlapping resized ones
  given their release masters, before legalizing the ECO cells: the repair reached
  -28.5 ps, and the legalization stopped on 29 overlaps (DPL-0033); not pursued;
* ``-all_gains`` on the locked repair: -33.0 ps after three rounds; not adopted.

The placement step's repair at the layout tool's higher price of area for slack reached
-24.4 ps, against -14.2 ps at its default.

eco1-v2: a second form of the patch, not adopted
-------------------------------------------------

The patch was rewritten to keep release 1.0's scatter of both banks whole (a kept net)
and to choose, for the slice positions from twice the start offset on in a boundary
slice, the starting bank's values alone, so that the ECO could reuse the released scatter
logic. Yosys's equivalence passes (``equiv_make``, ``equiv_simple``, ``equiv_status
-assert``, arrays as registers) proved both forms' 140 error-slice bits equal, and failed
on a variant with ``>`` for ``>=``. On it: ``make ECO=eco1 test`` 65 passed, 0 failed;
test=phases at steps 15 to 19 with seeds 1, 3 and 8 passed; ``signoff run
signoff/rsfec_eco1.toml --only lock,design,bench,coverage,mutants`` passed (bench 16 of
16, 425.02 Gb/s; mutants with one control survivor, decoder 1's Chien unit loading the
degree of Lambda with the solver's done flag inverted, which loads it a cycle late as in
OWN-18). In the layout it did worse: with the kept nets matched to the release's data
nets (231 proved by the prover, 49 by name), the starting bank's scatter still added
10,812 cells, while only 575 release gates were swept, and the worst path at placement
ran over nets of up to 48 fF between new cells; placement repair left -322 ps (-391 ps with a buffer on each release net that fed
new cells). The first form stayed; the second form, its proof script and the matcher's
option for kept nets were not committed.

rel-3: both configurations from a clean checkout of 8e9d4f7
-----------------------------------------------------------

``make signoff SIGNOFF_CORES=6 SIGNOFF_ECO_FLAGS=--record`` in a clean clone of 8e9d4f7,
started 23:25. The flow rebuilt route-8's DEF byte for byte. Release 1.0's half: the
project's own checks passed, and sign-off gave SIGNOFF PASS (29 checks passed; frozen,
antenna, rebuilt, levels and faults not applicable) with the same figures as rel-1:
setup +19.0 ps at SS, hold +8.7 ps at FF, IR drop 2.49%, power 251.2 mW at TT, 0 DRC
violations, 425.02 Gb/s; mutants 96.7% and 95.0% of control mutants (survivors 30 and
108 as before); runs/signoff.csv unchanged (excerpt in runs/excerpts/rel-3.txt).

The ECO's half built the ECO (synthesis 83 s, cones 383 s, placement 59 s, routing
358 s, functional repair 267 s, shift repair 21 s, fill 16 s, GDS 199 s) and passed its
own checks: floorplan check (8 groups, 42 chains whole, 68.7% over the L after the ECO's
placement), route check with the listed miss (own final timing: func setup -32.0 ps at
SS and +184.2 ps at FF, func hold +29.7 ps at SS and +9.4 ps at FF, shift setup
+477.3 ps at SS, shift hold +4.7 ps at FF; 0 router DRC), feed points, scan shift, SLVT
9.51%, utilization 61.09% at the floorplan, clock trees (insertion at most 310.9 /
280.5 / 276.2 ps at SS, skew 25.5 / 38.3 / 17.7 ps, 48.8 ps at crossing registers at SS
and 36.3 ps at FF), crossings (worst hold +39.8 ps at SS and +13.1 ps at FF) and the
generated frozen table. Against release 1.0: 11,909 cells added, 7,227 removed, 0
resized, 0 moved, 24,558 nets rerouted (eco_changes.rpt). Its sign-off passed lock,
size, design, placement, structure, grid and crossings; its main process (17.6 GB
resident) was then killed by the kernel when memory ran out, with release 1.0's run
beside it, so it gave no verdict and recorded nothing. rel3-eco1 below took its place.

rel3-eco1: partial sign-off of ECO 1 in rel-3's clone
------------------------------------------------------

``signoff run signoff/rsfec_eco1.toml -j 8 --only lock,design,frozen,placement,grid,
macros,structure,crossings,slack,electrical,parasitics,corners,power,ir,lvs,equiv,rtl,
routing,goals`` on rel-3's ECO build, started 01:56 after release 1.0's half had passed.
Passed: lock, placement, structure, grid, design, crossings, macros, frozen (7 of 7:
ports, pins, pin order, outline, clock tree and placement kept, the 7,227 swept gates
matched by the generated except list, which lists nothing else), LVS (7 of 7),
parasitics, corners and routing (6 of 6, 0 violations, no open net). Failed: slack
(func SS setup -24.0 ps, release_bank of decoder 0's Chien unit to error_slice[15], 206
of 58,637 endpoints; the other 44 items passed), electrical (lanes[0].u_am_lock.
aligned_word[0]/SE at 0.3206 ns against 0.32 ns at SS, both modes) and equiv (270 of
the 280 changed error_slice registers' next states differ from the ECO's synthesized
netlist; the other 28,270 registers and all outputs but the scan outputs proved), rtl
(the same 270 registers differ from the patched RTL), power and IR (the workload, seed 1,
fails on the final netlist at pair 36, so no activity file was made). Goals: all five
figures of the change met (11,909 added, 7,227 removed, 0 resized, 0 moved, 24,557 nets
rerouted) and the die area; the throughput goal had no figure, since bench was not in
the list. Verdict SIGNOFF FAIL. All failures are listed in signoff/pending.

ci-3: the landing check
-----------------------

.ci/run on a clean clone of 9e83ab1 with an empty HOME, 59 min 33 s beside rel-3 and
rel3-eco1: test suite passed (release 1.0: the 33 listed cases failed as listed), ECO test
suite 65 passed, sign-off lock/design/bench/mutants/coverage passed, flow through
routing with its checks, scan shift, early sign-off, ECO route and route check (-32.0 ps,
listed), the frozen table check, release 1.0's equivalence proved; ECO 1's equivalence
undecided within 900 s and listed.
