ECO routing on a routed database
================================

The ECO stage (flow/common/eco.tcl) repairs slew, setup and hold on a routed
level and routes again only the nets whose pins changed or moved. Its first
tries did not converge. On the routed tile an incremental detailed route for
one hold buffer went from 0 to 252 markers in its first pass, 243 after the
second, and stopped in the third with

::

   [ERROR DRT-1231] Pin delay\[5\].stage\[40\]$_DFF_P_/SE does not have access point

on a net that the ECO had not touched. At the top the same stage had reached
914,458 markers at 30% of its first pass, before wires were kept around the
extraction (runs/top-route.rst, run top-8).

Probes on run tile-7's routed tile
----------------------------------

Each probe ran in a build folder of its own on a copy of
build/erft_tile/results/asap7/erft_tile/base/5_route.odb, at 2 or 3 threads.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Route
     - Result
   * - probe 1
     - none
     - stock schedule, first two passes
     - 228 markers after the first pass (111 M1 and 117 M2 metal spacing),
       20 min at 3 threads; stopped after that
   * - probe 2
     - none
     - stock schedule to the end
     - 228 markers after the first pass, then DRT-1231 in the second on
       ``net2881``, whose wire was destroyed and the route started again;
       stopped in the restarted first pass to free memory for the top's
       detailed routing
   * - probe 3
     - the ECO at a 9 ps hold margin: 15 cells added, 28 nets routed again
     - one pass that routes the nets without wires, then repair passes
     - 327 markers after the first pass (40 min), 35 after the first repair
       pass (37 min), 0 after the second (2 min); no restart

So the markers come from reading a routed database back, not from the ECO's
cells. The stock schedule's first three passes each visit every region of
the die, and on a routed database they route only the nets without wires,
so they cost as much as a first route and repair nothing. From the fourth
pass the stock schedule repairs only around markers.

The ECO now routes in single steps: one pass for the nets without wires,
then the stock schedule's repair passes, and it fails if any marker is left.
On DRT-1231 it destroys the named net's wire and routes again, four times at
most. Probe 3's in-flow timing went from setup -29.2 ps and hold +5.1 ps
(FF) before to -12.0 ps and +8.8 ps after, on the flow's own SDC and
extraction.

Sign-off of probe 3's finished tile
-----------------------------------

Probe 3's database was finished and streamed out by the flow's own targets
(``do-finish do-gds``, eco variant) and judged by ``signoff run
signoff/erft_tile.toml -D results=... --only
routing,drc,lvs,slack,electrical,antenna``:

::

   PASS  lvs          7 of 7 items passed, 70 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  electrical   19 of 19 items passed, 794 s
   PASS  slack        45 of 45 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1743 s

This was a partial run on a probe's margin of 9 ps, not the flow's 6 ps, and
it is not the signed-off tile. The tile's ECO in flow/tile.mk now uses this
route in place of routing every net again from new global routes, which had
cost a second full detailed route (40 minutes at 8 threads in run tile-7).
