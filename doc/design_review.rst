Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported the faults below, each with
its failing case. The plan was fixed, and each finding has the test or run
that covers it. The last column says where that test or run stands.

.. list-table::
   :header-rows: 1
   :widths: 4 22 7 22 22 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - After core reset with ``ffe_valid`` low, the unreset map registers hold X,
       ``s <= W[s]`` loads X and every later decision is X. A gap re-applies the
       held word map.
     - high
     - The state resets to 0. The state and the tile states load only for a
       valid word. ``fec_symbol`` reads zero while ``fec_valid`` is low.
     - Bench run ``gaps`` (reset, 20 idle cycles, valid words with one-cycle
       gaps, every decision against the reference). Four-state Icarus run
       ``make xcheck``.
     - passes: bench run ``gaps`` and ``make xcheck`` (runs/mutants.rst)
   * - R2
     - ``ffe_valid`` 1,1,0,0,0,1 with a gated input stage keeps the second
       word's valid at 1, so it is sliced three more times and the loop
       advances three extra words. A reset with ``ffe_valid`` low gives the
       valid flop no edge.
     - high
     - The input stage is ungated. Valid flops and control registers sit on
       the ungated branch, and each gate is enabled by the incoming valid, its
       own valid or the reset.
     - Bench run ``gaps`` (the pattern above, mid-traffic gaps, core reset
       with ``ffe_valid`` low, counting ``fec_valid`` words). Four-state run.
     - passes: bench run ``gaps`` and ``make xcheck``
   * - R3
     - Gating the input stage from the ``ffe_valid`` pin marks the first word
       after idle valid with stale samples, or leaves an unbudgeted path to
       eight clock gates across 490 um.
     - medium
     - As R2: the input stage is ungated and registers ``ffe_valid`` at the
       pin.
     - Bench run ``idle`` (100 idle cycles, then a burst whose first word has
       known samples, its decisions checked).
     - passes: bench run ``idle``
   * - R4
     - Choosing ``SAMPLES_PER_TILE`` by cell count can break the function: 5
       gives 42.5 GBd and 7 gives 448 sample bits for 384 bits of capture
       macros.
     - medium
     - ``SAMPLES_PER_TILE`` stays 6. The first synthesis count is recorded and
       the size estimate corrected if it is off.
     - First synthesis cell count in runs/. Bench figure
       ``symbols_per_cycle`` equals 48 (run ``workload``).
     - done: runs/tile-synthesis.rst; ``symbols_per_cycle`` is 48
   * - R5
     - The TAP holds ``tdr_rst_n`` low with TCK parked, so a synchronous TDR
       reset gets no edge, a start bit that powers up at 1 reaches the core,
       and the BIST overwrites the capture and histogram memories.
     - high
     - The TDR bits that reach the core are cleared asynchronously by
       ``tdr_rst_n`` ahead of ``erft_sync`` and stay off the chains. The BIST
       owns the macros only while started.
     - Four-state run with ``tdr_rst_n`` low, ``test_clk[0]`` at 0 and core_clk
       running. Bench run ``mbist`` (capture over AXI after a TDR-idle
       power-up).
     - passes: ``make xcheck`` (scenario tdr_parked) and bench run ``mbist``
   * - R6
     - ``core_rst_n`` falls 30 ps before an axi_clk edge that completes a write
       to a core-side register. The strobe and response flops disagree, and
       the master hangs or gets BVALID for a lost write.
     - medium
     - Both resets leave ``erft_reset_sync`` as registered resets on their own
       clock, and the other domain reads that state as a timed path.
     - Bench reset run with ``core_rst_n`` asserted in every core_clk phase of
       an AXI write. Reset structure in sign-off's crossings check.
     - bench run ``reset_core`` passes, and sign-off's crossings check passes
       on the final top of run top-10 (16 of 16 items), closed
   * - R7
     - A registered scan port in group 0 feeding a chain in group 2 is loaded
       in the same shift cycle, so the chain is one bit short, and static
       timing passes it.
     - medium
     - Scan ports are not registered and are timed against their chain's
       group clock. Any earlier-to-later group link needs a lockup latch or a
       proved multicycle.
     - Staggered chain simulation of every chain on the final netlists, with
       the expected lengths.
     - passes on the final netlists of run top-10 and run tile-7: 90 of 90
       chains of 363 to 374 flops flushed with the test clocks a quarter
       period apart, and capture with ``scan_en`` in its quiet interval
       (scripts/final_checks.sh), closed
   * - R8
     - With one bump per 4,050 um2 per rail and tiles near 2 W/mm2, a split of
       1.6% top and 0.8% tile starves the top.
     - high
     - Split 0.4% tile and 2.0% top. Sources along the M9 straps under each
       bump pad, one strap per net per bump column, M8 and M9 sized from an
       IR analysis at floorplan.
     - Top IR analysis at floorplan with estimated tile currents
       (``make top-ir``). Sign-off ``ir`` at both levels on the first routed
       layouts.
     - sign-off ``ir`` passes at both levels: tile 0.21% (run tile-7), top
       0.45% on VDD and 0.56% on VSS at the workload (run top-10, routed);
       shift IR passed on run top-8's final netlists (runs/final-checks.rst),
       closed
   * - R9
     - The planned cell areas lie below what the kit allows (a scan flop is
       0.3645 um2), so the tile and die were too small.
     - medium
     - Sizes re-derived from the kit: tile 62 x 93 um, die about 550 x 187 um,
       with the channel width as the free variable for the top's 53%.
     - Placed cell areas and both utilization figures at both levels
       (scripts/check_floorplan.py).
     - tile 76.7 x 113.9 um at 51.9% routed (run tile-7); top 53.6% over
       its core and 15.7% over the strip on its final database (run top-10),
       closed

R4 was raised by three reviewers and is listed once. No finding eased a
requirement.

Second review
-------------

A second reading of the plan against the requirements raised five cases.
Nothing was run for it, so each case got a test or check here first, run on
the design as it stood, and the design was changed only where that failed.

.. list-table::
   :header-rows: 1
   :widths: 4 24 22 24 26

   * - #
     - Failing case
     - Fix
     - Test or run
     - Status
   * - S1
     - core_clk and axi_clk enter on separate pins, and so do the test clocks
       in capture. Nothing limits the skew between the pins, and a core flop
       read by an AXI flop at zero hold slack fails by the whole skew.
     - The integration notes ("Clocks") give the chip 20 ps between the
       rising edges at the pins. The func and capture SDCs add it to the
       inter-clock uncertainty (48 ps setup, 28 ps hold).
     - Timing of the previous top's clock tree database with and without the
       allowance: the review's example (core reset register to the AXI state
       register) had +8.4 ps of hold and -31.6 ps with 40 ps of skew, and
       the allowance cost 148 hold buffers. Sign-off ``slack`` on the top.
     - fixed in the constraints; on the routed top of the release run,
       run top-19 (``make signoff`` from a clean clone of v1.0, after two
       ECO rounds), sign-off's func setup misses by 15.0 ps at SS (3
       endpoints in the eye monitor) and func hold is met (+4.1 ps at FF);
       shift and capture miss hold by up to 79.2 ps at SS
       (runs/top-route.rst, "Run top-19"), open
   * - S2
     - Idle lanes park the gated clock branches for years while the running
       ones toggle, and bias temperature instability then skews them apart
       with no margin for it.
     - An end-of-life estimate of 10% of a parked branch's clock cell delay,
       which every path between parked and running branches must absorb
       (specification, "Clock structure").
     - ``scripts/clock_aging.py`` with ``tests/timing/bad_aging.sh``. The
       review's example path is not one: the tile's incoming state register
       is on the running branch.
     - passes on the routed tile (10 of 10, run tile-13 in the release
       run's ``make signoff``). On the final top of the release run, run top-19, it fails
       3 of 10: one is sign-off's setup miss, there fresh too (running to
       parked -15.0 ps at SS), and two are aging's own, running to parked
       hold going from +9.0 ps fresh to -4.9 ps aged at SS
       (``u_adapt.level_candidate[79]`` D) and from +6.5 to -5.6 ps at FF
       (``u_state_loop.tile_state[14]`` SI), open (run top-18: 2 of 10;
       run top-17: 3 of 10)
   * - S3
     - Samples that change while ``ffe_valid`` is low (noise on an unused
       lane) reach the slicers through the ungated input register, so every
       comparator switches in idle.
     - The slicers read a second sample register, gated by the registered
       valid. Latency 12 to 13 cycles.
     - Bench run ``idle_noise`` and ``scripts/idle_power.py``, which now
       holds both idle runs to 15%.
     - fixed: 17.26% of full load before and 4.82% after (placed top with
       the routed tile of runs tile-5 and tile-6, runs/interim-checks.rst),
       6.15% on the final netlists of run top-8
   * - S4
     - READY is a register on axi_clk and sees the core reset one AXI edge
       late, so a handshake can complete while the core logic is already in
       reset.
     - The AXI slave drops READY on each synchronized reset request, and the
       logic behind it acts on the reset one edge of its clock later.
     - Bench run ``reset_handshake`` (96 cases of each reset alone and both,
       at their minimum lengths, over 16 alignments) and
       ``tests/bench/bad_reset_ready.sh``.
     - fixed: 12 of 96 cases failed before, all pass now
   * - S5
     - Between staggered shift and aligned capture ``scan_en`` has no timing
       rule, and static timing and the shift simulation both hold it still.
     - A quiet interval for every change of ``scan_en`` (specification,
       "Test"), and the top's flow builds a ``scan_en`` tree.
     - ``scripts/scan_enable_timing.py`` and ``tests/scan/run_capture.py``
       (staggered load, aligned capture, staggered unload), each with
       ``tests/scan/bad_scan_enable.sh``.
     - passes on the routed tile (run tile-6), and the capture sequence
       and the ``scan_en`` timing check pass on the final netlists of runs
       top-6 to top-8
