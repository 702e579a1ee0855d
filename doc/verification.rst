Verification plan
=================

Every check of ``tarazona_usba`` is judged against the specification and the
interface description. Where the reference model and the RTL disagree, the
specification decides, and a change to either starts from it.

Reference model
---------------

The reference model is written from the specification before the RTL, in
Python with the standard library only. ``model/usb.py`` holds NRZI, bit
stuffing, SYNC and EOP framing, CRC5 and CRC16, each as an encoder and a
checker. The block model takes front-end words and register writes and gives
the capture records of each channel and the ``trig_out`` pulses.

The model checks its own CRCs before anything else uses them:

* CRC5 leaves the residue ``01100`` and CRC16 the residue ``0x800D``
  (USB 2.0, 8.3.5).
* A token with address 0x15 and endpoint 0xE carries the CRC5 0x17, a
  check value published by the USB-IF (Cyclic Redundancy Checks in USB).

The case generator writes stimulus and expected records into
``tests/cases/``. The first line of each file names the command that wrote
it, so every case can be made again.

Testbench
---------

The testbench ``tarazona_usba_tb`` drives and reads the ports of the instance
``dut`` only, with ``COMPARATORS`` at its default of 10, and uses no DPI. It
runs ``core_clk`` at the period given by ``+period_ns`` (8.0 ns from
``design.json``), ``fe_clk`` at 16.667 ns and ``reg_clk`` at 40 ns, the two
slower clocks started at offsets that depend on ``+seed``. Each run is
selected by its plusarg (``+test=NAME``) and reads its front-end words,
operations and expected records from ``tests/cases/NAME.*.hex``, which
``model/gen_cases.py`` writes from the reference model. The bench first
applies all three resets together and then plays the operations of the case:
front-end traffic, register writes, reads and polls, ``cap_ready`` low, high
or random, drains, resets and the timed tasks of the resets run. A register
write can also be timed against a packet, so that the packet meets the old or
the new word at a planned cycle (Trigger word loads).

Records are compared per channel, since the merger interleaves channels by
whole records. Every word but the timestamps must equal the model's. A
timestamp must be larger than the one before it on the same channel. A packet
must be stamped 3 or 4 cycles after the ``fe_clk`` edge that samples the word
in which its SYNC ends, and packets of different channels whose SYNC ends in
the same ``fe_clk`` cycle must carry equal stamps (Timestamps). A line event
is held to the same window from the edge that samples the word that changed
the line state. After a record that matches no expected one, the bench looks
ahead only to packets whose words have already been sampled, so that among
equal packets a record is never paired with a later one and one miss does not
shift every record after it. In the Verilator builds of the
``make`` targets the bench also checks each channel's gated clock (Clock
gating). The bench also checks that ``cap_data`` holds while ``cap_valid``
waits, that ``pt_out`` equals ``pt_in`` of two cycles before, and that every
expected ``trig_out`` pulse comes within 121 ns of the ``fe_clk`` edge that
samples the packet's last word (Targets the sign-off command does not
measure).

The bench prints a line for every phase it enters, so a hang or a miss shows
where it happened. A run passes when its last line is ``BENCH PASS`` and no
``BENCH FAIL`` came before it. A watchdog ends a run after 1,000 us of
simulated time, as a failure.

You run the bench with these targets:

============================== ======================================================
target                         what it runs
============================== ======================================================
``make bench``                 the twelve runs in Verilator
``make bench-random``          the twelve runs from random values in every flop and
                               memory (three seeds) and from all ones, 48 runs
``make bench-fourstate``       the twelve runs in the four-state simulator
``make bench-run TEST=NAME``   one run with every record printed
``make bench-cases``           writes the cases again from the model
``make model-check``           unit tests of the reference model
============================== ======================================================

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - run
     - phases
     - stimulus and what is checked
   * - ``workload``
     - set-up, traffic, drain
     - four links of back-to-back minimum-size packets (SOF, IN with NAK, OUT and IN with data, PING) with ``cap_ready`` high; prints ``FIGURE offered_packets`` and ``FIGURE lost_packets`` from the records and the LOST registers
   * - ``errors``
     - set-up, packet errors, drain
     - PID, CRC5, CRC16 and stuff errors, truncation, a handshake with an extra byte, the reserved PID, a packet with no byte, packets of 1,025 and 1,026 data bytes (long bit), RESET and CHIRP line events on channels 0, 2 and 3, a bus reset that ends an IN with no answer, an ACTIVE word with no bits, words without valid inside a packet, SYNC of 12 to 20 bits
   * - ``transactions``
     - set-up, transactions, drain
     - a control transfer, bulk toggles with a retry, PING, STALL, ERR and NYET, interleaved NAK runs of two endpoints, a SOF run with isochronous transfers and a turnaround timeout, a damaged SOF inside a SOF run, a Test_Packet-like stream of DATA0 packets, stray packets inside the NAK run of endpoint index 0
   * - ``split``
     - set-up, splits, split answers, drain
     - bulk OUT and IN through hubs, interrupt IN in a NAK run with folded start-splits and the flag on the complete-split that ends the run, start-split INs in a NAK run answered STALL, ERR, DATA0 with ACK and DATA1 alone and committed beside ones answered ACK or not at all that fold, SETUP and OUT start-splits in a NAK run committed, a complete-split without its start-split, periodic start-splits, NYET, MDATA, a damaged answer and a missing answer keeping the start-split flag, bulk IN start-splits answered NAK, a start-split OUT answered NAK that folds without the flag, complete-split OUT NAK runs
   * - ``trigger``
     - set-up, nak run mark, sof and data, timer, two channels, same cycle, re-arm, timeout to count 0, load times arming, load times count, load times timer, load times conditions, load times channel 0, load times channel 1, drain
     - comparators with masks on four channels, eight states with counts, a timer timeout and fire flags, a timeout into a state whose count is 0, a mark inside a NAK run, matches on two channels, equal packets ending in the same cycle on two channels (one pulse, both marked), SEQ_STAT after each phase, re-arming, a re-arm of SEQ_CTL as state 0 completes with ``dec_end`` at r + 2 to r + 5 (every pulse and mark checked); writes timed against packets (Trigger word loads) to SEQ_CTL, COUNT and TIMER, to COND_LO, COND_HI and NEXT of all eight states and to every VALUE and MASK word of channels 0 and 1
   * - ``overflow``
     - set-up, stalled, release, random ready, loss in a SOF run, then line-event steps
     - ``cap_ready`` low until the buffer is full, records dropped whole, LOST, the loss flag on the next stored record, no fold after a loss, random ``cap_ready``, a loss inside a SOF run with read-ahead words still counted as occupied, all four buffers full with records dropped at different steps. Once the case has drained, bursts of 40 IDLE and RESET changes on channel 0 in every ``fe_clk`` cycle, every second and every third, and right after an IN and NAK: each stored event matched to its change by stamp, order, line state, its transaction record, the loss flag after every gap and on no other record, stored events plus half of LOST's growth equal to 40, all 40 stored three cycles apart. In the builds with the clock-gating probes, the tracker's room flag is held low over a RESET right behind an IN, whose transaction must then end without the DATA0 and ACK that follow (no traffic fills the close queue behind a token)
   * - ``enable``
     - clear, quiet enable, runs and split, disable, after re-enable, disable stalled, sweep waits
     - enable written during the bank clear, enable on an idle line, sweep count records in the sweep order, a flag with a zero count, disable during a packet, re-enable with no stale count, disable with ``cap_ready`` low and the sweep waiting for room, STATUS during sweeps, and on each channel alone a disable on an idle line with counts pending (one in row 511), a re-enable during a packet and a disable in mid-packet, a sweep whose only record is a SOF count waiting for room
   * - ``registers``
     - identity, read-write, every word, read-only, unmapped, slow requester, writes against traffic, load times channel 2, load times channel 3, control
     - ID and PARAMS, all-ones and random words in SEQ_CTL, COND_LO, COND_HI, COUNT, NEXT, TIMER and every word of every comparator of every channel, read back after the last write, a requester that holds ``csr_req`` three cycles after ``csr_ack``, writes to read-only registers, unmapped addresses, comparator words rewritten while packets match, every VALUE and MASK word of channels 2 and 3 written against packets at a planned cycle (Trigger word loads), CONTROL during clear and sweep
   * - ``resets``
     - see Resets
     - see Resets
   * - ``mixed``
     - set-up, microframes, drain
     - all four channels with SOF, isochronous IN of 1,024 bytes, OUT of 600 and 512 bytes, periodic start-splits and interrupt NAK runs at the minimum gap; nothing erased and nothing lost with ``cap_ready`` high
   * - ``power_on``
     - stopped clocks, transactions, drain
     - all three resets asserted at time zero and released while every clock is stopped, the clocks started 100 ns later, then the traffic and expected records of the ``transactions`` case
   * - ``test_mode``
     - stopped clocks, TIME_HI, FIFO words, ``fe_rst_n``, line events
     - ``test_mode`` high throughout, so that ``core_rst_n`` and ``reg_rst_n`` act directly; all three resets asserted and released with every clock stopped, then TIME_HI must read 0; nine words through the channel 0 FIFO, ``fe_rst_n`` held for 8 ``fe_clk`` cycles with the clocks running, a change to RESET right after the announce word and back to IDLE, which must give two line events with their transaction records and no record on another channel

The ``registers`` run checks bits 7:0 of COND_HI only, the bits that hold
match bits at ``COMPARATORS`` = 10 (interface description, Register map).

Results
~~~~~~~

These were run on the RTL with ``COMPARATORS`` = 10, the cases of the
repository and the models of ``model/murphi/``:

=============================================== ===================== ==============
command                                         result                wall time
=============================================== ===================== ==============
``make bench``                                  12 passed, 0 failed   26 s, built before
``make bench-random``                           48 passed, 0 failed   112 s, built before
``make bench-fourstate``                        12 passed, 0 failed   33 s
``make model``                                  both models pass      86 s
``make bench-run TEST=trigger`` with the fault  see Fault entries
=============================================== ===================== ==============

The workload run reports 2,081 packets offered and none lost. The sign-off
command's coverage check passes with 98.55% of lines and 98.58% of branches.
Its list of what no run reaches holds eight branches (CI's function run of
this bench):

* the assembler's held line event (``release_held`` and ``hold_new``, both
  branches of one path). A probe in a scratch copy saw ``hold_new`` in none
  of the eleven runs that it ran (all but ``test_mode``), although
  ``errors`` cuts a packet with ``RESET`` twice: the decoder closes a packet
  no later than the cycle in which it reports the line change, so the event
  never finds the packet open. ``make held-event-proof``
  (``checks/held_event.sv``, a k-induction proof in SymbiYosys with the
  decoder's inputs free) proves that the decoder never reports a line event
  in a cycle that leaves the packet open, so the path is unreachable; three
  invariants of the decoder's stages are proved with it. With the decoder's
  stop on leaving ``ACTIVE`` removed in a scratch copy, the proof fails at
  step 5 from reset, and the property alone, without the invariants, fails
  at step 7 in a bounded run. The sign-off command's proof that a mutant of
  ``held_line_state`` changes no output agrees. The path is logic that
  serves no function, and it stays in this release because the RTL is not
  changed after its layout;
* the capture buffer's header write at the commit pointer after a fold
  (``decision_fold`` with a stored record) and a line event that meets a
  full buffer;
* the tracker's folds that find the count already full (``nak_fold`` and
  ``sof_fold`` with ``count_full``);
* the two ``default`` arms of the register bridge's state machines, which
  no state code reaches.

The last three groups were not analysed further for reachability.
Its mutant check catches 26 of 30 mutants over all modules against 26
needed, and 18 of 20 in control logic, which passes (``signoff run --only
lock,design,bench,coverage,mutants`` on commit e452fc4, 364 s for the
mutants). Mutant 11, the clock gate of channel 0's comparator 5, word 2, on
the inverted clock, survived every earlier bench, because no run ended a
packet next to a word's load. The ``trigger`` run now catches it (Trigger
word loads). The ``power_on`` run catches a register of the assembler that
has lost its reset. The ``test_mode`` run catches the timestamp counter's
carry flag and a FIFO synchronizer's first stage when either has lost its
reset, since with the synchronizers bypassed no clock edge clears them during
a reset with stopped clocks.

Four mutants survive. Two of them are proved to change no output of their
unit, and two rest on an argument and on a trace of the twelve runs, cycle by
cycle against the RTL with invalid cycles included, which showed no
difference at the ports:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - mutant
     - why the ports do not show it
     - what was done
   * - 31, lane 2 of the merger compares the record length with 0
     - the length is 1 only for a record type outside 1 to 4, which no committed record has
     - ``make survivor-merger-proof``, proved
   * - 27, the close-out's ``!transaction_pending`` stuck at 1
     - an empty queue, an idle tracker, no decision in flight, an empty staging FIFO and a settled buffer already imply that no transaction is pending
     - ``make survivor-tracker-proof``, proved under four assumptions
   * - 33, the capture buffer's ``!record_open`` stuck at 1
     - the tracker decides only after the last packet's end has been staged and written, and an opening head waits until the previous transaction is decided, so the open-record term never holds the decision back alone
     - argument and trace
   * - 29, channel 3's busy flag stuck at 1
     - the flag feeds only the channel's clock gate, and the registers that a stopped clock would leave stale are loaded again before they are read
     - argument and trace; the clock-gating check of ``make bench`` catches it

Each proof is a k-induction proof in SymbiYosys (smtbmc with Yices) on one
unit. Its harness in ``checks/`` instantiates the unit twice, once from
``rtl/`` and once as a copy with the mutant's change, which
``checks/survivor_mutants.py`` writes. Both copies get the same free inputs
and reset, and the harness asserts that every output port is equal in every
cycle after the reset cycle. Registers without reset start equal in both
copies, and the equality of every register of the two copies is proved with
the outputs as the induction's invariant. The SystemVerilog reader stops on
``$isunknown`` in the units' own assertions (``unsupported system task
'$isunknown'``, seen on the RTL of release 1.3 at ``capture_merger.sv`` line
181, ``capture_buffer.sv`` line 427 and ``transaction_tracker.sv`` line
977), so the units are read without
their assertions and the harness's properties are read on their own
(``checks/survivor_properties.sv``). The Yosys Verilog reader stops earlier,
on the ``default`` and ``else`` of the same assertions.

* Mutant 31. The proof closes at depth 4 in about 160 to 185 s. It assumes
  that lane 2's read data is a stream of whole records whose first words
  carry a type of 1 to 4, because the buffer holds only records that it wrote
  and the merger reads committed words only (Capture records, Capture buffer
  and stream). The harness follows the stream with its own record count,
  proved equal to the lane's ``words_left``, and the memory is thus modelled
  as holding only written records. The word registers' clock gates become
  clock enables for the proof. Seen to fail: with lane 2 comparing the length
  with 3, a bounded run finds ``cap_data`` different 3 cycles after reset.
* Mutant 27. The proof closes at depth 4 in 14 to 18 s. The endpoint banks
  give free read data, equal in both copies, which covers any contents. Four
  assumptions stand for the other units: the assembler's aligned strobes are
  high only while its stream is active (Assembler to tracker); it reports a
  dropped line event only in the cycle after its stream was active (Line
  decoder); once capture has been off for 12 cycles with the stream empty,
  the stream stays empty until capture is allowed again (Line decoder;
  Clear, enable and disable); and ``transaction_pending`` is high only while
  the tracker holds the transaction, a decision is in flight or the buffer is
  not settled (Tracker to capture buffer). The last is the buffer's half of
  the argument and is not proved. Seen to fail: with the term stuck at 0, a bounded run of one
  quiet close-out finds ``decision_valid`` different at step 21. That run
  starts from an idle state equal in both copies, because a bounded run
  through the 512-cycle bank clear did not end in 10 minutes.
* Mutant 33 has no proof. Its term feeds ``buffer_settled``, an output port of
  the capture buffer, so a proof on that unit cannot hold. A bounded run of a
  scratch two-copy harness of the buffer shows the port different 2 cycles
  after an opening head drains into an empty staging FIFO with a transaction
  pending. Only the tracker's use of the port hides the change, and a proof
  would need the assembler's staging FIFO, the tracker and the buffer
  together, which was not attempted.
* Mutant 29 has no proof. The flag is itself an output port of the tracker
  and differs in every quiet cycle. A proof would compare the channel's units
  on the gated clock with a copy on a free clock, which was not attempted.
  The sign-off command's runs cannot carry the clock-gating check, since its
  bench may not reach inside the design.

The two survivors of the control draw, 101 (a FIFO's ``fifo_full`` stuck at 0
in its push term) and 109 (bit 14 of a SOF count in the close-out), are within
the draw's allowance and were not analysed.

The draw gave these changes the numbers 30, 32, 28 and 110 on the RTL of
release 1.3. The trace of the runs for mutants 33 and 29 was made then, on
the twelve runs of that release, and was not repeated on the present RTL and
testbench; the mutant check shows that every present run still passes with
either change.

Timestamps
~~~~~~~~~~

The bench counts ``core_clk`` edges from the release of ``core_rst_n`` and
notes the count c at the ``fe_clk`` edge that samples the word in which a
packet's SYNC ends, or the word that changes the line state for a line
event. The stamp then follows from the pipeline that the specification
states (Front end and FIFO, Resets, Unit interfaces, Capture records); a
line event leaves the decoder at the same depth as the end of SYNC:

================================================== ==========================
step                                               ``core_clk`` edge or cycle
================================================== ==========================
write pointer changes at the ``fe_clk`` edge       after edge c
first synchronizer stage takes it                  edge c + 1
second stage shows the word to the read side       edge c + 2
pop (``word_valid``, registered at its source)     cycle c + 3
SYNC ends or the line changes (``dec_sync`` or     cycle c + 6
``dec_event``, three decoder stages)
stamp: ``time_ch`` in that cycle                   c + 6 - 3 = c + 3
================================================== ==========================

``time_now`` counts from the third edge after the release, because the reset
synchronizer holds the counter for two edges, so after edge n it holds n - 2.
``time_ch`` is one register behind and holds n - 3.

The FIFO never builds a backlog. An ``fe_clk`` cycle (16.667 ns) is longer
than two ``core_clk`` cycles, so the synchronized write pointer moves by at
most one word per ``core_clk`` cycle, and the read side pops in every cycle in
which the FIFO is not empty. Every word is therefore popped in the cycle
after the second stage shows it, and no word waits behind another, whatever
the traffic. The bench can keep the sampling edge as its reference and need
not track the pop.

The window is c + 3 to c + 4. The extra cycle covers an ``fe_clk`` edge at
the same simulated time as a ``core_clk`` edge. The synchronizer then takes
the old pointer at that edge, and the bench may count the edge before or after
it reads the count. With ``test_mode`` high the reset synchronizer is
bypassed and the counter starts two edges earlier. The ``test_mode`` run
counts records and checks no stamps.

For the equal-stamp rule, the bench keeps the stamp of the first packet
record that it receives for each ``fe_clk`` cycle in which SYNC ends, taken
from the expected record, and compares the packets of every other channel
from the same cycle with it. The cases already drive such packets, most of
them on all four channels from one ``fe_clk`` edge, so no run was added:

================ ===================== =================== =================
run              cycles with packets   on all four         comparisons
                 of several channels   channels            in the run
================ ===================== =================== =================
``workload``     8                     0                   8
``transactions`` 2                     1                   4
``split``        6                     5                   17
``trigger``      1 (same cycle phase)  0                   1
``overflow``     9                     4                   19
``enable``       7                     4                   15
``resets``       15                    6                   29
``power_on``     as ``transactions``                       4
================ ===================== =================== =================

The ``split`` row counts the case of release 1.3. Its phase of kept
start-split answers plays on all four channels in step and adds 20
comparisons, 37 in all.

Every packet stamp of all twelve runs lies exactly c + 3 cycles after its
sampling edge, and so does every line event stamp: the bench holds both to
the same window of c + 3 to c + 4. The specification first stamped a line
event at the pop of its word (c), while the RTL stamps it at the decoder's
event, 3 cycles after the pop, as it stamps a packet. The specification now
states the RTL's cycle (Capture records, line event record), which keeps a
line change and a SYNC from words popped in the same cycle on one stamp, and
the old window of 16 cycles before to 32 after is gone. The ``errors`` run
checks 24 line event stamps and ``overflow`` 104, 2 in its case and the
rest in its line-event steps; the other runs have none. No
run puts line events of two channels in one ``fe_clk`` cycle, so the
equal-stamp comparison, which now takes line events too, compares packets
only.

Seen to fail: with every line event stamped 2 cycles late in a scratch copy
of the assembler, ``errors`` fails with 24 errors (``line event stamped 712,
5 cycles after the sampling edge, expected 3 to 4``) and ``overflow`` with 2.
Stamped 1 cycle early, every one of the 26 fails, which shows each at
exactly c + 3. A stamp 1 cycle late stays inside the window's extra cycle and
passes, for packets and line events alike.

Trigger word loads
~~~~~~~~~~~~~~~~~~

The ``trigger`` and ``registers`` runs write trigger words while packets
arrive, and place each write against one packet, so that the packet meets the
word at a planned cycle of its load (Trigger words written during traffic).
The request's edge r is the last ``core_clk`` edge at or before the
``reg_clk`` edge at which ``csr_req`` is first high with the bridge idle. The
packet's last word is sampled at edge c, counted as in Timestamps, so its
``dec_end`` is in cycle c + 6. The outcome is read at the ports only: the
``trig_out`` pulse and the trigger mark of the packet record and of its
transaction record.

=================== ================== ================== ================== ======
word                words written      ``dec_end`` with   ``dec_end`` with   writes
                                       the old word       the new word
=================== ================== ================== ================== ======
VALUE, MASK         all 320, 80 a      r + 4, r + 5       r + 6              960
                    channel
COND_LO, COND_HI,   all 24 of the      r + 2, r + 3       r + 4              72
NEXT                eight states
SEQ_CTL, arming     from a stopped     r + 3, not judged  r + 4, judged      2
                    sequencer
COUNT, TIMER        state 1            r + 3              r + 4              2 each
=================== ================== ================== ================== ======

For COUNT and TIMER the table gives the ``dec_end`` of the packet whose
decision, in cycle r + 5 or r + 6, enters the state.

Every test packet is a lone ACK, a transaction of its own without an endpoint,
so no fold, turnaround timeout or NAK run depends on the exact time of the
packet. For a comparator word, the comparator under test is the only bit of
state 0's condition, with count 0, next state 0 and the fire flag, so that
every hit fires and marks. With the comparator's masks clear and each value
word different from the ACK's bytes (bytes beyond the packet read as zero), a
MASK word of all ones turns the hit into a miss. With that mask set, the VALUE
word decides between the ACK's bytes and another value. Each word is written
three times, once at each offset, and the order of the offsets turns from word
to word, so that every offset sees a hit turned into a miss and the reverse.

The sequencer words use comparator 9 of channel 0 (match bit 9, in COND_LO)
and comparator 9 of channel 3 (match bit 39, in COND_HI), which hit every ACK
of their channel. COND_LO flips bit 9, COND_HI flips match bit 39 and NEXT
flips the fire flag, while each state stays where it is until one more ACK
moves it to the next state. For COUNT, state 0 moves to state 1 without firing
and state 1's count is written from 1 to 2, so of the two ACKs that follow,
the first fires with the old count and the second with the new one. For
TIMER, state 1's limit is written from 0 to 40 cycles with timeout state 2, and
an ACK 2 us later fires only with the old limit. Arming is written with the
sequencer stopped.

The bench takes the time of ``core_clk`` edge 1 after the release and the
period, numbers every later edge from these, and checks at each edge that the
period holds. It reads no edge counter at another clock's edge, and an edge at
the same simulated time as the ``reg_clk`` or ``fe_clk`` edge is counted in r
or c. Before each planned packet the bench waits for the register port to be
free. It then tries 0 to 16 held ``fe_clk`` cycles before the packet and each
``reg_clk`` edge from the second next one on, and takes the first pair that
gives c - r the planned value. Held cycles write nothing into the FIFO and are
not counted in the case's cycles, so the expected records and stamps keep
their references. One thread raises ``csr_req`` at the falling edge before the
chosen ``reg_clk`` edge while the other plays the packet. Afterwards the bench
checks that the request and the last word came at the planned picosecond,
that c - r is the planned offset, and that the packet gave one pulse or none
within 121 ns, as the model expects. A run fails when no pair is found or a
time differs from the plan, so it never falls back to another offset. No write
needed more than 6 held cycles.

The case generator writes the offset and the packet's cycle with each write,
and the model applies the write before or after that packet by the rule of the
specification. The model refuses a planned write whose old and new word give
the packet the same ``trig_out``, so that no write passes without testing its
cycle. COUNT and TIMER act only at the next state entry and are judged by the
ACKs that follow. The model also loads COUNT and TIMER at each state entry, and
restarts state 0 on every arming write, as the specification and the interface
description state.

With the default seed no ``reg_clk`` edge meets a ``core_clk`` edge. With
``+seed=3`` every one does, and both runs pass with seeds 0 to 10 and 14. No
``fe_clk`` edge meets a ``core_clk`` edge with any seed, since the ``fe_clk``
edges lie 2 ps off the 4 ps grid of the ``core_clk`` edges.

================ ============ ===================== ====================
run              timed writes wall time, before     simulated time,
                              and after             before and after
================ ============ ===================== ====================
``trigger``      558          1.1 s, 4.1 to 5.1 s   78 us, 373 us
``registers``    480          3.7 s, 6.2 to 9.2 s   321 us, 547 us
all twelve                    19.9 s, 26 to 30 s
================ ============ ===================== ====================

The wall times were taken on a shared machine, with the runs before and after
the change taken in turn, and vary by up to a third from run to run.

Seen to fail, each in a scratch copy of the RTL built as ``make bench`` builds
it. Every failing run first prints ``trig_out pulses with no trigger expected``
or ``no trig_out within 121 ns of a packet's last word`` from the trigger
check, and the load check's own line follows a few cycles later:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - copy of the RTL
     - result
   * - the clock gate of channel 0's comparator 5, word 2 (``g_word[42]``), on the inverted clock, the sign-off command's surviving mutant
     - ``trigger`` fails with 4 errors, one write wrong (``load check: VALUE 2 of channel 0 comparator 5 (102a) written with dec_end at r + 5: one trigger pulse, expected none (old word)``). ``registers`` passes, since it writes channels 2 and 3 only.
   * - every comparator word one cycle late (``write_pending`` and ``write_index`` behind one more register)
     - both runs fail, each with the 160 writes at r + 6 wrong (``load check: MASK 0 of channel 0 comparator 0 (1004) written with dec_end at r + 6: one trigger pulse, expected none (new word)``)
   * - every comparator word one cycle early (gate enabled in the bus cycle)
     - both runs fail, each with the 160 writes at r + 5 wrong (``load check: MASK 0 of channel 0 comparator 0 (1004) written with dec_end at r + 5: one trigger pulse, expected none (old word)``)
   * - COND_LO, COND_HI or NEXT one cycle late
     - ``trigger`` fails, with the 8 writes of that kind at r + 4 wrong (``load check: COND_LO of state 0 (0020) written with dec_end at r + 4: one trigger pulse, expected none (new word)``)
   * - SEQ_CTL one cycle late
     - ``trigger`` fails, with the write at r + 4 wrong (``load check: SEQ_CTL (0010) written with dec_end at r + 4: no trigger pulse, expected one (new word)``)
   * - COUNT one cycle late
     - ``trigger`` fails with 6 errors: after the write at r + 4 the first ACK fires and the second does not, and the marks of both records differ
   * - TIMER one cycle late
     - ``trigger`` fails with 3 errors: after the write at r + 4 the ACK that should find state 2 fires
   * - unchanged, with the bench counting a ``core_clk`` edge at the time of the ``reg_clk`` edge after it, and ``+seed=3``
     - ``trigger`` fails with 185 writes wrong, ``registers`` with 160
   * - unchanged
     - both runs pass

The RTL loads every word at the cycle that the specification states: no
offset was seen at which a packet met another word than the table gives.

Clock gating
~~~~~~~~~~~~

The clock-gating check holds each channel's gated clock to the specification
(Clock gating). It counts the rising edges of the channel clock
(``g_channel[c].channel_clk``) and of the bank clock
(``g_channel[c].bank_clk``), and judges every ``core_clk`` cycle after the
first reset. The conditions come from the unit interfaces and never from
``channel_busy``, since that flag is what the check tests.

==================== ================================================ ==============================================
condition            holds in cycle k when                            from the specification
==================== ================================================ ==============================================
core_rst_n asserted  ``core_rst_n`` is low in cycle k, or in one of   the gate is open while the reset is asserted,
                     the two cycles before while ``test_mode`` is low and the reset synchronizer keeps the channel
                                                                      in reset for two edges after the release
enable               ``channel_enable[c]`` is high                    CONTROL bit c as stored
held cycle           ``channel_enable[c]`` was high in cycle k - 1    held one cycle after the enable falls
                     and is low in cycle k
clear                ``clear_busy[c]`` is high                        the bank clear after ``core_rst_n``
close-out or sweep   ``sweep_busy[c]`` is high                        STATUS bits 7:4
packet               from ``dec_sync`` to ``dec_end``, and for 4      the assembler's delay line carries each
                     cycles after any decoder output (``dec_sync``,   decoder output to the tracker in 4 cycles
                     ``dec_byte_valid``, ``dec_end``, ``dec_event``)
staged record        ``stage_valid`` is high                          an entry waits in the staging FIFO
decision             from ``decision_valid`` to ``decision_done``     the tracker waits for ``decision_done``
==================== ================================================ ==============================================

The rules are:

* When any condition holds in cycle k, the channel clock must rise at the
  end of cycle k.
* When no condition has held for 4 cycles in a row, the channel clock must
  not rise. ``channel_busy`` is not registered, but the specification does
  not tie its fall to any of the signals above. The bound allows the tracker
  to finish one read-modify-write slot of 4 cycles after they go quiet. The
  RTL stops the clock in the first quiet cycle in every run (the bench prints
  the longest quiet stretch in which the clock still ran, 0 throughout), so
  the bound can be cut to 1 if the specification says so.
* The bank clock rises in exactly the cycles in which the channel clock
  rises.

The check reads signals inside the design, which the sign-off command does
not allow in its bench and which a netlist does not have, so it is compiled
only where the define ``GATE_CHECK`` is given:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - build
     - carries the check
   * - ``make bench``, ``make bench-random``, ``make bench-run``
     - yes, built with ``GATE_CHECK``, and every run is given ``+gate_check``
   * - ``make bench-fourstate``
     - no, its rules give neither, and each run prints that the clock gating was not checked
   * - sign-off bench, coverage and mutants
     - no, the sign-off command's bench must not reach inside the design, and its mutant runs simulate a flattened copy of the RTL
   * - sign-off gate-level runs
     - no, the netlists do not have the hierarchy

A run given ``+gate_check`` fails when the bench was built without
``GATE_CHECK``, and a build with ``GATE_CHECK`` against a netlist fails to
compile, so neither can pass unchecked. Every run checks stopped cycles on
every channel, at least the 61 cycles between the end of the bank clear and
the first enable. Every run also checks the reset, enable, clear, packet,
staged record and decision conditions on the channels that it uses. The held
cycle and the close-out or sweep come from the ``enable``, ``registers`` and
``resets`` runs (the ``resets`` run has held cycles only).

Two bad copies of the RTL show that the check works:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - copy of the RTL
     - result with the check
   * - ``channel_busy`` of channel 3 stuck at 1 (the sign-off command's mutant 29, 28 on release 1.3)
     - every run fails (``channel 3: clock runs 4 cycles after the channel went quiet``), and without the check all twelve runs of release 1.3 pass. Run again with the flag held at 1 where it enters channel 3's gates, on the bench of commit e452fc4 and on the present RTL and bench, every run fails with the same first error
   * - gate enable without the held cycle
     - ``enable`` and ``registers`` fail (``channel 0: clock stopped during held cycle``), and the other ten pass
   * - ``time_ch3`` one cycle behind the other channels
     - ten runs fail on the window (``2 cycles after the sampling edge``), and those with packets of several channels from one cycle also on equal stamps. ``registers`` and ``test_mode`` check no packet stamp of channel 3.

Throughput
~~~~~~~~~~

The workload run measures the throughput that the specification states and
gives the activity for the power analysis.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - arithmetic
     - result
   * - front-end words a core cycle
     - one word each 16.667 ns, 60 MHz / 125 MHz
     - 0.48, against one pop a cycle
   * - shortest packet the bus allows
     - 12-bit SYNC, PID, 8-bit EOP and 8 bit times of gap, 36 bit times
     - 75 ns, 9.4 core cycles
   * - tracker
     - one packet every 4 cycles
     - 2.3 times the shortest spacing
   * - workload spacing, handshakes
     - 32-bit SYNC, PID, EOP and the 88-bit gap, 136 bit times
     - 283 ns, 35.4 core cycles
   * - workload spacing, tokens
     - 64 bit times and the 88-bit gap, 152 bit times
     - 317 ns, 39.6 core cycles
   * - capture stream at the shortest spacing
     - 4 links x 1.5 beats / 9.4 cycles
     - 0.64 of one beat a cycle

A packet record of up to four bytes is four words, one beat, and a
transaction record is one beat, so a link needs at most about 1.5 beats a
packet. With 2,000 packets the run covers about 500 packets a link, some
150 us of bus time. The goals are at least 2,000 packets offered and none
lost.

Resets
~~~~~~

Each reset is tested alone in mid-traffic, at its minimum length, and with
an access to the register port at each ``reg_clk`` edge after it ends.
The minimum lengths are 240 ns for ``core_rst_n``, 100 ns for ``fe_rst_n``
and 240 ns for ``reg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected
   * - ``fe_rst_n`` alone at byte 200 of a 512-byte OUT, on each channel
     - the packet's record is truncated (status bit 23), its transaction is committed, and the next packet after an idle line is captured intact
   * - ``reg_rst_n`` alone in each ``reg_clk`` cycle of a register write and of a read
     - a write takes effect at its own address or not at all, never at another, and requests end with ``csr_err`` until 6 ``reg_clk`` cycles after release
   * - ``core_rst_n`` alone during a register read and in mid-traffic
     - a read still unanswered at the third ``reg_clk`` edge after assertion ends with ``csr_err`` set, never with data 0, requests end with ``csr_err`` until 4 ``reg_clk`` cycles after release, the banks are then cleared (STATUS bit 0 for 512 cycles) and every RW register reads 0
   * - an access first sampled at each ``reg_clk`` edge after a reset ends
     - ``csr_err`` at edges 1 to 4 after ``core_rst_n`` and a normal answer at edge 5, ``csr_err`` at edges 1 to 6 after ``reg_rst_n`` or all three and a normal answer at edge 7, a normal answer at edge 1 after ``fe_rst_n``
   * - ``fe_rst_n`` 0 to 5 ``fe_clk`` cycles after a token's last word, while the word crosses the FIFO, and while the words of a packet are held
     - the cut packet is truncated at the byte the model gives, nothing is duplicated, and the next packet is captured intact
   * - ``reg_rst_n`` while a transaction is open on the bus
     - capture goes on and the transaction is recorded whole
   * - all three together at their minimum lengths, at the start of every run and, in ``make bench-random``, from random start states
     - the block comes out in its reset state and captures traffic as after a long reset

Protocol models
---------------

Transaction pairing and folding are model-checked with Murphi, at the
smallest sizes at which requests collide. ``make model`` runs both models
with the rumur checker, outside CI, and each must finish within five minutes.
The models, their checks and their state counts are described in the model
guide.

* ``model/murphi/transactions.m`` holds the packets of one link and the
  tracker's pairing, folding, counts, flags, capture buffer and sweep.
* ``model/murphi/tracker_pipeline.m`` follows the tracker's read-modify-write
  slot cycle by cycle, without a forwarding path, and checks that every close
  sees the state as the previous close of that endpoint left it.

Each counterexample becomes a testbench case, written as the packet sequence
that produces it.

Fault entries
-------------

A fault entry plants a known bug in a copy of the project and names the test
that must fail on it. The sign-off configuration lists one.

``tests/faults/trigger_latency.patch`` adds two register stages to the match
transport, so that ``trig_out`` comes 9 cycles after the pop of the packet's
last word. ``make bench-run TEST=trigger`` must then fail with the RTL
assertion. On a copy of the project with the patch applied, the run stops at
the first trigger::

    %Error: tarazona_usba.sv:575: Assertion failed in tarazona_usba_tb.dut.unnamedblk2: tarazona_usba: trigger on channel 0 more than 8 cycles after the pop

Own checks
----------

These checks hold the layout and the netlist to the targets that the
sign-off command does not measure. Each prints what it checks and exits
non-zero on a miss. A check that cannot run, or that meets a missing file,
an unread report line, a crash or a time-out, fails.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - target
     - what it does
     - passes when
   * - ``make floorplan-check``
     - Holds the placed DEF and the flow settings to the specification: outline, utilization, SRAM count, place, overlaps, keep-outs and orientation, each channel's region density and membership, pin edges, front-end order, ``core_clk`` position, the 18 chains traced from ``scan_in`` to ``scan_out``, chain balance and ends, the ``scan_en`` tree, routing and supply layers, TopMetal2.
     - every item passes (50 items)
   * - ``make scan-sim``
     - Takes each chain's length from the stitch order, then in the four-state simulator shifts a marker with 16 zeros on each side through all 18 chains of the netlist, with ``test_mode`` and ``scan_en`` high and every clock at 40 ns.
     - the marker leaves each ``scan_out`` after exactly its chain's length and the pattern behind it is unchanged
   * - ``make xprop-sim``
     - In the four-state simulator, starts the RTL (or the netlist in ``XPROP_NETLIST``) from unknown values, applies the three resets at their minimum lengths, makes register accesses and runs 1,000 ``core_clk`` cycles after the last release.
     - ``cap_valid``, ``trig_out``, ``csr_ack`` and ``csr_err`` are never unknown after release, and ``pt_out`` follows ``pt_in``
   * - ``make own-checks``
     - Reads a DEF for the outline, the utilization with 3% added and the area of the hold buffers (cells named ``hold<N>``), then reads the final GDS with the SRAM layouts for shapes on TopMetal2 (layer 134) and TopVia2 (layer 133) and for pairs of wide TopMetal2 lines that break TM2.bR.
     - outline and utilization within their limits, hold buffers below 2% of the cell area, no TopMetal2 or TopVia2 shape
   * - ``make eco-scan-sim``, ``eco-xprop-sim``, ``eco-own-checks``
     - Run the three checks above on the ECO revision's netlist, DEF and GDS. The scan shift first traces every chain of the ECO's netlist against the base's stitch order, since the ECO adds no flop.
     - as above, on the ECO revision
   * - ``make eco-count``
     - Counts the instances that the ECO added, removed, resized or moved against the base, the flops it added, the clock cells it touched, and the hold-buffer share of both revisions by the rule of ``make own-checks``.
     - at most 3% of the instances, no flop, no clock cell, ECO hold buffers below 2% of the cell area
   * - ``make eco-compare-layout``
     - Compares the ECO revision's SRAM placements (name, master, place, orientation, status) and its supply wires and vias with the base's DEF, which the sign-off command's frozen table cannot name.
     - every SRAM and every supply wire and via equal
   * - ``make reset-crossings``
     - Reads the synthesized netlist with the pin directions of the kit's Liberty files. Traces each register's clock through buffers and clock gates to a clock pin, and its asynchronous reset through logic and reset synchronizers to the reset pins. Lists every register with an asynchronous reset that takes, through logic within its own clock, a register that a reset clears which does not clear it. Registers without an asynchronous reset are counted and not judged, and paths between clocks are left to the sign-off command's crossing check.
     - no register listed. On the synthesized netlist of release 1.3 it lists 43: the line decoders' first registers behind the FIFO read sides (``fe_rst_n``), ``bus_valid`` and ``bus_write`` behind ``request_valid`` (``reg_rst_n``), and five bridge registers behind ``core_ready`` (``core_rst_n``)
   * - ``make disk-check``
     - Reads the free space of the file system that holds ``build/`` before ``make signoff``.
     - at least 60 GB free
   * - SRAM clock advance
     - Reports, at the slow and fast corners with 60 ps of hold uncertainty and 5% OCV, the clock arrival at every SRAM clock pin against the registers that drive its inputs, and the hold slack at every SRAM input pin.
     - no SRAM input with negative hold slack

In the four-state reset simulation ``cap_data``, ``csr_rdata`` and
``scan_out`` may stay unknown, since they have no reset or are valid only
with their control. On a netlist ``scan_out`` is reported but not judged,
because some chains end on flops without reset.

These were run by ``make signoff`` of release 1.6, on run cz and on the ECO
revision built on it (Sign-off runs, release run 1.6):

================================= ================================== ==================================
check                             base (run cz)                      ECO revision
================================= ================================== ==================================
scan shift simulation             18 chains pass                     the chains of the ECO's netlist
                                                                     follow the base's stitch order;
                                                                     18 chains pass
four-state reset simulation       passes on the RTL; 18 register     passes on the ECO's netlist
                                  accesses, 3 with ``csr_err``
outline, aspect                   6.9993 mm2, 1.3995, pass           same, pass
utilization                       pass, 62.64% against 62% +/- 1     pass, 62.74%
hold buffers                      pass, 0.19% (445 cells)            pass, 0.20% (486 cells)
TopMetal2, TopVia2, TM2.bR        pass, no shape                     pass, no shape
reset crossings                   pass, 24,386 registers read,       --
                                  11,042 without a reset not judged
ECO count                         --                                 pass, 619 instances (0.52%), no
                                                                     flop, no clock cell
SRAM places and supply wires      --                                 pass, 20 SRAMs and 78,458 supply
                                                                     wires and vias equal to the base's
================================= ================================== ==================================

The four-state reset simulation of the base ran on the RTL, not on the base's netlist. The clock
tree record gives the SRAM clock advance and the hold slack at the SRAM
inputs.

The equivalence check proves the synthesized netlist equal to the RTL, and
the placed, clock tree and routed netlists equal to it, with ``scan_en`` held
low and the scan outputs taken off both sides.

Targets the sign-off command does not measure
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - target
     - value
     - measured by
   * - trigger latency
     - at most 8 ``core_clk`` cycles from the FIFO pop of a packet's last word to ``trig_out``
     - an assertion in the RTL in every run, and at the ports the testbench bound below
   * - utilization
     - 62% on the routed layout, each channel region at about 65%
     - floorplan check, own checks
   * - pins, macros, scan chains
     - as in the specification (Floorplan, Scan)
     - floorplan check, scan shift simulation
   * - hold buffers
     - below 2% of the standard-cell area
     - own checks
   * - SRAM clock advance
     - as derived in the specification (SRAM clock advance)
     - SRAM clock advance report
   * - TopMetal2
     - no shape in the block
     - own checks, floorplan check
   * - known control outputs after reset
     - ``cap_valid``, ``trig_out``, ``csr_ack``, ``csr_err``
     - four-state reset simulation

The testbench sees only the ports, so it bounds the trigger latency from the
``fe_clk`` edge that samples a packet's last word to the ``core_clk`` edge
that raises ``trig_out``. The bound is the 8 cycles after the pop plus the
FIFO crossing, allowed two ``fe_clk`` cycles and three ``core_clk`` cycles:
8 x 8 + 2 x 16.667 + 3 x 8 = 121 ns.

Sign-off
--------

The sign-off command checks the bench on the RTL and the netlists with its
coverage and mutants, equivalence and netlist structure, clock-domain
crossings, timing in both modes at both corners with extracted parasitics,
placement, routing, antennas, power and static IR drop, DRC and LVS, the
specification's goals and the fault entries, and CI runs only its function
checks and its early check on the placed design.
