Top: IR analysis at floorplan
=============================

``make top-ir`` (flow/erft_dfe/ir.tcl) solves the static drop of the top's
grid in OpenROAD, with VDD and VSS sources along the M9 straps under each
bump pad (45 um pitch) and estimated currents on the tile supply pins: 16.5 mW
a tile (from its placed cell area), 3 mW an SRAM as the requirements state,
and 16.5 mW for the top's own cells, at the typical supply of 0.7 V. This is
design-review finding R8.

.. list-table::
   :header-rows: 1

   * - M8 / M9 width (um)
     - Tile pins VDD / VSS
     - SRAMs VDD / VSS
     - Strip rows VDD / VSS
   * - 1.0 / 4
     - 1.19% / 2.47%
     - 18.6% / 23.2%
     - 13.4% / 19.5%
   * - 2.0 / 4
     - 1.00% / 1.74%
     - 12.8% / 15.5%
     - 9.7% / 12.7%
   * - 2.0 / 8 (run top-6)
     - 0.82% / 1.34%
     - 11.3% / 12.8%
     - 7.7% / 10.1%
   * - 2.0 / 12
     - 0.75% / 1.11%
     - 10.9% / 10.8%
     - 6.8% / 8.3%
   * - 2.0 / 3 x 2 planned, built as 1 + 2 (run top-7)
     - 1.30% / 1.13%
     - 20.1% / 15.6%
     - 15.0% / 12.8%
   * - 2.0 / 3 x 2 (run top-8)
     - 0.79% / 1.07%
     - 15.8% / 15.4%
     - 11.3% / 12.3%
   * - 2.0 / 3 x 2 (run top-9, with the sample band)
     - 0.71% / 0.85%
     - 10.3% / 12.9%
     - 5.8% / 7.4%

M8 is at its widest at a 6 um pitch. An 8 um M9 strap keeps the tile pins
under the top's 2.0% share, and 12 um gains little. The drop at the SRAMs and
the strip rows is far over the limit, and the figures there are suspect: the
solver reported 126 mA in one branch while the total load near it is 21 mA,
and 5 to 11 mV along the SRAM pin straps where a hand estimate gives about
0.1 mV. That has not been resolved; sign-off's ir check uses the same solver,
so it stands as an open item, and ``make top-ir`` fails on it.

The DRC deck allows M9 no wider than 2 um (M9.W.5), and top-6's 8 um straps
broke it 28 times. Run top-7 planned each rail's strap under a bump column as
a group of three 2 um straps, 1 um apart, all under the 16 um pad, each strap
from a stripe command of its own. pdngen kept only one VDD strap and two VSS
straps a column, which scripts/bump_sources.py found when the VDD bump at
35.874, 44.550 um covered no VDD strap's centre line. The row above is that
grid as built: the tile pins stayed under 2.0%, at 1.30% on VDD, and the SRAM
and row figures rose to 20.1% and 15.0%, with the same doubt as above. From
run top-8 one stripe command lays all six straps of a column
(flow/erft_dfe/pdn.tcl), which a trial of pdngen on top-7's floorplan kept.
On run top-8's floorplan the tile pins read 0.79% and 1.07%, the lowest of
the table, and each of the 28 VDD and 28 VSS bumps covers all three straps of
its rail (scripts/bump_sources.py, 252 source points a net).
