Run r28: tree transition at the route stage
===========================================

Run r28 ran ``make layout`` of 60afecb (release 1.4's inputs) from an empty
build folder on twelve threads. It was stopped on purpose when the skew
stage began, so its last database is the route stage's ``5_route.odb``; the
skew stage, the repair rounds and sign-off did not run on it. It was run to
read the ``core_clk`` tree pins over the SDC's clock path limit of 0.40 ns,
which the slew items ``zae:electrical:slew/func/ss_100C_1v60`` and
``zae:electrical:slew/shift/ss_100C_1v60`` name.

Parasitics: SPEF of ``5_route.odb`` written by the extraction of
``flow/eco.tcl`` (the max rules for ss, the min rules for ff, and the
nominal rules for tt, which the flow does not extract), not by sign-off.

Clock check
-----------

``scripts/check_clock_tree.tcl 5_route.odb --spef-dir DIR`` (3 min 27 s),
excerpt of its summary. The skew is over since the skew stage did not run.

.. code-block:: text

   zae:electrical:slew/func/ss_100C_1v60: 98 tree pins over 0.40 ns, worst 0.4783 ns at ztrunk_core_d14n_55/A
   zae:electrical:slew/func/tt_025C_1v80: no tree pin over 0.40 ns
   zae:electrical:slew/func/ff_n40C_1v95: no tree pin over 0.40 ns
   zae:electrical:slew/shift/ss_100C_1v60: 98 tree pins over 0.40 ns, worst 0.4783 ns at ztrunk_core_d14n_55/A
   zae:electrical:slew/shift/tt_025C_1v80: no tree pin over 0.40 ns
   zae:electrical:slew/shift/ff_n40C_1v95: no tree pin over 0.40 ns
       func ss_100C_1v60 core_clk: 36 buffer pins over 0.40 ns, worst 0.4783 ns at ztrunk_core_d14n_55/A
       func ss_100C_1v60 core_clk: 62 gate pins over 0.40 ns, worst 0.4483 ns at u_stage0/g_entry[3].u_gate/u_cell_zc37/CLK
       func ss_100C_1v60 core_clk: skew 0.925 ns over 0.6 ns
   check_clock_tree: FAIL (6 problems)

The count (98) is the one that the build of 60afecb elsewhere reported for
each mode; its worst pin is the same, with 0.4702 ns there.

Tree nets with pins over 0.36 ns
--------------------------------

``scripts/tree_slew_probe.tcl`` with the ss SPEF (func mode, aged derate,
bound 0.36 ns) lists 28 nets with 189 load pins over 0.36 ns. Excerpt,
worst first (slope at the worst load, driver's output slope, net load,
loads, farthest load from the driver in Manhattan distance, wire by layer
in um):

.. code-block:: text

   0.478 ztrunk_core_seo_17_net  clkinv_16 at (3733, 763) out 0.351 ns, 326 fF, 8 loads, farthest 1084 um; met1 183, met2 105, met3 887
   0.448 ztrunk_core_d14s_24_net clkbuf_16 at (4780, 836) out 0.327 ns, 221 fF, 5 loads, farthest 702 um; met1 24, met2 713, met3 389, met4 11
   0.438 ztrunk_core_d14s_38_net clkbuf_16 at (4777, 845) out 0.399 ns, 254 fF, 10 loads, farthest 545 um; met1 23, met2 277, met3 388, met4 343
   0.437 ztrunk_core_d14n_45_net clkbuf_16 at (4777, 719) out 0.427 ns, 274 fF, 9 loads, farthest 713 um; met1 7, met2 49, met3 494, met4 600
   0.432 ztrunk_core_d14s_19_net clkbuf_16 at (4780, 831) out 0.314 ns, 211 fF, 5 loads, farthest 832 um; met1 30, met2 780, met3 331
   0.412 ztrunk_core_seo_26_net  clkinv_16 at (3733, 758) out 0.382 ns, 352 fF, 8 loads, farthest 1140 um; met1 30, met2 60, met3 1027, met4 103, met5 35
   0.386 ztrunk_core_fe_1_net    clkinv_16 at (2500, 763) out 0.352 ns, 321 fF, 4 loads, farthest 1282 um; met1 16, met2 65, met3 1284, met4 31

Reading
-------

- All 28 nets are at the east end: the east outer spines
  (``ztrunk_core_seo_*``, driven from x of about 3,740 um, loads up to
  1,140 um away, 316 to 352 fF), the drops of column 14
  (``ztrunk_core_d14n_*`` and ``ztrunk_core_d14s_*``, at x of about
  4,730 to 4,790 um, loads up to 850 um away) and one east feed.
- The spine inverters' output slope is already 0.35 to 0.38 ns; the rest
  is the wire's. Every spine over the bound is at least 1,060 um long, and
  several run mostly on met3.
- The worst drop nets of column 14 reach gate copies of ``u_stage0`` and
  ``u_stage3`` 550 to 850 um from the drop, several with more met2 than
  met3 or met4 wire, and their buffers give 0.31 to 0.43 ns at the output.
- A mend needs shorter east spines or drops nearer their loads, which
  changes the tree stage; the insertion delay of release 1.4 (3.947 ns for
  4.0 ns) leaves no room for another level of the tree. Nothing was built
  to test such a change.
