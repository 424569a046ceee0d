Tile to GDS (runs tile-4 to tile-6)
===================================

The tile went from its placed database through scan stitching, the clock
tree, global and detailed routing, filler and GDS in the flow of
flow/tile.mk, and was then signed off as a whole.

.. image:: img/tile-route.png

The routed tile of run tile-7 after its ECO (76.7 x 113.9 um), drawn by
flow/common/route_image.tcl without the supply nets. Samples enter on the south edge, everything else leaves on the
north edge, and the clock enters in the middle of the north edge.

Scan
----

flow/common/scan_stitch.tcl cuts the 3,684 scan flops into ten upright
stripes of equal count after global placement. Each chain runs south down
the west half of its stripe and back north up the east half, so both ends
lie near the north edge where the scan ports are, and each scan port gets a
buffer of its own. scripts/scan_chains.py then traced the routed netlist of
run tile-5: 10 chains of 368 and 369 flops (0.27% apart), with 4,655
buffers in their links. The shift simulation (``make scan-tile``) flushed all
ten chains.

Clock tree
----------

The tree builder left the gated branches up to 70 ps apart at SS in a
placed trial (301 ps for the LMS error registers against 371 ps for the
ungated input stage). flow/common/clock_balance.tcl puts delay buffers in
front of each early clock gate after the tree is built, which took 12
buffers in run tile-5 and brought the branches to within half a buffer of
the latest. Flat timing of the routed tile (scripts/flat_timing.sh, func,
flow SPEF) then read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Farthest register from the mean (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - 313.6
     - 21.4
     - +71.1
     - +29.3
   * - TT
     - 221.0
     - 16.0
     - +203.9
     - +22.5
   * - FF
     - 169.2
     - 15.2
     - +259.8
     - +7.7

Run tile-4
----------

Run tile-4 was the first routed tile. Sign-off passed every layout and
timing check but two:

::

   fail hold/func/FF: -0.001607 ns (at least 0), scan_in[9] to tap1[0]$_DFF_P_/SI; 2 of 7395 endpoints miss
   fail SS: 40 of 33846 loaded nets have no or partial parasitics (unrouted or open?): _0173_, _0281_, ...

The flow had repaired hold to +12 ps with its own parasitics, so sign-off
read this path 14 ps worse. The hold margin went from 12 to 20 ps. The 40
nets were those of the scan port buffers, whose names held brackets
(``scan_in[9]_port_buffer``) that the SPEF reader takes for a bus index;
the buffers are now named ``scan_in_9__port_buffer``.

Run tile-5
----------

The whole sign-off run (``signoff run signoff/erft_tile.toml``) of run
tile-5 ended ``SIGNOFF FAIL erft_tile (not signed off): 24 passed; failed:
coverage, mutants; open: record``. Every layout, timing, power, IR, DRC and
LVS check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-4
     - tile-5
   * - setup slack, SS
     - +68.3 ps
     - +71.1 ps
   * - hold slack, FF
     - -1.6 ps
     - +7.7 ps
   * - cell area
     - 4,370.8 um2
     - 4,567.8 um2
   * - utilization
     - 55.6%
     - 58.6%
   * - placed cells
     - not read
     - 36,653
   * - power in the bench's workload
     - not run
     - 4.24 mW
   * - static IR drop
     - not run
     - 0.27% (1.86 mV)
   * - clock latency at SS, sign-off's registers at ports
     - not read
     - 313.6 ps, skew 37.8 ps
   * - DRC, router markers
     - 0, 0
     - 0, 0

The two failures were the bench's reach into tile 0 alone, which sign-off
measures at this level:

::

   fail branches: 82.609 % (at least 90), 19 of 23 covered; not rtl/erft_lms.sv:235 (elsif), rtl/erft_lms.sv:237 (if), rtl/erft_threshold_builder.sv:75 (elsif), rtl/erft_threshold_builder.sv:77 (if)
   fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

A new bench run (``epochs``) then took tile 0's branches to 100% and its
control mutants to 90% (18 of 20), and the whole run on the same layout, after
``--record`` wrote runs/signoff.csv, ended ``SIGNOFF PASS erft_tile: 27
passed``.

Utilization grew from 52.0% placed to 58.6%, with the clock tree, the hold
repair at a 20 ps margin and the 4,655 buffers on the scan links.
scripts/check_floorplan.py fails it against the 52% target, and the miss is
listed in signoff/pending.

Flat timing of tile-5 was run in func only. Shift and capture were run on
tile-4, where they matched func at every corner.

Run tile-6
----------

Run tile-6 carries the RTL change of the second design review's case S3: the
slicers read the gated second sample register, so the latency is 13 cycles
and the tile has 48 more flops (3,733). Two flow changes came with it. The
tile's flow gives its sample inputs a minimum input delay of -45 ps
(constraints/erft_tile/flow.sdc), because at the top these ports are wired
straight to the tile's pins and the capture clock comes through about 0.8 ns
of the top's tree; run top-5 had read -22 to -29 ps of hold there. And the
HB delay cells are freed for the hold repair after the clock tree
(flow/common/cts_post.tcl), although the repair then used none.

The tile came out at 74.4 x 111.6 um. Detailed routing ended with 0
violations (7,440, 1,359, 1,100, 52, 0 after iterations 0 to 4). Sign-off's
first whole run failed one check, electrical: a scan-enable branch of 85 SE
pins, driven by one BUFx10 over a long wire, reached 386 ps of slew at SS
against Liberty's 320 ps, which the flow's repair had estimated below the
limit.

::

   fail slew/func/SS: 50 pins over; worst lms/errors[8]$_DFF_P_/SE 0.3864 ns (at most 0.32)

The ECO stage (``make tile-eco``, flow/common/eco.tcl) reads the routed
database, extracts it, and runs ``repair_design`` with a 20% slew and
capacitance margin and a hold repair at 5 ps. It inserted one buffer on that
net and found no hold misses:

::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO RSZ-0033] No hold violations found.

Its first version routed the changed nets again in the same session. That
re-routed every net over the old wires and was stopped at 629,426
violations; with every wire removed first, the session's own detailed route
came out clean, but it wrote paths that continue on M2 after a via with a
zero extension, and the GDS lost three M2 wires there (sign-off lvs,
``gds/wires``). The ECO now stops after global routing, and the flow's own
detailed routing finishes the eco variant (0 violations), which the
abstract, the top's GDS and sign-off use.

The whole run on the eco variant, with ``--record``, ended ``SIGNOFF PASS
erft_tile: 26 passed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-5
     - tile-6 after its ECO
   * - setup slack at SS
     - +71.1 ps
     - +51.2 ps
   * - hold slack at FF
     - +7.7 ps
     - +10.9 ps
   * - static IR drop, worst rail
     - 0.27%
     - 0.23% (1.61 mV, VDD)
   * - clock latency and skew (sign-off's figures)
     - 313.6 ps, 37.8 ps
     - 315.2 ps, 45.8 ps
   * - cell area
     - 4,567.8 um2
     - 4,608.4 um2
   * - utilization (scripts/check_floorplan.py)
     - 58.6%
     - 58.8%

Four mutants survived in the tile's run (18, 90, 101 and 108: a constant bit
of the monitor select's bound, the coefficient update strobe stuck at 1, the
valid term of the decision enable stuck at 1, and the threshold builder's
partial update stuck at 1). The mutants check passes, and no better test was
written for them in this run.

Rebuild of tile-6
-----------------

The tile was built again from commit 2d069f7 on a new machine, with an empty
build folder (``make tile-eco tile-abstract``, 8 threads, 1 h 58 min from
synthesis to the last abstract view). The whole sign-off run of the eco
variant (``signoff run signoff/erft_tile.toml -j 4``, 18 minutes) ended
``SIGNOFF PASS erft_tile: 27 passed``, and its ``record`` check found every
figure of runs/signoff.csv again: setup +51.153 ps at SS, hold +10.928 ps at
FF, 4,608.4 um2 of cells, 155,330 um of wire and 1.987 mW. The abstract's
mean clock arrivals are 235.1, 173.2 and 138.0 ps at SS, TT and FF, as in
tile-6.

Run tile-7
----------

Run tile-6 routed at 58.8% against the specification's 52% +- 1. Placement
gave 52%, and the hold repair after the tree added 5,500 buffers (9.5% of
the area). A scratch report of every scan link in the routed tile-6 showed
the cause:

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Hold buffers
     - Buffers a link
   * - both flops on one clock leaf
     - 1,406
     - 1,048
     - 0.75
   * - flops on different leaves
     - 2,317
     - 3,592
     - 1.55

The chains were stitched after global placement, before any leaf existed,
so 62% of the links crossed leaves and paid the skew between them on top of
the margin. The repair's margin was 20 ps. On the 748 links that the repair
had brought to within 3 ps of it, the routed tile read at most 3.2 ps worse
than the repair's placement estimate (median 1.4 ps better), so the margin
is now 10 ps: those 3.2 ps and the 4 to 6 ps by which flat timing reads hold
inside a tile worse than the tile alone. The ECO's hold margin is 6 ps.

Three flow changes came from this:

- After the tree, each chain keeps its flops and ports and is stitched
  again in runs of one clock leaf (flow/common/scan_stitch.tcl,
  ``reorder_scan_chains_by_leaf``). Links across leaves fell from 2,313 to
  501.
- The hold margin is 10 ps (flow/erft_tile/config.mk).
- The core is an exact 2:3 rectangle with 1.08 um margins, sized for 52%
  routed from the floorplan's cell area and an 8.6% growth from floorplan
  to routing. The growth was measured in a trial of the new tree and repair
  on tile-6's placement (3,983.3 to 4,313.4 um2 after the tree).

Twelve clusters of spare cells (96 cells: a tie cell, a DFFHQNx1 on the
tile's clock and six gates each) are placed after global placement
(flow/common/spares.tcl).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-6
     - tile-7
   * - hold buffers after the tree
     - 5,500
     - 37
   * - hold buffers at global routing
     - not read
     - 40
   * - hold buffers in the ECO
     - 0
     - 2
   * - die
     - 74.4 x 111.6 um (8,305.7 um2)
     - 76.7 x 113.9 um (8,736.9 um2)
   * - utilization, routed (scripts/check_floorplan.py)
     - 58.8%
     - 51.9%
   * - cell area (sign-off)
     - 4,608.4 um2
     - 4,287.6 um2
   * - setup slack at SS (sign-off)
     - +51.2 ps
     - +49.7 ps
   * - hold slack at FF (sign-off)
     - +10.9 ps
     - +6.1 ps
   * - clock latency and skew (sign-off)
     - 315.2 ps, 45.8 ps
     - 324.9 ps, 29.4 ps
   * - static IR drop, worst rail
     - 0.23%
     - 0.21% (1.48 mV, VDD)
   * - power in the workload
     - 1.987 mW
     - 1.926 mW
   * - abstract's mean clock arrival, SS / TT / FF
     - 235.1 / 173.2 / 138.0 ps
     - 243.2 / 179.0 / 142.5 ps

Placement was at 49.5%, the tree took it to 51.8% and global routing to
51.9%. Detailed routing of the base and eco variants both ended with 0
violations after five iterations (10,294 and 10,409 after the first). The
whole sign-off run (``signoff run signoff/erft_tile.toml -j 4 --record``, 23
minutes on a loaded machine) ended ``SIGNOFF PASS erft_tile: 27 passed``,
with the outline goal (die area at most 9,500 um2) met. Hold at FF is
+6.1 ps, which leaves the 4 to 6 ps for flat timing but no more.

The placed tile that CI checks stands at 49.5%, below the band, because the
tree and the repairs add 2.4 points after placement.

Run tile-8 (``make signoff``)
-----------------------------

Run tile-8 is the tile that ``make signoff`` built in a clean clone of
commit c686c60 (flow of tile-7, with the ECO's single-step route of
runs/eco.rst). Before the top's stages began, the clone was moved to commit
62b8984, which changes only the top's scripts and scripts/final_checks.sh,
so the tile's inputs were the same at both. The tile's flow, ECO and
abstract took 76 minutes at 14 threads. The ECO added 6 cells and routed 10
nets again, and its router went from 281 markers (those of a routed
database read back) to 35 and 0, with no restart. The tile's whole sign-off
run beside the top's flow ended ``SIGNOFF PASS erft_tile: 26 passed; not
applicable: lock, frozen, macros, antenna, rebuilt, levels, faults,
record``. In the clone ``lock`` has no lock folder beside it to compare,
and ``record`` wrote the figures without comparing them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - tile-7
     - tile-8
   * - setup slack at SS
     - +49.7 ps
     - +61.5 ps
   * - hold slack at FF
     - +6.1 ps
     - +6.2 ps
   * - cell area
     - 4,287.6 um2
     - 4,287.5 um2
   * - clock-pin slew at TT, worst
     - not read
     - 52.8 ps (at most 60)
   * - static IR drop, worst rail
     - 0.21%
     - 0.21% (1.49 mV, VDD)
   * - power in the workload
     - 1.926 mW
     - 1.928 mW
   * - abstract's mean clock arrival, SS / TT / FF
     - 243.2 / 179.0 / 142.5 ps
     - 243.8 / 179.4 / 142.8 ps

The two tiles differ only by their ECOs. The abstract's LEF is the same
file, and its SS arrival of 243.8 ps stays within the SDCs' 244 ps constant.
The top stands on tile-7 in runs top-10 and earlier and on tile-8 in runs
top-11 and top-12.

Run tile-9: the tile's ECO without the clock nets' rule
-------------------------------------------------------

Run tile-9 is tile-8's routed tile (release clone) through the ECO at
commit cef3b31, which clears every net's non-default rule before it
repairs and routes, then finished, streamed and abstracted again at 14
threads. The repair was the same as tile-8's (6 cells added, 10 nets routed
again); the route converged in fewer markers:

.. list-table::
   :header-rows: 1

   * - ECO route
     - tile-8 (rule kept)
     - tile-9 (rule cleared)
   * - markers after each pass
     - 281, 35, 0
     - 56, 6, 0
   * - setup / hold at SS on the ECO's extraction
     - -6.8 / +23.5 ps
     - -6.4 / +23.4 ps
   * - hold at FF on the ECO's extraction
     - +6.2 ps
     - +6.4 ps

Its whole sign-off run (``signoff run signoff/erft_tile.toml -j 8
--record``) ended ``SIGNOFF PASS erft_tile: 26 passed`` in 12 minutes:
setup +61.0 ps (``capture_out[37]`` to ``slicer_bank/sample_maps[152]``),
hold +6.4 ps, IR 0.21% on both rails, clock-pin slew 52.8 ps at TT,
1.93 mW. runs/signoff.csv holds its figures (written by that run). The
abstract's insertion delay at SS is now 243.5 ps (tile-8: 243.8 ps).

Run tile-10: the statistic budget and the kept scan port buffers
----------------------------------------------------------------

Run tile-10 is the tile from synthesis at commit 1a41e00 (14 threads, beside
top-14's detailed route, in a build folder of its own), with two changes:

* The statistic outputs have an output delay of 700 ps into 25 fF, against
  the strip's 500 ps into 10 fF (constraints/erft_tile/flow.sdc and
  func.sdc, and a ``stat_*`` port entry in signoff/erft_tile.toml). On
  tile-9's final layout ``stat_level[54]`` reached its pin 613.0 ps after the
  clock port at SS, with 149.2 ps of slack to the strip's budget: its
  register's gated clock arrived at 354.0 ps, 110 ps after the mean, and its
  QN drove nine pins with 180 ps of slew before a BUFx2 at the port.
* The scan reorder keeps the port buffers (0 link buffers removed, against
  10 in tile-9's tree stage).

Synthesis gave the same cell area as tile-9 (4,270.1 um2). Detailed routing
took 51 min 38 s beside the top and ended with 0 markers after 9,929, 1,510,
1,120, 41, 3, 2, 2 and 2. The ECO added 14 cells and routed 25 nets again
without a restart. On the ECO's extraction setup read -7.7 ps before and
-7.6 ps after at SS, and hold at FF -3.2 ps before and +6.0 ps after.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-9
     - tile-10
   * - clock to ``stat_level[54]`` at 23 fF, SS (abstract)
     - 551.1 ps
     - 403.6 ps
   * - clock to the statistic outputs at 23 fF, SS, worst / median
     - 553.4 / 484.0 ps
     - 514.7 (``stat_level[37]``) / 409.5 ps
   * - abstract's insertion delay at SS
     - 243.5 ps
     - 236.9 ps
   * - utilization (scripts/check_floorplan.py, final layout)
     - 51.9%
     - 52.0% (746 passed)
   * - sdc check on tile-9's layout with the new budgets
     - not run
     - 29 of 29 passed (``--only sdc``)

The abstract's LEF differs from tile-9's in 237 pin shapes, moved by up to
18.7 um, and in 12 obstruction lines by 0.014 um at most, so the top is built
again from synthesis.

Tile-10's whole sign-off run (``make signoff`` in that build folder at
commit e6157af, ``-j 3`` beside the top's flow) ended ``SIGNOFF PASS
erft_tile: 26 passed`` in 35 minutes. runs/signoff.csv holds its figures
(written by that run).

.. list-table::
   :header-rows: 1

   * - Sign-off
     - tile-9
     - tile-10
   * - setup at SS
     - +61.0 ps
     - +13.5 ps (``stat_level[37]``, the statistic budget; next
       ``stat_level[60]`` +22.3 ps)
   * - hold at FF
     - +6.4 ps
     - +6.6 ps
   * - clock skew, port skew
     - 28.1 ps, 15.9 ps
     - 45.0 ps, 19.1 ps
   * - clock-pin slew at TT, worst
     - 52.8 ps
     - 39.7 ps
   * - static IR drop, worst rail
     - 0.21% (1.49 mV)
     - 0.20% (1.42 mV)
   * - cell area, wire
     - 4,287.5 um2, 160,608 um
     - 4,295.2 um2, 159,510 um
   * - power in the workload
     - 1.93 mW
     - 1.93 mW

The tightest tile paths are now the statistic outputs, as intended. The
clock skew rose by 17 ps with the new placement; its cause was not read.

Tile grid for the workload's traffic window (tile-14)
-----------------------------------------------------

Sign-off's power and IR at both levels now read only the workload run's
traffic, from its FIGURE ``workload_start_ns`` to ``workload_end_ns``
(signoff/erft_tile.toml, ``[power]``). Before, they averaged the whole run,
of which the traffic is about 6%, and the tile read 1.93 mW. Run tile-14 is
the tile as release 1.0 builds it (``make tile-eco tile-abstract`` at 8
threads, commit a8fa996, M5 straps every 5.4 um), read with the window by
``signoff run signoff/erft_tile.toml --only power,ir``:

::

   PASS  power        3 of 3 items passed, 296 s
           note: activity is counted from 424.842 to 1886.83 ns of the run's 82533.3
   FAIL  ir           0 of 2 items passed, 354 s
           fail drop/VSS: 0.448 % (at most 0.4), 3.14 mV at final_select/hold3494 (74.655, 36.72)
           fail drop/VDD: 0.44186 % (at most 0.4), 3.09 mV at clkbuf_4_14__f_final_select/hold[0].hold_clock (69.228, 97.47)
   figures: power_mw=17.017

The tile draws 17.0 mW in the traffic window, and the drop misses the
tile's 0.4% share by 12%. The worst points are clock and hold buffers of
``final_select``, which switch in every cycle. Most of the drop lies in the
via stacks from M2 to M5 and along the M5 straps, and both shrink with more
straps, so flow/erft_tile/pdn.tcl now places the M5 straps every 2.7 um
(commit 503069a). Global routing of tile-14 used 15% of M5 and 6% of M4,
which leaves room for them. The tile with the new grid is built by the
next ``make signoff`` (tile-15).
