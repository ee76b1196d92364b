r3: gate copies at the leaves, scan enable tree, mended net names
=================================================================

r3 started as ``make signoff`` from a clean clone of commit a627d8c (scan
enable tree) with its own build folder and 6 threads, and was carried to the
end in that folder by ``make``, which restarts from the stage whose inputs
changed:

- 6320e6b and 43f9deb (the tree stage stopped on ODB-0373, a dont_touch scan
  enable net; the tree lost its dont_touch) restarted it from placement;
- 2e4a4f4 (gate copies at the leaf level, trunk probe t8) from the tree
  stage;
- 1f91c49 (net names) from the final stage. To reach it, the folder was
  first pulled one commit too far (39e8d1b, which changes the tree stage);
  that make was stopped in its first minute, the clone was set back to
  1f91c49, and the dates of the tree, global-route and route results were
  renewed so that ``make`` kept them, since their inputs' content equals
  1f91c49's.

So r3 is commit 1f91c49 built in stages, not in one clean run; r2 is the
clean-checkout run. Its sign-off ran against the configuration and pending
list of 1f91c49.

.. image:: r3_routed.png

Sign-off
--------

SIGNOFF FAIL. Every check that failed, failed on open rows of the pending
list that r3 no longer needs (gatesim, equiv, crossings, placement, macros,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and the macro-area goal pass in full), except these:

.. list-table::
   :header-rows: 1

   * - Check
     - r2
     - r3
   * - slack, setup at ss in ``func``
     - -0.617 ns, 20 endpoints (gate enables)
     - -0.032 ns, 2 endpoints in ``u_mapper`` (``current_stripe`` to
       ``open_end_now``)
   * - slack, hold (ff)
     - +0.078 ns
     - +0.071 ns
   * - clocks, register clock slew at tt
     - not valid (no tree parasitics)
     - 209.8 ps against 150 ps, 542 pins behind gate copies
   * - clocks, core latency and skew (sign-off's figures)
     - not valid
     - 3.585 ns mean, skew 0.835 ns; port skew 0.453 ns (limit 0.5)
   * - electrical, transition at ss
     - 1,315 pins over
     - 1,579 pins over: the 179 skid enables of ``u_relay_ack`` (31.6 ns) and
       about 1,400 pins up to 1.25 ns, most at SRAM ``din0`` and ``addr1``
       pins and long data nets; ``scan_out[1]`` to ``scan_out[3]`` without a
       port buffer
   * - structure
     - not judged
     - ``ch0_ack_tdata[31]`` to ``ch3_ack_tdata[31]`` unread; the interface
       specification reserves that bit, and it is now listed (b938060)
   * - rtl
     - not judged
     - 104 registers of ``u_completion`` (``entry_done`` and ``entry_sent``
       of entry 1) not proved equal to the RTL and 72 without a partner;
       equiv against the synthesized netlist passes
   * - routing and antenna
     - 1 met4 short, 5 antenna nets at SRAM inputs
     - clean
   * - power and IR drop
     - not judged
     - 171.1 mW (87.7 mW in the SRAMs, 30.3 mW clock), static drop 0.96%
       (15.3 mV)
   * - coverage
     - 99.85% and 99.14%
     - 100% of lines and branches, two branches excluded with reasons

Placed cells 68,426 with taps, fill and diodes; 38,143 synthesized; wire
5.14 m (met5 96.8 mm, met4 262.6 mm); drc 0 and lvs clean with the SRAMs as
black boxes.

Project checks
--------------

``scripts/own_checks.sh`` with sign-off's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - core_clk insertion at ss
     - 4.236 ns against 4.0 ns
   * - core_clk skew at ss over every register and SRAM clock pin
     - 0.891 ns against 0.6 ns
   * - tree slew at ss
     - 191 trunk buffer pins over 0.40 ns (worst 0.551 ns), 2,164 register
       clock pins over the 0.22 ns leaf limit; ch_clk 7
   * - trunk report
     - 6,460 problems: the detailed router puts trunk segments on met1 to
       met3
   * - utilization (plan's definition)
     - 50.21% against 45% within 5 points
   * - signal nets on met5
     - 285
   * - scan shift through every chain
     - all 8 chains pass (2,573 to 2,574 flops on core_clk, 700 on ch_clk)
   * - four-state run
     - passes

What r3 decided
---------------

Gate copies at the leaf level took the setup miss from -0.617 ns to
-0.032 ns and cut the hold buffers after the tree from 1,478 to 472. The
names now read back, so every netlist check ran, and gatesim, equiv and
crossings pass. The trunk's slews, the leaf slews behind gate copies, skew
and insertion remain over their targets, and the detailed router does not
keep the trunk on met4 and met5 nor signals off met5.
