Project checks on interim inputs
================================

The top has no routed layout yet (runs/top-route.rst), so the project's own
checks that need both levels ran on the placed top with the routed tile.
The figures are interim: the top had no clock tree in its netlist, and its
parasitics are placement estimates.

Inputs: the top's 3_place.odb (scan stitched at placement, ten chains) and
the tile's 6_final.v, 6_final.spef and 6_final.odb of run tile-4.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Result
   * - chains of the whole macro
     - scripts/scan_chains.py
     - 90 chains, 362 to 369 flops, 1.9% apart; pass
   * - staggered shift of every chain
     - tests/scan/run_shift.py (Icarus, 18 s compile, 211 s run)
     - 90 of 90 chains flushed with their hand-off lengths and parities
   * - idle against full load (typical corner, SRAMs apart)
     - scripts/idle_power.py (Verilator gate-level bench, 958 s)
     - idle 5.78 mW, workload 152.6 mW, 3.79%; tiles' clock trees are
       3.68 mW of the idle figure
   * - shift IR at 1.25 times 50% toggling, 200 MHz
     - scripts/shift_ir.py (631 s)
     - VDD 3.27 mV (0.47%), VSS 3.21 mV (0.46%), top grid plus a tile's own
   * - shift IR from the chain simulation's activity
     - scripts/shift_ir.py with the shift VCDs
     - VDD 5.48 mV (0.78%), VSS 4.92 mV (0.70%), worst at the group 0 clock
       mux, which drives the whole unbuilt group 0 clock net alone
   * - flat timing across the levels
     - scripts/flat_timing.sh
     - ran clean on the placed top, but fails its own limits there since the
       top has no clock tree (func SS setup -5,845.9 ps); per-tile skew 24.0
       to 25.9 ps
   * - SLVT share
     - scripts/check_slvt.py
     - 1,120 of 306,298 cells, 0.37%; routed tile alone 0.41%

Each script was seen to fail on bad inputs:

- tests/scan/bad_chains.sh: 14 of 14 faults caught (a broken link, a chain
  over 400, chains 10.05% apart, a chain ending on a synchronizer's first
  stage, a tile clocked from the wrong group, swapped scan outputs across
  groups and more). It also runs in CI on the placed tile.
- tests/scan/bad_shift.sh: 4 of 4 (a hand-off length off by one, a flipped
  parity, moved flops, an activity file without the QN pins).
- tests/timing/bad_flat.sh: 5 of 5 on the routed tile (missing SPEF, a net
  dropped, a SPEF syntax error, an unknown cell, a weak leaf clock buffer
  that put registers 86.3 ps from the mean). On the placed top the weak
  buffer case was not shown, since the good input already fails.
- tests/timing/bad_slvt.sh: a copy swapped to 40% SLVT and a damaged
  database both fail. It also runs in CI.
- tests/power/bad_input.sh: 5 of 5 (idle and workload activity swapped, a
  missing SPEF, shift activity times 40 at 14.87%, a missing tile database,
  a floorplan database at the top).
- tests/bench/bad_input.sh: the bench's epochs run fails on a wrong expected
  step, an LMS sum gate held open and an epoch counter that is not
  restarted.

The floorplan IR analysis of runs/top-ir.rst read 11% to 13% at the SRAMs.
A solve of the same grid with every load removed still reads 89 mV and
104 mV there, so that reading is a solver fault on the floorplan database,
not current. At placement, with per-cell currents, the SRAM terminals read
0.04% to 0.05%.

Not run: any of these on final netlists of the top, and scripts/final_checks.sh
as a whole.

Idle with noise on the samples
------------------------------

The bench run ``idle_noise`` drives random samples every cycle while
``ffe_valid`` is low, and ``scripts/idle_power.py`` now holds it to 15% as
well as the run with the samples held. Both runs used the placed top of run
top-4 (placement-estimated wires, no clock tree), once with the routed tile of
run tile-5 and once with that of run tile-6, whose slicers read the gated
second sample register. Typical corner, SRAMs apart, figures in mW:

.. list-table::
   :header-rows: 1

   * - Tile
     - Idle
     - Idle with noise
     - Workload
     - Idle share
     - Noise share
   * - tile-5 (slicers on the input register)
     - 5.784
     - 26.351
     - 152.639
     - 3.79%
     - 17.26%, fails
   * - tile-6 (slicers on the gated register)
     - 5.792
     - 7.726
     - 160.443
     - 3.61%
     - 4.82%

With tile-5 the tiles' combinational power went from 0.17 to 19.8 mW with
noise; with tile-6 it goes from 0.19 to 1.72 mW, the ungated input register
and what it drives. The workload rises by 5% with the extra stage. The run
with tile-6 took 1,345 s. The top's final netlist was not used here.
