r7: repair after routing, and the trunks routed first
=====================================================

r7 is a clean build of the block from synthesis in a new build folder at 8
threads, started at d0dc1fb and brought forward by ``git pull`` between
stages to d4c9809, the commit that built its final database. The stage
stamps show which inputs each stage used, and every stage ran once on the
inputs of d4c9809, with two exceptions that this record gives below: the
global route was kept when the stamps were split (its inputs are equal at
both commits), and the detailed route ran twice. Its synthesis, placement,
tree and global route repeat r5 and r6 (the global route's wire length,
6,726,644 um, and its 18,167 diodes are r6's to the unit).

The new stage is the repair on the routed database (``flow/eco.tcl``, make
target ``eco``, 5_4_eco), which final now starts from. It extracts the routed
wires with sign-off's rule decks, repairs slew, capacitance and setup with a
wire model fitted to the routed wires, places only the new and resized
cells, destroys the wires of the changed nets, freezes the clock trunks and
routes again with antenna rounds, then extracts again and reports both modes.

Detailed routing took 72 minutes in one pass with met5 open (its own check
went from 53,931 violations to 0 in 12 iterations, then five antenna rounds),
and left 280 signal nets with met5 wire and the net ``u_parity/net27931``
over the antenna rule, as in r6.

Trunk-first routing, tried and dropped
--------------------------------------

The first attempt of this run routed the trunk nets alone before every other
net (commits c1e6c0e to fef90d5). The pre-route hook disconnected the cell
pins of the 53,661 other nets and set their guides aside, routed the 516
trunk nets on met1 to met5 with antenna rounds of their own, froze their
wires behind a FIXED segment and gave the flow's route the other nets on
met1 to met4. On r6's global route the trunk pass took 577 s at 4 threads.
Two router limits were met on the way: a net marked special still has its
guides read (DRT-0218) and stops the writer (DRT-0300), and every guide is
checked against the layer range, a frozen net's too (DRT-0155). The global
router had given 484 signal nets a met5 guide, which were moved to met3.

The second pass then stalled::

    [INFO DRT-0199]   Number of violations = 58651.
    ...
    [INFO DRT-0199]   Number of violations = 833.
    Viol/Layer        mcon   met1   met2   met5
    Cut Spacing          1      0      0      0
    Metal Spacing        0    186      3      2
    Short                0    635      0      6

It went from 58,651 violations to 817 by iteration 9 and held there, where
r6 reached 0 in 13 iterations. The violations are met1 shorts and spacing
errors at cell pins. The trunk pass had put 13.8 mm of trunk wire on met1
over the cells, and the frozen wires took the access of the pins below them.
The run was stopped and routed again in one pass with met5 open, as r6 was
(0202bfc). Without li1 and met1 guides on the trunk nets the trunk pass left
6.0 mm on met1 (branch ``trunk-first-pass``, 82a5ab8). Run beside r7 on the
same global route at 4 threads, its second pass went from 58,533 violations
to 1,324, 527, 391, 362, 341 and 306 after nine iterations, the same stall
at a lower level, and was stopped. This is the fourth attempt on the trunk
layers, after the global router's layer range (r4) and own guides of one and
two rows (r5, r6).

Repair after routing
--------------------

The repair stage (d4c9809, a snapshot of the script while it was being
debugged on r6's routed database) took 51 minutes at 8 threads. It added 406
cells and resized 403, destroyed 1,180 wires, routed them again with the
trunks frozen, and ran three antenna rounds (30 nets, then 2, then 1). Its
own summary, with parasitics extracted by sign-off's rule decks::

    eco:   before   setup  -0.309 ns (TNS   -9.523)  hold  0.007 ns  slow slew  3208
    eco:   repaired setup   0.058 ns (TNS    0.000)  hold  0.007 ns  slow slew     3
    eco:   after    setup   0.050 ns (TNS    0.000)  hold  0.004 ns  slow slew    47 cap   1
    eco:   after    shift mode: setup   2.941 ns  hold  0.004 ns
    eco:   detailed route violations 0, antenna nets 1, open nets 0
    eco: 1 frozen trunk nets had lost their copy by the end of routing: ztrunk_core_d4s_3_net

Sign-off
--------

The sign-off ran as ``signoff run signoff/zae.toml -j 8 --record`` with r6's
pending list, after ``make -j2 layout views``; scan shift and the four-state
run ran beside it, the project's checks after it. Its verdict is SIGNOFF
FAIL, with 23 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - r6
     - r7
   * - setup at ss in ``func``
     - -0.304 ns, 60 endpoints
     - +0.050 ns (FAIL only because r6's pending row had nothing left to
       fail)
   * - hold, every corner and mode
     - +0.040 ns at ff
     - +0.036 ns at ff
   * - transition at ss
     - 3,245 pins over
     - 47 pins over, worst 0.807 ns at a diode on the ``din0`` buffer
       input of ``u_parity/u_odd_b1``; 1 pin over capacitance,
       ``u_completion/u_ring_lo/u_macro/dout1[0]`` at 28.8 fF for 27.56
   * - antenna
     - 1 net
     - the same net, ratio 1,439.5
   * - routing, drc, lvs
     - pass
     - FAIL: 118 router rule errors, 107 drc errors (96 of m5.2 and 11 of
       m4.2) and 3 shorts, every one between a signal net and a trunk net
   * - power, drop
     - 181.8 mW, 1.10%
     - 182.4 mW, 1.11%
   * - port skew, clocks
     - 0.474 ns, pass
     - 0.480 ns, pass

The shorts are ``u_completion/ring_rd_addr[5]`` with
``ztrunk_core_swo_14_net`` on met1, ``u_mapper/net25143`` with
``ztrunk_core_d1s_22_net`` on met1, and ``net34002`` with
``ztrunk_core_d4s_3_net`` on met2. The router had ripped up parts of frozen
trunk nets despite their FIXED start (it stripped one of its copy
altogether) and routed signals through the gap, and its spacing to the
frozen double-width wires was not held. The stage then put the trunks'
routed wires back, which the router never checked. A likely reason for the
spacing errors is that the router reads a frozen wire at the layer's default
width rather than at the trunk's double width, which was not verified.

Commit 91715f0 added a last detailed route with nothing frozen, so that the
router would see the wires that are kept, and the stage was run again on
r7's routed database (10:00 to 10:55, 55 minutes, the same figures as
above). That last route found no violation at its first iteration and
changed nothing, while the router's own ``check_drc`` on the result marks 9
shorts among 136 markers, against no short among 123 markers on the routed
database before the stage (most markers in both are li1 spacing marks that
sign-off does not report). So the router cannot mend in a later pass what it
does not see as a violation, and the change was taken out again (5c1cd5b).
The sign-off of that second result was not run.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - core insertion and skew at ss
     - 4.413 and 0.996 ns
     - 4.424 and 1.013 ns
   * - trunk pins over 0.40 ns at ss
     - 428, worst 0.618 ns
     - 420, worst 0.625 ns
   * - trunk report
     - 10,703 problems
     - 10,707 problems
   * - signal nets with met5 wire
     - 282
     - 347 (the repair stage opens met5 to the 569 nets whose guides use it)
   * - utilization by the plan's definition
     - 46.07%
     - 46.04%

Scan shift (8 chains) and the four-state run passed. The picture shows the
final layout, as r6's does.

.. image:: r7_routed.png

Not done
--------

- The routed layout breaks drc, lvs and routing, so r7 is not a candidate
  for release. Ways still open: route the repaired nets with the trunks
  left as ordinary wires and check the trunks' pins and wires after, or
  destroy and route again every signal net that the router's
  ``check_drc`` pairs with a trunk net.
- Neither trunk-first route was run to the end.
- 47 slew pins remain, because the changed nets come back from routing
  slower than the repair's estimate, and there is no second round yet.
