Tarazona-USBA interface
=======================

This page gives what you see at the ports and registers of
``tarazona_usba``. The record formats and transaction rules are in the
specification (Capture records, Transactions).

Ports
-----

============================== ===== ======== ========= ==========================================
port                           dir   clock    edge      function
============================== ===== ======== ========= ==========================================
``fe_ch<c>_data[7:0]``         in    fe_clk   west      line bits of channel c, bit 0 first
``fe_ch<c>_valid``             in    fe_clk   west      the line bits are valid
``fe_ch<c>_line_state[1:0]``   in    fe_clk   west      0 IDLE, 1 ACTIVE, 2 RESET, 3 CHIRP
``fe_clk``, ``fe_rst_n``       in             west      front-end clock and reset
``cap_data[127:0]``            out   core_clk south     capture beat
``cap_valid``                  out   core_clk south     beat valid
``cap_ready``                  in    core_clk south     trace controller takes the beat
``pt_in[135:0]``               in    core_clk south     pass-through entry
``core_clk``, ``core_rst_n``   in             south     core clock and reset
``pt_out[135:0]``              out   core_clk north     pass-through exit, 2 cycles after entry
``csr_req``                    in    reg_clk  north     request, held until ``csr_ack``
``csr_write``                  in    reg_clk  north     1 write, 0 read
``csr_addr[15:0]``             in    reg_clk  north     word address
``csr_wdata[31:0]``            in    reg_clk  north     write data
``csr_ack``                    out   reg_clk  north     request done
``csr_err``                    out   reg_clk  north     with ``csr_ack``: the request had no effect
``csr_rdata[31:0]``            out   reg_clk  north     read data, valid with ``csr_ack``
``reg_clk``, ``reg_rst_n``     in             north     register clock and reset
``trig_out``                   out   core_clk north     one-cycle trigger pulse
``scan_en``, ``test_mode``     in             east      scan shift and test mode
``scan_in[17:0]``              in             east      scan chain inputs
``scan_out[17:0]``             out            east      scan chain outputs, 0 in the RTL
============================== ===== ======== ========= ==========================================

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You hold
``csr_req`` high with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable
until ``csr_ack`` rises, then drop ``csr_req``. The block then drops
``csr_ack``. ``csr_rdata`` and ``csr_err`` are valid while ``csr_ack`` is
high. A new request may start once ``csr_ack`` is low.

A request completes with ``csr_err`` set and has no effect when:

* its address holds no register,
* it writes a read-only register,
* it arrives while ``core_rst_n`` is asserted or within 4 ``reg_clk`` cycles
  after its release,
* it arrives within 6 ``reg_clk`` cycles after ``reg_rst_n`` is released,
* it is still unanswered at the third ``reg_clk`` edge after ``core_rst_n``
  is asserted.

Reads have no side effect. The bridge's address, write-data and read-data hold
registers have no reset, so a reset of either side never turns an access into
one at another address. A write that ``reg_rst_n`` interrupts may or may not
take effect, and only at its own address.

Register map
------------

At ``COMPARATORS`` = 10 the match vector has 40 bits, bit ``c * 10 + k`` for
comparator k of channel c, so each sequencer state has a COND_HI word.

========================== ======== ====== =======================================================
address                    name     access content
========================== ======== ====== =======================================================
0x0000                     ID       RO     0x55534241
0x0001                     PARAMS   RO     7:0 ``COMPARATORS``, 11:8 channels (4), 0x0000040A as built
0x0002                     CONTROL  RW     3:0 channel enable
0x0003                     STATUS   RO     0 bank clear in progress, 7:4 close-out or sweep in progress
                                           per channel
0x0004                     TIME_LO  RO     timestamp bits 31:0
0x0005                     TIME_HI  RO     timestamp bits 63:32
0x0008 + c                 LOST     RO     15:0 records of channel c lost, saturating
0x0010                     SEQ_CTL  RW     0 arm
0x0011                     SEQ_STAT RO     2:0 state, 8 fired since arming
0x0020 + 8s + 0            COND_LO  RW     condition mask of state s, match bits 31:0, or
                                           4 x ``COMPARATORS`` - 1:0 when fewer; the bits above read 0
0x0020 + 8s + 1            COND_HI  RW     7:0 match bits 39:32 (4 x ``COMPARATORS`` - 32 bits, present
                                           only when 4 x ``COMPARATORS`` > 32)
0x0020 + 8s + 2            COUNT    RW     15:0 occurrence count of state s
0x0020 + 8s + 3            NEXT     RW     2:0 next state, 6:4 timeout state, 8 fire
0x0020 + 8s + 4            TIMER    RW     timer limit in core cycles, 0 for none
0x1000 + 256c + 8k + j     VALUE    RW     comparator k of channel c, j = 0..3, bytes 4j to 4j+3
0x1000 + 256c + 8k + 4 + j MASK     RW     comparator k of channel c, mask of the same bytes
========================== ======== ====== =======================================================

s runs from 0 to 7 and k from 0 to ``COMPARATORS`` - 1. Words 5 to 7 of each
state, comparators k >= ``COMPARATORS`` and every address not listed hold no
register. Bits not listed read 0 and ignore writes. Byte 4j of a value or
mask word is in bits 7:0. Every RW register resets to 0 with ``core_rst_n``.

Writing 1 to the enable of a channel whose clear or sweep is in progress
leaves that channel disabled, and the rest of the write takes effect. Writing
SEQ_CTL with bit 0 set starts the sequencer in state 0 and clears the fired
bit, also when it is already armed. Writing it with bit 0 clear stops the
sequencer where it is.

TIME_LO and TIME_HI are read in two requests, and TIME_HI is not held when
TIME_LO is read. Read TIME_HI, TIME_LO and TIME_HI again, and repeat if the
two TIME_HI values differ.

Where requests meet
-------------------

========================================== ==============================================================
case                                       outcome
========================================== ==============================================================
register write against traffic             comparator and sequencer words change between two cycles, so a
                                           packet ending in the same cycle is matched against either the old
                                           or the new word; the order is free for software, and the
                                           specification gives the exact cycle in terms of both clocks
                                           (Trigger words written during traffic)
COUNT or TIMER written while armed         a state loads its count and timer limit when it is entered, so the
                                           new value takes effect at the next entry into that state
enable written during clear or sweep       ignored for that channel, see above
disable during a packet                    the packet ends truncated and its transaction is committed
disable with ``cap_ready`` low             the sweep waits for room; every committed record is delivered
                                           once ``cap_ready`` rises
buffer full                                a record that does not fit is dropped whole and counted in LOST;
                                           the next stored record has the loss flag
line events faster than they are stored    an event that finds no room is dropped with its transaction
                                           record, both counted in LOST, and the next packet or line event
                                           record has the loss flag; events three ``fe_clk`` cycles apart
                                           are all stored
SEQ_CTL re-armed as a state completes      the completing packet still fires and is marked, and state 0
                                           starts with the fired bit clear
several channels with a record             round-robin by whole records
trigger on several channels in one cycle   one ``trig_out`` pulse; every channel whose match bits caused it
                                           has its packet record marked
========================================== ==============================================================
