Sign-off runs
=============

Release run 1.4 on run cx
-------------------------

``make signoff`` ran in a clean clone of the repository at commit 97891b8
(the defaults, ``THREADS=4``, ``CORES=0-3``) from 15:23; the clone was
brought to acd0ae3, which changes the ECO script alone, before its ECO step
began. The build folder was seeded with run cx's synthesis folder and layout
stages, whose keys matched, so only the GDS, the views, the closure report,
both whole sign-off runs, the ECO and its GDS, views, count and equivalence
proof, and the project's own checks ran in the clone. It ended at 16:29 with
exit 1, from the ECO revision's sign-off run and its utilization. Both whole
runs wrote their rows to ``runs/signoff.csv``.

Base revision::

    SIGNOFF PASS tarazona_usba: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: synth_cells=90554 die_area_um2=6.9993e+06 cell_area_um2=2.4852e+06 power_mw=106.6
             setup_slack_ns=0.19023 hold_slack_ns=0.024896 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          PASS    26 of 30 over all modules, control draw 18 of 20;
                         survivors 27, 29, 31 and 33 (control 101 and 109)
gatesim          PASS    24 of 24: the twelve runs on the synthesis and routed
                         netlists, from random starts and all ones
electrical       PASS    19 of 19: slew, capacitance and fanout at every corner
                         in both modes, and a buffer at every switching port
slack            PASS    36 of 36: setup +0.190 ns, hold +0.025 ns (fast
                         corner), in both modes at every corner
ir               PASS    1.71 mV (0.14%) on the worse rail
drc, lvs         PASS    the kit's decks, SRAMs as black boxes
others           PASS    lock, design, bench, size, placement, coverage,
                         structure, grid, antenna, macros, crossings, equiv,
                         parasitics, corners, exceptions, constrained, clocks,
                         power, sdc, rtl, routing, goals, faults
================ ======= ==========================================================

The project's own checks passed on the base: utilization 62.99%, hold
buffers 0.20% (426 cells), aspect 1.3995, scan shift through all 18 chains,
the four-state reset simulation, TopMetal2 and TM2.bR, and the reset-crossing
check on the synthesized netlist.

ECO revision, built on run cx (ECO runs)::

    SIGNOFF FAIL tarazona_usba_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record
    figures: synth_cells=90554 die_area_um2=6.9993e+06 cell_area_um2=2.4909e+06 power_mw=106.1
             setup_slack_ns=0.1609 hold_slack_ns=0.006025 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
electrical       FAIL    15 of 19: 5 pins over 1.0 ns of transition at the slow
                         corner and 3 at the typical one, in both modes, worst
                         ``g_channel[0].u_transaction_tracker.queue_entry[0][23]``
                         ``RESET_B`` at 1.346 ns
slack            PASS    36 of 36: setup +0.161 ns, hold +0.006 ns with 60 ps
                         of uncertainty, in both modes at every corner
frozen           PASS    4 of 4: logic, pins, outline and clock tree as the base
ir               PASS    1.65 mV (0.14%) on the worse rail
others           PASS    lock, design, size, bench, placement, structure, grid,
                         antenna, macros, crossings, coverage, equiv,
                         parasitics, corners, gatesim, mutants, clocks,
                         constrained, exceptions, sdc, power, rtl, routing, lvs,
                         drc, goals, faults
================ ======= ==========================================================

In the same ``make signoff`` the ECO touched 801 of 120,916 instances
(0.66%, 396 added and 402 resized), added no flop and left the clock tree as
built, and the equivalence tool proved its netlist equal to the RTL
(``Verdict: EQUIVALENT (exit 0)``). Its own checks passed except
utilization, 63.14% against 62% +/- 1: hold buffers 0.21% (454 cells), scan
shift through all 18 chains, the four-state reset simulation, and the 20
SRAM places, 78,458 supply wires and vias and 11 via definitions equal to
the base's.

CI's command (``.ci/run``) ran from another clean clone at 97891b8 with an
empty HOME beside the release run and passed in 27 minutes 40 seconds, and
again at fc2c7cd in 25 minutes 14 seconds. Each built every stage from
synthesis, and both routed DEFs are byte-identical to run cx's (sha256
82c0ab490f85...).

Release run 1.3 on run ch
-------------------------

``make signoff`` ran in a clean clone of the repository at commit 5effaf2
(the defaults, ``THREADS=4``, ``CORES=0-3``), from 02:15 to 04:20. The
clone's build folder was seeded with run cl's synthesis folder (netlist and
synthesis stage files), layout stages and ECO database, which a clean clone
at d0547d9 had built with the same stage scripts (Routing runs, script
clean-ups). Every stage key was computed again from the clone's files and
matched, so no layout stage and not the ECO ran again. The GDS, the views,
the closure report, both whole sign-off runs, the ECO's equivalence proof and
the project's own checks ran in the clone. ``make signoff`` ended with
exit 0, its first release run to do so. Both whole runs wrote their rows to
``runs/signoff.csv``; the values equal release 1.2's, since the layouts are
the same, so the file did not change.

Base revision::

    SIGNOFF PASS tarazona_usba: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: synth_cells=90177 die_area_um2=6.9993e+06 cell_area_um2=2.479e+06 power_mw=105.1
             setup_slack_ns=0.42291 hold_slack_ns=0.029591 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          PASS    26 of 30 over all modules (86.7%, at least 85), control
                         draw 18 of 20; survivors 27, 28, 30 and 32
gatesim          PASS    24 of 24: the twelve runs on the synthesis and routed
                         netlists, from random starts and all ones, with the
                         trigger word load check
electrical       PASS    19 of 19: slew, capacitance and fanout at every corner
                         in both modes, and a buffer at every switching port
slack            PASS    36 of 36: setup +0.423 ns, hold +0.030 ns (fast
                         corner), in both modes at every corner
drc, lvs         PASS    the kit's decks, SRAMs as black boxes
others           PASS    lock, design, bench, size, placement, coverage,
                         structure, grid, antenna, macros, crossings, equiv,
                         parasitics, corners, exceptions, constrained, clocks,
                         power, sdc, rtl, ir, routing, goals, faults
================ ======= ==========================================================

The closure report read every port of the base as sign-off does (``make
port-timing``): worst hold +0.0302 ns at ``cap_data[79]`` against sign-off's
+0.0296 ns. The project's own checks passed: utilization 62.83%, hold
buffers 0.33% (657 cells), aspect 1.3995, scan lengths and scan shift
through all 18 chains, the four-state reset simulation, TopMetal2 and TM2.bR.

ECO revision, built on run ch (ECO runs)::

    SIGNOFF PASS tarazona_usba_eco: 31 passed; not applicable: rebuilt, levels, record
    figures: synth_cells=90177 die_area_um2=6.9993e+06 cell_area_um2=2.4817e+06 power_mw=104.69
             setup_slack_ns=0.2095 hold_slack_ns=0.009449 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          PASS    26 of 30 and 18 of 20, the base's RTL and bench
gatesim          PASS    24 of 24, as for the base
electrical       PASS    19 of 19: no pin over 1.0 ns of transition at any
                         corner (worst 0.9905 ns), capacitance, fanout and port
                         buffers
slack            PASS    36 of 36: setup +0.209 ns, hold +0.009 ns with 60 ps
                         of uncertainty, in both modes at every corner
frozen           PASS    4 of 4: logic, pins, outline and clock tree as the base
drc, lvs, ir     PASS    as for the base; IR 1.64 mV on VDD and 1.38 mV on VSS
others           PASS    lock, design, size, bench, placement, structure, grid,
                         antenna, macros, coverage, parasitics, crossings,
                         corners, equiv, exceptions, constrained, clocks, sdc,
                         power, rtl, routing, goals, faults
================ ======= ==========================================================

In the same ``make signoff``, the ECO touched 435 of 117,379 instances
(0.371%, 213 added and 222 resized), added no flop and left the clock tree
as built; the equivalence tool proved its netlist equal to the RTL (``Verdict:
EQUIVALENT (exit 0)``); and its own checks passed: utilization 62.90%, hold
buffers 0.34% (689 cells), scan shift through all 18 chains, the four-state
reset simulation, and the 20 SRAM places, 78,458 supply wires and vias and 11
via definitions equal to the base's.

CI's command (``.ci/run``) ran from another clean clone at 5effaf2 with an
empty HOME, at the lowest priority beside the release run, and passed every
step in 55 minutes (function checks with mutants 26 of 30, synthesis, the
flow through detailed routing, the early and routed checks, the routed
netlist's equivalence, the floorplan and scan check and the slack against
the pending list). Its routed DEF is byte-identical to run ch's.

Function checks on the bench of commit e452fc4
----------------------------------------------

Commit e452fc4 adds the trigger word load check to the ``trigger`` and
``registers`` runs (Verification plan, Trigger word loads). The function
checks ran on it with ``--only lock,design,bench,coverage,mutants`` and an
``--out`` of their own, on the pending list of that commit, which still held
the two mutant rows::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 44 s
    FAIL  mutants      2 of 3 items passed, 364 s
            fail pending/*: nothing fails under the pending row tarazona_usba:mutants: remove the row

The score items pass: 26 of 30 over all modules (86.7%, at least 85) and 18
of 20 in control logic. Mutant 11 is caught, and 27, 28, 30 and 32 survive.
The one failing item is the stale pending row, which commit 5effaf2 removes
with its ECO twin.

Function checks on the bench of commit 75b06f5
----------------------------------------------

Commit 75b06f5 holds line event stamps in the testbench to the packets'
window (Verification plan, Timestamps). The bench is an input of the
function checks and of the gate-level simulations, so these were run again
with ``--only`` at that commit, each with an ``--out`` of its own. They are
partial runs, not whole ones, and the release's two whole runs stand as
recorded below. The function checks ran on the RTL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 48 s
    OPEN  mutants      1 of 2 items passed, 526 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
            equivalent, 2 set aside)

The same survivors as in the release run (11, 27, 28, 30, 32). The
gate-level simulations ran in a clean worktree of 75b06f5 whose build folder
is the release's (synthesis netlist sha256 afc0a023..., routed DEF of run ch
6d79ab90...)::

    PASS  gatesim      24 of 24 items passed, 330 s      (tarazona_usba)
    PASS  gatesim      24 of 24 items passed, 327 s      (tarazona_usba_eco, ECO DEF 44103378...)

CI's command (``.ci/run``) ran from a clean clone at 276e33e with an empty
HOME and passed every step in 48 minutes; it synthesized and routed the block
from scratch, and its routed DEF is byte-identical to run ch's (sha256
6d79ab90...).

Release run on run ch
---------------------

``make signoff`` ran in a clean clone of the repository at commit 3dd6584
(the defaults, ``THREADS=4``, ``CORES=0-3``), from 17:37 to 19:35. The
clone's build folder had been given the synthesis netlist, the layout stages
and the ECO database of run ch (Routing runs, sixth round), which were made
in a scratch folder by the same scripts; every stage key was computed again
from the clone's own files and matched, so no layout stage and not the ECO
ran again. The GDS, the views, both whole sign-off runs and the project's
own checks ran in the clone.

Base revision::

    SIGNOFF OPEN tarazona_usba (not signed off): 29 passed; open: mutants;
             not applicable: frozen, rebuilt, levels, record
    figures: synth_cells=90177 die_area_um2=6.9993e+06 cell_area_um2=2.479e+06 power_mw=105.1
             setup_slack_ns=0.42291 hold_slack_ns=0.029591 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          OPEN    25 of 30 caught over all modules (26 needed), control
                         draw 18 of 20, which passes; listed as pending
electrical       PASS    19 of 19: slew, capacitance and fanout at every corner
                         in both modes, and a buffer at every switching port
slack            PASS    36 of 36: setup +0.423 ns, hold +0.030 ns (fast
                         corner), in both modes at every corner
drc, lvs         PASS    the kit's decks without the extra rules, SRAMs as
                         black boxes
ir               PASS    1.65 mV (0.14%) on VDD and 1.38 mV on VSS, fed at the
                         chip grid's TopMetal2 crossings
others           PASS    lock, design, bench, size, placement, coverage,
                         structure, grid, antenna, macros, crossings, equiv,
                         parasitics, gatesim, corners, exceptions,
                         constrained, clocks, power, sdc, rtl, routing,
                         goals, faults
================ ======= ==========================================================

The flow read setup +0.20 ns and hold +0.03 ns on the same layout. Setup is
0.22 ns apart for the Liberty revision (Routing runs, fifth and seventh
rounds). The hold figures agree to 1 ps only by chance: sign-off's worst hold
is the output ``cap_data[79]``, which the flow reads 0.05 ns higher, and the
flow's worst is a scan input that sign-off reads higher (Routing runs,
seventh round).

ECO revision, built on run ch (ECO runs)::

    SIGNOFF OPEN tarazona_usba_eco (not signed off): 30 passed; open: mutants;
             not applicable: rebuilt, levels, record
    figures: synth_cells=90177 die_area_um2=6.9993e+06 cell_area_um2=2.4817e+06 power_mw=104.69
             setup_slack_ns=0.2095 hold_slack_ns=0.009449 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          OPEN    25 of 30, the base's RTL and bench; listed as pending
electrical       PASS    19 of 19: no pin over 1.0 ns of transition at any
                         corner, capacitance, fanout and port buffers
slack            PASS    36 of 36: setup +0.209 ns, hold +0.009 ns with 60 ps
                         of uncertainty, in both modes at every corner
frozen           PASS    4 of 4: logic, pins, outline and clock tree as the base
drc, lvs, ir     PASS    as for the base; IR 1.64 mV on VDD and 1.38 mV on VSS
others           PASS    lock, design, size, bench, placement, structure, grid,
                         antenna, macros, coverage, parasitics, crossings,
                         corners, equiv, gatesim, exceptions, constrained,
                         clocks, sdc, power, rtl, routing, goals, faults
================ ======= ==========================================================

The ECO's own extracted timing read setup -0.02 ns and hold -0.02 ns with
60 ps, on channel 3's paths from the tracker into the capture buffer, where
sign-off reads +0.209 and +0.009 ns. Sign-off's figures are the ones that
count, but the ECO's hold margin is thin (ECO runs).

Neither whole run ended in ERROR, and both wrote their rows to
``runs/signoff.csv``. ``make signoff`` ended with exit 1 for one reason: its
equivalence proof of the ECO's netlist (``make equiv-eco``) stopped before it
started, because the seeded synthesis folder held the netlist but not the
synthesis stage files that the proof reads::

    cp: cannot stat 'build/synth/stages': No such file or directory

Those files were copied from release 1.1's synthesis folder, whose key and
netlist are identical, and ``make equiv-eco`` then ran in the same clone and
proved the ECO's netlist equal to the RTL (``Verdict: EQUIVALENT (exit
0)``). That proof is outside the ``make signoff`` run. The project's own
checks passed on both revisions::

    SCAN PASS: 18 chains                                   (base and ECO)
    XPROP PASS: no checked output unknown after reset      (base and ECO)
    own-checks: utilization: PASS 2478953 / 3945207 um2 = 62.83%, 62.83% as routed (target 62% +/- 1%)
    own-checks: hold buffers: PASS 657 cells named ^hold[0-9]+$, 8188 um2 = 0.33% of the cell area (below 2%)
    own-checks: 9 passed, 0 failed
    own-checks: utilization: PASS 2481689 / 3945207 um2 = 62.90%, 62.90% as routed (target 62% +/- 1%)   (ECO)
    own-checks: 9 passed, 0 failed                                                                          (ECO)
    compare-layout: macros: PASS 20 items
    compare-layout: supply wires and vias: PASS 78458 items
    eco-count: PASS touched: 435 (0.371%, at most 3%)

A CI run (``.ci/run``) from another clean clone at commit 72b3a7a, with an
empty HOME, ran at the lowest priority beside the release run from 17:41 to
18:30. Every step passed. It synthesized the RTL and built the layout from
the floorplan on, and its routed DEF is identical byte for byte to run ch's
(sha256 6d79ab904d7f091d...).

Commit 87f5713, after the release, lets the repair after routing read a
net's routed length from the router's own wire length instead of counting
it a second time. The repair stage was run again at that commit in a clean
clone on run ch's detailed route, and its ``7_2_repair.def`` is identical byte
for byte to the release's (sha256 f492f130ebeb3513...), so the later stages
keep their keys.

Release run on run bf
---------------------

``make signoff`` ran in a clean clone of the repository at commit bf101a7
(``make signoff`` with the defaults, ``THREADS=4``, ``CORES=0-3``,
``ROUTE_CORES=0-7``). The clone's build folder had been given the synthesis
and layout stages of run bd, and every stage key was computed again from the
clone's own files. Synthesis and every layout stage ran again, because the
crossing bounds of the constraints had changed since run bd, so the routed
layout is run bf (Routing runs, fifth round). A first pass at commit ffc6e03
was stopped after its layout showed one SRAM enable over its limit, and the
clone was brought to bf101a7, which changes only the repair after routing;
the stages up to detailed routing were kept by their keys.

Base revision::

    SIGNOFF OPEN tarazona_usba (not signed off): 29 passed; open: mutants;
             not applicable: frozen, rebuilt, levels, record
    figures: synth_cells=90177 die_area_um2=6.9993e+06 cell_area_um2=2.5183e+06 power_mw=105.37
             setup_slack_ns=0.3312 hold_slack_ns=0.079521 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          OPEN    25 of 30 caught over all modules (26 needed), control
                         draw 18 of 20, which passes; listed as pending
electrical       PASS    19 of 19: slew, capacitance and fanout at every corner
                         in both modes, and a buffer at every switching port
slack            PASS    36 of 36: setup +0.331 ns, hold +0.080 ns, recovery,
                         removal and pulse width in both modes at every corner
drc, lvs         PASS    the kit's decks without the extra rules, SRAMs as
                         black boxes
ir               PASS    1.70 mV (0.14%) on VDD and 1.58 mV on VSS, fed at the
                         272 VDD and 255 VSS points of the chip grid's
                         TopMetal2 crossings
others           PASS    lock, design, bench, size, placement, coverage,
                         structure, grid, antenna, macros, crossings, equiv,
                         parasitics, gatesim, corners, exceptions,
                         constrained, clocks, power, sdc, rtl, routing,
                         goals, faults
================ ======= ==========================================================

The flow read setup +0.18 ns and hold +0.09 ns on the same layout and
parasitics. The difference in setup comes from the cells' Liberty revision
(Routing runs, fifth round).

ECO revision, built by ``make signoff`` on run bf (ECO runs)::

    SIGNOFF OPEN tarazona_usba_eco (not signed off): 30 passed; open: mutants;
             not applicable: rebuilt, levels, record
    figures: synth_cells=90177 die_area_um2=6.9993e+06 cell_area_um2=2.5212e+06 power_mw=104.96
             setup_slack_ns=0.18108 hold_slack_ns=0.052788 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          OPEN    25 of 30, the base's RTL and bench; listed as pending
electrical       PASS    19 of 19: no pin over 1.0 ns of transition at any
                         corner, capacitance, fanout and port buffers
slack            PASS    36 of 36: setup +0.181 ns, hold +0.053 ns with 60 ps of
                         uncertainty, in both modes at every corner
frozen           PASS    4 of 4: logic, pins, outline and clock tree as the base
drc, lvs, ir     PASS    as for the base; IR 1.67 mV on VDD and 1.49 mV on VSS
others           PASS    lock, design, size, bench, placement, structure, grid,
                         antenna, macros, coverage, parasitics, crossings,
                         corners, equiv, gatesim, exceptions, constrained,
                         clocks, sdc, power, rtl, routing, goals, faults
================ ======= ==========================================================

Neither whole run ended in ERROR, and both wrote their rows to
``runs/signoff.csv``. A CI run (``.ci/run``) from another clean clone with an
empty HOME, at commit 32bff5b, passed (exit 0) in 41 minutes and rebuilt run
bf's routed DEF byte for byte (sha256 c73d41b7458699b2...). ``make signoff`` itself ended with exit 1, because the
own checks of both revisions fail on utilization.

The project's own checks on the base, from the same ``make signoff``::

    SCAN PASS: 18 chains
    XPROP PASS: no checked output unknown after reset
    own-checks: utilization: FAIL 2518320 / 3945207 um2 = 63.83%, 63.83% as routed (target 62% +/- 1%)
    own-checks: hold buffers: PASS 3936 cells named ^hold[0-9]+$, 47037 um2 = 1.87% of the cell area (below 2%)
    own-checks: TM2.bR: PASS 0 places under 5.0 um beside a line wider than 5.0 um over more than 50.0 um
    own-checks: 8 passed, 1 failed

Release run on run aj
---------------------

``make signoff`` ran from a clean clone of the repository at commit c72b00c,
with ``CORES=4-7 ROUTE_CORES=4-11`` (core pinning only; the thread counts
are the pinned defaults). It synthesized the RTL and rebuilt the layout from
the floorplan on into run aj: its routed DEF is identical byte for byte to
the one built in the working area (sha256 d3a976f6490737de...). While the
base's sign-off run was going, the clone was brought to commit 572e948,
which changes only the pending list, the floorplan check (not part of this
target) and the ECO script, before the ECO stage began. The base's layout
and views therefore come from c72b00c, and everything from the ECO stage on
from 572e948.

Base revision::

    SIGNOFF OPEN tarazona_usba (not signed off): 28 passed; open: mutants;
             not applicable: lock, frozen, rebuilt, levels, record
    figures: synth_cells=90300 die_area_um2=6.9993e+06 cell_area_um2=2.4778e+06 power_mw=105.09
             setup_slack_ns=0.21937 hold_slack_ns=0.10997 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
mutants          OPEN    25 of 30 caught over all modules (26 needed), control
                         draw 18 of 20, which passes; listed as pending
electrical       PASS    19 of 19: slew, capacitance and fanout at every corner
                         in both modes, and a buffer at every switching port
slack            PASS    36 of 36: setup +0.219 ns, hold +0.110 ns, recovery,
                         removal and pulse width in both modes at every corner
drc, lvs         PASS    the kit's decks without the extra rules, SRAMs as
                         black boxes
ir               PASS    fed at the 272 VDD and 255 VSS points of the chip
                         grid's TopMetal2 crossings
others           PASS    design, bench, size, placement, coverage, structure,
                         grid, antenna, macros, crossings, equiv, parasitics,
                         gatesim, corners, exceptions, constrained, clocks,
                         sdc, power (105.09 mW), rtl, routing, goals, faults
lock             N/A     the clone's folder has no locked limits beside it;
                         the limits file is the committed copy of the lock
record           N/A     16 figures written to runs/signoff.csv, not compared
================ ======= ==========================================================

The project's own checks passed on the same layout: utilization 62.80%,
hold buffers 1.12% of the cell area, outline (6.9993 mm2, aspect 1.3995),
TopMetal2 and TM2.bR, the scan shift through all 18 chains and the
four-state reset simulation. A CI run (``.ci/run``) from another clean clone, at commit 2e60e8a with an
empty home folder, passed in 30 minutes and rebuilt the same routed DEF.

ECO revision, from the same clone after the base's run::

    SIGNOFF FAIL tarazona_usba_eco (not signed off): 27 passed; failed: faults; open: mutants, electrical;
             not applicable: lock, rebuilt, levels, record
    figures: synth_cells=90300 cell_area_um2=2.4821e+06 power_mw=104.94
             setup_slack_ns=0.24418 hold_slack_ns=0.085525 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
faults           ERROR   the run could not copy the project for the trigger
                         latency entry: the disk was full. Run again alone
                         (``--only faults``) once space was freed: PASS
electrical       OPEN    15 of 19: 3 slow pins over 1.0 ns (worst 1.41 ns,
                         ``load_slew746/A``) and 2 at the typical corner, all
                         at the inputs of buffers that the ECO added on either
                         side of an SRAM row; none at the fast corner, every
                         port buffered; listed as pending
mutants          OPEN    25 of 30, the base's RTL and bench; listed as pending
frozen           PASS    no change to logic, pins, outline or clock tree
slack            PASS    setup +0.244 ns, hold +0.086 ns with 60 ps of
                         uncertainty, in both modes at every corner
drc, lvs, ir     PASS    as for the base; IR 1.50 mV (0.12%) on VDD and
                         1.51 mV (0.13%) on VSS
others           PASS    design, bench, size, placement, structure, grid,
                         antenna, macros, parasitics, crossings, corners,
                         coverage, equiv, gatesim, constrained, exceptions,
                         clocks, sdc, power (104.94 mW), rtl, routing, goals
================ ======= ==========================================================

The equivalence tool proved the ECO's netlist equal to the RTL (``make
equiv-eco``, exit 0), and the instance count passed (runs/eco.rst).

Whole run on run z
------------------

The whole sign-off run ``signoff run signoff/tarazona_usba.toml --record
--out build/signoff`` judged the routed layout of run z (Routing runs), built
at commit bc9054f from the RTL with the bank gates (commit cea5fb2). It took
56 minutes, with the ECO stage and the hand-off views running beside it, and
wrote its figures to ``runs/signoff.csv``::

    SIGNOFF FAIL tarazona_usba (not signed off): 27 passed; failed: slack, record; open: mutants, electrical;
             not applicable: frozen, rebuilt, levels
    figures: synth_cells=90300 die_area_um2=6.9993e+06 cell_area_um2=2.4796e+06 power_mw=104.85
             setup_slack_ns=0.37615 hold_slack_ns=0.090835 bench_offered_packets=2081 bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
slack            FAIL    36 of 37: setup and hold meet in both modes at every
                         corner (setup +0.376 ns, hold +0.091 ns); the failing
                         item is the pending row of the setup miss of run s,
                         which nothing fails under any more
record           FAIL    the row is written; the failing item is the pending
                         row that asked for it
electrical       OPEN    12 of 19: slew at 222 pins (slow), 2 (typical) and 3
                         (fast), and 117 ports without a buffer
mutants          OPEN    23 of 30 caught over all modules (26 needed), control
                         draw 18 of 20, which passes
drc, lvs         PASS    3 of 3 (the kit's main rules) and 11 of 11
ir               PASS    2 of 2, fed at the 272 VDD and 255 VSS crossings of the
                         chip's TopMetal2 grid: 1.63 mV (0.14%) on VDD and
                         1.74 mV (0.15%) on VSS
the rest         PASS    lock, design, bench (16 of 16 with the ``power_on``
                         run), size, coverage, placement, structure, grid,
                         antenna, macros, crossings, equiv, parasitics, corners,
                         gatesim (22 of 22), exceptions, constrained, clocks,
                         power (104.85 mW), sdc, rtl, routing, goals, faults
================ ======= ==========================================================

Both failed checks fail only on pending rows that the run made stale, and the
rows are removed. The slew misses at the slow corner are almost all on the
constant nets that tie the reset pins of flops without reset::

    fail slew/func/slow_1p08V_125C: 222 pins over; worst g_channel[3].u_packet_assembler.fifo_payload[4][5]$_DFFE_PP_/RESET_B
         1.867 ns (at most 1.5)
    fail slew/func/fast_1p32V_m40C: 3 pins over; worst g_channel[3].u_capture_buffer.u_memory.u_macro/A_DIN[27] 0.5421 ns
         (at most 0.38)
    fail port_buffers: 117 ports meet logic with no buffer or pad between: cap_ready, csr_ack, csr_addr[0], ...

Synthesis ties these 11,181 pins, the SRAMs' delay inputs among them, to one
tie cell, and timing-driven placement buffers the net into a tree. The flow's
timer takes the tree as a constant and reports no slew on it, so no repair
looks at it, while the sign-off timer gives it the slews of a switching net.
A trial layout (build/flow_tie, not committed) gave each group of eight
neighbouring loads a tie cell of its own before placement: 1,793 ties in
place of the trees, setup +0.66 ns in the flow, and 63.18% routed
utilization. The sign-off command's electrical check on that layout
(``--only electrical``, ``build/so_tie_elec``) found one pin over 1.5 ns at
the slow corner (a repair buffer at 1.514 ns) and one capture-SRAM input at
0.395 ns at the fast corner, in place of 222 and 3, and 115 ports without a
buffer. The local ties therefore cure the slew misses, at 0.33% of
utilization, which takes the block over its 63% limit again. The ports without a buffer
are new since run s, which had none; the repair settings that changed since
then, the tool's slack spending among them, are the suspects and were not
separated.

Whole run on the ECO revision of run z
--------------------------------------

``signoff run signoff/tarazona_usba_eco.toml --record --out build/signoff_eco``
judged the ECO revision built on run z (runs/eco.rst). It took 55 minutes,
beside the clean-clone CI run, and wrote its figures to ``runs/signoff.csv``
under ``tarazona_usba_eco``::

    SIGNOFF FAIL tarazona_usba_eco (not signed off): 29 passed; failed: mutants, electrical;
             not applicable: rebuilt, levels, record
    figures: cell_area_um2=2.4818e+06 power_mw=104.62 setup_slack_ns=0.41048 hold_slack_ns=0.071049

Frozen (logic, pins, outline and clock tree against the base), equivalence,
DRC, LVS, the gate-level simulations and the RTL comparison pass. Setup
meets by +0.410 ns and hold by +0.071 ns with 60 ps of uncertainty in both
modes at every corner, and the IR check gives 1.63 mV (0.14%) on VDD and
1.75 mV (0.15%) on VSS. Against its 1.0 ns limit 2,038 pins are over at the
slow corner, led by the same constant reset nets (1.839 ns), with 50 at the
typical and 7 at the fast corner and the same 117 ports without a buffer.
The ECO's own repair sees none of the constant nets, because its timer takes
them as constants too. Mutants give 23 of 30, as in the base. Both misses
fail rather than stay open because no pending row names this configuration;
the rows are now added. An earlier subset run
(``--only lock,frozen,equiv,slack,electrical``) gave the same figures. The
equivalence tool proved the ECO's netlist equal to the RTL
(``make equiv-eco``, exit 0).

Whole run on run s
------------------

The whole sign-off run (``signoff run signoff/tarazona_usba.toml -j 6``, the
kit's extra DRC rules left out as at a release) judged the routed layout of
run s, built from the frozen RTL (commit ecce0c9) with the flow of commit
b3870db. It took 78 minutes, beside a CI run. Both modes were
timed at the slow, typical and fast corners with extracted parasitics and 5%
OCV::

    SIGNOFF FAIL tarazona_usba (not signed off): 27 passed; failed: record; open: mutants, slack, electrical;
             not applicable: frozen, rebuilt, levels
    figures: synth_cells=90065 die_area_um2=6.9993e+06 cell_area_um2=2.5297e+06 power_mw=105.95
             setup_slack_ns=-2.0057 hold_slack_ns=0.089324 die_aspect=1.3995 bench_offered_packets=2081
             bench_lost_packets=0

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
drc              PASS    3 of 3: the kit's main rules, no marker
lvs              PASS    11 of 11
gatesim          PASS    20 of 20
rtl              PASS    7 of 7; 232 of 79,268 compare points rest on 20,000
                         random cycles rather than a proof
equiv            PASS    6 of 6
routing          PASS    6 of 6 (router check, opens, shorts)
antenna          PASS    1 of 1
power, ir        PASS    5 of 5 and 2 of 2, with the straps fed along their length
slack            OPEN    35 of 36: setup in the functional mode at the slow corner
electrical       OPEN    6 of 19: slew and capacitance at every corner
mutants          OPEN    22 of 30 caught (26 needed), as listed
faults           PASS    1 of 1: the trigger latency assertion fires
goals            PASS    5 of 5
record           FAIL    no row in runs/signoff.csv, which only a run with
                         ``--record`` writes
the rest         PASS    lock, design, size, bench, coverage, placement, structure,
                         grid, macros, crossings, parasitics, corners, constrained,
                         exceptions, clocks, sdc
================ ======= ==========================================================

Hold passes in both modes at every corner. Setup misses at the slow corner
on 41 endpoints::

    fail setup/func/slow_1p08V_125C: -2.0057 ns (at least 0), u_capture_merger.read_request[3]$_DFF_PP0_/Q
         to g_channel[3].u_capture_buffer.u_memory.u_macro/B_MEN; 41 of 51491 endpoints miss, by 10.93 ns in all

The enable of channel 3's capture-buffer SRAM has a slew of 1.73 ns at the
fast corner against the SRAM's 0.38 ns limit, since the repair stage's last
fresh route left that net longer than the repair saw it. The other failing
ends are seven held-payload registers of the capture buffers (down to
-1.71 ns), 32 registers of the sequencer fed from its state (``mark``,
``cycles_left``, ``occurrences_left`` and ``timer_running``, down to
-0.36 ns) and one write register of channel 3's capture buffer (-0.10 ns).
Port paths meet their budgets. The electrical misses::

    fail slew/func/slow_1p08V_125C: 740 pins over; worst max_cap114/A 4.27 ns (at most 1.5)
    fail capacitance/func/slow_1p08V_125C: 35 pins over; worst rebuffer9848/Y 505.9 fF (at most 300)
    fail slew/func/fast_1p32V_m40C: 41 pins over; worst g_channel[3].u_capture_buffer.u_memory.u_macro/B_MEN 1.728 ns (at most 0.38)

The run was made without ``--record``, so the record check fails. The next
whole run is to be made with it and its row committed.

The same settings on the netlist before the flags were packed (run r) gave
-1.23 ns on 4 endpoints, 380 slew and 10 capacitance misses at the slow
corner, and DRC passed there too. The repair stage's fresh routes decide
much of the difference. The next changes are a region for the capture
buffers beside their SRAMs and a last repair that keeps the routes it was
made on.

Whole run on run l
------------------

The whole sign-off run (``signoff run signoff/tarazona_usba.toml -j 6``, with
the kit's extra DRC rules still on) judged the routed layout of run l at
commit da53e46. It was stopped after 2 hours 15 minutes, when every check but
``drc`` had ended and two of the extra DRC rules had run for 1 hour 48 minutes
on one core each. Checks that ended:

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
gatesim          PASS    20 of 20: the testbench on the synthesized and routed
                         netlists
lvs              PASS    11 of 11
coverage         PASS    3 of 3
rtl              FAIL    5 of 6: 1,844 of 24,193 registers' next states differ
mutants          OPEN    22 of 30 caught (26 needed)
slack            OPEN    34 of 36, as in the first partial run below
electrical       OPEN    6 of 19, as in the first partial run below
the rest         PASS    as in the first partial run below
drc              --      stopped; the main rules had ended
================ ======= ==========================================================

The main DRC rules found two kinds of marker, all along the six edges where
the upper shelf of one band abutted the lower shelf of the next::

    back.lyrdb   7737 M2.b   (Metal2 space), about 1,290 along each shared edge
    wells.lyrdb  1548 NW.b1  (n-well space), about 258 along each shared edge

The floorplan now keeps every two rows of SRAMs 11.34 um apart (Routing runs,
runs q and r). The extra rules that ended (four of six) found nothing.

The ``rtl`` check compares the layout's netlist with the RTL register by
register, pairing flops by name. Its reader of the RTL turned the packet
assembler's unpacked one-bit flag arrays (``fifo_classified``,
``fifo_opens``, ``fifo_has_word``, 8 entries each) into vectors with element
0 at bit 7, while synthesis names each flop by its element, so the check
compared element k with element 7 - k. Every register downstream of the
staging FIFO's drain then differed. A flop-cut comparison with the flags
reversed showed both readings equal. The flags are now declared as packed
vectors (commit ecce0c9), which both readers name alike. The equivalence
proof of the synthesized netlist against that RTL passes.

First sign-off run on the routed layout
---------------------------------------

The sign-off command judged the routed layout of run l (routing record) at
commit ea13279, with every check but the function checks (run in CI), the
gate-level simulations, the RTL comparison, the decks (DRC and LVS) and the
fault entries::

    signoff run signoff/tarazona_usba.toml --only size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 6

It is therefore no sign-off. Both modes were timed at the slow, typical and
fast corners with extracted parasitics and 5% OCV. The run took 40 minutes
and ended::

    SIGNOFF FAIL tarazona_usba (not signed off): 17 passed; failed: slack, electrical, goals
    figures: synth_cells=89832 die_area_um2=6.9993e+06 cell_area_um2=2.5244e+06 power_mw=106.06
             setup_slack_ns=-3.3201 hold_slack_ns=0.062645 die_aspect=1.3995

The bench figures of the goals (2,081 packets offered, none lost) come from
the bench check that CI runs.

Result
~~~~~~

================ ======= ==========================================================
check            verdict items
================ ======= ==========================================================
size             PASS    2 of 2
placement        PASS    3 of 3
structure        PASS    6 of 6
grid             PASS    7 of 7
macros           PASS    11 of 11
crossings        PASS    7 of 7
antenna          PASS    1 of 1
parasitics       PASS    3 of 3
equiv            PASS    6 of 6
corners          PASS    12 of 12
constrained      PASS    19 of 19
exceptions       PASS    3 of 3
clocks           PASS    22 of 22
sdc              PASS    24 of 24
power            PASS    5 of 5
ir               PASS    2 of 2, with the straps fed along their whole length
slack            FAIL    34 of 36
electrical       FAIL    6 of 19
routing          PASS    6 of 6 (router check, opens, shorts, wires inside the die)
goals            ERROR   3 of 5: die area and aspect pass; the two bench figures come
                         from the bench check, which this run left out
================ ======= ==========================================================

Hold passes in both modes at every corner. The two slack misses are setup in
the functional mode at the slow corner::

    fail setup/func/slow_1p08V_125C: -3.3201 ns (at least 0), g_channel[2].u_packet_assembler.read_slot[1]$_DFF_PP0_/Q
         to g_channel[2].u_capture_buffer.held_payload[0]$_DFFE_PP_/D; 94 of 51345 endpoints miss, by 68.87 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.081453 ns (at least 0), u_pass_through.pt_out[26]$_DFF_P_/Q to pt_out[26]

The electrical misses are slew and capacitance at all three corners::

    fail slew/func/slow_1p08V_125C: 1226 pins over; worst _112585_/A1 6.359 ns (at most 1.5)
    fail capacitance/func/slow_1p08V_125C: 71 pins over; worst u_timestamp.time_ch3[48]$_DFF_P_/Q 598.8 fF (at most 300)
    fail slew/func/fast_1p32V_m40C: 49 pins over; worst g_channel[3].u_capture_buffer.u_memory.u_macro/A_ADDR[1] 1.458 ns (at most 0.38)

Causes and next steps
~~~~~~~~~~~~~~~~~~~~~

The setup misses are the paths that the routing record names: the channel
logic in the bands writes the capture-buffer registers in the south strip,
up to 2.3 mm away, in one cycle. The flow's repair after routing meets them
on the wires it sees, and each full re-route detours other nets. A register
stage on that path in each band, or the capture buffers' input registers
placed at the band's south edge, would give the wire a cycle of its own.

The capacitance misses start at the timestamp counter's per-channel copies,
which drive 64 bits each across the die, and the worst slews sit behind them
and on the nets that the post-route repair left long. The fast-corner slew
misses are the SRAM address pins of the capture buffers, whose Liberty limit
at that corner is 0.38 ns.

The pass-through miss of 81 ps is one bit whose output register sits away
from its pin.

Not run
~~~~~~~

The gate-level simulations, the RTL comparison, DRC and LVS with the kit's
decks, and the fault entries were left out of this run, so the figures above
are no sign-off. The IR figure feeds the straps along their whole length,
not at the chip grid's TopMetal2 crossings that the integration notes
assume.
