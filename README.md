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

The routed macro of run top-19, the release run, after its ECO (671.1 x 229.2 um) with its eight tiles along the south edge and the top's strip above them, drawn by flow/common/route_image.tcl from the top's final database without the supply nets.

**Status: not signed off.** Release 1.0 is commit 98df079 (tag `v1.0`).
Its release run, run top-19, is `make signoff` from a clean clone of that
commit with an empty build folder: both levels from their sources to GDS
with their ECOs, a whole sign-off run of each, the project's checks and the
hand-off views, in 3 h 52 min (runs/top-route.rst, "Run top-19"). Its
verdicts:

    SIGNOFF PASS erft_tile: 26 passed
    SIGNOFF OPEN erft_dfe (not signed off): 25 passed; open: slack, clocks, sdc
    scripts/final_checks.sh: 13 passed, 5 failed (flat timing in four modes, the top's clock aging)
    handoff: exit 0

The top passes routing, drc, lvs, electrical, grid, ir, power, macros,
placement, crossings, gatesim, equiv, mutants and the rest, and stands open
on setup (-15.0 ps at SS, 3 endpoints in the eye monitor), hold in shift
and capture (-79.2 ps at SS; -38.5 / -40.5 ps at FF; func hold is met at
+4.1 ps), port-register skew (89.3 ps against 47.1) and sign-off's own sdc
rows ('tool:', below). scripts/final_checks.sh fails flat timing in every
mode (with func hold at FF -2.8 ps inside tile 0, where sign-off, timing the
tile by its abstract, reads +4.1 ps) and the top's clock aging (3 of 10).
Each miss lists in signoff/pending what was tried and what limits it.
The RTL was frozen at commit ea7f29c and changed
since for two design review cases only (doc/specification.rst, "RTL
freeze"). Each figure below names the run that made it (runs/README.rst).

## Release 1.0

Release 1.0 is commit 98df079, tagged `v1.0`, and the final databases that
its release run (top-19) built from a clean clone of it: the tile (tile-13)
and the top after its ECO, with the hand-off views that `make handoff`
built from them (doc/integration.rst, "Hand-off views"). The README of that
commit carried run top-18's figures, an earlier `make signoff` of the same
flow in another clone; the release run's figures differ from them by at
most 2.9 ps on every slack (flat func hold at FF: +0.1 against -2.8 ps) and
by 5.0 ps on the farthest register from the common mean (runs/top-route.rst,
"Run top-19", line by line), and the README now carries the release run's. It is **not
signed off**: the tile is, the top is not (above), and doc/integration.rst
("Release 1.0") states what integration must allow for. The misses stand
under the rule that a target missed by three well-founded tries stays
listed with its best figure and what limits it (signoff/pending).

## Since release 1.0

The causes of the test-mode hold misses were read on the final tops
(runs/top-route.rst, "Causes of the test-mode hold misses, read on run
top-18"), and the flow at HEAD differs from release 1.0 in three ways that
no `make signoff` has run through yet:

- The top's flow reads the kit's sequential Liberty files as sign-off reads
  their clock gates (`flow/common/icg_libs.sh`, copies in
  build/erft_dfe/lib_icg). With the kit's own view OpenSTA passes no clock
  through a gate whose SE is held at 1, so the flow's test-mode repairs
  never saw the registers behind a gate. Run top-20 took the top through
  its tree stage this way: the shift and capture repairs saw 915 and 680
  endpoints (353 and 19 before) and added about 2,500 hold buffers; it was
  not routed.
- The project's flat timing, clock aging and scan_en timing checks read the
  same copies.
- An ECO session, off unless `TOP_ECO_TEST_CLOCK=1`, delays the AXI
  registers' clock in the test modes only (`flow/erft_dfe/test_clock.tcl`).
  Run once by hand on the release run's func database, it routed clean and
  took sign-off's shift hold from -79.2 to -43.6 ps at SS (runs/eco.rst, "The
  AXI test clock as an ECO session"); that layout is not the release's. A
  capture session after it, on sign-off's reading of the gates, routed
  clean and closed every shift and capture hold item in sign-off, but its
  delay cells on the tile-to-sum paths took func setup at SS to -459.5 ps,
  so those paths need the capture clocks balanced across the groups, not
  data-path delay (runs/eco.rst).

## Targets and measured results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle (51 GBd) | 48 | bench `workload` |
| Latency | 16 cycles or fewer | 13 | bench `workload` |
| Core clock at SS, 5% OCV, 28 ps | 941.18 ps, slack not negative | tile +13.5 ps (sign-off); top -15.0 ps, 3 endpoints, `u_eye_monitor.tile_select[7]` to `u_eye_monitor.stage1_symbol[0]` (sign-off, func and mbist, after two ECO rounds; top-17: -35.0 ps after one) | tile-13, top-19 |
| Hold at FF, 8 ps | not negative | tile +6.6 ps (sign-off); top +4.1 ps in func and mbist, -38.5 ps in shift and -40.5 ps in capture at FF (sign-off); at SS shift and capture read -79.2 ps (AXI registers into the TDR); flat timing of the macro in func at FF -2.8 ps (inside tile 0) | tile-13, top-19 |
| Clock within 30 ps of the common mean | every register, each corner | tile 45.0 ps sign-off skew (tile-10); top fails sign-off's port skew at the output registers (89.3 / 70.6 / 59.2 ps at SS / TT / FF against 47.1, 17 of 97 at SS); clock-pin slew at TT passes (limit 60 ps); flat timing of the macro at SS: core_clk registers from 620.1 to 804.5 ps around a common mean of 684.8 ps, farthest a spare flop at 119.7 ps (open) | tile-10, top-19 |
| Tile shape | 2:3 at 52% | 2:3 core, die 76.7 x 113.9 um (8,736.9 um2, goal 9,500), 52.0% routed | tile-10 |
| Top utilization | 53% | 53.6% over the core, 15.8% over the strip (final database) | top-19 |
| Channels | 10 um or less | 7.99 um | top-19 |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6; top signals on M2-M7 (748 mm of wire, 4.4 mm on M7), M8-M9 power only | tile-6, top-6 |
| SLVT share | 35% or less | 0.64% of the macro's 306,761 cells | top-19 |
| Static IR at 1.25 x worst load | 3% (0.4% tile, 2.0% top) | func: tile 0.20% VDD and 0.17% VSS, top 0.39% VDD and 0.49% VSS at the workload (sign-off), 0.82% on the worse rail (VSS) for both together at 1.25 times it; shift (scripts/shift_ir.py): 0.48% VDD, 0.47% VSS, top grid and tile together | tile-13, top-19 |
| Idle power | 15% of full load or less | 5.73% held samples, 6.91% with noise, on the final netlists | top-19, tile-13 |
| Scan chains | 400 flops or fewer, within 10% | 90 chains of 363 to 374 flops (2.94%), all flushed with staggered clocks on the final netlists | top-19 |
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
registers, not blocks' registers. The release run's whole sign-off run
(run top-19, sign-off 1.6d) fails the same 348 ports again, written as
[0.138, 2.237] ns.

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
| `make top-eco` | a slew, setup and hold ECO on the routed top in sessions that each route only the nets they changed, finished as the eco variant; the clock nets lose their non-default rule first and the platform's dont_use list holds. By default one func session of two rounds: in the release run (top-19, commit 98df079) it took setup at SS from -29.1 to -32.1 then -15.0 ps and hold at FF from -18.1 to -2.6 then +4.1 ps, the figures that sign-off gave. Sessions for the port registers' clock (TOP_ECO_PORT_CLOCK=1) and for hold in capture and shift (TOP_ECO_TEST=1) are off, since after the func rounds their routes did not converge; the AXI test clock session (TOP_ECO_TEST_CLOCK=1) is off until a `make signoff` has run it (runs/eco.rst) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, a whole `signoff run` of each with `--record`, and `scripts/final_checks.sh`, at fixed thread counts: the tile is placed and its placement abstract written, then the tile's routing, ECO, final abstract and sign-off run go on beside the top's synthesis, floorplan and placement, and the top's clock tree waits for the tile's final abstract; the project's checks run beside the top's sign-off; builds the hand-off views; prints each verdict and fails unless the tile passes, the top passes or is open on 'tool:' rows alone, and the checks and views pass. The release run (top-19, a clean clone of commit 98df079) took 3 h 52 min and ended with the verdicts above |
| `make handoff` | the macro's hand-off views from the final databases (doc/integration.rst, "Hand-off views"); built by `make signoff` in runs top-17, top-18 and top-19 (the release run), exit status 0 in each |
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
- the bad-input test of `flow/common/icg_libs.sh`, which writes the copies of
  the kit's sequential Liberty files that the top's flow reads
  (`tests/timing/bad_icg_libs.sh`)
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
