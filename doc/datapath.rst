===================
Datapath notes
===================

The clk_tx datapath (``dpd_datapath``) takes one sample pair per frame from the west stream, forms the 24
features, runs the hidden and output layers on the five MAC slices, adds the shortcut and DC terms and drives
the east stream. Every sample takes the same path through a fixed pipeline, so the latency from s_axis to
m_axis is a constant.

Cycles are counted from cycle A, the cycle in which s_axis_tvalid is sampled high and the sample is accepted.
The ingress frame cycle f counts 0 to 5 and is 0 in cycle A + 1, when the west register holds the new sample.
The frame cycle r of the specification (the MAC frame) is the cycle in which coeff_raddr holds row r of a set,
which is ingress frame cycle r + 2 (mod 6). Sample n's hidden layer therefore reads rows 0 to 4 in cycles A + 3
to A + 7.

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
     - clk_tx and its synchronous active-high reset
   * - test_mode
     - in
     - 1
     - 1 holds the weight operand registers
   * - s_axis_tdata, s_axis_tvalid
     - in
     - 64, 1
     - west stream {Q1, I1, Q0, I0}
   * - up
     - in
     - 1
     - samples are accepted and m_axis_tvalid is driven only while 1
   * - set_next
     - in
     - 4
     - set latched in every ingress frame cycle 0
   * - coeff_rdata
     - in
     - 384
     - {macro 5, ..., macro 0} read data, registered in the macros
   * - m_axis_tdata, m_axis_tvalid
     - out
     - 64, 1
     - east stream, both from the east register
   * - coeff_raddr, coeff_ren
     - out
     - 6, 1
     - read row of all six macros, from a register; coeff_ren is 1 from the first cycle after reset
   * - frame_start
     - out
     - 1
     - high in ingress frame cycle 0, decoded from the frame counter
   * - out_slot
     - out
     - 1
     - high in the cycle in which m_axis_tvalid can be high, every six cycles, whether or not a sample is valid
   * - drop
     - out
     - 1
     - one-cycle pulse in the cycle after a dropped s_axis_tvalid

Pipeline
========

LATENCY is 20 clk_tx cycles: m_axis_tvalid is high in cycle A + 20. In steady state that is ingress frame
cycle 1, one cycle after frame_start.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work in the cycle
     - Register loaded at its end
   * - A
     - ingress
     - framing decision on s_axis_tvalid
     - west register, frame counter to 0
   * - A + 1
     - features
     - absolute values of I >>> 6 and Q >>> 6
     - absolute values, set of the frame (ingress cycle 0)
   * - A + 2
     - features
     - maximum, minimum and estimate
     - I and Q taps of the delay line (from the west register)
   * - A + 3
     - features
     - magnitude
     - magnitude taps, read address of row 0 presented
   * - A + 4 + r
     - MAC array
     - read data of row r, feature group select (r = 0 to 4)
     - weight and feature operand registers
   * - A + 5 + r
     - MAC array
     - Booth partial products, five carry-save levels
     - six carry-save rows per slice
   * - A + 6 + r
     - MAC array
     - three carry-save levels, 21-bit adder
     - slice sums
   * - A + 7 + r
     - accumulators
     - slice sums travel to the east side of the array
     - east sum register
   * - A + 8 + r
     - accumulators
     - add with saturation of the partial sums of row r
     - hidden accumulators
   * - A + 13
     - accumulators
     - clipped-linear activation
     - activation bank, next sample's biases into the accumulators
   * - A + 15
     - MAC array
     - read data of row 5 (output layer, sample n's set), activation bank select
     - weight and feature operand registers
   * - A + 16
     - MAC array
     - Booth partial products, five carry-save levels
     - carry-save rows
   * - A + 17
     - MAC array
     - three carry-save levels, 21-bit adder
     - slice sums of outputs 0 to 3
   * - A + 18
     - output
     - slice sums travel to the output stage, term plus twice the sum (23 bits)
     - unclamped outputs
   * - A + 19
     - output
     - clamp to 16 bits
     - east register
   * - A + 20
     - output
     - m_axis_tvalid high
     -

The shortcut runs beside the MAC array on one unit that forms one output per cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - A + 6
     - west register and row 2 (DC terms) into the sample and DC registers
   * - A + 7
     - row 3 (shortcut of chain 0) registered, output 0 operands straight from the read data
   * - A + 8
     - row 4 (shortcut of chain 1) registered
   * - A + 8 + o
     - output o: Booth rows of S[c][r][0] I and S[c][r][1] Q, DC row and rounding constant, four carry-save levels
   * - A + 9 + o
     - output o: two carry-save levels, 33-bit adder, bits 32 to 13 kept
   * - A + 12
     - outputs 0 to 2 from the staging register and output 3 from the unit move to the term register

The term of output o is ``(sc + (DC[o] << 13) + 4096) >>> 13``, a 20-bit value. Because ``acco << 14`` has
no bits below bit 14, the output is ``sat(term + 2 acco, 16)`` exactly. Outputs 0 to 2 are held in a staging
register until the previous sample's final add in cycle A + 12 has read the term register. This is the double
buffering that the specification asks for, moved from the DC and shortcut coefficients to the 20-bit terms
made from them, which are fewer bits.

The 20-bit clamp of the output accumulator is not built. The term lies within plus or minus 2^18 + 2^15, so
whenever the sum of the output layer leaves the 20-bit range, twice the clamped value and twice the raw value
both drive the 16-bit clamp to the same limit.

Frame timing
============

Coefficient reads
-----------------

.. list-table::
   :header-rows: 1

   * - Ingress frame cycle in which the address is formed
     - Row presented next cycle
     - Set used
   * - 1 to 5
     - r = f - 1 (hidden layer rows 0 to 4)
     - set_current, the sample of this frame
   * - 0
     - 5 (output layer)
     - set_previous, the sample of the frame before

Both set registers and the sample valid bits of the two frames load in ingress frame cycle 0. A switch of
set_next that is seen in frame cycle 0 of a frame applies to the sample accepted in the cycle before. The macro
registers the row at the end of the cycle in which coeff_raddr holds it, and the read data is on coeff_rdata
in the next cycle.

Operand selects
---------------

Each slice has a one-hot select, registered one cycle ahead, valid in the read-data cycle of the row. An idle
slot selects nothing, so its operands are zero.

.. list-table::
   :header-rows: 1

   * - Row r
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Slice 4
   * - 0
     - group 0
     - group 0
     - group 0
     - group 0
     - group 0
   * - 1
     - group 0
     - group 0
     - group 0
     - group 1
     - group 1
   * - 2
     - group 1
     - group 1
     - group 1
     - group 1
     - group 1
   * - 3
     - group 1
     - group 2
     - group 2
     - group 2
     - group 2
   * - 4
     - group 2
     - group 2
     - group 2
     - group 2
     - idle
   * - 5
     - activations
     - activations
     - activations
     - activations
     - idle

A row number travels from the read address down a one-hot pipeline (read data, multiply, tree, slice sums,
east sums). The accumulators decode their three jobs from it one cycle ahead, and the output stage loads its
side registers from it. The output-layer slot carries the valid bit of the previous frame's sample, which
becomes m_axis_tvalid. No control after the read address looks at the frame counter again, so a new input
phase never cuts a sample that is already in the pipeline.

Hidden accumulators
-------------------

Rows 0 and 1 of the side macro hold the hidden biases and arrive in cycles A + 4 and A + 5. They are
registered and loaded into all eight accumulators at the end of cycle A + 7 (A + 13 of the previous sample),
the cycle in which the activation bank takes the previous sample's results. The accumulate is then one 22-bit
add and a clamp, with the partial sum chosen from three slices of the east sum register by the neuron's own
job select. The activation bank is written two cycles before the output-layer operands load in cycle A + 15,
so one more stage could still be added to the MAC path without moving the schedule.

Framing
=======

The frame counter runs from reset. The rules of the specification are built as follows, with every
s_axis_tvalid ignored while up is 0:

- s_axis_tvalid in ingress frame cycle 5 is accepted.
- A frame cycle 5 without an accepted sample releases the lock. A second one in a row allows a new phase.
- s_axis_tvalid in any other cycle is accepted, and sets the phase, only once two frame cycles 5 have passed
  without a sample. That is from cycle A + 13 on, where A is the last accepted sample, or at once after
  reset.
- Any other s_axis_tvalid is dropped, and drop pulses in the next cycle.

A new phase moves the frame counter, so one frame is cut short. Samples already accepted keep their slots.
The last decision that a sample takes from the frame counter is its output-layer read address, formed in cycle
A + 13, and a new phase can move the counter from cycle A + 14 on at the earliest. After a new phase, out_slot
can be high twice within six cycles (the old phase's last slot, then the new one), and only one of them can
carry a sample.

m_axis_tvalid is gated with up. The up flag falls only with the domain reset, which also clears the valid bits
of the pipeline, so samples in flight at a reset are never sent. After reset the delay line holds zeros and
m_axis_tdata is zero.

Timing
======

The budget of a clk_tx stage at SS is 813.8 ps less 24.4 ps of setup uncertainty, the flop setup time and the
5% late derate on the data path, which leaves about 730 ps from the clock edge to the D pin. At SS an LVT
gate with its wire takes 30 to 45 ps and an RVT gate 45 to 60 ps, so a stage holds 14 to 18 gate levels with
the clock-to-output of its launch flop. Each stage is sized to close with 70 ps to spare after placement,
which is held back for the wiring and clock skew that the estimate below does not see.

- The multiply stage starts from registered Booth digits and registered features, so it is partial-product
  selection and five carry-save levels (40 rows to 6). The weights are recoded in the read-data cycle, which
  has 240 ps of macro clock-to-output and little else.
- The tree stage is three carry-save levels and a 21-bit Kogge-Stone adder.
- The slice sums cross the array in a cycle of their own, so the accumulate is local: a 3-input select, a
  22-bit adder and the clamp.
- The output stage adds the shortcut term to twice the slice sum while the sums travel from the slices, and
  clamps in the next cycle, so the east register is loaded from local logic only.
- The adders and trees are written out as gates, because the default mapping turns the arithmetic operators
  into ripple-carry chains.

The figures below come from a placement of the datapath alone: the project's synthesis script with LVT, RVT
and SLVT SS cells and an ABC delay target of 550 ps, then global and detailed placement at 55% utilization,
buffering of high-fanout nets and placement parasitics, with an ideal clock. Ports have the budgets of the
specification, coeff_rdata arrives 240 ps after the clock and coeff_raddr must arrive 150 ps before it. The
first slack column is after buffering only, the second after sizing for a 70 ps margin, which made 3,286 of
the 26,060 cells SLVT. Stages below 200 ps of slack are listed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoint
     - Logic
     - Slack before sizing (ps)
     - Slack after sizing (ps)
   * - accumulate
     - hidden accumulators
     - 3-input select, 22-bit adder, clamp
     - 49
     - 71
   * - output add
     - unclamped outputs
     - wire from the slices, 23-bit adder
     - 51
     - 70
   * - shortcut, second half
     - staging and term registers
     - two carry-save levels, 33-bit adder
     - 57
     - 71
   * - shortcut, first half
     - shortcut carry-save rows
     - Booth rows of two 16 by 16 products, four carry-save levels
     - 64
     - 71
   * - multiply
     - slice carry-save rows
     - Booth rows of eight products, five carry-save levels
     - 74
     - 74
   * - tree
     - slice sums
     - three carry-save levels, 21-bit adder
     - 78
     - 78
   * - features, second
     - estimate
     - 10-bit compare, select, 11-bit three-input add
     - 93
     - 93
   * - operand select
     - feature operands
     - delay line across the array, 4-input select
     - 108
     - 108
   * - framing
     - frame counter, west register
     - s_axis_tvalid at 370 ps, accept decision, register enable
     - 170
     - 170

The ABC delay target matters more than any stage boundary. With a target of one clock period (814 ps), ABC
maps the adders of the accumulate, tree, shortcut and feature stages as ripple-carry chains, which its own
delay model accepts but placement does not: the same run starts from -203 ps and ends at +45 ps with 4,887
SLVT cells. A target of about 550 ps, which leaves room for the launch flop, setup, derate and wires, is
needed for these figures.

Unit check
==========

``tests/datapath/check_datapath.py`` builds ``datapath_tb.sv`` with Verilator and feeds ``dpd_datapath`` from
a behavioral coefficient memory with ten sets: identity, random, full-range random, and two that drive the
hidden, activation, output-layer and output clamps. The stream has gaps, off-phase s_axis_tvalid, new phases
after two frames, set switches, a reset in mid-traffic and up held low. The reference is the Python model of
the specification with the framing rules above. The check compares every output word and the latency of every
sample, and checks that each beat falls on out_slot and that every drop pulse and frame start is where the
rules put it. It fails with a latency of 21, with the output-layer row read under the current set, with the
16-bit clamp removed and with the new-phase rule removed.

.. code-block:: sh

   python3 tests/datapath/check_datapath.py --seed 1
