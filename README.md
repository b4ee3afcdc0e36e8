# rsfec: 400G RS(544,514) FEC retimer

`rsfec` carries one 400G flow on the line side of an optical-module DSP. It takes four
106.25 Gb/s PMA lanes, splits them into 16 PCS lanes, locks each lane on its alignment
markers, deskews and reorders them, corrects every codeword pair with two RS(544,514)
decoders (syndromes, an inversionless Berlekamp-Massey solver and Chien search with
Forney error values), marks the block headers of uncorrectable pairs, re-encodes
parity, reinserts markers and sends the flow out on four PMA lanes. It is one flat
ASAP7 level with 19 SRAM macros and a 1.518 GHz main clock, and its registers are read
over a 16-bit register ring.

![Routed layout](doc/images/routed.png)

*Routed layout of run route-8 (commit 1ead5dc), drawn by `make picture-routed` and
scaled down. The notch at the top right holds the neighbouring clock unit.*

**Status: release 1.0 signed off, and signed off again by a whole `make signoff` from a
clean checkout of 2d3d922 (run rel-7: SIGNOFF PASS, 29 checks passed, the same figures).
Release 1.1 (functional ECO 1) is not signed off, so v1.1 is not tagged:** in the same
run ECO 1 ended SIGNOFF FAIL with 26 checks passed, failed only on a pending row for setup that the run showed stale, and open on the two listed rows below. Release 1.0 is commit 5aba265 (tag v1.0), signed off in run rel-1
and again in rel-3 and rel-7; `make route` still rebuilds its DEF byte for byte. Functional
ECO 1 fixes the RTL fault that the sweep of test=phases found (design review OWN-24:
error values of the codeword cut at alignment counted in LANE_ERRORS) as a patch,
eco/eco1_rtl.patch, which make applies to a copy of rtl/ and builds as an all-layer
layout ECO on release 1.0's routed database (`make ECO=eco1 route`). rtl/ and release
1.0's flow are unchanged.

In rel-7 the ECO keeps every release 1.0 cell in its place and wires (323 of them take
the SLVT flavour of the same cell, counted as resized) and passes the frozen check, LVS,
DRC, routing, the bench (425.02 Gb/s), gatesim, coverage, mutants, rtl, power, IR drop,
electrical (the scan-enable slew miss of rel-4 is gone) and slack in both modes at SS, TT
and FF (functional setup +0.4 ps at SS, hold +8.4 ps at FF). Open, listed: the goal on rerouted nets (26,248 against 25,000) and sign-off equiv's 12 undecided parity-encoder registers outside the change (a tool: row; the own proof stands in). The run wrote the ECO's figures to runs/signoff.csv. The project's own
final timing reads the ECO's functional setup at SS as -8.3 ps (listed); sign-off reads
the same layout 8.7 ps better. See What is open.

The layout figures of release 1.0 come from route-8 (commit 1ead5dc), which rel-1, rel-2,
rel-3, rel-4 and rel-7 rebuilt to the same DEF; those of the ECO from rel-7's clean build
of 2d3d922 (the layout of dc37814 and later commits, byte for byte), and its sign-off
figures from rel-7. Short report excerpts are in runs/excerpts; the run records are in
runs/ (Runs). The block is flat, so flat timing across a hierarchy does not apply.

| Target (specification) | Limit | Release 1.0 | Run | Functional ECO 1 | Run |
|---|---|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s | rel-1, rel-2 (bench) | 425.02 Gb/s | rel-7 (bench) |
| Setup, func, 5% OCV | slack >= 0 | +19.0 ps at SS, +153.1 ps at TT, +195.9 ps at FF | rel-1   | +0.4 ps at SS, +130.9 ps at TT, +180.9 ps at FF; own final timing -8.3 ps at SS (listed) | rel-7 |
| Hold, func | slack >= 0 | +28.2 ps at SS, +16.9 ps at TT, +8.7 ps at FF | rel-1  | +26.0 ps at SS, +14.7 ps at TT, +8.4 ps at FF | rel-7 |
| Setup, hold and removal, shift | slack >= 0 | setup +496.4 ps at SS; hold +8.7 ps at FF; removal +17.7 ps at FF | rel-1  | setup +496.5 ps at SS; hold +8.4 ps at FF (sign-off); own hold +2.3 ps at FF | rel-7 |
| Slew and capacitance, both modes | 0.32 ns; Liberty's | worst slew 0.306 ns at SS; no pin over | rel-1   | no pin over (electrical 13 of 13); net2629 split by an ECO buffer | rel-7 |
| Static IR drop per rail, 0.251 W at TT | at most 3% | 2.33% (16.3 mV) on VDD, 2.49% (17.4 mV) on VSS, 20 um bump array | rel-1  | 2.49% (17.4 mV), the worse rail, at 253.2 mW | rel-7 |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | at most 310.4 / 280.5 / 274.8 ps at SS | route-8 (clock-tree report)  | at most 311.1 / 280.5 / 276.7 ps at SS (no flop added) | rel-7 (clock-tree report) |
| Skew within a domain | 60 ps | 25.8 / 38.4 / 16.4 ps at SS | route-8 (clock-tree report)  | 25.6 / 38.4 / 18.3 ps at SS | rel-7 (clock-tree report) |
| Skew at crossing registers | 60 ps | 47.2 ps at SS, 35.0 ps at FF | route-8 (clock-tree report)  | 49.1 ps at SS, 36.6 ps at FF | rel-7 (clock-tree report) |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst setup +119.4 ps, worst hold +39.3 ps at SS, +13.0 ps at FF | route-8 (crossing report)  | worst setup +112.9 ps at SS, worst hold +12.9 ps at FF | rel-7 (crossing report) |
| SLVT share | at most 25% of cells | 7.41% of final cells | route-8 (slvt_share script)  | 9.43% of final cells | rel-7 (slvt_share script) |
| Starting utilization over the L | 62% | 61.09% at the floorplan | route-8 (utilization script)  | 61.09% (floorplan kept) | rel-7 (utilization script) |
| Die area (locked goal) | at most 80,000 um2 | 79,656 um2 | rel-1 (goals) | 79,656 um2 (outline kept) | rel-7 (goals) |
| Router DRC | none | 0 markers; global-route overflow 329 tracks, cleared by the router | route-8  | 0 markers | rel-7 (route check, routing) |
| Sign-off DRC and LVS | clean | DRC passes on 168 of 840 windows; LVS passes (macros as black boxes) | rel-1  | DRC passes (0 violations); LVS passes (7 of 7) | rel-7 |
| Scan | every flop but the divider's on a chain | 28,531 flops on 42 chains | route-8 (scan shift)  | 42 chains whole; scan shift passes | rel-7 (floorplan check, scan shift) |
| Equivalence with the RTL | proved | synthesized and routed netlists proved | rel-1 (equiv), CI  | own check: final netlist proved equal to the patched RTL; sign-off equiv: 12 registers outside the change undecided, none different (tool: row); next-state comparison 0 of 32,297 different | ci-6, rel-7 |
| Coverage of the top-level bench | 90% of lines and branches | 99.82% lines, 99.77% branches | rel-1 | 99.82% lines, 99.77% branches | rel-7 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | rel-1 | 30 of 30, 19 of 20 | rel-7 |
| Change against release 1.0 | set from the patch | - | -  | 280 registers' next state changed, no flop added; 8,748 cone cells copied, 7,237 dead gates removed (listed under the frozen table's except). With repair: 13,253 cells added, 323 resized (SLVT twins), 0 moved; 26,248 nets rerouted, over the goal of 25,000 (listed) | rel-7 (goals) |
| Power of the workload at TT | none set | 251.2 mW | rel-1  | 253.2 mW | rel-7 |
| Cells | about 86,000 placed (estimate), corrected plan 197,103 synthesized and 228,900 placed (specification, Size) | 197,084 standard cells and 19 macros synthesized | rel-1 (size) | 197,084 synthesized (size check passed); 235,036 placed cells (sign-off figure) | rel-7 (size) |

## What is open

- Functional ECO 1 is not signed off: rel-7 (commit 2d3d922) ended SIGNOFF FAIL for it, with 26 checks passed, the goals and equiv checks open on listed rows, and slack failed only on a stale pending row. Setup is met at sign-off
  (+0.4 ps at func SS) since the registers at both ends of the late paths take the SLVT
  flavour of the same cell (run eco1-vt); the pending row for it, written before the run
  from rel-4's -8.0 ps, was stale and is removed. A new whole run on the commit without
  that row has not been made, so v1.1 is not tagged.
- ECO 1 reroutes 26,248 nets against its goal of 25,000 (listed as
  rsfec_eco1:goals:nets_rerouted). Three attempts did not close it: the change without
  the second placed repair (23,811 nets, but setup 30.7 ps short in own timing), the
  repair variants of eco1-place2, and the SLVT swaps ahead of the repair (eco1-vt), after
  which the repair still adds about 2,000 cells. The cone copy alone brings 8,748 new
  cells, because the fix gates the innermost condition of each lane's scatter and so
  changes every gate after it; a patch that gates release 1.0's own match nets in place
  would need a few hundred cells, and is not written.
- ECO 1: sign-off's equiv leaves 12 parity-encoder registers outside the change
  undecided, none different (rel-7; listed as a tool: row): the check's SAT sweep stops
  at its fixed conflict limit on the encoder's XOR sums, whose structure in the ECO's
  resynthesis differs from the one that the layout keeps. The own proof stands in: the
  final netlist is proved equal to the patched RTL (ci-6), and the next-state comparison
  finds none of 32,297 points different (rel-7).
- ECO 1's own final timing reads functional setup at SS as -8.3 ps (listed as
  eco1_route_setup), where sign-off reads +0.4 ps on the same layout: the layout tool's
  extraction and delay calculation read these paths about 8.7 ps slower (rel-4: -14.5
  against -8.0 ps).
- RTL fault of release 1.0, listed: the 32 test=phases cases at sparse steps 3 to 14 and
  test=cutcorrections fail on LANE_ERRORS (design review OWN-24). ECO 1's patch fixes
  them in simulation (make ECO=eco1 test: 65 passed, 0 failed).
- Sign-off ran its DRC deck on a sample of 168 of the die's 840 windows, as it draws
  them. The macros are black boxes at their LEF pins in DRC and LVS, and the kit has no
  LVS deck (sign-off traces metal and vias).
- Mutant survivor 108 of both draws: the Chien unit's degree register load condition
  inverted changes only the decision of a framed pair (OWN-18). Release 1.0's survivor
  30 (a bank-1 entry's active flag) is reached by test=cutcorrections, which runs only
  on the ECO, since release 1.0 fails it on OWN-24.
- The flow has no shift-mode repair step and no shift-mode pass after the clock tree
  (the ECO stage repairs the shift mode). In shift mode the three branches of clk_line
  form one clock whose skew is 68.3 ps at SS (route-8); no limit is set for it.
- The grid is sized for feeding from a 20 um bump (or bond pad) array over the whole L
  (specification, Power grid). The macros' power is their stated figure, so power and
  IR drop are estimates.
- The lane-specific marker bytes are placeholders until checked against IEEE 802.3
  Clause 119, whose text is not on this machine.
- The equivalence proof takes values that the RTL leaves open as don't-care, and does
  not judge glitches or clock crossings (see tools/).
- The flow repairs hold after the tree in one session with both corners, where a
  divided clock takes the slow corner's latency at the fast one too.

## RTL freeze

The RTL was frozen at commit fcd83bb, where the top-level bench reached 99.8% of lines
and 99.8% of branches (sign-off coverage check) and the mutants check passed. A later
RTL change needs a reason from a report, a review or a failing test, named in its
commit. Since the freeze, three changes were made for such reasons:

- 4c57ae0: the Chien unit's root queue holds 16 entries, not 8. A failing unit-bench
  case with legal traffic showed an overflow (bench-3).
- 5924405: the syndrome and Chien units avoid X-pessimism, which had failed the
  top-level bench in four-state simulation (bench-3). There is no change of function.
- 6d4548b: the reset synchronizers' test bypass is built from kit cells, after sign-off's
  crossings check failed on the raw reset (whole-2).

## Using the repository

The test command is

    make test

It runs the model self-tests, the unit benches, a four-state run of the top and the
top-level bench cases beyond sign-off's list, and fails on any failure that
signoff/pending does not list. The flow's targets, in order, are `make synth`,
`floorplan`, `place`, `cts`, `route` (global and detailed routing, the timing ECO and
fill) and `gds`. The project's own checks are `make check-floorplan`, `check-route`
(with `final-timing`, both modes at SS and FF), `check-power-sources`, `scan-shift`,
`utilization`, `slvt-share`, `clock-tree-report` (both modes) and `crossing-report`.
`make power-sources` writes the feed points of the drop analysis from the routed grid,
`make pin-order` the PMA pin table, and `make views` the hand-off views (abstract LEF,
Liberty at SS and FF, netlist, SPEF, GDS and stand-alone constraints of both modes).
`make ECO=eco1 TARGET` runs any of these on functional ECO 1 instead: the patch
applied to a copy of the RTL (`rtl`), its synthesis, the cone copy into release 1.0's
routed database, placement, routing, repair and fill (`route`), its test suite (`test`)
and its checks, in build/rsfec_eco1; its sign-off configuration is
signoff/rsfec_eco1.toml, whose [frozen] table is generated from the ECO's placement
report (`make ECO=eco1 frozen-except`; `check-frozen-except` compares), and `make ECO=eco1 check-next-state` compares the final netlist's next state with the synthesized netlist's on random values. `make signoff` builds release 1.0 to GDS, then runs the
checks and the whole sign-off of release 1.0 and then of the ECO (SIGNOFF_SIDE_BY_SIDE=1 runs them side by side where memory allows; outside CI;
`SIGNOFF_FLAGS` and `SIGNOFF_ECO_FLAGS` pass `--record` and the like to each). `make equivalence` proves
the last netlist of the flow against the RTL. The flow runs eight threads by default, as
CI does; the stage hashes include the thread count. Build outputs go to build/ (make a
link to a folder under /var/cache first if you like). The landing check is .ci/run.

The project needs the machine's `signoff` command (the project's sign-off; it is
configured in signoff/rsfec.toml, with the locked limits in signoff/rsfec.limits.toml
and the generated feed points in signoff/rsfec.power.toml) and the synthesis, layout,
simulation and equivalence tools that the tools/ folder names with their versions and
steps, plus Verilator, OpenROAD for pictures and the constraints of the views, Python 3
and the ASAP7 platform under $FLOW_HOME.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; rtl/am_values.vh, power_masks.vh and encoder_rows.vh are generated by the scripts in model/ |
| models/ | behavioural models of the two SRAM macros |
| model/ | bit-exact reference model: RS code, framing and scrambling, markers |
| tb/ | top-level testbench |
| tests/ | unit benches, the four-state run, generated test vectors (tests/cases) |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, fill and hand-off view scripts |
| tools/ | the tool-specific make include, synthesis and equivalence scripts |
| eco/ | functional ECO 1: the RTL patch, its make stages and its design description |
| scripts/ | own checks and reports: floorplan and scan targets, route check, final timing, scan shift, utilization, SLVT share, clock tree, crossings, port delays; generators of the feed points, the PMA pin table and the size by unit; GDS merge; the test runner |
| signoff/ | sign-off configuration, locked limits, generated feed points, pending list |
| doc/ | specification, interface, integration notes, PMA pin table (generated), design review record, pictures |
| runs/ | run table and records |
