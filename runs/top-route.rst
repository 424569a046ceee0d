Top level to GDS (runs top-2 to top-8)
======================================

The top went through scan stitching, the clock tree of runs/clock-tree.rst
and timing repair three times, and global routing stopped each time on
congestion at the west end of the strip, where the SRAMs stand. Run top-5
routed globally after a floorplan change, and run top-6 reached GDS and its
first sign-off runs.

.. image:: img/top-route.png

The routed top of run top-8 (656.7 x 224.1 um), drawn by
flow/common/route_image.tcl without the supply nets. The SRAMs stand at the
west end of the strip, the tiles along the south edge.

Run top-2
---------

The first floorplan put the SRAMs against the core's north edge, 2.5 um
above the tile row, right over the north pins of tiles 0 and 1. The SRAMs
block M1 to M4, and their own M6 straps stood in pairs every 1.08 um.
Global routing was stopped after 55 minutes of extra iterations:

::

   congestion-25.rpt: 13,066 gcells over capacity, total overflow 51,172
   over tiles 0 and 1 (y < 112 um, x < 160 um): 7,669 gcells
   above the SRAMs: 5,397 gcells

Most of the nets named in those gcells were the tiles' scan ports, which run
from the west edge to the tiles' north pins, and the pins of tiles 0 and 1.
The floorplan then gained a 12 um band between the tile row and the SRAMs,
and the M6 straps over the SRAMs took the core's 2.7 um pitch
(flow/erft_dfe/die.tcl, flow/erft_dfe/pdn.tcl). The floorplan's
utilization fell from 57.8% to 54.6%.

Run top-3
---------

With the band, the overflow fell to about 800 gcells by one or two tracks,
but 90 extra iterations did not clear them, and the run was stopped:

::

   congestion-25.rpt: 822 gcells, total overflow 888, all at x = 80 to 120 um, y = 100 to 210 um

Run top-3 also kept the tiles' scan inputs free of buffers (a rule meant
for the sample ports only), so 80 nets of up to 600 um crossed the strip
unbuffered. flow/erft_dfe/ports.tcl now keeps only the sample ports free.

Run top-4
---------

Run top-4 has the buffered scan inputs and lets global routing stop after
10 extra iterations with its overflow (flow/top.mk). The first routing
ended with 268 tracks of overflow, on M6 (191), M4 (69), M2 (7) and M5 (1).
The flow then repairs the design and routes the changed nets again, and
that incremental routing has no such allowance:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   congestion.rpt: 163 gcells, total overflow 190, all at x = 71 to 103 um

Every remaining gcell lies in one column: the 8 um channel between the
third capture SRAM (x = 61.6 to 78.4 um) and the two eye monitor SRAMs
stacked above each other (x = 86.6 to 103.3 um), and over those two SRAMs.
Everything that crosses the strip between the west pins and the logic east
of the SRAMs passes there, on M6 alone over the SRAMs, while the channel
itself is full of SRAM pin connections.

At the clock tree stage, top-4 read, from the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-4
   * - branch means at SS after balancing (trees and tiles)
     - 821.3 to 837.3 ps
   * - delay buffers added by the balancing
     - 111 (11 at the gates, 100 between trees and tiles)
   * - setup WNS after repair
     - -63.8 ps (u_adapt.g_total[0].term[72])
   * - hold WNS after repair
     - -85.4 ps (u_state_loop.state[2] SI), TNS -9.2 ns, area +0.9%

Run top-5
---------

The floorplan gained a 22 um band under the SRAMs (12 um before) and 16 um
SRAM channels (8.2 um), as proposed above: the band gives the nets that cross
the SRAM block M2 and M4 as well as M6, and the channels give the SRAM pins
room on M3 and M5 (flow/erft_dfe/die.tcl, floorplan.tcl). The core grew from
211.7 to 221.7 um in height and the floorplan's utilization fell from 54.6% to
52.9%. Global routing then passed with no overflow at all, through the
incremental routes after repair as well:

::

   [INFO GRT-0096] Final congestion report:
   Total         10728717       1265269           11.79%             0 /  0 /  0

Timing after the repair at global route (flow's estimate, SS setup and FF
hold): setup -37.7 ps at ``u_adapt.g_total[0].term[73]``, seven endpoints
below zero, and hold -22.0 ps at the tiles' ``sample_in`` pins, which the
flow may not buffer. A report of the global-routed database showed three
groups of setup misses: the SRAM write data of the capture buffer behind
the BIST's synchronized start (-106.9 ps, through a fanout of 23 and five hold
buffers on the SRAM input), the adaptation's pair sums into its total stage
(-69.9 ps), and the eye monitor's first stage (-26.0 ps).

Three faults of the flow showed up in this run and went into the next one:

- The top's flow read func.sdc, whose case analysis holds ``scan_en`` at 0,
  and the flow's repair skips a constant net. One BUFx2 drove all 3,638 SE
  pins (``net19``), about 4 pF. constraints/erft_dfe/flow.sdc now frees
  ``scan_en`` for the flow.
- test_clk[0] is also the TDR's clock, and the tree balancing delayed its
  tree at the port by about 400 ps, ahead of group 0's mux and the AXI mux.
  In capture the top's registers then took their clock about 700 ps after
  tiles 2 to 7, and hold between groups missed by about 500 ps on the
  previous run's database. flow/erft_dfe/cts_post.tcl puts the muxes' test
  inputs back on the port's net.
- The tiles' sample inputs missed hold by 22 to 29 ps at the top, because the
  capture clock comes through 0.8 ns of the top's tree, whose 5% early
  derate the tile never sees. The tile's flow now takes its sample inputs
  with a minimum delay of -45 ps (constraints/erft_tile/flow.sdc).

Detailed routing of top-5 ran for 70 minutes and was stopped at its third
iteration with 5,523 violations (22,551, 6,532, 5,523 after iterations 0 to
2, most of them end-of-line keep-outs on M2 and spacing on M3), because the
next run needed the machine's memory (the router held 22 to 25 GB).

Run top-6
---------

Run top-6 is the first top built on the tile of run tile-6 (the gated second
sample register, sample inputs with their own hold delay) and with the RTL
and constraints of the second review: the reset ordering at the AXI slave,
20 ps of pin skew between core_clk and axi_clk and among the test clocks in
capture, and the flow constraints with a free ``scan_en``. The floorplan is
that of top-5, with the tile 74.4 x 111.6 um: core 655.0 x 221.9 um, die
656.7 x 224.1 um, 52.9% at floorplan.

After the clock tree the flow's hold repair reached its 20 ps margin with
9,566 hold buffers, and the test inputs of group 0's mux and the AXI mux sat
on the port's net:

::

   Put g_group\[0\].u_clock_mux.mux A1 back on test_clk[0].
   Put u_axi_clock_mux.mux A1 back on test_clk[0].
   Clock balance: latest branch at 737.1 ps (slow)

Global routing passed with no overflow. The repair at global route took
47 minutes and left, by the flow's estimate, setup -156.1 ps on paths from
``scan_en`` to the tiles' pins, which only the flow times (``scan_en`` is at
core_clk there, and held by case analysis in every sign-off mode), and hold
-43.8 ps at ``u_state_loop.state[1]``. Global routing was done once more by
mistake after an edit of flow/top.mk, whose content is in the global route's
stamp; it was stopped and the first result kept (``make -t top-grt``), since
the edit did not touch the global route's settings. Detailed routing ran at
14 threads instead of 8, to finish within the session, and at its fourth
iteration (233 violations) the kernel's out-of-memory killer stopped it,
since two sign-off runs and the tile's ECO shared the machine. It ran again at
12 threads on its own and took 65 minutes (29 GB at its peak):

::

   iteration    0      1      2    3   4   5 to 63
   violations  22,260  6,145  5,300  224  18  3, then 1

One marker was left after the router's last iteration, a metal spacing on M4
between the eye monitor's first SRAM and a counter net at its edge:

::

   violation type: Metal Spacing
     srcs: inst:u_eye_monitor.g_bank\[0\].u_sram.macro net:u_eye_monitor.g_bank\[1\].g_counter\[0\].carry\[1\]
     bbox = (102.9760, 178.9920) - (103.0000, 179.0400) on Layer M4

Sign-off of top-6
~~~~~~~~~~~~~~~~~

The top's sign-off ran in parts, each with its own folder: the function
checks on RTL with ``--record`` (lock, design, bench, coverage, mutants: all
pass, 15 bench items including ``idle_noise`` and ``reset_handshake``), the
layout checks with ``--record``, DRC alone, and crossings and structure once
more after their entries were written. The parts gave:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, crossings,
       placement, macros, grid, equiv, rtl, gatesim, lvs, corners, sdc,
       constrained, exceptions, levels
     - pass (some report only their pending row, which is now removed)
   * - slack
     - setup func SS -141.5 ps (eye monitor SRAM address, 254 endpoints);
       hold func FF -34.7 ps (26 endpoints); removal shift -268 to -289 ps
       at START's synchronizer; hold shift -525 to -805 ps at the tiles'
       sample inputs, -142 to -188 ps at ``tdr_tdo``; capture and mbist pass
   * - clocks
     - output-register clock slew 195.6 ps at TT against 60, port skew 50.8
       to 55.9 ps against 47.1
   * - electrical
     - ``test_mode`` net slew 5.27 ns at SS (never buffered, held by case
       analysis in the flow)
   * - parasitics, power, ir
     - 7 nets without parasitics, all but one named after ``test_clk[0]``;
       power and IR stopped on the same names
   * - routing
     - one M4 spacing marker at the eye monitor SRAM
   * - drc (own folder)
     - 28 markers of M9.W.5: the 8 um M9 straps exceed the 2 um width rule
   * - goals
     - no bench figure in the layout part; the function part measured 48
       symbols a cycle and 13 cycles

Figures of the layout part: setup -141.5 ps, hold -805.0 ps (shift), cell
area 5,867.7 um2, wire 747,780 um, 36,208 timed endpoints.

The project's own checks on the final netlists (scripts/final_checks.sh):

floorplan of both levels (top 53.9% over the core, 16.4% over the strip,
channels 8.53 um), SLVT (0.48% of the macro's cells), chains (90 chains of
363 to 374 flops, 2.94% apart), the staggered shift of all 90 chains and the
capture sequence with ``scan_en`` in its quiet interval all pass, and so do
the ``scan_en`` timing against the quiet interval at SS and FF and the tile's
aging check. These fail:

- flat timing, func at SS: setup -141.5 ps (TNS -9,774 ps), and the farthest
  register 148.8 ps from the common mean (``u_state_loop.state[2]``) against
  30 ps; shift and capture fail as well
- aging at the top, 5 of 10: running to parked hold at FF -4.0 ps aged
  against +7.7 ps fresh (``fec_symbol[25]`` SI), and misses that are there
  fresh too (SRAM address setup -23.5 ps, SRAM write data hold -10.8 ps)

Idle power, shift IR and flat timing in mbist had not finished when the
session ended, so they have no result on the final netlists.

Run top-7
---------

Run top-7 changed the grid and the clock tree against top-6's misses: M9 as
2 um straps (runs/top-ir.rst), a chain of six BUFx12 from the ``test_clk[0]``
port to the group 0 and AXI muxes, a BUFx8 for each cluster of a clock leaf's
sinks more than 50 um from its buffer, ``test_mode`` freed for one
repair_design, bracket-free clock names, ``scan_en`` bounded by its quiet
interval, and the test-mode inputs of groups 1 to 3 counted from the tile
clock pin plus the tile's insertion delay. The tree took 5 minutes, global
routing and its repair 25 (no overflow; setup -22.3 ps by the flow's
estimate at tile 7's ``sample_valid_in``, hold at its 20 ps margin), and
detailed routing 53 minutes at 12 threads (28.5 GB at its peak):

::

   iteration    0       1      2      3    4   5 to 63
   violations  26,661  6,054  5,055  182  10  1

The one marker left is top-6's, the M4 spacing at the eye monitor's first
SRAM.

Sign-off of top-7
~~~~~~~~~~~~~~~~~

One whole ``signoff run signoff/erft_dfe.toml -j 8 --record`` (48 minutes)
gave SIGNOFF FAIL with 18 checks passed:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, structure, design, equiv, placement, grid, bench,
       coverage, corners, macros, gatesim, lvs, rtl, constrained,
       exceptions, mutants, levels
     - pass
   * - parasitics, power, ir, drc, goals
     - pass; each failed only on its pending row from top-6, which had
       nothing left under it
   * - crossings
     - fail: the scan_out entry named top-6's last flops of the top's
       chains, and stitching by location picked others (5 new crossings in
       func and mbist)
   * - sdc
     - fail: ``input_delay`` in shift and capture on the 348 inputs of groups
       1 to 3, read as [0.138, 2.235] ns (signoff/pending, a 'tool:' row)
   * - slack
     - setup func SS -16.8 ps (9 endpoints); hold func -13.8 / -11.0 /
       -20.2 ps at SS / TT / FF; setup shift SS -39.1 ps; in shift the TDR's
       paths into group 0: removal -735 ps, hold -762 ps, output hold at
       ``tdr_tdo`` -517 ps (all at SS); capture and mbist pass
   * - clocks
     - output-register clock slew 171.7 ps at TT against 60 (49 pins), port
       skew 55.0 ps at SS against 47.1, and 715 ps against 250 at the TDR's
       registers in shift and capture
   * - electrical
     - data-pin slew after detailed routing, 13 pins, worst 583 ps against
       320 (``u_adapt.g_total[0].term[57]``)
   * - routing
     - the one M4 marker

Figures (runs/signoff.csv): setup -39.1 ps, hold -761.9 ps, cell area
5,626.1 um2, wire 737,940 um, power 35.3 mW, 36,208 timed endpoints.

The TDR's misses have one cause. The balancing after the tree delays each
tree at its root, and test_clk[0]'s root is the port, whose net then fed the
chain to group 0's mux as well: 34 BUFx2 (578 ps at SS) stood ahead of both,
so in the test modes group 0's registers took the clock through the delay
line, the chain, the mux and group 0's own delay, 1.42 ns at SS against the
TDR's 0.70. The output registers' slew came from leaves whose only other
load was the tree builder's dummy load, which the leaf split took for a
non-register sink and skipped. The bump sources could not be rewritten from
this grid (runs/top-ir.rst), so this sign-off read top-6's.

The project's own checks (scripts/final_checks.sh): floorplans, SLVT,
chains, the staggered shift, capture, ``scan_en`` timing and the tile's
aging pass, and so does the shift IR at 1.25 times the 50% activity. These
fail: aging at the top (3 of 10, the sign-off misses above seen aged), flat
timing in every mode (func: farthest register 105.2 / 78.4 / 63.1 ps from the
common mean at SS / TT / FF against 30; shift: hold -762 ps), and idle power,
which stopped in its own script on ``get_pins -leaf``, an option that sta
does not take. With that fixed, scripts/idle_power.py ran again on the same
netlists and window VCDs (``--idle-vcd`` and the like):

::

   idle is 5.00% of full load, limit 15%
   idle_noise is 6.14% of full load, limit 15%
   SRAMs, from their Liberty and not counted: idle 14.919 mW, idle_noise 14.919 mW, workload 14.945 mW

Run top-8
---------

Run top-8 took top-7's fixes for the TDR's tree, the long leaves, the grid
and the crossing entry (commits fc00bf7 to 01d83f6). Synthesis and placement
came out as in top-7. The tree now reads:

::

   test_clk[0] reaches group 0's mux 160.5 ps after core_clk (slow)
   Clock balance: test_clk[0]        42 buffers,  743.0 ps
   Split 26 clusters off long leaves.

The flow's hold repair after the tree took 8,627 buffers to its 20 ps margin.
The TDR's later tree had left ``tdr_rst_n``'s bound into START's core-side
synchronizer 43 ps of wire, and that path's recovery then kept the repair
from buffering the removal path into the TDR's own reset synchronizer
(-134.8 ps in a trial tree); the bound now counts from TCK's mean arrival
(constraints/erft_dfe/func.sdc). Global routing had no overflow, and its
repair (38 minutes) left setup -0.4 ps and hold +5.5 ps against its 30 and
20 ps margins. Detailed routing took 69 minutes at 12 threads (28.6 GB):

::

   iteration    0       1      2      3    4  5  6 to 63
   violations  27,166  6,178  5,058  230  3  2  1

The marker left is the same M4 spacing at the eye monitor's first SRAM.

ECO stage
~~~~~~~~~

``make top-eco`` ran flow/common/eco.tcl on the routed database for the
first time at the top. Extraction read setup -48.0 ps and hold -12.0 ps at
slow and hold -24.5 ps at fast, and the repair added 115 cells (60 slew
buffers, 55 hold buffers, 64 resized) on 393 nets. Its incremental detailed
route did not keep the other wires:

::

   ECO: 115 cells added, 393 nets to route again
   Completing 30% with 914458 violations.
   elapsed time = 00:05:50, memory = 27153.83 (MB).

It was stopped there, and the sign-off below is of the flow's own layout.
The same stage on the tile had to route every net again from new global
routes (ECO_REROUTE_ALL); at the top that is a full detailed route, over an
hour, which did not fit the session.

Sign-off of top-8
~~~~~~~~~~~~~~~~~

One whole ``signoff run signoff/erft_dfe.toml -j 8 --record`` (53 minutes)
gave SIGNOFF OPEN: 24 checks pass, and all that fails stands in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, structure, placement, crossings, grid, equiv,
       bench, parasitics, macros, corners, gatesim, coverage, power, rtl,
       lvs, constrained, exceptions, ir, mutants, drc, levels, goals
     - pass (ir on the 252 source points a net of the regenerated bumps;
       drc on 304 of 1,518 windows)
   * - sdc
     - open ('tool:' rows): ``input_delay`` in shift and capture on the 348
       inputs of groups 1 to 3
   * - slack
     - setup func SS -48.0 ps (62 endpoints); hold func -12.0 / -5.7 /
       -24.5 ps; in shift and capture removal -6 to -97 ps and hold -121 to
       -160 ps on paths between the AXI registers, the TDR and its
       synchronizers
   * - clocks
     - port skew 59.9 ps at SS against 47.1 at the output registers; clock
       slew 115.6 ps at TT against 60 (24 pins)
   * - electrical
     - 13 data pins over the slew limit at SS, worst 638 ps; the 384
       unbuffered ``ffe_sample`` ports
   * - routing
     - the one M4 marker

.. list-table:: Top-7 against top-8 (sign-off, worst at any corner)
   :header-rows: 1

   * - Figure
     - top-7
     - top-8
   * - removal in shift, TDR to START's synchronizer
     - -735 ps
     - -97 ps
   * - hold in shift
     - -762 ps
     - -160 ps
   * - output hold at ``tdr_tdo`` in shift
     - -517 ps
     - passes
   * - port skew at the TDR's registers in shift
     - 715 ps (limit 250)
     - passes
   * - clock slew at TT
     - 171.7 ps (49 pins)
     - 115.6 ps (24 pins)
   * - setup func SS
     - -16.8 ps (9 endpoints)
     - -48.0 ps (62 endpoints)
   * - hold func FF
     - -20.2 ps (32 endpoints)
     - -24.5 ps (44 endpoints)

Figures (runs/signoff.csv): setup -48.0 ps, hold -159.8 ps, cell area
5,648.7 um2, wire 737,684 um, power 35.3 mW, 36,208 timed endpoints. The
func setup misses are the adaptation's sums of tile 7's statistics, 62
endpoints that the flow's repair left 0.4 ps short of its margin at global
route and that lost some 30 ps in detailed routing.

The project's checks on top-8's finals (scripts/final_checks.sh) are in
runs/final-checks.rst.

Open
~~~~

For the next run: the ECO stage with every net routed again from new global
routes, which clears the data-pin slew and the last func setup and hold
misses if it routes as the flow did; shift and capture hold and removal into
and out of the TDR, which the flow never times (a second flow SDC in test
mode would let its repair see them); the output registers' skew and the
remaining long clock leaves; and the M4 marker at the eye monitor's SRAM.

Run top-9 (to global routing)
-----------------------------

Run top-9 took three causes found in top-8's sign-off into the flow and was
built from an empty build folder on a new machine, together with the tile
(runs/tile-route.rst, "Rebuild of tile-6"). There was time for global
routing only, so nothing below has been routed in detail or signed off.

- The 384 ``ffe_sample`` ports had no buffer, since the tiles stood on the
  core's edge with no row under them. A band of three rows below the tiles'
  halo now holds the flow's port buffers (flow/erft_dfe/die.tcl and
  floorplan.tcl). In the placed database every sample port drives one
  BUFx2 in the band, at most 0.14 um from its pin in x. The band costs
  2.97 um of core height, so the channels shrank to 7.24 um at the 53%
  target, and the clock muxes moved to the first full row above the tiles'
  halo, clear of tap cells (flow/erft_dfe/ports.tcl), after detailed
  placement failed on a mux over a tap cell at the end of a channel row.
- The flow repaired hold in func only. After the tree, a session for each
  test mode now repairs hold and removal against that mode's SDC
  (flow/erft_dfe/test_hold.tcl).
- In a second build from the same placement (top-9b), each SRAM has a clock
  buffer of its own beside its pin (flow/erft_dfe/cts_post.tcl). In top-9
  the SRAMs hung on their nearest leaves, as in top-8.

Placement gave 53.1% over the core and 14.9% over the strip, with 5,009.6
um2 of cells in 48,894 instances. The flow's placed timing in func, with
ideal clocks, read -40.6 ps of setup at SS on the adaptation's ``nonzero``
registers and -11.0 ps of hold at FF.

After the tree:

::

   shift before fast: setup 668.2 ps, hold -207.8 ps
   [INFO RSZ-0046] Found 415 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1695 hold buffers.
   shift after fast: setup 668.2 ps, hold 20.1 ps
   capture before fast: setup 1840.5 ps, hold 20.1 ps

The shift misses were scan links into the AXI registers and the TDR's
synchronizers. In top-9b the shift repair started from -313.5 ps and also
ended at +20.1 ps.

Register and SRAM clock pins by slew at SS after the tree (placement
estimate, a scratch report of pin slews):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - top-9
     - top-9b
   * - over 60 ps
     - 36
     - 12
   * - over 80 ps
     - 15
     - 1
   * - worst
     - 254.5 ps (capture SRAM 2)
     - 146.4 ps (``u_capture.stage2_data[286]``)

In top-9 the SRAM pins read 230 to 254 ps and the ten registers on their
two leaves 106 to 113 ps. The one pin left over 80 ps in top-9b is on a
capture leaf whose 13 sinks span 78 x 41 um.

Global routing, with the flow's repair against its 30 ps setup and 20 ps
hold margins:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-8
     - top-9
     - top-9b
   * - overflow
     - 0
     - 0
     - 0
   * - wire (um)
     - not read
     - 807,823
     - 803,401
   * - setup after repair, SS
     - -0.4 ps
     - -65.1 ps (8 endpoints)
     - -79.7 ps (21 endpoints)
   * - hold repair, FF
     - +5.5 ps
     - 1,012 endpoints from -109.5 ps, 1,919 buffers, +20.0 ps
     - 1,248 endpoints from -70.7 ps, 3,233 buffers, +20.0 ps

Both new setup misses end at tile 7's ``sample_valid_in``. The flow's
report of that path in top-9 gives the cause:

::

   Startpoint: ffe_valid (input port clocked by core_clk)
   Endpoint: g_tile[7].u_tile (rising edge-triggered flip-flop clocked by core_clk)
                         819.0  819.0   clock network delay (propagated)
                         375.0 1194.0 v input external delay
                               1497.9   data arrival time
                         521.9 1463.1   clock network delay (propagated)
                               1435.1 ^ g_tile[7].u_tile/clk (erft_tile)
                                -41.0   slack (VIOLATED)

``ffe_valid``'s budget counts from the top's mean clock arrival, 819.0 ps,
while tile 7's registers take the clock its 235 ps insertion delay after
its pin, at about 757 ps. The tiles' registers run some 60 ps ahead of the
top's here, which is the flat-timing spread of signoff/pending, and the
304 ps through four buffers to tile 7, about 290 um east of the port, fill
the rest of the budget. That report was read on the stage's saved database
and shows -41.0 ps, where the setup repair's last line showed -65.1 ps; the
hold repair and the incremental routes came in between, and the difference
was not traced. In
top-9b the hold repair met the SRAMs' ``wd_in`` pins and the AXI read data
among its endpoints and needed 1,314 buffers more than top-9.

Not run: detailed routing, the ECO, GDS, sign-off and the project's final
checks on top-9 or top-9b. For the next run: balance the tiles' registers
to the top's mean at global routing, where the tree's wires are known;
find why top-9b needs more hold buffers around the SRAMs; then route top-9b
and sign it off.

Trial top-10t (to global routing)
---------------------------------

The top's flow changes below were tried through global routing on run
top-9's floorplan and the tile of run tile-6 (build/erft_dfe_t), while the
tile of run tile-7 was being built. Nothing here was routed in detail or
signed off.

- The top's ten chains are stitched again after the tree in runs of one
  clock leaf (flow/common/scan_stitch.tcl). Links across leaves fell from
  2,090 to 616.
- 16 clusters of spare cells (128 cells) stand in the strip, their flops on
  the top's core clock (flow/common/spares.tcl).
- A new stage after the tree, flow/erft_dfe/clock_routed.tcl, routes the
  design globally, then delays every leaf of core_clk and axi_clk that
  drives registers alone, each SRAM's own clock buffer and each tile's pin
  (counted with the abstract's insertion delay) towards one target, the
  arrival that 90% of the top's registers reach. New buffers join the
  global routes incrementally after each round.

On run top-9's global routes, the tree left the top's branches from -54 ps
(the ungated branch, its leaves from 747 to 879 ps) to +25 ps around
core_clk's mean at SS, and the tiles' registers 1 to 59 ps early. The
offsets changed little between SS and FF, so the balance is done at SS:

::

   Clock routed: 400 leaves of core_clk and axi_clk with 3541 registers (19 leaves with other loads left alone), target 874.1 ps
   Clock balance: target 874.1 ps (slow), latest branch at 1002.6 ps
   Clock balance: 551 delay buffers

.. list-table::
   :header-rows: 1

   * - Branches at SS after the balance
     - Mean arrival (ps)
   * - 413 leaves, SRAMs and tiles, 10th to 90th percentile
     - 861.1 to 892.3 (median 873.3)
   * - latest leaf
     - 1,002.6
   * - tiles' registers (pin plus 235.1 ps)
     - 864.5 to 881.5
   * - SRAM clock pins
     - 869.4 to 904.5

Left out of the first version, the AXI registers on axi_clk missed setup
by up to 154 ps from core_clk paths once the core leaves were later, so
they now join the same target.

Global routing stopped twice before it finished. The first route left 10
overflow in four gcells over the eye monitor's first SRAM, where M6 is the
only horizontal layer, and the flow's incremental route after its first
repair stops on any overflow (``GRT-0116``). Allowed to keep it, the stage
then stopped at the parasitic estimate (``EST-0005``). M6 and M7 are now
derated by 10% in place of 25% (flow/erft_dfe/grt_pre.tcl), and the route
had 0 overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9
     - top-10t
   * - overflow
     - 0
     - 0
   * - wire (um)
     - 807,823
     - 850,454
   * - setup after the flow's repair, SS
     - -65.1 ps (8 endpoints)
     - -58.4 ps (11 endpoints, TNS -143.5 ps)
   * - func hold buffers after the tree
     - not read
     - 4,834 (3,412 endpoints)
   * - shift hold buffers
     - 1,695 (from -207.8 ps)
     - 977 (from -315.9 ps)
   * - capture hold buffers
     - not read
     - 5 (from -50.7 ps)
   * - func hold buffers at global routing
     - 1,919
     - 477

The worst setup path is still ``ffe_valid`` into tile 7's
``sample_valid_in``. Tile 7 sat on the mean already in top-9, so the
balance does not move it, and the miss is the path itself.

The func hold repair after the tree ran before the balance moved the clock,
and took 4,834 buffers. Repairing setup only there and leaving func hold to
global routing, after the balance, is the next change to try. A trial of it
was started and stopped unfinished to free the machine for the detailed
route of run top-10, so the flow still repairs hold after the tree.

Run top-10 (to global routing, then detailed routing)
-----------------------------------------------------

Run top-10 is the top on the tile of run tile-7, built from an empty build
folder with the flow of the trial above (the routed clock balance with the
AXI registers, the restitched chains, the spare cells and the M6 derate).
The repair after the tree still repairs func hold.

The larger tile gives a die of 671.1 x 229.2 um (153,834 um2, against the
specification's goal of at most 170,000 um2) with channels of 7.99 um. At
global routing the top stands at 53.6% over its core and 15.7% over the
strip (scripts/check_floorplan.py).

::

   Scan reorder: 3631 flops; links across clock leaves 2077 before, 577 after; 37 link buffers left unloaded and removed.
   Clock routed: 392 leaves of core_clk and axi_clk with 3548 registers (19 leaves with other loads left alone), target 846.9 ps
   Clock balance: 607 delay buffers

.. list-table::
   :header-rows: 1

   * - Branches at SS after the routed balance
     - Mean arrival (ps)
   * - 405 leaves, SRAMs and tiles, 10th to 90th percentile
     - 836.2 to 866.9 (median 845.3)
   * - latest leaf
     - 1,011.4
   * - tiles' registers (pin plus 243.2 ps)
     - 839.4 to 857.1
   * - SRAM clock pins
     - 836.2 to 909.4 (capture SRAM 2 the latest)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-9
     - top-10
   * - overflow at global routing
     - 0
     - 0
   * - wire at global routing (um)
     - 807,823
     - 863,700
   * - setup after the flow's repair, SS
     - -65.1 ps (8 endpoints)
     - -28.0 ps (9 endpoints, TNS -76.1 ps)
   * - func hold buffers after the tree
     - not read
     - 4,954 (3,100 endpoints)
   * - shift hold buffers
     - 1,695 (from -207.8 ps)
     - 1,547 (from -261.1 ps at FF)
   * - capture hold buffers
     - not read
     - 2
   * - func hold buffers at global routing
     - 1,919
     - 12
   * - hold buffers in all
     - not read
     - 6,515 (top-8: 8,627)

A scratch report of every register's clock arrival on the stage's database
(a new global route in a session of its own, func SDC, latest arrival):

.. list-table::
   :header-rows: 1

   * - Corner
     - top core_clk registers, mean (5th to 95th percentile)
     - within 30 ps of that mean
     - axi_clk registers, mean
     - tiles' registers
   * - SS
     - 845.7 ps (823.9 to 894.8)
     - 91.4%
     - 846.2 ps
     - 843 to 871 ps
   * - FF
     - 489.9 ps (474.3 to 535.1)
     - 92.5%
     - 530.1 ps
     - 487 to 500 ps

In top-9 the same report had the tiles 1 to 59 ps early at SS. The AXI
registers are 40 ps late at FF while on the mean at SS.

The worst setup endpoint is still tile 7's ``sample_valid_in``, from
``ffe_valid``. In the trial's database a scratch report of that path (a new global route in a session of its own) showed
six buffers from the port to tile 7 (308 ps at SS) and 21.8 ps of
setup at the tile pin, with the budget counted from the top's late mean
arrival and the tile pin taken early, so the OCV derate counts on both
trees. The same report showed hold from core_clk into the AXI registers at
FF short by 23.8 ps, with axi_clk's capture 130 ps after core_clk's launch:
the balance is done at SS, and the two trees do not scale alike.

Detailed routing of run top-10 was started from that database, at 12
threads, by the flow's own route targets. It had not finished when the
session's landing time came and was stopped during its fifth iteration, so
there is no routed database, GDS or sign-off of top-10:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - top-8
     - 27,166
     - 6,178
     - 5,058
     - 230
     - 3
   * - top-10
     - 26,674
     - 6,237
     - 5,204
     - 295
     - 55 at 80% of the pass, stopped

Run top-10, detailed routing to the end
---------------------------------------

Detailed routing of top-10 was started again from its global-route
database, at 12 threads, by the flow's own route targets. The first try this
way was killed by the kernel's out-of-memory handler in its third pass, when
two routing probes of the tile (about 10 GB each, runs/eco.rst) and a
sign-off run of the tile shared the machine with it (29.5 GB at its peak).
The second try ran alone and finished in 8,482 s (2 h 21 min):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7 to 63
   * - markers
     - 26,674
     - 6,237
     - 5,204
     - 295
     - 21
     - 14
     - 14
     - 1

The one marker left is top-6 to top-8's, M4 spacing at the shared edge of
the two stacked eye-monitor SRAMs:

::

   violation type: Metal Spacing
   	srcs: inst:u_eye_monitor.g_bank\[0\].u_sram.macro net:u_eye_monitor.g_bank\[1\].g_counter\[0\].carry\[1\]
   	bbox = (102.9760, 184.1280) - (103.0000, 184.1760) on Layer M4

The two SRAMs abutted (bank 0 from y = 142.128 to 184.128 um, bank 1 from
184.128 up), and the net is bank 1's rd_out[0], whose pin is the lowest on
its west edge, right at that shared edge. No cell stands there. The
floorplan now places stacked SRAMs a halo (2.016 um) apart, so that the pin
has room. That change has been checked at floorplan only.

The database was finished and streamed out by the flow's own targets
(``do-finish do-gds``). Its sign-off was run in two parts side by side, all
checks but drc in one (build/sig_top10) and drc in the other
(build/sig_top10_drc), with scripts/final_checks.sh beside them. The ECO was
started on the routed database at the same time, at 6 threads, and was
killed by the out-of-memory handler during its first routing pass, so
top-10 has no ECO. The drc part had not finished when the session's landing
time came. The other part ended ``SIGNOFF FAIL erft_dfe (not signed off): 23
passed; failed: record; open: routing, slack, clocks, electrical, sdc``. The
record check fails because runs/signoff.csv still holds top-8's figures and
this partial run could not record its own. Sign-off of the routed top
without its ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - top-8
     - top-10
   * - setup, func and mbist, SS
     - -48.0 ps, 62 endpoints
     - -89.6 ps, 70 endpoints, 1.035 ns in all
       (``u_adapt.g_total[1].term[73]`` to ``u_adapt.nonzero[1]``)
   * - hold, func, SS / TT / FF
     - -12.0 / -5.7 / -24.5 ps
     - -35.3 / -33.0 / -28.7 ps, 27 / 39 / 56 endpoints (capture SRAM 2's
       ``wd_in`` from ``u_capture.stage2_data``)
   * - hold, shift, SS / TT / FF
     - -160 / -121 / -136 ps
     - -163.0 / -93.8 / -52.8 ps, 54 / 68 / 129 endpoints
       (``u_axi_regs.w_data[10]`` to the TDR's ``shift_register[5]`` SI)
   * - hold, capture, FF
     - as shift
     - -72.7 ps, 151 endpoints (``u_state_loop.tile_state[8]`` to tile 2's
       ``state_in[0]``)
   * - data-pin slew, SS
     - 13 pins, worst 638 ps
     - 39 pins, worst 685.2 ps at ``u_adapt.g_total[0].term[57]`` D (2 pins
       at TT and FF)
   * - clock-pin slew, TT
     - 115.6 ps, 24 pins
     - 133.5 ps at ``u_axi_regs.request_data[0]``, 17 of 3,658 pins
   * - port-register skew, FF
     - 49.2 ps
     - 48.5 ps against 47.1 (``fec_symbol[7]``, 12 of 97)
   * - design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
       crossings, placement, macros, grid, parasitics, corners, power, ir,
       lvs, constrained, exceptions
     - pass
     - pass

The hold misses in shift have a plain cause in the report. In shift the TDR
takes test_clk[0] through a chain of 44 balance buffers
(``clock_tree_balance_2_*``, 0.92 ns at SS at the TDR), and the AXI registers take it through the
AXI clock mux without them (0.67 ns), and the scan link between them has no
hold buffer left. The repair in shift after the tree had ended at +20.2 ps
at SS, on placement estimates, so the buffers of that link were either
never needed then or taken out later, and this has not been traced yet. The
setup miss is inside the adaptation's sum over tile 7's statistics, as in
top-8, and its data pins also carry the worst slew, which the ECO's slew
repair acts on first.


Causes read on run top-10
-------------------------

The misses above were read on top-10's own databases with the flow's timer,
on placement estimates and on global routes, against sign-off's report of
the routed layout. Each of these probes reads a database and writes nothing
back.

**Shift hold into the TDR.** The shift repair after the tree reads
placement estimates, which put 51 ohm/um on every clock wire. The AXI
registers take test_clk[0] in shift 320 um from the port, through the
buffer chain to the AXI mux, and the estimate put that clock much later than
the layout has it. The TDR's clock runs through local balance buffers and
came out nearly the same in all three views:

.. list-table::
   :header-rows: 1

   * - At SS, link ``u_axi_regs.w_data[10]`` to ``u_tdr.shift_register[5]`` SI
     - placement estimate
     - global routes
     - sign-off, routed
   * - clock at the AXI register (ps)
     - 869.5
     - 795.6
     - 672.4
   * - clock at the TDR register (ps)
     - 941.0
     - 970.6
     - 923.4
   * - hold slack (ps)
     - +32.9
     - -78.3
     - -163.0

So the link never needed a buffer in the flow's view. The repair in
flow/erft_dfe/test_hold.tcl now reads global routes. Run again on top-10's
tree (4_cts_routed.odb) it inserted 952 hold buffers in shift (against 1,547
on placement estimates) and ended at -4.8 ps at SS and -0.7 ps at FF on its
own estimate. Global routes still put this link 85 ps easier than sign-off,
because the estimate's clock wires are slower than the extraction's. The
other shift misses at FF (129 endpoints) are mostly AXI registers launching
into the capture buffer and the eye monitor, scan inputs into the capture
registers, and capture SRAM 2's write data, all with the AXI registers' or
the SRAM's clock in the same position.

**Estimates against the extraction.** scripts/probes/wire_caps.tcl reads
every clock net and every tenth signal net of top-10's routed database with
global-route parasitics and then with the flow's final SPEF (same
extraction rules as sign-off), and scripts/probes/wire_caps.py sums them:

::

   type     span (um)   nets   estimate  extracted sum ratio  median
   CLOCK      0-10      1030      582.9      359.6      1.62    2.44
   CLOCK     10-30       233      936.3      819.3      1.14    1.16
   CLOCK     30-80       141     1531.5     1374.8      1.11    1.05
   CLOCK     80-200       58     1456.5     1270.0      1.15    1.15
   SIGNAL     0-10      3580     1525.2     1093.1      1.40    1.72
   SIGNAL    10-30       348     1493.0     1456.6      1.02    1.00
   SIGNAL    30-80       456     4983.6     5294.3      0.94    0.92
   SIGNAL    80-200      286     5751.6     5905.2      0.97    0.96
   SIGNAL   200-2000      12      797.9      840.9      0.95    0.92

Signal wires over 10 um agree within 8%. Clock wires come out 11 to 15%
heavier on the estimate, and short nets of both kinds 40 to 60%. Along the
AXI clock path above, the stage delays of the buffer chain on global routes
were 29.7, 42.1, 72.7, 51.8, 50.5 and 40.0 ps against sign-off's 26.3,
34.0, 60.8, 37.5, 40.4 and 39.9 ps.

**Clock arrival after routing.** The routed balance after the tree aims
every leaf at 846.9 ps at SS (late edge) on global routes. In flat timing of
the routed macro in func at SS (midway between early and late), the top's
3,440 registers arrive at 663.0, 708.1 and 730.9 ps (10th, 50th and 90th
percentile, latest 846.9 ps), and the tiles' registers at 741.8 to 781.0 ps
(tile means). The top's registers therefore take the clock about 60 ps
ahead of the tiles', which is the sign of the capture-mode hold miss into
tile 2's ``state_in`` and of the farthest register standing 146.9 ps from
the common mean. The clock-wire overestimate above is a likely part of the
difference, which has not been split into its causes. The balance's target is the 90th percentile of the leaves, and
the leaves above it (up to 1,011.4 ps on global routes) are left late.

**Setup in the adaptation.** On top-10's global-route database the failing
path (``u_adapt.g_total[1].term[73]`` to ``u_adapt.nonzero[1]``) reads
-69.8 ps at SS, with the launch register's clock at 856.5 ps (late edge,
a leaf of ``u_adapt.pair_clock``) and the capture register's at 751.6 ps
(early edge, ``u_adapt.total_clock``). Sign-off reads -89.6 ps with 769.4
against 667.6 ps. Taken without the derates the two arrive within about 30
ps of each other (815.7 against 791.2 ps on global routes, 732.8 against
702.7 ps at sign-off), as the routed balance left them. Most of the
difference is the 5% OCV derate on each side: the two clock paths part at
``clkbuf_0_core_clock`` and then run about 500 ps each, the capture side
through seven delay buffers of the balance (``delaybuf_20`` to ``24``,
``25`` and ``26``) and four more before its gate, and the common path
gives back only 30.2 ps of reconvergence pessimism. Balance buffers added
to the later-parting branches therefore cost setup on paths between
branches. In sign-off's report the data path drives 30.8 and 33.3 fF from
two BUFx3 repeaters and then 31.5 and 22.7 fF from two more before the
capture register.

**Data slew.** The worst slew pin, ``u_adapt.g_total[0].term[57]`` D at
685.2 ps, ends a two-pin net of 228 um from an XOR2x2 at the strip's east
end to the register in its middle. The next two (518.9 and 417.6 ps) are
the same shape, 231 and 144 um long.

**Clock slew.** Of the 17 clock pins over 60 ps at TT, one register
(``u_axi_regs.request_data[0]``, 133.5 ps) hung 112 um from a BUFx12 of
``axi_clk``'s trunk, eight ``u_state_loop.tile_state`` registers and four
``fec_symbol`` registers sat on trunk nets 27 to 42 um from their buffer,
and four ``u_adapt`` registers sat 47 um from the buffer of their leaf. The
tree builder puts them there and the long-leaf split after the tree skipped
nets that drive buffers as well. The split now also takes registers more
than 20 um from a trunk's buffer, and leaves reach 30 um instead of 50
(flow/erft_dfe/cts_post.tcl).

Run top-11 (``make signoff``, stopped at global routing)
--------------------------------------------------------

``make signoff`` started at 12:54 UTC in a clean clone of commit c686c60.
At 13:33, while the tile (run tile-8, runs/tile-route.rst) was in detailed
routing, the clone was moved to commit 62b8984, which brings the test-mode
hold repair on global routes and the trunk and 30 um leaf splits of the
section above, and the final checks in two lanes. The top's stages started
at 14:10 from that commit. The run was stopped at 16:11 in global routing,
since it was clearly worse than top-10 there:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-10
     - top-11
   * - splits after the tree
     - 27 leaves (50 um)
     - 80 leaves (30 um), 2 trunks
   * - routed balance: target, latest leaf (SS, late edge)
     - 846.9 ps, 1,011.4 ps
     - 898.9 ps, 1,016.0 ps
   * - routed balance: delay buffers
     - 607
     - 1,079
   * - shift repair, hold at SS / FF after
     - +20.2 / +19.8 ps (placement estimates)
     - -21.7 / -67.6 ps (global routes), 54 buffers kept
   * - capture repair, hold at SS / FF after
     - +20.2 / +20.1 ps
     - +20.1 / -13.3 ps, 205 buffers
   * - setup after the repair at global routing (SS)
     - -28.0 ps, 300 endpoints before the repair
     - -81.4 ps (``clone_1_u_word_prefix.u_span2_gate.gate`` ENA), 588
       endpoints before the repair
   * - hold repair at global routing
     - 12 buffers
     - 929 buffers and -48.9 ps when stopped

The 80 leaf splits hang their buffers on the leaf, one buffer deeper than
the leaf's other sinks, which raised the routed balance's target by 52 ps.
The TDR's branch, which that balance leaves alone, then stood 250 ps ahead
of the group 0 registers in shift at FF (475 against 725 ps at
``u_tdr.u_start_sync.stages[0]``), and the shift repair ran to 1,427 hold
buffers on that endpoint and kept 54 (``RSZ-0064``). The split now drives
a leaf's new buffer from the net ahead of the leaf.

Run top-12 (to global routing)
------------------------------

Run top-12 is top-11's placement (the release clone's build folder) taken
again from the clock tree with the split as a sibling of the leaf's buffer
(commit e1dc619), at 4 threads beside top-10's ECO. It reached the end of
global routing with no overflow, at 53.7% over the core and 15.8% over the
strip, channels 7.99 um (scripts/check_floorplan.py, 1,628 passed):

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - top-10
     - top-11
     - top-12
   * - routed balance: target (SS, late edge)
     - 846.9 ps
     - 898.9 ps
     - 835.8 ps
   * - routed balance: delay buffers
     - 607
     - 1,079
     - 754
   * - after the routed balance, setup / hold at SS
     - -170.0 / -66.8 ps
     - -188.7 / -207.2 ps
     - -125.0 / -52.5 ps
   * - shift repair: hold buffers, hold at SS / FF after
     - 1,547 (placement estimates), +20.2 / +19.8 ps
     - 54, -21.7 / -67.6 ps
     - 1,464, +20.1 / +17.6 ps
   * - capture repair: hold buffers, hold at SS / FF after
     - not read, +20.2 / +20.1 ps
     - 205, +20.1 / -13.3 ps
     - 42, +20.2 / +20.2 ps
   * - setup after the repair at global routing (SS)
     - -28.0 ps
     - -81.4 ps
     - -32.6 ps (``g_tile[6]`` sample_valid_in)
   * - func hold repair at global routing
     - 12 buffers
     - 929 and -48.9 ps when stopped
     - 456 buffers, +20.0 ps

The sibling split brings the balance and the setup at global routing back
to top-10's, and both test-mode repairs now end at their margin on global
routes. Top-12 has not been routed in detail: that takes longer than was
left in the session.

Untimed long nets
-----------------

The two worst slew pins of run top-10's routed layout
(``u_adapt.g_total[0].term[57]`` D at 685.2 ps and ``g_total[1].term[0]`` D
at 518.9 ps against 320, sign-off ``electrical``, SS) were read on run
top-12's placed and globally routed databases (probes on copies; nothing
written back). Each is a two-pin net of 222 to 224 um from an XOR2x2 to the
register, 479 to 483 ps on placement estimates at 3_place and at 5_1_grt,
so repair_design had them in front of it at placement, after the tree and
at global routing and left them. Their drivers have no arrival: the XOR
adds ``stat_h1[0]`` of tiles 6 and 7, and each tile ties ``stat_h1[0]`` and
``stat_h2[0]`` low inside (TIELOx1 in its final netlist), so its Liberty
view gives those two outputs no arc. repair_design visits only drivers that
the timer reaches; ``set_input_delay`` on the tile pins gave them no arrival
either. ``report_check_types -max_slew`` still reads their slew, as sign-off
does.

flow/erft_dfe/untimed_nets.tcl now buffers every signal net whose driver
has no arrival and whose load reads more than 80% of the slew limit: a
chain of BUFx4f on the line to that load, one each 80 um. It runs after the
global-route stage's repairs (flow/erft_dfe/grt_post.tcl, then legalisation
and incremental global routing) and after the ECO's repair_design
(flow/erft_dfe/eco.tcl). On top-12's globally routed copy it found four
nets: the three pair-sum nets above and ``g_total[1].term[57]``, and the
``test_mode`` net to tiles 5 to 7 (constant in func), 12 buffers in all;
the two pair-sum pins then read 74 and 73 ps on placement estimates.

The stage's repair_design also keeps a 20% slew margin now
(``SLEW_MARGIN=20`` at global routing only): run top-10's routed layout had
37 more pins at SS between 320 and 406 ps that the repair on global routes
had left under 320.

Run top-13 (from top-12's tree)
-------------------------------

Run top-13 is top-12's database from the clock tree on (its placement and
tree, release clone's build folder, commit 0a4f852), through the new
global-route stage at 14 threads. The tile's ECO and abstract were rebuilt
first at that commit, since the common ECO script had changed; the tile
ECO's route went 281, 35, 0 markers as in tile-8, and the abstract's
content came out the same, so the top kept its stages up to the tree.

.. list-table::
   :header-rows: 1

   * - Global-route stage (flow's figures)
     - top-12
     - top-13
   * - slew repair on global routes
     - 15 violations, 27 buffers
     - 82 violations (20% margin), 134 buffers in 77 nets, 5 resized
   * - untimed nets
     - none buffered
     - 12 buffers on 4 nets (the three pair sums at 448, 497, 371 ps on
       global routes, and ``test_mode`` to tiles 5 to 7)
   * - setup after the repair (SS)
     - -32.6 ps
     - -33.5 ps (``g_tile[6]`` sample_valid_in, 80 endpoints)
   * - hold repair: buffers, hold after
     - 456, +20.0 ps
     - 465, +20.0 ps
   * - stage time
     - 28 min (4 threads, beside another run)
     - 13 min 51 s (14 threads)
   * - utilization, strip, channels (scripts/check_floorplan.py)
     - 53.7%, 15.8%, 7.99 um
     - 53.7%, 15.8%, 7.99 um (1,628 passed)

Top-13 was routed in detail at 14 threads, alone on the machine, in 1 h 39
min 43 s at a peak of 28.8 GB (top-10: 2 h 21 min at 12 threads). The
router's marker counts ran 28,259, 6,494, 5,659, 247, 11 and 0, and the
routed layout has 792,070 um of wire and 592,383 vias. The flow's own
finishing stage (fill, extraction, GDS merge) then took under five minutes.
