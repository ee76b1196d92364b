Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and failed,
so that a pass means something. These runs were made on scratch copies under
``build/``, and none of the bad inputs is committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.py``
     - Placed database with one parity macro moved by 20 um and the ring
       macro turned to R0
     - FAIL on macros, keep-outs and ``dout1`` reach
   * - ``tests/run_fifo.sh``
     - Pointers left at their power-up values (the bench did not clear them
       as the top does while both domains are in reset)
     - FAIL at depth 12: entries read that were never written, 24 beats lost
   * - ``tests/run_xprop.sh``
     - Core reset never asserted
     - FAIL, control outputs unknown
   * - Top-level testbench
     - A shim between bench and design flipping one data bit, changing one
       completion LBA, and changing a generation
     - BENCH FAIL for each
   * - Top-level testbench, ``vectors``
     - One expected status changed in a case file
     - BENCH FAIL
   * - ``zae_completion`` stripe-close assertion
     - Budget lowered to 1 (and in Icarus to 4)
     - Fires at the first watched close (every watched close)
   * - ``model/zae_model.py --selftest``
     - A wrong PROGRAM_FAIL expectation
     - AssertionError
   * - Murphi models
     - Commit before a stripe is sealed, a lost ``chrst_mark``, no hold-off
       after a core reset, the mark applied before a sent report
     - Each fails an invariant or deadlocks

The sign-off command's own checks are not tested here.
