===============
Training engine
===============

The training engine (trn_engine, on clk_trn) runs the training of the specification's Training section on the
working weights, reads the capture memory for it and writes the trained set into the coefficient memory. It
also carries out the other commands of the trn channel. The arithmetic is the one of the specification, bit
for bit, so the Python model gives every working weight and every written word of a run.

The engine has eight lanes. Lane h owns hidden neuron h: its 24 W1 weights, B1[h] and the four W2[o][h]. Lanes
0 to 3 also own the output o = h, with DC[o] and the two shortcut weights of that output. Each lane has a
signed 16 x 16 multiplier, a 35-bit accumulator and the stages that turn a product into a weight update, so a
lane either accumulates a sum of products or updates one weight per cycle.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk, rst
     - in
     - 1
     - clk_trn and its synchronous reset, active high
   * - scan_enable
     - in
     - 1
     - scan enable (test_se in test mode), opens the clock gates of the W1 rings in shift
   * - cmd_valid
     - in
     - 1
     - command presented by the channel, with cmd_op, cmd_addr and cmd_data held
   * - cmd_op, cmd_addr, cmd_data
     - in
     - 3, 12, 64
     - command fields
   * - cmd_ready
     - out
     - 1
     - the command is taken in a cycle with cmd_valid and cmd_ready high (combinational from cmd_valid and cmd_op)
   * - cmd_done
     - out
     - 1
     - one-cycle pulse when the command has finished
   * - cmd_reply
     - out
     - 32
     - reply, valid with cmd_done and held until the next command is taken
   * - up
     - out
     - 1
     - set by RESTORE, cleared by rst
   * - busy_training
     - out
     - 1
     - high from the take of TRAIN to its cmd_done
   * - cap_ren, cap_raddr
     - out
     - 6, 7
     - capture memory read enable per macro and shared row, registered
   * - cap_rdata
     - in
     - 384
     - capture memory read data, {macro 5, ..., macro 0}
   * - coef_wen, coef_wmacro, coef_waddr, coef_wdata
     - out
     - 1, 3, 6, 64
     - coefficient memory write, registered

Lanes
=====

A lane is a pipeline of six stages after the issue stage. We issue one operation per lane and cycle and send
the controls of later stages down a pipeline in the engine, so a lane keeps no state of the schedule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0, issue
     - operand A from the lane (ring head, its other weights, dh, a << 6, e, or W2[o][h] gathered from lane h);
       operand B from a bus shared by all lanes (feature x[i], a[h] << 6, e[o], oI, oQ, 1 or 2)
   * - 1, partial products
     - radix-4 Booth rows with the sign extension folded into one constant row, reduced to sum and carry rows
       of 35 bits
   * - 2, accumulate
     - sum and carry added to the running sum or to a start value (B1 << 8, DC << 13 plus 4096, or zero),
       kept as two 18-bit halves with the carry between them held for a cycle
   * - 3, resolve
     - the held carry added into the upper half, giving the 35-bit sum
   * - 4, results
     - a[h] and d[h], or e[o], or dh[h] from the sum; for an update, the step v >>> (s - 1) clamped to 18 bits and
       the old weight read
   * - 5, update sum
     - (2 w + 1 + step) >>> 1, which equals w + rnd(v, s) for s >= 1
   * - 6, write
     - saturation to 16 bits and the weight write

Every update of the specification is a product v and a rounding shift s. We choose the operands so that one
shift by s - 1 serves all of them, and s - 1 is the learning-rate shift k plus a base.

.. list-table::
   :header-rows: 1

   * - Update
     - Operands
     - Shift s - 1
   * - W1[h][i]
     - dh[h] x x[i]
     - k + 10
   * - B1[h]
     - dh[h] x 1
     - k
   * - W2[o][h]
     - e[o] x (a[h] << 6)
     - k + 16
   * - DC[o]
     - e[o] x 2
     - k
   * - S[c][r][0], S[c][r][1]
     - e[o] x oI[c], e[o] x oQ[c]
     - k + 16

The step is clamped to the 18-bit range because any larger step saturates the weight in the same direction.
The output stage is computed in Q.28, with a[h] << 6 as operand so that the network sum needs no shift of
its own. Lanes 4 to 7 do the same work as lanes 0 to 3 in the output steps, and their results are not used.

Working weights
===============

Each lane holds its 24 W1 weights in a ring of 24 words. The ring shifts by one word per cycle while it walks,
and every walk is 24 shifts, so the ring is back at its home position after each walk. Lane h presents
W1[h][j] at its head in walk cycle j. An update issued in walk cycle j reads the old weight four cycles later
at ring position 20 and writes the new weight six cycles later into position 17. The update walk of one
sample is followed directly by the forward walk of the next sample (or by a flush walk), which reads every
updated weight at the head after its write.

The ring has its own clock gate (clock_gate) with the shift as enable, which is the one gate level that the
clk_trn tree allows for the weight banks. Its flops need no hold logic. Odd positions hold the complement of
their weight, so every flop takes the inverted output of the next one and the ring has no logic between flops.

The other weights are plain registers with a write enable: W2[0..3][h] and B1[h] in every lane, DC[o],
S[c][r][0] and S[c][r][1] (o = 2 c + r) in lanes 0 to 3. The working weights are not reset.

Working-weight index i of the specification maps to the lanes as follows.

.. list-table::
   :header-rows: 1

   * - Index
     - Lane
     - Place
   * - 0 to 191
     - i / 24
     - ring word i mod 24
   * - 192 to 199
     - i - 192
     - B1
   * - 200 to 231
     - i mod 8
     - W2[(i - 200) / 8]
   * - 232 to 235
     - i - 232
     - DC
   * - 236 to 243
     - (i - 236) / 2
     - S0 for even i, S1 for odd i

A WEIGHT_READ or WEIGHT_WRITE of a W1 weight walks all rings once. The read takes the head of the lane in walk
cycle i mod 24, and the write replaces the weight at position 17 in walk cycle (i + 6) mod 24.

Sample schedule
===============

A sample takes 78 cycles. The table gives the issue steps of one sample. Every control is decoded from the
step counter and registered, so it reaches the lanes one cycle after its count.

.. list-table::
   :header-rows: 1

   * - Count
     - Lanes
     - Operation
   * - 0 to 23
     - all
     - forward walk: acc[h] = (B1 << 8) + sum of W1[h][i] x x[i]
   * - 28 to 37
     - 0 to 3
     - output o: (DC << 13) + 4096 + sum of W2[o][h] x (a[h] << 6), then S[c][r][0] x oI and S[c][r][1] x oQ
   * - 42 to 45
     - all
     - backpropagation g[h] = sum of W2[o][h] x e[o], with the W2 of before the update
   * - 46 to 49
     - all
     - W2[o][h] updates, o = 0 to 3
   * - 50 to 52
     - 0 to 3
     - DC, S0 and S1 updates
   * - 53
     - all
     - B1 update
   * - 54 to 77
     - all
     - update walk of W1

The gaps wait for a result: a[h] is ready four cycles after the last forward issue, e[o] four cycles after the
last output issue, and dh[h] four cycles after the last backpropagation issue, in time for the B1 update. The
pair word of sample n (the targets) is read at count 1 and the observation pair of sample n + 1 at count 8.
At count 77 the feature history shifts and the observation of sample n + 1 becomes the current one.

Features
--------

The features come from the observation capture by the feature function of the specification, in three
registered stages. The history holds the 24 features of the four taps and shifts once per sample. The raw
observation pair of the current sample (oI, oQ of both chains) is kept for the shortcut terms. The targets
are the pair word of the sample, read from capture macro n / 128, row n mod 128.

Passes and flush walks
----------------------

A training run starts with a flush walk of 24 cycles, which reads observation samples 0 to 3 and fills the
history for sample 3. After sample 130 another flush walk completes the writes of the last update walk, brings
the rings home and refills the history for the next pass. The flush after the last pass is followed by the
write-back.

.. list-table:: Cycle counts
   :header-rows: 1

   * - Part
     - Cycles
   * - sample
     - 78
   * - pass (128 samples and a flush walk)
     - 10,008
   * - first flush walk
     - 24
   * - write-back
     - 352
   * - TRAIN, take to cmd_done
     - 10,008 x passes + 379 (10,387 for one pass, 160,507 for 16 passes)

At 983.04 MHz one pass takes 10.2 us.

Write-back
==========

After the last flush walk the engine writes the 36 words of the target set T in slot order t = 0 to 35, one
word per coef_wen pulse. Slots 0 to 29 are macro t mod 5 of row 6 T + t / 5, and slots 30 to 35 are macro 5 of
rows 6 T to 6 T + 5.

.. list-table::
   :header-rows: 1

   * - Slots
     - Word
     - Cycles each
   * - 0 to 23
     - W1q bytes of neuron t mod 8, group t / 8, read from that lane's ring as it walks eight words
     - 11
   * - 24, 29, 35
     - zero
     - 3
   * - 25 to 28
     - W2q[t - 25][b] for b = 0 to 7, one byte from each lane
     - 11
   * - 30 to 34
     - side row t - 30, four 16-bit fields
     - 7

The bytes are shifted into coef_wdata from the top, so the first byte read ends in bits 7 to 0. Each export
byte is sat(rnd(W, 8), 8), that is the upper byte of W plus bit 7, saturated. Only rows of the target set are
written, and no word is written twice.

Commands
========

While up is low, cmd_ready is high only for RESTORE. While a command runs, cmd_ready is low. cmd_done comes the
stated number of cycles after the cycle in which the command is taken, and cmd_reply is cleared when a command
is taken.

.. list-table::
   :header-rows: 1

   * - Op
     - Command
     - Action
     - cmd_done after
     - Reply
   * - 0
     - RESTORE
     - sets up
     - 1
     - 0
   * - 1
     - TRAIN
     - training and write-back of target cmd_data[3:0], cmd_data[7:4] + 1 passes, shift k = cmd_data[11:8]
     - 10,008 x passes + 379
     - 0
   * - 2
     - COEF_WRITE
     - one word on the coefficient write port, coef_wen in the cycle after the take
     - 1
     - 0
   * - 3
     - WEIGHT_WRITE
     - working weight cmd_addr[7:0] = cmd_data[15:0]
     - 26 for W1, 3 otherwise
     - 0
   * - 4
     - WEIGHT_READ
     - working weight cmd_addr[7:0]
     - 26 for W1, 3 otherwise
     - the weight, sign-extended
   * - 5
     - CAPTURE_READ
     - capture macro cmd_addr[10:8], row cmd_addr[7:1], half cmd_addr[0]
     - 4
     - the 32-bit half word
   * - 6, 7
     - none
     - nothing
     - 1
     - 0

An index above 243 or a macro above 5 never reaches the engine, because clk_fab refuses it.

Reset
=====

rst returns the engine to idle with up low, busy_training low, cmd_reply zero and no read or write enable. It
takes effect on the next clock edge, so a write-back stops after the word that is on the bus in that cycle,
and only rows of the target set can have changed. cmd_ready stays low during the reset and in the first cycle
after it, then RESTORE is taken.

The working weights are not reset, and a reset while the engine is idle leaves them as they are. A reset in the
middle of a walk (training, or a WEIGHT_READ or WEIGHT_WRITE of a W1 weight) stops the rings away from home,
so every W1 weight then sits at another index. Software must load the working weights again after a clk_trn
reset that interrupted a training run or a working-weight access.

Timing
======

Synthesis with the project's Yosys and ABC settings (ABC delay target 814 ps) and static timing on the SS
Liberty at 1017.2 ps, with 30.5 ps setup uncertainty, 5% OCV derate, ideal clocks and no wires, give the
figures below. The inputs are taken 100 ps after the clock edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst arrival (ps)
     - Slack (ps)
   * - issue (operand registers)
     - 695
     - 275
   * - partial products
     - 755
     - 215
   * - accumulate
     - 886
     - 92
   * - resolve
     - 611
     - 359
   * - results (error)
     - 883
     - 96
   * - step shift
     - 746
     - 233
   * - update sum
     - 861
     - 110
   * - weight write (other weights, ring)
     - 426, 389
     - 552, 582
   * - features, third stage
     - 819
     - 151
   * - weight read register
     - 749
     - 219
   * - control, capture reads, write-back
     - 561 or less
     - 408 or more

ABC maps the wide adders as ripple carries up to its own delay target, which does not count clock-to-output,
setup, derate or uncertainty, so the worst paths sit close to 814 ps of logic whatever their width. With a
target of 500 ps the same RTL gives at least 330 ps of slack on every path, with 15.1% SLVT cells instead of
8.0%. We kept the adders of each stage to about 18 bits so that a lower target can close the domain with margin
for wires.

The engine is 29,693 cells after synthesis, of which 6,801 are flops and 8 are clock gates. The working
weights take 3,904 flops, the eight multipliers about 6,500 cells.
