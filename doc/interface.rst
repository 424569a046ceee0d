Erft-DFE interface
==================

This document gives what is seen at the ports and registers of the macro
(``erft_dfe``) and of its hardened tile (``erft_tile``). The sizes below are for
``SAMPLES_PER_TILE`` = 6, the only value that keeps 48 symbols per cycle and the
capture buffer in three 256x128 macros. Times are in core_clk cycles unless a
clock is named.

Macro ports
-----------

Every functional and TDR port is registered next to its pin. Scan ports are not
registered: each ``scan_in`` bit drives the first flop of its chain and each
``scan_out`` bit comes from the last one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south, middle
     - core clock, 941.18 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - west
     - AXI clock, core_clk divided by two outside the macro, rising edges aligned
   * - ``test_clk[3:0]``
     - in
     - 4
     -
     - west
     - scan clock of stagger group g; ``test_clk[0]`` is also TCK for the TDR
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 selects the test clocks (scan shift and capture)
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 1 in scan shift
   * - ``ffe_sample[383:0]``
     - in
     - 384
     - core_clk
     - south
     - sample n in bits ``[8n+7:8n]``, sample 0 first in time, 8-bit two's complement
   * - ``ffe_valid``
     - in
     - 1
     - core_clk
     - south
     - the 48 samples are valid
   * - ``fec_symbol[95:0]``
     - out
     - 96
     - core_clk
     - north
     - decision n in bits ``[2n+1:2n]``, 0 to 3 from the lowest level up; zero while ``fec_valid`` is low
   * - ``fec_valid``
     - out
     - 1
     - core_clk
     - north
     - the 48 decisions are valid
   * - ``s_axi_*``
     - both
     -
     - axi_clk
     - west
     - AXI4-Lite slave, 16-bit byte address, 32-bit data (table below)
   * - ``scan_in[89:0]``, ``scan_out[89:0]``
     - in, out
     - 90 each
     - test_clk[g]
     - west
     - chains 0 to 9 in the top (group 0), chains 10+10t to 19+10t in tile t
   * - ``tdr_sel``, ``tdr_capture``, ``tdr_shift``, ``tdr_update``, ``tdr_tdi``
     - in
     - 1 each
     - test_clk[0]
     - west
     - test data register access from the chip's TAP
   * - ``tdr_rst_n``
     - in
     - 1
     - async
     - west
     - TDR reset from Test-Logic-Reset, active low
   * - ``tdr_tdo``
     - out
     - 1
     - test_clk[0]
     - west
     - TDR serial output

The AXI4-Lite port has no PROT signals.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32

Tile ports
----------

The tile has one clock pin. Every input except ``clk``, ``test_mode``,
``scan_en`` and ``scan_in`` is registered at the tile's edge, and every output
except ``scan_out`` comes straight from a register. Samples enter on the south
edge. Everything else, the clock included, is on the north edge, facing the
top's strip.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core_clk in func, test_clk in shift and capture
   * - ``reset_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the macro
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10 each
     - the tile's scan chains
   * - ``sample_in[47:0]``, ``sample_valid_in``
     - in
     - 48 + 1
     - the tile's six samples (south edge)
   * - ``map_out[63:0]``, ``map_valid_out``
     - out
     - 64 + 1
     - tile map M_t
   * - ``state_in[3:0]``, ``state_valid_in``
     - in
     - 4 + 1
     - incoming state s_t
   * - ``symbol_out[11:0]``, ``symbol_valid_out``
     - out
     - 12 + 1
     - the tile's six decisions
   * - ``capture_out[47:0]``, ``capture_valid_out``
     - out
     - 48 + 1
     - the input samples forwarded for capture
   * - ``coef_h1[7:0]``, ``coef_h2[7:0]``, ``coef_level[31:0]``, ``coef_update``
     - in
     - 8 + 8 + 32 + 1
     - broadcast taps and levels with their update strobe
   * - ``lms_enable``, ``epoch_log2[3:0]``
     - in
     - 1 + 4
     - adaptation running, epoch length
   * - ``stat_h1[15:0]``, ``stat_h2[15:0]``, ``stat_level[63:0]``, ``stat_valid``
     - out
     - 16 + 16 + 64 + 1
     - sign-sign statistics of one epoch
   * - ``monitor_select[2:0]``
     - in
     - 3
     - which of the six samples the eye monitor taps
   * - ``monitor_error[7:0]``, ``monitor_symbol[1:0]``, ``monitor_valid``
     - out
     - 8 + 2 + 1
     - error code and decision of the tapped sample

Tile timing at the ports
------------------------

A word sampled by the tile at edge 1 gives ``map_out`` at edge 6. The top
returns ``state_in`` with ``state_valid_in`` so that the tile registers it at
edge 11, and ``symbol_out`` follows at edge 12. ``capture_out`` is the second
sample register's word (edge 2). ``stat_valid`` is a one-cycle pulse with the
epoch's sums, registered at edge 14 of the epoch's last word.
``monitor_valid`` marks the tapped sample's error at edge 14 as well.
``coef_update`` is a one-cycle strobe (or a level, which reloads every cycle)
that loads ``coef_h1``, ``coef_h2`` and ``coef_level`` (level k in bits
``[8k+7:8k]``); the tile rebuilds its thresholds and switches its active set
three edges after the edge that registers the strobe. The top registers the
epoch's sums in two adder stages, steps the coefficients in a third and drives
them through one repeater register, so that the active set changes 21 edges
after the epoch's last word was sampled, as the specification requires.

Sample bit order. ``sample_in`` bits ``[8i+7:8i]`` are the tile's sample i,
``symbol_out`` bits ``[2i+1:2i]`` its decision i, and ``stat_level`` bits
``[16k+15:16k]`` the sum for decision k. The tile's ports tie to the macro's as
``ffe_sample[48t+47:48t]`` and ``fec_symbol[12t+11:12t]`` for tile t.

AXI4-Lite
---------

The slave serves one transaction at a time. Accesses are 32 bits wide and
word-aligned (address bits [1:0] are ignored). A write to a register needs
``s_axi_wstrb`` = 4'hF; any other strobe leaves the register unchanged and
answers SLVERR. When a read and a write are both waiting, the write is served
first, so a read of the same address returns the written value. Reads of an
unmapped address return 0 with DECERR, and writes there answer DECERR. A write
to ``ID`` or to either window answers SLVERR and changes nothing. The address
is decoded before the strobe rule, so a partial write to an unmapped address
answers DECERR.

Responses are OKAY (2'b00), SLVERR (2'b10) and DECERR (2'b11). Each handshake
follows the AXI rules: the master keeps VALID and its payload until READY, and
the slave keeps BVALID or RVALID and its payload until the master's READY. The
address and data of a write may come in either order. A master that is reset
drops VALID at once, and a request whose VALID is low at the edge at which
READY is high is no transfer, so the slave does nothing and sends no response.

Register map
------------

Registers live on axi_clk unless the table says the core domain holds them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 0x4446_4531
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``ADAPT_EN`` (0), [1] ``MON_EN`` (0), [13:8] ``MON_SAMPLE`` (0), sample 0 to 47 that the eye monitor taps; 48 to 63 tap nothing
   * - 0x0008
     - ``EPOCH``
     - RW
     - [3:0] ``EPOCH_LOG2`` (8); values below 4 act as 4 and above 12 as 12
   * - 0x000C
     - ``STEP``
     - RW
     - [3:0] ``STEP_H`` (1), [11:8] ``STEP_L`` (1)
   * - 0x0010
     - ``TAP_LIMIT``
     - RW
     - [7:0] ``H_MIN`` (0x80), [15:8] ``H_MAX`` (0x7F), signed
   * - 0x0014
     - ``COEF_H``
     - RW, core
     - [7:0] h1 (0), [15:8] h2 (0)
   * - 0x0018
     - ``COEF_L``
     - RW, core
     - [7:0] L0 (0xA0), [15:8] L1 (0xE0), [23:16] L2 (0x20), [31:24] L3 (0x60)
   * - 0x001C
     - ``CAPTURE``
     - RW
     - write [0] ``ARM``, [1] ``TRIGGER``; read [0] armed, [1] busy, [2] done
   * - 0x0020
     - ``HISTOGRAM``
     - RW
     - write [0] ``CLEAR``; read [0] clearing
   * - 0x1000 to 0x4FFF
     - capture window
     - RO
     - word j (0 to 255), lane l (0 to 11) at 0x1000 + 64j + 4l: bits ``[32l+31:32l]`` of the captured 384-bit word. Lanes 12 to 15 are unmapped and always answer DECERR
   * - 0x8000 to 0x8FFF
     - histogram window
     - RO
     - bank b, bin x, half h at 0x8000 + 0x800b + 8x + 4h: half 0 holds the counters of decisions 0 (bits [15:0]) and 1, half 1 of decisions 2 and 3

``COEF_H`` and ``COEF_L`` read the core domain's current values. A write to
either is applied only while ``ADAPT_EN`` is 0, and reaches the tiles' active
set within 16 core_clk cycles of the rise of BVALID. A write while ``ADAPT_EN`` is 1
changes nothing and answers SLVERR. Unused fields read as 0 and ignore writes. ``EPOCH_LOG2`` reads back as
written. A write to ``CTRL``, ``EPOCH``, ``STEP``, ``TAP_LIMIT``, ``CAPTURE``
or ``HISTOGRAM`` acts in the core domain within 8 core_clk cycles of the rise
of BVALID. The order of that action against words in flight is free, so
software changes these fields while no words flow when it needs an exact
result.

Capture. Writing ``ARM`` clears done and arms the buffer. A later ``TRIGGER``
(which may come in the same write) starts the capture of the next 256 valid
words, and busy stays set until the last one is written. Done is then set and
armed cleared. A trigger while not armed or busy does nothing.

Histogram. Writing ``CLEAR`` zeroes both banks, which takes 256 core_clk cycles
while ``clearing`` reads 1. A ``CLEAR`` written during a clear restarts it. Monitor updates that arrive during a clear are
dropped. After power-up and after a BIST run the macros hold arbitrary data, so
software clears them before use. ``MON_EN`` starts and stops counting. Words
whose error stage lies within a few cycles of the change may or may not be
counted, so software changes ``MON_EN`` while no words flow when it needs exact
counts.

Conflicts. Requests that meet on one resource have these outcomes:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read of the capture window while capture is busy
     - SLVERR, data 0; the capture goes on
   * - AXI read of the histogram window while ``MON_EN`` is 1 or a clear runs
     - SLVERR, data 0; counting goes on
   * - AXI read of either window while the BIST owns the macros
     - SLVERR, data 0
   * - capture trigger or monitor update while the BIST owns the macros
     - the write to the macro is dropped; capture still counts its 256 words
   * - two consecutive samples in one bin
     - both counted, in different banks
   * - coefficient write with adaptation running
     - SLVERR, nothing changes
   * - adaptation update with words in flight
     - each word is sliced wholly with one set, by the edge rule of the specification
   * - AXI read and write waiting together
     - the write is served first

Test data register
------------------

The TDR is 8 bits long and is clocked by ``test_clk[0]`` (TCK). The TAP drives
the strobes, which act on a rising edge of TCK only while ``tdr_sel`` is high.

.. list-table::
   :header-rows: 1

   * - Strobe
     - Action
   * - ``tdr_capture``
     - the shift register loads {FAIL[4:0], PASS, DONE, START}
   * - ``tdr_shift``
     - the register shifts towards bit 0, ``tdr_tdi`` enters bit 7, and ``tdr_tdo`` is bit 0
   * - ``tdr_update``
     - ``START`` is loaded from bit 0 of the shift register

``START`` set starts March C- on all five macros and gives the BIST their pins.
``DONE`` is the engine's done flag. ``PASS`` is 1 when no macro failed and
``FAIL[m]`` marks macro m (0 to 2 the capture macros, 3 and 4 the histogram
banks); both read 0 until DONE is set. Clearing ``START`` returns the macros to
the functional logic and clears DONE, PASS and FAIL, which read 0 from the
first capture after that update. A core reset stops a run,
and while ``START`` stays set the run starts again from the beginning when the
reset ends. A run takes about 2,600 core_clk cycles.

Resets
------

``core_rst_n`` and ``axi_rst_n`` pass through ``erft_reset_sync`` in their own
domain. The AXI slave reads each synchronizer's output as a reset request, and
one more register on the same clock gives the reset of the logic behind the
port: the core logic, whose tiles register it once more, and the AXI slave's
own registers. ``tdr_rst_n`` asserts asynchronously on the TDR's START bit and
its core-side synchronizer, because TCK may be stopped, and releases on TCK.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 core_clk cycles
     - every valid bit, the state loop (to 0), the coefficients (to their reset values, rebuilt in every tile during the reset), the epoch counters and sums, the capture and histogram engines, the BIST engine, the output register
   * - ``axi_rst_n``
     - 4 axi_clk cycles
     - the AXI slave and the registers held on axi_clk; a write whose handshake has completed still acts (below)
   * - ``tdr_rst_n``
     - 4 test_clk0 cycles if TCK runs, otherwise any length
     - START (at once) and the TDR shift register; release takes two TCK edges, and the strobes act from the third rising edge of TCK after ``tdr_rst_n`` rises

While ``core_rst_n`` is low, ``ffe_valid`` is ignored. Counting the first
core_clk edge that samples ``core_rst_n`` high as edge 0, ``ffe_valid`` is
still ignored at edges 0 to 4 and honoured from edge 5. ``fec_valid`` stays low
until the first accepted word's decisions arrive. Decisions may still leave,
correct, for up to five cycles after the first edge that samples
``core_rst_n`` low, and later words in flight are lost. The stream restarts
from state 0.

The AXI slave stops raising READY as soon as it sees either reset request, and
the READY outputs fall within 2 axi_clk cycles of the first axi_clk edge that
samples either reset low. Counted in axi_clk edges, the slave drops READY one
edge before the first edge at which the logic behind it is in reset, for either
reset. A READY that is already high then completes its handshake while that
logic still runs, and no handshake completes at an edge at which either domain
is in reset. For example, if axi_clk edge 0 is the first to sample
``axi_rst_n`` low, a READY raised at edge 1 completes its handshake at edge 2,
no READY rises from edge 2 until the reset ends, and the slave's registers
take their reset values at edge 3.

The slave is therefore reset at the fourth axi_clk edge that samples
``axi_rst_n`` low, which for a reset of the minimum length is the last one.
BVALID, RVALID and their payload may drop at that edge without the master's
READY, as in any AXI reset. The minimum lengths clear every pipeline and
handshake. A core reset of 16 cycles holds the core logic in reset for 16
core_clk edges. Its first edge clears every valid bit, the tiles rebuild the
coefficient set from the reset values long before edge 5 after the release,
and the slave's request and the core logic's reset overlap, so that READY stays
low throughout.

A reset can clear what an access completed just before it. A reset of one
domain alone:

- Core reset while AXI runs. The AXI slave holds its READY outputs low while
  the core domain is in reset, as seen on axi_clk. An access already accepted
  that needs the core domain (``COEF_H``, ``COEF_L``, either window) completes
  normally if the core domain answers it before its reset acts, and the reset
  then clears what such a write changed. Otherwise the access completes with
  SLVERR and read data 0. Registers on axi_clk keep their values.
- AXI reset while traffic runs. Decisions go on. The AXI registers return to
  their reset values, so adaptation freezes and the monitor stops, and the
  coefficients keep their current values. A capture in progress completes,
  and ``CAPTURE`` then reads done, since its status is held in the core
  domain. An AXI reset never starts a capture, a clear or a coefficient
  write. A write whose handshake completes before the slave's registers take
  their reset values acts, even at the last such edge (edge 2 in the example
  above), and only its response may drop at the reset.
- TDR reset. START clears at once. A BIST run stops, and the macros return to
  the functional logic within three core_clk cycles.

The AXI port accepts nothing while either domain is in reset. A request that
the master holds through a reset, or presents in the first axi_clk cycle after
both resets end, is held by the master until READY, as usual, and is then
served normally.
