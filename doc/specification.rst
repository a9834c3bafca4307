=========================
Midge-DPD specification
=========================

Midge-DPD predistorts two adjacent transmit chains with one small neural network. A sample pair enters from
the crest-factor reduction block every six clk_tx cycles, passes a feature front end, a 40-column MAC array and
an output stage, and leaves for the DAC interface at 204.8 MSPS per chain. A training engine on clk_trn fits a
new coefficient set from a capture of the predistorted pair and of the observation receiver, by indirect
learning, and writes it into one of ten coefficient sets. Software on the AHB-Lite port selects the active set
and starts captures and training.

The network follows *Low Complexity Joint Impairment Mitigation of I/Q Modulator and PA Using Neural Networks*
(Sections III-A and IV). The DC output term corrects LO leakage as in *Recursive learning-based joint digital
predistorter for power amplifier and I/Q modulator impairments*.

This document defines the arithmetic bit-exactly. The Python model in ``model/`` implements it and is the
reference for the testbench. Ports, registers and the outcome of colliding requests are given in
``interface.rst``. Clocking and test modes are in ``clocking.rst``, the floorplan with its sizes in
``floorplan.rst``, and the units' own notes in ``datapath.rst``, ``training.rst`` and ``control.rst``.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Derivation
   * - COLUMNS
     - 40
     - five slices of eight multipliers
   * - Frame
     - 6 clk_tx cycles
     - ceil((192 + 32) / 40) = 6
   * - Sample rate
     - 204.8 MSPS per chain
     - 1228.8 MHz / 6
   * - Features
     - 24
     - 2 chains x 4 taps x (I, Q, magnitude)
   * - Hidden neurons
     - 8
     -
   * - Outputs
     - 4
     - I0, Q0, I1, Q1
   * - Coefficient sets
     - 10
     - six 384-bit rows each, 60 of 64 rows
   * - Capture
     - 512 pair samples, 256 observation samples per chain
     -
   * - Training window
     - 128 samples
     - capture indices 3 to 130

Number formats
==============

All values are two's complement. A format Q.f has f fraction bits, so a value v stands for v / 2^f.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
     - Notes
   * - Input and output I, Q
     - 16
     - Q.15
     - full scale is -1 to 1
   * - Feature I, Q
     - 10
     - Q.9
     - input >>> 6
   * - Feature magnitude
     - 10
     - Q.9
     - 0 to 352, half the scale of I and Q
   * - Weight, hidden and output layer (datapath)
     - 8
     - Q.5
     - INT8, -4 to 3.97
   * - Product
     - 18
     - Q.14
     -
   * - Slice sum
     - 21
     - Q.14
     - eight products, exact
   * - Hidden accumulator
     - 20
     - Q.14
     - saturating
   * - Hidden activation
     - 10
     - Q.9
     - clipped linear
   * - Output accumulator
     - 20
     - Q.14
     - saturating
   * - Hidden bias B1
     - 16
     - Q.14
     -
   * - DC term
     - 16
     - Q.15
     -
   * - Shortcut weight
     - 16
     - Q.13
     - -4 to 4
   * - Working weight W1, W2 (training)
     - 16
     - Q.13
     - INT8 export is the top byte, rounded

The plan gave 24-bit accumulators. The largest hidden sum is 24 x 128 x 512 plus a bias, about 1.6 x 10^6,
so a 24-bit accumulator could never saturate. We use 20 bits, which makes the clamp reachable with large
weights and full-scale inputs and shortens the carry chain in the one-cycle accumulate.

Helper functions used below:

- ``sat(v, n)`` clamps v to the signed n-bit range.
- ``v >>> s`` is an arithmetic right shift (floor division by 2^s).
- ``rnd(v, s)`` is ``v`` for s = 0 and ``(v + 2^(s-1)) >>> s`` otherwise (round half up).

Datapath
========

Features
--------

For each chain c (0, 1) and each input sample (I, Q) the feature unit forms::

    fi = I >>> 6                        # 10 bits, -512 to 511
    fq = Q >>> 6
    ai = |fi|, aq = |fq|                # 0 to 512
    mx = max(ai, aq), mn = min(ai, aq)
    m2 = mx - (mx >>> 3) + (mn >>> 1)
    fm = max(mx, m2) >>> 1              # 0 to 352

``fm`` is an approximation of half the magnitude of (fi, fq), with a peak error of 3.2% above a magnitude of
128 and 4.8% below. Its largest value is 352, at (-512, -512). It is never
negative, so it fits the signed 10-bit operand at any input, full scale included (review finding DR-6).

A four-tap delay line per chain keeps the features of samples n, n-1, n-2 and n-3 (tap k = 0 is the current
sample). The delay line shifts once for each accepted sample, and a frame without a sample leaves it as it
is. The feature vector has 24 entries, indexed ``i = 12 c + 3 k + j`` with j = 0 for I, 1 for Q and 2 for the
magnitude. After reset the delay line holds zeros. Group g (0, 1, 2) is features 8g to 8g+7.

Hidden layer
------------

For hidden neuron h (0 to 7) and group g the slice job computes the exact 21-bit sum::

    P(h, g) = sum over b = 0..7 of W1q[h][8g + b] * x[8g + b]

The accumulator starts from the bias and takes the three partial sums in group order, saturating after each
add::

    acc = B1[h]                         # sign-extended to 20 bits
    acc = sat(acc + P(h, 0), 20)
    acc = sat(acc + P(h, 1), 20)
    acc = sat(acc + P(h, 2), 20)
    a[h] = sat(acc >>> 5, 10)           # clipped linear, Q.9

Output layer and output stage
-----------------------------

For output o (0 = I0, 1 = Q0, 2 = I1, 3 = Q1)::

    acco = sat(sum over h = 0..7 of W2q[o][h] * a[h], 20)

The output stage adds the shortcut of chain c = o / 2 on the current input sample (I, Q) of that chain, the
DC term, rounds and saturates::

    r  = o mod 2                        # 0 for the I output, 1 for Q
    sc = S[c][r][0] * I + S[c][r][1] * Q            # Q.28
    y[o] = sat((sc + (acco << 14) + (DC[o] << 13) + 4096) >>> 13, 16)

The output accumulator reaches its positive limit only when all eight products are -128 x -512. Its lowest
sum is -523,264, so the negative limit is never reached. The output word is {y[3], y[2], y[1], y[0]} =
{Q1, I1, Q0, I0}. With S[c] the identity matrix (8192 on the
diagonal) and every other coefficient zero the block passes its input through unchanged.

Output clip flags
-----------------

From release 1.2 the block keeps one sticky clip flag per chain in clk_tx, so that system software can back off
the drive of a chain whose predistorted output is being clamped. Output o is clamped in a beat when the value
inside ``sat(..., 16)`` above lies outside -32,768 to 32,767. Chain c owns outputs 2c (I) and 2c + 1 (Q).

- The flag of chain c is set by every beat (m_axis_tvalid high) in which output 2c or 2c + 1 was clamped. It is
  high from the cycle after that beat.
- A CLEAR command that names the flag clears it in the clk_tx cycle in which the command is taken. A clamped
  beat of that chain in the same cycle wins, and the flag stays set.
- rst_tx_n clears both flags. No other reset changes them.

With the identity set and inputs inside the 16-bit range nothing is clamped. The model's sets do clamp on the
full-scale stretch of the workload stimulus: with set 3 over its 4,096 samples, chain 0 is clamped in 513 beats
and chain 1 in 192, first at samples 1536 and 1539, so both flags are set at the end of the workload. On
samples 0 to 1535 every set but 8 and 9 leaves both flags low.

The register files power up with arbitrary content, so the flags can be set by the first beats after RESTORE
with a set that has not been loaded. They carry meaning only once the active set has been written, and
software clears them after loading it.

Schedule
--------

A frame is six clk_tx cycles, numbered 0 to 5. Slot t = 5r + k is slice k in cycle r (r = 0 to 4). The hidden
job of neuron h and group g runs in slot t = 8g + h, so

- slice k in cycle r computes neuron h = (5r + k) mod 8 on group g = (5r + k) / 8, slot 24 is idle,
- each neuron's three jobs fall in three different cycles, so each accumulator takes at most one partial sum a
  cycle,
- in cycle 5 slices 0 to 3 compute the output layer (slice k gives output o = k) of the previous sample, from
  the activation bank, and slice 4 is idle.

Sample n's last hidden job is in cycle 4 of its frame, and its output-layer slot is cycle 5 of the next frame,
so the MAC path can take up to two more pipeline stages without moving the latency by a frame (review finding
DR-7). The latency from s_axis to m_axis is fixed and is given in ``interface.rst``. It is at most 32 clk_tx
cycles.

Coefficient memory
==================

The six macros hold 64 rows of 64 bits each. Set s (0 to 9) uses rows 6s to 6s+5. Rows 60 to 63 belong to no
set. In frame cycle r every macro reads row 6s + r, where s is the set of the sample whose hidden layer runs in
that frame for r = 0 to 4, and the set of the previous sample for r = 5. One read address serves all six macros.

.. list-table:: Row r of a set
   :header-rows: 1

   * - Macro
     - Rows 0 to 4
     - Row 5
   * - 0 to 4 (macro k)
     - byte b (bits 8b+7 to 8b) = W1q[h][8g + b] with h = (5r + k) mod 8, g = (5r + k) / 8; zero for r = 4, k = 4
     - byte b = W2q[k][b] for k = 0 to 3; zero for k = 4
   * - 5
     - side coefficients, four 16-bit fields, field f in bits 16f+15 to 16f
     - zero

.. list-table:: Side coefficients (macro 5)
   :header-rows: 1

   * - Row
     - Field 0
     - Field 1
     - Field 2
     - Field 3
   * - 0
     - B1[0]
     - B1[1]
     - B1[2]
     - B1[3]
   * - 1
     - B1[4]
     - B1[5]
     - B1[6]
     - B1[7]
   * - 2
     - DC[0]
     - DC[1]
     - DC[2]
     - DC[3]
   * - 3
     - S[0][0][0]
     - S[0][0][1]
     - S[0][1][0]
     - S[0][1][1]
   * - 4
     - S[1][0][0]
     - S[1][0][1]
     - S[1][1][0]
     - S[1][1][1]

The datapath never reads the bytes and fields marked zero or rows 60 to 63; training writes them as zero.

Set switching
-------------

The clk_tx domain holds the next set. At the start of every frame (cycle 0) the datapath latches it as the set
of the sample that enters that frame, and the set number travels with the sample. The hidden rows, the hidden
biases, the output-layer row, the DC terms and the shortcut of a sample are all read with that sample's set.
The DC and shortcut registers are double-buffered because they are read in one frame and used in the next.
Every sample is therefore computed with exactly one set (review finding DR-4). A switch takes effect at the
first frame that starts after the command reaches clk_tx, whether or not a sample arrives in that frame. A
SWITCH reaches clk_tx like a CLEAR, 2 to 3 clk_tx cycles after its OKAY cycle begins.

In scan capture the weight operand registers hold their scan-loaded value instead of loading the macro read
data, because the macros' contents are unknown after shift. This lets the at-speed capture test the
multipliers and adder trees with known weights.

Input framing
-------------

The frame counter runs freely from reset. The first s_axis_tvalid after reset sets the phase: the cycle after
it is accepted is frame cycle 0 of that sample's frame. While locked:

- a tvalid in the locked phase is accepted,
- a tvalid in any other cycle is dropped and sets the sticky tvalid-drop status,
- a locked phase with no tvalid releases the lock.

While unlocked, a tvalid in the old phase is accepted at once and locks again. A tvalid in another phase is
taken as a new phase only once two frames have passed since the last accepted sample (two cycle-5 slots without
a sample), so that the samples still in the MAC schedule finish. A tvalid in another phase before that is
dropped. A new phase is therefore taken at the latest two frames after the stream moves (review case: an
upstream restart in another phase).

A set switch applies to the sample accepted in the cycle before the frame start that latches the new set.
Around a change of phase the output slots are not six cycles apart: two slots can fall within six cycles, and
only one of them can carry a sample. A capture frame that starts at such a slot is then shorter than six
cycles, and the capture counts frames by output slots.

The output accumulator clamp of the datapath needs no logic of its own. The shortcut and DC term lies within
2^18 + 2^15 in output units, so whenever the 20-bit clamp would act, the 16-bit output clamp gives the same
word.

Capture
=======

A capture command carries the loop delay D (0 to 255 samples). A capture frame is the six clk_tx cycles that
start with the output slot, the frame cycle in which m_axis_tvalid can be asserted (seven cycles after each
frame cycle 0, so a sample accepted in cycle A leaves in the slot at A + 20). The capture starts at the
first output slot after the command reaches clk_tx, which is capture frame 0. A sample belongs to the capture
frame in which it is seen at the port: the m_axis beat in the frame's first cycle, and an observation sample in
the cycle where obs_tvalid is sampled high.

- Pair: in capture frame p (0 to 511) the m_axis sample, if one is valid in that frame, is written to pair index
  p: capture macro p / 128, row p mod 128, as {Q1, I1, Q0, I0}.
- Observation: a valid observation sample of chain c (obs_tuser) in capture frame D + f (f = 0 to 255) is
  written to observation index f of chain c: capture macro 4 + c, row f / 2, the low 32 bits for even f and the
  high 32 bits for odd f, as {Q, I}. A later sample of the same chain in the same frame overwrites it.
- The capture ends after capture frame 511 and reports done. Since D is at most 255, the last observation
  frame D + 255 is never later than that.

With D set to the loop delay in samples, pair index n and observation index n belong to the same instant at the
PA, so training compares samples of the same instant (review case: a capture with no loop delay compares an
observation with the wrong transmit sample).

Training
========

Training fits the post-inverse of the PA by indirect learning: the network sees the observation and must
reproduce the predistorted pair. It runs in 16-bit fixed point on the working weights.

Working weights
---------------

.. list-table::
   :header-rows: 1

   * - Index
     - Content
     - Format
   * - 0 to 191
     - W1[h][i] at 24h + i
     - Q.13
   * - 192 to 199
     - B1[h]
     - Q.14
   * - 200 to 231
     - W2[o][h] at 200 + 8o + h
     - Q.13
   * - 232 to 235
     - DC[o]
     - Q.15
   * - 236 to 243
     - S[c][r][col] at 236 + 4c + 2r + col
     - Q.13

The plan counted 264 working weights. The network has 244 parameters, so the engine holds 244. Working weights
are not reset. Software loads them through the working-weight window before the first training, and they keep
their values across training runs, so a later run continues from the last fit. The W1 banks are rings that
turn during training and during a working-weight access. A clk_trn reset in the middle of either stops a ring
away from its home position, so after such a reset the working weights are undefined and software must load
them again.

Per sample
----------

Training takes samples n = 3 to 130 of the capture, in order, ``passes`` times. For sample n the features x are
formed as in the datapath from the observation samples n, n-1, n-2 and n-3 of both chains, the target t[o] is
pair sample n, and the observation of chain c at n is (oI[c], oQ[c]).

Forward pass::

    acc[h] = (B1[h] << 8) + sum over i of W1[h][i] * x[i]       # Q.22, 32 bits, never overflows
    a[h]   = sat(acc[h] >>> 13, 10)
    d[h]   = 1 if -512 <= (acc[h] >>> 13) <= 511 else 0
    nn[o]  = sum over h of W2[o][h] * a[h]                        # Q.22
    sc[o]  = S[c][r][0] * oI[c] + S[c][r][1] * oQ[c]              # Q.28, c = o / 2, r = o mod 2
    y[o]   = sat((sc[o] + (nn[o] << 6) + (DC[o] << 13) + 4096) >>> 13, 16)
    e[o]   = sat(t[o] - y[o], 16)

The sum inside y needs 35 bits, since nn << 6 reaches 2^33, and g below needs 34 bits.

Backpropagation, with the weights as they were before this sample's update::

    g[h] = sum over o of W2[o][h] * e[o]                          # Q.28
    dh[h] = sat(g[h] >>> 13, 16) if d[h] else 0                   # Q.15

Update, with learning-rate shift k (0 to 15), every result saturated to 16 bits::

    W1[h][i]   += rnd(dh[h] * x[i], 11 + k)
    B1[h]      += rnd(dh[h], 1 + k)
    W2[o][h]   += rnd(e[o] * a[h], 11 + k)
    DC[o]      += rnd(e[o], k)
    S[c][r][0] += rnd(e[o] * oI[c], 17 + k)
    S[c][r][1] += rnd(e[o] * oQ[c], 17 + k)

Every update of a sample uses values from that sample's forward and backward pass, so their order is free.

Write-back
----------

After the last sample the engine writes the target set T, rows 6T to 6T+5 of all six coefficient macros, in
the layout of the coefficient memory section. Weights are exported as INT8::

    W1q = sat(rnd(W1, 8), 8)            # Q.13 to Q.5
    W2q = sat(rnd(W2, 8), 8)

B1, DC and S are written as they are. Unused bytes and fields are written as zero. Training then reports done.

Control and ownership
=====================

Ownership of sets and memories is decided in clk_fab. The register file keeps the active set, the pending set
switch, the training target and the capture memory state (idle, filling, full, read by training). It updates
them in the cycle that a command is accepted and clears a busy state only when the other domain reports the
command finished or the other domain is found in reset. A refused command ends with an AHB ERROR response and
changes nothing. The rules are in ``interface.rst``.

Commands
--------

clk_fab reaches the other domains over three command channels, each a four-phase request and acknowledge
handshake with its command held stable while the request is high:

.. list-table::
   :header-rows: 1

   * - Channel
     - Commands
     - Reply
   * - tx set
     - RESTORE(set), SWITCH(set), QUERY, CLEAR(flags)
     - active set, capture-valid flag, capture-running flag
   * - tx capture
     - CAPTURE(loop delay)
     -
   * - trn
     - RESTORE, TRAIN(target, passes, shift), COEF_WRITE, WEIGHT_WRITE, WEIGHT_READ, CAPTURE_READ
     - 32-bit read data

CLEAR carries a mask of three flags: the tvalid-drop flag and the clip flags of chains 0 and 1. Up to release
1.1 it was CLEAR_DROP, which cleared the drop flag alone.

The receiving side takes a command only when it can carry it out, acknowledges when it has finished, and drops
the acknowledge once the request has fallen. Each receiving side reports a busy level (from the request seen
until the acknowledge has fallen). clk_fab issues a request only when the channel's acknowledge and busy are
both seen low.

Domain resets
-------------

Each domain has its own reset, synchronized into the domain and asserted and released on its clock edge. A
reset takes effect only while the domain's clock runs. Each of clk_tx and clk_trn keeps an up flag, cleared by
its reset and set only by a RESTORE command from clk_fab. While the flag is low the domain takes no command but
RESTORE, accepts no stream input and asserts no m_axis_tvalid.

- rst_tx_n alone: clk_fab sees tx down. A pending set switch ends as failed, and a running capture ends as
  failed with the capture memory idle. clk_fab then sends RESTORE with the active set it records, and the
  datapath resumes with that set.
- rst_trn_n alone: clk_fab sees trn down. A running training ends as failed, the capture memory returns to full,
  and a window access in progress ends with ERROR. clk_fab then sends RESTORE.
- rst_fab_n alone: the register file starts in the sync state, in which it refuses every command and window
  access with ERROR. It waits until every channel is idle, so that commands already in flight finish in their
  domains, then reads the active set and capture state back with QUERY (repeated while a capture runs). A domain
  that is down gets RESTORE with set 0. The sync state then ends, and with it the read-back: clk_fab sends
  QUERY only in the sync state.

Because the up flag stays low until clk_fab has answered with RESTORE, a reset that takes effect, however short,
is seen by clk_fab, and a toggle or level cleared by a reset is never taken as a command or an acknowledge.

Supply and static drop
======================

The block has one supply, VDD and VSS, at 0.63 V at the slow corner. The requirements allow a static drop of 3%
per rail over the whole path from the package to the cells, counting 2 mW for each register file. That path
has two levels, the SoC grid from the bumps down to the block's M7 straps and the block's own grid from those
straps down to the cells, and their drops add. The limit is therefore shared between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% per rail
     - At 0.63 V
   * - Block, from its M7 supply pins to every cell and register-file terminal
     - 1.5%
     - 9.45 mV
   * - SoC grid, from the bumps to the M7 supply pins of the eight blocks
     - 1.5%
     - 9.45 mV

The block's share is measured at the sustained workload's activity, with the register files' own power from
their Liberty views plus the 2 mW each.
