===================
Run 16, release 1.0
===================

Release 1.0 is commit b426c79. Run 16 is one ``make signoff`` at that commit in a fresh clone of the repository
with no build folder: every stage under make at 8 threads and detailed routing and the ECO at 12, then
``signoff run signoff/midge_dpd.toml --record`` and the project's own checks. Once the final stage had written
its database, ``signoff run signoff/midge_dpd.toml --release --out build/signoff_release`` ran on it beside
the rest of ``make signoff``.

b426c79 differs from the commits of run 15 only in a comment of the ECO script. Every stage key up to the
detailed route is run 14's, and the ECO's key changes with the comment alone.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
   * - ``make signoff``, its ``signoff run --record``
     - SIGNOFF PASS
     - 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   * - ``make signoff``, own checks
     - pass
     - scan-sim, test-scan-sim, clock-checks, test-clock-checks, occ-sim, fourstate-sim; make exit 0
   * - ``signoff run --release``
     - SIGNOFF PASS
     - 28 passed (record 19 of 19 against runs/signoff.csv); not applicable: lock, frozen, antenna, rebuilt,
       levels, faults

Reasons for the checks not applicable: the configuration freezes nothing (frozen); the kit has no antenna rules
(antenna); no rebuilt view is listed (rebuilt); no macro is a hardened block with a layout and no netlist
(levels); no project fault is listed (faults); ``--record`` writes runs/signoff.csv and does not compare it
(record, first run only). The clone has no lock to compare, so lock is not applicable in both runs;
``signoff lock`` in the working repository at b426c79 printed LOCK PASS (0 of 1 locked files missing or
changed).

Stage times
===========

.. list-table:: Stage end times of ``make signoff``, from its start at 21:33 (h:min)
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis, scan, floorplan, power grid
     - 0:03
     - 3 min
   * - global placement, placement
     - 0:17
     - 15 min
   * - clock trees
     - 0:31
     - 13 min
   * - global routing, func and the other modes
     - 0:59
     - 29 min
   * - detailed route (12 threads)
     - 2:09
     - 69 min
   * - ECO, with its new detailed route of every signal net (12 threads)
     - 3:34
     - 86 min
   * - final stage, fill and GDS
     - 3:44
     - 10 min
   * - signoff and own checks
     - 4:22
     - 38 min

The release run took 24 min beside the own checks.

Figures
=======

Every recorded figure of both runs equals run 15's (runs/12-eco.rst); the only figures that differ are the
mutant draw and the bench's run time.

.. list-table:: Run 16, signoff unless named (ps unless named)
   :header-rows: 1

   * - Figure
     - ``make signoff``
     - ``--release``
   * - setup, func and capture, SS
     - +15.7 (clk_trn; clk_tx +18.3)
     - +15.7
   * - hold, func and capture, FF
     - +4.8
     - +4.8
   * - hold, shift, SS / TT / FF
     - +23.8 / +12.1 / +4.8
     - +23.8 / +12.1 / +4.8
   * - worst clock-pin slew at TT (limit 60)
     - 43.0
     - 43.0
   * - clk_tx insertion / skew, func and capture (``make clock-checks``)
     - 327.5 / 61.2
     - not run
   * - clk_trn insertion / skew, func and capture
     - 345.8 / 73.0
     - not run
   * - SLVT share / starting utilization / core aspect
     - 7.1% / 54.8% / 1.600:1
     - not run
   * - power at SS / IR drop
     - 122.7 mW / 2.84% (17.9 mV)
     - 122.7 mW / 2.84%
   * - placed cells / cell area
     - 60,975 / 9,531 um2
     - 60,975 / 9,531 um2
   * - wire length / router markers
     - 451,524 um / 0
     - 451,524 um / 0
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 99.0%
     - 99.1% / 99.0%
   * - scan shift (``make scan-sim``)
     - 16 chains, 10,450 scan flops, 146,032 bits checked
     - not run

The control survivors of this draw are 95 (the write-back's last word) and 106 (the training operand select),
in both runs; 93, a survivor of run 15's draw whose proof was undecided there, was proved equivalent in both.
Neither survivor shows at a port (doc/verification.rst, section Results).

``make mode-select-delay`` on the same final database: 172.6 to 356.3 ps from test_mode and 373.1 to 447.7 ps
from test_se to the controllers' clock muxes at SS, against tester rule 1's 2 ns, the same as on run 15.

Hand-off views
==============

``make -j4 views RUN="run 16"`` passed on run 16's final database: the SDC of each mode at SS and FF read back
with check_setup clean, Liberty for func and capture at SS and FF (one corner a session), the netlist with 297
ports and 10,450 scan flops, the LEF with 297 signal pins on M4 and M5 where the floorplan puts them, VDD and
VSS on M7 and obstructions over M1 to M7, and the GDS at the LEF's size with the twelve register files as
empty abstract cells. ``make test-views`` then caught every planted fault, and ``make integration-doc RUN="run
16"`` wrote doc/integration.rst's tables, equal to run 15's but for the run's name. Insertion handed off at SS,
func, minimum / mean / maximum at the registers: clk_tx 232.5 / 267.5 / 307.2 ps (register files up to 327.5),
clk_trn 231.7 / 279.3 / 341.4 ps (register files up to 345.8), clk_fab 162.9 / 183.9 / 207.9 ps.

Reproduction
============

Run 16 repeats run 14 and run 15 exactly at these thread counts. Every report written up to the end of the
first global-route session, the func one (46 files, compared while the later sessions ran), is byte for byte
run 14's. The ECO's log up to its detailed route differs only in run times, and the ECO adds the same 22 cells.
The final DEF (without its header), the final netlist, the SPEF (without its date) and both pictures equal
run 15's.

What failed or went unchecked
=============================

- The lock was not compared inside the clone, which has none; ``signoff lock`` ran in the working repository
  instead.
- The output buffers and the segment's second clock buffer are still built by the ECO only, not by placement
  and the clock-tree stage.
- clk_trn keeps 4.2 ps under its 350 ps insertion cap, not the 20 ps planned.
- Timing at the register files, power and IR drop rest on the register files' typical-only Liberty and are
  estimates.
- The block's static drop takes 2.84% of the 3% limit, which leaves the top level's grid 0.16%.
