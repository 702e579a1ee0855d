Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row below is a fault that was shown with a concrete failing case, the
change made to the plan, and the bench run or flow run that covers it. Rows
DR-09 to DR-14 come from a second reading of the plan and were entered while
the first RTL was written, so each was built into the specification before
the unit that it concerns. Rows DR-19 to DR-21 come from the whole sign-off
run on run s and the routing runs that followed it, and changed the
floorplan, the clock structure and the power grid. Row DR-22 comes from the
whole sign-off run on run z and changed how constant nets, trees and the
capture SRAMs' write pins are built. Rows DR-23 to DR-29 come from a review
of release 1.0 and changed the parasitics, the ECO, the checks of the ECO
revision, the crossing bounds and the testbench. Row DR-30 comes from timing
run ch and its ECO revision under both sets of cell views (Routing runs,
seventh round). Rows DR-31 to DR-33 come from a review of release 1.2 and
changed the specification, the testbench, the checks and the records.

Bench runs are named by their plusargs (``+test=NAME``) and are described in
the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A 1,024-byte isochronous IN has no handshake and stays uncommitted. A
       folded NAK to another endpoint that follows moves the write pointer
       back in front of it, so the packet is erased with no loss counted.
       Three such packets fill the buffer with nothing committed.
     - high
     - A transaction ends at its handshake, at the next opening token or at
       the turnaround timeout, and is decided then. Pointers move only to
       record starts, a fold reaches back only to its own transaction, and
       the assembler stages the next opening record until the decision.
     - bench run ``mixed``; the message model
   * - DR-02
     - The sequencer fires on an IN inside a NAK run, the NAK then folds the
       transaction and the marked record is overwritten. A loss flag on a
       folded record vanishes the same way.
     - medium
     - The tracker decides only after the sequencer's result for the last
       packet. A marked transaction, or one after lost records, is never
       folded and carries the run's count.
     - bench runs ``trigger`` and ``overflow``
   * - DR-03
     - A disable inside a run of 4,000 NAKs writes no count, and the next
       NAK after re-enable adds to the old run. Stale FIFO words are decoded
       ahead of live traffic. The enable gate stops the post-reset clear.
     - medium
     - Disable sweeps the banks and writes a count record for each pending
       count, then clears the state. The FIFO read side is never gated and
       pops while the channel is disabled. The channel gate opens for
       enable, clear and sweep.
     - bench run ``enable``
   * - DR-04
     - A full-speed device behind a hub answers each complete-split with
       NAK, and every start-split is committed, so every NAK starts a new
       run or the trace fills with unpaired start-splits.
     - medium
     - A NAK run of an endpoint behind a hub spans whole split transactions.
       A start-split IN to an endpoint in a run is folded with it, and the
       complete-split that ends the run carries the count and a flag.
     - bench run ``split``; the message model
   * - DR-05
     - ``reg_rst_n`` clears the bridge's address while the core still sees
       the request, so the core writes address 0. A ``core_rst_n`` just
       after a read's acknowledge returns data 0 without an error.
     - medium
     - The bridge's hold registers have no reset. A write caught by
       ``reg_rst_n`` takes effect or not, only at its own address. Each
       side of the bridge sees the other side's reset only through a
       two-flop synchronizer, so no register changes between two edges of
       its clock. ``csr_err`` is returned to requests that arrive from
       ``core_rst_n`` assertion until 4 ``reg_clk`` cycles after its release
       or until 6 cycles after ``reg_rst_n`` release, and to one still
       unanswered at the third ``reg_clk`` edge after ``core_rst_n``
       assertion.
     - bench run ``resets``
   * - DR-06
     - ``fe_rst_n`` alone in the middle of a 512-byte OUT loses FIFO words,
       and the decoder continues with stale NRZI and stuffing state, so the
       rest decodes shifted and shows a CRC error the bus never had.
     - medium
     - The core side ends the packet as truncated and commits the open
       transaction. The decoder waits for an idle line state before it
       looks for SYNC.
     - bench run ``resets``
   * - DR-07
     - At 8 comparators a channel's value and mask registers alone fill the
       560 um west column to 90 to 100%, while the tracker strip sits at
       about a third.
     - high
     - A soft region per channel covers its whole band, west column and
       tracker strip, budgeted at about 65% from the first synthesis.
     - placement runs 11 and 12 and the floorplan check (channel density and membership per band)
   * - DR-08
     - With an SRAM clock advance of 0.8 ns a flop driving an SRAM data input
       misses hold by about 0.11 ns with 5% OCV, and the ECO cannot mend
       1,152 such pins with the tree frozen. The enable setup was stated as
       negative.
     - medium
     - The advance is derived from the Liberty with 5% OCV and 60 ps hold
       uncertainty, about 1.1 ns at the slow corner and 0.5 ns at the fast
       one, and built in the base revision. The enable setup is stated.
     - clock tree runs 1 to 4 and the clock report of each stage; on the final layout (run aj, after the last repair round) the advance is 1.09 to 1.56 ns at the slow corner and 0.52 to 0.77 ns at the fast one, and the worst hold slack at the SRAM inputs 0.36 ns (slow) and 0.26 ns (fast) with 40 ps, so 0.24 ns at the fast corner with 60 ps; the ECO's own sign-off configuration judges them with 60 ps
   * - DR-09
     - Channel 0 is disabled with 400 committed words and ``cap_ready`` low.
       The sweep ends, the channel clock stops, and the capture buffer can
       no longer be read, so the merger hangs inside a channel 0 record and
       all four channels stop.
     - high
     - The capture buffer runs on the free clock, outside the channel gate.
     - bench run ``enable``
   * - DR-10
     - A start-split SETUP or OUT to an endpoint in a NAK run carries a new
       request and is folded, so data that the device accepted is missing
       from the trace.
     - high
     - Only start-splits IN that end with ACK or no answer and carry no
       data are folded. Start-splits with data, and start-splits IN answered
       with STALL, ERR or a data packet, are always committed.
     - bench run ``split``
   * - DR-11
     - A Test_Packet stream repeats a data packet with no token at 88-bit
       gaps. No transaction ever ends, all 512 words stay uncommitted and
       every later packet is lost.
     - high
     - A packet that cannot continue the open transaction ends it. A data
       packet without a token, a second data packet, a packet with an error
       or a reserved PID forms a transaction of its own.
     - bench run ``transactions``
   * - DR-12
     - An endpoint with 300 folded NAKs ends its run while the buffer is
       full. The record that should carry the count is dropped and the count
       is cleared, so the NAKs appear nowhere. A saturation record is lost
       the same way.
     - medium
     - A count is cleared only when the record carrying it has been stored.
       A saturation record that cannot be stored is tried again.
     - bench run ``overflow``
   * - DR-13
     - The channel is enabled on an idle line. No FIFO word arrives until
       the next packet, so the decoder never learns that the line is idle
       and discards the first packet.
     - medium
     - The core side keeps the line state of the last word in a register on
       the free clock, the FIFO pops while the channel is disabled, and the
       front end writes one word after each reset. The decoder starts from
       that register.
     - bench run ``enable``
   * - DR-14
     - A FIFO word has no valid bit. A line-state change in a cycle without
       valid writes a word that the decoder takes for 8 line bits, which
       turns a good packet into a CRC or stuffing error.
     - medium
     - Each FIFO word stores valid. The decoder takes line bits only from
       words with valid set and line-state changes from every word.
     - bench run ``errors``
   * - DR-15
     - The message model found split answers missing from the continuation
       table. A hub's ACK to a bulk start-split IN, a NYET to a
       complete-split IN and the handshake of a complete-split OUT each
       became a transaction of their own, so complete-split OUT NAK runs
       never folded.
     - medium
     - The table gained rows for start-split IN, complete-split IN and
       complete-split OUT or SETUP. A handshake always ends the transaction
       that it continues.
     - bench run ``split``; the message model
   * - DR-16
     - A complete-split IN that timed out cleared the complete-split flag,
       so the next complete-split was reported as having no start-split.
     - low
     - The flag is cleared only by ACK, NAK, STALL, ERR or an error-free
       DATA0 or DATA1.
     - bench run ``split``
   * - DR-17
     - A SOF record carrying the loss flag was folded in a SOF run, and a
       damaged SOF was folded the same way, so the loss and the error
       vanished from the trace.
     - medium
     - A transaction whose records carry the loss flag, or that contains a
       packet with an error, is never folded.
     - bench runs ``overflow`` and ``transactions``
   * - DR-18
     - A disable after a folded start-split IN with a NAK count of zero
       wrote no sweep record, so the folded start-split was never
       reported.
     - low
     - The sweep also writes a count record for a zero count whose
       start-split folded flag is set.
     - bench run ``enable``
   * - DR-19
     - Capture buffers in no region drift toward the logic that feeds them.
       Channel 3's write side lay in the north strip and its read side in a
       shelf channel, 2 to 2.4 mm from its SRAM, so one-cycle paths from the
       assembler and from the merger crossed the die and missed setup by
       2.01 ns at sign-off.
     - high
     - Each capture buffer is split between two regions: its write side in
       its channel's band, beside the assembler and the tracker, and its
       read side in the merger channel at its SRAM's pins. Every crossing
       between them starts at a register (SRAM port A, the commit and
       release pointers), and the trigger sequencer with its match-bit
       registers has a region of its own in the north strip.
     - routing runs t to aj and the floorplan check (capture and sequencer regions); setup after routing +0.27 ns in the flow and +0.219 ns in the whole sign-off run (run aj), +0.47 and +0.376 ns on run z
   * - DR-20
     - One gate per channel clocked both the banks, early, and the gated
       registers, through delay buffers that matched the free registers at
       the slow corner only. At the fast corner the gated registers ran 1 ns
       ahead of the free ones, and the hold buffers on the paths between
       them took 2.2% of the cell area.
     - medium
     - Each channel has a second clock gate with the same enable for its
       banks, which hangs on the early branch, while the channel gate stays
       in the register tree and is balanced with the free registers. The
       advance is set at the tree's root.
     - routing runs u to aj; hold buffers 1.12% of the cell area (run aj, hold repaired to 0.03 ns), 0.80% on run z (0.04 ns)
   * - DR-21
     - Rows in the shelf channels reached a strap only at one end, over up
       to 85 um, and the drop analysis fed the straps along their whole
       length, which no chip grid does.
     - low
     - A strap pair stands at each end of every row piece that an SRAM cuts
       off, and one at the centre of a channel narrower than the pitch. The
       drop analysis feeds the straps at the crossings of a 200 um TopMetal2
       grid per net.
     - the sign-off IR check on run aj fed at those crossings: 1.50 mV (0.12%) on VDD and 1.53 mV (0.13%) on VSS (run z: 1.63 and 1.74 mV)
   * - DR-22
     - The reset pins of 11,181 flops without reset hung on one tie cell,
       which placement buffered into a tree that the flow's timer took as a
       constant and never repaired: 222 pins read 1.87 ns at sign-off's slow
       corner. Scan enables of clock gates that the tree builder had moved by
       1.7 mm kept leaves planned for the old places (1.75 ns), and the
       capture SRAMs' write pins read 0.54 ns against 0.38 ns at the fast
       corner.
     - medium
     - Local tie cells, one per 8 neighbouring reset pins. The reset and
       scan-enable trees are planned again after the clock tree, with
       ``test_mode`` given a tree too. A buffer stands beside each capture
       SRAM write pin. Repair after routing extracts with the kit's LEF
       resistance, as sign-off does.
     - routing runs aa to aj; the electrical check of the release run on run aj passes all 19 items
   * - DR-23
     - The flow timed lighter wires than sign-off: its resistance was 0.84
       and its capacitance 0.90 of sign-off's over run aj's 5,046 nets longer
       than 500 um, and only 13% of their load pins had a slew within 5% of
       sign-off's. A 2.2 mm net read 0.71 ns in the flow and 1.35 ns at
       sign-off, so every repair margin was a guess.
     - medium
     - The flow extracts as sign-off does (the open tool, the kit's rules and
       via resistances, capacitance times 1.12 at slow and 0.88 at fast), and
       the estimates' layer values per corner are fitted to sign-off's
       extraction. The margins that stood in for the gap are given back.
     - correlation report on run aj: every net and load pin equal to sign-off's; run ba: the flow's and sign-off's slews equal (1.83 ns at ``load_slew572/A``), setup 0.18 ns apart from the cells' Liberty revisions (Routing runs, fifth round); run ch and its ECO under sign-off's cell views: setup within 2.6 and 3.1 ps of sign-off's (Routing runs, seventh round)
   * - DR-24
     - The ECO's repair put buffers on either side of an SRAM row and timed
       the hop between them on its global route; routed round the banks,
       the hop from ``load_slew758`` to ``load_slew746`` ran 2.48 mm for
       0.45 mm of straight line and read 1.41 ns against 1.0 ns.
     - medium
     - Rerouted nets whose straight line runs 150 um or more over SRAMs are
       kept on Metal5 to TopMetal1. Later rounds work from a change list that
       a Python step writes from the extracted wires, and the last only
       sizes.
     - ECO on run aj: no pin over 1.0 ns in the ECO's reports and in sign-off's slack and electrical subset (worst 0.983 ns); the release run's ECO revision on run bf: electrical passes at every corner in the whole sign-off run (Sign-off runs)
   * - DR-25
     - The ECO's slew repair lifts the case analysis of ``scan_en`` and may
       resize scan-enable tree buffers, while its equivalence proof holds
       ``scan_en`` at 0, and the project's own checks ran on the base alone.
       A broken scan path or a moved SRAM in the ECO revision would pass.
     - medium
     - The own checks run on the ECO's DEF, netlist and GDS too (scan shift
       through every chain, four-state reset, utilization, hold share,
       TopMetal2), and a comparison holds its SRAM places and supply wires
       to the base's.
     - ``make signoff`` of release 1.2: every ECO check passes, utilization 62.90% (release 1.1: all but utilization, 63.91%); each new check seen to fail on an edited input (Verification plan, own checks)
   * - DR-26
     - The router's noise estimate named 5 to 24 reset-tree nets that a
       switching neighbour could move by about 0.7 of the supply. A glitch
       of that size on an asynchronous reset clears live state, which no
       timing check shows.
     - medium
     - The trees' branch and root nets and the reset nets too small for a
       tree are routed at twice the spacing. The estimate still names 14
       nets (worst 0.80 of the supply) and 5 tree nets (0.69) on run bd, and
       19 nets (0.81) and 13 tree nets (0.74) on run ch. Giving the rule to
       the nets that repair makes (run cj) took the worst non-tree net off
       the list but left 20 nets (0.77) and 14 tree nets (0.76); three
       times the spacing (run ck) left 20 and 13, and a stronger driver did
       not move a named net's height. The kit's
       Liberty files hold no noise margins to judge them by.
     - route repair logs of runs bb, bd, ch, cj and ck; open, listed in the README
   * - DR-27
     - The Gray read pointers from ``core_clk`` to ``fe_clk`` were bounded by
       one ``fe_clk`` period (16.7 ns), but the pointer can step in every
       8 ns ``core_clk`` cycle. One bit could then arrive after the next
       step's bit, and the synchronizer could take a value that the pointer
       never held.
     - medium
     - Every crossing between two clocks is bounded by the shorter of their
       periods, 8 ns both ways, the register bridge's too.
     - the crossings and slack checks of both whole sign-off runs of releases 1.1 and 1.2 pass (runs bf and ch)
   * - DR-28
     - No test checked the clock gating that the specification states, so a
       busy flag stuck at 1 (mutant 28, now 29) survived, and a gate that ignores the
       held cycle would too.
     - low
     - The bench checks each channel's gated and bank clocks against the
       specification's conditions in every cycle. The check probes the
       design's hierarchy, so it runs in the project's own RTL builds and
       not in the sign-off command's runs.
     - ``make bench`` and ``make bench-fourstate``; fails on the busy-flag mutant and on a gate without its held cycle
   * - DR-29
     - The bench accepted a packet's timestamp from 16 cycles before to 32
       after its sampling edge and never compared channels, so a channel
       stamped one cycle late would pass.
     - low
     - The window is derived from the crossing and the FIFO (3 or 4 cycles
       after the sampling edge), and packets whose SYNC ends in the same
       ``fe_clk`` cycle on different channels must carry equal stamps. Line
       events are held to the same window, since the specification now
       stamps them at the decoder's report, as the RTL does.
     - every bench run; fails with ``time_ch3`` one cycle behind, and with line events stamped 2 cycles late
   * - DR-30
     - The flow reads the hold of output ports about 0.05 ns above sign-off.
       Sign-off's worst hold is ``cap_data[79]`` (+0.0296 ns on run ch,
       +0.0094 ns on the ECO revision with 60 ps), which the flow reads at
       +0.0796 and +0.0610 ns. The ports' delays refer to a register near
       the mean clock arrival, chosen among the corners that a session has
       loaded: sign-off times one corner per session, the flow loads both
       and so takes another register, and the flow's timer credits 0.084 ns
       of clock reconvergence pessimism to it that sign-off's does not.
       No flow stage repairs port hold on sign-off's reading.
     - medium
     - Fixed in the closure report. Three causes were found: the flow's
       stages read the constraints before the extracted wires, so the
       register was chosen on unextracted clock arrivals; with both corners
       loaded the choice mixes them; and the flow's timer takes an output's
       reference register on the capture side (late for hold) with the
       reconvergence credit, where sign-off takes it on the analysis side
       (early for hold) without credit. ``make port-timing`` (part of
       ``make closure-report``) reads the wires first, loads one corner a
       session, turns the credit off and moves each output's required time
       to the register's arrival on the analysis side. Every output port
       path of both revisions then agrees with sign-off within 3.6 ps
       (``cap_data[79]`` +0.0100 against +0.0094 ns on the ECO revision).
       The repair stage keeps its own reading until the next layout
       release, since a change there moves the layout.
     - ``make port-timing`` on run ch and its ECO revision (Routing runs, eighth round); repair's reading listed in the README
   * - DR-31
     - The specification let a packet that ends in the cycle of a trigger
       word's write meet either word, so no run could tell a word loaded
       half a cycle early from one loaded on time. A comparator word whose
       clock gate takes the inverted clock (the sign-off command's mutant
       11) survived every bench.
     - medium
     - The specification states the ``core_clk`` edge at which every
       comparator and sequencer word loads, counted from the ``reg_clk``
       edge that takes the request, and which packet ends see the new word
       (Trigger words written during traffic). The interface description
       keeps the order free for software. The bench times writes of every
       VALUE and MASK word and of the sequencer's words against packets at
       the cycles on each side of the load and on it.
     - ``trigger`` and ``registers``; fail on that mutant, on words one cycle early or late and on each sequencer word late; mutants 26 of 30
   * - DR-32
     - The router's noise estimate named 19 nets ahead of reset pins at up
       to 0.81 of the supply and followed neither spacing nor drive, and no
       figure of the project's own judged the reset nets. A first-order
       estimate on the extracted wires finds one tie net, 1,043 um long
       ahead of 8 ``RESET_B`` pins, at 0.470 of the supply against the
       smallest receiver noise margin of 0.43.
     - medium
     - ``make glitch-report`` estimates every reset, reset-tree and
       scan-enable net from the slow corner's coupling, the holding driver
       and the neighbours' slews, and fails above the margin that ``make
       glitch-margins`` measures. A transient simulation of the failing net
       gave 0.374 and no flop lost its state. Shorter tie nets move the
       layout and wait for the next layout release.
     - ``make glitch-report`` on run ch and its ECO revision (Routing runs); fails on an added coupling of 0.1 pF; open, listed in signoff/pending
   * - DR-33
     - The records said that four surviving mutants "cannot change what the
       ports show in any sequence that the specification allows", where a
       trace of the twelve runs and an argument had been done.
     - low
     - k-induction proofs on the merger and the tracker show that mutants
       30 and 27 change no output of their unit, the second under three
       stated assumptions. Mutants 32 and 28 are described as argued and
       traced, with the reason why a proof on their unit cannot hold.
     - ``make survivor-merger-proof``, ``make survivor-tracker-proof``; each fails on a change of the same unit that the ports show
