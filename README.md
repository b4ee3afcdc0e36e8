# rsfec: 400G RS(544,514) FEC retimer

`rsfec` carries one 400G flow on the line side of an optical-module DSP. It takes four
106.25 Gb/s PMA lanes, splits them into 16 PCS lanes, locks each lane on the alignment
markers of IEEE 802.3 Clause 119, deskews and reorders them, corrects every codeword pair
with two RS(544,514) decoders (syndromes, an inversionless Berlekamp-Massey solver and
Chien search with Forney error values), marks the block headers of uncorrectable pairs,
re-encodes parity, reinserts markers and sends the flow out on four PMA lanes with the
Clause 119 symbol distribution. It is one flat ASAP7 level with 19 SRAM macros and a
1.518 GHz main clock, and its registers are read over a 16-bit register ring.

![Routed layout](doc/images/routed.png)

*Routed layout of release 2.0 (run route-10, commit a3b9963), drawn by `make
picture-routed` and scaled down. The notch at the top right holds the neighbouring clock
unit.*

**Status: release 2.0 is signed off.** A whole `make signoff` from a clean checkout of
commit a3b9963 (tag v2.0) ended SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable (run rel-9), and the project's own
checks passed in the same run. signoff/pending is empty. Release 2.0 replaces release 1.0
and functional ECO 1 (see Releases). Later commits change only documents, run records,
the committed record file runs/signoff.csv and excerpts.

The layout figures come from route-10, which rel-9's clean checkout built to the same
DEF, and the sign-off figures from rel-9. Short report excerpts are in runs/excerpts; the
run records are in runs/ (Runs). The block is flat, so flat timing across a hierarchy
does not apply.

| Target (specification) | Limit | Release 2.0 | Run |
|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s | rel-9 (bench, goals) |
| Setup, func, 5% OCV | slack >= 0 | +11.8 ps at SS, +133.0 ps at TT, +193.8 ps at FF; own final timing +7.1 ps at SS | rel-9; route-10 |
| Hold, func | slack >= 0 | +25.7 ps at SS, +13.5 ps at TT, +6.0 ps at FF | rel-9 |
| Setup, hold and removal, shift | slack >= 0 | setup +589.3 ps at SS; hold +6.0 ps and removal +16.7 ps at FF | rel-9 |
| Slew and capacitance, both modes | 0.32 ns; Liberty's | worst slew 0.277 ns at SS; no pin over | rel-9 (electrical) |
| Static IR drop per rail, 0.251 W at TT | at most 3% | 2.32% (16.2 mV) on VDD, 2.41% (16.8 mV) on VSS, 20 um bump array | rel-9 |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | at most 317.2 / 283.3 / 278.8 ps at SS | route-10 (clock-tree report) |
| Skew within a domain | 60 ps | 31.8 / 35.8 / 18.5 ps at SS | route-10 (clock-tree report) |
| Skew at crossing registers | 60 ps | 52.4 ps at SS, 34.5 ps at FF | route-10 (clock-tree report) |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst setup +133.6 ps, worst hold +23.7 ps at SS, +10.0 ps at FF | route-10 (crossing report) |
| SLVT share | at most 25% of cells | 9.19% of final cells | route-10 (slvt_share script) |
| Starting utilization over the L | 62% | 61.31% at the floorplan | route-10 (utilization script) |
| Die area (locked goal) | at most 80,000 um2 | 79,814 um2 | rel-9 (goals) |
| Router DRC | none | 0 markers; global-route overflow 141 tracks, cleared by the router | route-10 |
| Sign-off DRC and LVS | clean | DRC passes on 168 of 840 windows; LVS passes (macros as black boxes) | rel-9 |
| Scan | every flop but the divider's on a chain | 28,612 flops on 42 chains | route-10 (scan shift) |
| Equivalence with the RTL | proved | sign-off equiv passed; own proof of the final netlist EQUIVALENT | rel-9, ci-8 |
| Coverage of the top-level bench | 90% of lines and branches | 99.84% lines, 99.79% branches | rel-9 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 (survivors 16 and 107) | rel-9 |
| Power of the workload at TT | none set | 251.4 mW | rel-9 |
| Cells | about 86,000 placed (estimate), corrected plan 197,103 synthesized and 228,900 placed (specification, Size) | 197,937 standard cells and 19 macros synthesized, 227,941 placed | rel-9 (size, placement) |

## What is open

- Mutant survivor 16 of rel-9's draw: the transmit striping's row parity with bit 1 of
  the pair's start row held at 1 in the comparison that picks the rows of a new pair. By
  reading the code, it differs only where a pair starts in rows 0, 1, 4 or 5 of a clk_q
  word right after rows of a cut pair with the other parity. The transmit unit bench now
  cuts pairs so that the next one starts in every row after an odd and an even number of
  rows, and fails with the mutant applied by hand (make test runs it). Sign-off's mutants
  check runs only the top-level bench, which has no such case. Survivor 107 is the
  mutant of survivor 108 in the earlier draws: the Chien unit's degree register load
  condition inverted, which changes only the decision of a framed pair (OWN-18).
- The test controls' trees (scan_en, test_mode) are constant under case analysis in both
  modes, so only placement repairs them, at a 40% margin. The layout tool's extraction
  read a scan-enable net under the 0.32 ns limit where sign-off read 0.345 ns (rel-8).
- The flow has no shift-mode repair step; a trial stage read the shift mode differently
  from final timing and was not adopted (shift-eco-1). Shift hold is met in rel-9
  (+6.0 ps at FF).
- The symbol distribution and marker mapping follow IEEE 802.3 Clause 119 as the clause's
  public reference models implement it, and the marker bytes are those of Table 119-2 as
  the specification types them; the standard's text is not on this machine.
- Known limits of the RTL, stated in the documents and not covered by a failing case: a
  counter read marks a kept snapshot copy as read, so a ring reset in the middle of a
  burst of counter reads loses the copy's unread counters (interface specification,
  Snapshot); a marker of another lane whose UM0 or UM3 a bit error turns into the lane's
  own number counts as a match, which can delay a drop of lock by one marker; alignment
  that ends inside the next pair's start beat leaves the pair before it unmarked, with its
  last 24 parity symbols taken as errors (specification, Scrambling and error marking);
  the delay buffer's queue of four cut bits rests on AM_PERIOD's lower bound of 8 pairs,
  with no assertion in the RTL. After a one-bit slip toward earlier bits, a probe outside
  the suite saw the block align again 3.24 and 3.46 us after the slip, past the
  15-period bound that test=bitslip checks for the other direction.
- Sign-off ran its DRC deck on a sample of 168 of the die's 840 windows, as it draws
  them. The macros are black boxes at their LEF pins in DRC and LVS, and the kit has no
  LVS deck (sign-off traces metal and vias).
- The grid is sized for feeding from a 20 um bump (or bond pad) array over the whole L
  (specification, Power grid). The macros' power is their stated figure and their timing
  views are typical only, so power, IR drop and the paths through the macros are
  estimates.
- The equivalence proof takes values that the RTL leaves open as don't-care, and does
  not judge glitches or clock crossings (see tools/).
- The flow repairs hold after the tree in one session with both corners, where a
  divided clock takes the slow corner's latency at the fast one too.

## Releases

- Release 2.0 is this tree. Its RTL mends the faults of design review rows OWN-24 and
  OWN-28 to OWN-34: the markers of IEEE 802.3 Table 119-2, the Clause 119 symbol
  distribution on receive and transmit (lane counters included), the marking of a pair
  that a loss of alignment cuts, the lane number in marker lock, a ring reset after a
  snapshot's copy, a counter read at the start of a datapath reset, and the AM_PERIOD
  crossing. OWN-24 is the fix that functional ECO 1 made on release 1.0's layout, now in
  the RTL. Each fault has a test that failed on release 1.0's RTL and passes now (design
  review record). The block was laid out again from the RTL.
- Release 1.0 is commit 5aba265 (tag v1.0), signed off in rel-1 and again in rel-3 and
  rel-7. Its RTL has the faults above.
- Functional ECO 1 on release 1.0 builds and runs at commit d7e1171 (`make ECO=eco1
  route`, `make signoff`). It was not signed off: rel-7 ended SIGNOFF FAIL for it, failed
  only on a stale pending row for setup and open on the goal on rerouted nets (26,248
  against 25,000) and on sign-off equiv's undecided parity-encoder registers. Release 2.0
  replaces it. Its files stay in the tree, outside the build and CI: eco/,
  flow/eco1_*.tcl, flow/eco_vt.tcl, flow/eco_netlist.tcl, scripts/eco_cones.py,
  scripts/eco_frozen.py, tools/layout_eco1.tcl and signoff/rsfec_eco1.toml with its
  locked limits.

## RTL changes since the freeze

The RTL was frozen at commit fcd83bb, where the top-level bench reached 99.8% of lines
and 99.8% of branches (sign-off coverage check) and the mutants check passed. A later
RTL change needs a reason from a report, a review or a failing test, named in its
commit. Since the freeze these changes were made for such reasons:

- 4c57ae0: the Chien unit's root queue holds 16 entries, not 8. A failing unit-bench
  case with legal traffic showed an overflow (bench-3).
- 5924405: the syndrome and Chien units avoid X-pessimism, which had failed the
  top-level bench in four-state simulation (bench-3). There is no change of function.
- 6d4548b: the reset synchronizers' test bypass is built from kit cells, after sign-off's
  crossings check failed on the raw reset (whole-2).
- Release 2.0 (merges ee394b3, a0f16a0, 9d87758, 6d9a558 and 4ec4fcb): the faults of
  design review rows OWN-24 and OWN-28 to OWN-34, each with its failing test.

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
`make signoff` builds the layout to GDS, runs the project's own checks and then the
whole sign-off (outside CI; `SIGNOFF_FLAGS` passes `--record` and the like, and
`SIGNOFF_CORES` the cores). `make equivalence` proves the last netlist of the flow
against the RTL. The flow runs eight threads by default, as CI does; the stage hashes
include the thread count. Build outputs go to build/ (make a link to a folder under
/var/cache first if you like). The landing check is .ci/run.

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
| eco/ | functional ECO 1 on release 1.0 (builds at d7e1171, outside the build) |
| scripts/ | own checks and reports: floorplan and scan targets, route check, final timing, scan shift, utilization, SLVT share, clock tree, crossings, port delays; generators of the feed points, the PMA pin table and the size by unit; GDS merge; the test runner |
| signoff/ | sign-off configuration, locked limits, generated feed points, pending list |
| doc/ | specification, interface, integration notes, PMA pin table (generated), design review record, pictures |
| runs/ | run table and records |
