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

*Routed layout of run route-6 (commit 6d4548b), drawn by `make picture-routed` and
scaled down. The notch at the top right holds the neighbouring clock unit.*

**Status: not signed off.** The level is built from this checkout through
synthesis, scan, floorplan, placement, clock trees, routing, a timing ECO, fill, GDS
and the hand-off views (`make views`). The figures below come from run route-6
(commit 6d4548b, RTL of that commit) unless the table says otherwise. The whole sign-off
run on that layout (whole-3, four jobs) passed DRC, LVS, equivalence, the
RTL match, the bench on the RTL and both netlists, coverage, mutants, crossings,
structure, placement, grid, macros, routing, power and every timing check of both modes
at SS, TT and FF but two: slew on two scan-enable pins and static IR drop (listed in
signoff/pending, see below). Its record check stopped because runs/signoff.csv does not
exist yet.
The block is flat, so flat timing across a hierarchy does not apply. Short report
excerpts are in runs/excerpts.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s | sign-off bench check (whole-3) |
| Setup at SS, 5% OCV, func | slack >= 0 | +14.0 ps at SS, +135.0 ps at TT, +194.8 ps at FF | whole-3 |
| Hold at SS and FF, func | slack >= 0 | +25.0 ps at SS, +16.0 ps at TT, +7.8 ps at FF | whole-3 |
| Setup and hold, shift | slack >= 0 | setup +496.9 ps at SS; hold +25.0 ps at SS, +7.8 ps at FF | whole-3 |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | at most 303.3 / 273.0 / 274.6 ps at SS | route-6 (clock-tree report) |
| Skew within a domain | 60 ps | 38.1 / 39.3 / 19.1 ps at SS | route-6 (clock-tree report) |
| Skew at crossing registers | 60 ps | 46.4 ps at SS, 28.7 ps at FF | route-6 (clock-tree report) |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst setup +157.6 ps, worst hold +45.1 ps at SS, +13.1 ps at FF | route-6 (crossing report) |
| SLVT share | at most 25% of cells | 5.62% of final cells | route-6 (slvt_share script) |
| Starting utilization over the L | 62% | 61.09% at the floorplan | route-6 (utilization script) |
| Placed timing at SS, ideal clocks | about -33 ps | +31.7 ps | route-6 (placement report) |
| Router DRC | none | 0 markers | route-6 |
| Sign-off DRC and LVS | clean | DRC passes on 168 of 840 windows; LVS passes (macros as black boxes) | whole-3 |
| Static IR drop per rail | at most 3% | 12.1% on VDD, 21.5% on VSS (listed) | whole-3 |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, grid to M9 | route-6 |
| Scan | every flop but the divider's on a chain | 28,531 flops on 42 chains; the divider and the four asynchronous first stages off them | route-6 (scan shift) |
| Equivalence with the RTL | proved | synthesized and routed netlists proved (unknown RTL values taken as don't-care) | equiv-2, CI |
| Coverage of the top-level bench | 90% of lines and branches | 99.8% lines, 99.8% branches | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants check |
| Cells | about 86,000 placed (estimate), corrected plan 197,103 synthesized and 228,900 placed (specification, Size) | 197,103 synthesized (197,084 standard cells and 19 macros), 228,900 placed standard cells with 8,280 taps and 19 macros | route-6 |

## What is open

- Static IR drop: 12.1% on VDD and 21.5% on VSS against 3% (whole-3). The M8 and M9
  straps (1.6 um at a 20 um pitch) are too thin for about 4 W/mm2 at the kit's
  0.4 ohm a square, and the bump stand-ins leave the west quarter above y = 190 um
  unfed. VSS reads two to four times VDD's drop for a cause not yet found. The next
  grid needs wider, denser top straps (up to the 2 um width limit), M7 straps at a
  10 um pitch and bump points over the whole L.
- Slew: two scan-enable pins reach 0.341 ns against 0.32 at SS (whole-3). The scan
  enable tree is buffered at placement only, where case analysis holds it constant.
- DRC ran on a sample of 168 of the 840 windows, as sign-off draws them.
- Sign-off's record check needs runs/signoff.csv, which a whole run writes with
  `--record`. It has not been written yet.
- Size: the two-decoder design is 197,103 synthesized cells, against the requirements'
  estimate of 86,000 placed cells and the machine's capacity of about 110,000. The
  sizing rule selects one decoder (a 200G flow), which needs the 200G framing settled
  against IEEE 802.3 Clause 119 first. The standard's text is not on this machine, so
  that setting is not built (row size in signoff/pending).
- Three mutants survive: the corrector's start offset for pairs that begin at beat
  offset 5 or 6, and two in the Chien unit (the degree register's load condition
  inverted, a bank flag stuck active). No legal traffic that reaches them has been found: an aligned
  pair starts at offset 1 or 3, and results come at least 38 cycles apart.
- The lane-specific marker bytes are placeholders until checked against Clause 119.
- The equivalence proof takes values that the RTL leaves open as don't-care, and does
  not judge glitches or clock crossings (tools/README.rst).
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

It runs the model self-tests, the unit benches and a four-state run of the top, and
fails on any failure that signoff/pending does not list. The flow's targets, in order,
are `make synth`, `floorplan`, `place`, `cts`, `route` (global and detailed routing,
the timing ECO and fill) and `gds`; `make check-floorplan`, `check-route`,
`scan-shift`, `utilization`, `slvt-share`, `final-timing`, `clock-tree-report` and
`crossing-report` are the project's own checks, `make views` writes the hand-off views
(abstract LEF, Liberty at SS and FF, netlist, SPEF, GDS and both modes'
constraints), and `make signoff` builds everything to GDS, runs those checks and then
the whole sign-off (outside CI). `make equivalence` proves the last
netlist of the flow against the RTL. Build outputs go to build/ (make a link to a folder under
/var/cache first if you like). The landing check is .ci/run.

The project needs the machine's `signoff` command (the project's sign-off; it is
configured in signoff/rsfec.toml with the locked limits in signoff/rsfec.limits.toml)
and the synthesis, layout, simulation and equivalence tools named in tools/README.rst,
plus Verilator, OpenROAD for pictures, Python 3 and the ASAP7 platform under
$FLOW_HOME.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; rtl/am_values.vh, power_masks.vh and encoder_rows.vh are generated by the scripts in model/ |
| models/ | behavioural models of the two SRAM macros |
| model/ | bit-exact reference model: RS code, framing and scrambling, markers |
| tb/ | top-level testbench |
| tests/ | unit benches, the four-state run, generated test vectors (tests/cases) |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO and fill scripts |
| tools/ | the tool-specific make include, synthesis and equivalence scripts |
| scripts/ | own checks and reports: floorplan and scan targets, route check, scan shift, utilization, SLVT share, clock tree, crossings, GDS merge, the test runner |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, design review record |
| runs/ | run table and records |
