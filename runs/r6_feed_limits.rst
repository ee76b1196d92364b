r6: feed nets cut at 240 fF and two-row trunk guides
====================================================

r6 is run r5's placement (its synthesis, floorplan and placement results and
stamps, copied into a new build folder) taken by commit c72c343 from the tree
stage, with 6 threads for the tree stage and global route and 8 for detailed
routing. The changes from r5 are the tree stage's cut of co-located trunk
loads at 240 fF (feed and step nets), the two-row met5 guides of the
horizontal trunk nets, and a corrected comment on the test-input bound
(review findings C1, C2, C3 and C7). The views script fix of 4345b8b was
pulled in before the hand-off views, and the sign-off ran as
``signoff run signoff/zae.toml -j 8 --record`` with r5's pending list.
Detailed routing with its antenna rounds took 76 minutes.

Tree and routing
----------------

The tree stage built 516 trunk nets (r5: 511), 925 leaf buffers and 2,196
gate copies. Post-tree repair ended at -1.621 ns on 15 endpoints and global
route repair at -0.010 ns on 5. Global routing placed 18,167 diodes and the
detailed router's rounds 21 more. The detailed router ended with no
violation in its own check (r5: one met5 spacing fault).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r5
     - r6
   * - setup at ss in ``func``
     - -0.261 ns, 17 endpoints, TNS -2.552 ns
     - -0.304 ns, 60 endpoints, TNS -9.31 ns, worst
       ``u_completion/entry_failed[11]`` to ``u_completion/committed[22]``
   * - transition at ss
     - 3,112 pins over, worst 1.164 ns
     - 3,245 pins over, worst 1.174 ns at diode pins
   * - antenna
     - 1 net, ratio 1,451
     - the same net, ratio 1,440
   * - rtl, clocks, routing
     - pass
     - pass
   * - hand-off views
     - failed at the ss model (script fixed since)
     - written and read back by ``make -j2 views``; ss model against flat
       timing: setup -0.304 (written -0.304), TNS -9.310

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - core insertion at ss
     - 4.576 ns
     - 4.413 ns
   * - core skew at ss
     - 1.073 ns
     - 0.996 ns
   * - trunk pins over 0.40 ns at ss
     - 410, worst 0.641 ns at east spine cell inputs
     - 428, worst 0.618 ns at drop cell inputs of column 14 (east end)
   * - register clock pins over 0.22 ns at ss
     - 0
     - 0 (``ch_clk``: 5)
   * - signal nets with met5 wire
     - 282
     - 282
   * - ``ch_clk`` insertion and skew at ss
     - 1.780 and 0.448 ns
     - 1.754 and 0.430 ns

Cutting the feed nets at 240 fF moved the worst trunk pins from the feed
nets' loads to the east spine nets' loads, and took 0.16 ns off the
insertion and 0.08 ns off the skew. The spine nets' loads stand apart, so the
190 fF estimate applies to them, yet their far drop inputs reach 0.62 ns: the
estimate (0.155 fF per um on a straight trunk through the median) is too low
for the routed nets. The two-row guides did not keep the router on met5.
Several feed nets still run most of their length on met3, one entirely::

    ztrunk_core_fe_7_net           28     24  met1 15.2, met2 52.1, met3 1259.0, met4 12.9
    ztrunk_core_fw_3_net           29     19  met1 28.5, met2 18.0, met3 1065.8, met5 172.0
    ztrunk_core_fe_2_net           24     29  met1 2.3, met2 18.5, met3 98.2, met4 32.6, met5 1163.8

So the router leaves the guides of some nets altogether, which route guides
alone cannot prevent. This is the second attempt on the trunk layers (the
global router's layer range in r4, own guides of one and then two rows in r5
and r6); fixed trunk wiring drawn in the tree stage is the remaining way.

Setup got worse by 0.04 ns and 43 endpoints, all in the completion tracker's
``committed`` update and the gate copy enables, with the same placement; the
difference comes from the new trunk and the routing, and no repair runs after
detailed routing. Scan shift (``SCAN PASS 8 chains``) and the four-state run
(``XPROP PASS``) passed.

.. image:: r6_routed.png

Not done
--------

- No repair after detailed routing (the scripted repair stage is still being
  written and was not run).
- The spine nets' load estimate was not corrected.
