Release 1.0
===========

Release 1.0 of ``zae`` is commit 8af2a9f. Two ``make signoff`` runs were
made at that commit:

- the run from the kept build folder of run r8 (15:36 to 16:17 on
  2026-12-25, ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"``):
  the stage stamps matched, ``make`` built nothing again, and the sign-off
  gave SIGNOFF PASS (section "Run from the kept build folder" below);
- run r9, the release run from an empty build folder: ``make signoff
  NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of
  8af2a9f, started at 18:23 and ended at 21:42 on 2026-12-25 (3 h 19 min;
  detailed routing 63 min, the two repair rounds 29 and 18 min, the
  sign-off run 36 min). Every
  stage was built from synthesis. Its sign-off gave **SIGNOFF FAIL** on
  setup (-0.032 ns at one endpoint), one pin over the transition limit, and
  one met3 spacing (routing and drc).

So the release commit does not give SIGNOFF PASS from a clean checkout, and
release 1.0 is not signed off. The kept build folder came from run r7's
build, made from synthesis at 8 threads on inputs with the same content
stamps; r9's build differs from it (72,553 placed cells against 72,563,
setup -0.032 against +0.033 ns on the same path), so the earlier build was
not the build that the commit gives today. The cause of the difference was
not found in this run (both builds ran on this kind of machine at 8 threads;
the machine was replaced between them).

A first attempt of r9, started at 16:51 with ``make -j2 signoff``, stopped
after 57 minutes of detailed routing: ``-j2`` reached the flow's own make,
which started the fill step beside routing, and fill stopped on the missing
``5_2_route.odb`` (ORD-0007). The README gives ``make signoff`` without
``-j``, which r9 then used. Main passes ``-j1`` to the flow's make since
c236b4b, and ``make -j2 route`` then routed and filled in order (run r9c).

Verdict of r9
-------------

::

    SIGNOFF FAIL zae (not signed off): 25 passed; failed: routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run's line
   * - frozen, rebuilt, levels, faults
     - N/A
     - nothing frozen or rebuilt, no hardened macro, no [[fault]]
   * - lock, design, size, bench, structure, equiv, coverage, crossings
     - PASS
     - 2, 14, 2, 16, 7, 6, 5 and 7 items, by 147 s
   * - antenna, placement, grid, power, macros, gatesim, parasitics
     - PASS
     - 1, 4, 7, 4, 11, 24 and 3 items, by 571 s
   * - electrical
     - FAIL
     - 17 of 19: slew in func and shift at ss, 1 pin over,
       ``u_parity/u_odd_b0/u_parity_u_odd_b0_u_macro_in_buf_din0_2031617/A``
       0.7527 ns (at most 0.75)
   * - corners
     - PASS
     - 12 of 12
   * - slack
     - FAIL
     - 47 of 48: setup func ss -0.031635 ns,
       ``u_mapper/current_stripe[1]`` to ``u_mapper/stripe_end[2]``, 1 of
       41,793 endpoints
   * - mutants, ir, rtl, exceptions, clocks, constrained, sdc, lvs
     - PASS
     - 2, 2, 7, 3, 16, 19, 23 and 11 items, by 1125 s
   * - routing
     - FAIL
     - 4 of 5: rules/Metal_Spacing/met3, 1, ``net33066`` and
       ``ztrunk_core_d0s_9_net`` at (86.715, 513.060) um
   * - drc
     - FAIL
     - 3 of 4: m3.2 (min. m3 spacing 0.3 um), 1, at (86.72, 513.19), 2137 s
   * - goals
     - PASS
     - 7 of 7
   * - record
     - N/A
     - 38 figures written to ``runs/signoff.csv``, not compared

Figures of r9: setup -0.032 ns at ss in ``func`` (one endpoint; the next
worst meet), hold +0.040 ns at ff, ``shift`` setup +2.941 ns, port skew
0.473 ns, register clock slew 133.68 ps at tt, power 182.38 mW, drop 1.107%
(17.7 mV), 1 drc error and 1 router violation at the same place, lvs clean
with the SRAMs as black boxes, no antenna net, 72,553 placed cells, bench
999 beats per 1000 cycles, lines and branches 100%, mutants 28 of 30
(control logic 100%), netlist against RTL proved except 262 of 52,178
points that rest on 20,000 random cycles.

Where the misses come from: the repair stage (two rounds on r9's routed
database; its logs) reached setup -0.032 ns and one pin at the limit in its
second round's closing report, and the met3 mark appeared in the second
round's router check after it had routed ``net33066`` with the trunk
fenced. Each round takes the paired marks of the round before, so a third
round would take this one; main adds it (run r10).

Project checks of r9
--------------------

From the same ``make signoff`` (``scripts/own_checks.sh`` and the two
simulations)::

    clock_tree         FAIL (exit 1)     246 s  build/checks/clock_tree.log
    trunk_report       FAIL (exit 1)       5 s  build/checks/trunk_report.log
    layers             FAIL (exit 1)      10 s  build/checks/layers.log
    check_clock_tree: func ss_100C_1v60: core_clk buffer   2624 pins, worst slew 0.616 ns, 421 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk 15462 sinks, insertion 4.409 ns, skew 0.991 ns, 0 leaf pins over 0.22 ns
    check_clock_tree: func ss_100C_1v60: ch_clk 1400 sinks, insertion 1.754 ns, skew 0.430 ns, 5 leaf pins over 0.22 ns
    check_layers:   utilization                        46.04% (target 45.0% within 2.0 points)
    check_layers:   FAIL, signal nets above met4: 312

The scan shift simulation of the final netlist shifted all eight chains
(lengths 2574, 2573, 2574, 2574, 2573, 2574, 700, 700; ``SCAN PASS 8
chains`` in 590 s) and the four-state run passed (``XPROP PASS``). ``make
signoff`` then exited with an error, since the sign-off and the project's
checks failed.

Trunk report excerpt (``build/checks/trunk_report.log``)::

    trunk_report: nets named ztrunk_*: 514, trunk buffers: 514 (sky130_fd_sc_hd__clkbuf_16), leaf buffers: 925
    trunk_report: met4: minimum width 0.300 um, trunk width 0.600 um
    trunk_report: met5: minimum width 1.600 um, trunk width 3.200 um
    trunk_report: via stacks to pins: pieces up to 2.000 um on met1, met2, met3
    trunk_report: 18473 pieces on 516 trunk nets; 5044 met1 to met3 pieces of at most 2.000 um that touch
                  a via within that distance of a pin are counted as parts of via stacks to the pins, not as
                  trunk segments
    trunk_report: FAIL (10703 problems)

Hand-off views of r9
--------------------

Written by r9's ``make signoff`` from ``6_final.odb`` into
``build/views/handoff`` and read back once; ``read_back.log`` says::

    model_ss_100C_1v60: model against flat timing: input_setup 0.482 (written 0.483), input_hold 0.068 (written 0.068), output_setup 0.925 (written 1.428), output_hold 0.936 (written 0.751)
    model_tt_025C_1v80: model against flat timing: input_setup 3.279 (written 3.279), input_hold 0.027 (written 0.027), output_setup 3.925 (written 4.124), output_hold 0.436 (written 0.354)
    model_ff_n40C_1v95: model against flat timing: input_setup 4.324 (written 4.324), input_hold -0.016 (written -0.016), output_setup 4.847 (written 4.907), output_hold 0.27 (written 0.213)
    parasitics_ss_100C_1v60: zae_func.sdc and zae_grade_ss_100C_1v60.sdc: setup -0.032 (written -0.032), tns -0.032 (written -0.032), hold 0.244 (written 0.244)
    parasitics_ff_n40C_1v95: zae_func.sdc and zae_grade_ff_n40C_1v95.sdc: setup 4.312 (written 4.294), tns 0.000 (written 0.000), hold 0.040 (written 0.040)
    shift: zae_shift.sdc and zae_grade_ss_100C_1v60.sdc: setup 2.941, tns 0.000, hold 0.244
    supplies: zae.pg.v: 72563 instances (zae.v 72563), supply pins VSS 145116, VDD 145116, 0 unconnected
    gds: zae.gds: top cell zae, extent (0.00, 0.00) to (5000.00, 1530.00) um

Main's read-back (45ad3ad), run by hand on these views, names the worst ff
input hold path: ``ch3_ack_tdata[22]`` (integration notes).

.. image:: r9_routed.png

Run from the kept build folder
------------------------------

Before r9, the same commit was signed off from the kept build folder of run
r8: synthesis to detailed routing from run r7's build, the two repair rounds,
the final stage, GDS and views from r8. Its verdict::

    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.033 ns at ss on the same path as r9's miss, hold +0.041 ns at
ff, 0 drc and router errors, no pin over a limit, 182.35 mW and 1.11% drop;
project checks: insertion 4.415 ns, skew 1.003 ns, 421 trunk pins over
0.40 ns (worst 0.621), trunk report 10,707 problems, 314 signal nets on met5,
utilization 46.04%. Scan shift (387 s) and the four-state run passed. Its
``--record`` figures were in ``runs/signoff.csv`` until r9's replaced them.

Open at release
---------------

- r9's four failing checks, listed in ``signoff/pending`` with their cause.
- The plan's ``core_clk`` insertion (4.0 ns) and skew (0.6 ns), the trunk
  transition (0.40 ns), the trunk layers and the met5 limit for signals are
  missed (figures above; attempts in the README's known gaps; the routed
  tree level by level in the record "Trunk probes t1 to t11").
- The repair stage's in-session ``check_drc`` reported false shorts in both
  rounds of r9 too ("check_drc shorts 10000"); main runs it in a child
  session since e59becf (run r9c).
