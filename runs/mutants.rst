Bench, coverage and mutants
===========================

``signoff run signoff/erft_dfe.toml --only lock,design,bench`` passed on the
RTL of commit d98bdd1: 12 of 12 bench items, with
``bench_symbols_per_cycle=48`` and ``bench_latency_cycles=12``. ``--only
coverage`` gave 100% of lines and 99.6% of branches.

Mutants
-------

``--only mutants -j 4`` took 12 min 49 s and passed its bars, with six
survivors. A later draw (``build/sig_top_function/mutants/mutants.csv``) left
four more survivors and one proved equivalent. Each got a closer look and,
where one was possible, a better test:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - erft_threshold_builder.sv:75, bit 6 inverted in ``value < -128`` (also
       mutant 30 of the later draw)
     - No test can catch it. For a 10-bit signed value the comparison depends
       on bits 9, 8 and 7 only, and a Yosys equivalence check of the module
       against the mutated copy proved every point equal.
   * - erft_axi_regs.sv:238, ``register_hit`` stuck at 1
     - Caught. The axi run writes every unmapped offset, ID and both windows
       with full and partial strobes, checks each response and reads every
       register back.
   * - erft_slicer_bank.sv:35, bit 2 of tile 4's threshold for sample 0,
       state 11, level 0 stuck at 0 (mutant 25)
     - Caught by the epochs run, which now ends with a threshold sweep over
       all eight tiles (below).
   * - erft_eye_monitor.sv:161, ``request_seen`` inverted (mutant 98)
     - Caught by the axi and workload runs, which now check the histogram
       banks' enable cycles against the bench's clears, hits and window
       reads (below).
   * - erft_mbist.sv:62, ``write_enable`` stuck at 1 (mutant 101)
     - Caught by the new mbist_fault run, which gives one macro model a stuck
       bit (below).
   * - erft_axi_regs.sv:288, ``histogram_request`` inverted in the hold path
       of ``histogram_hit`` (mutant 110)
     - Caught the same way by the axi and workload runs: every read that is
       neither a capture nor a window read also reads a bank (below).
   * - erft_axi_regs.sv:261, ``adapt_enable`` inverted
     - Caught: a COEF write while frozen, right after a refused window read,
       must answer OKAY and take effect (axi and mbist runs).
   * - erft_lms.sv:159, ``count_word`` stuck at 1
     - Caught: nine epochs with a gap just before each epoch's last word, one
       tile per epoch stepping the other way (gaps run).

Each caught mutant was applied to a copy of the RTL and the named run failed
on it. ``tests/bench/bad_mutants.sh`` repeats this for mutants 25, 101, 98
and 110 and runs all twelve runs of designs/erft_dfe.json on the unmodified
RTL, which pass.

With the enable check in the bench, ``signoff run signoff/erft_dfe.toml
--only lock,design,bench,coverage,mutants -j 6`` passed all five checks
(mutants in 592 s), and mutant 30, the equivalent one above, is the only
survivor left.

Threshold sweep
~~~~~~~~~~~~~~~

The epochs run only put tile 0's samples on threshold edges, so a comparator
of another tile that is a few codes off went unseen. Each tile compares
sample n of the word with its own copy of the 48 thresholds, which gives
2,304 comparators, and a stuck bit of a 9-bit threshold shows only when the
state before sample n is the comparator's state and the sample lies between
the true and the moved threshold. A sample one code below a threshold meets
every lowered one, and a sample on it misses every raised one.

``model/gen_vectors.py`` now appends seven frozen coefficient sets with 490
words to the epochs vectors. Each word is planned backwards over its 48
samples for the most faults not yet shown, steering the state with samples
that show nothing where needed, and the sets follow until every threshold bit
of every comparator has been shown stuck at 0 and at 1 (41,472 faults). The
generator recounts this from the serial decisions of the words before it
writes them::

    epochs, threshold sweep: 7 sets, 490 words, every stuck bit of all 2304 comparators' thresholds shown

With the old vectors the epochs run passed with mutant 25 applied. With the
new ones it fails at the first sweep word that meets the comparator::

    ERROR cycle 26366: word 5356 driven in cycle 26353: fec_symbol 26e6d4299321b521ee51edf7,
    expected 26e6d42cc214b521ee51edf7; first at sample 24 (tile 4): expected 0, seen 1

BIST fault run
~~~~~~~~~~~~~~

With ``write_enable`` stuck at 1, every read of March C- also writes the
expected word and no compare is made, so the BIST passes whatever the macros
hold. The SRAM models now take ``+sram_fault=M:ADDRESS:BIT:VALUE``, which
sticks one bit of macro M (numbered as ``FAIL[4:0]`` numbers them) when that
word is read. Each model finds its number in its instance name (``g_macro[m]``
or ``g_bank[b]``), which the synthesized and final netlists keep. Without the
plusarg the models behave as before.

The mbist_fault run (``+test=mbist_fault +sram_fault=1:90:77:1``) starts the
BIST through the TDR, expects ``00000001`` while it runs and then exactly
``FAIL[1]`` with PASS low, and expects ``00000000`` after START is cleared.
Without ``+sram_fault`` it fails. On the unmodified RTL::

    NOTE BIST showed DONE and FAIL 00010 within 2930 core_clk cycles of the update, bit 77 of word 90 in macro 1 stuck at 1

and with mutant 101 (the mbist run still passes with it)::

    ERROR cycle 3249: BIST status 00000111 with a stuck bit in macro 1, expected running (00000001) or 00010011

A stuck bit in histogram bank 1 (``+sram_fault=4:201:50:0``) gives ``FAIL``
10000 on the RTL and is missed the same way by the mutant.

Mutants 98 and 110
~~~~~~~~~~~~~~~~~~

Mutant 98 sees a read request in every cycle but the one after a real
request, so the monitor reads the window address whenever it is idle and
answers a served read early, with the right data, and a refused one later
(ARVALID to RVALID in the axi run: 8 and 10 core_clk cycles, against 12 and
8 on the RTL). Mutant 110 toggles ``histogram_request`` on every read that
is neither a capture nor a histogram window read, which starts a read-out of
the bank that address bit 11 names and that no output uses. Neither changes
an output that doc/interface.rst bounds, so the specification's "Eye
monitor" paragraph now says when a bank may be enabled: outside a memory
test, only for the 256 cycles of a clear, the read and the write-back of
each hit it takes, and one cycle of each window read of it that is not
refused.

The bench holds that rule without names inside the DUT. The fakeram_256x64
model counts its chip-enable cycles into ``tb/erft_model_counters_pkg.sv``,
by the bank number in its ``g_bank[b]``, which the netlists keep. The axi and
workload runs take the counts after their resets and, after each read-back
of the histogram, expect 256 x clears + 2 x hits + served window reads for
each bank:

- clears: writes of ``CLEAR`` answered OKAY;
- served window reads: reads of the bank's window answered OKAY (a refused
  one answers SLVERR and reads no bank);
- hits: the sum of the bank's counters as read back, added up over the
  clears. Which bank takes a hit is free, so only the read-back splits the
  hits. It reads every bin that should hold a count and checks the two banks'
  sum against the bench's hits, so a hit in an unread bin would show as an
  extra enable, not hide one. No counter saturates in these runs (a counter
  that reads 65535 fails the check), and the hits dropped during the axi run's clear
  are neither counted nor enable a bank.

A memory test (a TDR write of START) ends the check for the run. Both
mutants were applied to scratch copies of the RTL (``build/bench_helper/``),
and each fails both runs at their first check. Bank enables, expected /
seen, seed 1:

.. list-table::
   :header-rows: 1

   * - Run, point
     - RTL
     - Mutant 98
     - Mutant 110
   * - axi, first check (1 clear), bank 0 / bank 1
     - equal at all 7 checks
     - 430 / 9,323 and 437 / 6,668
     - 440 / 519 and 433 / 437
   * - axi, run's end (3 clears), bank 0
     - 1,886 / 1,886
     - 1,882 / 18,283
     - 1,886 / 1,967
   * - axi, run's end, bank 1
     - 1,891 / 1,891
     - 1,885 / 15,510
     - 1,891 / 1,895
   * - workload, its one check (1 clear, 768 hits and 512 window reads a
       bank), bank 0 / bank 1
     - 2,304 / 2,304 and 2,304 / 2,304
     - 2,304 / 11,185 and 2,304 / 11,197
     - 2,304 / 2,309 and 2,304 / 2,304

On the RTL the axi run's 1,886 cycles of bank 0 are 3 x 256 clear cycles,
2 x 184 hits and 750 served window reads. Under mutant 98 the run draws
different random traffic once the read latency moves, hence 1,882 expected.
The four extra cycles of bank 1 under mutant 110 come from reads of
unmapped addresses with bit 11 set, which the axi run makes at 0x0FFC,
0x4FFC, 0x7FFC and 0xFFFC. The earlier table gave 1,891 for that bank; the
copy here inverts only the hold input of the mux that Yosys builds for line
288 (``histogram_hit ? !histogram_request : histogram_request``, under
``capture_hit``), which unmapped reads also pass. The bench's failure line
on the axi run reads::

    ERROR cycle 16625: histogram bank 0 enabled in 519 cycles, expected 440 from 1 clear, 55 hits and 74 served window reads

The axi and workload runs also pass on the RTL from seeds 2 to 6, the
counts equal.

Run times
~~~~~~~~~

Bench runs on the RTL, built with ``verilator --binary -j 2`` as the bench
scripts do, wall time of each run on the shared machine:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk cycles before
     - after
     - seconds before
     - after
   * - workload
     - 25,783
     - 25,783
     - 0.38
     - 0.47
   * - idle
     - 2,277
     - 2,277
     - 0.05
     - 0.05
   * - idle_noise
     - 2,277
     - 2,277
     - 0.05
     - 0.07
   * - gaps
     - 6,815
     - 6,815
     - 0.25
     - 0.32
   * - reset_core
     - 8,967
     - 8,967
     - 0.37
     - 0.37
   * - reset_axi
     - 17,045
     - 17,045
     - 0.30
     - 0.43
   * - reset_all
     - 7,539
     - 7,539
     - 0.22
     - 0.40
   * - reset_handshake
     - 26,257
     - 26,257
     - 1.31
     - 1.45
   * - axi
     - 40,867
     - 40,867
     - 0.66
     - 0.69
   * - mbist
     - 29,655
     - 29,655
     - 0.54
     - 0.57
   * - epochs
     - 29,727
     - 30,959
     - 0.68
     - 0.61
   * - mbist_fault
     -
     - 3,508
     -
     - 0.06
   * - all
     -
     -
     - 4.81
     - 5.49

Only epochs and the new run simulate more cycles, so the other changes in
seconds are load on the machine. On the final netlist of run top-7 (built
from ``build/sig_top7/gatesim/final/flat.sv`` with the new bench and models)
all twelve runs pass from one random start in 11.6 s together. The mbist,
epochs and both mbist_fault runs also pass there from all ones and a second
random start (epochs 1.4 to 1.8 s, mbist_fault 0.2 s), and on the
synthesized netlist the epochs and mbist_fault runs pass from all ones and
three random starts.
Sign-off's own gate, coverage and mutant checks were not run.

Checks for the five changes after release 1.0
---------------------------------------------

Five checks at the macro's ports went into the bench, one for each RTL
change after release 1.0 (doc/specification.rst, "RTL freeze"): a CTRL
write that moves MON_SAMPLE while words flow (workload), CAPTURE commands
swept across the end of a capture (axi), transfers withdrawn at an AXI reset
(reset_axi), the TDR capture two TCK edges after the update that clears
START (mbist, mbist_fault) and a level collision (epochs). Each fails on
release 1.0's RTL and, with only its own module put back to release 1.0's
version, fails only its own runs.

``signoff run signoff/erft_dfe.toml --only lock,design,bench,coverage,mutants
-j 8`` on commit 1e4435c, with all five changes in:

::

   PASS  bench        16 of 16 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 76 s
   PASS  mutants      2 of 2 items passed, 498 s
           note: survivor 3 (all): rtl/erft_tdr.sv:73: '|bist_fail' stuck at 1, in the logic of u_tdr.result_valid
           note: survivor 30 (all): rtl/erft_threshold_builder.sv:75: bit 6 of ... inverted in 'value < -128'

Survivor 30 is the equivalent mutant above. Survivor 3 changes the TDR only
when the engine's result clears while the synchronized DONE still reads 1,
which a core reset after a finished run does and no run tried. The mbist
run now ends with six core resets after a passing run with START still
set, each followed by a TDR capture 0 to 15 core cycles later, which must
read the old result or a run in progress. On a copy of the RTL with that
mutant the mbist run fails at every offset (``captured 00000011``), and so
it does on release 1.0's TDR; on the RTL all twelve runs pass in 4.6 s.

CI's ``make test`` on a clean clone of commit bc9d798 with an empty HOME
passed 19 of 19 steps; its mutant check left only survivor 30:

::

   PASS  mutants      2 of 2 items passed, 501 s
           note: survivor 30 (all): rtl/erft_threshold_builder.sv:75: bit 6 of ... inverted in 'value < -128'

The tile's own draw, in the whole sign-off run of run tile-15 (the tile's
RTL is release 1.0's), passed its bars with four survivors, none of them
written up before:

- 18, ``rtl/erft_lms.sv:224``, ``monitor_select < 6`` read as ``< 7``. The
  top drives ``monitor_select`` with MON_SAMPLE modulo 6, so the tile never
  sees 6 or 7 from the macro's ports.
- 90, ``rtl/erft_tile.sv:72``, ``update`` stuck at 1, and 108,
  ``rtl/erft_threshold_builder.sv:90``, ``partial_update`` stuck at 1. The
  thresholds are then rebuilt in every cycle rather than at the strobe.
- 101, ``rtl/erft_tile.sv:91``, ``word_valid[11]`` stuck at 1 in
  ``decision_enable``, which then follows ``state_valid`` alone.

For 90, 101 and 108 our reading is that the top changes the coefficient
lines only with the update strobe and raises ``state_valid_in`` only for
valid words, so none of the three shows at the macro's ports. This reading
was not proved, and no test was written for them.

After the sixth change (commit 99147eb)
---------------------------------------

``signoff run signoff/erft_dfe.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 630d264 (the RTL of 99147eb, beside run top-22's first
stages) passed all five checks, mutants in 1,234 s, and left only the
equivalent survivor 30:

::

   PASS  bench        16 of 16 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 1234 s
           note: all: set aside by rule, without proof, and redrawn: 16, 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 30 (all): rtl/erft_threshold_builder.sv:75: bit 6 of ... inverted in 'value < -128'

``tests/bench/bad_reset_ready.sh`` gained a copy in which the AXI reset
clears the three command toggles again. Its first run caught it in the
reset_axi run, but with decisions that differ from the model's (a toggle
that the AXI reset moves back is taken as a coefficient write) rather than
with the message that the script expected, so it counted the copy as
missed and exited 1; the script now accepts either message.
