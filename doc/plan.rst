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
125 MHz at the slow corner (1.08 V, 125 C). It holds 20 SRAM macros and about
105,000 cells at ``COMPARATORS`` = 8.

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
a wrapper: the FIFO pointers and the register handshake use ``sync_2ff``,
resets use ``reset_sync``. FIFO words and register data are held stable while
a synchronized control selects them. In the constraints every crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one destination period
together with ``set_false_path -hold``.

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
the previous cycle, and once in the first cycle after its write-side reset
ends, so that the core side always learns the current line state. The FIFO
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
  A violation is a CRC error. Reserved PID ``0xF0`` has no check.

Line events: every change of line state into or out of ``RESET`` or
``CHIRP`` is an event. Changes between ``IDLE`` and ``ACTIVE`` only frame
packets.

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
3 interrupt) and the CRC5 in byte 3.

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
records of that channel were lost to a full buffer.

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
bits 17:16, words 1 and 2 the timestamp of the pop of the word that changed
it.

Transactions
------------

The tracker of a channel sees each packet twice: at its PID, to decide
whether it continues the open transaction, and at its end with its status and
trigger mark.

Endpoint index
~~~~~~~~~~~~~~

A token's endpoint index is ``{address[6:0], endpoint[3:0], direction}``,
with direction 1 for IN and 0 for OUT, SETUP and PING. A SPLIT and the token
after it use the index of that token.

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
a data packet                   a handshake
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
* the turnaround timeout: 216 core cycles (1.73 us, above the 816 bit times
  of USB 2.0, 7.1.19.2) after the end of its last packet with no SYNC on the
  channel.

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
* it is a start-split IN with no NAK and its endpoint is in a NAK run; the
  start-split folded flag is set. Start-splits of OUT and SETUP carry data,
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
finds it clear has bit 13 set in its record.

Clear, enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` is released every bank is cleared in 512 cycles, all 16
in parallel. The status register shows the clear, and a channel cannot be
enabled during it.

Enabling a channel empties nothing but starts the decoder from the line
state register. Capture begins at the next ``IDLE`` line state, or at once
if the line is idle.

Disabling a channel ends a packet in progress as truncated, decides the open
transaction as committed, and then sweeps the channel's four banks, one row
of each per step, in row order and within a row from bank 0 to bank 3, lower
half first. For each state with a pending NAK count a count record is
written with the sweep bit set, also for a state whose count is zero but
whose start-split folded flag is set, and one more for a pending SOF count.
Every state is cleared, and so is the SOF run flag. A sweep takes at least 512 cycles plus two for each count
record, and waits while the capture buffer has no room for a record. The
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
first words of a record that opens a transaction in a 16-word staging buffer
until the tracker has decided the transaction before it.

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

Each reset is asynchronous, active low, and released through a
``reset_sync`` in each domain that must see it (bypassed while ``test_mode``
is high).

============= ========= ============================================================
reset         minimum   acts on
============= ========= ============================================================
core_rst_n    240 ns    everything on ``core_clk``, the FIFO write sides, the
                        register bridge's ``reg_clk`` side (requests end with
                        ``csr_err`` until 4 ``reg_clk`` cycles after release)
fe_rst_n      100 ns    both sides of the four FIFOs; each channel ends its packet as
                        truncated, commits its open transaction, and waits for ``IDLE``
reg_rst_n     240 ns    the register bridge on both sides; an interrupted write takes
                        effect or not, only at its own address
============= ========= ============================================================

Each minimum is six cycles of the slowest clock that must see the reset: two
synchronizer stages and four cycles to clear the logic behind them.

SRAMs
-----

======================== ====== ============================================
macro                    count  use
======================== ====== ============================================
RM_IHPSG13_1P_512x64_... 16     endpoint states, four banks per channel
RM_IHPSG13_2P_512x32_... 4      capture buffers, one per channel
======================== ====== ============================================

State index bits 11:10 select the bank, 9:1 the row and bit 0 the half of the
64-bit row, written with the bit mask. The tracker's read-modify-write runs a
fixed 4-cycle slot: read, SRAM access, read register, modify and write.
Slots follow each other without overlap, so the write of one slot reaches the
bank one cycle before the next slot's read, and no read can meet a pending
write. The message-rate model of the pipeline confirms that this needs no
forwarding path at one packet every 4 cycles.

The SRAM read access is 6.4 to 6.6 ns at the slow corner, so each output is
captured by a register placed at the macro's pins, and each input is driven by
a register near them. The SRAM clock pins are driven from an early branch of
the ``core_clk`` tree, ahead of the registers by about 1.1 ns at the slow
corner and 0.5 ns at the fast corner, to cover the input hold times (0.85 to
1.06 ns slow, 0.34 to 0.41 ns fast) with 5% OCV and 60 ps of hold
uncertainty.

Clock gating
------------

Configuration registers are clock-gated per 32-bit word by their write
strobe. Each channel's decoder, assembler, tracker and comparators run on a
clock gated by the channel's enable, a clear or sweep in progress, or a
packet close-out. The FIFO read side and the capture buffer run on the free
clock. Every gate is a ``clock_gate`` with its test enable on ``scan_en``.

Unit interfaces
---------------

Signals between units are named as below. All are on ``core_clk`` unless
stated, active high, and registered at their source.

Register bus
~~~~~~~~~~~~

``reg_block`` issues one request per cycle at most on ``bus_valid``,
``bus_write``, ``bus_addr[15:0]`` and ``bus_wdata[31:0]``. Every unit that
holds registers answers exactly one cycle later on its own ``resp_hit`` and
``resp_rdata[31:0]`` (both zero when the address is not its own), and
performs a write in that same cycle. ``reg_block`` ORs the answers through
registered stages and returns error when no unit hit. A write to a read-only
register answers with ``resp_hit`` low.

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

Trigger path
~~~~~~~~~~~~

``trigger_match`` of channel c registers ``match_valid`` and
``match[COMPARATORS-1:0]`` in the cycle after ``dec_end``. The top level
carries them north through one register stage to ``trigger_sequencer``,
which returns ``mark[3:0]`` through one register stage to the assemblers.
The assembler of channel c sees ``mark[c]`` exactly 4 cycles after
``dec_end``.

Timestamp
~~~~~~~~~

``timestamp_counter`` drives ``time_ch<c>[63:0]`` to each channel through an
equal number of registers, and ``time_now`` to ``reg_block``.
