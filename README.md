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

**Status: release 1.0 signed off; release 1.1 (functional ECO 1) built but not signed
off, so v1.1 is not tagged.** Release 1.0 is commit 5aba265 (tag v1.0), signed off in
run rel-1. Functional ECO 1 fixes the RTL fault that the sweep of test=phases found
(design review OWN-24: error values of the codeword cut at alignment counted in
LANE_ERRORS) as a patch, eco/eco1_rtl.patch, which make applies to a copy of rtl/ and
builds as a layout ECO on release 1.0's routed database (`make ECO=eco1 route`). rtl/
and release 1.0's flow are unchanged: `make route` still rebuilds release 1.0's DEF
byte for byte (rel-2), and release 1.0 still signs off from this checkout (see below).
The ECO misses functional setup at SS (-19.6 ps in eco1-own-1 at b718177, -71.3 ps in
rel-2's build at 75191f2), so it is not signed off; see What is open.

The release run rel-2 is a clean checkout's `make signoff` of commit 75191f2 (release
1.0 and ECO 1 side by side). It did not end in this session: release 1.0's half passed
24 checks (lock, size, placement, design, structure, grid, crossings, coverage, LVS,
equiv, bench, macros, rtl, gatesim, power, electrical, parasitics, slack, corners, IR
among them) and was still in its mutants, DRC and timing audit when the session
stopped; the ECO's half stopped at the project's floorplan check before its sign-off
(fixed since). A partial sign-off of the ECO (eco1-part2) failed setup at SS (-12.6 ps,
130 endpoints), slew (one scan-enable pin at 0.3202 ns against 0.32) and the frozen
check, and passed lock, placement, grid and macros.

The layout figures of release 1.0 come from route-8 (commit 1ead5dc), which rel-1 and
rel-2 rebuilt to the same DEF. Short report excerpts are in runs/excerpts; the run
records are in runs/ (Runs). The block is flat, so flat timing across a hierarchy does
not apply.

| Target (specification) | Limit | Release 1.0 | Run | Functional ECO 1 | Run |
|---|---|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s | rel-1, rel-2 (bench) | 425.02 Gb/s | eco1-bench-1 |
| Setup, func, 5% OCV | slack >= 0 | +19.0 ps at SS, +153.1 ps at TT, +195.9 ps at FF | rel-1 | -19.6 ps at SS (missed), +184.7 ps at FF; -71.3 ps at SS in rel-2's build (75191f2) | eco1-own-1 |
| Hold, func | slack >= 0 | +28.2 ps at SS, +16.9 ps at TT, +8.7 ps at FF | rel-1 | +29.7 ps at SS, +9.4 ps at FF | eco1-own-1 |
| Setup, hold and removal, shift | slack >= 0 | setup +496.4 ps at SS; hold +8.7 ps at FF; removal +17.7 ps at FF | rel-1 | setup +477.4 ps at SS; hold +4.7 ps at FF | eco1-own-1 |
| Slew and capacitance, both modes | 0.32 ns; Liberty's | worst slew 0.306 ns at SS; no pin over | rel-1 | no slew, capacitance or fan-out violator | eco1-own-1 (route check) |
| Static IR drop per rail, 0.251 W at TT | at most 3% | 2.33% (16.3 mV) on VDD, 2.49% (17.4 mV) on VSS, 20 um bump array | rel-1 | not run | - |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | at most 310.4 / 280.5 / 274.8 ps at SS | route-8 (clock-tree report) | at most 310.9 / 280.5 / 276.2 ps at SS (no flop added) | eco1-own-1 |
| Skew within a domain | 60 ps | 25.8 / 38.4 / 16.4 ps at SS | route-8 (clock-tree report) | 25.5 / 38.4 / 17.8 ps at SS | eco1-own-1 |
| Skew at crossing registers | 60 ps | 47.2 ps at SS, 35.0 ps at FF | route-8 (clock-tree report) | 48.9 ps at SS, 36.4 ps at FF | eco1-own-1 |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst setup +119.4 ps, worst hold +39.3 ps at SS, +13.0 ps at FF | route-8 (crossing report) | worst hold +39.8 ps at SS, +13.2 ps at FF | eco1-own-1 |
| SLVT share | at most 25% of cells | 7.41% of final cells | route-8 (slvt_share script) | 9.52% of final cells | eco1-own-1 |
| Starting utilization over the L | 62% | 61.09% at the floorplan | route-8 (utilization script) | 61.09% (floorplan kept); 68.7% after the ECO's placement | eco1-own-1 |
| Die area (locked goal) | at most 80,000 um2 | 79,656 um2 | rel-1 (goals) | 79,656 um2 (outline kept) | - |
| Router DRC | none | 0 markers; global-route overflow 329 tracks, cleared by the router | route-8 | 0 markers | eco1-own-1 (route check) |
| Sign-off DRC and LVS | clean | DRC passes on 168 of 840 windows; LVS passes (macros as black boxes) | rel-1 | not run | - |
| Scan | every flop but the divider's on a chain | 28,531 flops on 42 chains | route-8 (scan shift) | 42 chains whole; scan shift passes | eco1-own-1 |
| Equivalence with the RTL | proved | synthesized and routed netlists proved | rel-1 (equiv), CI | own check undecided after 1,033 s (listed) | own equivalence |
| Coverage of the top-level bench | 90% of lines and branches | 99.82% lines, 99.77% branches | rel-1 | passed (3 of 3) | eco1-mut-1 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | rel-1 | 30 of 30, 19 of 20 | eco1-mut-2 |
| Change against release 1.0 | set from the patch | - | - | 280 registers' next state changed, no flop added; 8,732 cone cells copied, 7,227 dead gates removed. With repair: 11,630 cells added, 378 resized, 363 start cells moved (goal 0, missed), 24,945 nets rerouted (eco1-own-1); 9,107 added, 0 resized, 0 moved, 20,722 nets in rel-2's build | ECO stage report |
| Power of the workload at TT | none set | 251.2 mW | rel-1 | not run | - |
| Cells | about 86,000 placed (estimate), corrected plan 197,103 synthesized and 228,900 placed (specification, Size) | 197,084 standard cells and 19 macros synthesized | rel-1 (size) | not judged | - |

## What is open

- Functional ECO 1 is not signed off. Its routed layout misses functional setup at SS:
  -19.6 ps in eco1-own-1 (b718177) and -71.3 ps in rel-2's build (own final timing;
  listed as eco1_route_setup). b718177 leaves one free site beside each new cell instead
  of two, which gained the difference. Two builds of b718177 from an empty folder gave
  the same result. The routed repair of eco1-own-1 moved 363 start cells, against a
  goal of none. The copied cones of the two
  Chien units' error slices (8,732 cells) come from a synthesis of the whole patched
  RTL that saw no layout, and their paths from u_delay.out_flags_n through the scatter
  logic are long: the placement step's repair reached -51.7 ps, the routed repair of
  both modes -71.0 ps. Attempts in the trial builds: routed repair alone (-230 ps);
  repair at placement before routing (-5.1 ps on placement estimates, then -71 ps
  routed); an unrestricted repair that closed it but resized 70,743 release cells, which
  is no ECO. Not tried: a patch that keeps the scatter logic and gates only its output,
  so that the copied cone is small.
- ECO 1's whole sign-off did not run: in rel-2 its half stopped at the project's
  floorplan check (fixed since in c58a739), and a partial sign-off started afterwards
  was stopped to keep memory for release 1.0's run. Its IR drop, DRC, LVS, power,
  frozen check and goals are therefore not judged. The equivalence checker did not
  decide its routed netlist against the patched RTL in 1,033 s (listed as
  equivalence_eco1).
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
signoff/rsfec_eco1.toml. `make signoff` builds release 1.0 to GDS, then runs the
checks and the whole sign-off of release 1.0 and of the ECO side by side (outside CI;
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
