=======================
Midge-DPD interface
=======================

This document gives what is seen at the ports and registers of ``midge_dpd``, fully enough to verify from.
The arithmetic behind the samples is in ``specification.rst``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - clk_tx
     - in
     - 1
     -
     - north
     - 1228.8 MHz sample clock
   * - clk_trn
     - in
     - 1
     -
     - south
     - 983.04 MHz training clock
   * - clk_shift
     - in
     - 1
     -
     - north
     - 100 MHz scan shift clock
   * - rst_tx_n
     - in
     - 1
     - asynchronous
     - north
     - clk_tx domain reset, active low
   * - rst_trn_n
     - in
     - 1
     - asynchronous
     - south
     - clk_trn domain reset, active low
   * - clk_fab
     - in
     - 1
     -
     - south
     - 400 MHz fabric clock
   * - rst_fab_n
     - in
     - 1
     - asynchronous
     - south
     - fabric domain reset, active low
   * - s_axis_tdata
     - in
     - 64
     - clk_tx
     - west
     - {Q1, I1, Q0, I0}, 16-bit two's complement each
   * - s_axis_tvalid
     - in
     - 1
     - clk_tx
     - west
     - one sample pair per frame, no backpressure
   * - m_axis_tdata
     - out
     - 64
     - clk_tx
     - east
     - {Q1, I1, Q0, I0}
   * - m_axis_tvalid
     - out
     - 1
     - clk_tx
     - east
     - one cycle per output sample pair
   * - obs_tdata
     - in
     - 32
     - clk_tx
     - south
     - observation sample {Q, I}
   * - obs_tuser
     - in
     - 1
     - clk_tx
     - south
     - chain tag of the observation sample
   * - obs_tvalid
     - in
     - 1
     - clk_tx
     - south
     - at most one sample every three cycles
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - clk_fab
     - south
     - AHB-Lite slave inputs
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - clk_fab
     - south
     - AHB-Lite slave outputs
   * - test_mode, test_se
     - in
     - 1
     - clk_shift
     - north
     - test mode and scan enable; test_se has no effect while test_mode is 0
   * - test_si, test_so
     - in, out
     - 16
     - clk_shift
     - north
     - scan chains 0 to 4 on clk_tx, 5 to 14 on clk_trn, 15 on clk_fab
   * - test_tx_trigger, test_trn_trigger
     - in
     - 1
     - asynchronous
     - north
     - clock controller triggers

Streams
=======

Normal operation
----------------

The crest-factor reduction block sends one sample pair every six clk_tx cycles. The block locks its frame to the
first s_axis_tvalid and gives out one sample pair per frame on m_axis, a fixed number of cycles later. The
latency from the cycle in which s_axis_tvalid is sampled high to the cycle in which m_axis_tvalid is high is
LATENCY clk_tx cycles (given in the table below, at most 32). m_axis_tdata holds its last value between beats
and is zero after reset. m_axis_tvalid is high for exactly one cycle per accepted sample.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - LATENCY
     - set by the RTL, see the pipeline table in the datapath notes
   * - Sample pairs per frame
     - 1
   * - Frame
     - 6 clk_tx cycles

Special cases
-------------

- A tvalid outside the locked phase is dropped and sets the tvalid-drop flag (STATUS bit 19). A locked phase
  without tvalid releases the lock, and the framing rules of the specification find the new phase.
- A beat in which the output stage clamped the I or Q word of a chain sets that chain's clip flag (STATUS bit 20
  for chain 0, bit 21 for chain 1, from release 1.2). m_axis_tdata then carries the clamped word, 0x7FFF or
  0x8000. The flags carry meaning only once the active set has been written, since the register files power
  up with arbitrary content.
- While clk_tx is in reset or not yet restored, s_axis and obs inputs are ignored and m_axis_tvalid is low.
- The observation stream may carry a sample in any cycle, at most one every three cycles. Only a capture reads it.

Registers
=========

Accesses are 32-bit words (ahb_hsize = 2, address aligned). Any other size or alignment, an unmapped address,
a write to a read-only register (the CAPTURE window included), or a refused command ends with a two-cycle ERROR response.
Commands are posted: an accepted command gets OKAY after one wait state and its progress is seen in STATUS and
EVENTS. A command whose channel is still draining the previous one waits until the channel is free. Bits that a
register does not define read as zero and are ignored when written. STATUS[7:4] keeps the last requested set
and is meaningful only while bit 8 is set. STATUS[15:12] keeps the target of the last accepted TRAIN.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - R
     - 0x4D440102
     - block identifier [31:16] and release [15:0]. Releases 1.0 and 1.1 read 0x4D440100, releases 1.2 and
       1.3 read 0x4D440102: release 1.3 is a respin of all layers with release 1.2's function and register map.
   * - 0x0004
     - STATUS
     - R
     - see fields
     - [3:0] active set, [7:4] pending set, [8] switch pending, [10:9] capture state (0 idle, 1 filling,
       2 full, 3 read by training), [11] training busy, [15:12] training target, [16] tx up, [17] trn up,
       [18] sync (after rst_fab_n), [19] tvalid dropped, [20] chain 0 clipped, [21] chain 1 clipped. Bits 19
       to 21 are live from clk_tx through a two-flop synchronizer each (20 and 21 from release 1.2).
   * - 0x0008
     - EVENTS
     - R, write 1 to clear
     - 0
     - [0] capture done, [1] capture failed, [2] training done, [3] training failed, [4] switch done, [5] switch
       failed. Writing 1 to any of bits 19 to 21 sends one CLEAR to clk_tx that clears the flags written
       as 1 (19 tvalid dropped, 20 chain 0 clipped, 21 chain 1 clipped; 20 and 21 from release 1.2).
   * - 0x000C
     - SET_SELECT
     - R/W
     - 0
     - write [3:0] = set to switch to; read gives the active set
   * - 0x0010
     - CAPTURE
     - W
     -
     - any write starts a capture with the loop delay of LOOP_DELAY; reads end with ERROR
   * - 0x0014
     - LOOP_DELAY
     - R/W
     - 0
     - [7:0] loop delay D in samples
   * - 0x0018
     - TRAIN
     - R/W
     - 0
     - write starts training: [3:0] target set, [7:4] passes - 1, [11:8] learning-rate shift k. Read gives the
       last value written.
   * - 0x1000 to 0x1FFF
     - COEFF window
     - W
     -
     - row r (0 to 63), macro m (0 to 5), half w: address 0x1000 + 64 r + 8 m + 4 w. Write the low half (w = 0)
       first. The write of the high half writes the 64-bit word. m = 6 and 7 (offsets 48 to 63 of a row) end
       with ERROR. Reads end with ERROR (review finding DR-8).
   * - 0x2000 to 0x23CF
     - WEIGHT window
     - R/W
     -
     - working weight i (0 to 243) at 0x2000 + 4 i, in bits [15:0]; reads return it sign-extended
   * - 0x4000 to 0x57FF
     - CAPTURE window
     - R
     -
     - macro m (0 to 5), row r (0 to 127), half w: 0x4000 + 0x400 m + 8 r + 4 w

Clearing the clk_tx flags
-------------------------

A write to EVENTS with any of bits 19 to 21 set is a command on the tx set channel, decided like SET_SELECT:

- It ends with ERROR, and changes nothing (EVENTS bits 0 to 5 included), while a set switch is pending, while tx
  is down, or in sync.
- While an earlier command on the channel (RESTORE, SWITCH, QUERY or CLEAR) has not yet returned the channel to
  idle, the write waits with ahb_hreadyout low and is decided again in every cycle. The number of wait states
  is not fixed: after a switch is answered, for instance, the channel stays busy until its acknowledge and busy
  levels have fallen and come back through their synchronizers.
- Otherwise it gets OKAY after one wait state. The flags written as 1 are cleared together in one clk_tx cycle,
  and flags written as 0 are left as they are. A drop or a clamped beat of a flag in the cycle that clears it
  wins, so that flag stays set. EVENTS bits 0 to 5 written as 1 are cleared by the same write.

The write is posted: its OKAY does not wait for the clear. The request leaves at the start of the OKAY cycle,
and at the design's clock frequencies the clear reaches clk_tx 2 to 3 clk_tx cycles after the OKAY cycle begins,
often before that cycle ends, and a STATUS read whose address phase is 4 or more
clk_fab cycles after the OKAY cycle shows it (2 or more in a simulation without metastability). A read before
that may still show the flag set.

The cycle in which clk_tx takes the clear is not seen at the ports. In port terms, with the OKAY cycle beginning
at time F and P the clk_tx period, a clamped beat of the chain whose m_axis_tvalid cycle begins before F + P is
cleared with the flag, and one whose cycle begins at F + 3P or later leaves the flag set. For a beat between
the two either outcome is correct, and both occur.

Window accesses cross into clk_trn and take wait states (ahb_hreadyout low) until it answers. At the rated
clocks an access that finds the trn channel idle takes these counts, and more when it follows another window
access or a RESTORE:

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - register write, COEFF low half
     - 1
   * - COEFF high half
     - 6
   * - CAPTURE window read
     - 6
   * - WEIGHT read, indices 0 to 191
     - 15
   * - WEIGHT read, indices 192 to 243
     - 6
   * - WEIGHT write, indices 0 to 191
     - 16
   * - WEIGHT write, indices 192 to 243
     - 7

Ownership rules
===============

clk_fab decides every request in the cycle it is accepted. A request is refused with ERROR, and changes
nothing, in these cases:

.. list-table::
   :header-rows: 1

   * - Request
     - Refused when
   * - SET_SELECT s
     - s > 9, a switch is pending, s is the training target while training runs, tx is down, or sync
   * - CAPTURE
     - the capture state is filling or read by training, training runs, tx is down, or sync
   * - TRAIN T
     - T > 9, T is the active or the pending set, training runs, the capture state is not full, trn is down,
       or sync
   * - COEFF window write
     - the row belongs to the active set, the pending set or the training target while training runs,
       training runs, trn is down, or sync; the low-half write is checked the same way
   * - WEIGHT window access
     - training runs, trn is down, or sync
   * - CAPTURE window read
     - the capture state is filling or read by training, trn is down, or sync

Requests that meet
------------------

Because clk_fab updates its state in the cycle it accepts a request, back-to-back requests are decided in the
order they arrive on the bus, and the second sees the first's effect.

.. list-table::
   :header-rows: 1

   * - First request
     - Second request
     - Outcome
   * - SET_SELECT s
     - TRAIN with target s
     - switch accepted, training refused (s is pending, then active)
   * - TRAIN with target s
     - SET_SELECT s
     - training accepted, switch refused until training ends
   * - CAPTURE
     - TRAIN
     - capture accepted, training refused (capture state filling)
   * - TRAIN
     - CAPTURE
     - training accepted, capture refused (capture memory read by training)
   * - SET_SELECT s
     - SET_SELECT u
     - first accepted, second refused while the first is pending
   * - TRAIN with target T
     - COEFF window write to set T or any set
     - write refused while training runs (the write port belongs to the write-back)
   * - COEFF window write to set s
     - SET_SELECT s
     - both accepted, in order: the write has finished before the switch is sent, because window accesses hold
       the bus until they finish
   * - SET_SELECT s
     - EVENTS clear (any of bits 19 to 21)
     - switch accepted, clear refused with ERROR until the switch is answered
   * - EVENTS clear
     - SET_SELECT s
     - both accepted, in order: the switch waits until the clear has finished on the channel
   * - EVENTS clear of bit 20
     - EVENTS clear of bit 21
     - both accepted, in order: the second waits until the first has finished, then clears chain 1's flag
   * - EVENTS clear of bit 20 or 21
     - clamped beat of that chain in the clk_tx cycle that takes the clear
     - the flag stays set (release 1.2)
   * - EVENTS clear of bits 19 to 21 together
     -
     - one CLEAR, all three flags cleared in the same clk_tx cycle

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Seen at the ports
   * - rst_tx_n
     - m_axis_tvalid low and inputs ignored from the reset until clk_fab has restored the active set. A pending
       switch ends with EVENTS switch failed, a running capture with capture failed. The datapath resumes with
       the active set that STATUS shows. The tvalid-drop and both clip flags are cleared, and a CLEAR still on
       the channel is cancelled.
   * - rst_trn_n
     - A running training ends with training failed, the capture state returns to full. A window access in
       progress ends with ERROR. Accesses to trn resources end with ERROR until trn is up again. The working
       weights are undefined after a reset taken during training or a WEIGHT window access. The clk_tx flags
       are left as they are.
   * - rst_fab_n
     - Every access but ID and STATUS ends with ERROR while STATUS sync is set. A command that its domain has
       already taken finishes; one whose request the reset drops first is not carried out. The active set and capture state are then read back, so the datapath never changes set. The
       clk_tx flags are left as they are. Their synchronizers have no reset, so a STATUS read shows them
       throughout the reset and sync, from the first cycle. A CLEAR already in flight still clears its flags.

An access in the first cycle after a reset ends is decided by the same rules: it is refused while the domain it
needs is down or while clk_fab is in sync. An EVENTS clear is therefore refused in the first cycle after
rst_fab_n (sync), and accepted in the first cycle after rst_trn_n, which leaves the flags as they are. After
rst_tx_n it is refused while clk_fab sees tx down. It ends with OKAY when clk_fab has not yet seen the reset (its
CLEAR is then cancelled, and the reset has cleared the flags already) or when RESTORE has already brought tx up
(it then waits for the channel, and its CLEAR is carried out).
