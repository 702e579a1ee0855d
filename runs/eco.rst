ECO runs
========

The ECO revision is made from the base's routed layout for the revised
correlation of the fast corner. It holds the hold uncertainty at 0.06 ns at
the slow and fast corners and the transition of data nets to 1.0 ns, and
keeps every other target of the base. The RTL, macros, pins, power grid and
clock tree stay as the base has them. You build it from the repository root
with::

    make eco eco-count eco-gds eco-views

with the place-and-route command set as ``tools/`` describes. The ECO runs
on ``ROUTE_CORES`` with ``THREADS`` and ``ROUTE_THREADS``, as the routing
stages do. Run one make at a time, because each recomputes the ECO's content
key, and a second one can race it.

========================== ============================== =============================================
make target                script                         written to ``build/eco/``
========================== ============================== =============================================
``eco``                    ``eco/eco.tcl``,               ``eco.def``, ``eco.odb``, ``eco.v``,
                           ``eco/time_routed.tcl``,       ``eco.spef`` with ``eco_slow.spef`` and
                           ``flow/changes.py``            ``eco_fast.spef``, ``eco_touched.tsv``,
                                                          change lists, reports
``eco-count``              ``eco/count.py``               ``reports/eco_count.txt``
``eco-gds``                ``flow/gds.py``                ``eco.gds``
``eco-views``              the flow's ``views`` rules     ``views/``
========================== ============================== =============================================

The sign-off configuration of the revision is
``signoff/tarazona_usba_eco.toml``. Its modes read ``eco/func.sdc`` and
``eco/shift.sdc``, which source the base's modes and then raise the hold
uncertainty and lower the transition limit. It states the 0.06 ns hold
uncertainty of each clock as a tighter ``[[timing.clock]]`` entry. The
locked limits already set ``max_slew_ns`` to 1.5 ns and can't be set again,
so the 1.0 ns limit stands in the SDC alone, where the electrical check reads
it. Its ``[frozen]`` table starts from ``build/flow/7_droute.def`` and keeps
logic, pins, outline and clock tree.

How the ECO works
-----------------

The script reads the base's DEF with the ECO's functional constraints and
the base's own slow and fast SPEF files, which the flow extracts as sign-off
does (Routing runs, fifth round). It walks each clock from its port through
buffers, inverters, clock gates and muxes to the register and SRAM pins, sets
those cells, nets and sinks dont_touch and locks them in place. Repair would
otherwise shift a register by a site to make room for a buffer, which moves a
clock pin. The 1.0 ns limit is set on the whole design, clock nets included,
because no clock pin of the base is over it at either corner.

The first round repairs slew, capacitance, setup and hold on global routes
(buffers and sizing, a tenth of each limit in hand, setup to 0.05 ns, hold to
0.02 ns past the new uncertainty), with the case analysis of ``scan_en`` and ``test_mode`` lifted
for the slew repair, because the timer checks no slew behind a constant port
and sign-off does. Every rerouted net whose straight line from driver to load
runs 150 um or more over SRAMs is kept on Metal5 to TopMetal1
(``ECO_HOP_LENGTH``, ``ECO_HOP_LAYERS``), since the lower layers can only
detour round the banks. The round legalizes the new and resized cells alone,
drops and routes their nets and extracts the block.

The base and each routed round are timed afresh by the open timer that
sign-off runs (``eco/time_routed.tcl``), from their DEF and SPEF files, with
``scan_en`` and ``test_mode`` switching. The place-and-route tool's own timer
reads the far end of long resistive nets low (``tools/``), and on run cx's
ECO it missed the worst pin that sign-off found.

The second and third rounds work from those readings. The script writes
each net still over a limit, with its driver, loads, length and stretch over
SRAMs, to ``eco_nets_<round>.tsv``, and ``flow/changes.py`` turns it into a
change list, ``eco_changes_<round>.tsv`` (instance, change, master, place).
Both rounds may size drivers and add buffers, and a buffer may go in the
shelf channel where a hop crosses it. A setup round then repairs setup and
hold once more on the extracted wires. The fourth round and up to two more
only size up existing drivers, so the last rounds change no topology. They
repeat while a pin stays over a limit, because the detailed router, when it
repairs shorts among the rerouted hops on Metal5 and TopMetal1, also
reroutes neighbouring nets that no round changed. A
round with no pin over a limit, or with nothing to change, is skipped and
ends the sizing. The lists stay with the
run. Antennas, fill and a DRC check close the run. The script stops if a flip-flop, latch or clock gate is added,
or if any cell, net or sink of the clock tree changes.

ECO on run cz
-------------

Run cz (Routing runs, eleventh round) is the base layout of release 1.6.
Under the ECO's constraints the open timer reads +0.10 ns of setup and 270
pins over a slew or load limit at the slow corner with ``scan_en`` and
``test_mode`` switching (none at the fast corner).

The script of release 1.5 left one net over the limit. ``net27345`` (from
``rebuffer27686``, a ``sg13g2_inv_1``, to ``rebuffer27687``) crosses the
east shelf and runs 433 um in the base. No round changed the net or moved
its cells, but the detailed router of the setup round met 259 shorts and
spacing faults among the rerouted hops on Metal5 and TopMetal1, and its
repair took the net to 723 um. The fourth round's repair took it to
1,149 um, where it read 1.34 ns, and the fourth round was the last.
Sign-off's electrical check failed on that pin alone (1.335 ns). The sizing
round now repeats, three rounds at most, while a pin stays over:

============== ============================ ============= =========== ==========
round          changes                      setup, open   pins over,  cells
                                            timer (ns)    slow corner legalized
============== ============================ ============= =========== ==========
base           --                           +0.10         270         --
first          slew, setup and hold repair  -0.62         17          606
               on global routes
second         10 resized                   -0.10         6           10
third          3 resized                    -0.11         2           3
setup          setup and hold repair on the -0.03         3           3
               extracted wires
fourth         1 resized                    -0.08         2           1
fifth          1 resized (``net27345``'s    -0.11         2           1
               driver)
sixth          1 resized                    -0.12         0           1
============== ============================ ============= =========== ==========

The fifth round mended ``net27345``, and the reroute moved another hop over
the same shelf (``rebuffer159`` to ``rebuffer161``, 1.14 ns), which the sixth
mended. The revision touches 619 instances (305 added, 312 resized, 2 moved),
adds no flop and leaves the clock tree as built. The router left no marker
and no antenna net. Hold buffers are 486 cells, 0.20% of the cell area, and
utilization is 62.74%. Sign-off's ``--only slack,electrical`` on this layout
passed both checks, and the release run's whole sign-off run gave the same:
setup +0.073 ns and hold +0.045 ns with 60 ps, no pin over a slew, load or
fanout limit. The open timer reads the same layout at
-0.12 ns with the kit's cell views; the gap is the Liberty revisions'
(``flow_setup_correlation``), and the worst path in both is channel 1's
capture buffer path from ``u_capture_merger.read_request[1]`` to
``words_ready[9]``.

Commit cefd96f, after the release run, changes a comment of the script and
with it the ECO's key. The script run again at cefd96f on run cz's base gave
an ``eco.def`` and ``eco.v`` byte-identical to the signed-off ones (sha256
370b67e256fe... and c1a8237125a6...), in 2,739 s at ``THREADS=4``.

ECO on run cy
-------------

Run cy (Routing runs, tenth round) is the base layout of release 1.5. Under
the ECO's constraints the open timer reads +0.11 ns of setup and 486 pins
over a slew or load limit at the slow corner with ``scan_en`` and
``test_mode`` switching (8 at the fast corner). Three changes to the
script came from the failures on run cx below:

* Each routed round is timed by the open timer that sign-off runs, from the
  round's DEF and SPEF files. On the first round of run cx's ECO that reading
  found 53 pins over 1.0 ns at the slow corner where the place-and-route
  tool's timer had found 50, and the 3 it added were the branch that sign-off
  later failed at 1.346 ns. With the new readings and release 1.4's three
  rounds on run cx's base, sign-off's electrical check and the script's last
  report named the same 7 pins, worst 1.055 ns.
* Two change rounds may add buffers, since a net that detours round the SRAM
  rows can need a buffer and a larger driver both.
* Setup is repaired once more on the extracted wires. On run cy the first
  round's slew buffers on the core reset's tree put a bank gate's enable at
  -0.18 ns once routed, against +0.05 ns on the global routes, and sign-off
  read the ECO without the setup round at -0.011 ns
  (``u_core_reset.second_stage`` to ``g_channel[2].u_bank_gate.u_cell/GATE``).

============== ============================ ============= =========== ==========
round          changes                      setup, open   pins over,  cells
                                            timer (ns)    slow corner legalized
============== ============================ ============= =========== ==========
base           --                           +0.11         459         --
first          slew, setup and hold repair  -0.18         14          729
               on global routes
second         10 resized, 1 added          -0.10         4           11
third          2 resized                    -0.10         0           2
setup          setup and hold repair on the +0.06         2           12
               extracted wires
fourth         1 resized                    +0.06         0           1
============== ============================ ============= =========== ==========

The revision touches 751 instances (0.64%: 374 added, 374 resized, 3
moved), adds no flop and leaves the clock tree as built. Hold buffers are
740 cells, 0.35% of the cell area, and utilization is 62.51%. The router left
no marker and no antenna net. Sign-off's ``--only slack,electrical`` on this
layout passed every slack item (setup +0.151 ns, hold +0.047 ns with 60 ps)
and found no pin over a slew, load or fanout limit. Its one failing item was
the pending row for the transition miss of run cx, under which nothing
failed, and the row was removed. A second run of the script into another
folder gave a byte-identical ``eco.def``. So did a third, after the release
run, with the base read by the open timer as the rounds are (commit after
6510115): ``eco.def`` and ``eco.v`` came out byte for byte as signed off.

A try that repaired setup to 0.3 ns in the first round instead
(``ECO_SETUP_MARGIN=0.3``) routed at +0.45 ns but legalized 2,625 cells in
that round, against 729, and left 32 pins over the limit after it. It was not
kept.

ECO on run cx
-------------

Run cx (Routing runs, ninth round) is the base layout of release 1.4. Under
the ECO's constraints it read +0.10 ns of setup and 338 pins over a slew or
load limit at the slow corner. The script of release 1.3 gave an ECO that
missed setup by 0.81 ns after its first routed round: the slew buffers that
it put on the core reset's tree lengthened the path from ``u_core_reset`` to
the bank gates' enables, which hang on the early SRAM clock branch. The
first round now repairs setup after the slew repair, to 0.05 ns on the
global routes (``ECO_SETUP_MARGIN``):

================================ ================= =================
figure                           release 1.3's     with setup repair
                                 script            (release 1.4)
================================ ================= =================
setup after the first round,     -0.81 ns          +0.05 ns
routed and extracted (flow)
setup after the last round       -0.81 ns          +0.03 ns
(flow)
pins over a limit after the      --                2 at the slow
last round (flow)                                  corner (1.05 ns)
instances touched                798 (0.66%)       801 (0.66%)
utilization                      63.13%            63.14%
================================ ================= =================

Sign-off reads the ECO revision of release 1.4 at +0.161 ns of setup and
+0.006 ns of hold with 60 ps, and finds 5 pins over 1.0 ns at the slow
corner, the worst 1.346 ns at ``RESET_B`` of ``queue_entry[0][23]`` in channel
0's tracker. The flow's timer reads that pin at 0.84 ns on the same layout;
its driver, ``load_slew11`` (a ``sg13g2_buf_4``), drives net190 and its
0.46 pF of wire, and the flow's SPEF and sign-off's give that net the same
total (0.464152 pF). The gap therefore lies in the slew that each timer
computes for the driver (the two sets of cell views, or their tables' reach
at that load), and was not traced further. The other two pins over the
limit, on ``remap11640``'s net, read 1.05 ns in both. Three further tries did not close the revision:

* Giving setup slack back to area inside the first round
  (``repair_timing -recover_power``, at 20% of the paths and at all of them
  with no margin) changed no cell, because the base's repair had already
  given back the slack beyond its margin.
* Aiming the change rounds 35% under the 1.0 ns limit instead of 10% touched
  4,931 instances (4.08%), over the 3% that the revision allows, and was not
  taken to sign-off.
* Listing for the sizing-only round every net over 0.8 ns (1,308 pins at the
  slow corner) and sizing 467 of them 30% under the limit left 1,121 router
  markers and 2 antenna nets, and the script stopped.

The revision's utilization is 63.14% against the specification's 62% +/- 1,
because the base sits at 62.99% and the ECO adds 5,764 um2. Both misses
stand in the pending list.

ECO on run ch
-------------

Run ch (Routing runs, sixth round) is the base layout of release 1.2. Its
hold is repaired to 0.03 ns and only where it missed, so under the ECO's
60 ps the base read +0.01 ns of hold at the fast corner, and 275 pins over a
slew or load limit at the slow corner and none at the fast corner, with no
clock pin over 1.0 ns. The ECO database was made by ``make eco`` in the
scratch folder of run ch, and the release clone took it by its key (Sign-off
runs).

The first round repaired on global routes (232 cells resized, 175 buffers and
32 hold buffers added), legalized 431 new or resized cells and planned 309 of
the 762 rerouted nets on Metal5 to TopMetal1. Routed and extracted, it left
14 pins over the limits at the slow corner and 2 at the fast corner, on 8
nets, and the second round's change list resized their 8 drivers::

    eco: first round, routed and extracted, 14 slew and capacitance violations at the slow corner
    changes: wrote build/eco/eco_changes_second.tsv: 8 resized, 0 added, 0 left for the report
    eco: second round, routed and extracted, 0 slew and capacitance violations at the slow corner
    eco: third round, nothing to change
    eco-count: PASS touched: 435 (0.371%, at most 3%)
    eco-count: PASS flip-flops, latches and clock gates added: 0
    eco-count: PASS clock tree cells, nets and sinks touched: 0

================================ ===================== =====================
figure                           base under ECO limits ECO revision
================================ ===================== =====================
pins over 1.0 ns, slow / fast    275 / 0               0 / 0
setup WNS, slow, ECO's timing    +0.20 ns              -0.02 ns
hold WNS, fast, with 60 ps,      +0.01 ns              -0.02 ns
ECO's timing
setup / hold WNS, sign-off       --                    +0.209 / +0.009 ns
instances added / resized        --                    213 / 222 (0.37%)
hold buffers                     0.33% (657 cells)     0.34% (689 cells)
utilization                      62.83%                62.90%
================================ ===================== =====================

The ECO's own timing ends below zero on channel 3's paths from the tracker's
decision registers into the capture buffer (hold) and on the capture
buffer's read pointer into ``words_ready`` (setup). Its last rounds repair
slew and load alone, so nothing took these up after the first round's
reroute. Sign-off reads both as met, by 209 and 9 ps. A last round that
repairs hold and setup on the extracted wires, sizing only, would give the
ECO margin of its own. It was not added in this release.

Both readings come from the cell views. Timed by ``make liberty-timing``
with the same wires under the Liberty files that sign-off reads, the ECO's
timer gives setup +0.2064 ns on ``words_ready[7]`` (sign-off +0.2095 ns) and
hold +0.0118 ns, where under the kit's files, which the ECO reads, it gives
-0.0152 and -0.0191 ns (Routing runs, seventh round). The ECO's worst hold at
sign-off is the output ``cap_data[79]``, which its timer reads 0.05 ns higher
for the reason given there.

The equivalence check proved the ECO's netlist equal to the RTL (exit 0),
and its own checks passed (Verification plan). The ECO's whole sign-off run
ended OPEN on the mutant score alone.

ECO on run bf
-------------

Run bf (Routing runs, fifth round) is the base layout of release 1.1, and
``make signoff`` of the release built the ECO on it. Under the ECO's limits
the base had 350 pins over a slew or load limit at the slow corner and 2 at
the fast corner, and no clock pin over 1.0 ns.

The first round repaired on global routes, added or resized 444 cells and
planned 369 of the 771 rerouted nets on Metal5 to TopMetal1. Routed and
extracted, it left 42 pins over the limits at the slow corner and 7 at the
fast corner, on 26 nets. The second round's change list
(``eco_changes_second.tsv``) resized the 26 drivers, and nothing was left
over, so the third round had nothing to change::

    eco: first round, routed and extracted, 42 slew and capacitance violations at the slow corner
    eco: second round, routed and extracted, 0 slew and capacitance violations at the slow corner
    eco: wrote 0 nets over the limits to build/eco/eco_nets_third.tsv
    eco-count: PASS touched: 449 (0.372%, at most 3%)
    eco-count: PASS flip-flops, latches and clock gates added: 0
    eco-count: PASS clock tree cells, nets and sinks touched: 0

================================ ===================== =====================
figure (the ECO's own timing)    base under ECO limits ECO revision
================================ ===================== =====================
pins over 1.0 ns, slow / fast    350 / 2               0 / 0
hold WNS, fast, with 60 ps       --                    +0.06 ns
instances added / resized        --                    200 / 249 (0.37%)
utilization                      63.83%                63.91%
================================ ===================== =====================

The equivalence check proved the ECO's netlist equal to the RTL (exit 0),
and its own checks passed but for utilization (Verification plan). The
ECO's whole sign-off run (Sign-off runs) ended OPEN on the mutant score
alone, with electrical passing at every corner (no pin over 1.0 ns), setup
+0.181 ns and hold +0.053 ns with 60 ps of uncertainty.

ECO on run aj
-------------

Run aj (Routing runs) is the base layout of release 1.0. ``make signoff``
built the ECO on it from a clean clone, after the base's whole sign-off run
had written its parasitics. Under the ECO's constraints and sign-off's
parasitics the base had 401 slew and capacitance misses at the slow corner
and none at the fast corner, and no hold miss with 0.06 ns of uncertainty.
The three rounds changed 562, 25 and 14 cells, and the router left no
violation in any round::

    eco-count: base: 117989 instances, fillers left out
    eco-count: added: 365 (0.309%)
    eco-count: removed: 0 (0.000%)
    eco-count: resized: 213 (0.181%)
    eco-count: moved: 5 (0.004%)
    eco-count: PASS touched: 583 (0.494%, at most 3%)
    eco-count: PASS flip-flops, latches and clock gates added: 0
    eco-count: PASS clock tree cells, nets and sinks touched: 0

================================================ ================== ==================
figure                                           base (run aj)      ECO revision
================================================ ================== ==================
setup WNS, slow corner, flow (ns)                +0.08 (1)          +0.29
hold WNS, fast corner, flow (ns)                 +0.06 (60 ps)      +0.08 (60 ps)
slew and load misses under 1.0 ns, slow, flow    401 (1)            1
instances added, resized, moved                  --                 365, 213, 5
                                                                    (0.49% touched)
flops added                                      --                 0
hold buffers, share of cell area                 1.118%             1.116%
cells (um2, utilization)                         2,477,768 (62.80%) 2,482,139 (62.92%)
equivalence (``make equiv-eco``)                 --                 proved against the RTL
================================================ ================== ==================

(1) On sign-off's parasitics of the base, slow corner. The ECO's own column
is timed on its own extraction with the LEF's resistance.

The sign-off figures of the revision are under Sign-off runs.

ECO on run z
------------

Run z (Routing runs) was the base layout before run aj. The ECO on it
(``make eco eco-gds eco-count ROUTE_CORES=8-11``, 228 s) found 250 slew and
capacitance misses at the slow corner under the 1.0 ns limit and none at the
fast corner, and no hold miss with 0.06 ns of uncertainty, since the base
repairs hold to 0.04 ns past its own 0.04 ns::

    eco-count: base: 116990 instances, fillers left out
    added: 188 (0.161%)
    removed: 0 (0.000%)
    resized: 101 (0.086%)
    moved: 0 (0.000%)
    PASS touched: 289 (0.247%, at most 3%)
    PASS flip-flops, latches and clock gates added: 0
    PASS clock tree cells, nets and sinks touched: 0

========================================== ================== ==================
figure                                     base (run z)       ECO revision
========================================== ================== ==================
setup WNS, slow corner (ns)                +0.47              +0.47
hold WNS, fast corner (ns)                 +0.11 (40 ps)      +0.05 (60 ps)
pins over 1.0 ns, slow / fast corner       250 / 0            0 / 0
instances added, resized, moved            --                 188, 101, 0
                                                              (0.25% touched)
flops added                                --                 0
hold buffers, share of cell area           0.796%             0.795%
cells (um2)                                2,479,613          2,481,807
========================================== ================== ==================

The new cells went where the long data nets run: 123 of the 188 into the
comparators' nets in the west columns (51 in channel 3's),
and the rest into the capture buffers, the pass-through, the timestamp
copies and the north strip. The sign-off figures of the revision are under
Sign-off runs.

Trial on run s
--------------

The base is run s in ``build/flow``. The ECO ran four times on it, the last
two with the final scripts and settings, and gave the same counts and
figures each time. On two threads pinned to cores 11 and 12 it took 586 s:

=================================== ======== =========
step                                first    second
                                    round    round
=================================== ======== =========
repair, slew and hold (s)           8        6
legalization, global routing (s)    4        3
detailed routing (s)                344      111
extraction and timing (s)           28       23
=================================== ======== =========

Reading and timing the base took 22 s, antennas, fill and the DRC check
8 s, and the final extraction 29 s. The router left no violation in either
round and cured its own antennas, and the final check found no DRC marker.

Both columns below are timed with the ECO's constraints. Setup is read at
the slow corner and hold at the fast corner unless a row says otherwise.

=============================================== ====================== ======================
figure                                          base, ECO constraints  ECO
=============================================== ====================== ======================
setup WNS / TNS, slow (ns)                      -1.64 / -4.95          -0.07 / -0.13
setup WNS, fast (ns)                            +2.72                  +2.73
hold WNS, fast (ns)                             +0.07                  +0.07
hold WNS, slow (ns)                             +0.25                  +0.25
slew violations, slow (pins)                    703                    10
worst slew, slow (ns)                           3.72 (``hold8198/A``)  1.85 (``load_slew590/A``)
capacitance violations, slow (pins)             28                     0
slew violations, fast (pins)                    50                     9
hold buffers, share of cell area                2.195%                 2.190%
delay cells or hold buffers, share              2.224%                 2.214%
standard-cell area (um2)                        2,529,687              2,535,281
=============================================== ====================== ======================

Hold already met the new uncertainty with 70 ps in hand, because the base
repairs hold 50 ps past its own uncertainty. Hold repair
found no violation in either round and added no buffer. The 4,429 hold
buffers (cells named ``hold<N>``, as the project's own check counts them)
are the base's, over a slightly larger cell area.

Setup got better, not worse: the worst paths of run s ran through the slow
nets that the repair buffered, and the slow-corner miss fell from -1.64 to
-0.07 ns.

Five data pins remain over 1.0 ns at the slow corner (``load_slew590/A``
1.85 ns, ``load_slew141/A`` 1.37, ``load_slew589/X`` 1.13,
``load_slew140/A`` 1.11, ``rebuffer9452/A`` 1.01), all on two-pin nets that
the ECO itself buffered, whose detailed routes detour past what repair saw.
The other five are the enable and four data inputs of channel 3's
capture-buffer SRAM, over the macro's own Liberty limit (0.60 ns slow,
0.38 ns fast), which the base misses too. At the fast corner three data pins
(worst 1.40 ns) and six of those SRAM pins remain.

A trial with 20% of each limit in hand (``ECO_SLEW_MARGIN=20``,
``ECO_CAP_MARGIN=20``, into ``build/eco_m20``) touched 1,185 instances
(0.98%) and left 18 pins over at the slow corner and 5 at the fast one,
with setup at -0.13 / -0.68 ns. The default stays at 10%.

Instances
---------

``make eco-count`` compares the two routed DEFs with fillers left out. An
instance counts once, so a resized cell that also moved counts as resized:

======================================= ========= ==========================
change                                  count     share of 120,997
======================================= ========= ==========================
added                                   300       0.248%
removed                                 0         0
resized (171 of them also moved)        391       0.323%
moved only                              30        0.025%
touched                                 721       0.596% (at most 3%)
flip-flops, latches, clock gates added  0
clock tree cells, nets, sinks touched   0         of 4,758, 4,761, 24,332
======================================= ========= ==========================

The added cells are 281 buffers of slew repair (``load_slew<N>``), 5 of
wire repair, 2 of load repair and 12 antenna diodes that the router placed.
The sign-off command's frozen check leaves the diodes out and counts every
moved cell, resized or not, so it gives 288 added, 391 resized and 201
moved, and 3,886 nets rerouted.

The changes sit where the long nets of run s were, in the bands of the
channels (most in channel 3's), the north strip and the capture buffers:

=========================================== ====== ======= =====
unit (nearest named cell)                   added  resized moved
=========================================== ====== ======= =====
``g_channel[*].u_transaction_tracker``      45     98      9
``g_channel[*].u_capture_buffer``           62     67      15
``u_pass_through``                          38     97      0
``u_timestamp``                             25     35      1
``g_channel[*].u_packet_assembler``         24     29      3
``g_channel[*].u_trigger_match``            37     17      1
``u_trigger_sequencer``                     19     7       0
other units                                 50     41      1
=========================================== ====== ======= =====

By floorplan region, channel 3's band took 183 changes, the north strip 127,
channel 0's band 117, channel 2's 95, the south strip 83, channel 1's 66,
the west columns 49 and the gap between two bands 1.

Checks
------

====================================================== ===============================================
check                                                  result
====================================================== ===============================================
``make eco-count``                                     PASS, exit 0
``eco/count.py`` on a copy with one flop added         FAIL, exit 1, as it must
the sign-off command's early check of the ECO          lock, sdc, constrained and exceptions pass
configuration on the base's routed DEF                 (9 min). The effective SDC holds a hold
                                                       uncertainty of 0.060 and
                                                       ``set_max_transition 1.0``
the same with the base's SDC in the ECO configuration  sdc fails on a hold uncertainty of 0.04 ns
                                                       against at least 0.06, so the tighter entry
                                                       binds
``signoff run ... --only lock,frozen``                 logic, pins, outline and clock tree unchanged
                                                       (9 min)
equivalence proof of ``tools/tools.mk`` on ``eco.v``   equivalent to the RTL, exit 0 (4 min)
``signoff run ... --only equiv``                       6 of 6 items pass: ports, 300 outputs, 24,316
                                                       registers, clocks, resets and 5,792 SRAM
                                                       inputs equal to the synthesized netlist (4 min)
``make eco-gds``                                       ``eco.gds`` written (2 min)
``make eco-views``                                     LEF, netlist, GDS, three Liberty and SPEF views
                                                       and four SDC views (5 min). The SDC views carry
                                                       the hold uncertainty of 0.06 and the 1.0 ns
                                                       limit
====================================================== ===============================================

The flop test edits a copy of the ECO's DEF into ``build/eco_test/``::

    awk '/^COMPONENTS [0-9]+ ;/{print "COMPONENTS " $2+1 " ;";
         print "    - eco_test_flop sg13g2_sdfrbpq_1 + PLACED ( 1000320 1000440 ) N ;"; next} {print}' \
        build/eco/eco.def > build/eco_test/eco.def

and runs ``eco/count.py`` on it as ``make eco-count`` does, with
``--eco build/eco_test/eco.def``. It reports::

    eco-count: FAIL flip-flops, latches and clock gates added: 1, first eco_test_flop (sg13g2_sdfrbpq_1)

Not run
-------

The whole sign-off run of the revision was not run, so slack, electrical,
DRC, LVS, drop and the other layout checks of the ECO layout are not judged
yet. The slew and hold figures above are the script's own. The script
repairs and times the functional mode only. The shift mode is judged by the
sign-off command, and its hold slack in the base equals the functional one.

Convergence of the slew misses
------------------------------

On run aj the sign-off run of the ECO found three slow-corner pins and two
typical-corner pins over 1.0 ns (worst ``load_slew746/A``, 1.41 ns). Each was
the input of a buffer that the ECO's repair had placed on one side of an SRAM
row, driven from the other side. Metal1 to Metal4 are blocked over the SRAMs,
and the router took these hops round the rows instead of over them. The hop
from ``load_slew758`` to ``load_slew746`` runs 0.45 mm straight and was
routed with 2.48 mm of wire, through the west column and the north strip.
The repair had timed it on a much shorter global route. More margin, other
parasitics and more rounds each moved the misses to other hops.

The ECO now extracts every routed round as sign-off does (the kit's rules,
slow capacitance times 1.12, fast times 0.88), so its own slew figures equal
sign-off's on the same layout. It then converges in three rounds:

1. The repair round repairs slew, load and hold on global routes, as before.
   Before the changed nets are routed, every one whose straight line from
   driver to a load runs over SRAMs for 150 um or more
   (``ECO_HOP_LENGTH``) is kept on Metal5 and TopMetal1
   (``ECO_HOP_LAYERS``), the only layers that cross an SRAM straight. Every
   crossing of a bank or capture row is longer than 150 um, and shorter
   stretches over an SRAM corner are left to all layers. The per-net layer
   command of the router is in the hook that ``ECO_LAYER_HOOK`` names
   (``tools/``).
2. The second round reads the pins over the limits from the extracted
   reports of both corners. ``eco/eco.tcl`` writes each such net's driver,
   worst load, input slew, load, routed length and length over SRAMs to
   ``eco_nets_second.tsv``, and ``eco/changes.py`` turns it into a change
   list. A hop that passes the shelf channel gets a buffer there, and
   otherwise the driver is sized up to the smallest size whose Liberty
   transition, combined with the wire's share of the measured slew, meets
   the limit less ``ECO_SLEW_MARGIN``. A driver that can't be sized gets a
   buffer before the worst load, placed at the driver.
3. The last round only sizes the drivers of the nets still over the limit,
   by the same rule, or by one size step where no size meets. It never sizes
   a clock-tree cell, flop, tree buffer (``tree_*``), SRAM input buffer
   (``sram_input_*``) or dont_touch cell, and lists such a net as left
   instead.

Only the changed cells are legalized, and only their nets are routed again.
Each round's list is kept in the ECO folder as ``eco_changes_<round>.tsv``
(the repair round's list records what the repair did):

============ ================================================================
column       content
============ ================================================================
instance     cell that changes; for ``add``, the load pin the new buffer drives
change       ``resize``, ``add`` or ``move``
master       new master, or the added buffer's
x_um, y_um   place of the cell or of the new buffer
============ ================================================================

A round with an empty list is skipped. The script still stops on an added
register or any change to the clock tree, after every list as after repair.

Results on run aj
~~~~~~~~~~~~~~~~~

Each try ran from run aj's routed DEF with its correlated corner SPEFs
(``ECO_BASE`` pointed at a copy), two threads on two cores::

    make eco ECO_BASE=<base> ECO_BUILD=<folder> THREADS=2 CORES=6,7 ROUTE_CORES=6,7 ROUTE_THREADS=2

Pins over 1.0 ns are counted in the ECO's own extracted reports at the slow
and fast corners. The typical corner, which the ECO doesn't time, was timed
on the ECO's nominal SPEF with the typical Liberty.

=================================== ============ ============ ============ ============
figure                              release ECO  repair only  hops planned hops off
=================================== ============ ============ ============ ============
pins over 1.0 ns, slow              3 (1)        2            0            3
pins over 1.0 ns, typical           2 (1)        1            0            0
pins over 1.0 ns, fast              0 (1)        0            0            0
worst slew, slow (ns)               1.41 (1)     1.22         0.99         1.16
instances touched                   583 (0.49%)  582 (0.49%)  565 (0.48%)  561 (0.48%)
hold WNS, fast (ns)                 +0.08        +0.05        +0.05        +0.05
=================================== ============ ============ ============ ============

(1) The sign-off run of release 1.0, on the ECO's layout of then.

*Release ECO* is the layout of release 1.0. *Repair only* is the three
repair rounds of that release with the correlated extraction. *Hops
planned* is the flow above. *Hops off* is the same flow with
``ECO_HOP_LENGTH=100000``, which plans no hop. Its second round sized eight
drivers and cured all eight nets, four of them with one size step where the
Liberty estimate met no size on the detoured wire. The ninth net, driven by
the flop ``u_trigger_sequencer.mark[0]``, stayed at 1.16 ns, because that
try ran before a driver that can't be sized got a buffer in the second
round.

With the hops planned, the repair round left no pin over the limit, 240 of
the 1,034 rerouted nets went on Metal5 and TopMetal1, and both change lists
came out empty::

    eco: 240 of 1034 rerouted nets planned on Metal5-TopMetal1
    eco: first round, routed and extracted, 0 slew and capacitance violations at the slow corner
    eco-changes: 0 nets over their limits, 10% of each kept in hand, sizing and planned hops

The same layout came out byte for byte from three runs, the last with the
final scripts. The sign-off command judged it with ``--only slack,electrical``
and ``-D layout`` pointed at its DEF. Every slew, capacitance and fanout item
of both modes at the three corners passed, and so did all 36 slack items
(setup +0.238 ns, hold +0.078 ns). The worst slews agree with the ECO's own
figures:

========= ================================================ ========= ==========
corner    worst pin                                        slew (ns) limit (ns)
========= ================================================ ========= ==========
slow      ``rebuffer23404/A``                              0.983     1.0
typical   ``u_reg_block.channel_enable[1]$_DFF_PP0_/D``    0.736     1.0
fast      an SRAM data input                               0.145     0.38
========= ================================================ ========= ==========

The electrical check's only failing item is the pending row
``tarazona_usba_eco:electrical:*``, under which nothing fails any more, so
that row must be removed. Note that the slow corner keeps only 17 ps in hand
at ``rebuffer23404/A``. Because the ECO's extraction equals sign-off's, the
ECO's own report shows such a pin before sign-off does, and a pin over the
limit goes into the next round's change list. The rule of ``make equiv-eco`` proved the
netlist equivalent to the RTL (exit 0), and ``eco/count.py`` passed
(565 touched, no register added, no clock-tree cell, net or sink touched).

The whole sign-off run of this layout, ``make eco-gds``, ``make eco-views``
and the own checks were not run. The shelf-channel buffer and the buffer
for a driver that can't be sized were applied in a trial of the commands on
run aj's base, but no routed try has needed them, so they are unproven in a
full run.
