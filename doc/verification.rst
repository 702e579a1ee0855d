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

The testbench ``tarazona_usba_tb`` is written from the specification by an
engineer who does not write the RTL. It drives and reads the ports of the
instance ``dut`` only, keeps ``COMPARATORS`` at 8, uses no DPI and writes no
files. It runs the clocks at their specified periods (``core_clk`` 8.0 ns,
``fe_clk`` 16.667 ns, ``reg_clk`` 40 ns) and applies the resets as the
specification gives them.

Records are compared per channel, since the merger interleaves channels by
whole records. Every word but the timestamps must equal the model's.
Timestamps must not decrease from one record of a channel to the next and
must lie within the time the bench has run. The bench prints a line for
every phase it enters, so a hang or a miss shows where it happened. A run
passes when its last line is ``BENCH PASS`` and no ``BENCH FAIL``,
``$error`` or failed assertion came before it. A watchdog ends a run that stops making progress,
as a failure.

The bench runs in Verilator, as the sign-off command runs it, and in the
four-state simulator. Every run must also pass from a random start state of
the flops, so the bench judges no output before the resets have acted. There
are at most 12 runs, which together take no more than 40 s in Verilator.
Each run is selected by its plusarg (``+test=NAME``) and reads its stimulus
and expected records from ``tests/cases/``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - stimulus
     - checked
   * - ``workload``
     - four links of back-to-back minimum-size packets (handshakes and tokens at the 88-bit-time gap), ``cap_ready`` high
     - ``FIGURE offered_packets N`` (at least 2,000) and ``FIGURE lost_packets N`` (0), against the model and the LOST registers
   * - ``errors``
     - PID, CRC5, CRC16, stuff errors, truncation, RESET and CHIRP, words without valid inside a packet, a 12-bit SYNC
     - status bits of each packet record, line event records, a 12-bit SYNC accepted
   * - ``transactions``
     - IN, OUT and SETUP with data and handshakes, NAK and SOF runs, PING, isochronous IN followed by a token, repeated DATA packets without a token, STALL, NYET, the turnaround timeout
     - transaction and count records, NAK and SOF counts carried by the record that ends each run, the retry bit, the turnaround timeout of 216 cycles, folded records removed
   * - ``split``
     - start- and complete-splits of IN and OUT, periodic and bulk, NAK runs behind a hub, start-split OUT and SETUP in a NAK run
     - folded start-split IN in a NAK run, the folded flag on the complete-split that ends the run, start-splits with data committed, bit 13 on a complete-split without its start-split
   * - ``trigger``
     - comparators with masks, sequences with occurrence counts, timer timeouts, fire flags, matches on several channels in one cycle, triggers inside NAK and SOF runs
     - the trigger mark on the records of the channels that caused it, one pulse for matches on several channels, a marked transaction never folded and carrying its run's count, the latency bound under Targets
   * - ``overflow``
     - ``cap_ready`` low, a full capture buffer, loss inside a NAK run
     - records dropped whole, LOST counts, the loss flag on the next stored record, no fold after a loss, a count kept pending when its record was dropped, ``cap_data`` stable while ``cap_valid`` waits
   * - ``enable``
     - disable inside a NAK run, a SOF run and a split transaction, disable with ``cap_ready`` low and 400 committed words, enable on an idle line, enable written during clear and sweep
     - sweep count records, cleared states, no stale count after re-enable, every committed record delivered once ``cap_ready`` rises, the other channels unaffected, the first packet after enable captured, STATUS bits
   * - ``registers``
     - every register kind, unmapped addresses, writes to read-only registers, COND_HI at ``COMPARATORS`` = 8, writes against traffic
     - read values and reset values, ``csr_err`` where the interface description gives it (COND_HI is absent since 4 x 8 = 32), the four-phase rules, a packet matched against either the old or the new word
   * - ``resets``
     - see Resets
     - see Resets
   * - ``mixed``
     - all four channels with an isochronous IN of 1,024 bytes, then an interrupt IN to another endpoint in a NAK run at the minimum gap, with SOF and periodic start-split traffic
     - every record against the model, nothing erased and nothing lost with ``cap_ready`` high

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
an access to the register port in the first ``reg_clk`` cycle after it ends.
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
     - a write takes effect at its own address or not at all, never at another, and the first request after release is served normally
   * - ``core_rst_n`` alone during a register read and in mid-traffic
     - the read ends with ``csr_err`` set, never with data 0, requests end with ``csr_err`` until 4 ``reg_clk`` cycles after release, the banks are then cleared (STATUS bit 0 for 512 cycles) and every RW register reads 0
   * - an access in the first ``reg_clk`` cycle after a reset ends
     - ``csr_err`` after ``core_rst_n``, a normal answer after ``reg_rst_n`` or ``fe_rst_n``, and a normal answer to a request that starts more than 4 ``reg_clk`` cycles after ``core_rst_n`` is released
   * - all three together at their minimum lengths, from a random start state
     - the block comes out in its reset state and captures traffic as after a long reset
   * - each reset in each cycle of a transfer between clocks (the four-phase register handshake, a FIFO word and its pointer synchronization)
     - no word lost or duplicated beyond what the reset itself clears, no write at a wrong address, no hang

Protocol models
---------------

Transaction pairing and folding are model-checked with Murphi, at the
smallest sizes at which requests collide. ``make model`` runs both models
with the rumur checker, outside CI, and each must finish within five minutes.

* ``model/murphi/transactions.m`` holds the packets of one link: tokens,
  SPLIT start and complete, data, handshakes, timeouts and packets with
  errors. It has two endpoints, one behind a hub, counts that saturate at 3,
  a capture buffer of a few records with a consumer that may stall, and
  losses. It checks ownership (each record belongs to one transaction,
  decided once), data (a committed transaction keeps all its records in
  order, a folded one keeps none, and the NAKs seen on the bus equal the
  records kept plus the counts delivered and pending), order (records leave
  in bus order) and deadlock. A message that a state does not expect is an
  error unless the specification says what happens to it.
* ``model/murphi/tracker_pipeline.m`` follows the tracker's read-modify-write
  cycle by cycle, with its close-event queue of four, the 4-cycle slot
  schedule and the forwarding of a pending write to a read of the same
  state. It checks that every close sees the state as the previous close of
  that endpoint left it, that a read and a write never meet in one cycle of
  one bank, and that the queue never overflows at one packet every 4 cycles.

Each counterexample becomes a testbench case, written as the packet sequence
that produces it.

Project scripts
---------------

These scripts run on the final netlist and layout. Each prints what it checks
and exits non-zero on a miss. A script that cannot run, or that meets a
missing file, an unread report line, a crash or a time-out, fails.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - script
     - what it does
     - passes when
   * - scan shift simulation
     - On the final netlist, with ``test_mode`` and ``scan_en`` high and every clock at 40 ns, shifts a pattern with a marker through each of the 18 chains.
     - all 18 chains pass in length and data
   * - four-state reset simulation
     - In the four-state simulator, starts the RTL and the final netlist from unknown values, applies the three resets at their minimum lengths and runs 1,000 ``core_clk`` cycles after the last release.
     - ``cap_valid``, ``trig_out``, ``csr_ack`` and ``csr_err`` are never unknown after release
   * - floorplan and scan check
     - Holds the placed layout and the flow settings to the specification: utilization, region budgets, outline, pin edges, macro orientation, chain count and balance, chain ends, routing layers.
     - every item within its limit
   * - hold-buffer share
     - Adds up the area of the cells inserted by hold repair in the final layout, over the standard-cell area without fill and decap.
     - below 2%
   * - TopMetal2 check
     - Reads the final GDS with every cell, SRAMs included, and counts shapes on TopMetal2 (layer 134, every datatype) and TopVia2 (layer 133).
     - no shape
   * - SRAM clock advance
     - Reports, at the slow and fast corners with 60 ps of hold uncertainty and 5% OCV, the clock arrival at every SRAM clock pin against the registers that drive its inputs (about 1.1 ns and 0.5 ns ahead), and the hold slack at every SRAM input pin.
     - no SRAM input with negative hold slack

The scan shift simulation takes each chain's length from the stitched
netlist. The marker must leave ``scan_out[i]`` after exactly that many shift
cycles, and the pattern behind it must follow unchanged. In the four-state
simulation ``cap_data``, ``csr_rdata``, ``pt_out`` and ``scan_out`` may stay
unknown, since they have no reset or are valid only with their control.

The equivalence check proves the synthesized netlist equal to the RTL, and
the netlist of the flow equal to it, with ``scan_en`` held low.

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
     - floorplan and scan check
   * - pins, macros, scan chains
     - as in the specification (Floorplan, Scan chains)
     - floorplan and scan check, scan shift simulation
   * - hold buffers
     - below 2% of the standard-cell area
     - hold-buffer share
   * - SRAM clock advance
     - as derived in the specification (SRAM clock advance)
     - SRAM clock advance
   * - TopMetal2
     - no shape in the block
     - TopMetal2 check
   * - known control outputs after reset
     - ``cap_valid``, ``trig_out``, ``csr_ack``, ``csr_err``
     - four-state reset simulation

The testbench sees only the ports, so it bounds the trigger latency from the
``fe_clk`` edge that samples a packet's last word to the ``core_clk`` edge
that raises ``trig_out``. The bound is the 8 cycles after the pop plus the
FIFO crossing, allowed two ``fe_clk`` cycles and three ``core_clk`` cycles:
8 x 8 + 2 x 16.667 + 3 x 8 = 121 ns. It holds on the RTL and on the netlists,
where the assertion is gone.

Sign-off
--------

The sign-off command checks the testbench on the RTL and the netlists with
its coverage and mutants, equivalence and netlist structure, clock-domain
crossings, timing in both modes at the slow and fast corners with extracted
parasitics, slew and load limits, placement, routing, antennas, the power
grid and static IR drop, DRC and LVS, and the specification's goals for area,
aspect and throughput.
