r4: net repair in the tree stage
================================

r4 is r3's placement (its synthesis, floorplan and placement results and
stamps, copied into a new build folder) taken by ``make signoff`` at commit
39e8d1b from the tree stage on, with 8 threads. The one change from r3 is the
tree-stage net repair: a buffer tree for every signal net of more than 64
loads and a buffer on each output port driven from logic. Its sign-off ran
against the pending list and configuration of e72dd96, pulled in before the
sign-off step. The tree stage, global route and detailed route with its
antenna rounds took about 95 minutes, and the sign-off run 43 minutes.

Sign-off
--------

SIGNOFF FAIL: 23 checks pass, routing and antenna fail, and rtl, slack,
clocks, electrical and record are open on their pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - r3
     - r4
   * - setup at ss in ``func``
     - -0.032 ns, 2 endpoints
     - -0.233 ns, 5 endpoints (gate copy enables in ``u_alloc``), TNS
       -0.705 ns
   * - hold, worst corner
     - +0.071 ns
     - +0.080 ns
   * - skid enables of ``u_relay_ack``
     - 31.6 ns
     - met (tree of two levels)
   * - ``scan_out`` port buffers
     - 3 missing
     - met
   * - transition at ss
     - 1,579 pins over
     - 1,167 pins over, worst 7.05 ns at the second level of a new fanout
       tree, whose weak original driver feeds it over a long wire
   * - register clock slew at tt
     - 209.8 ps, 542 pins
     - 181.0 ps, 515 pins
   * - sign-off clock figures
     - latency 3.585 ns, skew 0.835 ns
     - latency 3.549 ns, skew 0.877 ns, port skew 0.473 ns
   * - structure
     - 4 unread reserved inputs
     - pass (now listed)
   * - routing
     - clean
     - 1 met4 short at ``u_parity/u_even_b3``'s SRAM
   * - antenna
     - clean
     - 2 nets into ``u_ring_hi`` ``din0`` pins
   * - drc, lvs
     - clean
     - clean
   * - IR drop, power
     - 0.96%, 171.1 mW
     - 0.96%, 171.2 mW

Project checks
--------------

Core clock insertion 4.218 ns and skew 0.935 ns at ss over every register
and SRAM clock pin; 193 trunk pins over 0.40 ns (worst 0.577 ns) and 2,142
register clock pins over 0.22 ns. The trunk report finds 6,449 problems,
utilization is 50.25% and 288 signal nets have met5 wire. Scan shift passes through all 8 chains.
The four-state run passes.

What r4 decided
---------------

The net repair removes the skid enable's 31.6 ns transition and the missing
port buffers. Its top level must not be left on the original driver: the
next change is a strong buffer at the root of each new tree. The setup and
routing differences between r3 and r4 come from a different route of the
same placement; they show how little margin the gate copy enables and the
SRAM inputs have.
