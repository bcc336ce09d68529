Run 14: memory faults against the BIST fail bits
================================================

Configuration: the bench's new run ``+test=bist_fault`` on the RTL, built with sign-off's bench
command line in a work folder of our own, and on the netlist of ``15_eco`` twice, once with
sign-off's gate-level command line (its flattened netlist of ``15_eco`` and its model file, read in
place) and once with ``python3 scripts/bist_fault.py FLOW/15_eco.v --out
...``. The bench run ``+test=bist`` was repeated in every build, and on the RTL all eleven other
runs as well. ``FLOW`` stands for run 12's flow folder.

The existing ``bist`` run starts BIST on healthy memories, so it only sees fail bits that rise when
they should not. A fail bit that never rises went unseen, and sign-off's mutant check left two such
mutants alive: ``u_bist.bist_clear`` stuck at 1 in the fail logic of table 2, and
``g_channel[4].u_channel.u_delay_ram.bist_fail`` stuck at 0.

How the fault is planted
------------------------

A small checker is bound into every instance of the kit's two SRAM macros and reaches the
behavioural model's array by its instance name (``i_SRAM_2P_behavioral_bm_bist.mem_arr`` in the
delay lines, ``i_SRAM_1P_behavioral_bm_bist.memory`` in the tables). Each checker finds its channel
from its own path, which contains ``g_channel[N].u_channel.u_delay_ram.u_macro`` (or
``u_table_ram``) in the RTL and in every netlist we compile. The bench holds the stuck value by
writing the cell on every falling edge of the macro's clock, since Verilator cannot force an element
of an unpacked array. Reads happen on rising edges only, so every read sees the stuck value.

We did not name the array by a path from the bench. Sign-off's gate-level build renames the macros
to ``\u_g_channel[0].u_channel.u_delay_ram.u_macro``, while ``15_eco.v`` keeps
``\g_channel[0].u_channel.u_delay_ram.u_macro``, and the mutant check compiles a Yosys netlist of
the RTL. A path that doesn't resolve stops the compile of the whole bench, and a path chosen by a
define would leave sign-off's own runs without the fault. The binding needs neither, and the bench
reports an error unless it finds exactly one model for the memory it plants in.

The run plants one fault at a time, starts BIST through ``BIST_CTRL``, polls ``BIST_STATUS``
until ``DONE`` and compares the whole word, reads it again 200 cycles later, and clears the cell.
A last run without a fault must read ``DONE`` alone. ``+fault=delay4`` (or any other memory) runs
one memory, and ``+plant=none`` or ``+plant=MEMORY`` is the bad input.

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - bit
     - stuck at
     - ``BIST_STATUS`` expected
   * - delay line 0
     - 0
     - 0
     - 1
     - 0x0000_0106
   * - delay line 1
     - 511
     - 31
     - 0
     - 0x0000_0206
   * - delay line 2
     - 200
     - 30
     - 1
     - 0x0000_0406
   * - delay line 3
     - 77
     - 15
     - 0
     - 0x0000_0806
   * - delay line 4
     - 300
     - 29
     - 1
     - 0x0000_1006
   * - table 0
     - 255
     - 63
     - 0
     - 0x0001_0006
   * - table 1
     - 0
     - 0
     - 1
     - 0x0002_0006
   * - table 2
     - 128
     - 32
     - 0
     - 0x0004_0006
   * - table 3
     - 31
     - 47
     - 1
     - 0x0008_0006
   * - table 4
     - 254
     - 7
     - 0
     - 0x0010_0006
   * - none
     -
     -
     -
     - 0x0000_0002

Bits 31 and 30 of the delay words carry no sample data, but the march writes and compares them, so
they are included.

Results
-------

::

    [272297.4 ns] fault in delay line 4, word 300 bit 29 stuck at 1
    [338403.1 ns] delay4: BIST_STATUS 00001006 as expected, done within 7933 cycles of the start
    [476164.3 ns] fault in table 2, word 128 bit 32 stuck at 0
    [542270.0 ns] table2: BIST_STATUS 00040006 as expected, done within 7933 cycles of the start
    [746136.8 ns] no fault: BIST_STATUS 00000002 as expected, done within 7933 cycles of the start
    BENCH PASS

The 7,933 cycles include the polling step of 250 cycles. The ``bist`` run still measures 7,719
cycles from the start to the first waiting response.

.. list-table::
   :header-rows: 1

   * - build
     - build time
     - ``bist_fault`` (747 us)
     - ``bist`` (112 us)
   * - RTL, sign-off's bench command line
     - 3 s Verilator, 3:08 C++ at -O1
     - PASS, 0.46 s
     - PASS, 0.08 s
   * - ``15_eco``, sign-off's gate-level command line, all-ones start and seeds 1 to 3
     - 33 s Verilator, 3:04 C++ at -O1
     - PASS in all four, 9.0 to 9.4 s
     - PASS in all four, 1.3 to 1.4 s
   * - ``15_eco.v``, ``scripts/bist_fault.py`` (cells from the typical Liberty)
     - 83 s, C++ at -O0
     - PASS, 22.5 s
     - PASS, 3.4 s

On the RTL the other ten runs (workload, virus, latency, modes, tables, core_reset, cfg_reset,
correction, backpressure, scan_reset) also passed with the new bench.

Bad inputs
----------

Every bad input made the run fail with the one error expected, on the RTL and, where run, on the
netlist:

.. list-table::
   :header-rows: 1

   * - plusargs
     - error
   * - ``+fault=delay4 +plant=none``
     - ``delay4: BIST_STATUS 00000002, expected 00001006``
   * - ``+fault=delay4 +plant=delay3``
     - ``delay4: BIST_STATUS 00000806, expected 00001006``
   * - ``+fault=table2 +plant=table1``
     - ``table2: BIST_STATUS 00020006, expected 00040006``
   * - ``+fault=table2 +plant=delay2``
     - ``table2: BIST_STATUS 00000406, expected 00040006``
   * - ``+plant=none`` (all ten memories)
     - ten errors, one for each memory

A copy of ``15_eco.v`` with the D input of ``g_channel[4].u_channel.u_delay_ram.bist_fail$_SDFF_PP0_``
tied low, the netlist form of the second surviving mutant, passes ``bist`` and fails
``bist_fault``::

    FAIL bist_fault     BENCH FAIL, 1 errors, 10 BIST results as expected, 27 s: ERROR at 338403.130 ns
                        (clk cycle 40610): delay4: BIST_STATUS 00000002, expected 00001006
    PASS bist           BENCH PASS, 0 errors, 4 s
    bist fault: 4 passed, 1 failed

Outside sign-off's bench
------------------------

With the binding in ``tb/drfm_tb.sv`` and the run in the bench list, sign-off's design check failed::

    fail bench/inside: 2 places where the bench reaches inside the design:
         tb/drfm_tb.sv:80 bind RM_IHPSG13_2P_512x32_c2_bm_bist, tb/drfm_tb.sv:81 bind RM_IHPSG13_1P_256x64_c2_bm_bist

The bench that sign-off builds may not reach inside the design, so the checkers and their ``bind``
lines moved to ``tb/drfm_fault_probe.sv``, which only ``scripts/bist_fault.py`` compiles, and the
run left the bench list. The script now builds the RTL as well (``python3 scripts/bist_fault.py
rtl``) with our own clock-gate model and the kit's SRAM models, and ``make bist-fault`` runs it on
the RTL and on the final database. On the RTL it reads::

    PASS bist_fault     BENCH PASS, 0 errors, 11 BIST results as expected, 3 s
    PASS bist           BENCH PASS, 0 errors, 1 s
    PASS removed        bad input +fault=delay4 +plant=none: BENCH FAIL, the expected error seen
    PASS moved          bad input +fault=table2 +plant=table1: BENCH FAIL, the expected error seen
    bist fault: 4 passed, 0 failed

The RTL starts from zero registers, as sign-off's bench does. With random starting values the delay
lines' port collision assertion fired at 4 ns, before the first reset, since it is held off only
while the core reset is asserted. That is a limit of the assertion, listed here and left as it is.

Because the run is outside sign-off's bench, sign-off's mutant check still counts the two mutants on
the fail bits as survivors. The own script shows the netlist form of one of them caught (above).

What was not checked
--------------------

Sign-off's mutant and coverage checks were not run again, so the two mutants are not yet shown
caught by sign-off itself. Only stuck-at cells were planted. Coupling, transition and address
faults were not modelled, and neither was a fault that shows on one port of a delay line only,
because the kit's two-port model keeps a single array. The first C++ compile of the RTL bench
stopped after 64 s with ``Terminated`` and no other message, and the same command then completed.
