============================================
Function checks: surviving mutants and tests
============================================

We ran signoff's function group on the RTL once the testbench passed every run (about 693f2ca), with
``--only mutants``. It took 255 s.

::

    FAIL  mutants      1 of 2 items passed, 255 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table:: Survivors over all modules
   :header-rows: 1

   * - Mutant
     - Place
     - Diagnosis
   * - 6
     - trn_writeback, INT8 export, positive clamp
     - no training case drove a working weight above the INT8 range
   * - 24
     - capture_mem, pair macro write enable
     - every capture wrote all 512 pair words, so an extra write to macro 2 was always overwritten later
   * - 23, 25, 26, 27
     - cdc_reset test-mode override, ring clock-gate test enable, clk_fab gate, pulse-count segment
     - test-mode logic, which the functional bench never reaches

Two of these were real gaps in the bench. The capture run now includes a capture with a short stream, which
must leave the earlier words of the later pair macros as they were, and the training case clips two neurons so
that the INT8 export saturates in both directions. Each new test was seen to fail on its mutant.

At d24f2fe the configuration holds test_se at 0 as an inserted input, so the ring clock-gate mutant (25) is
set aside as one that shows only when a clock gate's test pin rises. The other test-mode survivors stay. The bench runs with test_mode and test_se held at 0, because sign-off also runs
it on the scan netlist, where shift would scramble the state. The controller simulation and the four-state
simulation cover that logic instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants, all
     - Mutants, control
     - Coverage, lines
     - Coverage, branches
   * - about 693f2ca
     - 24 of 30 (fail)
     - 15 of 20
     -
     -
   * - CI at d24f2fe
     - 27 of 30
     - 15 of 20
     - 98.1%
     - 97.5%

The same five control mutants survive in both runs, 15 of 20 caught against a bar of 14: the pulse-count
segment's shift condition (test mode again), the capture channel's cancel path, the write-back's last-word
condition (the last word of macro 5 is all zero and never read by the datapath, so no port shows it), a
training operand select and the trn restore during the clk_fab sync state.
