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

