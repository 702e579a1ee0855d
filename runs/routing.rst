Routing runs
============

Global routing of the clock tree layout (run 5 of ``clock_tree.rst``) does not
converge, so the flow stops at the global routing stage. Detailed routing,
the GDS and the hand-off views have not been made from the project's
floorplan. You repeat the stage from the repository root with::

    make groute

The stage ends with an error when overflow is left and writes the worst
20,000 congested gcell edges to ``reports/groute_congestion.rpt``. Run
``make congestion-picture`` to mark them over the layout. The figures below
come from the stage and from experiments on copies of its layout in a scratch
folder, each with four threads. Overflow counts the tracks that are short,
summed over all gcell edges, after a route that is allowed to end congested.

Result
------

With the capacity settings of the flow (Metal2 0.65, Metal3 0.5, 0.15 above,
Metal2 to TopMetal1), global routing of run 5 takes about 70 s and ends with
these totals:

========== ========== ========== ======= ==========
layer      resource   demand     usage   overflow
========== ========== ========== ======= ==========
Metal2     353,134    275,433    78%     38,242
Metal3     615,365    530,120    86%     82,594
Metal4     999,590    548,921    55%     12,658
Metal5     1,552,167  795,072    51%     23,142
TopMetal1  142,890    135,731    95%     43,240
total      3,663,146  2,285,277  62%     199,876
========== ========== ========== ======= ==========

Half of the die needs more tracks than it has, and the tightest gcell, at
(2,074, 2,678) um in the tracker strip of band 3, asks for 4.6 times its
capacity. The congestion picture (``congestion.png``) shows the same layout.
Red marks the gcells over three times their capacity, which lie over the
SRAM shelves of bands 2 and 3 and of band 0 with the capture buffers, and
yellow the tracker strips of bands 0 and 2.

The SRAM shelves cover the east 1,569 um of every band and block Metal1 to
Metal4, so every net that runs north or south there has TopMetal1 alone,
and the rest must pass through the 657 um west column. Counted over their
pins, 4,885 nets crossed the line y = 2,800 um (band 3, upper shelf) in the
first clock tree layout.

Causes
------

Three groups of nets made most of the demand of the first clock tree layout,
by half-perimeter wire length (13.8 m in all):

============================================== ======== ==========================
nets                                           length   note
============================================== ======== ==========================
buffers and inverters added by placement       5.4 m    22,460 nets, 3,815 of them
repair                                                  longer than 500 um
scan enable tree                               1.9 m    3,669 nets, median 413 um
reset tree of the core                         1.0 m
comparators (``trigger_match``)                0.7 m
clock trees                                    0.5 m
============================================== ======== ==========================

The scan enable and reset trees were planned from the first placement of the
scan stage. Timing-driven placement then moved the flops, so a leaf of eight
flops spanned 413 um on the median instead of a few tens. The clock tree
stage now plans these trees again on the placed flops. The repair buffers
form chains over the die, mostly on reset nets: of the pins on the 400
longest of these nets, 1,173 are reset pins (``RESET_B``).

Experiments
-----------

Each row starts from the layout of the row named in the second column. Runs
a to g used the clock tree layout of run 2, run j that of run 5. Runs h and i
used a floorplan that leaves a 60 um channel between the two banks of every
shelf and the two capture buffers of each row, with the west column narrowed
to match.

=== ==== ================================================ ========== ========== ======== =========
run from change                                           overflow   TopMetal1  worst    die over
                                                                     overflow   gcell    capacity
=== ==== ================================================ ========== ========== ======== =========
a   --   flow settings                                    331,489    90,839     1100%    53%
b   a    0.15 on every layer                              218,715    82,575     1126%    56%
c   a    reset and scan enable trees planned again        195,773    42,680     428%     49%
e   c    Metal2 0.4, Metal3 0.3, 0.1 above                101,566    40,084     429%     50%
f   e    routability-driven incremental placement first   86,309     28,918     445%     34%
g   e    11,136 repair buffers of placement removed       63,852     28,757     289%     40%
h   a    channel between the banks of each shelf          203,491    52,485     620%     37%
i   h    as c and e                                       30,666     18,592     164%     23%
j   --   run 5 of the clock tree (trees planned again)    199,876    43,240     457%     50%
=== ==== ================================================ ========== ========== ======== =========

Planning the trees again halves the Metal2 and TopMetal1 overflow of run a.
Lower capacity reserves, routability-driven placement and fewer repair
buffers each take off a further 15 to 40%. None of these comes near zero,
because TopMetal1 over the shelves stays short. Only the channel between the
banks moves the vertical wires off TopMetal1 in numbers.

Channel experiment
------------------

With a 100 um channel between the banks, the trees planned again and the
capacity reserves of run e, global routing converges. That layout was taken
on through every later stage in the scratch folder with the stage scripts of
this flow, to check them. The channel changes the floorplan, so its figures
stand for the change and are no result of the project's layout.

======================================== ========================================
figure                                   channel experiment
======================================== ========================================
clock tree                               5 delay buffers a channel, 4 at the
                                         root, capture buffers lead by 1.06 to
                                         1.30 ns
global route                             no overflow, 3,189 gcell edges over the
                                         reserve (all with free tracks)
setup WNS, slow, on global routes        -12.23 ns before repair, -2.31 ns after
hold WNS, fast, on global routes         +0.04 ns
register spread on global routes, slow   1.08 ns
antenna repair at global route           865 nets, 63 diodes
global route stage                       2.1 min, 1.7 GB
detailed route stage, 8 threads          12.9 min, 2.6 GB
router's check of the routed layout      94 markers, all between VDD and VSS on
                                         Metal4 (87 shorts, 7 spacing)
antenna check                            0 nets, 0 pins
setup WNS / TNS, slow, extracted         -2.70 ns / -325.6 ns
hold WNS, fast, extracted                +0.08 ns
slew, capacitance and fanout misses      575 after routing
SRAM advance, slow / fast, extracted     1.04 to 1.36 ns / 0.45 to 0.61 ns
hold buffers                             2,824, 1.52% of the cell area
cells                                    2,506,817 um2
routed netlist against the RTL           proved equal (exit 0)
======================================== ========================================

The 94 markers all lie between VDD and VSS on Metal4, as boxes of no height
along the line y = 560.5 um, where the upper row of capture buffers abuts the
lower shelf of band 0. Metal4 supply shapes of the two rows, of opposite nets,
meet there, so the abutment needs a gap or another orientation. Signal
routing ended clean. The detailed routing stage now fails on any marker of
the router's check, so it would stop this layout there. The experiment ran
before that check was added and went on to the GDS and the views.

On the global routes the clock nets lose their wider rules to congestion and
take detours, so the register spread grows from 0.3 ns to 1.1 ns, and hold
repair at global routing adds 2,200 buffers. The worst extracted setup path
ends at ``g_channel[0].u_capture_buffer.memory_write_data[0]``, and the limit
report lists nets with up to 4.3 ns of slew, which the flow does not repair
after detailed routing. The layout picture (``layout.png``) shows the routed
experiment, with TopMetal1 (light blue) over most of the die.

What the layout needs
---------------------

Routing can only close with more vertical capacity through the bands or
fewer nets across them. These changes belong to the floorplan and placement
stages:

* Leave a channel of about 100 um between the two banks of each shelf and the
  two capture buffers of each row, so that Metal2 and Metal4 run through every
  band.
* Keep the upper row of capture buffers apart from the lower shelf of band 0,
  whose Metal4 supply shapes touch it.
* Plan the reset and scan enable trees on the final placement, as the clock
  tree stage now does, and give the reset nets below the tree threshold a
  planned tree too.
* Use the capacity reserves of run e (Metal2 0.4, Metal3 0.3, 0.1 above) at
  global routing while the block is this full.
* Once the block routes, keep the clock nets' wider rules at global routing
  and repair slew and timing after detailed routing, since the experiment
  lost 2.7 ns there.

Not run
-------

Detailed routing, fill, the router's check, extraction, the GDS and the
hand-off views were not run on the project's floorplan, and no routed figure
of it exists. The channel experiment exercised the stage scripts, not a
layout to sign off. The SPEF of every corner is the same nominal extraction,
since the kit's flow carries one extraction model. The congestion picture
holds only the 20,000 worst gcell edges that the router reports.
