r11: the window lookup off the mapper's job step
================================================

Run r11 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` on a
clean checkout of 9268f57 with an empty build folder. It took 3 h 29 min,
the third repair round and the project's checks included. The scan shift
through all eight chains passed in 482 s and the four-state run passed.

Cause
-----

The release run r9 missed setup by 0.032 ns at one endpoint, and r10's third
repair round made it -0.099 ns. The path ran from ``u_mapper/current_stripe``
through the 16-way lookup of ``window_free`` (the completion unit's window
entries, across the strip), the window hold, ``beat_fire``,
``current_done`` and ``pop`` into the select of about 100 mapper registers.
In r10's routed database the next 40 ``core_clk`` endpoints sat on the same
cone (``open_end_now`` +0.04 ns, ``tb_data_gate`` +0.06 ns,
``current_stripe`` +0.11 ns), so no repair round could give it margin::

    u_mapper/current_stripe[1]$_DFFE_PP_/Q (sedfxbp_2)          5.362
    u_mapper/_0775_/X (mux4_2)                                   8.185
    u_mapper/_0776_/X (mux4_4)                                   9.835
    u_mapper/_0791_/Y (inv_8)                                   13.474
    u_mapper/stripe_end[2]$_DFFE_PP_/D                          14.975   slack -0.0986

Fix
---

The window check holds only beat 0 of unit 0, so a job can end and a stripe
can step only where it does not apply. ``current_done`` and the stripe step
now use ``beat_take``, the beat handshake without the check, which equals
``beat_fire`` wherever ``unit_end`` is set. The lookup itself is registered
one cycle ahead, for the slot and stripe of the next cycle (head of the job
queue on a pop, the next stripe on a step). Only the mapper's own opening
takes a window entry, after its check has passed, so the registered bit can
only lag a release, which then holds the first beat one cycle longer. The
unit notes say so. ``make bench`` gave 44,364 cycles and 999 beats per
kcycle, as before; the mutant score stayed at 28 of 30 with the same two
survivors.

Results
-------

At global route (own timer, ss, global-route parasitics, same constraints),
the worst ``core_clk`` endpoint went from +0.10 ns (r9's build, with mapper
paths at +0.14 ns) to +0.20 ns, and no mapper endpoint was among the 12
worst. The repair stage then started from -0.075 ns (r9: -0.304 ns, TNS
-9.31 ns) and ended each round at +0.054, +0.054 and +0.053 ns, with no
router violation, short or open.

.. list-table:: Sign-off, r9 against r11
   :header-rows: 1

   * - Figure
     - r9 (8af2a9f)
     - r11 (9268f57)
   * - Verdict
     - FAIL: slack, electrical, routing, drc
     - FAIL: clocks (port skew), and four pending rows with nothing under them
   * - Setup at ss
     - -0.032 ns (``u_mapper/stripe_end[2]``)
     - +0.058 ns (``scan_out[6]``, ``ch_clk``); ``core_clk`` +0.140 ns
       (``u_alloc/cmd_gate`` enable)
   * - Hold
     - +0.040 ns (ff)
     - +0.057 ns (ff)
   * - Shift setup at ss
     - +2.941 ns
     - +2.754 ns
   * - Transition
     - 1 pin over (0.7527 ns)
     - none over, worst 0.6749 ns
   * - Routing, drc
     - 1 met3 spacing
     - clean
   * - Port skew (limit 0.5 ns)
     - 0.473 ns
     - **0.510 ns**
   * - Clock pin transition at tt (limit 150 ps)
     - 133.68 ps
     - 123.69 ps
   * - IR drop
     - 1.107%
     - 1.108%
   * - Power
     - 182.38 mW
     - 182.60 mW
   * - Placed cells (sign-off's count)
     - 72,553
     - 73,921
   * - Synthesized cells
     - 38,013
     - 38,341
   * - Antenna diodes (final database)
     - 18,611
     - 19,766

Every other check passed: lock, design, size, structure, bench, equiv,
coverage, crossings, grid, antenna, parasitics, corners, placement, power,
gatesim, macros, mutants, rtl, ir, exceptions, constrained, sdc, lvs and
goals. The one real failure::

    FAIL  clocks       15 of 16 items passed, 815 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.51001 ns (at most 0.5),
            u_completion/released_end[23]$_DFFE_PN0P_/CLK at 3.186, mean 3.696;
            1 of 572 port registers over

``u_completion/released_end[23]`` is the earliest bit of its register
(3.40 ns on the late side at ss, against 3.48 to 3.88 ns for the other bits,
own timer on sign-off's parasitics). The tree's skew over every clock pin is
about 1.0 ns, so where a port register lands decides this figure; r9 had
0.473 ns on the same tree. The miss is in ``signoff/pending``. Its planned
fix is a delay on the clock pins of the early port registers after the tree,
ahead of timing repair; it was not tried in this run.

The rows for slack, electrical, routing and drc had nothing under them, and
sign-off fails a pending row under which nothing fails, so they were removed.

Recheck
-------

``signoff run signoff/zae.toml -j 8`` ran again on r11's build folder with
the new ``signoff/pending`` (only the port skew row) and without
``--record`` (36 min)::

    OPEN  clocks       15 of 16 items passed, 913 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.51001 ns (at most 0.5), ...
    PASS  drc          3 of 3 items passed, 2142 s
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF OPEN zae (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as
r11 wrote it, and all 40 agreed.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - r9
     - r11
   * - ``core_clk`` insertion at ss (target 4.0 ns)
     - 4.409 ns
     - 4.481 ns
   * - ``core_clk`` skew at ss (target 0.6 ns)
     - 0.991 ns
     - 1.078 ns
   * - Trunk pins over 0.40 ns at ss
     - 421 (worst 0.616 ns)
     - 406 (worst 0.664 ns)
   * - Trunk report problems
     - 10,703
     - 10,501
   * - Signal nets with met5 wire
     - 312
     - 319
   * - Utilization (45% within 2 points)
     - 46.04%
     - 46.07%

Not checked
-----------

``make views`` wrote and read back the
hand-off views of r11, but the integration notes still describe release
1.0's views (r9). r9's and r11's builds differ from synthesis on, so the
tree figures move with placement as much as with the change.
