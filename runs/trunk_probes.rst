Trunk probes t1 to t9
=====================

What was run
------------

``scripts/trunk_probe.tcl`` builds the clock trunks of ``flow/hooks/trunk.tcl``
on run r1's placed database (``3_place.odb``; the commits after r1 changed
routing settings only, until the scan enable tree of a627d8c), legalizes the new cells, routes
globally with the project's global-route settings and prints, at ss with the
aged derate in ``func`` mode, the input arrival and worst output slew of each
trunk level and the arrival at every register and SRAM clock pin, split into
gated registers, ungated registers and SRAM pins. Parasitics are the global
router's estimates, which do not see the double-width rule. Each probe ran
with four threads (t7 with two) in about four minutes, outside the flow; none
repairs timing, so the figures are the tree alone.

Results
-------

Latencies in ns from the ``core_clk`` port at ss; slews in ns.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Gated registers
     - Ungated registers
     - SRAM pins
     - Worst trunk slew
   * - t1
     - r1's trunk with the gated leaves connected to their gate
     - 3.391 to 6.108
     - 3.205 to 3.872
     - 3.228 to 3.757
     - 0.447 (spine)
   * - t2
     - gated drops at the leaf centres, gates fed from the middle
     - 8.908 to 10.846
     - 8.819 to 9.408
     - 8.807 to 9.298
     - 0.785 (feed; 57 feed nets, 89 root cells)
   * - t3
     - gates beside the spine cells, gated drops beside the gate
     - 3.427 to 5.431
     - 3.165 to 3.920
     - 3.209 to 3.809
     - 0.550 (step)
   * - t4
     - gated drops at the leaf centres, buffers beside the gate
     - 3.456 to 4.348
     - 3.054 to 3.799
     - 3.065 to 3.694
     - 0.497 (step)
   * - t5
     - gates cloned at the drop level, at most 40 fF each
     - 3.271 to 4.025
     - 3.072 to 3.901
     - 3.229 to 3.792
     - 0.548 (feed)
   * - t6
     - clones at most 50 fF and 8 leaves (commit f55101e)
     - 3.129 to 4.077
     - 3.252 to 3.923
     - 3.374 to 3.662
     - 0.505 (feed)
   * - t7
     - t6 with loads that stand together cut at four, and a 160 fF limit
     - 3.419 to 4.310
     - 3.512 to 4.043
     - 3.505 to 4.010
     - 0.493 (spine; 223 spine, 76 feed, 24 step and 6 root cells)
   * - t8
     - gates cloned at the leaf level, at most 15 registers and 50 fF a copy
     - 3.377 to 3.893
     - 3.241 to 3.772
     - 3.283 to 3.712
     - 0.483 (spine); 0.302 at gated register clock pins
   * - t9
     - t8 with at most 12 registers and 40 fF a copy
     - 3.306 to 4.123
     - 3.171 to 3.994
     - 3.159 to 3.959
     - 0.524 (feed); 0.259 at gated register clock pins

What was decided
----------------

- t1 showed that a gate driving all its leaf buffers puts up to 2.3 ns on its
  registers; the tree must give gated registers the same stages as the rest.
- t2 showed that loads which stand together (all the cells of the level below
  stand at one point) must be cut by fanout, not by load: the wire of a
  1.1 mm hop alone passes the 190 fF limit, and cutting by load split every
  level into single loads.
- t3 and t4 kept the gate as an extra stage and left gated registers 0.5 to
  1 ns late. Cloning the gate at the drop level (t5, t6) makes gated and
  ungated registers equal in stages, and a gate copy at about 50 fF is as fast
  as a drop's ``clkbuf_16`` at its limit. t6 went into run r2.
- Run r2 (t6's tree) put the clock gates' enable checks 1.3 ns ahead of the
  registers' clocks, and its worst path at global route was an enable
  (-0.777 ns). t8 moves the gates down to the leaf level: skew 0.65 ns and
  insertion 3.89 ns, the best of the probes, with 1,274 gate copies and the
  enable checked one stage ahead of the registers. Its gated clock pins
  reach 0.30 ns against the 0.22 ns leaf limit. t9's smaller copies spread
  the drops' loads and made skew worse (0.96 ns), so t8 went into run r3.
  The probes do not repair timing, so the enable nets, which now reach up to
  about 20 copies each, were left unbuffered here (worst enable slack
  -15.7 ns in t8 before repair).
- In every probe the root, step and feed levels, whose nets each span about
  1.1 mm, have the worst slews (0.45 to 0.55 ns against 0.40 ns). t7 cut
  their loads to four a net and lowered the limit, and the slews stayed at
  0.43 to 0.49 ns while the latency grew by 0.3 ns: the 1.1 mm of wire, not
  the pins, sets the slew, so only shorter hops (another level) or stronger
  drive would meet 0.40 ns. t7 was not taken. The spread of
  arrivals at the spine inputs (0.27 ns in t6) and at the drop and clone
  inputs adds to the skew, which stays near 0.95 ns in t6.

Not done
--------

No probe repairs timing or routes in detail, and the probes do not see the
double-width rule, so sign-off's extracted figures will differ. Skew under
0.6 ns and trunk slews under 0.40 ns were not reached in any probe.
t8 and t9 ran with two threads.
