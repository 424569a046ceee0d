Erft-DFE integration notes
==========================

These notes are for the chip team that places the macro in the switch ASIC,
one copy per lane. The ports and registers are in :doc:`interface` and the
function in :doc:`specification`.

Placement and supply
--------------------

The macro is a wide strip with the samples on the south edge, the decisions on
the north edge, and the AXI, test and static pins on the west edge. core_clk
enters in the middle of the south edge, between tiles 3 and 4, where the PHY
delivers it. The macro's M9 carries VDD and VSS straps under bump columns at a
45 um pitch, and the bumps land on those straps. M8 and M9 are used for power
only, so chip-level signals may not cross the macro on those layers.

The static IR budget is split between levels: 0.4% of the supply inside a
tile and 2.0% from the bumps to the tile pins, at the worst workload.

Clocks
------

axi_clk must be core_clk divided by two in the chip, with rising edges aligned
to core_clk at the macro pins. Nothing between the two domains is
synchronized, so a skew between them at the pins comes straight off the timed
paths. The four test clocks are asynchronous to both, and test_clk[0] must be
the TAP's TCK, because the TDR runs on it.

The chip must meet these limits at the macro pins at every corner, its own
on-chip variation included, with either clock the later one. The macro's SDC
carries the skew on every path between the clocks concerned.

.. list-table::
   :header-rows: 1

   * - Pins
     - Modes
     - Largest skew of the rising edges
   * - ``core_clk`` and ``axi_clk``
     - func, mbist
     - 20 ps
   * - ``test_clk[0]`` to ``test_clk[3]``, any two
     - capture
     - 20 ps

The limit for core_clk and axi_clk is easiest to meet when the divider is
clocked from the core_clk net close to the PHY and both clocks are balanced to
the macro pins in the chip's own tree. The chip's timing run can check it with
axi_clk as a generated clock of core_clk and the two pins as sinks. The four
test clocks should come from one source in capture.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are synchronized inside the macro. The
minimum lengths are in the interface document (16 core_clk cycles and 4
axi_clk cycles). ``tdr_rst_n`` should come from the TAP's Test-Logic-Reset. It
clears the BIST start bit at once, even with TCK stopped, so the SRAMs belong
to the functional logic from power-up.

Test
----

Scan chains are declared as ports in the RTL (``scan_in[89:0]`` and
``scan_out[89:0]``) and are stitched in the layout. The scan ports are not
registered. Each chain is timed against its stagger group's clock:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Shift offset
     - Chains
     - Logic
   * - 0
     - ``test_clk[0]``
     - 0 ns
     - 0 to 29
     - the top's own logic, tiles 0 and 1
   * - 1
     - ``test_clk[1]``
     - 1.25 ns
     - 30 to 49
     - tiles 2 and 3
   * - 2
     - ``test_clk[2]``
     - 2.5 ns
     - 50 to 69
     - tiles 4 and 5
   * - 3
     - ``test_clk[3]``
     - 3.75 ns
     - 70 to 89
     - tiles 6 and 7

The offsets apply in shift, and the four clocks are aligned in capture.
Chains 0 to 9 are the top's and chains 10 + 10t to 19 + 10t are tile t's.
Every flop's QN feeds the next flop's SI, so each link inverts. The chain
file, written by ``make scan-top`` from the final netlists as
build/scan/erft_dfe_macro_chains.json, gives each chain's group, clock,
length, flops in shift order and the parity of each flop and of scan_out
against scan_in. It becomes part of the hand-off once the top is routed. The TDR is selected by the chip's TAP through ``tdr_sel`` and
driven by its capture, shift and update strobes.

The chip's test controller changes ``scan_en`` only while all four test
clocks are stopped low, in the quiet interval of the specification (Test,
"Scan enable"). With the 5 ns test period this leaves out two clock periods
before each capture pulse and one after it. Times are at the macro pins,
counted from T, the last load edge of ``test_clk[0]``.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - T + 1.25g ns
     - last load edge of ``test_clk[g]``
   * - T + 6.25 ns
     - ``test_clk[3]`` falls, all four clocks are low
   * - T + 7.5 to T + 10 ns
     - ``scan_en`` falls
   * - T + 15 ns
     - capture pulse, all four clocks rise together
   * - T + 18.75 to T + 20 ns
     - ``scan_en`` rises
   * - T + 25 + 1.25g ns
     - first unload edge of ``test_clk[g]``

No test clock pulses at T + 5, T + 10 and T + 20 ns. Any skew that the chip
adds between ``scan_en`` and the test clocks must stay within the 2.5 ns
window before the capture and the 1.25 ns window after it.

Idle
----

An unused lane is left with ``ffe_valid`` low, adaptation frozen
(``CTRL.ADAPT_EN`` = 0), the eye monitor and capture stopped, and core_clk
running at the macro root. The per-stage clock gates in the tiles then stop
most of the clock tree. ``ffe_sample`` may carry noise meanwhile: only the
ungated input register follows it, and the slicers behind the gated second
sample register stay still.

Hand-off views
--------------

``make handoff`` writes the views into build/handoff/ from the final
databases of both levels. The top's are those of its eco variant when it has
one and of its base run otherwise (make variable ``HANDOFF_VARIANT``), and
the tile's are those of its eco variant. The target checks that every
database and the tile's abstract are there before it starts, and stops with
a list of the missing files. It never runs the flow of either level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Corner or mode
   * - Layout
     - erft_dfe.gds
     - the top's final GDS, into which the flow merges the tile's, copied
       after a check that the tile cell is there with its shapes
     - all
   * - Abstract
     - erft_dfe.lef, erft_tile.lef
     - write_abstract_lef on each level's final database, with every layer
       that the level uses blocked over its whole area
     - all
   * - Timing model
     - erft_dfe_slow.lib, erft_dfe_typical.lib, erft_dfe_fast.lib
     - write_timing_model on the routed top with its SPEF and propagated
       clocks, one OpenROAD session a corner, from func.sdc without its
       driving cells
     - SS, TT and FF, func and mbist
   * - Netlist
     - erft_dfe.v, erft_tile.v
     - the final netlists, copied
     - all
   * - Parasitics
     - erft_dfe.spef, erft_tile.spef
     - OpenRCX in each level's final step, copied
     - all three corners
   * - Constraints
     - sdc/func.sdc, sdc/shift.sdc, sdc/capture.sdc, sdc/mbist.sdc
     - constraints/erft_dfe/, copied with their names
     - one a mode
   * - Scan chains
     - scan/erft_dfe_macro_chains.json
     - scripts/scan_chains.py on the two netlists above
     - shift and capture

Each level has one SPEF for all three corners, because the kit has a single
extraction rule file (rcx_patterns.rules) with one set of rules. The corners
differ only in the cells' Liberty. The tile's LEF, netlist and SPEF are there
for reference and for flat timing, which reads the two netlists with their
SPEF.

The timing model is the macro in its functional mode. It is written from
func.sdc without the driving cells, so test_mode and scan_en are held low and
its arcs refer to core_clk, axi_clk and test_clk[0], which in this mode
clocks only the TDR. write_timing_model sets the port budgets, loads and
derates aside, so the arcs carry no OCV derate, clock uncertainty or budget,
and no driver delay at the macro pins. The chip applies its own. In func and
mbist, which share their constraints because mbist.sdc sources func.sdc, the
chip reads the model in place of the macro. The budgets in sdc/func.sdc are
those that the macro was closed to, and the chip's side of each path is
planned against them. The model does not hold in shift and capture. While
test_mode is low the group muxes pass core_clk, so the model has no arc for
test_clk[1] to test_clk[3], and the arcs of scan_in and scan_out refer to
core_clk and axi_clk. The test modes are timed flat, on the two netlists
with their SPEF and sdc/shift.sdc or sdc/capture.sdc, and the chain file
gives each scan port's group and clock.

The mode SDCs count the port budgets from the mean clock arrival at the
macro's own registers, through the sign-off tool's procedures
``at_mean_arrival`` and ``mean_clock_arrival``. They are therefore read on
the netlists, in a session that provides those procedures, and not with the
timing model.
