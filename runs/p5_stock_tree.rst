Stock clock tree on p4
======================

This run took the p4 placement through the flow's stock clock tree builder,
its post-tree repair and global routing, with none of the plan's trunk work,
to see which classes of violation the first full pass must deal with. It is
not a result of the plan's clock structure, and nothing from it is kept.

Figures from the flow's reports (``4_cts_final.rpt``, ``5_global_route.rpt``,
logs ``4_1_cts.log`` and ``5_1_grt.log``; 9 min 10 s on 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS after global route (slow, propagated clocks)
     - -5.50 ns / -352.1 ns
   * - Worst setup endpoint after the tree's repair
     - ``wdata_tready`` (an output port)
   * - Recovery, worst before repair
     - -10.65 ns at ``RESET_B`` pins (``u_alloc`` zone table, ``u_core_rst``)
   * - core_clk worst source latency and setup skew
     - 10.23 ns and 5.26 ns (``u_stage2``, against a clock gate pin)
   * - ch_clk setup skew
     - 1.86 ns
   * - Hold buffers inserted
     - 2,907
   * - Global-route overflow
     - 0 on every layer (met1 34.7%, met2 22.4%, met3 17.7%, met4 3.9%)

Diagnosis:

- The core tree grows to about 10 ns of insertion over the 4.5 mm strip, as
  design review row R9 predicted for a tree without trunks, against the 4.0 ns
  limit. The plan's met5 trunk with two stages of paired ``clkbuf_16`` and
  met4 drops is needed.
- The port budgets were not re-sourced after the tree, so ``at_mean_arrival``
  still counts from an ideal clock while registers see up to 10 ns of
  latency. The SDC must be read again after the tree (``POST_CTS_TCL``), as
  the sign-off help says.
- The core reset synchronizer drives thousands of asynchronous resets with no
  tree of its own, so recovery fails by 10.6 ns. It needs a buffered reset
  distribution (or a pipelined one per region) before the tree.
- Gated branches (staging FIFO entries) are balanced poorly by the stock
  builder, which shows in the skew against the clock gate pins.

These are the work items of the first full pass, together with scan
stitching. Hold, routing, IR drop and the decks were not run.
