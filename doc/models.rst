Protocol models
===============

The transaction tracker decides which records of a channel reach the trace
memory, so its rules are model-checked with Murphi before its RTL is
trusted. The message model (``model/murphi/transactions.m``) follows the
packets of one link through pairing, folding and the capture buffer. The
pipeline model (``model/murphi/tracker_pipeline.m``) follows the tracker's
read-modify-write on the endpoint banks cycle by cycle. Both are kept at the
smallest sizes at which requests collide. The rules they check are the ones
of the specification (Transactions, Capture buffer and stream, SRAMs).

Running the models
------------------

You need the checker rumur from Debian (``apt-get install rumur``). The
models were run with rumur 2025.02.02.

``make model`` generates a verifier for each model in ``build/murphi/``,
compiles it with ``-O2 -mcx16``, runs it on 4 threads and prints its covers,
its verdict and its state count. The full log is kept in
``build/murphi/<model>.log``. A model that finds an error prints the error
trace and stops make. A model that runs longer than 300 s is stopped and
counts as failed. ``make model-transactions`` and
``make model-tracker_pipeline`` run one model alone. The models are not run
in CI.

================== ============ ========== =========== =========================
model              start states states     rules fired time on 4 threads
================== ============ ========== =========== =========================
transactions       2            4,360,576  25,598,110  74 s
tracker_pipeline   2            52,776     149,040     1 s
================== ============ ========== =========== =========================

Both models pass with every cover hit. ``make model`` takes about 90 s in
all, compilation included.

Every cover listed in a model must be hit. A cover that is never hit fails
the run, so a change that cuts off a path (saturation, a sweep record, a
folded start-split) cannot pass unnoticed.

Message model
-------------

The bus runs one bus transaction after another. Each is a packet sequence
that a host, hub or device sends (Universal Serial Bus Specification,
Revision 2.0, chapters 8 and 11). The last packet in brackets can be
missing, because the device does not answer, the transfer is isochronous or
the start-split is periodic.

=================== ================================================ ==========
form                packets                                          endpoint
=================== ================================================ ==========
SOF                 SOF                                              none
noise               one packet with a PID error                      none
IN with data        IN, DATA, [ACK]                                  direct
IN refused          IN, [NAK or STALL]                               direct
OUT                 OUT, DATA, [ACK, NAK, STALL or NYET]             direct
SETUP               SETUP, DATA, [ACK]                               direct
PING                PING, [ACK, NAK or STALL]                        direct
start-split IN      SPLIT, IN, [ACK or NAK]                          hub
complete-split IN   SPLIT, IN, [DATA, MDATA, NAK, STALL, NYET, ERR]  hub
start-split OUT     SPLIT, OUT, DATA, [ACK or NAK]                   hub
complete-split OUT  SPLIT, OUT, [ACK, NAK, STALL, NYET or ERR]       hub
=================== ================================================ ==========

The host sends a complete-split only while the hub holds a start-split that
it accepted, and a start-split only while it holds none. Around these forms
the model lets any packet end with an error (CRC, stuff or truncation, which
the tracker treats alike) and carry the trigger mark. Between bus
transactions it adds the turnaround timeout and line events. At any time the
consumer can take one committed record or stall, and software can disable
the channel, which starts the sweep, and enable it again after the sweep.

The tracker follows the continuation table, the end conditions, the fold
rules, the count saturation, the run flags, the start-split flags and the
disable sweep. It decides a transaction in the same step as the event that
ends it. A complete-split OUT is continued only by a handshake. A start-split
OUT answered NAK in a NAK run folds under the NAK rule and counts as a NAK,
but only a folded start-split IN sets the start-split folded flag. The
covers ``start-split folded`` and ``start-split OUT folded as a NAK`` show
both paths.

====================== ============================= ==========================
item                   model                         design
====================== ============================= ==========================
endpoint states        2, one direct, one behind a   4,096 per channel
                       hub
direction              one per start state (IN, OUT) IN and OUT side by side
capture buffer         4 records of one place each   512 words
NAK and SOF counts     saturate at 3                 saturate at 65,535
channels               1                             4
====================== ============================= ==========================

The checks, with the message that names each one in a trace:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - message
   * - a bus transaction without errors forms exactly one transaction
     - ``bus transaction split into two transactions``, ``transaction joins the first packet of another bus transaction``
   * - a transaction is decided once
     - ``transaction decided twice``
   * - a fold removes its own records only, and never a marked or damaged record or the loss flag
     - ``fold reaches beyond its transaction``, ``fold erases a trigger mark``, ``fold erases a packet with an error``, ``fold erases the loss flag``, ``fold after a lost record``
   * - only the open transaction is uncommitted
     - ``one transaction uncommitted``
   * - each count equals the NAKs, SOFs and start-splits folded since the last stored record that carried it
     - ``NAK counts match the folded NAKs``, ``SOF count matches the folded SOFs``, ``start-split flag matches the folded start-splits``
   * - a saturated count always finds room for its count record
     - ``no room for the count record at saturation`` and its SOF twin
   * - the sweep reports every folded start-split
     - ``sweep clears a folded start-split``
   * - with traffic free of errors, a complete-split is never flagged while the hub holds a start-split
     - ``complete-split reported without a start-split``
   * - from every state, the committed records can drain and the open transaction can be decided
     - ``committed records are delivered``, ``open transaction is decided``

Because a packet is counted in the ledgers only when its transaction is
folded, the NAKs seen on the bus equal the NAK records kept, plus those
counted as lost, plus the counts in stored records, plus the counts pending.
Records leave in bus order because the buffer has one write pointer, a fold
moves it back only over the open transaction, and the transaction and count
records are written before the next packet record.

The message model leaves out:

* the data toggle and the retry bit, which no other rule reads,
* record sizes, the staging buffer and the timing of the decision (the
  trigger mark is known at the end of the packet, and the pipeline model
  covers the timing),
* more than one endpoint per direction in a run, and IN and OUT traffic in
  the same run,
* start-split SETUP, high-bandwidth isochronous traffic, and packets that no
  host or device sends apart from noise and the ones after a damaged packet,
* the bank clear after ``core_rst_n``, ``fe_rst_n`` and an enable written
  during the sweep.

Pipeline model
--------------

The pipeline model takes close events, one per ended transaction, from a
queue of four entries and runs each through the fixed 4-cycle slot. The
slots follow one another on a fixed grid, and a slot stays empty when the
head of the queue still waits for its trigger mark. Bank inputs are
registered at the pins, so a bank performs a request in the cycle after the
tracker issues it. There is no forwarding path: every close takes its state
from the bank.

===== ======================== ================================================
cycle step                     what happens
===== ======================== ================================================
0     read slot                the bank performs the write of the previous
                               close. The head of the queue is taken if its
                               mark is known, and its read is issued.
1     SRAM access              the bank performs the read
2     read register            the row is in the read register
3     modify and write slot    the state is modified and the masked write is
                               issued
===== ======================== ================================================

The source starts a packet at most every 4 cycles and ends it at least one
cycle after its start. A packet either continues the open transaction or
opens a new one, which closes the open one at once, and its end can close
its own transaction. A close made at a packet end waits 4 cycles for the
mark, and a close made at a packet start waits for the mark of the last
packet. A timeout closes the open transaction when the queue is empty,
because it comes 216 cycles after the last packet. A line event counts as a
packet for the rate and adds a close without a state. The RTL takes a line
event only while the queue has room for its closes and drops it otherwise
(specification, Line decoder), so faster events never reach the queue. The
model does not cover that admission, and the testbench's bursts of line
events do. The state is one bit
that each close inverts, so a lost update shows as a wrong value. One start
state puts the two states in two banks, the other in the two halves of one
row.

The model checks that every close reads the value left by the previous close
of its state (``close misses the previous update``), that a bank never gets a
read and a write for one cycle (``read and write in one cycle of a bank``),
that the queue never overflows (``close-event queue overflows``) and that
the queue can always drain (``close queue drains``). It covers a read of a
state that the slot before wrote (``read follows a write to the same
state``) and a queue holding three closes.

At one packet every 4 cycles the queue holds at most three closes. Three
are reached when short packets close their transactions at their ends and
each close becomes ready just after a read slot, so it waits for the next
one. The write of a slot reaches the bank in the first cycle of the next
slot, one cycle before that slot's read, so a close of the same state reads
the updated value without forwarding.

The pipeline model leaves out the decision itself (the message model's),
the record writes, the disable sweep and the bank clear, and the other
channels, which have banks of their own.
