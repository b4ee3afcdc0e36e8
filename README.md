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

**Status: not signed off.** The block has been taken through clock trees, routing, a
timing ECO, fill and GDS at full size (runs route-2, commit 5283a1a, and route-3,
commit f03c005, in runs/README.rst; RTL of fcd83bb). Short report excerpts are in
runs/excerpts. Sign-off's slack check on that layout passes the functional mode
at SS, TT and FF; the shift mode missed on its two reset inputs, which later commits
address but which have not been through sign-off again. The whole sign-off run has not
been made: the level has 222,689 placed cells, twice the machine's sign-off capacity.
The block is flat, so flat timing across a hierarchy does not apply.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput of the sustained workload | at least 420 Gb/s | 425.02 Gb/s (two-state simulation) | bench-2 |
| Setup at SS, 5% OCV, func | slack >= 0 | +14.0 ps (sign-off) | so-slack-1 |
| Hold at SS and FF, func | slack >= 0 | +20.5 ps SS, +6.3 ps FF (sign-off) | so-slack-1 |
| Setup and hold, shift | slack >= 0 | -1,618 ps setup, -49.3 ps removal at SS on the resets; fixes not re-run | so-slack-1 |
| Insertion delay clk_line / clk_h / clk_q | 380 / 450 / 450 ps | 296.9 / 265.0 / 262.5 ps at SS | route-3 (clock-tree report) |
| Skew within a domain | 60 ps | 27.3 / 44.7 / 15.2 ps at SS | route-3 (clock-tree report) |
| Skew at crossing registers | 60 ps | 53.1 ps at SS, 37.5 ps at FF | route-3 (clock-tree report) |
| Crossings among clk_line, clk_h, clk_q | slack >= 0 | worst hold +38.4 ps at SS, +11.8 ps at FF | route-3 (crossing report) |
| SLVT share | at most 25% of cells | 6.56% of final cells | route-3 (slvt_share script) |
| Starting utilization over the L | 62% | 61.06% at the floorplan | route-2 (utilization script) |
| Router DRC | none | 0 markers | route-2 |
| Static IR drop per rail | at most 3% | not run | |
| Routing layers | signals M1 to M7, M8 and M9 power | signals on M2 to M7, grid to M9 | route-2 |
| Coverage of the top-level bench | 90% of lines and branches | 99.8% lines, 99.8% branches | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | sign-off mutants check (CI of 7cace8c) |
| Sign-off capacity of the machine | about 110,000 synthesized cells | 192,289 synthesized | route-2 |

## What is open

- Size: the two-decoder design is 192,289 synthesized cells, against the requirements'
  estimate of 86,000 placed cells and the machine's capacity of about 110,000. The
  sizing rule selects one decoder (a 200G flow), which needs the 200G framing settled
  against IEEE 802.3 Clause 119 first and is not built. Because of the size, the whole
  sign-off run (DRC, LVS, IR drop, power and the rest) has not been made; only its
  slack check has (so-slack-1, 30 minutes).
- Shift mode: the two reset misses of so-slack-1 have fixes in the flow and the shift
  constraints that have not been through sign-off yet.
- The flow's own final timing report, with both corners in one session, reads worse
  than sign-off (route_setup and route_hold in signoff/pending).
- The top-level bench passes in two-state simulation only; in four-state simulation
  the unknown symbols in flight at alignment keep the Chien unit's error slices unknown
  (bench-2). The Poppy four-state run of the top, with no unknown output after reset,
  passes.
- Equivalence of the full netlist with the RTL ends undecided.
- Three mutants survive: the corrector's start offset for pairs that begin at beat
  offset 5 or 6, and two in the Chien unit (a degree register a cycle late, a bank
  flag stuck active). The bench's author found no legal traffic that reaches them: an
  aligned pair starts at offset 1 or 3, and results come at least 38 cycles apart.
- Sign-off's electrical check fails on one scan output without a port buffer (the
  chains are stitched after the port buffers; so-phys-1), listed.
- The lane-specific marker bytes are placeholders until checked against Clause 119.

## RTL freeze

The RTL is frozen at commit fcd83bb, where the top-level bench reaches 99.8% of lines
and 99.8% of branches (sign-off coverage check) and the mutants check passes. A later
RTL change needs a reason from a report, a review or a failing test, named in its
commit; the open size decision and the four-state failure above are such reasons.

## Using the repository

The test command is

    make test

It runs the model self-tests, the unit benches and a four-state run of the top, and
fails on any failure that signoff/pending does not list. The flow's targets, in order,
are `make synth`, `floorplan`, `place`, `cts`, `route` (global and detailed routing,
the timing ECO and fill) and `gds`; `make check-floorplan`, `check-route`,
`scan-shift`, `utilization`, `slvt-share`, `clock-tree-report` and `crossing-report`
are the project's own checks, and `make signoff` builds everything to GDS, runs those
checks and then the whole sign-off (outside CI). `make equivalence` proves the last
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
| rtl/ | Verilog, one module per file; rtl/am_values.vh is generated by model/gen_am_values.py |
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
