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

The routed macro of run top-22 after its func ECO (671.1 x 229.2 um), with its eight tiles along the south edge and the top's strip above them, drawn by flow/common/route_image.tcl from the top's final database (the eco variant's 6_final.odb) without the supply nets.

**Status: not signed off.** No layout with all six RTL changes since
release 1.0 has been built and signed off by one `make signoff` from a
clean checkout of a single commit.

Run top-23 (runs/top-route.rst, "Run top-23") is `make signoff` in a clean
clone of commit 7257ae9, which adds the flow's two answers to the figures
in which run top-22 falls behind release 1.0 (clock-pin slew at TT and the
top's clock aging, below). Its tile (tile-17) passed its whole sign-off
run with tile-16's figures. The run was stopped in the top's func ECO,
before the top's sign-off run, so it has no sign-off figure of the top. On
its routing stage's global routes every register clock pin read 43.0 ps or
less at SS (run top-22: 82.2 ps); its ECO's first round ended at -37.2 ps
of setup on its estimate (top-22: -7.9 ps). A whole `make signoff` now
takes about seven hours on this machine, 2 h 16 min of it in the tree
stage's capture hold session.

Run top-22 (runs/top-route.rst, "Run top-22") is the layout that carries
them: `make signoff` in a clean clone with an empty build folder, started at
commit 630d264, stopped in the top's tree stage by a global-routing error,
and started again in the same clone at commit de891c1, which changes only
the top's routed balance (make found every earlier stage's inputs unchanged
and kept them). So it is not one `make signoff` from a clean checkout of a
single commit. Its tile (tile-16) passed its whole sign-off run with the
same figures as tile-15:

    SIGNOFF PASS erft_tile: 26 passed

Its top's func ECO routed, in a new session after the router had stopped
on DRT-1231 (runs/eco.rst), and ended at setup -15.0 ps and hold +4.7 ps
at FF on its own extraction. `make signoff`'s whole sign-off run of the top
then printed:

    SIGNOFF FAIL erft_dfe (not signed off): 24 passed; failed: electrical; open: slack, clocks, sdc

`electrical` passed every item and failed only because commit de891c1's
signoff/pending still held a row for run top-21's slew misses, under which
nothing failed any more; that row is now removed. drc, lvs, routing, ir
(0.79% VDD, 0.78% VSS against 2.0%, at 180.6 mW over the workload's
traffic), power, grid, crossings, gatesim, equiv, bench, coverage and
mutants passed. `make handoff` ended with exit status 0.
scripts/final_checks.sh passed 11 steps and failed 5: flat timing in func,
shift, capture and mbist, and the top's clock aging (4 of 10 cases), all in
signoff/pending. Its last two steps, idle power and shift IR, did not end
before the session that ran them did, so run top-22 has no figure of
either (runs/top-route.rst, "Run top-22").

Sign-off's figures (run top-22's after its ECO from its whole sign-off run,
which equal those of a run of only `slack`, `clocks` and `electrical` on
the same layout; before its ECO from such a run; release 1.0's from its
whole sign-off run):

| Check | Run top-22, after its func ECO | Run top-22, as the flow routed it | Release 1.0, run top-19 (after its ECO) |
|---|---|---|---|
| setup at SS, func and mbist | -15.0 ps, 4 endpoints (tile 0's `map_valid_out` into `clone_1_u_word_prefix.u_span2_gate.gate` ENA) | -45.0 ps, 22 endpoints | -15.0 ps, 3 endpoints |
| hold in func and mbist, SS / TT / FF | met: +9.2 / +6.3 / +4.7 ps | -10.9 / -7.3 / -4.2 ps | met: +9.0 / +11.1 / +4.1 ps |
| hold in shift, SS / TT / FF | -63.1 / -30.9 / -5.3 ps, 3 to 6 endpoints (`u_axi_regs.aw_address[14]` into `u_tdr.shift_register[2]` SI) | -67.7 / -34.7 / -8.7 ps | -79.2 / -43.3 / -38.5 ps |
| hold in capture, SS / TT / FF | -63.1 / -30.9 / -16.2 ps (26 endpoints at FF, tile 3 into `u_adapt.g_total[4].term[23]`) | -67.7 / -34.7 / -12.8 ps | -79.2 ps at SS, -40.5 ps at FF |
| slew (electrical) | met (worst 298.1 ps against 320) | 3 pins over, worst 340.2 ps | met |
| clock-pin slew at TT (limit 60 ps) | 9 of 3,677 pins over, worst 75.7 ps (`u_word_prefix.span2[334]` CLK) | the same, 75.2 ps | met |
| port-register skew, SS / TT / FF (limit 47.1) | met: 45.3 / 45.9 / 45.2 ps | met: 45.4 / 46.0 / 45.2 ps | 89.3 / 70.6 / 59.2 ps |
| sdc | open on sign-off's own 'tool:' rows, below | not run | open on the same rows |

Against release 1.0, run top-22 after its ECO equals it in func setup
(-15.0 ps, one endpoint more), meets func hold and slew as it did (func
hold at TT with 4.8 ps less margin), is better in test-mode hold and port
skew, and is worse in clock-pin slew at TT, which release 1.0 met (nine
clock pins of one word-prefix leaf whose global route runs 22 um north and
back) and in the top's clock aging (4 of 10 cases against 3; signoff/pending). The tree stage's
test-mode hold repairs now read the clock-gate copies (below), which took
the test-mode hold at FF from -46.5 ps (run top-21) to -8.7 and -12.8 ps.
The remaining test-mode miss at SS is the AXI registers' early test clock
into the TDR (runs/top-route.rst, "Causes of the test-mode hold misses, read
on run top-18", cause 1). Each miss is in signoff/pending with its figure
and what was tried. The RTL was frozen at commit ea7f29c; the eight changes
since, each for a failing test, are listed in doc/specification.rst ("RTL
freeze"). Each figure below names the run that made it (runs/README.rst).

## Release 1.0

Release 1.0 is commit 98df079, tagged `v1.0`, and the final databases that
its release run (top-19) built from a clean clone of it: the tile (tile-13)
and the top after its ECO, with the hand-off views that `make handoff`
built from them (doc/integration.rst, "Hand-off views"). It is **not
signed off**: the tile passed its whole sign-off run, and the top's stood
open on setup (-15.0 ps at SS), hold in shift and capture (-79.2 ps at SS),
port-register skew (89.3 ps against 47.1) and sign-off's own sdc rows
(runs/top-route.rst, "Run top-19"). Its power and IR were read over the
whole workload run, not its traffic window. doc/integration.rst ("Release
1.0") states what integration of that release must allow for.

## Since release 1.0

Six RTL changes since release 1.0 each answer a bench check at the macro's
ports: the first five fail on release 1.0's RTL, and the sixth fails after
the third of them (doc/specification.rst, "RTL freeze"; runs/mutants.rst):

| Change | Check that fails on release 1.0 |
|---|---|
| the eye monitor's tile select and enable follow the tiles' sample select by two edges | `workload`: a CTRL write that moves MON_SAMPLE counts sample 14 |
| a CAPTURE command in the cycle of a capture's end acts wholly before it | `axi`: ARM\|TRIGGER at the end leaves CAPTURE at 0x1 for good |
| an AXI transfer completes only where VALID and READY are both high, one axi_clk cycle after the READY edge | `reset_axi`: writes withdrawn at an AXI reset act and answer |
| the TDR captures done, pass and fail only while its START is set and the engine shows a result | `mbist`, `mbist_fault`: the capture after the clearing update reads 0x02 |
| a level collision holds back only the levels involved | `epochs`: levels -20, -10, 120, 125 never move again |
| the command toggles to the core logic leave the AXI reset and flip even at the edge at which it acts | `reset_axi`: a CLEAR, ARM\|TRIGGER or COEF_H write held through an AXI reset completes its handshake at edge 1 or 2 of the reset and does nothing |

Sign-off's power and IR at both levels read the workload run's traffic
alone, from its FIGURE `workload_start_ns` to `workload_end_ns` (the
`[power]` sections of signoff/erft_tile.toml and signoff/erft_dfe.toml).
That window holds random PAM4 traffic at full swing with adaptation and the
eye monitor running throughout, and the capture of its first 256 words.
The capture's share matters little: the SRAMs' Liberty power reads 14.92
mW idle and 14.95 mW in the workload (scripts/idle_power.py, run top-21).
With it the tile as release 1.0 built it read 0.448% of drop against its
0.4% share (run tile-14), so the tile's M5 straps now stand every 2.7 um
instead of 5.4 (runs/tile-route.rst).

The top's flow reads the kit's sequential Liberty files by default, as
release 1.0 did, except in the tree stage's hold repairs in shift and
capture, which read the copies that `flow/common/icg_libs.sh` writes
(`TOP_TEST_HOLD_ICG_VIEW=signoff`, the default). The copies' clock gates
pass the clock where SE is held at 1, as sign-off reads them, so those
repairs see the registers behind the clock gates in the test modes; in func
the two views time alike. `TOP_ICG_VIEW=signoff` makes every stage read the
copies. The project's flat timing, clock aging and scan_en timing checks
always read the copies. Two ECO sessions are kept in the tree but are not part of `make
signoff`: the AXI test clock session (`TOP_ECO_TEST_CLOCK=1`,
`flow/erft_dfe/test_clock.tcl`) and the capture session after it, which
ran by hand at commit 22da9fb on a copy of run top-19's func database
(runs/eco.rst, "The AXI test clock as an ECO session").

## Targets and measured results

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | 48 symbols per cycle (51 GBd) | 48 | bench `workload` |
| Latency | 16 cycles or fewer | 13 | bench `workload` |
| Core clock at SS, 5% OCV, 28 ps | 941.18 ps, slack not negative | tile +7.9 ps (sign-off); top -15.0 ps, 4 endpoints, tile 0's `map_valid_out` into `clone_1_u_word_prefix.u_span2_gate.gate` ENA (sign-off's slack check, func and mbist, after the func ECO); flat timing of the macro -8.2 ps in func and mbist | tile-16, top-22 |
| Hold at FF, 8 ps | not negative | tile +5.7 ps (sign-off); top +4.7 ps in func and mbist, -5.3 ps in shift and -16.2 ps in capture at FF, -63.1 ps at SS in both (sign-off's slack check, after the func ECO); flat timing of the macro +4.7 ps in func, -5.3 ps in shift and -32.6 ps in capture at FF | tile-16, top-22 |
| Clock within 30 ps of the common mean | every register, each corner | tile 45.0 ps sign-off skew (tile-10); top meets sign-off's port skew at the output registers (45.3 / 45.9 / 45.2 ps at SS / TT / FF against 47.1) and misses clock-pin slew at TT on 9 of 3,677 pins (75.7 ps against 60) (after the func ECO); flat timing of the macro in func: farthest register the spare flop spare_1_7_7 at 117.3 / 115.3 / 114.7 ps from the common mean at SS / TT / FF (open) | tile-10, top-22 |
| Tile shape | 2:3 at 52% | 2:3 core, die 76.7 x 113.9 um (8,736.9 um2, goal 9,500), 52.0% routed | tile-10 |
| Top utilization | 53% | 53.7% over the core, 15.9% over the strip (final database) | top-21 |
| Channels | 10 um or less | 7.99 um | top-21 |
| Routing layers | tile M1-M6, top M1-M7, M8-M9 power | tile routed on M2-M6; top signals on M2-M7 (748 mm of wire, 4.4 mm on M7), M8-M9 power only | tile-6, top-6 |
| SLVT share | 35% or less | 0.60% of the macro's 308,610 cells | top-21 |
| Static IR at 1.25 x worst load | 3% (0.4% tile, 2.0% top) | func, over the workload's traffic window: tile 0.19% VDD and 0.22% VSS, top 0.79% VDD and 0.78% VSS at the workload (sign-off; top power 180.2 mW with each tile at 17.1 mW), 1.25% on the worse rail (VSS) for both together at 1.25 times it; shift (scripts/shift_ir.py): 0.43% VDD, 0.42% VSS, top grid and tile together | tile-15, top-21 |
| Idle power | 15% of full load or less | 5.75% held samples, 6.96% with noise, on the final netlists (full load 165.5 mW without the SRAMs) | top-21, tile-15 |
| Scan chains | 400 flops or fewer, within 10% | 90 chains of 365 to 374 flops (2.41%), all flushed with staggered clocks on the final netlists | top-21 |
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
registers, not blocks' registers. The whole sign-off runs of the release
run (top-19) and of run top-21, both on sign-off 1.6d, fail the same 348
ports again, written as [0.138, 2.237] ns.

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
| `make top-eco` | a slew, setup and hold ECO on the routed top in sessions that each route only the nets they changed, finished as the eco variant; the clock nets lose their non-default rule first and the platform's dont_use list holds. By default one func session of two rounds: in the release run (top-19, commit 98df079) it took setup at SS from -29.1 to -32.1 then -15.0 ps and hold at FF from -18.1 to -2.6 then +4.1 ps, the figures that sign-off gave. In run top-21 its route left 427 markers through every repair pass, and `make signoff` stopped there (runs/eco.rst). Sessions for the port registers' clock (TOP_ECO_PORT_CLOCK=1) and for hold in capture and shift (TOP_ECO_TEST=1) are off, since after the func rounds their routes did not converge; the AXI test clock session (TOP_ECO_TEST_CLOCK=1) is off until a `make signoff` has run it (runs/eco.rst) |
| `make signoff` | both levels from a clean checkout to GDS with their ECOs, a whole `signoff run` of each with `--record`, and `scripts/final_checks.sh`, at fixed thread counts: the tile is placed and its placement abstract written, then the tile's routing, ECO, final abstract and sign-off run go on beside the top's synthesis, floorplan and placement, and the top's clock tree waits for the tile's final abstract; the project's checks run beside the top's sign-off; builds the hand-off views; prints each verdict and fails unless the tile passes, the top passes or is open on 'tool:' rows alone, and the checks and views pass. `TOP_SIGNOFF_ECO=0` signs the top off as the flow routed it, without its ECO (`make top-final`). The release run (top-19, a clean clone of commit 98df079) took 3 h 52 min; run top-21 ended with the verdicts above |
| `make handoff` | the macro's hand-off views from the final databases (doc/integration.rst, "Hand-off views"); built by `make signoff` in runs top-17, top-18, top-19 (the release run) and top-21, exit status 0 in each |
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
