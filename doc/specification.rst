Erft-DFE specification
======================

Erft-DFE is the decision-feedback equalizer of one long-reach PAM4 SerDes lane.
Every core_clk cycle it takes 48 equalized 8-bit samples from the FFE partition
and returns 48 two-bit decisions to the FEC, which is 51 GBd at 1.0625 GHz. The
equalizer has two taps and is unrolled: every sample is sliced against all 16
hypotheses of the two symbols before it, and the real decisions are found
afterwards by composing decision maps in two parallel-prefix trees. The macro
is built in ASAP7 as two levels, the hardened tile ``erft_tile`` (eight copies)
and the top ``erft_dfe``, which holds the tiles, its own logic and five SRAMs.

The ports, the register map, the test data register and the resets are in
:doc:`interface`. This document gives the function, the arithmetic, the
pipeline, and the floorplan, clocking and power plan with their sizes.

Release 1.0 is commit 98df079 (tag ``v1.0``), built and checked by its
release run, run top-19 (``make signoff`` from a clean clone of that
commit, runs/top-route.rst); it is not signed off at the top, and
:doc:`integration` ("Release 1.0") lists what integration must allow for.
The function described here differs from release 1.0's in the six changes
listed under "RTL freeze" below. Run top-21 (``make signoff`` in a clean
clone, ended at commit 5b162c3, runs/top-route.rst) built and checked the
first five. Run top-22 (``make signoff`` in a clean clone, started at commit
630d264 and again at de891c1, runs/top-route.rst) built the layout that
carries all six and ran a whole sign-off run of each level: the tile
passed, and the top is not signed off (signoff/pending).

Sizes
-----

``erft_pkg`` holds the constants. ``SAMPLES_PER_TILE`` is 6 and every width
follows from it. The requirements accept 5 to 8, but only 6 keeps the function
they fix: 5 gives 40 symbols per cycle (42.5 GBd) and 7 or 8 give 448 or 512
sample bits per cycle, more than three 256x128 capture macros hold. A hardened
block takes no parameter override, so the value is a package constant.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``SAMPLES_PER_TILE``
     - 6
   * - ``TILES``
     - 8
   * - samples (and symbols) per cycle
     - 48
   * - sample width
     - 8 bits, two's complement
   * - thresholds per sample
     - 48 (3 for each of 16 states)

Samples are numbered n = 0 to 47 in time order within a word. Sample n belongs
to tile t = n / 6 as its sample i = n mod 6. A word is the set of 48 samples
that ``ffe_valid`` marks in one cycle. Successive valid words form one
continuous stream, whatever gaps lie between them.

Coefficients
------------

The receiver model is y[n] = L(d[n]) + h1 L(d[n-1]) + h2 L(d[n-2]).

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Format
     - Reset value
   * - levels L0, L1, L2, L3
     - 8-bit signed integer, in sample codes
     - -96, -32, 32, 96
   * - taps h1, h2
     - 8-bit signed, value h / 128 (range -1 to 127/128)
     - 0, 0

The scaled product of a tap and a level is ``p(h, L) = (h * L) >>> 7``, the
16-bit signed product shifted right arithmetically, which rounds towards minus
infinity. Its range is -127 to 128.

Decision maps
-------------

The state before sample n is s = (d[n-1], d[n-2]), coded in four bits as
``s[3:2] = d[n-1]`` and ``s[1:0] = d[n-2]``. Decisions are 0 to 3, from the
lowest level up.

Thresholds. For state s = (a, b) the intersymbol term is
``isi(s) = p(h1, L_a) + p(h2, L_b)`` (range -254 to 256), and threshold k (k =
0, 1, 2) is ::

    mid_k = (L_k + L_{k+1}) >>> 1             (9-bit sum, halved towards minus infinity)
    t     = mid_k + isi(s)                      (10-bit signed)
    T_k(s)= min(max(t, -128), 128)              (9-bit signed)

The slicer compares the sign-extended sample with each threshold and counts:
``D(s) = [y >= T_0(s)] + [y >= T_1(s)] + [y >= T_2(s)]``. A threshold clamped to
128 is above every 8-bit code and one clamped to -128 is at or below every
code, so a saturated threshold compares as its exact value would. With ordered
levels the three thresholds of a state are ordered, and the count equals the
thermometer decode. The count is used in every case, so an unordered set still
gives a defined result.

Sample map. ``D_n(s)`` for the 16 states is 32 bits, entry s in bits
``[2s+1:2s]``.

Transition map. Sample n moves state s to ``T_n(s) = (D_n(s), s[3:2])``. A map
is a table of 16 next states, 64 bits, entry s in bits ``[4s+3:4s]``.

Composition. For map A of earlier samples and map B of later ones,
``(B o A)[s] = B[A[s]]``. It is sixteen 16:1 selects of four bits, and it is
associative, so maps combine in a prefix tree in any grouping but never in
another order.

Within tile t, the inclusive prefix of sample i is
``Q_{t,i} = T_{6t+i} o ... o T_{6t}``, and the tile map is ``M_t = Q_{t,5}``.
Across the word, the exclusive prefix of tile t is ``P_0 = identity`` and
``P_t = M_{t-1} o ... o M_0``, and the word map is ``W = M_7 o ... o M_0``.

State loop. The register ``s_in`` holds the state before the word's first
sample. For a valid word, the tile states are ``s_t = P_t[s_in]`` and the loop
advances ``s_in <= W[s_in]``. The decision of sample i of tile t is bits
``[3:2]`` of ``Q_{t,i}[s_t]``. Only those two bits of each Q entry are kept
(32 bits a sample).

``s_in`` resets to 0, that is d[-1] = d[-2] = 0. It and the tile state registers
load only for a valid word, so a gap in ``ffe_valid`` holds the state, and the
next valid word continues the stream from it. The result equals a serial DFE
that starts from d[-1] = d[-2] = 0 after reset and slices the valid samples in
order, each against ``T_k(d[n-1], d[n-2])``.

Error and statistics
--------------------

For every decided sample, with d = d[n], d1 = d[n-1], d2 = d[n-2] (taken from
``s_t`` for the first two samples of a tile)::

    E = L_d + p(h1, L_d1) + p(h2, L_d2)     (10-bit signed)
    e = y - E                               (10-bit signed, -511 to 509)

``sgn(x)`` is +1 for x >= 0 and -1 otherwise. The levels in sgn(L_d1) and
sgn(L_d2) come from the same coefficient set as E. Over an epoch each tile sums,
for its six samples per word:

.. list-table::
   :header-rows: 1

   * - Statistic
     - Sum over the epoch's samples
   * - ``stat_h1``
     - sgn(e) sgn(L_d1)
   * - ``stat_h2``
     - sgn(e) sgn(L_d2)
   * - ``stat_level[k]``
     - sgn(e), over the samples with d = k

An epoch is 2^EPOCH_LOG2 valid words (EPOCH_LOG2 from 4 to 12, reset value 8).
A new EPOCH_LOG2 applies to the epoch in progress, which ends with the next
word that brings its count to a multiple of the new length.
Each tile counts the valid words that reach its error stage while
``lms_enable`` is high. Its counter and sums are cleared while ``lms_enable`` is
low, so the first epoch starts with the first valid word after adaptation is
enabled. Every tile sees the same words, so all eight finish an epoch together
and present their sums with ``stat_valid``. The largest sum, 6 x 4096, fits the
16-bit ports.

For the eye monitor, the tapped sample's error code is ``min(max(e, -128),
127)`` as an 8-bit two's complement value, and its bin is that code with bit 7
inverted (e = -128 is bin 0 and e = 0 is bin 128).

Adaptation
----------

At each epoch end the top sums the eight tiles' statistics into S1, S2 and R_k
and steps the coefficients. ``sgn0(x)`` is +1, 0 or -1.

::

    h1' = clamp(h1 + STEP_H * sgn0(S1), H_MIN, H_MAX)
    h2' = clamp(h2 + STEP_H * sgn0(S2), H_MIN, H_MAX)
    L'_k = clamp(L_k + STEP_L * sgn0(R_k), -128, 127)

The clamp takes H_MIN first: a value below H_MIN becomes H_MIN, otherwise a
value above H_MAX becomes H_MAX. Software keeps H_MIN at or below H_MAX, and
the rule above defines the result when it doesn't. The clamp applies even
when the sum is zero. STEP_H and STEP_L are 4-bit unsigned, H_MIN and H_MAX
8-bit signed, all from AXI registers. When adaptation is frozen (``ADAPT_EN`` =
0) nothing accumulates and no coefficient changes, except by an AXI write.

When the four new levels are strictly ordered (L'_0 < L'_1 < L'_2 < L'_3), all
four are taken. Otherwise level k takes L'_k only if L'_k lies above both
L_(k-1) and L'_(k-1) and below both L_(k+1) and L'_(k+1), and else keeps L_k.
Level 0 has no lower bound and level 3 no upper bound. The taps step in either
case. A collision therefore holds back the levels that collide. Any other
level held back is one whose step would carry it onto or past a neighbour's
old value, which needs STEP_L at least as large as their spacing. Levels that
are strictly ordered stay strictly ordered, so the thresholds stay ordered
too.

For example, take levels -20, -10, 120 and 125 with STEP_L = 8, R_0 < 0, R_1 =
0 and R_2, R_3 > 0. L'_2 and L'_3 both clamp to 127, so levels 2 and 3 keep
120 and 125, while level 0 moves to -28 and level 1 stays at -10.

Levels written out of order through ``COEF_L`` are handled pair by pair. A
neighbouring pair that is strictly ordered stays so, and a pair in which
either level moves ends strictly ordered. A pair out of order stays as it is
for as long as both of its levels keep their values, so software writes the
levels in order.

Coefficient timing. The slicer and the error stage read one active
coefficient set per tile, which all eight tiles switch at the same edge and
never in the middle of a word. Number core_clk edges, and let edge X be the
edge at which the last word of an epoch is sampled from ``ffe_sample``. The
set adapted from that epoch is loaded into the active registers at edge X + 21.
A word sampled at edge E is sliced with the set held just before edge E + 2,
and its error is computed with the set held just before edge E + 12. In
continuous traffic, word w + 20 is the first that is sliced with the new set
and word w + 10 the first whose error uses it, where w is the epoch's last
word. An epoch that ends while the previous update is still in flight is
applied in turn, 21 edges after its own last word.

A coefficient write over AXI while adaptation is frozen reaches the active
registers within 16 core_clk cycles of the write response. Words in flight
then may be sliced with either set, each word wholly with one set and all
tiles alike.

Pipeline and latency
--------------------

No stage ever stalls, so the latency is fixed. A word sampled at the input
register at edge 1 leaves as decisions at edge 13: it is driven on
``fec_symbol`` in the thirteenth cycle after the cycle in which it was driven on
``ffe_sample``. The latency is 13 cycles, within the required 16.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 1
     - tile
     - input register, samples and valid, at the south edge
   * - 2
     - tile
     - second sample register, clocked only for a valid word
   * - 3
     - tile
     - slicer: 48 compares a sample, count to 2 bits, sample maps
   * - 4 to 6
     - tile
     - prefix levels over the slice (spans 2, 4, 6), Q and the tile map at the north edge
   * - 7 to 9
     - top
     - word prefix levels (spans 2, 4, 8), P_t and W
   * - 10
     - top
     - state loop ``s_in <= W[s_in]`` and ``s_t = P_t[s_in]``
   * - 11
     - tile
     - incoming state register
   * - 12
     - tile
     - final select, decisions at the north edge
   * - 13
     - top
     - output register, ``fec_symbol`` and ``fec_valid``

The only recurrence is the loop at edge 10, a 16:1 select of the registered
word map by the registered state. The Q prefixes wait in the tile from edge 6
to edge 11, and the samples travel on to the error stage with the decisions.

Clock gating. The input stage (49 flops a tile) is ungated and registers
``ffe_valid`` next to its pin. Each later stage's data registers sit behind an
``erft_clock_gate`` enabled by the valid bit that travels with the data, and
every valid flop and control register is on the ungated branch. A gap therefore
clears the valids and a reset always gets its edges. The threshold, LMS and
coefficient registers are gated by their own enables. Each gate passes the
clock while ``scan_en`` or ``test_mode`` is high.

The slicers read the second sample register, not the input register. An
unused port can see changing sample values with ``ffe_valid`` low (noise from
the FFE), and the ungated input register follows them every cycle. Behind the
gated second register the slicers, the tiles' densest logic, then stay still
in idle. The extra stage costs one cycle of latency and 48 flops a tile, since
the sample delay line to the error stage grows by one stage.

Capture buffer
--------------

After an arm and a trigger over AXI, ``erft_capture`` writes the 384 sample bits
of the next 256 valid words into three 256x128 macros, word j at address j, and
macro m holds bits ``[128m+127:128m]``. The path from the tiles runs westward
through pipeline registers, since its latency is free. When capture is stopped
the words are read over AXI.

Eye monitor
-----------

``erft_eye_monitor`` counts the tapped sample's (bin, decision) pairs in two
256x64 macros. A macro word is one bin and holds four 16-bit counters,
decision k in bits ``[16k+15:16k]``, each saturating at 65535. The two macros
take alternate cycles, so each single-port macro reads in one cycle and writes
back in the next. Consecutive samples that hit one bin land in different banks,
and every hit is counted exactly once. The count of a bin and decision is the
sum of its two banks' counters. Which bank takes a given hit is free, and
each bank saturates on its own, so a sum above 65535 is exact only while
neither bank has saturated. Outside a memory test a bank is enabled only in
the 256 cycles of a clear, in the read and the write-back of each hit that
it takes, and in one cycle for each histogram window read of it that is not
refused.

Memory BIST
-----------

``erft_mbist`` runs March C- on all five macros in parallel at core_clk, with
all-zero and all-one words: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0). It is started and read through the TDR. It owns the macro
pins only while its synchronized start bit is set, so after power-up or a scan
test the macros belong to the functional logic until the TAP starts a test.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - core_clk
     - ``core_clk``
     - 941.18 ps
     - enters mid-south, between tiles 3 and 4
   * - axi_clk
     - ``axi_clk``
     - 1882.35 ps
     - core/2 from the chip, rising edges aligned with core_clk, timed synchronously
   * - test_clk0 to test_clk3
     - ``test_clk[3:0]``
     - 5 ns
     - asynchronous to both; test_clk0 is also TCK for the TDR

Uncertainty is 28 ps for setup and 8 ps for hold on every clock, with 5% OCV.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

Skew at the pins. core_clk and axi_clk come from different sources on
different pins, and in capture so do the four test clocks. The chip may
deliver their rising edges up to 20 ps apart, either clock the later one
(:doc:`integration`, "Clocks"). The macro's OCV covers only its own tree, so
paths between core_clk and axi_clk, and in capture between two test clock
groups, carry another 20 ps in an inter-clock uncertainty: 48 ps for setup and
28 ps for hold. The timer uses an inter-clock value in place of the clock's
own, which is why the SDC gives the sums.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, axi_clk, test_clk0 as TCK
   * - shift
     - 1
     - 1
     - test_clk[g] at offsets of g x 1.25 ns
   * - capture
     - 1
     - 0
     - test_clk[g], aligned
   * - mbist
     - 0
     - 0
     - core_clk, test_clk0 as TCK; the BIST owns the SRAM pins

The top has four group muxes (``erft_clock_mux``), each selecting core_clk or
test_clk[g] by ``test_mode``, and one that puts test_clk0 on the AXI domain in
test mode. Group 0 clocks the top's own logic and tiles 0 and 1, group 1 tiles 2
and 3, group 2 tiles 4 and 5, and group 3 tiles 6 and 7. In shift each group is
a quarter period behind the one before, which spreads the package's shift
current step when all 64 lanes shift together. No scan chain crosses a group or
a level, and the scan ports are not registered, so no shift path needs a lockup
latch.

Crossings. axi_clk and core_clk have a fixed phase and nothing between them is
synchronized. Requests from the AXI domain to the core domain use toggles whose
data is held until the toggle returns, and every such path is timed as an
ordinary synchronous path. The toggles that start a coefficient access, a capture
command and a histogram clear are set to 0 by the core reset, not by the AXI
reset, and the slave flips them even at the edge at which its AXI reset acts,
so that a write whose handshake completed acts; the core logic reads them
without regard to the AXI reset. The TDR (test_clk0) and the BIST engine (core_clk)
cross through ``erft_sync`` on the start bit and on the done flag. The TDR
captures done, pass and fail only while its own start bit and the synchronized
done flag are both set and the engine shows a result (pass or a fail bit). The
engine holds its result until its synchronized start bit falls, so a capture
after an update never sees the result change. A core reset clears the result
sooner, and a capture then reads the old result or not done, except at the
one TCK edge that samples the clear.

Tile budgets. A tile's ports are timed from the mean clock arrival at its
registers. Inputs from the strip have an input delay of 500 ps and the samples
one of 420 ps. Outputs to the strip have an output delay of 500 ps, which
leaves the top about half a cycle for the wire to its register. The statistics
are the exception, because the adaptation adds two tiles' statistics in the
cycle that they arrive and the far tiles' sums cross half the strip first.
They have an output delay of 700 ps into a 25 fF load.

Floorplan
---------

The tiles stand in one row along the south edge in index order from west to
east, each under its 48 sample bits. Three rows under the tiles, below their
halo, hold the sample ports' buffers, each under the tile pin that it drives.
The strip above the tiles holds the top's logic and the SRAMs, and the
decisions leave on the north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - tile
     - about 23,000 instances, 3,700 flops (1,350 um2 at 0.3645 um2 a scan flop) and 3,000 um2 of cells, so 5,770 um2 of core at 52%, 62 um wide by 93 um tall
   * - top's own cells
     - about 17,000 instances, 4,300 flops, 2,650 um2
   * - SRAMs
     - three 16.72 x 84 um and two 16.72 x 42 um, R0 or MY only
   * - tile row
     - 8 x 62 + 7 x 7 = 545 um with 7 um channels (the limit is 10 um)
   * - strip
     - the full width, about 88 um tall, set by the 84 um SRAMs
   * - die
     - about 550 x 187 um

The first placed figures replace the estimates (runs tile-3 and top-1): the
tile is 74.2 x 111.3 um with 31,700 instances, the top's own logic has 34,700
placed cells, the channels are 9.6 um and the die is 662.6 x 202.0 um. At
that tile size the top's utilization over the core is 58%, because 53% would
need 16 um channels.

The SRAMs, the AXI register file, the TDR and the BIST engine sit at the west
end of the strip, next to the AXI and test pins. The SRAMs stand in pairs
facing each other (R0 and MY) so that their pin edges share one logic channel.
A 90 degree turn would break the fin and poly direction. The datapath (word
prefix, state loop, tile state fan-out, output registers, adaptation) spans
the strip above the tiles with the loop at the centre.

Utilization. Over the strip alone the top's cells and SRAMs fill only about
17%, because the strip cannot be shorter than the SRAMs. We read the top's 53%
over the top level's whole core, each tile and SRAM counted at its footprint,
which is how sign-off's own figure counts: (8 x 5,770 + 5,616 + 2,650) /
102,900 is about 53% with 7 um channels. The channel width is the free variable
and is set from the measured tile size. The project's utilization script
reports both figures.

Clock structure
---------------

core_clk rises through the channel between tiles 3 and 4 to a spine in the
strip's south band, where the five muxes sit side by side. A balanced trunk
runs east and west to each tile's clock pin on its north edge, and the top's
own tree hangs from group 0. The top delivers each tile pin earlier by the
tile's own insertion delay, so that every register sees the clock within 30 ps
of the common mean at each corner. The four test clock routes are matched so
that the groups stay aligned in capture.

Idle (``ffe_valid`` low, adaptation frozen, the monitor and capture stopped,
core_clk running) must draw at most 15% of the full-load cell power, whatever
the FFE drives on ``ffe_sample`` meanwhile. Most of that is in the tile trees,
which is why each tile gates its pipeline per stage. Idle is measured twice,
with the samples held and with random samples every cycle.

Aging of parked branches. On an unused lane the clock gates hold their
branches low for years while the ungated branches and the top's trees keep
toggling, and bias temperature instability slows the parked clock cells more
than the running ones. We take the end-of-life difference as 10% of the delay
of a parked branch's clock cells, its gate included. This is an estimate, since
the kit has no aging models. Every path between a parked and a running branch
must keep its hold and setup slack at SS and FF with those cells 10% late on
top of the 5% OCV, which ``scripts/clock_aging.py`` checks on each level. The
clock path from a gate to its registers should stay within about 150 ps at
SS, so that the shift stays inside the flow's 20 ps hold margin.

Power
-----

VDD and VSS bumps alternate at a 45 um pitch over the whole macro and land on
M9, so each rail has one bump per 4,050 um2. The tile's grid is M1 and M2 rails
with M5 straps every 2.7 um and M6 straps every 5.4 um, with its supply pins
on M6. The top adds M7 straps over
everything, joined to the tile pins and the strip grid, then M8, and M9 straps
under the bump columns. M5 straps in a macro grid reach the SRAMs' M4 pins.
Signals route M1 to M6 in a tile and M1 to M7 at the top.

IR budget. The limit is 3% per rail at 1.25 times the worst workload, so the
drop at the workload itself may be 2.4%. Static drop adds across levels, and we
split it as 0.4% inside a tile and 2.0% from the bumps to the tile pins. A tile
draws about 17 mW in the workload's traffic (run tile-15), near 3 W/mm2 over
its 5,770 um2, so most of the drop is current spreading from the bumps
through M9 and M8, and the top takes the larger share. The worst workload is
random full-swing PAM4 traffic with adaptation and capture running, and
sign-off reads power and IR over the bench's workload run from its FIGURE
``workload_start_ns`` to ``workload_end_ns``, which holds that traffic. Each SRAM is counted at 3 mW, an estimate, since the macros
have no power model.

Test
----

Every functional flop is a scan flop except the reset synchronizers and the
asynchronously cleared TDR bits. Chains hold 400 flops or fewer, all within 10%
of each other, and each lies inside one tile or the top: ten chains a tile and
ten at the top, 90 in all. The plan's estimate of 4,300 top flops gave eleven
top chains, but the synthesized top has 3,629 scan flops, and eleven chains of
330 would sit 11.8% below the tiles' 369. Ten chains of 363 are within 2%.

Scan enable. In shift the four groups overlap (each test clock is high for
2.5 ns and the next group rises 1.25 ns later), so no moment inside a shift
cycle is safe for ``scan_en`` to change, and static timing holds it constant
in each mode. ``scan_en`` may therefore change only inside a quiet interval
in which all four test clocks are low and none pulses. At the macro pins the
interval opens 3.75 ns after the last rising edge of any test clock and closes
5 ns before the next rising edge of any test clock. After a load the last edge
is that of ``test_clk[3]``, after a capture pulse it is the common edge of all
four clocks, and before a load the next edge is that of ``test_clk[0]``.

Both times are about twice what ``scan_en`` needs. "Before the edge" is its
arrival at an SE pin plus setup and uncertainty, less the clock's insertion
delay to that register, and "after the edge" is the latest clock arrival at a
register plus hold and uncertainty, less the earliest arrival of ``scan_en``
there. ``scripts/scan_enable_timing.py`` checks every scan flop and clock gate
of the final netlists against the interval at SS and FF, and
``tests/scan/run_capture.py`` simulates a staggered load, ``scan_en`` falling
in the interval, an aligned capture pulse and a staggered unload.

RTL freeze
----------

The RTL is frozen at commit ea7f29c ("Scan stitching by location, one-cell
clock muxes, ten top chains, clock tree stages"), the last change that the
first layout pass called for. Since then, an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit message.

Eight changes were made after the freeze, each for a failing test. The first
two answer the second design review (doc/design_review.rst), the next five
answer bench checks at the macro's ports that fail on release 1.0's RTL, and
the last answers a bench check that fails after the fifth of those:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 01c2f95
     - the slicers read a gated second sample register, latency 13
     - S3: idle with random invalid samples at 17.26% of full load
   * - 5e6a041
     - the AXI slave drops READY one edge before a reset acts behind it
     - S4: bench run ``reset_handshake`` failed 12 of 96 cases
   * - b51e821
     - the eye monitor's tile select and enable follow the tiles' sample select
     - run ``workload``: a CTRL write that moves MON_SAMPLE counted sample 14
   * - ba859de
     - a CAPTURE command in the cycle of a capture's end acts wholly before it
     - run ``axi``: ARM|TRIGGER at the end left CAPTURE at 0x1 for good
   * - ad7de97
     - an AXI transfer completes only where VALID and READY are both high
     - run ``reset_axi``: 12 writes withdrawn at an AXI reset acted
   * - 112c5d6
     - the TDR captures done, pass and fail only while its START is set
     - runs ``mbist`` and ``mbist_fault``: the capture after the clearing update read 0x02
   * - 1e4435c
     - a level collision holds back only the levels involved
     - run ``epochs``: levels -20, -10, 120, 125 never moved again
   * - 99147eb
     - a write whose handshake completes as an AXI reset begins acts
     - run ``reset_axi``: 9 of 24 writes held through an AXI reset completed their handshake and did nothing
