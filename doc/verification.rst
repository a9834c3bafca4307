============
Verification
============

The top-level testbench ``tb/midge_dpd_tb.sv`` drives ``midge_dpd`` through its ports only, as the
crest-factor reduction block, the DAC interface, the observation receiver and an AHB-Lite master would. It was
written from the specification and the interface document, not from the RTL. Every run checks each m_axis
sample of functional mode bit-exactly, and each run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the
first error.

Testbench
=========

The bench runs the three functional clocks at their own periods (813.8, 1017.2 and 2500 ps) with start
offsets that share no edge. Every run but test_mode holds clk_shift low and keeps test_mode and the triggers
at 0. test_se is free in func (*Clocking and test modes*, Modes): capture_train and conflicts hold it at 1
throughout, and the other runs but test_mode at 0. test_mode runs clk_shift at its 10 ns period whenever it shifts or reads the register file in
capture, and stops it in the low phase, as the tester rules require. The clk_tx period comes from the
``+period_ns`` argument that sign-off adds.

- The west stream sends one sample every six clk_tx cycles from a source chosen by the run: the model's
  stimulus, the training stimulus, the check stimulus of a trained set, full-scale corner words or random
  words. Between beats s_axis_tdata carries random data, and obs_tdata does too.
- The output monitor finds, for every m_axis beat, the sample sent LATENCY cycles earlier. LATENCY is taken
  from the first beat, must be at most 32, and must then hold for every later beat. A beat with no sample at
  that distance, a second beat for one sample, or m_axis_tdata changing between beats is an error. Samples
  that got no beat are counted as lost.
- The monitor keeps its own four-tap delay line of accepted samples, cleared by rst_tx_n, and computes the
  expected word with the specification's arithmetic. During a switch it computes the word with the old and
  the new set. A beat must match the old set until the first beat that only the new set explains, and the new
  set from then on, so every switch has exactly one switch point.
- Where the delay line holds consecutive samples of a case file (or reset zeros before its first sample),
  the beat is also compared with the model's expected word from ``tests/cases/``.
- The observation driver answers every m_axis beat with one observation word per chain, 6 D + 1 and 6 D + 4
  cycles after the beat, so the observation of pair index n lands in capture frame D + n. For the training
  stimulus the words come from ``train_obs.hex``. Some runs alternate which chain comes first.
- Every run reads the case files at its start, including the initial working weights
  (``train_init_weights.hex``). A run that trains loads those weights through the WEIGHT window before its
  first training.
- The AHB-Lite master overlaps the address phase of the next transfer with the data phase of the current
  one, so that back-to-back requests meet in the order the interface document describes. It checks that
  every ERROR response takes two cycles with ahb_hreadyout low in the first, and it stops a run after 4000
  wait states.
- A watchdog ends every run with ``BENCH FAIL`` once simulated time passes the run's limit.

The reference arithmetic (features, hidden and output layer, output stage, training, write-back) is in
``tb/dpd_reference_pkg.sv``. Before a run judges the block, the workload run checks it against all ten
expected-output files of the model, and the capture and training run checks its training function against the
model's first training block.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - workload
     - Set 3 loaded through the COEFF window and selected. All 4096 stimulus samples at one sample per frame,
       each beat compared with the model. No sample lost, STATUS clean afterwards. Prints ``FIGURE msps``
       (beats per microsecond at the clk_tx period, from the measured beat rate) and
       ``FIGURE latency_cycles``. This run gives the activity for power, and ``FIGURE stream_start_ns`` and
       ``FIGURE stream_end_ns`` bound the stream for a power window.
     - DR-7 (latency at most 32, constant)
   * - set_switch
     - Five sets, nine switches under traffic at each frame cycle, in the ordinary stretch and in the
       random full-scale stretch. STATUS pending fields read back-to-back after SET_SELECT, and CLEAR_DROP
       refused while the switch holds the tx set channel. A second SET_SELECT while one is pending, a switch
       to the active set, sets 10 and 15, a switch with no sample in the block.
     - DR-4
   * - capture_train
     - The training case of ``tests/cases``: set 1 active, initial working weights, D = 5, capture started
       near stimulus sample 55. Pair index 0 is located, the training window and both ends of every capture
       memory are read back against the model's capture image. TRAIN 0x209 into set 9, STATUS during
       training, working weights against the model, then the check stimulus through set 9 against the
       model's outputs.
     - R2-1 (loop delay alignment)
   * - ahb
     - Reset values of every register, ID, STATUS fields. ERROR (two cycles) for writes to ID and STATUS,
       every size but word, misaligned addresses, twelve unmapped addresses, COEFF window reads and macros 6
       and 7. Transfers with ahb_hsel low, IDLE and BUSY are ignored. WEIGHT window write and read-back of all
       244 weights with sign extension. A COEFF low half alone changes nothing until its high half. CAPTURE
       window rules (idle, filling, full, writes), EVENTS write-one-to-clear, TRAIN refusals. A capture with
       D = 255 and one frame with two chain 0 observations, of which the later must be kept. A second capture
       whose stream stops after 150 samples, which must leave the earlier pair words in every later frame.
     - DR-8
   * - conflicts
     - Every pair of the interface document's table of requests that meet, back-to-back, with the outcome of
       each and STATUS and EVENTS afterwards. Also CAPTURE then CAPTURE, COEFF writes to the active and
       pending sets, requests during training (TRAIN, CAPTURE, COEFF, WEIGHT, CAPTURE window, SET_SELECT of
       another set). Captures with D = 131, three trainings. Two neurons start with the lowest bias and the
       highest magnitude weight, so training moves that weight only a little and its INT8 export saturates.
       The trained sets and final working weights are compared with the bench's training reference.
     - DR-3
   * - reset_tx
     - rst_tx_n alone in mid-traffic with a capture running and a switch pending, released with a sample in
       its first clk_tx cycle. A second reset released together with SET_SELECT, CAPTURE and STATUS in the
       first clk_fab cycle. A training is timed, and the next one is reset 60 ns before its measured end (in
       the write-back). A three-cycle reset right after a switch. Checks
       m_axis silent and zero, capture failed, switch done or failed, the stream resumes with the set STATUS
       shows, a later capture, and every loaded set afterwards.
     - DR-5, R2-3, R2-4
   * - reset_trn
     - All ten sets loaded. A training is timed, a second one is reset 60 ns before its measured end (in the
       write-back), released with WEIGHT, TRAIN, COEFF, CAPTURE window and STATUS accesses in its first
       clk_fab cycle. A WEIGHT read waiting on clk_trn when the reset comes. A CAPTURE and a WEIGHT window
       read each with rst_trn_n swept over 25 clk_trn offsets across the acknowledge, every read ending ERROR
       or OKAY with exactly its word, both outcomes seen. Training failed, capture full, working weights
       loaded again and a later training correct, the stream unaffected, and all ten sets checked afterwards.
       The later training goes into set 8 from the same weights and capture as set 7 but with other DC terms.
       Sets 7 and 8 must differ by more than 16 in some output field in at least 1400 of stimulus samples
       3 to 1535, so that the switch from 7 to 8 can be seen.
     - DR-5, R2-4
   * - reset_fab
     - rst_fab_n alone with set 3 active, during training, during a capture and right after a switch. ID,
       SET_SELECT, STATUS and WEIGHT in the first clk_fab cycle. Sync state until the work in flight
       finishes, the active set and capture state read back, the datapath never changes set, later commands
       taken, sets checked. While sync waits for the capture, rst_trn_n is pulsed. trn must stay down
       (STATUS bit 17) until the capture has passed its last frame, because sync sends no command before
       every channel is idle, and must be up again when sync ends.
     - DR-3, DR-5, R2-3
   * - phase
     - A tvalid at each of the five other frame cycles is dropped and sets STATUS bit 19, which EVENTS bit 19
       clears. The upstream stream moves by two cycles later and earlier (at most two samples lost, then
       bit-exact). Restarts after a pause in another and in the same phase lose nothing.
     - R2-2
   * - fullscale
     - Sets 6 to 9 on the full-scale stretches of the stimulus and on full-scale corner words, compared with
       the model where the delay line matches a case file and with the bench reference everywhere.
     - DR-6
   * - test_mode
     - Pulse counts of 3 (occ_tx) and 4 (occ_trn) are shifted in through test_si[15] after power-up, with
       every reset asserted. In func, set 5 and a checked stream. s_axis_tvalid is then held high, so that
       every frame takes a sample, and capture is entered straight from func. All three resets are asserted
       in capture and must not act. AHB reads of LOOP_DELAY, ID and STATUS clocked by clk_shift must end
       OKAY with their values. Twelve clk_tx triggers must give exactly six m_axis beats (36 pulses), once
       after three and once after four clk_shift cycles in capture, so that a count bit that changes on a
       capture pulse is seen either way. After three clk_trn triggers STATUS still shows tx and trn up.
       test_mode falls with the resets asserted, and a checked stream follows. m_axis_tdata is not judged
       in capture, since the weight operand registers then hold their scan value.
     - tester rules and pulse-count segment of the clocking notes

Where the documents leave a choice, the bench takes the customary one:

- The pending-set field of STATUS (bits 7 to 4) is compared only while bit 8 shows a switch pending.
- LOOP_DELAY is compared in bits 7 to 0 only. A read of the write-only CAPTURE register is not judged.
- The first cycle after a reset is the first rising edge of the domain's clock after its reset pin rises. A
  sample or an access presented at that edge must be treated as if the domain were still down.
- A reset whose effect the documents leave open (a switch pending at rst_tx_n ends either done or failed) is
  accepted either way, as long as STATUS, EVENTS and the stream agree.

Running
=======

``make -f tb/bench.mk bench`` builds the bench with Verilator in ``build/tb`` and runs the runs that
``BENCH_RUNS`` names, printing one line per run. Its default list lacks test_mode, which is run with
``BENCH_RUNS=test_mode``. Sign-off runs all eleven runs from ``design.json``.

Results
=======

The runs below were made through sign-off (``signoff run signoff/midge_dpd.toml -j 3 --only
bench,coverage,mutants``) on the RTL of dbd982a, which is unchanged since 8043626, with the bench that reads
the initial working weights in every run. All eleven runs pass and take 10.7 s of CPU time together, 2.7 s for
the longest (reset_trn). Sign-off reports ``bench_msps`` 204.8 and ``bench_latency_cycles`` 20, and coverage
of 99.1% of lines and 99.0% of branches.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Run
     - Result
     - CPU (s)
     - Remarks
   * - workload
     - pass
     - 0.37
     - 4096 beats, all compared with the model. ``FIGURE msps 204.80``, ``FIGURE latency_cycles 20``.
   * - set_switch
     - pass
     - 0.28
     - 9 switches under traffic with 9 switch points, 1117 of 1120 beats compared with the case files.
   * - capture_train
     - pass
     - 2.04
     - Pair index 0 was training sample 56. Capture image, weights after one and two passes and both
       trained sets match the model.
   * - ahb
     - pass
     - 1.11
     - Wait states seen: register write 1, SET_SELECT 1, COEFF low half 1 and high half 6, WEIGHT read 15
       and write 17, CAPTURE window read 8.
   * - conflicts
     - pass
     - 1.44
     - Every pair of the table decided in bus order.
   * - reset_tx
     - pass
     - 1.42
     - The switch pending at the reset ended failed. STATUS showed tx up again in the second transfer after
       the reset, about 5 ns after rst_tx_n rose.
   * - reset_trn
     - pass
     - 2.68
     - A training takes 10.6 us from TRAIN to done. In the reset sweep 8 CAPTURE and 10 WEIGHT offsets ended
       ERROR and the rest OKAY with the right word. Sets 7 and 8 differ by more than 16 in 1533 of 1533
       stimulus samples.
   * - reset_fab
     - pass
     - 0.83
     - trn came up again 34 clk_tx cycles after the capture's last frame.
   * - phase
     - pass
     - 0.09
     - Moving the stream by +2 and -2 cycles lost one and two samples.
   * - fullscale
     - pass
     - 0.28
     - 2076 of 2344 beats compared with the case files, all with the bench reference.
   * - test_mode
     - pass
     - 0.13
     - Six m_axis beats in each series of twelve clk_tx triggers.

The bench was seen to fail on faulty RTL. Each fault below was put into a copy of the RTL, and the runs named
caught it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Caught by
   * - Output stage rounding constant halved
     - workload, ahb, conflicts (first beat differs in the lowest bits)
   * - COEFF write to the pending set not refused
     - conflicts
   * - COEFF write to the active set not refused
     - conflicts
   * - CAPTURE not refused while tx is down
     - reset_tx (CAPTURE in the first cycle after the reset)
   * - INT8 export of a saturating working weight gives 0 in place of 127
     - conflicts
   * - Pair write enable of the fourth capture macro also set for indices 128 to 255
     - ahb (short-stream capture)
   * - Training engine's command reply cleared by rst_trn_n (the RTL before the reply lost its reset)
     - reset_trn (9 reads ended OKAY with zero, at offsets from 1.5 cycles before to 2.5 after the acknowledge)
   * - clk_tx reset synchronizer without its test-mode override
     - test_mode (no m_axis beat in the capture bursts, STATUS shows tx down)
   * - clk_trn reset synchronizer without its test-mode override
     - test_mode (STATUS on clk_shift shows trn down after the clk_trn bursts)
   * - clk_fab reset synchronizer without its test-mode override
     - test_mode (LOOP_DELAY read on clk_shift ends with ERROR)

Sign-off's mutant check in the same run catches 30 of 30 mutants over all modules and 17 of 20 in control
logic. Of the survivors of run 11's draw, test_mode catches the clk_tx reset synchronizer's test-mode
override (23), the clk_fab mux select (26), a pulse-count bit (27) and the segment's shift enable (91), and
reset_fab catches the trn RESTORE let out before the channels are idle (107). Each was seen to fail on its
mutant alone. The capture channel's cancel condition (93) has been proved equivalent in one earlier run and
set aside in another. In this run its proofs ran out of time undecided, so it counts as a survivor. In both
sign-off runs of release 1.0 (run 16) it was proved equivalent, and the draw caught 18 of 20 in control logic,
with 95 and 106 surviving.

Three control mutants survive. None shows at a port, so no better test exists for them:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port shows it
   * - 93
     - The capture channel's source reports a cancel also when its acknowledge is already seen
       ('!ack_seen' stuck at 1)
     - Its acknowledge and the tx up level fall on the same clk_tx edge and pass synchronizers of equal
       length, so clk_fab never sees the one without the other.
   * - 95
     - trn_writeback ends the write-back in the first cycle of its last slot ('item == last_item' stuck at 1)
     - The word not written is row 6T + 5 of macro 5, which holds zeros. The datapath never loads it and the
       COEFF window cannot be read. Training also reports done two clk_trn cycles early, which clk_fab sees
       only through two synchronizers, so a bound on the training time tight enough to catch it would test
       their phase and not a documented rule.
   * - 106
     - trn_engine selects the backpropagation operands also in the idle steps 24 to 27 and 38 to 41
       ('count >= 7'd42' stuck at 1)
     - The products of those steps reach the accumulator and are dropped, because steps 28 and 42 restart
       it and no result is loaded or written in between.

Since the scan enable became test_se qualified by test_mode, two mutants of the draw over all modules survive
as well, and the check catches 28 of 30 there (bar 85%) and 17 of 20 in control (bar 70%). Both act only in
scan shift. Before, each sat on the test_se net that
``[[inserted]]`` holds at 0 and was set aside. No test was added for them. The netlist's scan enable is
exercised by ``make scan-sim``, which shifts every chain through the AND gate, but that is not a mutant kill.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no bench run shows it
   * - 25
     - lane 7's W1 ring clock gate loses its test enable (stuck at 0 at the cell's SE pin)
     - The ring then holds still during shift instead of turning. The test_mode run reads no working weight
       after a shift.
   * - 27
     - the scan-enable gate's test_se input stuck at 0
     - The segment then never shifts and keeps its start value. The mutant runs start from all ones, which
       gives 3 clk_tx pulses per trigger, the count that the test_mode run loads and checks at m_axis. The
       clk_trn count differs (3 for 4), but no port of that run shows it. From a random start
       (``+verilator+rand+reset+2``, seed 2) the test_mode run fails on it, with 8 m_axis beats for 6.

Signoff's gatesim ran every run on the synthesized and the final netlist of run 11, from three random starts and
from all ones. All passed but reset_trn, which failed on both netlists from the random starts seed1 and seed2
(``switch to set 8 not seen on m_axis``, after the reset sweep) and passed from seed3 and from all ones. The
bench failed in the same way on the RTL under gatesim's options, so the fault was in the bench. Only
capture_train read ``train_init_weights.hex``. The runs conflicts, reset_tx, reset_trn and reset_fab loaded the
unread array as working weights and as the reference's start, which is all zeros in a plain run and random values
in a gate-level start. From seed1 and seed2 both trainings of reset_trn gave sets with the same outputs, so the
switch from set 7 to set 8 could not show. From zeros the two sets differed by at most 16 in every stimulus
sample, which passed the switch check but proved little.

Every run now reads the file at its start, and reset_trn checks that sets 7 and 8 are far enough apart. With
the read taken out again, that check failed from zeros, from all ones and from seed1 and seed2 (``sets 7 and 8
differ by more than 16 in only 0 of 1533 stimulus samples``). With the read in place, capture_train,
conflicts, reset_tx, reset_trn and reset_fab passed on the RTL from seed1 to seed3 and from all ones, with
gatesim's plusargs on the bench's own Verilator build, and sets 7 and 8 differed by more than 16 in 1526 to
1533 of 1533 samples.

The test_mode run and the extended reset_fab run came later than that gatesim. They were first run on the final
netlist of run 11 with gatesim's own build and starts (seed1 to seed3 and all ones), outside sign-off, and
passed. On the netlist the shift at the start of test_mode moves every chain, and the resets that follow it
clear the state that the rest of the run depends on.

Gatesim has since run with the current bench inside sign-off. On run 16 (release 1.0) all 22 items passed: the
11 runs (workload, set_switch, capture_train, ahb, conflicts, reset_tx, reset_trn, reset_fab, phase, fullscale
and test_mode) on the synthesized and on the final netlist, each from seed1, seed2, seed3 and all ones. No
gatesim row is left in signoff/pending.

The scan shift simulation (``make scan-sim``, tb/scan_shift_tb.sv) traces the 16 chains from the final netlist,
holds them to the stitch report, shifts a pseudo-random load through every chain and unloads it after each of
four captures with 1 to 4 pulses on each PLL clock. On run 11 it checked 142,120 bits and passed. Its must-fail
run (``make test-scan-sim``) swaps two scan inputs and ties one scan enable low, and the check names both.

Release 1.2: clip flags
=======================

Release 1.2 is checked with release 1.1's testbench and its own patch, applied to the copy of the sources that
the ECO builds. The patch adds the clip flags to the bench's reference and monitor, a check of the flags in
every STATUS read, and one run, clip, so sign-off runs twelve. The ID checks of ahb, reset_fab, test_mode and
clip expect 0x4D440102. The model reports per sample which chains the output stage clamped, and ``make cases``
logs the counts per set without changing a case file. No case file was added, because the clip run makes its
stimulus inside the bench.

Expected flags
--------------

The reference marks a chain as clamped in a beat when the value inside the output stage's 16-bit saturation
lies outside the 16-bit range for its I or Q output. The monitor keeps an expected flag per chain from the
beats it judges, with these rules:

- A clamped beat sets its chain's flag at the clk_tx edge that ends the beat.
- An EVENTS write with bit 20 or 21 that ends OKAY is a clear of those chains. We take its clk_tx edge to lie
  after the start of its OKAY cycle and at most three clk_tx cycles after the end of that cycle. A clamped beat
  that ended before the OKAY cycle began is therefore cleared, and one that ends more than two clk_tx cycles
  after the OKAY cycle keeps the flag set. Between the two either outcome is allowed.
- rst_tx_n clears both flags and cancels a clear still on the channel.
- A beat that no set explains, or a beat the monitor does not judge (test_mode's capture bursts), leaves the
  flag open.

Every STATUS read in every run compares bits 20 and 21 with the expected flags, once the expected value has
held for two clk_fab cycles before the read's address phase and no clear is still in its window. An open flag
takes the value that such a read shows. Each run prints how many comparisons it made and how many clamped
beats the reference saw on each chain.

The clip run uses two sets of its own: the identity shortcut, no network and a DC term of +12,000 on the I
outputs and -12,000 on the Q outputs (set 4), or -11,000 and +11,000 (set 5). An output word is then its input
plus the DC term, so a word can be placed exactly at its limit or one past it. The background words stay below
20,000 in magnitude and never clamp. The bench places its own words at chosen stream positions.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks for the flags
   * - workload
     - Both flags low at output 1534, since set 3 clamps nothing in the first stretch of the stimulus. At the
       end each flag is set exactly when the reference clamped its chain. The model clamps set 3 from sample
       1536 on, in 513 samples on chain 0 and 192 on chain 1, so both flags end set. The run adds one STATUS
       read inside the power window.
   * - set_switch, capture_train, ahb, conflicts, fullscale
     - The flags in every STATUS read, on the ordinary and full-scale stretches of sets 1 to 9 and on random
       streams. The clear of bit 19 is refused while a switch holds the tx set channel, as in release 1.1.
   * - reset_tx, reset_trn, reset_fab
     - The flags in every STATUS read, across each reset and its sync, with the streams of release 1.1.
   * - phase
     - Writes of EVENTS bit 19 alone leave the clip flags as they are.
   * - test_mode
     - ID in capture, and flags low after the resets that follow capture.
   * - clip
     - ID, flags low after power-up and in the background stream. In each of sets 4 and 5, all four words at
       their limits (0x7FFF or 0x8000, not clamped) set nothing, and each word one past its limit sets its own
       chain's flag alone, which a clear of that chain resets. Both chains in one beat, a clear of chain 0
       leaving chain 1 set, a clear with no flag set, and clears while every beat clamps chain 1 (the flag is
       set again). STATUS read zero, one and two clk_fab cycles after the OKAY cycle of a clear, the last of
       which must show it. Bits 19 to 21 written together clear the drop flag and both clip flags. A clear
       behind a clear, and SET_SELECT behind a clear, both accepted after more wait states. A clear behind
       SET_SELECT refused with ERROR, EVENTS switch done and the flag left set. A clear with EVENTS bit 4 also
       clears that event. A sweep of 36 clears around a lone clamped beat, with offsets from -6.8 to +5.2 clk_tx
       cycles between the end of the OKAY cycle and the end of the beat, each judged by the rule above, with
       both outcomes and every range of offsets required. Every third clear names chain 0 alone, and chain 1
       must stay set. Then each reset alone in mid-traffic: rst_trn_n leaves the flags (read during and after
       it) and a clear in its first clk_fab cycle is taken. rst_fab_n leaves them, a clamp during the reset is
       shown in the first cycle after it, where a clear is refused, the flags are shown again after sync, and a
       clear in flight when the reset falls still clears. rst_tx_n clears both flags, a clear in its first cycle
       is refused, and a clear cancelled by rst_tx_n leaves the channel free for the next one.

Where the documents leave a choice, the bench takes these:

- The clear's window counts from the start of the OKAY cycle. The RTL takes the clear at a clk_tx edge 0.06 to
  0.87 ns before the end of the OKAY cycle, so a window that starts at the end of the OKAY cycle would fail it.
- A clear or SET_SELECT on an idle tx set channel takes one wait state. One behind a clear waits until the
  channel is idle again, and the bench holds that count only to more than one.
- The flags are compared two clk_fab cycles after the expected value last changed, which covers both
  synchronizer stages and the clear's window.

Results
-------

The runs below were made on the patched RTL with the bench's own Verilator build (``tb/bench.mk``'s options),
not through sign-off. All twelve pass in 11.5 s of CPU time together, 2.7 s for the longest (capture_train).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Run
     - Result
     - CPU (s)
     - Remarks
   * - workload
     - pass
     - 0.59
     - 513 and 192 clamped beats on chains 0 and 1, both flags set at the end, 16 flag comparisons.
   * - set_switch
     - pass
     - 0.29
     - 141 and 18 clamped beats, 34 comparisons.
   * - capture_train
     - pass
     - 2.68
     - 28 and 22 clamped beats, 18 comparisons.
   * - ahb
     - pass
     - 0.71
     - 706 and 262 clamped beats, 19 comparisons.
   * - conflicts
     - pass
     - 1.85
     - No clamped beat, 30 comparisons.
   * - reset_tx
     - pass
     - 1.29
     - No clamped beat, 48 comparisons.
   * - reset_trn
     - pass
     - 2.04
     - 34 and 1 clamped beats, 289 comparisons.
   * - reset_fab
     - pass
     - 1.10
     - 3 and 1 clamped beats, 5110 comparisons (the sync waits poll STATUS).
   * - phase
     - pass
     - 0.13
     - No clamped beat, 48 comparisons.
   * - fullscale
     - pass
     - 0.44
     - 1710 and 768 clamped beats, 22 comparisons.
   * - test_mode
     - pass
     - 0.12
     - 20 comparisons.
   * - clip
     - pass
     - 0.26
     - STATUS showed a clear from the second cycle after the OKAY cycle, not before. Clears back to back took
       4 and 6 wait states. The sweep cleared the flag up to an offset of -1.18 cycles and kept it from -0.70.

The new checks were seen to fail on faulty RTL. Each fault below was put into a copy of the patched RTL, and
the runs named caught it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Caught by
   * - Release 1.1's RTL (no flags, old ID)
     - every run but conflicts, reset_tx and phase (ID, flag comparisons, clip)
   * - Flags never set
     - workload, set_switch, capture_train, ahb, reset_trn, reset_fab, fullscale, clip
   * - Flags not sticky (loaded with the beat's clamp)
     - the same eight runs
   * - Chains swapped
     - set_switch, ahb, reset_trn, reset_fab, clip (one chain only)
   * - Q words ignored
     - reset_trn, reset_fab, clip (output 1 clamped)
   * - A word of 0x7FFF or 0x8000 counted as clamped
     - clip (every word at its limit)
   * - Clamp tested on 15 bits in place of 16
     - capture_train, ahb, conflicts, reset_tx, reset_trn, reset_fab, phase, clip
   * - Clamp tested on 14 bits
     - workload (flags set by output 1534), clip
   * - Clamp not gated by the beat
     - ahb, conflicts, reset_tx, reset_trn, reset_fab, phase
   * - Clear regardless of the mask
     - clip (chain 1 after a clear of chain 0)
   * - Clear mask bits 20 and 21 swapped
     - clip (cleared after one chain's clamp)
   * - Clear sent only for bit 19
     - clip
   * - Clear toggles the flags
     - clip (clear with no flag set)
   * - Clear applied four clk_tx cycles late
     - clip (STATUS two cycles after the OKAY cycle, bits 19 to 21, sweep offsets 2.19 to 2.83 cleared)
   * - Flags not reset by rst_tx_n
     - test_mode, clip (STATUS right after a tx reset)
   * - Clear not refused while a switch is pending
     - set_switch, clip
   * - Clear not refused while tx is down
     - clip (clear in the first cycle after a tx reset)
   * - Clear refused while trn is down
     - clip (clear in the first cycle after a trn reset)
   * - STATUS hides the flags in sync
     - clip (STATUS right after a fab reset)
   * - STATUS hides the flags while trn is down
     - reset_trn, clip (during a trn reset)
   * - A third synchronizer stage on the flags
     - clip (STATUS two cycles after the OKAY cycle)

One fault passes every run: a clear that wins over a clamped beat in its own cycle. It moves the sweep's
boundary by exactly one clk_tx cycle, so that the six writes at offsets -0.70 to -0.20, which met the beat in
the clear's cycle, cleared the flag in place of keeping it. Both outcomes lie inside the documented window, and
no port shows the clear's clk_tx cycle more exactly, so no port test can tell the two designs apart. A mutant
that inverts this priority will survive for the same reason.

Release 1.3: read-back and own checks
=====================================

The locked bench cannot tell whether the register file sends QUERY after its sync state, since no register
value changes. ``tests/sync_readback/sync_readback_tb.sv`` drives ``ahb_regs`` alone, answers every channel
four cycles after its request and counts the tx set commands for 4,000 clk_fab cycles after reset
(``make sync-readback-sim``, in CI and among the own checks of ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Expected
     - Release 1.3
   * - idle
     - both domains up, capture idle
     - one QUERY, nothing else
     - 1 QUERY
   * - running
     - the capture runs for the first three read-backs
     - four QUERY
     - 4 QUERY
   * - tx_down
     - clk_tx down until RESTORE
     - one RESTORE, no QUERY
     - 0 QUERY, 1 RESTORE

``make test-sync-readback-sim`` applies ``tests/cases/sync_readback/armed.patch``, which restores release
1.2's armed read-back, to a copy of the RTL. The tx_down run then counts 285 QUERY commands and fails. A SET_SELECT
written in the first cycle after the sync state is not tested.

``make mode-select-delay`` now fails when a path from test_mode or test_se to a controller's clock mux exceeds
its 2 ns bound, and ``make test-mode-select-delay`` shows it failing against a 10 ps bound on the same
database. The floorplan check's spare items (count and mix, placement, ties, pitch) fail on the damaged copy
of ``make test-check-floorplan`` (*Midge-DPD floorplan*, section Spare cells).
