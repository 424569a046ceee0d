# Erft-DFE

Erft-DFE is the decision-feedback equalizer of one long-reach PAM4 SerDes lane,
a hardened macro in ASAP7 at 1.0625 GHz. Each core_clk cycle it takes 48
equalized 8-bit samples and returns 48 two-bit decisions (51 GBd). The two-tap
DFE is unrolled: every sample is sliced against all 16 hypotheses of the two
symbols before it, and the decisions are resolved by composing decision maps
in two parallel-prefix trees. Eight hardened tiles (`erft_tile`) sit along the
south edge and the top (`erft_dfe`) holds the word-level prefix tree, the state
loop, LMS adaptation, an AXI4-Lite register file, a capture buffer and an eye
monitor in five SRAMs, memory BIST and a test data register.

![Routed macro](runs/img/top-route.png)

The routed macro of run top-10 (671.1 x 229.2 um) with its eight tiles along the south edge and the top's strip above them, drawn by flow/common/route_image.tcl from the top's final database without the supply nets.

**Status: not signed off.** Both levels reach GDS. The tile of run tile-10,
built by make from synthesis with the tighter statistic budget and the
fixed scan reorder, passes its whole sign-off run (`SIGNOFF PASS erft_tile:
26 passed`, setup +13.5 ps at the statistic outputs, hold +6.6 ps,
runs/tile-route.rst). The last top signed off, in part and without its ECO,
is run top-13 on tile-8: that run passes placement, macros, grid, power,
ir, lvs, corners, parasitics, routing, constrained and exceptions, and
stands open on slack, clocks, electrical and sdc (signoff/pending). drc and
the checks that do not read the layout were not run on top-13; on top-10
they passed, apart from drc, which did not finish. The sdc rows are
sign-off's own ('tool:', below). The RTL was frozen at commit ea7f29c and
changed since for two design review cases only (doc/specification.rst,
"RTL freeze"). Each figure below names the run that made it
(runs/README.rst).

Run top-14, on tile-9 with the routed balance on calibrated wires, was
routed in detail with no marker. On the flow's extraction it read setup
-73.5 ps and hold -16.5 / -30.4 ps at SS / FF (top-13: -100.5, -25.0 and
-8.4 ps), and its ECO's repair reached -42.2 ps and +5.0 ps before routing
again. It has no sign-off run. The rest of its setup miss is the tiles'
statistic outputs, which tile-10 delivers 147 ps earlier at the worst pin,
and its lost scan port buffers came from the tree stage's scan reorder,
now fixed (runs/top-route.rst). A top on tile-10 with both fixes, run
top-15, has been started by `make signoff` in a clean clone and had not
reached routing when this README was last changed.

`make signoff` takes longer than a working session here: the tile takes
about 75 minutes alone, the top about 1 hour 40 minutes to global routing
and 1 hour 40 minutes to 2 hours 25 minutes in detailed routing, and its
ECO and sign-off follow. The stages are stamped by content, so a second
`make signoff` in the same clone starts from the first stage whose inputs
changed. The hand-off views were built from top-10 and tile-7 (`make
handoff`, runs/final-checks.rst), and the integration notes give the
measured figures of those runs ("Measured figures").

## Targets and measured results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle (51 GBd) | 48 | bench `workload` |
| Latency | 16 cycles or fewer | 13 | bench `workload` |
| Core clock at SS, 5% OCV, 28 ps | 941.18 ps, slack not negative | tile +13.5 ps (sign-off); top -100.5 ps, 90 endpoints, from tile 7 into the adaptation's pair sums (sign-off, func and mbist, no ECO) | tile-10, top-13 |
| Hold at FF, 8 ps | not negative | tile +6.6 ps (sign-off); top -8.4 ps in func (9 endpoints), -55.2 ps in shift and capture at scan_in[9] (sign-off, no ECO); at SS shift and capture read -105.4 ps there | tile-10, top-13 |
| Clock within 30 ps of the common mean | every register, each corner | tile 45.0 ps sign-off skew (tile-7: 29.4 ps); top fails sign-off's port skew at the output registers (49.7 ps against 47.1 at SS, 5 of 97; passes at TT and FF); clock-pin slew at TT 49.0 ps at most (limit 60); flat timing of the macro: farthest register 146.9 ps from the common mean at SS on top-10, not run on top-13 (open) | tile-10, top-13, top-10 |
| Tile shape | 2:3 at 52% | 2:3 core, die 76.7 x 113.9 um (8,736.9 um2, goal 9,500), 52.0% routed | tile-10 |
| Top utilization | 53% | 53.6% over the core, 15.7% over the strip (final database) | top-10 |
| Channels | 10 um or less | 7.99 um | top-10 |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6; top signals on M2-M7 (748 mm of wire, 4.4 mm on M7), M8-M9 power only | tile-6, top-6 |
| SLVT share | 35% or less | 0.80% of the macro's 305,793 cells | top-10 |
| Static IR at 1.25 x worst load | 3% (0.4% tile, 2.0% top) | func: tile 0.21% and top 0.45% VDD, 0.56% VSS at the workload (sign-off; top-13: 0.37% and 0.53%), 0.96% on the worse rail at 1.25 times it; shift: 0.48% VDD, 0.47% VSS, top grid and tile together (scripts/shift_ir.py) | tile-7, top-10 |
| Idle power | 15% of full load or less | 5.85% held samples, 7.05% with noise, on the final netlists | top-10, tile-7 |
| Scan chains | 400 flops or fewer, within 10% | 90 chains of 363 to 374 flops (2.94%), all flushed with staggered clocks on the final netlists | top-10 |
| Line and branch coverage | 90% | top 100% / 100% | sign-off `coverage` |

Open work is listed in signoff/pending. Checks that this README claims were run
are in runs/, with their report lines.

One item there is sign-off's own ('tool:' rows under `sdc`). Its timer counts
port budgets from the mean clock arrival at the top's registers and leaves
hardened blocks out, so test_clk1 to test_clk3, which clock registers only
inside the tiles, have no mean, and their inputs' budgets in shift and capture
count from the clock's ideal edge. The specification counts budgets from the
registers, here the tiles', which take the clock the tile's insertion delay
after its pin; counted from the ideal edge, the sample inputs would need about
700 ps of hold delay in shift on wires that have 566 ps of setup room in func.
The SDCs count those inputs from the clock pin of the group's first tile plus
the insertion delay, and `scripts/check_tile_insertion.py` stands in for the
check: it holds the SDCs' insertion constants to the tile abstract's latency
at every corner (bad-input test `tests/timing/bad_insertion.sh`, both in
`scripts/final_checks.sh`). Sign-off reads the written delays,
[0.142, 2.244] ns, as easier than [0, 2] and fails `sdc`, also in CI's early
run, where the rows keep it open. Tried again on sign-off 1.6d
(`signoff run signoff/erft_dfe.toml --only sdc` on run top-10's layout, commit
429df91): the same two items fail on the same 348 ports, and
`signoff help levels` states that the top's clock figures count only its own
registers, not blocks' registers.

## Using it

The tools are those installed on the project's machine: OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), Yosys with read_slang, Verilator, Icarus
Verilog, Python 3 and the `signoff` command, which is the project's sign-off
and is needed for the tests. Nothing else is installed.

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (below); ends with a line "N passed, N failed" |
| `make tile-eco tile-abstract` | the tile to GDS through its slew and hold ECO, and its final abstract for the top (one session a corner) |
| `make tile-place-abstract` | the tile's placement abstract (ideal clocks), on which the top's synthesis, floorplan and placement run; `scripts/compare_lef.py` holds its LEF to the final one's pins and routing obstructions before the top's clock tree (bad-input test `tests/floorplan/bad_lef.sh`) |
| `make top-final` | the top to GDS on the tile's abstract |
| `make top-eco` | a slew, setup and hold ECO on the routed top that routes only the nets it changed, finished as the eco variant (converges on the tile; at the top its first routing pass left 4,433 markers on top-10 and 5,886 on top-13, and neither run was seen to end; it now clears the clock nets' non-default rule first, runs/eco.rst) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, a whole `signoff run` of each with `--record`, and `scripts/final_checks.sh`, at fixed thread counts: the tile is placed and its placement abstract written, then the tile's routing, ECO, final abstract and sign-off run go on beside the top's synthesis, floorplan and placement, and the top's clock tree waits for the tile's final abstract; the project's checks run beside the top's sign-off; builds the hand-off views; prints each verdict and fails unless the tile passes, the top passes or is open on 'tool:' rows alone, and the checks and views pass |
| `make handoff` | the macro's hand-off views from the final databases (doc/integration.rst, "Hand-off views"; run at the top on top-10 and tile-7) |
| `make figures RUN=name` | the integration notes' table of measured figures (doc/measured_figures.rst) from the build folder that `make signoff` left, by `scripts/measured_figures.py`; it stops on any missing report or figure |
| `make scan-tile`, `make scan-top` | chain tracing, the hand-off chain file and the staggered shift simulation |
| `scripts/final_checks.sh` | the project's own checks on both routed levels: floorplan targets, SLVT, chains, staggered shift and capture, memory BIST through the TDR on both final netlists, `scan_en` timing, the test-mode input budgets against the tile's insertion delay, parked-branch aging, flat timing in every mode and corner, idle power, shift IR |
| `make top-ir` | the top's static IR analysis at floorplan, with estimated tile currents |
| `make xcheck` | the four-state Icarus power-up run |
| `python3 model/erft_model.py --self-test` | the reference model's own check |
| `python3 model/gen_vectors.py` | regenerates the bench's vectors in tb/vectors |

`make test` runs, side by side:

- `signoff run signoff/erft_dfe.toml --only lock,design,bench,coverage,mutants`
- `make xcheck` and its deliberate fault (`make xcheck-fault`)
- the tile's flow through placement and its placement abstract
  (`make tile-place tile-place-abstract`), then
  `signoff run signoff/erft_tile.toml --early` on the placed tile, and the
  bad-input test of the LEF comparison (`tests/floorplan/bad_lef.sh`, below)
- the top's synthesis and floorplan on the tile's placement abstract, then
  `signoff run signoff/erft_dfe.toml --early` on the top's synthesized netlist
  with that abstract (`-D abstract=build/erft_tile/abstract_place`)
- `scripts/check_floorplan.py` on the placed tile and the top's floorplan
  (utilization, tile shape, channels, pin sides, SRAM orientation and place,
  keep-outs, routing layers, scan flops per chain), and its bad-input test
  `tests/floorplan/bad_input.sh`
- on the placed tile, which is stitched at placement: the chain check
  (`scripts/scan_chains.py`), the shift simulation and the SLVT check, with
  their bad-input tests `tests/scan/bad_chains.sh`, `tests/scan/bad_shift.sh`
  and `tests/timing/bad_slvt.sh`

The checks that need both routed levels (`scripts/final_checks.sh`: flat
timing, idle power, shift IR) take longer than CI allows and are not in it.
Their bad-input tests (`tests/timing/bad_flat.sh`, `tests/power/bad_input.sh`,
`tests/bench/bad_input.sh`) were run by hand, as runs/interim-checks.rst
records, and so was `tests/bist/bad_bist.sh` for the BIST run
(runs/final-checks.rst).

build/ holds everything that is built. Results follow from the committed files
alone.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking bench, its vectors (generated by model/gen_vectors.py) and the SRAM models |
| model/ | the reference model and the vector generator |
| constraints/ | SDC per level and mode |
| flow/ | OpenROAD-flow-scripts settings and hooks per level |
| designs/, signoff/ | the design descriptions and sign-off configurations; signoff/*.limits.toml are the specification's limits |
| scripts/, tests/ | the project's own checks and their bad inputs |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
