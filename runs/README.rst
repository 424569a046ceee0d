Runs
====

Every run that decided something, newest last. WNS and TNS are at the SS
corner (0.63 V, 100 C) and hold at FF, in the func mode, with 5% OCV
derates, 28 ps setup and 8 ps hold uncertainty. Runs up to tile-3 and top-1
end at placement, with ideal clocks and placement-estimated wires, from the
flow's own report (flow/erft_tile/report_place.tcl, flow/erft_dfe/timing.tcl).
Routed runs give sign-off's figures from its own extraction, and a run that
stopped earlier gives the flow's last report. Area is standard-cell area,
taps included.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
   * - tile-1
     - erft_tile
     - detailed placement
     - +116.9
     - 0
     - +40.3
     - not run
     - not run
     - 4,001.6
     - 53.45%
   * - tile-2
     - erft_tile
     - detailed placement
     - +118.2
     - 0
     - +40.3
     - not run
     - not run
     - not read
     - 53.4%
   * - tile-3
     - erft_tile
     - detailed placement
     - +114.3
     - 0
     - +40.3
     - not run
     - not run
     - 4,088.0
     - 52.03%
   * - top-0
     - erft_dfe
     - detailed placement
     - -111.3
     - -111.3
     - -6.5
     - not run
     - not run
     - not read
     - 57.9%
   * - top-1
     - erft_dfe
     - detailed placement
     - +58.9
     - 0
     - -5.5
     - not run
     - not run
     - 4,492
     - 58.0%

   * - tile-4
     - erft_tile
     - GDS
     - +68.3
     - 0
     - -1.6
     - 0
     - 0
     - 4,370.8
     - 55.6%
   * - tile-5
     - erft_tile
     - GDS, whole sign-off run passes
     - +71.1
     - 0
     - +7.7
     - 0
     - 0
     - 4,567.8
     - 58.6%
   * - top-2
     - erft_dfe
     - global routing, stopped
     - -21.5 (flow, after the tree)
     - not read
     - -23.5 (flow)
     - about 13,000 gcells
     - not run
     - not read
     - 57.8% at floorplan
   * - top-3
     - erft_dfe
     - global routing, stopped
     - -28.1 (flow, after the tree)
     - not read
     - -27.3 (flow)
     - 822 gcells, 888 tracks
     - not run
     - not read
     - 54.6% at floorplan
   * - top-4
     - erft_dfe
     - global routing, failed (GRT-0232)
     - -63.8 (flow, after the tree)
     - not read
     - -85.4 (flow)
     - 163 gcells, 190 tracks
     - not run
     - not read
     - 54.6% at floorplan
   * - tile-6
     - erft_tile
     - GDS after its ECO, whole sign-off run passes
     - +51.2
     - 0
     - +10.9
     - 0
     - 0
     - 4,608.4
     - 58.8%
   * - top-5
     - erft_dfe
     - detailed routing, stopped
     - -37.7 (flow, global route)
     - not read
     - -22.0 (flow)
     - 0
     - 5,523 router markers at iteration 2
     - not read
     - 53.0% placed
   * - top-6
     - erft_dfe
     - GDS, sign-off in parts fails
     - -141.5
     - -11,200 (254 endpoints)
     - -34.7 func, -805.0 shift
     - 0
     - 1 router marker, 28 M9.W.5
     - 5,867.7
     - 53.9%
   * - top-7
     - erft_dfe
     - GDS, whole sign-off fails
     - -39.1 shift, -16.8 func
     - -86 (9 endpoints, func)
     - -20.2 func, -762 shift (SS)
     - 0
     - 1 router marker
     - 5,626.1
     - not read
   * - top-8
     - erft_dfe
     - GDS, whole sign-off open
     - -48.0
     - -1,335 (62 endpoints)
     - -24.5 func, -136 shift
     - 0
     - 1 router marker
     - 5,648.7
     - 53.7%

   * - tile-6 rebuilt
     - erft_tile
     - GDS after its ECO, whole sign-off run passes
     - +51.2
     - 0
     - +10.9
     - 0
     - 0
     - 4,608.4
     - 58.8%
   * - tile-7
     - erft_tile
     - GDS after its ECO, whole sign-off run passes
     - +49.7
     - 0
     - +6.1
     - 0
     - 0
     - 4,287.6
     - 51.9%
   * - top-9
     - erft_dfe
     - global routing
     - -65.1 (flow)
     - not read
     - +20.0 (flow)
     - 0
     - not run
     - 5,009.6 placed
     - 53.1% placed
   * - top-9b
     - erft_dfe
     - global routing
     - -79.7 (flow)
     - not read
     - +20.0 (flow)
     - 0
     - not run
     - 5,009.6 placed
     - 53.1% placed
   * - top-10t
     - erft_dfe
     - global routing (trial on top-9's floorplan and tile-6)
     - -58.4 (flow)
     - -143.5 (flow)
     - +20.0 (flow)
     - 0
     - not run
     - 5,916.7
     - not read
   * - top-10
     - erft_dfe
     - global routing, on tile-7
     - -28.0 (flow)
     - -76.1 (flow)
     - +20.0 (flow)
     - 0
     - not run
     - 5,963.3
     - 53.6%
   * - top-10
     - erft_dfe
     - routed and finished, no ECO (sign-off in two parts)
     - -89.6
     - -1,035
     - -28.7 (func), -52.8 (shift)
     - 0
     - 1 router marker
     - not read
     - 53.6%
   * - tile-8
     - erft_tile
     - GDS after its ECO, from ``make signoff``, whole sign-off run passes
     - +61.5
     - 0
     - +6.2
     - 0
     - 0
     - 4,287.5
     - not read
   * - top-11
     - erft_dfe
     - global routing, from ``make signoff`` on tile-8, stopped in the hold
       repair
     - -81.4 (flow)
     - not read
     - -48.9 (flow, repair unfinished)
     - not read
     - not run
     - not read
     - not read
   * - top-12
     - erft_dfe
     - global routing, top-11's placement with the sibling split
     - -32.6 (flow)
     - not read
     - +20.0 (flow)
     - 0
     - not run
     - not read
     - 53.7%
   * - tile-9
     - erft_tile
     - routed, tile-8 through the ECO with the clock rule cleared
     - +61.0
     - 0
     - +6.4
     - 0
     - 0
     - 4,287.5
     - not read
   * - top-13
     - erft_dfe
     - routed, top-12's tree with the new global-route stage, no ECO
     - -100.5
     - -2,176
     - -8.4 (func), -55.2 (shift)
     - 0
     - not run
     - 5,660.4 (sign-off's cell_area_um2)
     - 53.7% (global routing)
   * - top-14
     - erft_dfe
     - routed, calibrated routed balance, on tile-9; ECO routing, no sign-off
     - -73.5 (flow's extraction; -42.2 after the ECO's repair)
     - -1,632 (flow)
     - -30.4 (flow, func; +5.0 after the ECO's repair)
     - 0
     - 0 (router)
     - not read
     - not read
   * - tile-10
     - erft_tile
     - GDS after its ECO, statistic budget, whole sign-off run passes
     - +13.5
     - 0
     - +6.6
     - 0
     - 0
     - 4,295.2
     - 52.0%
   * - tile-11
     - erft_tile
     - GDS after its ECO, ``make signoff`` on a new machine; tile-10's
       figures again, whole sign-off run passes
     - +13.5
     - 0
     - +6.6
     - 0
     - 0
     - 4,295.2
     - 52.0%
   * - top-17
     - erft_dfe
     - GDS after its ECO, ``make signoff`` (top placed beside the tile),
       whole sign-off run open on slack, clocks, electrical and sdc
     - -35.0
     - -448.3
     - -3.4 (func), -80.5 (shift, SS)
     - 0
     - 0
     - 5,634.7
     - 53.6%
   * - tile-12
     - erft_tile
     - GDS after its ECO, run again in top-18's ``make signoff`` after the
       common ECO script changed; tile-11's abstract and figures again,
       whole sign-off run passes
     - +13.5
     - 0
     - +6.6
     - 0
     - 0
     - 4,295.2
     - 52.0%
   * - top-18
     - erft_dfe
     - GDS after its ECO in two func rounds (top-17's routed database,
       ``make signoff`` in its clone), whole sign-off run failed on a stale
       pending row (electrical, which passes alone) and open on slack,
       clocks and sdc
     - -14.3
     - -17.5
     - +5.2 (func, FF), -80.0 (shift, SS)
     - 0
     - 0
     - 5,635.8
     - 53.6%
   * - tile-13
     - erft_tile
     - GDS after its ECO, in the release run's ``make signoff`` (a clean
       clone of v1.0); tile-11's figures again, whole sign-off run passes
     - +13.5
     - 0
     - +6.6
     - 0
     - 0
     - 4,295.2
     - 52.0%
   * - top-19
     - erft_dfe
     - release run: GDS after its ECO in two func rounds, ``make signoff``
       from a clean clone of v1.0 (commit 98df079), whole sign-off run open
       on slack, clocks and sdc
     - -15.0
     - -17.9
     - +4.1 (func, FF), -79.2 (shift, SS)
     - 0
     - 0
     - 5,634.3
     - 53.6%
   * - top-20
     - erft_dfe
     - tree stage only, with the flow reading sign-off's view of the clock
       gates (commit 6e598d1), flow's figures on scaled global-route wires
       after the routed balance; stopped there
     - +28.0
     - not read
     - -32.7 (func, SS, before global routing's repair)
     - not run
     - not run
     - not read
     - not read
   * - tile-14
     - erft_tile
     - GDS after its ECO as release 1.0 builds it (M5 straps every 5.4 um),
       at 8 threads; only power and IR read, over the workload's traffic:
       17.0 mW, drop 0.448% against 0.4% (runs/tile-route.rst)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - tile-15
     - erft_tile
     - GDS after its ECO with M5 straps every 2.7 um, in run top-21's
       ``make signoff`` (a clean clone, commits 503069a to 5b162c3); whole sign-off
       run passes, drop 0.22% over the workload's traffic
     - +7.9
     - 0
     - +5.7
     - 0
     - 0
     - 4,295.4
     - 52.0%
   * - top-21
     - erft_dfe
     - GDS as the flow routed it, without an ECO (its func ECO left 427
       markers), ``make signoff`` in a clean clone ended at commit 5b162c3
       with ``TOP_SIGNOFF_ECO=0``; whole sign-off run fails electrical
       (slew) and is open on slack, clocks and sdc
     - -85.1
     - -956.4
     - -13.7 (func, FF), -55.0 (shift, SS)
     - 0
     - 0
     - 5,741.9
     - 53.7%
   * - tile-16
     - erft_tile
     - GDS after its ECO, in run top-22's ``make signoff`` (a clean clone of
       commit 630d264, its whole sign-off run repeated at de891c1); the same
       figures as tile-15, whole sign-off run passes
     - +7.9
     - 0
     - +5.7
     - 0
     - 0
     - 4,295.4
     - 52.0%
   * - top-22
     - erft_dfe
     - routed and finished as the flow routed it, before its func ECO
       (``make top-final`` in run top-22's clone beside the ECO); sign-off
       run of slack, clocks and electrical only
     - -45.0
     - -338.4
     - -10.9 (func, SS), -67.7 (shift, SS)
     - 0
     - 0 (router)
     - not read
     - not read
   * - top-22
     - erft_dfe
     - GDS after its func ECO in two rounds (the first routed in a new
       session after DRT-1231), from run top-22's ``make signoff``; whole
       sign-off run fails electrical on a stale pending row and is open on
       slack, clocks and sdc
     - -15.0
     - -21.0
     - +4.7 (func, FF), -63.1 (shift, SS)
     - 0
     - 0
     - 5,741.7
     - not read
   * - tile-17
     - erft_tile
     - GDS after its ECO, in run top-23's ``make signoff`` (a clean clone of
       commit 7257ae9); the same figures as tile-16, whole sign-off run
       passes
     - +7.9
     - 0
     - +5.7
     - 0
     - 0
     - 4,295.4
     - 52.0%
   * - top-23
     - erft_dfe
     - detailed route of run top-23's ``make signoff`` (clean clone of
       commit 7257ae9), before its func ECO, which was stopped in its
       route's new session; the ECO's own
       extraction at SS (setup) and FF (hold)
     - -68.5
     - not read
     - -1.7 (func, FF)
     - 0
     - 0 (router)
     - not read
     - not read

Records
-------

.. toctree::

   tile-synthesis
   mutants
   top-ir
   top-place
   tile-route
   clock-tree
   top-route
   eco
   interim-checks
   final-checks
