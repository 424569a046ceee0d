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

ECO at the top, on run top-10
-----------------------------

``make top-eco``'s stage (flow/common/eco.tcl, margin 5 ps) ran on run
top-10's routed top at 10 threads, beside run top-12's flow at 4 threads.
From the extraction it read what sign-off had read (setup -89.6 ps at SS,
hold -35.3 ps at SS and -28.7 ps at FF), and its repairs did this:

::

   [INFO RSZ-0034] Found 87 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 65 nets.
   [INFO RSZ-0094] Found 68 endpoints with setup violations.
       0* | ... | -58.100 | ... | 68 | u_eye_monitor.u_stage1_gate.gate/
     final | ... | -18.607 | ... |  2 | u_adapt.g_total\[5\].term\[73\]$_
   [INFO RSZ-0046] Found 351 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 352 hold buffers.
   ECO: 417 cells added, 1093 nets to route again

The slew repair alone took setup from -89.6 to -58.1 ps, and the setup
repair ended at -18.6 ps on its own estimate. That estimate is optimistic:
each net that a repair changes has no parasitics until it is routed and
extracted again, and the timer falls back to wire-load models for it
(``EST-0027 no estimated parasitics``). The figure after the route is the
one that counts.

The route's first pass, over every region of the die, took 34 minutes with
a peak of 28.5 GB and left 4,433 markers: shorts (1,549, most on M2 and M4),
end-of-line keep-outs (1,050), metal spacing (931), rechecks (434), end of
line (230) and cut spacing (239). The first repair pass over them was still
running after 71 minutes, when the session's landing time came, so the
ECO at the top has not been seen to converge and has no after figures. On
the tile the same schedule went from 327 markers to 0 in two passes.

Markers of a routed database routed again
-----------------------------------------

The top's ECO left 4,433 markers after its first routing pass on top-10
(417 new cells) and 5,886 on top-13 (66 new cells), so most of them do not
come from the change. A probe read run tile-8's routed tile (base variant,
5_route.odb) and ran the ECO's first pass on it with no cell changed:

.. list-table::
   :header-rows: 1

   * - Before the pass
     - markers
   * - nothing
     - 223
   * - the ECO's wire copy around an extraction
     - 223
   * - non-default rule cleared on the 65 nets that had one
     - 0

Every one of the 223 was M1 or M2 metal spacing between a clock net (the
tree's nets, delay nets and gated clocks) and VDD or VSS, checked against
the tree's double-spacing rule. Sign-off's routing check holds such nets to
the LEF's spacing ("nets with a non-default rule were held to the LEF's
spacing" in its note), and passed on the same layouts. The ECO now clears
the rule on every net before it repairs and routes (flow/common/eco.tcl).
Whether that also removes most of the top's markers has not been run yet.

The ECO at the top (run top-17)
-------------------------------

With the clock rule cleared, the top's ECO route converged for the first
time in run top-17 (runs/top-route.rst, "Run top-17"): 167 cells added and
378 nets routed again left 2,396, 1,110, 6 and 0 markers in the first try,
and 171 cells with the same 378 nets left 2,454, 1,079, 7, 1, 1 and 0 in
the second, each with no restart, in 30 and 42 minutes at 14 threads. The
first try's repairs had no dont_use list and buffered 41 long nets with
HB1xp67 delay cells, which cost 191 ps of setup; the top's ECO now sets the
list. The second try's repair read +0.7 ps of setup on its own estimate
and -35.0 ps after its route, so the ECO can now run further rounds on the
extraction of its own route (ECO_ROUNDS, flow/common/eco.tcl). With one
round the tile's ECO wrote the same DEF as before the change; a second
round has not been run at either level.

The top's ECO in sessions (run top-18)
--------------------------------------

Run top-18 starts from run top-17's routed top (its base variant's
5_route.odb, the same database) in the same clone, and runs the top's ECO
again as several sessions, each a ``make`` target of its own
(flow/top.mk), with the tile's stages standing. Every session is at 14
threads, alone on the machine but for the scratch timing sessions named
below.

The first order tried was capture, shift, then func. The capture session
read capture hold at -81.3 ps (SS) and -16.4 ps (FF) on the routed layout,
put in 70 delay cells to a margin of 20 ps, and its route converged with no
restart (138 cells added with their fill, 273 nets routed again; +23.5 /
+19.8 ps after). The shift session that followed found one endpoint and
added one cell. The order was stopped there, because a scratch timing
session on run top-17's final top (capture constraints, the fast corner
alone and both corners loaded, both -44.8 ps) and on its base database
(+1.1 ps on the same path) showed that top-17's func ECO had made the
capture miss at u_adapt.step_h_core[0]: its slew repair took the
clock-to-output of u_axi_regs.step_h[0] at FF from 68.7 to 34.9 ps. The
test modes now come after func, and the endpoints that capture missed on
top-17 had at least 273 ps of func setup at SS, so their delay cells cost
func nothing there.

The func session runs two rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Repairs (top-18)
     - Route
     - Setup / hold after (SS / FF, the ECO's extraction)
   * - before
     -
     -
     - -27.1 / -20.4 ps
   * - 1
     - 55 slew buffers, 18 cells resized, 3 pin swaps, 116 hold cells
       (171 cells, 378 nets)
     - converged, no restart
     - -35.0 / -3.4 ps (run top-17's figures again)
   * - 2
     - 7 slew buffers, 22 cells resized, 1 pin swap, 3 hold cells
       (10 cells, 43 nets)
     - 793, 309, then 0 markers, no restart
     - -14.3 / +5.2 ps

The session took 55 minutes. Round 2's setup repair read +1.1 ps on its
own estimate and -14.3 ps after its route: a second round halves the miss,
and a third has not been run.

A session for the output registers' clock came next
(flow/erft_dfe/eco_clock.tcl with flow/erft_dfe/port_clock.tcl). It
measured the 97 output registers of core_clk from 691.9 to 810.6 ps around
a mean of 733.9 ps at SS, and took out 14 delay cells of the routed
balance's chains, from the leaves of fec_symbol[36] to [47], [74], [49] to
[59] and fec_valid, for a predicted 691.9 to 753.5 ps around 724.3 ps. Its
route did not converge twice:

.. list-table::
   :header-rows: 1

   * - Try (top-18)
     - Repairs after the cuts
     - Route
   * - 1
     - 1 hold cell, 1 cell resized and 2 pin swaps by the setup repair
       (7 nets to route again, with the 14 cut nets)
     - one restart (DRT-1231 at u_word_prefix.prefix_map[57] SE, whose net
       then lost its wire); 68 markers after every pass, 56 of them on
       stat_h2[116]
   * - 2: no pin swaps, six further passes at higher costs and larger
       windows
     - 1 hold cell and the setup repair's changes (16 nets to route again)
     - the same restart; 109 markers after every pass, 55 on stat_h2[116]
       and 16 on stat_level[456]

Both stopped with an error and wrote no database. The markers sit at
x = 570 to 600 um, y = 120 um, where tile 7's statistics leave its pins
for the adaptation's sums. Which of the session's changed nets reach that
region was not read out. The session is left out of the flow (TOP_ECO_PORT_CLOCK = 0 in
flow/top.mk) and port-register skew stays open (signoff/pending). Not
tried: the cuts alone, without the session's setup and hold repairs.

The capture session that followed, from the func session's database, read
-80.0 ps (SS) and -36.2 ps (FF), put in 72 delay cells (145 cells with
their fill, 286 nets to route again), and stopped like the port clock
session: the router found no access point at u_word_prefix.prefix_map[57]
SE, the ECO routed that pin's whole net (net15483) again, and 128 markers
stayed after every pass. The same DRT-1231 began both tries of the port
clock session, and none of the sessions from the flow's own routed database
met it, so its cause lies in what the func session's two rounds placed or
routed near that flop; which cell blocks the pin was not read out. Routing
a whole scan-enable net again in a finished layout is what the restart
does for any such pin (flow/common/eco.tcl), and here it did not converge.

The test sessions are left out of the flow (TOP_ECO_TEST = 0 in
flow/top.mk), so run top-18's final top is the func session's database,
finished and streamed out; its test-mode hold stays open
(signoff/pending). What would be tried next: the test sessions before the
func rounds, whose route converged (above), with func then repairing on
their delay cells; or the pin's access repaired by moving the cell beside
it rather than routing the whole net again.

In run top-18's ``make signoff`` the func session's database was finished
and signed off: sign-off read setup -14.3 ps at SS and hold +5.2 ps at FF
in func, the figures of the session's own extraction after its second
round (runs/top-route.rst, "Run top-18").

Capture session with the new cells padded (on run top-18's func database)
-------------------------------------------------------------------------

The capture session after the func rounds was tried once more, by hand, on
run top-18's func session database (``eco/5_route_func.odb`` in its clone),
with the session's make settings (hold margin 20 ps, capture constraints, no
slew or setup repair) at 8 threads, beside the first stages of run top-19.
It ran a scratch copy of flow/common/eco.tcl that gives every new or resized
cell a placement padding of one site on each side for the round's
``detailed_placement`` and takes it off again after:

::

   +  set padded {}
   +  if {[info exists ::env(ECO_NEW_PADDING)] && $::env(ECO_NEW_PADDING) > 0} {
   +    foreach inst [$block getInsts] {
   +      if {[$inst getPlacementStatus] eq "PLACED"} {
   +        lappend padded $inst
   +      }
   +    }
   +    foreach inst $padded {
   +      dpl::set_padding_inst $inst $::env(ECO_NEW_PADDING) $::env(ECO_NEW_PADDING)
   +    }
   +  }
      detailed_placement
   +  foreach inst $padded {
   +    dpl::set_padding_inst $inst 0 0
   +  }

The idea was that a new delay cell abutting the flop took the SE pin's
access. It is not the cause. Before the session, a pin-access run on the
func database as it was saved (scripts/probes/pin_access.tcl,
``PROBE_INST='u_word_prefix.prefix_map\[57\]$_DFF_P_'``) gave the SE pin one
preferred access point, with no new cell within 3 um of the flop. In the
padded session the round added the same 145 cells (286 nets to route
again), and the first routing pass again stopped at 80% with DRT-1231 at
the same SE pin, by then with 144 markers (the unpadded try: 128). After the
restart the next pass stood at 247 markers at 50%, and the session was
stopped there, before run top-19's detailed route needed the memory. The
markers of the unpadded try lie at the die's west edge, x = 0 to 130 um and
y = 120 to 220 um (its 5_eco_drc.rpt: 71 shorts, 36 end-of-line keep-outs,
15 spacing, 5 on cuts, mostly on M2 and M3), where the AXI registers
(x = 1 to 127 um, y = 131 to 217 um in the final DEF), the TDR (x = 1 to
7 um) and their ports are, and where the session's worst paths start and
end (where its delay cells went was not read out); the SE pin is at
x = 194 um. So the capture session after the func rounds fails on
the routing room at the west edge, and the DRT-1231 restart comes on top of
it. The padding is not in the flow.

The delay cells themselves treat a clock cause (runs/top-route.rst,
"Causes of the test-mode hold misses, read on run top-18"): in shift and
capture the AXI registers take test_clk[0] about 110 ps ahead of group 0's
registers and the TDR's.

The AXI test clock as an ECO session (on run top-19's func database)
---------------------------------------------------------------------

flow/erft_dfe/eco_test_clock.tcl (``TOP_ECO_TEST_CLOCK=1``, not part of
``make signoff``) was run once, by hand with the rule's settings, on a
copy of run top-19's func session database (``eco/5_route_func.odb`` and its
SDC, the release run's, byte for byte) in the clone of run top-20 at commit
22da9fb, at 8 threads beside top-19's sign-off run, and written as a
variant of its own (``eco_tc``), then finished and streamed out with the
flow's ``do-finish`` and ``do-gds``. Its round put in six BUFx2 ahead of
``u_axi_clock_mux.mux`` A1 and two ahead of the TDR's done synchronizer, and
its func hold repair one more buffer (9 cells, 5 signal nets and the clock
net of A1 routed again). The route converged with no restart: 48 markers
after its first pass (11 min 58 s, 26.3 GB at its peak), none after the
next. The session's own extraction read setup -14.9 ps at SS and hold +5.4
ps at FF in func (before: -15.0 and +4.1 ps).

Sign-off on that layout, ``signoff run signoff/erft_dfe.toml -D
layout=build/erft_dfe/results/asap7/erft_dfe/eco_tc --only
slack,clocks,electrical`` (its own ``--out``), against run top-19's whole
run on the layout it started from:

.. list-table::
   :header-rows: 1

   * - Hold (sign-off), SS / TT / FF
     - run top-19
     - with the session
   * - func and mbist
     - +9.0 / +11.1 / +4.1 ps
     - +9.0 / +11.1 / +5.4 ps
   * - shift
     - -79.2 / -43.3 / -38.5 ps (8, 10, 41 endpoints)
     - -43.6 / -34.5 / -31.9 ps (4, 4, 6 endpoints)
   * - capture
     - -79.2 / -43.3 / -40.5 ps (8, 21, 348 endpoints)
     - -43.6 / -34.5 / -40.5 ps (4, 17, 317 endpoints)

The run ended

::

   PASS  electrical   25 of 25 items passed, 243 s
   OPEN  slack        88 of 96 items passed, 243 s
   OPEN  clocks       26 of 32 items passed, 584 s
   SIGNOFF PARTIAL erft_dfe (not signed off): 1 passed; open: slack, clocks; not run: lock, design, ...

with port-register skew unchanged (89.3 ps at SS). Setup in func and mbist
stays at -14.9 ps. The AXI registers' paths into the
TDR and into group 0 no longer miss. What is left starts at a scan input
into a gated register (``scan_in[8]`` into ``u_capture.stage1_data[3]`` SI,
-43.6 ps at SS; the flow's timer on sign-off's reading of the gates had put
that endpoint at -8.6 ps on run top-18's final top, and the difference was
not read) and, in capture at FF, the tile-to-sum
paths (tile 3's ``stat_level[43]`` into ``u_adapt.g_total[4].term[30]``),
both behind clock gates that the flow's repairs did not see (runs/top-route.rst,
"Causes of the test-mode hold misses, read on run top-18"). The layout is
not the release's and has no whole sign-off run; the session stays out of
``make signoff`` until a run with the flow's new reading of the gates has
shown what the tree stage's repairs leave to it.

A capture session after it, on sign-off's reading of the gates
---------------------------------------------------------------

The capture session of flow/top.mk (hold margin 20 ps, capture
constraints, no slew or setup repair) was then run once by hand on that
layout (``eco_tc/5_route.odb``) in the same clone, whose flow reads the
sequential cells through flow/common/icg_libs.sh, at 8 threads beside a CI
run, and written as a variant of its own (``eco_tc2``) with the func
constraints, then finished and streamed out. On its own extraction it read
capture hold at -42.2 ps (SS) and -37.9 ps (FF), found 808 endpoints under
the margin (``RSZ-0064``: not all repaired within it) and put in 1,020 cells
(2,006 nets routed again). Its route converged with no restart in about
an hour: 6,013, 3,539, 56, 13, 10, 10, then 0 markers (31.4 GB at its
peak), and it read +17.0 / +12.4 ps after. Sign-off's slack group on that
layout (``--only slack``, its own ``--out``):

::

   OPEN  slack        92 of 96 items passed, 300 s
   fail setup/func/SS: -0.45953 ns (at least 0), g_tile[3].u_tile/stat_level[16] to u_adapt.g_total[3].term[34]$_DFF_P_/D; 81 of 8816 endpoints miss, by 9.168 ns in all
   fail setup/func/TT: -0.006409 ns (at least 0), g_tile[3].u_tile/stat_level[16] to u_adapt.g_total[3].term[34]$_DFF_P_/D; 2 of 8816 endpoints miss, by 0.008456 ns in all

and the same two for mbist. Every hold item in shift and capture passes, at
every corner, and func hold passes; but the delay cells that the capture
hold of the tile-to-sum paths needed at FF cost those paths at least 445 ps of func
setup at SS. Closing the third cause by data-path delay is therefore not a
cure: those paths are setup-critical in func, and in capture they need the
groups' test clocks balanced against group 0 (and the 20 ps pin-skew
allowance) on the clock side instead. Neither layout of this section is the
release's, and neither session is part of ``make signoff``.

The top's ECO in run top-21, and a restart that kept a stopped pass's wires
---------------------------------------------------------------------------

Run top-21's func ECO read setup -85.1 ps at SS and hold -13.7 ps at FF on
the flow's extraction before any change (run top-19: -29.1 and -18.1 ps).
Its repairs ended at -56.9 ps of setup on its estimate, at
``u_output_gate.gate`` ENA (1 endpoint, ``RSZ-0062``), and inserted 34 hold
buffers to +5.2 ps: 99 cells added and 357 nets to route again. The route
then stopped at 20% of its first pass:

::

   [ERROR DRT-1231] Pin u_word_prefix.span4\[263\]$_DFF_P_/SE does not have access point
       Completing 20% with 426 violations.
   ECO: u_word_prefix.span4\[263\]$_DFF_P_/SE has no access point, so net15412 is routed again

After the restart the markers went 4,070, 2,400, 456 and 427, and stayed at
427 through the remaining eleven repair passes (277 shorts, 110 end-of-line
keep-outs, 21 spacing; ECO nets against old nets and the supplies), so the
ECO stopped with "ECO route left 427 violations" and ``make signoff`` with
it, 3 h 14 min after its start.

Taking the stopped pass's partial wires as the cause, we made each restart
give every net back the wire it had before the first attempt and drop only
the nets named so far (flow/common/eco.tcl, commit 3d6fe3c; on the tile's
routed database the restore kept 32,328 of 32,329 wired nets with one net
dropped, as intended). ``make signoff`` went on in the same clone at that
commit: the tile's ECO was redone, since its inputs include that script,
and gave the same abstracts, so the top went on from its routed database.
The top's ECO repeated the first attempt's figures, stopped on the same pin,
restored the wires and again reached 4,070, 2,400, 456 and then 427 markers,
which stood through the next passes. So the partial wires were not the
cause, and what holds the 427 markers was not found. That run was stopped,
and the top was signed off without its ECO (``make signoff
TOP_SIGNOFF_ECO=0``, commit 5b162c3; runs/top-route.rst, "Run top-21").

Restarts in a new session, and a whole route as the last resort
---------------------------------------------------------------

Read again, run top-21's ECO log (build/erft_dfe/logs of its clone,
5_4_eco.log) shows the first attempt at 0 markers after 10% of its first
pass, then DRT-1231 and 426 markers at 20%, all 427 final markers lie in one
band (x 12 to 272 um, y 120 to 191 um), and the pass after the in-session
restart found 4,070 markers spread over the whole die (about 400 for each
tenth). We read that as the router's own copy of the design, which it
keeps between calls in one session, not starting from the database that
the restart wrote, and made the restart a new session. That reading was not
proved in the router's source, and run top-22 does not support it: its new
session's first pass also found 3,140 markers over the whole die
(runs/top-route.rst, "Run top-22"). Both restarts dropped the net of a
``u_word_prefix`` flop's SE pin, which reaches scan-enable pins across the
strip, so the first pass routes that net again among every other wire; that
is the likelier cause, not yet tested.

flow/common/eco.tcl now ends a session whose route stops (DRT-1231,
DRT-0206) or leaves markers: it gives every net back its wire from before
the route, drops the wires of the nets that the router or the markers name
(supplies excepted), writes that database as eco_restart.odb with a .tcl
file that holds the round's number, and stops with an error.
flow/eco_run.sh then runs the same make call with ECO_RESUME set, which
reads that database, routes the round and goes on with the next round. If
``ECO_RESTARTS`` (1) such sessions also fail, a last session from the
latest restart database routes every signal net again (``ECO_FULL_ROUTE``),
as the flow's detailed route did, and fails on any marker.

Tried before run top-22 (commit 6578fd6 and 630d264), on run tile-15's routed
tile (build/erft_tile of run top-21's clone, copied), with the flow's run
target at 8 and 6 threads:

.. list-table::
   :header-rows: 1

   * - Case
     - Start
     - Result
   * - a resumed session (ECO_RESUME)
     - the flow's routed tile with its 39,133 fillers removed and the wires
       of 39 signal nets destroyed
     - 44 markers after the first pass, 0 after the second; filled,
       extracted, setup -11.9 ps and hold +20.1 ps at SS (no repair ran, so
       the flow's own figures), database written
   * - markers left (the router replaced by a report with one marker on
       ``delay\[4\].stage\[41\]`` and VSS)
     - the same database
     - that net's wire dropped (VSS left alone), eco_restart.odb and
       eco_restart.tcl written, session stopped; the first version read the
       marker's escaped name as a Tcl list and stopped on "names no net",
       so names are now split on blanks
   * - a whole route (ECO_RESUME with ECO_FULL_ROUTE=1, 6 threads, beside
       other runs)
     - the same database as the first case
     - 32,282 wires destroyed; markers 10,723, 1,763, 1,235, 19 and 0 after
       five passes in about 15 minutes; setup -14.6 ps and hold +23.3 ps at
       SS, +5.5 ps at FF, on the extraction; database written
   * - flow/eco_run.sh with a stand-in session that leaves a restart twice
     - none
     - the first call, one new session, then the whole-route session, which
       wrote the result; with a third restart it stops with an error
