Release 1.0
===========

Release 1.0 of ``zae`` is built from commit 8af2a9f. The release run is
``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` on the
checkout ``r8`` of main, fast-forwarded to 8af2a9f with no local change,
started at 15:36 on 2026-12-25 with the build folder of run r8. The stage
stamps matched the commit's inputs, so ``make`` built nothing again and went
straight to the sign-off run and the project's checks.

Where the build came from, stage by stage:

- synthesis to detailed routing (``1_synth`` to ``5_route``): run r7's build,
  made from synthesis in an empty build folder at 8 threads, on inputs whose
  content stamps equal those of 8af2a9f (the stamped inputs of these stages
  are unchanged since then);
- the two rounds of the repair stage (``5_4_eco``, ``5_5_eco``), the final
  stage, the GDS and the hand-off views: run r8 at 6b287f7, whose flow files
  equal 8af2a9f's (that commit changed only ``signoff/pending``).

No single ``make signoff`` has run from an empty build folder at 8af2a9f;
that run takes about three and a half hours, and it has not been made.

Verdict
-------

::

    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off ran without ``--release``, since the project's own checks below
still fail. Its figures were recorded (``runs/signoff.csv``) and are the same
to the digit as those of r8's first sign-off run, which differed only in the
pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run's line
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - design
     - PASS
     - 14 of 14 items passed, 3 s
   * - size
     - PASS
     - 2 of 2 items passed, 10 s
   * - structure
     - PASS
     - 7 of 7 items passed, 32 s
   * - bench
     - PASS
     - 16 of 16 items passed, 49 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 86 s
   * - coverage
     - PASS
     - 5 of 5 items passed, 145 s
   * - antenna
     - PASS
     - 1 of 1 items passed, 151 s
   * - crossings
     - PASS
     - 7 of 7 items passed, 154 s
   * - placement
     - PASS
     - 4 of 4 items passed, 306 s
   * - grid
     - PASS
     - 7 of 7 items passed, 356 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 471 s
   * - electrical
     - PASS
     - 19 of 19 items passed, 471 s
   * - corners
     - PASS
     - 12 of 12 items passed, 472 s
   * - slack
     - PASS
     - 48 of 48 items passed, 472 s
   * - power
     - PASS
     - 4 of 4 items passed, 526 s
   * - ir
     - PASS
     - 2 of 2 items passed, 765 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 768 s
   * - macros
     - PASS
     - 11 of 11 items passed, 768 s
   * - clocks
     - PASS
     - 16 of 16 items passed, 840 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 840 s
   * - constrained
     - PASS
     - 19 of 19 items passed, 840 s
   * - sdc
     - PASS
     - 23 of 23 items passed, 840 s
   * - rtl
     - PASS
     - 7 of 7 items passed, 874 s
   * - routing
     - PASS
     - 5 of 5 items passed, 955 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 1001 s
   * - lvs
     - PASS
     - 11 of 11 items passed, 1030 s
   * - drc
     - PASS
     - 3 of 3 items passed, 1843 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 7 of 7 items passed, 0 s
   * - faults
     - N/A
     - no [[fault]] is listed for this run
   * - record
     - N/A
     - 38 figures were written to runs/signoff.csv, not compared


Main figures: setup +0.033 ns at ss in ``func`` (``u_mapper/current_stripe[1]``
to ``u_mapper/stripe_end[2]``), hold +0.041 ns at ff, ``shift`` setup
+2.941 ns, port skew 0.480 ns (``core_clk``) and 0.208 ns (``ch_clk``) at ss,
register clock slew 132.96 ps at tt, power 182.35 mW, drop 1.11% (17.7 mV),
0 drc errors (density not checked), 0 router violations, lvs clean with the
SRAMs as black boxes, no antenna net, 72,563 placed cells with 18,627 diodes,
bench 999 beats per 1000 cycles, lines and branches 100%, mutants 28 of 30
(control logic 100%; the two survivors are the lost-reset mutants of the
README's known gaps), netlist against RTL proved except 262 of 52,178
points that rest on 20,000 random cycles.

Project checks
--------------

From the same ``make signoff`` (``scripts/own_checks.sh`` and the two
simulations)::

    clock_tree         FAIL (exit 1)     206 s  build/checks/clock_tree.log
    trunk_report       FAIL (exit 1)       4 s  build/checks/trunk_report.log
    layers             FAIL (exit 1)       8 s  build/checks/layers.log
    check_clock_tree: func ss_100C_1v60: core_clk buffer   2624 pins, worst slew 0.621 ns, 421 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk 15462 sinks, insertion 4.415 ns, skew 1.003 ns, 0 leaf pins over 0.22 ns
    check_clock_tree: func ss_100C_1v60: ch_clk 1400 sinks, insertion 1.754 ns, skew 0.430 ns, 5 leaf pins over 0.22 ns
    check_layers:   utilization                        46.04% (target 45.0% within 2.0 points)
    check_layers:   FAIL, signal nets above met4: 314

The scan shift simulation of the final netlist shifted all eight chains
(lengths 2574, 2573, 2574, 2574, 2573, 2574, 700, 700) and passed in 387 s;
the four-state run passed (``XPROP PASS``). ``make signoff`` then exited with
status 2, because the project's checks failed; it took 2,463 s (15:36 to
16:17), of which the sign-off run took about 31 minutes.

Trunk report excerpt (``build/checks/trunk_report.log``; the whole list is
``build/checks/trunk_report.rpt``)::

    trunk_report: nets named ztrunk_*: 514, trunk buffers: 514 (sky130_fd_sc_hd__clkbuf_16), leaf buffers: 925
    trunk_report: met4: minimum width 0.300 um, trunk width 0.600 um
    trunk_report: met5: minimum width 1.600 um, trunk width 3.200 um
    trunk_report: via stacks to pins: pieces up to 2.000 um on met1, met2, met3
    trunk_report: net                      segments   vias  length by layer (um)
    trunk_report: ztrunk_ch_d0n_4_net            43     23  met1 51.4, met2 48.5, met3 6.0, met4 579.4, met5 165.6
    trunk_report: 18469 pieces on 516 trunk nets; 5038 met1 to met3 pieces of at most 2.000 um that touch
                  a via within that distance of a pin are counted as parts of via stacks to the pins, not as
                  trunk segments
        ztrunk_ch_d0n_0_net: met2 wire at (4864.730, 772.820): met2 piece of 3.570 um, not at a via stack on a pin
        ... and 10697 more in the report
    trunk_report: FAIL (10707 problems)

Hand-off views
--------------

Written by r8's ``make signoff`` from ``6_final.odb`` into
``build/views/handoff`` and read back once; ``read_back.log`` says::

    model_ss_100C_1v60: zae.lef: block 5000.00 x 1530.00 um, 1073 signal pins, supply pins VSS, VDD, pin shapes met3 1073, met5 220
    model_ss_100C_1v60: zae.lef: obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
    model_ss_100C_1v60: zae_ss_100C_1v60.lib: every pin of zae.lef modelled, 1407 timing groups
    model_ss_100C_1v60: model against flat timing: input_setup 0.482 (written 0.482), input_hold 0.068 (written 0.068), output_setup 0.927 (written 1.43), output_hold 0.936 (written 0.75)
    model_tt_025C_1v80: model against flat timing: input_setup 3.28 (written 3.279), input_hold 0.027 (written 0.027), output_setup 3.927 (written 4.126), output_hold 0.438 (written 0.355)
    model_ff_n40C_1v95: model against flat timing: input_setup 4.324 (written 4.324), input_hold -0.016 (written -0.016), output_setup 4.848 (written 4.908), output_hold 0.271 (written 0.214)
    parasitics_ss_100C_1v60: zae_ss_100C_1v60.spef: read, 0 loaded nets unannotated (7198 drivers without a load)
    parasitics_ss_100C_1v60: zae_func.sdc and zae_grade_ss_100C_1v60.sdc: setup 0.033 (written 0.033), tns 0.000 (written 0.000), hold 0.247 (written 0.247)
    parasitics_tt_025C_1v80: zae_func.sdc and zae_grade_tt_025C_1v80.sdc: setup 3.252 (written 3.235), tns 0.000 (written 0.000), hold 0.101 (written 0.101)
    parasitics_ff_n40C_1v95: zae_func.sdc and zae_grade_ff_n40C_1v95.sdc: setup 4.312 (written 4.294), tns 0.000 (written 0.000), hold 0.041 (written 0.041)
    shift: zae_shift.sdc and zae_grade_ss_100C_1v60.sdc: setup 2.941, tns 0.000, hold 0.247
    supplies: zae.pg.v: 72573 instances (zae.v 72573), supply pins VSS 145136, VDD 145136, 0 unconnected
    gds: zae.gds: top cell zae, extent (0.00, 0.00) to (5000.00, 1530.00) um
    gds: zae.gds: sky130_sram_1kbyte_1rw1r_32x256_8 2 drawn
    gds: zae.gds: sky130_sram_2kbyte_1rw1r_32x512_8 8 drawn

The ff model's input hold of -0.016 ns is without input drivers; flat timing
with the SDC's drivers holds at +0.041 ns (see the integration notes).

Open at release
---------------

- The plan's ``core_clk`` insertion (4.0 ns) and skew (0.6 ns), the trunk
  transition (0.40 ns), the trunk layers and the met5 limit for signals are
  missed (figures above; attempts in the README's known gaps).
- The repair stage's in-session ``check_drc`` reports false shorts (record
  "r8: trunks fenced in the repair stage, and a second repair round").
- No run from an empty build folder at this commit (above).
