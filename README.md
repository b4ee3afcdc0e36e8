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

**Status: release 1.0, signed off.** Release 1.0 is commit 5aba265 (tag v1.0). A clean
checkout's `make signoff` on that commit (run rel-1: layout to GDS, the project's own
checks, then the whole sign-off with `--record`) ended SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not applicable (record
wrote runs/signoff.csv, committed after the run, which later runs compare against).
Later commits change only documents, run records, the test suite's listed miss and
that file.

The level is built from this checkout through synthesis, scan, floorplan, placement,
clock trees, routing, a timing ECO, fill, GDS and the hand-off views (`make views`).
The layout figures below come from run route-8 (commit 1ead5dc), which the clean
checkout of rel-1 rebuilt to the same DEF, and the sign-off figures from rel-1, unless
the table says otherwise. Each sign-off figure was compared with rel-1's report
(runs/excerpts/rel-1.txt). The earlier run whole-4 on the same layout gave the same
figures but stopped its single-threaded timing audit at the default 60-minute limit;
the configuration now sets patience 6.
The block is flat, so flat timing across a hierarchy does not apply. Short report
excerpts are in runs/excerpts; the run records are in runs/ (Runs).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s | sign-off bench check (rel-1) |
| Setup, func, 5% OCV | slack >= 0 | +19.0 ps at SS, +153.1 ps at TT, +195.9 ps at FF | rel-1 |
| Hold, func | slack >= 0 | +28.2 ps at SS, +16.9 ps at TT, +8.7 ps at FF | rel-1 |
| Setup, hold and removal, shift | slack >= 0 | setup +496.4 ps at SS; hold +8.7 ps at FF; removal +17.7 ps at FF | rel-1 |
| Slew and capacitance, both modes | 0.32 ns; Liberty's | worst slew 0.306 ns at SS; no pin over | rel-1 |
| Static IR drop per rail, 0.251 W at TT | at most 3% | 2.33% (16.3 mV) on VDD, 2.49% (17.4 mV) on VSS, 20 um bump array | rel-1 |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | at most 310.4 / 280.5 / 274.8 ps at SS | route-8 (clock-tree report) |
| Skew within a domain | 60 ps | 25.8 / 38.4 / 16.4 ps at SS | route-8 (clock-tree report) |
| Skew at crossing registers | 60 ps | 47.2 ps at SS, 35.0 ps at FF | route-8 (clock-tree report) |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst setup +119.4 ps, worst hold +39.3 ps at SS, +13.0 ps at FF | route-8 (crossing report) |
| SLVT share | at most 25% of cells | 7.41% of final cells | route-8 (slvt_share script) |
| Starting utilization over the L | 62% | 61.09% at the floorplan | route-8 (utilization script) |
| Die area (locked goal) | at most 80,000 um2 | 79,656 um2 | rel-1 (goals) |
| Router DRC | none | 0 markers; global-route overflow 329 tracks, cleared by the router | route-8 |
| Sign-off DRC and LVS | clean | DRC passes on 168 of 840 windows; LVS passes (macros as black boxes) | rel-1 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, grid to M9 | rel-1 (routing) |
| Scan | every flop but the divider's on a chain | 28,531 flops on 42 chains; the divider and the four asynchronous first stages off them | route-8 (scan shift) |
| Equivalence with the RTL | proved | synthesized and routed netlists proved (unknown RTL values taken as don't-care) | rel-1 (equiv), CI |
| Coverage of the top-level bench | 90% of lines and branches | 99.82% lines, 99.77% branches | rel-1 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | rel-1 |
| Power of the workload at TT | none set | 251.2 mW | rel-1 |
| Cells | about 86,000 placed (estimate), corrected plan 197,103 synthesized and 228,900 placed (specification, Size) | 197,084 standard cells and 19 macros synthesized | rel-1 (size) |

## What is open

- Sign-off ran its DRC deck on a sample of 168 of the die's 840 windows, as it draws
  them; other windows can be drawn with --seed. The macros are black boxes at their
  LEF pins in DRC and LVS, and the kit has no LVS deck (sign-off traces metal and vias).
- RTL fault, listed: in test=phases with +sparse_step=13 (seed 8) a correction from the
  codeword cut at alignment spills onto a marker symbol of the first aligned pair.
  The output data are right (markers are regenerated), but LANE_ERRORS counts one
  symbol too many (design review OWN-17). The RTL is frozen and not changed; the case
  runs in make test as test_top_phases_sparse13 and is listed in signoff/pending.
  With +sparse_step of 2 to 9 the bench's check of the framed pair cut by alignment
  also fails; whether the bench or the RTL is at fault is not known.
- Two mutants survive (rel-1: 29 of 30, 19 of 20 control). In the Chien unit, the
  degree register's load condition inverted changes only the decision of a framed pair,
  whose decision reaches no output or counter (OWN-18, with a bench check that an
  aligned pair is never followed directly by a cut pair). One bank-1 entry's active flag
  stuck shows only when a codeword cut by alignment has at least 13 corrections; no
  stimulus that reaches it was found (OWN-16).
- The shift mode is timed and reported after routing (make final-timing), and its
  misses fail the route check, but the flow has no shift-mode repair step and no
  shift-mode pass after the clock tree. In shift mode the three branches of clk_line
  form one clock whose skew is 68.3 ps at SS and 45.8 ps at FF (route-8); the
  specification sets 60 ps for each functional domain and no limit for the shift
  clock, and shift-mode hold is met.
- The grid is sized for feeding from a 20 um bump (or bond pad) array over the whole L
  (specification, Power grid); a sparser array does not meet 3% with the kit's M8 and
  M9. The macros' power is their stated figure, so power and IR drop are estimates.
- The AM_PERIOD crossing's reason in the sign-off configuration states the broader
  software rule (no read while the datapath is in reset); the interface specification
  states the narrower rule that the ring unit bench checks.
- The lane-specific marker bytes are placeholders until checked against IEEE 802.3
  Clause 119, whose text is not on this machine.
- The equivalence proof takes values that the RTL leaves open as don't-care, and does
  not judge glitches or clock crossings (see tools/).
- The flow repairs hold after the tree in one session with both corners, where a
  divided clock takes the slow corner's latency at the fast one too, so some paths get
  more hold padding than a single corner would ask for.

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
`make signoff` builds everything to GDS, runs those checks and then the whole sign-off
(outside CI; `SIGNOFF_FLAGS=--record` records its figures). `make equivalence` proves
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
| scripts/ | own checks and reports: floorplan and scan targets, route check, final timing, scan shift, utilization, SLVT share, clock tree, crossings, port delays; generators of the feed points, the PMA pin table and the size by unit; GDS merge; the test runner |
| signoff/ | sign-off configuration, locked limits, generated feed points, pending list |
| doc/ | specification, interface, integration notes, PMA pin table (generated), design review record, pictures |
| runs/ | run table and records |
