Clock trees (runs tile-5, top-2 and top-3)
==========================================

Every register of the macro must see the clock within 30 ps of the common
mean at each corner. The tile's tree is built and balanced at its own level,
and the top then delivers each tile's clock pin earlier than its own
registers by the tile's insertion delay.

Tile
----

The tree builder balances each clock gate's subtree on its own, and in a
placed trial of the tile the 27 gated branches came out from 301 to 371 ps
at SS. flow/common/clock_balance.tcl (run from flow/common/cts_post.tcl)
measures every branch's mean arrival after the tree is built and puts delay
buffers in front of the early gates until each lies within half a buffer of
the latest branch. Run tile-5 needed 12 buffers. The routed tile then had
every register within 21.4 ps of the mean at SS, 16.0 ps at TT and 15.2 ps at
FF (scripts/flat_timing.sh, runs/tile-route.rst). The tile's abstract
records the mean insertion delay without a port driver: 238.0 ps at SS,
174.5 ps at TT and 138.5 ps at FF.

Top
---

The five clock muxes are single AO22 cells (rtl/erft_clock_mux.sv), fixed
side by side in the strip's south band above the channel where core_clk
enters between tiles 3 and 4 (flow/erft_dfe/ports.tcl). Before the tree is
built, flow/erft_dfe/cts_pre.tcl takes the eight tile clock pins and the
five SRAM clock pins off the clock nets, so the tree builder only sees the
top's own registers. After it, flow/erft_dfe/cts_post.tcl:

1. puts the four group muxes back on one net. The builder had delayed the
   inputs of the three muxes whose tiles were off the tree (75 delay
   buffers), and those buffers are removed.
2. hangs each SRAM clock pin on the nearest leaf of the core_clk register
   tree. Since run top-9b each SRAM has a buffer of its own beside its pin
   instead, fed from the net that drives that leaf's buffer, because the
   SRAM pins had loaded their leaves past the clock slew limit
   (runs/top-route.rst, "Run top-9").
3. balances the gated branches inside each of the top's trees, as in the
   tile.
4. builds a trunk of six BUFx12 from each tile's group mux to its clock pin,
   along the strip's south band.
5. balances the top's trees (core_clk, axi_clk and TCK, each delayed right
   after its mux or port) and the eight tile branches (each delayed at the
   end of its trunk and counted with the tile's 238.0 ps), until all lie
   within half a buffer of the latest.

TCK is balanced too, although it is asynchronous in func, because in shift
the TDR registers share chains with the registers behind the muxes and all
of them run on test_clk[0].

.. list-table:: Branch means at SS after balancing, tile branches with the tile's insertion
   :header-rows: 1

   * - Branch
     - top-2
     - top-3
   * - core_clk tree
     - 793.2 ps
     - 818.6 ps
   * - axi_clk tree
     - 798.8 ps
     - 808.8 ps
   * - TCK tree
     - 800.4 ps
     - 819.1 ps
   * - tiles 0 to 7
     - 780.4 to 799.8 ps
     - 804.7 to 823.3 ps
   * - delay buffers added
     - 80
     - 91

The common insertion is long, about 0.8 ns at SS, because the top's gated
registers spread over the whole strip and the builder gives each of the 13
gates a tree of its own up to five levels deep below a tree that reaches
all of them. The 5% derates then cost tens of picoseconds on every path
between branches, which is why the hold repair of run top-3 needed 8,321
buffers and left -27.3 ps at the tiles' sample inputs, whose nets are kept
free of buffers (flow/erft_dfe/ports.tcl). The matched test clock routes of
the plan are not built: test_clk[1] to test_clk[3] reach their muxes
through whatever buffers repair gives them, and only test_clk[0] has a tree.

The figures above are the flow's own estimates at placement. The top has not
been routed (runs/top-route.rst), so flat timing of the whole macro has not
been measured.
