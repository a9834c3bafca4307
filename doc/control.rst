=======
Control
=======

The control logic decides ownership of the coefficient sets and the capture memory in clk_fab, and carries
commands to clk_tx and clk_trn over three four-phase channels. These notes describe how the register file,
the channels and the capture control are built. What software sees (registers, ERROR cases, the outcome of
requests that meet) is defined in the interface document, and the capture frames in the specification's
Capture section. We repeat neither here.

Blocks
======

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ahb_regs
     - clk_fab
     - AHB-Lite slave, ownership state, sync state after rst_fab_n, source end of the three channels
   * - cdc_hs_src
     - clk_fab
     - source end of one channel: request, held data, acknowledge and busy synchronizers, cancel
   * - cdc_hs_dst
     - clk_tx, clk_trn
     - destination end: request synchronizer, command to the consumer, acknowledge with held reply, busy level
   * - tx_ctrl
     - clk_tx
     - consumer of the tx set channel: up flag, next set, drop status
   * - dpd_capture
     - clk_tx
     - consumer of the tx capture channel: capture frames, pair and observation writes
   * - coeff_mem, capture_mem
     - both
     - the twelve macros (instances macro_0 to macro_5 in each wrapper)

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Data
     - Reply
     - Consumer
   * - tx set
     - {op[1:0], set[3:0]}, op 0 RESTORE, 1 SWITCH, 2 QUERY, 3 CLEAR_DROP
     - {capture running, capture valid, set[3:0]}, registered in cdc_hs_dst
     - tx_ctrl
   * - tx capture
     - loop delay [7:0]
     - none
     - dpd_capture
   * - trn
     - {op[2:0], addr[11:0], data[63:0]}
     - 32 bits, held by trn_engine until its next command
     - trn_engine

Register file
=============

Bus timing
----------

The slave registers hreadyout, hresp and hrdata, so no port-to-port path crosses the block. Reads of
registers are decided in the address phase and complete with no wait state. Writes always take one wait
state, except a transfer sampled while clk_fab is in reset, which ends with ERROR without a wait state. The
wait state is there because the ownership rules read hwdata and an ERROR response must start in the first
data-phase cycle.
The write is decided at the end of that wait state, which is also the cycle its state change is made, so a
transfer that follows on the bus sees the change.

.. list-table:: Bus states
   :header-rows: 1

   * - State
     - hreadyout
     - hresp
     - Leaves when
   * - IDLE
     - 1
     - 0
     - a transfer is sampled: WRITE for a write, ERROR1 for a refused read, WINDOW for a window read
   * - WRITE
     - 0
     - 0
     - decided: ERROR1 if refused, WINDOW for a window write, IDLE otherwise
   * - WINDOW
     - 0
     - 0
     - the trn channel answers (IDLE) or is cancelled because trn is down (ERROR1)
   * - ERROR1
     - 0
     - 1
     - always, to ERROR2
   * - ERROR2
     - 1
     - 1
     - as IDLE, since the next transfer may be sampled in this cycle

A write of SET_SELECT, CAPTURE, TRAIN or of EVENTS with bit 19 that passes the rules but finds its channel
still busy (the acknowledge of the previous command not yet fallen) stays in WRITE and is decided again in
every cycle until the channel is ready. The wait is a few clk_fab cycles at most, and it means that a command
is always started in the cycle it is accepted, with the data that was accepted. A window access holds the bus in
WINDOW until clk_trn answers. The master must hold hwdata stable during these wait states, as AHB-Lite
requires, and the window write takes its data from hwdata when the command starts.

A transfer sampled while clk_fab is in reset is answered as in sync: reads of ID and STATUS complete, and
everything else ends with ERROR. Without this, an access in the two cycles between rst_fab_n rising and the
synchronized release would get OKAY with no effect. A data phase that the reset cuts short (a write in its
wait state, a window access) ends with ERROR, and the bus is idle again at most two cycles later.

Ownership state
---------------

.. list-table::
   :header-rows: 1

   * - State
     - Set by
     - Cleared or changed by
   * - active set
     - switch acknowledge (takes the pending set), final QUERY reply in sync
     - reset to 0
   * - pending set, switch pending
     - SET_SELECT accepted (the SWITCH starts in the same cycle)
     - switch acknowledge (done) or cancel (failed)
   * - capture state
     - CAPTURE accepted: filling. TRAIN accepted: read by training
     - capture acknowledge: full. Capture cancelled: idle. Training answered or cancelled: full. Final QUERY
       in sync: full if the capture-valid flag is set, else idle
   * - training busy, TRAIN value
     - TRAIN accepted
     - training acknowledge (done) or cancel (failed)
   * - staged low half
     - COEFF write with w = 0
     - next low-half write

Each of these changes only in the cycle a request is accepted or a channel reports done or cancelled. A
channel has one command in flight, so the two never meet on one field.

The COEFF window keeps one staging register. The high-half write always uses the last low half accepted,
whatever its address, so software must write the two halves of a word back to back.

The EVENTS write that sends CLEAR_DROP is refused while a switch is pending, since the tx set channel then
carries the switch. Once the switch is answered, the write only waits for the channel.

Sync state
----------

After rst_fab_n the register file is in sync and refuses everything but reads of ID and STATUS.

1. Each channel source holds off for three cycles after reset, so the acknowledge and busy synchronizers
   have refilled. The sync state then waits until all three channels are ready (request low, acknowledge and
   busy seen low). Commands that were in flight at the reset finish in their domains in the meantime, and a
   running capture finishes its 512 frames.
2. If tx is up, QUERY is sent. A reply with the capture-running flag set is followed by another QUERY. The
   first reply without it sets the active set and the capture state, and ends sync.
3. If tx is down (or goes down during a QUERY), sync ends with set 0 active and the capture state idle, and
   tx gets RESTORE with set 0 as in normal operation.
4. trn gets RESTORE as soon as it is seen down and its channel is ready. In sync that is no earlier than the
   end of step 1, when all three channels are ready.

Sync does not wait for the RESTORE commands to finish. Accesses that need a domain still down are refused by
the ordinary rules.

Command channels
================

Protocol
--------

The source raises req with its data in the same cycle and keeps both until it sees ack (done) or cancels
the command. The destination synchronizes req, offers the command to its consumer while req is seen and it
is idle, and the consumer takes it with cmd_ready. When the consumer reports cmd_done, ack rises with the
reply held. ack falls once req is seen low. busy is a register that is high from the cycle req is seen until
ack has fallen, and also while the consumer works on a command whose req has already fallen.

The source is ready for a new command when req is low, ack and busy are both seen low, and three cycles have
passed since req fell. The hold-off covers a request that was cancelled before its busy level could come
back: the destination must see the low level before the data changes and req rises again. Three clk_fab
cycles are 7.5 ns, more than six cycles of either destination clock.

Every crossing wire is a register output. req, ack, busy and the up and drop levels pass through cdc_sync.
The request data and the reply are held while req or ack is high and are only loaded under a synchronized
enable, so they are qualified crossings.

Up flags and cancel
-------------------

tx_ctrl and trn_engine each keep an up flag, cleared by their reset and set by RESTORE. While it is low they
take only RESTORE. The register file sees the flag through cdc_sync. A command other than RESTORE that is in
flight while its domain is seen down is cancelled: req falls, and the register file records the failure.
RESTORE is never cancelled, because the domain is down while it waits for it. The register file sends
RESTORE when a domain is seen down and its channel is ready, with the recorded active set for tx.

Reset cases
-----------

We worked the cases below through the RTL, cycle by cycle.

rst_tx_n while a SWITCH is in flight, before tx_ctrl takes it.

1. The tx domain resets. up, ack and busy go low, the destination returns to idle.
2. After the reset the destination sees req still high and offers SWITCH. tx_ctrl does not take it, since
   up is low.
3. clk_fab sees up low and cancels: req falls, switch pending clears, EVENTS switch failed is set.
4. The destination sees req low and stays idle. After the hold-off RESTORE(active set) is sent, tx_ctrl
   takes it (up rises, set_next is the active set) and acknowledges.
5. clk_fab sees ack, drops req, and the channel returns to idle. up is seen high at the latest one clk_fab
   cycle after ack, and the channel is not ready again for at least three cycles, so RESTORE is not sent
   twice.

rst_tx_n after tx_ctrl took the SWITCH but before clk_fab saw ack. The new set is lost with the reset, clk_fab
cancels the switch as above and restores the old active set, so STATUS and the datapath agree. If ack was seen
first, the switch counts as done and RESTORE carries the new set.

rst_tx_n during RESTORE. If tx_ctrl had taken RESTORE, the reset clears up again. The request is still high
and is not cancelled, so the destination offers RESTORE again after the reset and the command completes.

rst_tx_n during a capture. dpd_capture stops and forgets its state, the capture channel is cancelled, the
capture state returns to idle and EVENTS capture failed is set.

rst_trn_n during TRAIN or a window access. The trn channel is cancelled. TRAIN ends with training failed and
the capture state full. A window access ends with ERROR, as does one that is waiting for the channel.

rst_fab_n with commands in flight. Every req falls at once. A destination that has not taken its command
returns to idle without ack. One that has taken it finishes, raises ack, sees req low and drops ack again.
The sync state waits for all of this before it reads tx back.

clk_fab sees a domain down about two clk_fab cycles after the domain's reset takes effect, so a request
decided within that time is accepted. Its command then waits, since the domain takes nothing but RESTORE,
and is cancelled once the domain is seen down: a switch, capture or training ends as failed in EVENTS, and a
window access ends with ERROR. When a reset lasts longer, RESTORE is already waiting in the channel when it
ends, and the domain is up again a few of its own cycles plus two clk_fab cycles later.

A reset that takes effect, however short, is seen, because up stays low until clk_fab answers with RESTORE, and the
synchronizers of every level have no reset, so they hold the true level across a clk_fab reset.

tx control
==========

tx_ctrl takes RESTORE at any time and the other commands only while up is high. QUERY and CLEAR_DROP are
answered in the cycle they are taken. SWITCH writes set_next and is answered at the second frame_start after
that. The first frame_start latches the new set for the sample entering that frame, but cycle 5 of the same
frame still reads the output-layer row of the previous sample with the old set. From the second frame_start
on the old set is no longer read, so when clk_fab counts the switch done and allows writes to the old set,
none can meet a read of it. The drop flag is set by every
dpd_datapath drop pulse and cleared by CLEAR_DROP; a drop in the same cycle wins.

Capture
=======

dpd_capture takes CAPTURE while up is high and no capture is armed or running. The first output slot after
the command is taken (not the one in the same cycle) starts capture frame 0. The loop delay is read from the
channel data, which is held until the capture is answered.

The frame counter moves on at the end of each output slot, so it shows capture frame p in the six cycles
after the slot of frame p. The pair sample of frame p is written one cycle after its slot, with the index
already showing p and m_axis_tdata still holding the sample. The observation inputs are registered at the
boundary, so a sample at the port in cycle c is written in cycle c + 1 with the frame of cycle c.

.. list-table:: Capture frame p (slot in cycle 0)
   :header-rows: 1

   * - Cycle
     - Pair
     - Observation at the port
   * - 0
     - m_axis sample of frame p, if valid
     - frame p
   * - 1
     - written to pair index p
     - frame p, written in cycle 2
   * - 2 to 5
     -
     - frame p, written one cycle later
   * - 6 (next slot)
     - next frame
     - frame p + 1

An observation sample of chain c is written when (p - D) is 0 to 255, to capture macro 4 + c, row (p - D) / 2,
half (p - D) mod 2. A later sample of the same chain in the same frame overwrites it. The capture ends at the
slot that ends frame 511, since D + 255 never exceeds 510. cap_valid rises there and the capture channel is
answered, and cap_valid falls when the next capture is taken or tx resets.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - wclk
     - rclk
     - Write
   * - u_coeff_mem/macro_0 to macro_5
     - fakeregfile_64x64
     - clk_trn
     - clk_tx
     - one macro at a time (wmacro), full mask
   * - u_capture_mem/macro_0 to macro_3
     - fakeregfile_128x64
     - clk_tx
     - clk_trn
     - pair index p to macro p / 128, row p mod 128, full mask
   * - u_capture_mem/macro_4, macro_5
     - fakeregfile_128x64
     - clk_tx
     - clk_trn
     - observation of chain 0 and 1, half word by mask

The coefficient macros share one read row address from the datapath. The capture macros share one read row
with a read enable each from trn_engine. The wrappers hold only the write decode and the masks.
