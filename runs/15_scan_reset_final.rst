Run 15: scan flush, chain order and four-state reset on 15_eco
==============================================================

Configuration: ``python3 scripts/scan_shift.py FLOW/15_eco.odb --out ...``
and ``python3 scripts/reset_x_check.py FLOW/15_eco.odb --out ...``, both on
the ECO'd database that sign-off judged last. With ``--out`` the cell models read from the typical
Liberty are now made beside the work folder, so neither script writes into ``build/``. ``FLOW`` stands for run 12's flow folder.

The scan script now compares each chain's length in the database with the number of shift edges
the simulation needs to carry the marker from ``scan_in`` to ``scan_out``, and with the flow's
stitching report when one lies beside the database (``reports/scan_chains.txt``). It also writes
``scan_chain_order.txt`` into its work folder for the tester. That file is generated and says so
in its header. It has one line for each flop (chain, clock, position, ``scan_in`` and ``scan_out``
port, instance name), with position 1 loaded from ``scan_in``, so the flop at position p of a chain
of L flops reaches ``scan_out`` after L - p shift edges.

Scan shift
----------

Every one of the 5,616 scan flops of the netlist is on one of the nine chains, and every chain
shifts through exactly as many flops as the database and the stitching report give it:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops in the database
     - as stitched
     - shift edges in simulation
   * - 0
     - ``clk``
     - 656
     - 656
     - 656
   * - 1 to 7
     - ``clk``
     - 657 each
     - 657 each
     - 657 each
   * - 8
     - ``cfg_clk``
     - 361
     - 361
     - 361

::

    PASS coverage       5616 of 5616 scan flops of the netlist on a chain
    PASS order          5616 flops listed in .../scan/scan_chain_order.txt
    PASS stitching      every chain length as stitched (FLOW/reports/scan_chains.txt)
    PASS chain 8        cfg_clk, pattern seen after 361 edges, every bit as shifted in from edge 361 on
    PASS length 8       361 shift edges from scan_in[8] to scan_out[8], 361 flops in the database
    scan shift: 22 passed, 0 failed

The export and Verilator build took 53 s on 4 threads and the flush of 714 edges 0.01 s, one
minute in all.

Four-state reset
----------------

::

    PASS start state    DAC outputs unknown before the resets act (3 of 3 groups)
    PASS cfg_in_ready   0 of 200 samples unknown after 278.1 ns
    PASS cfg_out_valid  0 of 200 samples unknown after 278.1 ns
    PASS dac_valid      0 of 399 samples unknown after 278.1 ns
    PASS dac_i          0 of 399 samples unknown after 278.1 ns
    PASS dac_q          0 of 399 samples unknown after 278.1 ns
    reset x check: 6 passed, 0 failed

Export, Icarus compile and simulation took 23 s.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``--edit tests/cases/scan_chain_cut.tcl`` (shift input of chain 2's 100th flop cut)
     - ``FAIL chain 2`` (pattern never seen, 20 bits differ from edge 657) and ``FAIL length 2``
       (the pattern never arrived), 20 passed, 2 failed
   * - stitching report beside a link to ``15_eco.odb``, with chain 3 given 658 flops
     - ``FAIL stitching  9 chains stitched, lengths differ on chains [3]``, 21 passed, 1 failed
   * - ``--inject tests/cases/reset_x_force.v`` (sign of the I sum held unknown)
     - ``FAIL dac_i  399 of 399 samples unknown after 278.1 ns, first at 283.4 ns``, 5 passed,
       1 failed

What was not checked
--------------------

The flush runs at zero delay with cell models read from Liberty, so it shows the connectivity of
the chains and not their shift timing, which is left to the ``shift`` mode of static timing. No
capture cycle and no test patterns were simulated. The order file stays in the work folder and is
not part of the repository. The tester's copy must be made again from the database that is
released.
