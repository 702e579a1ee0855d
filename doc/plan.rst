Tarazona-USBA specification
===========================

Tarazona-USBA is the analysis engine of a four-port USB 2.0 high-speed
protocol analyzer. It takes four recovered line streams from the analog
front ends, decodes every packet, pairs packets into transactions per
endpoint, folds NAK and SOF runs into counts, evaluates a trigger, and sends
time-stamped capture records to the trace-memory controller over a 128-bit
valid/ready stream. A 136-bit readback bus of the trace controller crosses
the block from south to north through two register stages.

The block is one flat level, ``tarazona_usba``, in IHP SG13G2, clocked at
125 MHz at the slow corner (1.08 V, 125 C). It holds 20 SRAM macros. It was
planned at about 105,000 cells. ``COMPARATORS`` is set to 10, the top of its
range, at which synthesis gives 90,197 cells, 24,312 of them registers
(synthesis run record).

USB facts are cited from the Universal Serial Bus Specification, Revision 2.0
(chapter 7, Electrical, and chapter 8, Protocol Layer). The bit-exact
behaviour of NRZI, bit stuffing and both CRCs is the one of ``model/usb.py``,
which is the reference model of this specification.

Clocks
------

=========== ========= ===================================================
clock       period    domain
=========== ========= ===================================================
core_clk    8.0 ns    decoders, assemblers, trackers, trigger, capture
fe_clk      16.667 ns write side of the four front-end FIFOs
reg_clk     40 ns     register port handshake
=========== ========= ===================================================

The three clocks are asynchronous to each other. Every crossing goes through
a wrapper: the FIFO pointers, the register handshake and resets taken as
data use ``sync_2ff``, and resets use ``reset_sync`` in the domains they
clear. FIFO words and register data are held stable while
a synchronized control selects them. In the constraints every crossing
between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of
the shorter of the two periods (8 ns both ways), together with
``set_false_path -hold``. A Gray pointer can step in every cycle of its own
clock, so its bits must arrive within that clock's period even where the
capturing clock is slower. Each reset port is bounded by one period of each
clock whose flops it reaches.

Scan shift runs every clock at 40 ns with ``scan_en`` and ``test_mode`` high.

Data flow
---------

One channel is one front-end link. Per channel the data flows through

``fe_fifo`` → ``line_decoder`` → ``packet_assembler`` → ``capture_buffer``
→ ``capture_merger`` → ``cap_data``

with ``trigger_match`` beside the assembler on the decoded bytes, and
``transaction_tracker`` deciding which records are kept. The four
``trigger_match`` units feed the shared ``trigger_sequencer``, which drives
``trig_out`` and marks the records.

Front end and FIFO
~~~~~~~~~~~~~~~~~~

Each ``fe_clk`` cycle a channel delivers 8 recovered line bits
(``fe_ch<c>_data``), a valid flag and a 2-bit line state. Bit 0 of the data
is the earliest on the line. A line bit is 1 for J and 0 for K.

====== =========== ===================================================
code   line state  meaning
====== =========== ===================================================
0      ``IDLE``    squelch, no packet on the line
1      ``ACTIVE``  a packet is being received, bits valid when valid is 1
2      ``RESET``   single-ended zero held (bus reset or disconnect)
3      ``CHIRP``   chirp or other signalling that is not a packet
====== =========== ===================================================

``fe_fifo`` writes a word of ``{valid, line_state[1:0], data[7:0]}`` (11 bits)
in every ``fe_clk`` cycle in which valid is 1 or the line state differs from
the previous cycle, and once in the first cycle after ``core_rst_n`` or
``fe_rst_n`` ends, so that the core side always learns the current line
state. While ``fe_rst_n`` is seen the write side writes nothing, and the core
side discards what it pops. The FIFO
holds 8 words with Gray-coded pointers. The core side pops one word in every
cycle in which it is not empty, whether the channel is enabled or not. The
read side is never clock-gated. The core drains at 125 MHz what the front end
fills at 60 MHz, so the FIFO cannot overflow.

A core-side register, on the free clock, keeps the line state of the last
popped word. When capture starts, the decoder begins from this state.

Line decoder
~~~~~~~~~~~~

The decoder takes line bits only from words with valid set and line state
``ACTIVE``, and takes line-state changes from every word. It has three
pipeline stages: NRZI decode, unstuffing with SYNC and EOP detection, and byte
assembly with the PID and CRC checks.

* NRZI (USB 2.0, 7.1.8): a decoded bit is 1 where the line bit equals the
  previous line bit and 0 where it differs. The previous line bit is J (1) at
  the start of every ``ACTIVE`` period.
* SYNC (7.1.10): after the line enters ``ACTIVE`` the decoder counts
  consecutive decoded zeros. The first 1 after at least 11 zeros ends SYNC.
  A 1 after fewer zeros restarts the count. The cycle in which SYNC ends is the
  packet's start, and its timestamp is taken then.
* Bit unstuffing (7.1.9): after SYNC the decoder counts consecutive ones,
  starting at 1 for the last SYNC bit. After six ones the next bit is dropped
  if it is 0. If it is 1 the decoder sees a stuff violation.
* EOP (7.1.13.2): a stuff violation with exactly seven bits of the current
  byte collected, the first a 0 and the other six 1, is the end of packet.
  Any other stuff violation ends the packet with a stuff error, keeping the
  bytes completed so far. After either, bits are ignored until the line state
  leaves ``ACTIVE``.
* Truncation: a packet whose line state leaves ``ACTIVE`` before the EOP, or
  that is cut by ``fe_rst_n`` or by disabling the channel, ends truncated.
* PID check (8.3.1): the upper nibble must be the complement of the lower
  one, otherwise a PID error. A packet with no complete byte has a PID error.
* CRC and length (8.3.5): tokens (OUT, IN, SETUP, PING, SOF) must be exactly 3
  bytes and SPLIT exactly 4, with a CRC5 residue of ``01100``. Data packets
  (DATA0, DATA1, DATA2, MDATA) must be at least 3 bytes with a CRC16 residue of
  ``0x800D``. Handshakes (ACK, NAK, STALL, NYET, ERR) must be exactly 1 byte.
  A violation is a CRC error. Reserved PID ``0xF0`` has no check, and
  neither has a packet with a PID error. The CRC covers every byte
  received, also those past the 1,028 that are stored.

Line events: every change of line state into or out of ``RESET`` or
``CHIRP`` is an event. Changes between ``IDLE`` and ``ACTIVE`` only frame
packets.

Storing a line event takes about six cycles, and the line state may change in
every ``fe_clk`` cycle. The assembler therefore takes an event only while its
staging FIFO has a free entry and the tracker's close queue has two entries
free after every close already made. Events at least three ``fe_clk`` cycles
apart on an otherwise idle channel are always taken. An event that finds no
room is dropped with its transaction record: LOST grows by two, and the
channel's next packet or line event record carries the loss flag, so that the
flag sits where the event was lost in bus order. A dropped event still ends
the open transaction, so no later packet continues it, and the next packet's
PID or the turnaround timeout closes it.

PIDs used here (8.3.1, table 8-1), as the byte on the bus:

====== ====== ====== ====== ====== ====== ====== ======
OUT    IN     SOF    SETUP  DATA0  DATA1  DATA2  MDATA
0xE1   0x69   0xA5   0x2D   0xC3   0x4B   0x87   0x0F
ACK    NAK    STALL  NYET   ERR    SPLIT  PING
0xD2   0x5A   0x1E   0x96   0x3C   0x78   0xB4
====== ====== ====== ====== ====== ====== ====== ======

Token fields follow 8.4.1: byte 1 holds the address in bits 6:0 and endpoint
bit 0 in bit 7, byte 2 holds endpoint bits 3:1 in bits 2:0 and the CRC5 in
bits 7:3. A SOF holds the 11-bit frame number in the same place. A SPLIT
(8.4.2.2) holds the hub address and SC (0 start, 1 complete) in byte 1, the
port and S in byte 2, and E, ET (0 control, 1 isochronous, 2 bulk,
3 interrupt) and the CRC5 in byte 3. A SPLIT cut before byte 1 gives split
0.

Timestamp
~~~~~~~~~

``timestamp_counter`` counts ``core_clk`` cycles in 64 bits from the release
of ``core_rst_n``. It reaches the four assemblers through the same number of
pipeline registers, so that packets that start in the same cycle on different
channels carry the same timestamp.

Capture records
---------------

Records are sequences of 32-bit words. Bits 31:28 of the first word give the
type, bits 27:26 the channel, bit 25 the trigger mark and bit 24 the loss
flag, which is set on the first record of a channel that is stored after
records of that channel were lost to a full buffer or with a dropped line
event.

Packet record (type 1), 3 + ceil(n / 4) words for n stored bytes:

====== ============================================================
word   content
====== ============================================================
0      type 1, channel, mark, loss, status in 23:19, byte count n in 10:0
1      timestamp bits 31:0, taken at the end of SYNC
2      timestamp bits 63:32
3..    the packet bytes from the PID on, little-endian (byte 0 in bits 7:0)
====== ============================================================

Status bits: 23 truncated, 22 stuff error, 21 CRC or length error,
20 PID error, 19 long. At most 1,028 bytes are stored (PID, 1,024 bytes and
CRC16 plus one). Further bytes are dropped and set the long bit.
Bits 18:11 are zero.

Transaction record (type 2), two words, written right after the last packet
record of every committed transaction:

====== ===== ==============================================================
word   bits  content
====== ===== ==============================================================
0      25    any packet of the transaction carries the trigger mark
0      24    loss flag
0      23:21 token: 0 none, 1 OUT, 2 IN, 3 SETUP, 4 PING, 5 SOF
0      20:19 split: 0 none, 1 start-split, 2 complete-split
0      18:16 handshake: 0 none, 1 ACK, 2 NAK, 3 STALL, 4 NYET, 5 ERR
0      15    a start-split to this endpoint was folded in the run it ends
0      14    retry: the data toggle equals the last acknowledged one
0      13    complete-split without a start-split
0      11:0  endpoint index ``{address, endpoint, direction}``, 0 without one
1      31:16 SOF count carried
1      15:0  NAK count carried
====== ===== ==============================================================

Count record (type 3), two words, written when a count saturates or by the
disable sweep. Word 0 has bit 23 set for the sweep and clear for saturation,
bit 22 set for a SOF count and clear for a NAK count, bit 15 the start-split
folded flag and bits 11:0 the endpoint index. Word 1 has the count in the same
place as a transaction record.

Line event record (type 4), three words: word 0 holds the new line state in
bits 17:16, words 1 and 2 the timestamp of the change. The decoder reports
the change at the same depth of its pipeline as the end of SYNC, and the
stamp is taken then, as a packet's is: a line change and a SYNC that end in
words popped in the same cycle carry the same timestamp, on any channel.

Transactions
------------

The tracker of a channel sees each packet twice: at its PID, to decide
whether it continues the open transaction, and at its end with its status and
trigger mark.

Endpoint index
~~~~~~~~~~~~~~

A token's endpoint index is ``{address[6:0], endpoint[3:0], direction}``,
with direction 1 for IN and 0 for OUT, SETUP and PING. A SPLIT and the token
after it use the index of that token. A token with a CRC or length error, or
cut short, takes its index from the bytes that it has, missing bits 0, and
acts on that endpoint's state like any other token. A SOF has no endpoint
(index 0, NAK count 0).

Continuation
~~~~~~~~~~~~

A packet continues the open transaction when the table allows it. Every other
packet opens a new transaction and so ends the open one. A SPLIT and the token
after it count as one opening.

=============================== ==============================================
open transaction is at          continued by
=============================== ==============================================
SPLIT token                     IN, OUT or SETUP token
OUT or SETUP token              a data packet
IN token                        a data packet, or NAK, STALL, ERR
start-split IN token            also ACK (a hub's answer to a bulk or control
                                start-split)
complete-split IN token         also NYET
complete-split OUT or SETUP     a handshake (a complete-split carries no data)
PING token                      a handshake
a data packet after a token     a handshake
=============================== ==============================================

A handshake always ends the transaction that it continues.

A transaction ends at:

* the end of its handshake,
* the end of a SOF, which nothing continues,
* the end of a packet with any error (PID, CRC or length, stuff, truncated),
  which belongs to the transaction that it continued or forms one of its own,
* the end of a packet that opens a transaction of its own and that nothing can
  continue (a handshake or data packet that follows no token, reserved PID,
  a line event),
* the PID of a packet that opens a new transaction (this covers isochronous
  and periodic start-split transactions, which have no handshake, and the
  repeated data packets of a Test_Packet stream, each of which opens and
  ends a transaction of its own),
* the turnaround timeout: 216 core cycles (1.73 us, 829 bit times) from the
  decoder's end of the last packet to its end of the next SYNC (``dec_end``
  to ``dec_sync``). A SYNC that ends 216 cycles after the packet continues
  the transaction, and one that ends 217 cycles after it does not. With a
  32-bit SYNC a response that starts within about 790 bit times of the EOP is
  paired, which covers the 736 bit times within which USB 2.0, 7.1.19.2, has
  a host accept it.

Decision
~~~~~~~~

An ended transaction is decided once, as committed or folded, after the
sequencer's result for its last packet. Each endpoint keeps a 32-bit state:

====== ==================================================================
bits   field
====== ==================================================================
15:0   NAK count pending
16     in a NAK run
17     a start-split was folded in the run
18     start-split seen, complete-split expected
19     toggle known
20     last acknowledged data toggle (0 DATA0, 1 DATA1)
31:21  zero
====== ==================================================================

Each channel keeps a SOF run flag and a pending SOF count in registers.

A transaction is folded when it carries no trigger mark, none of its records
carries the loss flag, no record of the channel was lost since the last
commit, none of its packets has an error, and one of these holds:

* it is a SOF and the channel is in a SOF run; the SOF count grows by one,
* its handshake is NAK and its endpoint is in a NAK run; the NAK count grows
  by one (a start-split answered NAK by the hub counts the same way, and a
  start-split IN so folded also sets the start-split folded flag),
* it is a start-split IN that ended with ACK or with no answer, holds no
  data packet, and its endpoint is in a NAK run; the start-split folded flag
  is set. A hub answers a start-split IN only with ACK or NAK (USB 2.0,
  chapter 11), so one answered with STALL, ERR or a data packet is a
  protocol error and is committed. Start-splits of OUT and SETUP carry data,
  so the start-split rule never folds them.

A folded transaction's records are removed: the write pointer returns to the
transaction's first record and never further.

Every other transaction is committed. Its transaction record carries the
endpoint's NAK count with its start-split folded flag and the channel's SOF
count. Those counts and the flag are cleared only if that record was stored,
otherwise they stay pending for the next stored record. A committed
transaction with a NAK handshake starts a NAK run of its endpoint, any other
committed one of that endpoint ends it. A committed SOF starts a SOF run and
any other committed transaction ends it. Folded transactions leave both runs
as they are.

A count that reaches 65,535 writes a count record, with the start-split
folded flag, and restarts from 0 with the flag clear. The record is written
before any staged record is released. A fold has just freed the folded
transaction's records, so the count record always fits, and an assertion
checks it.

A transaction without a token (a stray data packet or handshake, or a packet
with a PID error) reads and writes no endpoint state. Endpoint index 0 is a
real endpoint (address 0, endpoint 0, OUT). A line event is a committed
transaction of its own without an endpoint, so it is followed by a
transaction record with token 0 like any other stray transaction.

For a committed transaction with a DATA0 or DATA1 packet and an ACK, the
retry bit is set when the toggle is known and equal to the packet's, and the
packet's toggle is then stored. An acknowledged SETUP stores DATA0 and sets no
retry bit. Complete-split flags: bit 18 of the state is set by a start-split
(committed or folded). It is cleared by a complete-split that ends with ACK,
NAK, STALL or ERR, or with a DATA0 or DATA1 packet without error. A NYET, an
MDATA, a damaged answer or a timeout leaves it set. A complete-split that
finds it clear has bit 13 set in its record. A handshake with an error
counts as that handshake for the toggle, the retry bit and the NAK run.

Clear, enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` is released every bank is cleared in 512 cycles, all 16
in parallel. The status register shows the clear, and a channel cannot be
enabled during it.

Enabling a channel empties nothing but starts the decoder from the line
state register. Capture begins at the next ``IDLE`` line state, or at once
if the line is idle. The change to ``IDLE`` at which capture begins is not a
line event.

Disabling a channel ends a packet in progress as truncated, decides the open
transaction as committed, and then sweeps the channel's four banks, one row
of each per step, in row order and within a row from bank 0 to bank 3, lower
half first. For each state with a pending NAK count a count record is
written with the sweep bit set, also for a state whose count is zero but
whose start-split folded flag is set, and, after every endpoint record, one
more for a pending SOF count. Every state is cleared, and so is the SOF run
flag. A row without state takes one cycle and a row with state five. With
room in the capture buffer a sweep therefore ends within 2,700 cycles plus
three for each count record, and it waits while the capture buffer has no
room for a record. The
status register shows the sweep, and the channel cannot be enabled during it.

Writing 1 to the enable of a channel whose clear or sweep is in progress is
ignored for that channel.

Capture buffer and stream
-------------------------

Each channel's ``capture_buffer`` holds 512 words in a two-port SRAM with
write, commit and read pointers that move only to record starts. The merger
sees committed words only. A word leaves the buffer's free space when it is
written and returns to it only when the beat that carries it is accepted on
the capture stream, so words that the merger has read ahead still occupy the
buffer. A record that does not fit is dropped whole, the
channel's lost-record counter grows by one, and the loss flag is set on the
next stored record. The buffer runs on the free clock, so a disabled channel
still drains.

At most one transaction is uncommitted in a buffer. The assembler holds the
first words of a record that opens a transaction in a staging FIFO of 8
entries of 64 bits until the tracker has decided the transaction before it.

``capture_merger`` sends records in beats of 128 bits on ``cap_data``, with
word i of a beat in bits 32i+31 to 32i. A record takes ceil(words / 4) beats
and the unused words of its last beat are zero. The merger chooses among
channels round-robin by whole records. A beat moves when ``cap_valid`` and
``cap_ready`` are both high, and ``cap_data`` holds while ``cap_valid`` waits.

Trigger
-------

Comparators
~~~~~~~~~~~

Each channel has ``COMPARATORS`` comparators over the first 16 bytes of each
packet (the PID is byte 0). Comparator k of channel c matches a packet when
``(bytes XOR value) AND mask`` is zero over the 128 bits. Bytes beyond the
packet's length read as zero. The match bits are registered in the cycle
after the packet's end.

Sequencer
~~~~~~~~~

The match bits of all channels form one vector, bit ``c * COMPARATORS + k``
for comparator k of channel c. The sequencer has eight states, each with a
condition mask, an occurrence count, a next state, a timer limit, a timeout
state and a fire flag. While armed, in each cycle in which
``match AND mask`` of the current state is not zero, its occurrence counter
grows. When it reaches the state's count (0 counts as 1), the sequencer moves
to the next state, and if the state has the fire flag it pulses ``trig_out``
for one cycle and marks the packet records of the channels whose bits caused
the move. A state with a non-zero timer limit moves to its timeout state when
it has spent that many cycles without completing. The counter and timer start
from zero at every state entry, and a completion wins over a timeout in the
same cycle. Arming starts the sequencer in state 0.

Latency
~~~~~~~

Let the packet's last word leave its FIFO in cycle 0. The decoder's three
stages give the end in cycle 3, the comparators register the match in cycle
4, a transport register carries it north in cycle 5, the sequencer decides in
cycle 6 and ``trig_out`` is registered in cycle 7. The budget is 8 cycles and
an assertion in the RTL checks it. The mark returns to the assembler 4 cycles
after it sees the packet's end.

Registers
---------

``csr_addr`` is a word address. Every register is 32 bits. The complete map
with access rules is in the interface description.

Resets
------

Each reset is asynchronous and active low. A domain that a reset clears
releases it through a ``reset_sync`` (bypassed while ``test_mode`` is high).
A domain whose registers another reset clears takes the pin as data through a
``sync_2ff``, so that no register changes between two edges of its own clock
because of a reset that does not clear it.

============= ========= ============================================================
reset         minimum   acts on
============= ========= ============================================================
core_rst_n    240 ns    clears everything on ``core_clk`` and the FIFO write sides;
                        the bridge's ``reg_clk`` side samples it (requests that arrive
                        until 4 ``reg_clk`` cycles after release end with
                        ``csr_err``, and so does one still unanswered at the third
                        ``reg_clk`` edge after assertion)
fe_rst_n      100 ns    sampled on ``fe_clk`` and ``core_clk`` and clears nothing: the
                        FIFO write sides stop and send the line state again after
                        it, and each channel ends its packet as truncated, commits
                        its open transaction, and waits for ``IDLE``; no line event
                        is reported while it waits, not even the change to ``IDLE``
                        that ends the wait; words are taken from the third
                        ``fe_clk`` edge after release, and a packet that starts
                        earlier may be lost
reg_rst_n     240 ns    clears the bridge's ``reg_clk`` side, and the core side
                        samples it; an interrupted write takes effect or not, only
                        at its own address, and requests end with ``csr_err`` until
                        6 ``reg_clk`` cycles after release
============= ========= ============================================================

Each minimum is six cycles of the slowest clock that must see the reset: two
synchronizer stages and four cycles to clear the logic behind them.

``core_rst_n`` and ``reg_rst_n`` can also be asserted and released while the
clocks are stopped, as at power-on. The block then starts as after a reset of
the minimum length once its clocks run, because each ``reset_sync`` holds its
domain in reset for its first two edges. ``fe_rst_n`` acts only while
``fe_clk`` and ``core_clk`` run, and at power-on ``core_rst_n`` has cleared
the FIFO write sides.

While ``test_mode`` is high the ``reset_sync`` cells are bypassed and
``core_rst_n`` and ``reg_rst_n`` act directly on the reset flops of their
domains, with or without a running clock. A reset asserted and released with
the clocks stopped then leaves the block in its reset state, and it starts
from there at its first clock edge. ``fe_rst_n`` is sampled as in functional
mode.

SRAMs
-----

=================================== ====== ==============================================
macro                               count  use
=================================== ====== ==============================================
``RM_IHPSG13_1P_512x64_c2_bm_bist`` 16     endpoint states, four banks per channel
``RM_IHPSG13_2P_512x32_c2_bm_bist`` 4      capture buffers, one per channel
=================================== ====== ==============================================

State index bits 11:10 select the bank, 9:1 the row and bit 0 the half of the
64-bit row, written with the bit mask. The tracker's read-modify-write runs a
fixed 4-cycle slot: read, SRAM access, read register, modify and write.
Slots follow each other without overlap, so the write of one slot reaches the
bank one cycle before the next slot's read, and no read can meet a pending
write. The message-rate model of the pipeline confirms that this needs no
forwarding path at one packet every 4 cycles.

Each SRAM output is captured by a register placed at the macro's pins,
because the read access takes most of the cycle, and each input is driven
straight from a register. The registers of the banks and of a capture
buffer's read port sit near the pins, and those of a capture buffer's write
port sit in its channel's band (Region budgets). The SRAM clock pins see the
edge ahead of the registers to cover the input hold times (SRAM clock
advance).

Clock gating
------------

Configuration registers are clock-gated per 32-bit word by their write
strobe. Each channel's decoder, assembler, tracker and comparators run on a
clock gated by the channel's enable, held one cycle after the enable falls,
and by the tracker's ``channel_busy``, which is high during a clear, a sweep,
a close-out and while any packet, staged record or decision of the channel
is still in progress. The gate is also open while ``core_rst_n`` is asserted,
so that the gated logic is cleared from any start state. The channel's four
endpoint banks take the same gated clock from a second gate with the same
enable (``u_bank_gate``), so that the layout can clock the banks ahead of the
registers without moving the channel gate out of the register tree (SRAM
clock advance). The FIFO read side, the capture buffer and the merger run on
the free clock. Every gate is a ``clock_gate`` with its test enable on
``scan_en``.


Unit interfaces
---------------

Signals between units are named as below. All are on ``core_clk`` unless
stated, active high, and registered at their source unless stated.

Register port and register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_bridge`` carries a request from the ``reg_clk`` side to ``reg_block``
on ``request_valid`` (a one-cycle pulse), ``request_write``,
``request_addr[15:0]`` and ``request_wdata[31:0]``. Address and write data
come from hold registers on the ``reg_clk`` side, which stay still until the
acknowledge returns. ``reg_block`` answers on ``response_valid`` (a
one-cycle pulse), ``response_error`` and ``response_rdata[31:0]``.

``reg_block`` issues one request per cycle at most on ``bus_valid``,
``bus_write``, ``bus_addr[15:0]`` and ``bus_wdata[31:0]``. Every unit that
holds registers answers exactly one cycle later on its own ``resp_hit`` and
``resp_rdata[31:0]`` (both zero when the address is not its own), and
performs a write in that same cycle. The top level names these answers
``match_hit[c]`` and ``match_rdata[c]`` for the comparators of channel c and
``sequencer_hit`` and ``sequencer_rdata`` for the sequencer. ``reg_block``
ORs the answers through two registered stages and returns error when no unit
hit. A write to a read-only register answers with ``resp_hit`` low.

CONTROL, STATUS and LOST are read from copies that ``reg_block`` registers
every cycle, so a read returns their values of one cycle earlier. Their
sources sit in the channel bands and, for LOST, in the capture buffers of
the south strip, up to 2.7 mm south of the register block, and the copies
keep those wires out of the read multiplexer's cycle. A read reaches
``reg_block`` many cycles after the write or event that it follows, so
software never sees the difference.

Trigger words written during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A comparator or sequencer word changes at one ``core_clk`` edge, which
follows from the ``reg_clk`` edge at which the bridge takes the request
(``csr_req`` high with the bridge idle and the core out of reset). Let r be
the last ``core_clk`` edge at or before that ``reg_clk`` edge. A ``core_clk``
edge at the same simulated time is counted in r, because the synchronizer
takes the old level there. The request then moves as follows:

=================================================== ==========================
step                                                ``core_clk`` edge or cycle
=================================================== ==========================
``request_level`` rises at the ``reg_clk`` edge     after edge r
first synchronizer stage takes it                   edge r + 1
second stage shows it (``request_seen``)            edge r + 2
``request_valid``                                   cycle r + 3
``bus_valid``, ``bus_addr`` and ``bus_wdata``       cycle r + 4
response cycle (``write_pending``, write strobes)   cycle r + 5
the word's gated clock loads it                     edge r + 6
=================================================== ==========================

The new word is therefore in place from cycle r + 6 on. Which packets see it
depends on where the word is read:

* VALUE and MASK words are read in the cycle of ``dec_end``. A packet whose
  ``dec_end`` is in cycle r + 6 or later is compared with the new word, and
  one whose ``dec_end`` is in cycle r + 5 or earlier with the old word.
* COND_LO, COND_HI and NEXT are read in the cycle in which the packet's
  match bits reach the sequencer, two cycles after ``dec_end`` (the match
  register and the transport register). The new word therefore decides for
  a packet whose ``dec_end`` is in cycle r + 4 or later.
* COUNT and TIMER are read when a state is entered. A state entered at edge
  r + 7 or later, from a decision in cycle r + 6 or later, takes the new
  value.
* A write of SEQ_CTL with bit 0 set starts state 0 at edge r + 6, so the
  first packet that it can judge has its ``dec_end`` in cycle r + 4. A state
  that completes in cycle r + 5, for a packet whose ``dec_end`` is in cycle
  r + 3, still fires and marks that packet.

In the counting of the Timestamps table of the verification plan, a packet
whose last word is sampled at the ``fe_clk`` edge with count c has its
``dec_end`` in cycle c + 6 (Front end to decoder). It is compared with the new
VALUE or MASK word when c >= r, and judged by the new COND or NEXT word when
c >= r - 2. The interface description leaves the order free for software,
which knows neither clock's phase.

Channel control
~~~~~~~~~~~~~~~

=================== ======= ================= ==========================================================
signal              width   source            meaning
=================== ======= ================= ==========================================================
``channel_enable``  4       reg_block         CONTROL bits 3:0 as stored
``clear_busy``      4       trackers          the bank clear after ``core_rst_n`` is running (STATUS bit 0
                                              is their OR)
``sweep_busy``      4       trackers          the close-out or the sweep is running (STATUS bits 7:4)
``capture_allowed`` 4       trackers          clear and sweep are over; ANDed with the enable it gives
                                              ``capture_enable``
``channel_busy``    4       trackers          keeps the channel clock running (Clock gating); not
                                              registered
``lost_count``      4 x 16  capture buffers   LOST of each channel
``time_now``        64      timestamp_counter the timestamp for TIME_LO and TIME_HI
=================== ======= ================= ==========================================================

Front end to decoder
~~~~~~~~~~~~~~~~~~~~

``fe_fifo`` core side: ``word_valid`` (a word is popped in this cycle) and
``word[10:0]`` = ``{valid, line_state[1:0], data[7:0]}``. The decoder's
pipeline is fixed: ``dec_end`` comes exactly 3 cycles after the pop of the
word that ended the packet.
The decoder also gets ``capture_enable`` (the channel is enabled and its
clear and sweep are over), ``line_state_now[1:0]`` from the free-clock line
state register, and ``fe_reset`` (the front end's reset as seen on the core
side, level).

Decoder outputs
~~~~~~~~~~~~~~~

================== ======= ========================================================
signal             width   meaning
================== ======= ========================================================
``dec_sync``       1       SYNC ended in this cycle (the packet starts)
``dec_byte_valid`` 1       a decoded byte
``dec_byte``       8       the byte
``dec_byte_first`` 1       the byte is the packet's first (the PID)
``dec_end``        1       the packet ended; a byte in the same cycle is its last
``dec_status``     4       with ``dec_end``: truncated, stuff error, CRC error, PID error (3:0)
``dec_event``      1       line event
``dec_line_state`` 2       with ``dec_event``: the new line state
================== ======= ========================================================

Assembler to tracker
~~~~~~~~~~~~~~~~~~~~

The assembler delays the decoder outputs by 4 cycles, so that each packet's
end reaches the tracker together with its trigger mark. The delayed copies
keep the decoder's names with the prefix ``aligned_`` (``aligned_sync``,
``aligned_byte_valid``, ``aligned_byte``, ``aligned_byte_first``,
``aligned_end``, ``aligned_status``). They are taps of a shift register.

====================== ===== ======= ====================================================================
signal                 width dir     meaning
====================== ===== ======= ====================================================================
``aligned_mark``       1     to      ``mark_south[c]``, valid with ``aligned_end``
``event_pushed``       1     to      a line event entered the staging FIFO (it ends the open transaction)
``stream_active``      1     to      a packet or line event is still inside the delay line or the
                                     assembler; not registered
``staging_busy``       1     to      the staging FIFO holds an entry or a line event waits; not registered
``packet_classified``  1     from    the tracker has classified the packet whose PID it saw in the cycle
                                     before
``packet_opens``       1     from    with ``packet_classified``: the packet opens a new transaction
====================== ===== ======= ====================================================================

Assembler to capture buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging FIFO presents its oldest entry. The signals are read straight
from the FIFO and are not registered.

==================== ===== ==========================================================================
signal               width meaning
==================== ===== ==========================================================================
``stage_valid``      1     an entry waits
``stage_kind``       2     0 packet head (timestamp in the payload), 1 a full data word, 2 the packet's
                           end (header, and its last word when ``stage_has_word``), 3 line event
                           (timestamp and new line state)
``stage_classified`` 1     a packet head has been classified by the tracker
``stage_opens``      1     the head or line event opens a transaction
``stage_has_word``   1     an end entry also carries the last, partly filled word
``stage_line_state`` 2     the new line state of a line event
``stage_payload``    64    timestamp, data word, or last word (63:32) and header (31:0)
``stage_pop``        1     from the capture buffer: the entry is taken in this cycle; not registered
==================== ===== ==========================================================================

A head that opens a transaction stays in the FIFO while the capture buffer
still holds an undecided transaction, and an unclassified head stays until
the tracker has classified it.

Tracker to capture buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker issues one decision at a time and waits for ``decision_done``
before the next.

======================== ===== ===== ===============================================================
signal                   width dir   meaning
======================== ===== ===== ===============================================================
``decision_valid``       1     to    a decision, for one cycle
``decision_transaction`` 1     to    it decides the open transaction (clear for sweep records)
``decision_fold``        1     to    fold: return the write pointer to the transaction's first record
``decision_record``      1     to    write the two-word record in ``decision_word0`` and ``decision_word1``
``decision_store``       1     to    the record fits and is stored; clear, it is counted as lost
``decision_word0``       32    to    first record word (the buffer adds the loss flag)
``decision_word1``       32    to    second record word
``decision_done``        1     from  the record is written and the commit pointer has moved
``buffer_settled``       1     from  no record of the assembler is half written or ready to drain;
                                     not registered
``transaction_pending``  1     from  the buffer holds the records of an undecided transaction
``lost_since_commit``    1     from  a record was lost since the last commit, so nothing may fold
``room_for_record``      1     from  two more words fit at the write pointer; not registered
``room_after_fold``      1     from  two more words fit at the commit pointer; not registered
======================== ===== ===== ===============================================================

The tracker decides only while ``buffer_settled`` and
``transaction_pending`` are high, so the records of the transaction are all
in the buffer when it is folded or committed.

Capture buffer to merger
~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== =====================================================================
signal             width dir   meaning
================== ===== ===== =====================================================================
``words_ready``    10    to    committed words not yet requested
``read_request``   1     from  read the next committed word
``read_valid``     1     to    ``read_data`` holds the requested word, 2 cycles after the request
``read_data``      32    to    the word
``release_valid``  1     from  a beat of this channel was accepted on the capture stream
``release_words``  3     from  with ``release_valid``: its number of words, 1 to 4
================== ===== ===== =====================================================================

``release_words`` is one bus shared by the four buffers and is read only by
the buffer whose ``release_valid`` is high. The buffer moves its release
pointer by ``release_words``, and its free space ends at that pointer. Words
that the merger has read but not yet sent therefore still occupy the buffer.
The merger takes each request of the last three cycles as not yet shown in
``words_ready``.

Trigger path
~~~~~~~~~~~~

``trigger_match`` of channel c registers ``match_valid`` and
``match[COMPARATORS-1:0]`` in the cycle after ``dec_end``. The top level
carries them north through one register stage (``match_valid_north`` and
``match_north``) to ``trigger_sequencer``, which returns ``mark[3:0]``
through one register stage (``mark_south``) to the assemblers. The assembler
of channel c sees ``mark_south[c]`` exactly 4 cycles after ``dec_end``.

Timestamp
~~~~~~~~~

``timestamp_counter`` drives ``time_ch0`` to ``time_ch3`` (64 bits) to the
channels, one register behind ``time_now``, and ``time_now`` to
``reg_block``. The assembler takes the stamp of a packet from ``time_ch<c>``
and corrects it for its own delay line.

Floorplan
---------

The block follows its data flow. The front ends enter on the west edge, each
channel in a band of its own with channel 0 southmost, and the decoded
packets move east to the channel's tracker and its four endpoint banks. The
records flow south to the capture buffers and the merger, which drive the
capture stream at the south edge. Match bits flow north to the sequencer,
which drives ``trig_out`` at the north edge beside the register port. The
pass-through bus crosses from south to north over the SRAMs on the east side.

Outline
~~~~~~~

Utilization is the standard-cell area (fill and decap excluded) over the core
area less the SRAM footprints. The target is 62% on the routed layout, with
the height 1.4 times the width (1.393 to 1.407) and a die area of at most
7 mm2. The core is inset from the die edge by 5.28 um (11 sites) on the east
and west and by 3.78 um (one row) on the north and south.

The SRAMs take

  A_SRAM = 16 x 784.48 x 191.34 + 4 x 685.49 x 219.77
  = 2,401,638 + 602,601 = 3,004,239 um2.

The synthesized netlist has 1,825,143 um2 of cells. The swap to scan flops
adds 14.5 um2 for each of the 24,239 flops of the netlist that the outline
was sized from (``sg13g2_sdfrbpq_1`` at
63.50 um2 against ``sg13g2_dfrbpq_1`` at 48.99 um2), which gives
2,177,013 um2. Repair at placement adds about 10% and the clock tree and hold
buffers about 3%, so the routed cell area is taken as

  A_c = 1.13 x 2,177,013 = 2,460,025 um2.

At 62% this needs 3,967,782 um2 outside the SRAMs, a core of 6,972,021 um2
and, with the margins, a die width W from
(W - 10.56) (1.4 W - 7.56) = A_core of 2,239.6 um. That die is 7.02 mm2, over
the limit. The outline is therefore held at the largest die within 7 mm2
that keeps to the site and row grid:

========================== ========================================
figure                     value
========================== ========================================
die                        2,236.32 x 3,129.84 um, 6.999 mm2
aspect                     1.3995
core                       2,225.76 x 3,122.28 um
core outside the SRAMs     3,945,207 um2
utilization, scan netlist  55.2%
utilization, projected     62.35% (A_c)
utilization, routed        62.80% (run aj)
========================== ========================================

The routed layout of run aj has 2,477,768 um2 of cells, 62.80% of the core
outside the SRAMs (Routing runs), within a point of the target. With the
outline at the 7 mm2 limit there is no room for the assumed growth, so the
growth is held down instead: the first routed layouts reached 64.1% (run s),
and hold buffers, repair margins, tie cells and the static trees were cut
back until the routed cells came to 14% above the scan netlist.

The floorplan check runs on the placed layout. It adds 3% to the placed cell
area for the clock tree and hold buffers and accepts 62% +/- 1%. The placed
layout of run aj has 2,378,989 um2 of cells, 60.3% of the free core, and
projects 62.1%.

RTL freeze and final outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit ecce0c9. The runs of the first full pass called
for two late changes, each from a report: the register block reads CONTROL,
STATUS and LOST from registered copies (global routing, the read path at
-1.29 ns), and the packet assembler's three flag arrays are packed vectors
(the sign-off command's RTL comparison, which paired their flops wrongly).
The remaining misses are layout work, and a later RTL change needs a reason
from a report, a review or a failing test.

The final outline follows from the routed cell area of this pass. At 62%,
2,529,687 um2 of routed cells need 4,080,140 um2 outside the SRAMs, a core
of 7,084,379 um2 and a die about 2,257 um wide, 7.13 mm2. That is over the
7 mm2 limit, so the outline stays at the largest die within it, and the
limits hold the die to it from now on:

========================== ========================================
figure                     value
========================== ========================================
die width                  2,236.32 um
die height                 3,129.84 um
die area                   6,999,324 um2 (6.999 mm2)
aspect                     1.3995
core                       2,225.76 x 3,122.28 um, inset 5.28 um east
                           and west, 3.78 um north and south
========================== ========================================

At this outline the present layout (run cz of the routing record) routes at
62.64%, within the target, because the clock tree, global-route and repair
stages give the setup slack beyond their margins back to area and the SRAMs'
constant pins share tie cells. The ECO revision adds about 4,100 um2 and
routes at 62.74%.

Strips and bands
~~~~~~~~~~~~~~~~

From south to north the core holds a south strip, four channel bands with a
gap of three rows between each two, and a north strip, each of the full core
width. Heights are given in die coordinates.

=========== ==================== =========== ============================================
region      y (um)               height (um) content
=========== ==================== =========== ============================================
south strip 3.78 to 545.38       541.60      pin row, two rows of two capture buffers,
                                             merger channel with the capture region,
                                             gap below band 0
band 0      545.38 to 1,147.30   601.92      channel 0 and its capture buffer's write
                                             side: west column, two shelves of two
                                             endpoint banks, tracker strip between them
gap         1,147.30 to 1,158.64 11.34       no SRAMs, west part in channel 0's region
band 1      1,158.64 to 1,760.56 601.92      channel 1, as band 0
gap         1,760.56 to 1,771.90 11.34       as above, for channel 1
band 2      1,771.90 to 2,373.82 601.92      channel 2, as band 0
gap         2,373.82 to 2,385.16 11.34       as above, for channel 2
band 3      2,385.16 to 2,987.08 601.92      channel 3, as band 0
north strip 2,987.08 to 3,126.06 138.98      register bridge and block, sequencer region
                                             (sequencer and match transport),
                                             ``trig_out`` register, pass-through stage 2
=========== ==================== =========== ============================================

Each band holds a lower shelf (191.34 um), a tracker strip and an upper shelf
(191.34 um). A shelf is two endpoint banks with a routing channel between
them, 2 x 784.48 + 100 = 1,668.96 um wide at the east edge of the core, from
x = 562.08 um. The west column of each band, 556.80 um wide, holds the
channel's FIFO, decoder and assembler behind its front-end pins.

The SRAMs block Metal1 to Metal4, so without the channel every vertical wire
across a shelf has to take TopMetal1 or detour through the west column. The
channel width is sized from the global routes that cross the busiest shelves,
up to 392 vertical nets on Metal2 and Metal4 together (Routing runs,
Floorplan). At the 0.48 um track pitch these need
392 x 0.48 / 2 = 94 um on the two layers, so the channel is set to 100 um
(``SHELF_CHANNEL``). A wider channel would take its tracks from the west
column, which is as full.

The tracker strip is sized so that the largest channel fills 65% of its
region (Region budgets). A channel's cells include its capture buffer's write
side, and the largest, channel 2, has 456,836 um2 with scan flops, so the
region must hold 702,824 um2. The west column gives
556.80 x 382.68 = 213,076 um2 beside the shelves, and the rest over the full
core width needs 489,748 / 2,225.76 = 220.0 um, rounded to 58 rows
(219.24 um). Each band is then 2 x 191.34 + 219.24 = 601.92 um high, and
band c starts at y = 545.38 + 613.26 c um.

Rows of SRAMs that turn their backs to each other stand one gap of three
rows (11.34 um) apart. Such a gap lies between the upper row of capture
buffers and band 0, and between the bands, where the upper shelf of band c
meets the lower shelf of band c + 1. Three rows are the least whole number
that covers both 5 um halos. Where the capture buffers abutted band 0, the
Metal4 supply shapes of opposite nets met and the router's check found
shorts along the boundary. Where the bands abutted, the kit's DRC deck found
7,737 Metal2 spacing markers (M2.b) and 1,548 n-well spacing markers (NW.b1)
along the six shared edges in the first whole sign-off run. The halos leave
no row over the shelves in a gap, and the west part of the gap above band c
(c = 0 to 2) belongs to the west column of band c, so that no row there is
left outside a region.

The south strip holds, from the south, a pin row of 41.58 um (11 rows), the
lower row of capture buffers (219.77 um), a merger channel between the pin
edges of both rows, the upper row (219.77 um) and the gap below band 0. The
pin row holds the capture-stream output registers, pass-through stage 1 and
the clock and reset roots beside the core clock pin.
A soft placement blockage over its part under the capture buffers
(x = 660.96 to 2,231.04 um, y = 3.78 to 45.36 um) keeps the merger out of it,
while repair buffers may still go there. What is left of the core height
after the bands, the four gaps, the pin row and the capture buffers
(188.12 um) is split 74% to the north strip and the rest to the merger
channel, rounded to 13 rows (49.14 um, from y = 265.13 to 314.27 um). The
north strip takes the remaining 138.98 um.

The capture buffers are lined up under the banks, from x = 660.96 and
1,446.45 um, so that the channel between them continues the shelf channel
from the merger channel to the north strip. The site grid puts each west
capture buffer's east edge 0.11 um west of its bank's. A free part 655.68 um
wide is left west of the capture buffers for the merger and the timestamp
counter.

Macros
~~~~~~

Every SRAM has all its signal pins on one long edge (the south edge in R0).
Each macro is turned so that its pins face the logic that uses them, and
keeps a halo of 5 um free of cells.

===================================== ================= ================================ ====== ===========
macros                                x (um)            y (um)                           orient pins face
===================================== ================= ================================ ====== ===========
capture buffers of channels 0 and 1   660.96, 1,446.45  45.36                            MX     north
capture buffers of channels 2 and 3   660.96, 1,446.45  314.27                           R0     south
endpoint banks 0 and 1 of channel c   562.08, 1,446.56  545.38 + 613.26 c                MX     north
endpoint banks 2 and 3 of channel c   562.08, 1,446.56  955.96 + 613.26 c                R0     south
===================================== ================= ================================ ====== ===========

MX appears as FS in DEF. Each pair of facing rows thus opens onto one channel
of logic, the merger channel in the south strip or the tracker strip of a
band, and each pair of rows back to back is one gap apart. Every pair of
SRAMs must stand at least both halos (10 um) apart, and every row of SRAMs
must keep its 100 um channel. The floorplan check verifies both.

A capture buffer's write port is driven from its channel's band, 400 to
600 um away. Every switching input of that port (``A_MEN``, ``A_ADDR``,
``A_DIN``) therefore has a ``sg13g2_buf_2`` 4 um outside its pin edge, so
that its last wire stays short. The pins' Liberty limit is 0.38 ns at the
fast corner, and repair had left repeaters up to 530 um from them.

Region budgets
~~~~~~~~~~~~~~

Each channel's logic is placed by a soft region over its band's west column
and tracker strip together, less the 5 um halos. The west column of bands 0
to 2 also takes the gap above it. The comparators take one byte a cycle and
need not sit beside the decoder, so they can use the tracker strip.
Flattening leaves most gates without a hierarchical name, so a gate joins
the channel of most of its neighbours.

A channel's region also takes the channel's timestamp copy
(``u_timestamp.time_ch<c>``), its enable register
(``u_reg_block.channel_enable[c]``) and the top-level
``channel_enable_delayed[c]``, because each of them drives only that channel.
When the enable sat in the north strip, its path into the channel clock gate,
which was then clocked from the early SRAM branch, missed setup by 1.43 ns.
The timestamp copies, left outside the regions, drove their 64 bits each
across the die, with loads of up to 599 fF.

Each capture buffer is split between two regions. Its write side, which is
everything in ``g_channel[c].u_capture_buffer`` except the read side, joins
channel c's region beside the assembler that feeds it and the tracker that
decides its records, so the staging handshake and the decision inputs stay
inside the band. Port A of its SRAM is driven from the write side's registers
(``memory_write``, ``memory_write_addr`` and ``memory_write_data``) in the
band, so the long wire down to the south strip has a whole cycle from a
register to the macro pins, less the SRAM clock advance. The read side
(``read_pointer``, ``release_pointer``, ``words_ready``, ``read_stage``,
``read_valid``, ``read_data`` and the gates of the ``u_memory`` wrapper) is
placed by the capture region, which covers the merger channel from
x = 660.96 um to the east core edge, between the two rows of capture SRAMs
whose pin edges face it. Both pointers that cross between the two sides are
register outputs. The commit pointer feeds ``words_ready``, and the release
pointer feeds the write side's room figures.

With the capture buffers in no region (run s, Routing runs), channel 3's
write side lay in the north strip and its read side in a shelf channel 2 mm
from its SRAM, and the worst setup paths at sign-off (-2.01 ns) ran into that
SRAM and into the write side's ``held_payload`` registers. Whole capture
buffers placed in the bands (run n, Routing runs) brought the SRAM ports and
the merger's wires down over the shelves on TopMetal1, the only vertical
layer over the SRAMs. TopMetal1 overflowed over the east shelves, and
detailed routing stalled near 800 violations next to the upper capture row.
The split keeps the read side and the merger's wires in the south strip.

The trigger sequencer (``u_trigger_sequencer``) and the registers that carry
the match bits north (``match_north`` and ``match_valid_north``) are placed by
the sequencer region in the north strip. It is centred over the bands and
spans the strip from the banks' halo up to the four pass-through rows under
the north edge, 118.86 um (y = 2,992.08 to 3,110.94 um). Its width holds
the sequencer's cells at the 65% budget over that height,
85,211 / 0.65 / 118.86 = 1,103.04 um on the site grid (x = 566.40 to
1,669.44 um), with a minimum of 200 um. Before the region, the sequencer's
logic spread over 900 um of the strip and its match-bit registers lay in the
bands, so the path from its state to ``mark`` crossed the die four times
(-0.36 ns at sign-off in run s).

Each channel region is 687,610 um2, except that of channel 3, which has no
gap above it and is 681,353 um2. The sizing above leaves out the halos, which
the gap and the rounding of the tracker strip make up only in part, so
channel 2, the largest, fills 66.4% of its region rather than 65%, and
channel 3 fills 66.8%. The capture region takes the whole merger channel east
of the capture buffers' west edge, which is far more than the read sides
need. The cell areas below are those of the netlist of run t (Routing runs),
whose placed layout run u shares. The regions only guide global placement
and are released before repair.

========= ============ ========== ====== ============== ============
region    cells with   region     share  placed density own cells
          scan flops   area (um2)        (run t)        inside
          (um2)                                         (run t)
========= ============ ========== ====== ============== ============
channel 0 455,066      687,610    66.2%  71.6%          96.0%
channel 1 454,444      687,610    66.1%  71.7%          96.5%
channel 2 456,836      687,610    66.4%  72.2%          96.0%
channel 3 455,430      681,353    66.8%  71.5%          95.8%
capture   19,127       77,154     24.8%  42.0%          100%
sequencer 85,211       131,107    65.0%  71.2%          100%
========= ============ ========== ====== ============== ============

The floorplan check measures each band from its lowest to its highest bank,
without the gap above it (681,353 um2 for every channel), and the capture
and sequencer regions over their own boxes. It allows a placed density of at
most 75% in each, and at least 90% of each region's own cells inside it. A
channel's own cells are those that carry its label, from their name or from
their neighbours. Those of the capture and sequencer regions are only the
cells that their patterns name, because repair buffers on the wires that
leave such a region take its label from their neighbours but belong where the
wire runs.

Pins
~~~~

================ ================================================= ====== =======================================
edge             ports                                             count  placement along the edge (x or y, um)
================ ================================================= ====== =======================================
west             ``fe_ch<c>_data[7:0]``, ``fe_ch<c>_valid``,       46     each channel's 11 pins over 120 um at
                 ``fe_ch<c>_line_state[1:0]`` for c = 0 to 3,             the middle of its band, ``fe_clk`` and
                 ``fe_clk``, ``fe_rst_n``                                 ``fe_rst_n`` within 10 um of the top
                                                                          of band 1 (1,760.56)
south            ``cap_data[127:0]``, ``cap_valid``,               268    ``cap_*`` from 25.28 to 640.96, west of
                 ``cap_ready``, ``pt_in[135:0]``, ``core_clk``,           the capture buffers, ``pt_in`` from
                 ``core_rst_n``                                           680.96 to 2,211.04 below them,
                                                                          ``core_clk`` and ``core_rst_n`` within
                                                                          10 um of the middle (1,118.16)
north            ``pt_out[135:0]``, ``csr_*`` (84 bits),           223    ``pt_out`` over the same span as
                 ``reg_clk``, ``reg_rst_n``, ``trig_out``                 ``pt_in``, the register port,
                                                                          ``reg_clk``, ``reg_rst_n`` and
                                                                          ``trig_out`` from 25.28 to 640.96
east             ``scan_en``, ``test_mode``, ``scan_in[17:0]``,    38     ``scan_in`` and ``scan_out`` of chains
                 ``scan_out[17:0]``                                       4b to 4b + 3 in the tracker strip of
                                                                          band b, chains 16 and 17 in the north
                                                                          strip, ``scan_en`` and ``test_mode``
                                                                          beside the merger channel
================ ================================================= ====== =======================================

Pins are spread evenly within their span, buses in bit order, and keep
20 um from the core corners. The register port has 1 + 1 + 16 + 32 inputs and
1 + 1 + 32 outputs, 84 in all, and the block has 575 signal pins. The
tightest pitch is 4.7 um, for the 130 capture-stream pins. The pins of the
north and south edges are on Metal2, those of the east and west edges on
Metal3. The east pins sit where no SRAM blocks the lower layers.

Pass-through corridor
~~~~~~~~~~~~~~~~~~~~~

Stage 1 of the pass-through stands within the four rows above the south
edge, each register under its ``pt_in`` pin, and stage 2 within the four rows
under the north edge, each under its ``pt_out`` pin. The floorplan stage places
the 272 registers there and fixes them before placement. Left to the placer,
stage 1 stood as far as 2.7 mm from its pins, which cost the ``pt_in`` paths
0.70 ns and ``pt_out[26]`` 81 ps. The floorplan check requires every
pass-through register within 40 um of its port, measured from the centre of
the cell to the pin along x and y.

The 136 wires between the stages run about 3.1 mm north over the capture
buffers and the shelves. The SRAMs block Metal1 to Metal4 and carry their
supply straps on Metal5, so the wires over them use the free TopMetal1
tracks between the supply straps (Power grid), and they can also take the
shelf channels. East of the strap pair at x = 645.96 um, over the whole span
of the pass-through pins, the straps leave twelve gaps of at least 120.9 um,
about 36 TopMetal1 tracks at the 3.28 um pitch in each, which is three times
the 136 wires needed. The global routes of run l put at most 253 nets on TopMetal1
over any shelf. Repair at placement buffers the wires where they are long,
and the repeaters go into the merger channel and the tracker strips, which
is why the regions are released before repair. The crossing is timed with
the rest of ``core_clk``.

Power grid
----------

The block has one supply pair, VDD and VSS. Current from the chip's
TopMetal2 grid enters the TopMetal1 straps, which are the block's supply
pins, and reaches the cell rails and the SRAMs through via stacks.

========== =============================== ======= ================== ====================================
layer      shapes                          width   pitch              joins
========== =============================== ======= ================== ====================================
Metal1     follow-pins on every row edge   0.44 um 7.56 um per net    cell rails, via stacks to TopMetal1
Metal5     straps east to west over every  3 um    20 um per net,     the SRAM pins VDD!, VDDARRAY! (to
           SRAM                                    offset 5 um        VDD) and VSS! on Metal4, and
                                                                      TopMetal1 above
TopMetal1  pairs of straps north to south  4 um    80.1 to 149.5 um,  Metal1 and Metal5 below, the chip's
           over the whole core, VDD and            at most 150 um     TopMetal2 above
           VSS 2 um apart
TopMetal2  none                                                       belongs to the chip grid
========== =============================== ======= ================== ====================================

A strap pair stands at both core edges and at each end of every row piece
that an SRAM cuts off: west of the shelves and of the capture buffers, where
the rows come from the west core edge, and east of the east capture buffers,
where they run on to the east core edge. A channel between two SRAMs that is
narrower than the pitch gets one pair at its centre instead. The shelf
channels and the channel between the capture buffers are 100 um wide, so
they share one pair at x = 1,393.45 um. The gaps between these pairs are
filled with pairs no more than 150 um apart. This gives 17 pairs, at
x = 9.28, 143.73, 278.18, 412.63, 547.08 and 645.96 um, then every 149.5 um
up to 2,140.94 um, and at 2,221.04 um (the VDD strap of each pair, VSS is
6 um further east). The pdn stage finds the row ends from the SRAM
positions, so the pairs follow the floorplan. The TopMetal1 tracks between
the pairs over the shelves are left to the pass-through.

The chip's TopMetal2 lines cross the straps every 200 um per net
(integration notes, Power). The sign-off analysis feeds the straps only at
these crossings, with VDD lines at y = 100 + 200 k um and VSS lines at
y = 200 + 200 k um in die coordinates. The crossings are listed in the
sign-off configuration, written from the routed layout's straps by
``flow/supply_sources.py``, and you must write them again whenever the
straps move.

Strap pitch
~~~~~~~~~~~

The static drop budget is 3% per rail, 36 mV at 1.2 V. The block takes at
most half of it (18 mV), because the drops of the block and the chip grid
add. The grid is sized for the power of the placement estimate at the slow
corner with an activity of 0.2 on every input, 143 mW (132 mA at 1.08 V),
with twice the average current density to cover dense regions:
J = 2 x 132 mA / 3.945 mm2 = 6.71e-8 A/um2. Resistances are the kit's
(Metal1 0.135 ohm and TopMetal1 0.021 ohm a square, 20 ohm a cut for Via1 to
Via4, 4 ohm for TopVia1). For a pair pitch S the drop has three parts:

* Metal1 rail fed at both ends, carrying a row pair of 7.56 um:
  dV1 = J x 7.56 x (0.135 / 0.44) x S^2 / 8.
* Via stack at each rail crossing, 10 ohm with cut arrays:
  dV2 = J x 7.56 x S x 10.
* TopMetal1 strap of 4 um, collecting a width S and fed every P = 200 um:
  dV3 = J x S x (0.021 / 4) x P^2 / 2.

========== ========== ========== ========== ============ ======
S (um)     dV1 (mV)   dV2 (mV)   dV3 (mV)   total (mV)   share
========== ========== ========== ========== ============ ======
100        0.19       0.51       0.70       1.41         0.13%
150        0.44       0.76       1.06       2.26         0.21%
400        3.11       2.03       2.82       7.96         0.74%
========== ========== ========== ========== ============ ======

The budget alone would allow about 700 um. The pitch is held at 150 um
because the current is not spread evenly. Before the clock tree is built,
each channel clock gate drives its whole channel, and such a cell, drawing
about 2.7 mA midway between two pairs, drops about 30 mV at the slow
corner. A rail that runs past its last strap drops four times as much as
one fed from both ends. A rail fed at its centre drops as much as one of
the same length fed from both ends (J L^2 / 8 for a length L), so one
centred pair serves a channel as well as two pairs would, and the via stacks
of only one pair take Metal2 and Metal4 tracks from the channel.

The grid of run s had no pair at the west end of the shelf and capture-row
channels or east of the east capture buffers, so those rails were fed from
one end only, over up to 85 um. The table compares that grid with the
present one. The placement estimate runs at the slow corner with an activity
of 0.2 and feeds the straps along their whole length. The sign-off analysis
runs at the typical corner on the workload (106 mW), feeds the straps at the
TopMetal2 crossings and reads the routed layout of run s.

================== ======= ================ ================ =============================================
analysis           grid    VDD worst        VSS worst        where
================== ======= ================ ================ =============================================
placement estimate run s   50.3 mV (4.65%)  51.0 mV (4.73%)  shelf channel of band 1 (1,352, 1,738)
placement estimate present 30.7 mV (2.84%)  29.2 mV (2.70%)  channel 1 clock gate in the tracker strip
                                                             (1,916, 1,558)
sign-off           run s   1.58 mV (0.13%)  1.78 mV (0.15%)  ``clkbuf_7_1__f_core_clk`` in the shelf
                                                             channel of band 0 (1,357.68, 733.83)
sign-off           present 1.74 mV (0.15%)  1.49 mV (0.12%)  VDD at ``capture_tap_0`` (1,165.68,
                                                             1,361.31), VSS at ``hold27014`` (1,614.92,
                                                             11.55)
================== ======= ================ ================ =============================================

In the placement estimate the worst drop in the shelf and capture-row
channels falls from 50.3 to 6.4 mV (VDD) and from 51.0 to 8.4 mV (VSS), and
east of the east capture buffers from at most 9.9 to 1.0 mV. The present placement
comes from the current floorplan, so the cells do not stand exactly where
they stood in run s. For the sign-off figure the present grid was rebuilt by
the pdn stage on the routed layout of run s, with the cells and signal wires
unchanged. Its worst points now lie midway between two pairs 149.5 um apart,
where run s had pairs 131 um apart, so the drop moves by less than 0.2 mV
either way. Both grids stay near a tenth of the 18 mV share. The placement
estimate now stays below 3% everywhere, and its worst point is a channel
clock gate before the clock tree.

SRAM clock advance
------------------

Every SRAM clock pin sees the ``core_clk`` edge an advance A before the
registers that drive its inputs. The endpoint banks run on a gated clock of
their own, from a second clock gate of each channel (``u_bank_gate``) with
the channel gate's enable and scan enable (Clock gating). The bank gates
hang on a balanced early branch from the clock port (``sram_clock_*``), and
each clocks only its channel's four banks. The
channel gate itself stays a sink of the register tree, which the tree builder
balances against the free registers. The advance is then set for all
channels at once by delay buffers at the root of the register tree
(``register_delay_*``), which are added one at a time until every channel's
banks lead its registers by A at the slow corner. Each capture buffer runs on
the free clock and taps the register tree at a net that the edge reaches A
before the free registers (``capture_tap_*``).

The figures below are read from the kit's Liberty for the two SRAMs, at the
slow corner (1.08 V, 125 C) and at the fast corner of the SRAM views (1.32 V,
-55 C). The first entry of each table is for 8 ps of clock and pin slew at
the slow corner (4 ps at the fast corner) and 0.8 fF of load.

=========================================== ============= ============= ============= =============
quantity (ns)                               512x64 slow   512x32 slow   512x64 fast   512x32 fast
=========================================== ============= ============= ============= =============
hold, address, first entry                  0.849         0.849         0.341         0.341
hold, data and mask, first entry            1.051         1.034         0.410         0.396
hold, enables, first entry                  0.37..0.42    0.37..0.42    0.16..0.19    0.16..0.19
hold, data and mask, clock slew 0.192 ns    1.106         1.089
hold, data and mask, clock slew 0.112 ns                                0.434         0.419
setup, address and data, first entry        -0.94..-0.59  -0.92..-0.59
setup, enables, first entry                 up to 0.458   up to 0.458
read access, first entry                    6.417         6.555         2.350         2.387
read access, clock slew 0.192 ns, 5 fF      6.482         6.621
=========================================== ============= ============= ============= =============

Hold rises with the clock slew at the SRAM pin. The tree must keep that slew
at or below 0.19 ns at the slow corner, so the data and mask holds of
1.106 ns (slow) and 0.434 ns (fast) of the 512x64 bank are the ones to cover.

A register on the main branch launches the input, and the SRAM branch reaches
the SRAM an advance A earlier. Let D be the delay of the register branch
after the two branches split and t_cq the shortest clock-to-output of the
launching flop. With 5% OCV (early paths at 0.95, late at 1.05) and a hold
uncertainty u, hold is met when

  0.95 (D + t_cq) >= 1.05 (D - A) + t_hold + u

  A >= (t_hold + u + 0.10 D - 0.95 t_cq) / 1.05

The hold uncertainty u is taken as 60 ps rather than the 40 ps of the
constraints, so that the advance still holds if the hold uncertainty is
raised later without a change to the tree. D is taken as 1.5 ns at the slow
corner. A buffer's delay at the fast corner is 0.47 times its delay at the
slow corner (``sg13g2_buf_8`` and ``sg13g2_buf_16`` at moderate slew and
load), so D is 0.70 ns there. t_cq of ``sg13g2_sdfrbpq_1`` is 0.272 ns at the
slow corner and 0.118 ns at the fast corner (its first table entry).

* Slow: A >= (1.106 + 0.060 + 0.150 - 0.258) / 1.05 = 1.01 ns.
* Fast: A >= (0.434 + 0.060 + 0.070 - 0.112) / 1.05 = 0.43 ns.

The advance is built as 1.1 ns at the slow corner. Since it is made of the
same buffers, it is 0.47 x 1.1 = 0.52 ns, about 0.5 ns, at the fast corner.
That leaves about 0.1 ns of hold margin at both corners.

The advance costs setup at the SRAM inputs and helps the read path. A
register next to the pins has 8.0 - 1.1 - 0.458 - 0.25 = 6.19 ns to reach the
enable, the worst input, before derates. A capture buffer's write registers
spend this budget on the wire from their band, which is about 2 mm long for
channel 3. The read register is clocked 1.1 ns after the SRAM, which gives
8.0 + 1.1 - 6.621 - 0.25 = 2.23 ns before derates and the register's setup,
against 1.13 ns without the advance.

The D used here must be checked against the built tree. Every extra
nanosecond of D costs 0.1 ns of hold margin, so the 0.1 ns of margin covers D
up to about 2.5 ns at the slow corner. With ideal clocks the placed layout
misses hold at the fast corner by 0.29 ns on SRAM data and address inputs,
which is the gap that the advance closes.

The banks' branch parts from the register tree at the port, so D is the
whole register insertion. In run u (Routing runs) five delay buffers at the
root put the gated registers at 3.216 to 3.227 ns and the free registers at
3.234 ns at the slow corner, and the banks lead by 1.064 to 1.323 ns. With D
at 3.2 ns (slow) and 1.55 ns (fast) the formula above asks 1.17 ns and
0.51 ns, so the hold repair pads the SRAM inputs for the difference. After
that repair the SRAM inputs of run u keep 0.20 ns (slow) and 0.08 ns (fast)
of hold slack at the clock tree stage.

In run t the channel gates themselves hung on the early branch, and delay
chains below each gate brought its registers back to the free registers'
mean at the slow corner only. The gated and free registers then parted at the
port, and at the fast corner the gated ones ran about 1 ns ahead (1.24
against 2.30 ns on a path into channel 2's capture buffer). That cost
thousands of hold buffers and, where those buffers sat on shared logic,
setup. With the gate copies, the hold buffers inserted at global routing fell
from 2,592 (run t) to 1,795 (run u).

Scan
----

Every flop is a scan flop, swapped in after the floorplan. The chains are
stitched by location after a first placement, and each stays inside one clock
domain. The two flops of a synchronizer are kept next to each other in a
chain, and every chain ends on a flop outside any synchronizer, so that the
scan-out wire never loads a reset or a crossing's control.

================ ======= =============== ======== =====================
domain           flops   chains          length   one load at 25 MHz
================ ======= =============== ======== =====================
``core_clk``     23,785  16 (0 to 15)    1,487    59.5 us
``fe_clk``       432     1 (16)          432      17.3 us
``reg_clk``      95      1 (17)          95       3.8 us
================ ======= =============== ======== =====================

The 16 core chains are kept within 10% of each other (the longest at most
1.1 times the shortest), and the stitched netlist has them within one flop
of each other. The length column gives the longest chain of each domain, and
the integration notes give every chain's length. A pattern load takes as long
as the longest chain, 1,487 shift cycles.

``scan_en`` reaches the 24,312 scan flops and the clock gates through a
balanced buffer tree of fanout 8 or less (3,815 buffers in run aj). Every
reset net of 64 pins or more gets a tree of the same kind, with repeaters at
most 400 um apart, because repair otherwise strings such nets into long
chains that fail recovery. A leaf whose sinks spread over more than 400 um
takes a level more. ``test_mode`` gets a tree too, whatever its load count,
because the flow's timer takes a port under case analysis as a constant and
repairs none of its wires, while sign-off times them. ``scan_en`` and
``test_mode`` hold one value in each mode, so their trees are built from
``sg13g2_buf_4`` branches and ``sg13g2_buf_1`` leaves. The reset trees keep
``sg13g2_buf_8`` branches and ``sg13g2_buf_2`` leaves for their recovery
paths.

A reset that also feeds logic inputs gets a second, shallow tree from the
same root for those pins. The core reset reaches 239 logic inputs, among them
the bank gates' enable, whose gate is clocked 1.1 ns early with the SRAMs. At
a leaf of the 13,000-pin reset tree such an input sees over 4 ns of tree
delay and missed setup by up to 1.5 ns after global routing; its own tree
has three levels.

The scan stage builds these trees on its first placement. Timing-driven
placement then moves the flops, so the placement stage builds them again on
the placed flops, right after global placement. The tree builder then moves
each clock gate to its registers, up to 1.7 mm, so the clock tree stage
builds them a third time. Later repair may size their buffers but leaves
their wiring as built.

Flops without a reset have their reset pin tied high. The placement stage
gives each group of up to 8 neighbouring pins, all within 80 um of the
group's first pin, a tie cell of its own, since one tie buffered into a tree
is a constant net that the flow never repairs. The groups are cut before
global placement and cut again where placement has moved their pins apart,
because tie nets of up to 2 mm brought crosstalk near the reset pins' noise
margin. The SRAMs'
constant inputs (BIST, bit mask, A_DLY and B_DLY) are grouped the same way,
8 neighbouring pins of one macro to a tie cell placed just outside the pin
edge, and later repair leaves these groups alone. Left to repair, every such
pin would get a tie cell of its own, about 2,900 cells or 0.5% of the free
core.
