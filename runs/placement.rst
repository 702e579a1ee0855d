Floorplan and placement runs
============================

These runs take the synthesized netlist through the four layout stages
(floorplan, power grid, scan, placement) and the floorplan check. You repeat
one from the repository root with::

    make place place-picture floorplan-check

with the place-and-route command set as tools/ describes. Runs 1 to 9 used a
netlist of 99,527 cells with 23,074 flops. Run 10 used the later netlist of
97,310 cells with 24,200 flops. Every run used four threads. Timing is from
placement estimates with ideal clocks, so hold is only indicative before the
clock tree.

Runs
----

=== ============================================ ============== ========= ========= ========
run change from the run before                   setup WNS/TNS  hold WNS  placed    IR drop
                                                 slow (ns)      fast (ns) util      estimate
=== ============================================ ============== ========= ========= ========
1   first full netlist, regions by name only     -2.76/-1558    -0.26     65.2%     9.8%
2   regions by wiring, capture buffers outside   -2.83/-11539   -0.29     65.7%     2.7%
    the bands, strap pairs at row ends
3   test_mode held at 0 in the flow              -0.04/-0.25    -0.29     61.9%     2.6%
4   core margins 5.3 and 3.8 um                  -1.14/-57.4    -0.29     61.1%     2.6%
5   reset and scan enable trees, left to repair  -1.00/-63.1    -0.29     61.9%     3.1%
6   trees built after placement                  -1.16/-409     -0.29     61.0%     2.6%
7   trees with repeaters, kept untouched         -2.06/-2290    -0.29     60.6%     3.1%
8   scan_en held at 0 as the constraints say     0.00/0.00      -0.29     61.4%     2.6%
9   trees split into equal parts, small leaves   0.00/0.00      -0.29     60.6%     2.7%
10  later netlist                                -0.02/-0.08    -0.29     62.2%     2.4%
=== ============================================ ============== ========= ========= ========

The IR drop column is the worst point of either supply at the slow corner
with an activity of 0.2 on every input.

Outline at the area limit
-------------------------

At 62% routed utilization the netlist of run 1 needs 7.28 mm2, above the
7 mm2 limit::

    floorplan: routed cell area 2582305 um2 at 62% needs 4165008 um2 outside the SRAMs
    floorplan: warning: the outline is held to the area limit, so the routed utilization is projected at 66.5% against the target of 62%

The floorplan script now holds the outline at the largest die within the limit,
2236.32 x 3129.84 um (6.999 mm2, aspect 1.3995), and reports the utilization
that follows. Repair at placement added 10% to the cell area of the scan
netlist in runs 3 to 9, not the 18% first assumed, and the settings now take
13% up to routing. Run 9 placed at 60.6% and projects 62.4% after the clock
tree, which the check accepts. The later netlist of run 10 has 1,126 more flops
and places at 62.2%, which projects 64.0%, so the check fails on utilization.
The outline cannot grow, so the cell area has to come down or the target has
to be revised. This is open.

Channel membership
------------------

Flattening leaves about 75,000 gates without a hierarchical name. In run 1
only the named flops joined the channel regions, and the placer packed the
unnamed gates into the strips at 95% density. Gates now take the channel of
most of their neighbours over nets of up to 32 pins. The capture buffers' own
registers are kept out of the bands, since their SRAMs sit in the south strip.
From run 2 on, each band holds its channel at 66 to 67% of its area at
synthesis and 70 to 72% after placement, with more than 91% of the channel's
cells inside it.

Rail drop at row ends
---------------------

With single straps every 200 um, the Metal1 rails of the west column ran
190 um past their last VDD strap beside the shelves, and the estimate showed
106 mV there. Strap pairs (VDD and VSS 2 um apart) now stand at both ends of
every row piece and at most 150 um apart. The estimate of run 10 is 13.4 mV
at the 99.9th percentile of cells and 25.5 mV at worst. The worst points are
the four channel clock gates, whose unbuffered gated clocks load one cell
until the clock tree spreads them.

Reset and scan enable trees
---------------------------

From run 4 the recovery paths from the core reset synchronizer failed by 1.1
to 2.8 ns. Repair had buffered the 10,542 reset pins as chains of up to 44
repeaters, and timing repair leaves recovery paths alone::

    Startpoint: u_core_reset.second_stage$_DFF_PN0_
    Endpoint: g_channel[1].u_packet_assembler.read_slot[3]$_DFF_PP0_
              (recovery check against rising-edge clock core_clk)
               8.64   data arrival time
              -1.14   slack (VIOLATED)

The scan stage now builds a balanced tree of fanout 8 for every reset network
of 256 pins or more and for scan_en, with repeaters every 400 um, and the
placement stage keeps it untouched. Trees that repair was free to size down
(runs 5 and 6) failed again. The recovery slack was +1.13 ns in run 9 and
+1.36 ns in run 10.

Scan enable and test mode
-------------------------

Runs 1 to 7 left scan_en free in the flow, and runs 1 and 2 test_mode too, so
that the scan paths would be timed. In run 2 this put every reset pin behind
the test_mode port (-2.48 ns), and in run 7 the SRAM enables behind scan_en
(-2.06 ns), both at the functional period with a 3.2 ns port delay. Both stay
at 0 now, as the functional constraints set them, and the shift paths are left
to the clock tree stage, where both modes can be timed.

Last run
--------

====================================== =====================================
figure                                 run 10
====================================== =====================================
die                                    2236.32 x 3129.84 um, 6.999 mm2
core                                   2225.76 x 3122.28 um
cells after placement                  2,452,452 um2, 62.2% of the core outside the SRAMs
setup, slow corner                     WNS -0.02 ns, TNS -0.08 ns
recovery, slow corner                  +1.36 ns
hold, fast corner (ideal clocks)       core_clk -0.29 ns, fe_clk +0.15 ns, reg_clk +0.12 ns
scan chains                            16 of 1,479 or 1,480 flops, 430 (fe_clk), 95 (reg_clk)
scan_en tree                           3,672 buffers, at most 8 loads a net
power estimate, slow corner            109 mW
floorplan check                        49 passed, 1 failed (utilization)
wall time                              floorplan 43 s, grid 2 s, scan 7 s, placement 77 s
====================================== =====================================

The worst setup path runs from the SRAM read of a capture buffer to its read
register, which the early SRAM clock branch of the clock tree is meant to
cover. The hold misses at the fast corner are SRAM input pins under ideal
clocks, which that branch also covers.

The check was also run once on a copy of the run 9 DEF with fe_ch0_data[0]
moved to the east edge. It failed as it should::

    check: pin sides: FAIL 575 ports, 1 on the wrong edge, 0 unassigned; fe_ch0_data[0] on east, not west
    49 passed, 1 failed

Runs at ten comparators
-----------------------

The netlists of runs 1 to 10 came from RTL that was still being edited. With
the RTL at rest, synthesis gives 82,846 cells at eight comparators and 89,852
at ten, and ``COMPARATORS`` was set to 10, the value in range nearest the
planned size (runs/synthesis.rst). Runs 11 and 12 place that netlist at commit
896a746.

=== ============================================ ============== ========= ========= =========
run change from the run before                   setup WNS      recovery  hold WNS  placed
                                                 slow (ns)      slow (ns) fast (ns) util
=== ============================================ ============== ========= ========= =========
11  netlist at ten comparators, 24,239 flops     -0.07          -0.82     -0.29     60.4%
12  reset trees from 64 sinks instead of 256     +0.15          +1.37     -0.29     60.5%
=== ============================================ ============== ========= ========= =========

In run 11 the reset synchronizers had been split per reset, so the FIFO read
side's reset became the AND of two synchronized resets. That net has 130
sinks in four channels, below the tree threshold of 256, and repair strung it
as a chain of 40 buffers across the west column::

    Startpoint: u_core_reset.second_stage$_DFF_PN0_
    Endpoint: g_channel[1].u_fe_fifo.u_write_gray_sync.q[0]$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
               8.31   data arrival time
              -0.82   slack (VIOLATED)

Trees are now built from 64 sinks. Run 12 meets setup and recovery at the slow
corner, projects 62.3% after the clock tree, and passes all 50 items of the
floorplan check, including every channel's membership (91.4 to 92.8%). Its
picture is placement.png in this folder.

Not checked
-----------

No run went past placement, so routing, the clock tree and hold repair are
unchecked. The sign-off command's early run was not made on these DEFs. The IR
figures are estimates at the slow corner with a flat activity, not the
workload's. The picture of run 10 is in this folder (placement.png).
