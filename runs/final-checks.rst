Project checks on the final netlists (run top-8)
================================================

``scripts/final_checks.sh`` ran on run top-8's final top and run tile-6's
final tile (after its ECO): 12 checks passed and 5 failed. Each check's log
was under build/final_checks/, and the lines below are copied from them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of both levels
     - pass: top utilization 53.7% (target 53% +- 1), strip 16.1%, channels
       8.53 um, 3,631 scan flops of the top on 10 chains
   * - SLVT
     - pass: 0.57% of the macro's 343,477 cells (top 1.32%, tile 0.45%)
   * - chains
     - pass: 90 chains of 363 to 374 flops, 2.94% apart
   * - staggered shift, capture
     - pass: ``SCAN PASS: 90 chains, 90 passed, 0 failed, 1124 cycles``;
       capture with ``scan_en`` inside its quiet interval, 90 of 90
   * - ``scan_en`` timing
     - pass at slow and fast
   * - test-mode input budgets against the tile's insertion delay
     - pass, and its bad-input test catches all four faults
   * - aging, tile
     - pass, 10 of 10
   * - aging, top
     - fail, 2 of 10: setup running to parked -48.0 ps at slow and hold
       parked to running -24.5 ps at fast, both there fresh too; running to
       parked hold passes aged (+11.8 ps at slow, +5.9 ps at fast)
   * - flat timing, func
     - fail: setup -47.9 ps at SS; hold -12.0 / -5.7 / -24.5 ps; farthest
       register 106.5 / 79.9 / 64.7 ps from the common mean against 30
       (``u_eye_monitor.read_bin[1]``)
   * - flat timing, shift and capture
     - fail: hold -131.7 to -159.8 ps; in shift the farthest register is
       171.2 ps from the common mean (``u_axi_regs.histogram_request``)
   * - flat timing, mbist
     - fail: as func
   * - idle power
     - pass: ``idle is 5.01% of full load``, ``idle_noise is 6.15% of full
       load``, limit 15% (typical corner, SRAMs left out at 14.9 mW)
   * - shift IR at 1.25 times the 50% activity
     - pass: VDD worst 3.64 mV (0.52%), VSS 3.70 mV (0.53%) from the bumps
       to a tile's cells, limit 3%

The shift IR run had no chain simulation to read, so every scan flop toggles
with probability 0.5 a 5 ns cycle, times 1.25, and the logic takes the
propagated activity.

The misses of flat timing and of the top's aging are sign-off's own slack
and skew misses of the same layout (runs/top-route.rst), seen across both
levels. The farthest registers named above sit on the eye monitor's branch
in func and on the AXI registers' tree in shift, which takes test_clk[0]
through the AXI mux. The balancing after the tree evens out the mean of each
clock-gate branch, not its leaves, which is the likely cause in func; the
paths were not traced further in this run.

Reset faults in the bench
-------------------------

``tests/bench/bad_reset_ready.sh`` builds the bench on the RTL and on seven
copies with a reset fault each, and runs the reset tests on them. On commit
630d264 with the seventh copy (the AXI reset clears the command toggles),
beside run top-22's first stages, it ended with exit status 0 and the
lines below plus ``caught: command toggles cleared by the AXI reset
(reset_axi)``. Its first
run after the SRAM model began to count bank enables stopped at a 25-minute
time-out with no full result. It was run again to the end at commit 4ccfa9d
(23 min 43 s, exit status 0):

::

   passes: reset_handshake (good)
   passes: reset_handshake (good_probe)
   passes: reset_axi (good)
   passes: reset_core (good)
   caught: READY one axi_clk edge late (reset_handshake)
   caught: output register reset a cycle late (reset_handshake)
   caught: ARM lost after a core reset (reset_handshake)
   caught: AXI reset acting after the pin rose (reset_axi)
   caught: READY raised after the AXI reset request (reset_handshake)
   caught: coefficient write applied after the reset (reset_core)

Memory BIST through the TDR on gate-level netlists
--------------------------------------------------

``tests/bist/run_bist.py`` builds the bench with Verilator on the top's
netlist, every tile instance from the tile's final netlist and zero-delay
cell models from the typical Liberty, and runs ``+test=mbist`` and
``+test=mbist_fault +sram_fault=1:90:77:1``. The bench starts and reads the
BIST only through the TDR's select, capture, shift and update strobes on
TCK, beside ``tdr_rst_n``. It was run on a netlist written from run top-10's
global-route database (the final netlist's structure without the later hold
buffers) and on run tile-7's final tile netlist:

::

   build: 511 s with 4 jobs, largest process 3.0 GB
   mbist (+test=mbist): PASS, DONE and PASS read through the TDR within 2807 core_clk cycles of the update (43 s)
   mbist_fault (+test=mbist_fault +sram_fault=1:90:77:1): PASS, FAIL 00010 read through the TDR within 2930 core_clk cycles, bit 77 of word 90 in macro 1 stuck at 1 (5 s)
   bist: PASS, 2 of 2 runs passed (566 s)

Its bad input, ``tests/bist/bad_bist.sh``, ties the D pin of
``u_mbist.fail[1]`` low in a copy of that netlist, and the fault run then
fails as it must:

::

   caught: macro 1 never flagged (mbist_fault (+test=mbist_fault +sram_fault=1:90:77:1): FAIL, ERROR cycle 3249: BIST status 00000111 with a stuck bit in macro 1, expected running (00000001) or 00010011 (5 s))
   caught: no tile netlist

Only macro 1 is faulted, so the other four macros' FAIL bits are not shown
to reach the TDR. The step is now part of ``scripts/final_checks.sh``, and it passed there on
run top-10's final netlist (below).

Run top-10's final netlists
---------------------------

``scripts/final_checks.sh build/erft_dfe/results/asap7/erft_dfe/base`` ran on
run top-10's final top (routed, without its ECO) and run tile-7's final
tile, beside top-10's sign-off. The lines below are copied from
build/final_checks/. The run had not ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan of both levels
     - pass: top utilization 53.6% (target 53% +- 1), strip 15.7%, channels
       7.99 um
   * - SLVT
     - pass: ``SLVT 2451 of 305793 cells, 0.80%``
   * - chains
     - pass: ``90 chains, length min 363 max 374 mean 372.17, imbalance 2.94%``
   * - staggered shift, capture
     - pass: ``scan shift erft_dfe: PASS, 90 of 90 chains passed``; capture
       passed (2,103 s)
   * - memory BIST through the TDR
     - pass: ``mbist ... DONE and PASS read through the TDR within 2807
       core_clk cycles``, ``mbist_fault ... FAIL 00010 ... in macro 1``
   * - ``scan_en`` timing
     - pass
   * - test-mode input budgets against the tile's insertion delay
     - fail: ``tile_insertion_max 236 ps < greatest insertion 243.20 ps``.
       The SDCs' constants were still tile-6's (235 ps at SS), and tile-7's
       abstract reads 243.2 ps. They are now 142 and 244 ps, and the check
       and its bad-input test (all four faults caught) pass on them; the
       top has not been built on the new constants
   * - aging, tile
     - pass
   * - aging, top
     - fail, 4 of 10. Three are the sign-off misses, there fresh too
       (setup running to parked -46.3 ps at slow, hold parked to running
       -35.3 ps at slow and -28.7 ps at fast). One is aging's own: running to
       parked hold at slow, +13.2 ps fresh and -0.4 ps aged
       (``u_word_prefix.prefix_map[214]`` SI)
   * - flat timing, func
     - fail: setup -89.6 ps at SS; hold -35.3 / -33.0 / -28.7 ps at SS / TT /
       FF; farthest register 146.9 / 108.2 / 97.2 ps from the common mean
       against 30 (``u_eye_monitor.tile_select[6]`` at SS and TT, the spare
       flop ``spare_0_5_7`` at FF)
   * - flat timing in shift, capture and mbist, idle power, shift IR
     - not finished when the session's landing time came; run afterwards on
       the same netlists, below

The spare flops hang on the strip's clock net without a balanced leaf of
their own, so flat timing counts them among the registers. The one at FF is
97.2 ps from the mean. Whether they should be left out of that figure or
balanced has not been decided.


The steps that had not finished were run again on the same netlists, one
at a time, with the same commands (flat timing at FF only, where hold is
worst):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, shift, FF
     - fail: ``Hold WNS -52.8 ps, TNS -2342.9 ps`` (setup +584.4 ps); worst
       hold between two clocks, every stagger-group boundary among them, at
       least +1,248.9 ps (test_clk0 into ``g_tile[6]`` state_registered)
   * - flat timing, capture, FF
     - fail: ``Hold WNS -100.2 ps, TNS -3883.1 ps``; farthest register 130.2
       ps from the common mean of the four test clocks
       (``u_axi_regs.request_data[8]``)
   * - flat timing, capture, SS (from the first run)
     - fail: ``Hold WNS -163.0 ps, TNS -2783.7 ps``
   * - flat timing, mbist, FF
     - fail: ``Hold WNS -28.7 ps, TNS -624.6 ps`` (setup +185.8 ps)
   * - idle power
     - pass: ``idle is 5.85% of full load, limit 15%``, ``idle_noise is
       7.05% of full load, limit 15%`` (top 13.9% and tiles 4.2% of their own
       full load with held samples)
   * - shift IR
     - pass: ``VDD worst 3.34 mV (0.48%), limit 3%`` (top grid 0.371%, inside
       a tile 0.106%), ``VSS worst 3.31 mV (0.47%), limit 3%``

The hold between clocks is a new section of scripts/flat_timing.tcl's
summary. Its first run was on this shift netlist.

Hand-off views of run top-10
----------------------------

``make handoff`` ran on run top-10's final top and run tile-7's final tile
(the top's base variant, since top-10 has no ECO) and wrote every view of
doc/integration.rst, "Hand-off views": erft_dfe.gds (checked for the tile
cell before it was copied), erft_dfe.lef (671.112 x 229.23 um, 795 pins),
erft_dfe_slow.lib, erft_dfe_typical.lib and erft_dfe_fast.lib (one session
a corner), the two netlists and SPEF files, the four mode SDCs and the chain
file (90 chains, 363 to 374 flops). Its log has no error. These views are
not the release's: they come from an unsigned top.
