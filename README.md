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

**Status: release 1.0 signed off; release 1.1 (functional ECO 1) built and carrying its
fix correctly in the layout, but not signed off, so v1.1 is not tagged.** Release 1.0 is
commit 5aba265 (tag v1.0), signed off in run rel-1 and again from a clean checkout of
8e9d4f7 in run rel-3 (SIGNOFF PASS, 29 checks passed, the same figures); its inputs are
unchanged since, and `make route` still rebuilds its DEF byte for byte (rel-4). Its half
of `make signoff` was not rerun in this session. Functional ECO 1 fixes the RTL fault
that the sweep of test=phases found (design review OWN-24: error values of the codeword
cut at alignment counted in LANE_ERRORS) as a patch, eco/eco1_rtl.patch, which make
applies to a copy of rtl/ and builds as an all-layer layout ECO on release 1.0's routed
database (`make ECO=eco1 route`). rtl/ and release 1.0's flow are unchanged.

The ECO's whole sign-off from a clean checkout of d76eb8e (rel-4) ended SIGNOFF FAIL
with 22 checks passed. The ECO keeps every release 1.0 cell in its place with its
master and wires, and passes the frozen check, LVS, DRC, routing, the bench (425.02
Gb/s), gatesim, coverage, mutants, the timing audit, and in substance rtl, power (253
mW) and IR drop (2.33% / 2.49%), which failed only on pending rows that the run showed
stale. It misses functional setup at SS by 8.0 ps (19 endpoints), one scan-enable pin's
slew (0.3253 ns against 0.32 ns) and the goal on rerouted nets (26,132 against 25,000);
sign-off's equiv left 8 registers outside the change undecided, none different, and
the ECO has no recorded reference figures yet. The fault that rel-3's sign-off found
(270 changed registers wrong in the layout) is found and fixed: the cone step reused
release gates by name whose routed outputs the release's repair had complemented (run
eco1-fix-1). The own equivalence check now proves the ECO's final netlist equal to the
patched RTL in CI. See What is open.

The layout figures of release 1.0 come from route-8 (commit 1ead5dc), which rel-1, rel-2,
rel-3 and rel-4 rebuilt to the same DEF; those of the ECO from rel-4's clean build of
d76eb8e (the layout of a2388bb and later commits, byte for byte). Short report excerpts are in runs/excerpts; the run
records are in runs/ (Runs). The block is flat, so flat timing across a hierarchy does
not apply.

| Target (specification) | Limit | Release 1.0 | Run | Functional ECO 1 | Run |
|---|---|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s | rel-1, rel-2 (bench) | 425.02 Gb/s | rel-4 (bench) |
| Setup, func, 5% OCV | slack >= 0 | +19.0 ps at SS, +153.1 ps at TT, +195.9 ps at FF | rel-1   | -8.0 ps at SS, 19 endpoints (missed; listed); -14.5 ps in own final timing; +133.0 ps at TT, +180.9 ps at FF | rel-4 |
| Hold, func | slack >= 0 | +28.2 ps at SS, +16.9 ps at TT, +8.7 ps at FF | rel-1  | +30.6 ps at SS, +16.9 ps at TT, +8.6 ps at FF | rel-4 |
| Setup, hold and removal, shift | slack >= 0 | setup +496.4 ps at SS; hold +8.7 ps at FF; removal +17.7 ps at FF | rel-1  | setup +496.5 ps at SS; hold +8.6 ps at FF (sign-off); own hold +4.7 ps at FF | rel-4 |
| Slew and capacitance, both modes | 0.32 ns; Liberty's | worst slew 0.306 ns at SS; no pin over | rel-1   | one scan-enable pin at 0.3253 ns at SS, both modes (listed); no capacitance violator | rel-4 |
| Static IR drop per rail, 0.251 W at TT | at most 3% | 2.33% (16.3 mV) on VDD, 2.49% (17.4 mV) on VSS, 20 um bump array | rel-1  | 2.33% (16.3 mV) on VDD, 2.49% (17.4 mV) on VSS at 253 mW | rel-4 |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | at most 310.4 / 280.5 / 274.8 ps at SS | route-8 (clock-tree report)  | at most 311.1 / 280.5 / 276.5 ps at SS (no flop added) | rel-4 (clock-tree report) |
| Skew within a domain | 60 ps | 25.8 / 38.4 / 16.4 ps at SS | route-8 (clock-tree report)  | 25.6 / 38.3 / 18.0 ps at SS | rel-4 (clock-tree report) |
| Skew at crossing registers | 60 ps | 47.2 ps at SS, 35.0 ps at FF | route-8 (clock-tree report)  | 49.1 ps at SS, 36.6 ps at FF | rel-4 (clock-tree report) |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst setup +119.4 ps, worst hold +39.3 ps at SS, +13.0 ps at FF | route-8 (crossing report)  | worst setup +114.6 ps at SS, worst hold +13.1 ps at FF | rel-4 (crossing report) |
| SLVT share | at most 25% of cells | 7.41% of final cells | route-8 (slvt_share script)  | 9.23% of final cells | rel-4 (slvt_share script) |
| Starting utilization over the L | 62% | 61.09% at the floorplan | route-8 (utilization script)  | 61.09% (floorplan kept) | rel-4 (utilization script) |
| Die area (locked goal) | at most 80,000 um2 | 79,656 um2 | rel-1 (goals) | 79,656 um2 (outline kept) | rel-4 (goals) |
| Router DRC | none | 0 markers; global-route overflow 329 tracks, cleared by the router | route-8  | 0 markers | rel-4 (route check, routing) |
| Sign-off DRC and LVS | clean | DRC passes on 168 of 840 windows; LVS passes (macros as black boxes) | rel-1  | DRC passes on 168 of 840 windows; LVS passes (7 of 7) | rel-4 |
| Scan | every flop but the divider's on a chain | 28,531 flops on 42 chains | route-8 (scan shift)  | 42 chains whole; scan shift passes | rel-4 (floorplan check, scan shift) |
| Equivalence with the RTL | proved | synthesized and routed netlists proved | rel-1 (equiv), CI  | own check: final netlist proved equal to the patched RTL; sign-off equiv: 8 registers outside the change undecided, none different (listed); next-state comparison 0 of 32,297 different | ci-4, rel-4 |
| Coverage of the top-level bench | 90% of lines and branches | 99.82% lines, 99.77% branches | rel-1 | 99.82% lines, 99.77% branches | rel-4 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | rel-1 | 30 of 30, 19 of 20 | rel-4 |
| Change against release 1.0 | set from the patch | - | -  | 280 registers' next state changed, no flop added; 8,748 cone cells copied, 7,237 dead gates removed (listed under the frozen table's except). With repair: 13,199 cells added, 0 resized, 0 moved; 26,132 nets rerouted, over the goal of 25,000 (listed) | rel-4 (goals) |
| Power of the workload at TT | none set | 251.2 mW | rel-1  | 253.0 mW | rel-4 |
| Cells | about 86,000 placed (estimate), corrected plan 197,103 synthesized and 228,900 placed (specification, Size) | 197,084 standard cells and 19 macros synthesized | rel-1 (size) | about 197,080 synthesized (sign-off figure 1.9708e5); size check passed | rel-4 (size) |

## What is open

- Functional ECO 1 is not signed off (rel-4, SIGNOFF FAIL). Functional setup at SS
  misses by 8.0 ps in sign-off (19 endpoints) and by 14.5 ps in own final timing (listed
  as rsfec_eco1:slack:setup/func/SS and eco1_route_setup). Every release 1.0 cell keeps
  its place, master and wires, as the frozen placement asks. The late paths run from
  release_bank and the datapath reset's flags through about 450 ps of release gates,
  which the ECO may not change, into the last cells of the copied cones of the two Chien
  units' error slices; the error-slice registers are clocked about 44 ps before
  release_bank by the frozen tree. Attempts (runs eco1-lock, eco1-v2, eco1-place2):
  repair with release cells free (closed it, but moved or resized tens of thousands of
  them), SLVT twins of release cells, a second form of the patch, a higher price of
  area, and a second placed repair in a session of its own with only the patch's cells
  free (adopted: -30.7 to -14.5 ps own, -8.0 ps sign-off); in-place upsizing of release
  gates gained nothing at the worst end. The high-effort repair alone in a fresh
  session reached +10.4 ps at placement, 6.9 ps more than the adopted form, but left
  4,340 router DRC violations after six routing calls (eco1-place2).
- ECO 1 reroutes 26,132 nets against its goal of 25,000 (listed as
  rsfec_eco1:goals:nets_rerouted): the second placed repair adds about 2,000 cells;
  without it the change stays at 23,811 nets but setup misses by 30.7 ps. No variant
  measured met both.
- ECO 1: one scan-enable pin's slew is 0.3253 ns at SS against 0.32 ns in both modes
  (listed). Its net keeps its pins, driver and length but was routed again among the
  ECO's wires; the layout tool's extraction reads no violation there, so its repair does
  not act; a buffer on that scan-enable net was not tried.
- ECO 1: sign-off's equiv left 8 parity-encoder registers, outside the change,
  undecided (none different; listed); the own check proves the same final netlist
  equal to the patched RTL (ci-4), and the next-state comparison finds no difference.
  rel3-eco1's fault (270 changed registers wrong) had its cause in the cone step, which
  reused release gates by name whose routed output the release's repair had
  complemented (run eco1-fix-1); fixed in a2388bb.
- ECO 1 has no reference figures in runs/signoff.csv (record fails; listed): a recording
  run is to follow the first run that signs it off.
- Release 1.0's half of `make signoff` was not rerun from a clean checkout in this
  session (its inputs are unchanged since rel-3); `make signoff` now runs the two
  configurations one after the other, which takes about four hours.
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
