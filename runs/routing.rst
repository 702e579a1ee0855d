Routing runs
============

The routing stages take the clock tree layout (``5_cts.def``) through global
routing, detailed routing, timing repair on the routed wires and a final
check, and write the layout that the GDS and the hand-off views are made
from. You repeat them from the repository root with::

    make route gds views route-picture congestion-picture

with the place-and-route command set as ``tools/`` describes. Each stage
keeps its own layout, so a later stage can be repeated alone:

==================== ====================== ===================== =====================================
stage                make target            script                layout written
==================== ====================== ===================== =====================================
global routing       ``groute``             ``groute.tcl``        ``6_groute.def``, ``6_groute.guide``
detailed routing     ``droute``             ``droute.tcl``        ``7_1_droute.def``
repair               ``route-repair``       ``route_repair.tcl``  ``7_2_repair.def``
antennas, fill and   ``route``              ``route_finish.tcl``  ``7_droute.def`` (with ``.odb``,
check                                                             ``.v`` and ``.spef``)
GDS                  ``gds``                ``gds.py``            ``8_finish.gds``
==================== ====================== ===================== =====================================

Every stage runs on four threads, and the router on eight (``ROUTE_THREADS``).
Setup is read at the slow corner and hold at the fast corner. At global
routing the wires are estimated from the global routes, and after detailed
routing they are extracted.

Result
------

=============================== ============== ========= ========== ======= ========== ======
stage                           setup WNS/TNS  hold WNS  overflow   DRC     cells      util
                                slow (ns)      fast (ns) (tracks)   markers (um2)
=============================== ============== ========= ========== ======= ========== ======
clock tree                      +0.43 / 0      +0.10     --         --      2,457,608  62.3%
global route, before repair     -7.35 / -448   -0.38     0          --      2,457,608  62.3%
global route, after repair and  -1.21 / -86.6  -0.26     0          --      2,491,650  63.2%
antenna repair
detailed route, extracted       -1.41 / -115   +0.09     --         0 (1)   2,491,650  63.2%
first repair, routed again      -3.69 / -37.8  +0.03     --         0 (1)   --         --
second repair, routed again     -2.94 / -14.5  +0.10     --         0       2,524,378  64.0%
filled, final check             -2.94 / -14.5  +0.10     --         0       2,524,378  64.0%
=============================== ============== ========= ========== ======= ========== ======

(1) The router's own count at the end of the route. The router's check runs
on the filled layout at the end.

Run l routes with no overflow, no DRC marker
and no antenna left, but misses setup by 2.94 ns at the slow corner, on 14
endpoints (TNS -14.5 ns), and 394 pins still break a slew or capacitance
limit. Hold is met at the fast corner with 0.10 ns. The worst paths run from
the channels' packet assemblers and transaction trackers in the bands down to
the capture buffers' registers in the south strip::

    core_clk -2.94 g_channel[2].u_packet_assembler.read_slot[1] -> g_channel[2].u_capture_buffer.held_payload[0]
    core_clk -1.85 g_channel[1].u_transaction_tracker.decision_record -> g_channel[1].u_capture_buffer.held_payload[35]
    core_clk -1.64 g_channel[2].u_capture_buffer.write_pointer[1] -> g_channel[2].u_capture_buffer.memory_write_data[31]

Each repair round meets setup on the wires it sees, and each fresh
route then detours a different handful of nets. The stages took 2.5 minutes
(global routing), 2.7 (detailed routing), 5.5 (repair, two rounds) and 0.5
(antennas, fill and check), in at most 3.2 GB.

Second round of the floorplan (runs m to r)
-------------------------------------------

The first whole sign-off run on run l (Sign-off runs) showed where the
layout failed: every cell without a region had floated, so the capture
buffers' logic lay in the shelf channels as far north as band 3, the
pass-through's first stage stood up to 2.7 mm from its pins, the timestamp
copies drove 64 bits each across the die, and the channel enables sat in the
north strip, 1.5 mm from the channel clock gates they open. At global routing
before repair setup was -7.35 ns, against +0.43 ns estimated after the
clock tree. The kit's DRC deck also found 7,737 Metal2 and 1,548 n-well
spacing markers along the edges where the banks of neighbouring bands
abutted. Runs m to r changed the floorplan and the repair settings; each ran
from the floorplan on, at commit e1f537e and after:

=== ========================================================== ============ ============ ========== =========
run change                                                     global route global route routed     router
                                                               before       after        and        DRC
                                                               repair (ns)  repair (ns)  repaired   markers
                                                                                         (ns)
=== ========================================================== ============ ============ ========== =========
l   first routed floorplan                                     -7.35        -1.21        -2.94      0
m   capture-buffer control, timestamp copies and enables in    -3.32        -1.38        --         --
    the channels' regions, pass-through at its pins, soft
    blockages over the shelf channels
n   m, with hold margin 0.05 ns, repair at global routing aims -2.46        -1.29        stopped    about 800
    0.3 ns past the target with 20% slew and load margins,
    the tool's longer repair (tools/)
o   n, with the register block's read copies (RTL)             -3.58        -1.20        --         --
p   o, with a 30 um gap under band 0 and a blockage over the   -3.61        -2.15        stopped    --
    pin row
q   o, with the capture buffers outside the bands again and    -2.95        -0.04        -0.25      0
    the pin-row blockage alone
r   q, with a gap of 11.34 um between every two SRAM rows and  -2.05        -0.54        -1.13      0
    routed repair that aims 0.3 ns past the target
s   r, with the packet assembler's flags as packed vectors     -3.65        -1.24        -1.64      0
    (RTL, same function)
=== ========================================================== ============ ============ ========== =========

Run n's detailed routing stalled between 800 and 970 violations after five
iterations, almost all on Metal5 and TopMetal1 over the upper capture row
and band 0's east bank, and in the pin row near the core clock pin. With the
capture buffers in the bands, their SRAM ports and the merger's wires had to
come down from the bands over the shelves, where TopMetal1 is the only
vertical layer, and over the east banks it carried 24 to 29 nets in every
100 um against about 25 free tracks. The capture buffers therefore belong to
no band again (run q), and the pin row under the capture buffers keeps the
merger out.

Run q routed clean and ended 0.25 ns short on three paths, but its banks
still abutted between bands. Run r puts the 11.34 um gap between every two
rows of SRAMs, which lowers the tracker strips and north strip by 34 um in
all. Its figures:

=============================== ============== ========= ========== ======= ==========
stage                           setup WNS/TNS  hold WNS  overflow   DRC     cells
                                slow (ns)      fast (ns) (tracks)   markers (um2)
=============================== ============== ========= ========== ======= ==========
placement (ideal clocks)        +0.16          -0.29     --         --      2,380,547
clock tree                      +0.77 / 0      +0.05     --         --      2,448,266
global route, after repair      -0.54 / -6.5   -0.08     0          --      2,504,102
detailed route, extracted       --             --        --         0       --
first repair, routed again      -1.36 / -8.9   --        --         0       --
second repair, routed again     -1.13 / -1.8   +0.08     --         0       2,509,618
=============================== ============== ========= ========== ======= ==========

The three failing endpoints are the write registers of channel 1's and
channel 3's capture buffers (-1.13 and -0.38 ns) and one held-payload
register of channel 2 (-0.26 ns)::

    core_clk -1.13 g_channel[1].u_packet_assembler.read_slot[1] -> g_channel[1].u_capture_buffer.memory_write_data[5]
    core_clk -0.38 g_channel[3].u_packet_assembler.read_slot[2] -> g_channel[3].u_capture_buffer.memory_write_data[3]
    core_clk -0.26 g_channel[2].u_packet_assembler.read_slot[0] -> g_channel[2].u_capture_buffer.held_payload[13]

Their capture-buffer logic floats, and the placer put most of channel 3's in
the north strip, 2.5 mm from its SRAM. A region for the capture buffers in
the south strip, beside their SRAMs, is the next change to try. 73 pins
remain over a slew or load limit after the last fresh route. Global routing kept
3,372 tracks over the reserve on 3,067 gcell edges, all with free tracks.
The stages from the floorplan to the routed layout took about 25 minutes,
of which the two repair rounds took 8.

Run s repeats run r on the netlist of the frozen RTL, whose only change is
the declaration of three flag arrays (Sign-off runs). The netlist differs in
names and in 50 cells, and the layout lands elsewhere: it ends at -1.64 ns
(TNS -4.95 ns) on seven endpoints, six of them held-payload and write
registers of the capture buffers of channels 0, 2 and 3, and one a read
request into channel 3's SRAM. Run s is the layout in ``build/flow`` and the
one that the whole sign-off run judged:

=============================== ============== ========= ========== ======= ==========
stage                           setup WNS/TNS  hold WNS  overflow   DRC     cells
                                slow (ns)      fast (ns) (tracks)   markers (um2)
=============================== ============== ========= ========== ======= ==========
placement (ideal clocks)        +0.32          -0.29     --         --      2,379,391
clock tree                      +0.76 / 0      +0.05     --         --      2,454,411
global route, after repair      -1.24 / -6.1   +0.02     0          --      2,508,961
detailed route, extracted       -2.73 / -59.6  --        --         0       --
first repair, routed again      -1.31 / -5.2   --        --         0       --
second repair, routed again     -1.64 / -4.95  +0.10     --         0       2,529,687
=============================== ============== ========= ========== ======= ==========

The spread between runs r and s, 0.5 ns at the end for the same floorplan
and settings, shows how much of the last figure the fresh routes of the
repair rounds decide. The clock tree of run s gives an SRAM advance of
1.08 to 1.24 ns at the slow corner and 0.46 to 0.58 ns at the fast one, and
the registers of ``core_clk`` spread over 0.15 ns (slow) and 0.20 ns (fast).
Hold buffers take 2.20% of the cell area (own checks), above the 2% target:
they sit where the channel gates' branches meet the free register tree,
which part at the clock port, and on the pass-through inputs, whose first
stage now stands at its pins.

Third round (runs t to x)
-------------------------

The whole sign-off run on run s (Sign-off runs) failed setup by 2.01 ns on
paths into the capture buffers, whose logic the placer had spread up the shelf
channels as far as the north strip. Channel 3's write side stood 2.4 mm from
its SRAM and its read side 2 mm. Hold buffers took 2.20% of the cell area and
routed utilization was 64.1%. Runs t to x each changed one cause, from the
floorplan on, and each was routed to the end. Setup is read at the slow
corner and hold at the fast one.

=== ================================================ ========== ========== ========== ======== =========== ======
run change                                           global     detailed   routed and hold     cells       hold
                                                     route,     route,     repaired   (ns)     (um2, util) buffers
                                                     repaired   extracted  (ns)                            (share)
                                                     (ns)       (ns)
=== ================================================ ========== ========== ========== ======== =========== ======
s   second round, as signed off                      -1.24      -2.73      -1.64      +0.10    2,529,687   2.20%
                                                                                               64.1%
t   capture-buffer write sides in their bands, read  -0.57      -0.48      -0.10      +0.07    2,547,634   2.14%
    sides in the merger channel, sequencer region                                              64.6%
u   t, with each channel gate copied in the layout   -0.29      +0.06      +0.47      +0.11    2,519,398   1.27%
    for its banks, and the later repair rounds
    routing only their changed nets
v   u, with repair margins of 0.1 ns and a tenth of  -0.75      +0.26      +0.16      +0.11    2,513,291   1.19%
    each limit after routing, and slack spent on                                               63.7%
    area
w   v, with the shelf-channel straps and the SRAM    -0.88      -0.18      +0.24      +0.10    2,487,160   0.94%
    tie cells shared                                                                           63.0%
x   w, with the bank gates in the RTL in place of    -0.97      -0.50      -0.06      +0.10    2,499,434   1.06%
    layout copies, and the smallest buffer at the                          (-0.17              63.4%
    leaves of the reset and scan-enable trees                              reset)
y   x, with the release pointers in the bands and    +0.52      +0.35      +0.58      +0.11    2,486,574   0.80%
    buf_2 leaves again                                                                         63.0%
z   y, with hold repaired to 0.04 ns in place of     +0.40      +0.28      +0.47      +0.11    2,479,613   0.80%
    0.05 ns                                                                                    62.9%
=== ================================================ ========== ========== ========== ======== =========== ======

Regions (run t). Each capture buffer is split: its write side joins its
channel's band, beside the assembler that feeds it and the tracker that
decides its records, and its read side a region in the merger channel
between the capture SRAMs' pin edges. The trigger sequencer and the
registers that carry the match bits north share a region in the north strip.
Setup after routing went from -1.64 to -0.10 ns. The worst paths left were
writes inside channel 2's capture buffer that ran through three hold buffers::

    -0.57 g_channel[2].u_capture_buffer.write_pointer[1] -> g_channel[2].u_capture_buffer.memory_write_data[9]   (global route)

Clock structure (run u). The hold buffers of run t sat on paths between the
channel gates' registers and the free registers. The channel gates hung on
the early branch with the banks, and delay chains of buffers below each gate
brought the registers back to the free registers' mean at the slow corner,
while the free registers' tree was made of long wires. At the fast corner the
two ran 1 ns apart::

    fast corner, g_channel[2].u_packet_assembler.fifo_payload[7][32] -> g_channel[2].u_capture_buffer.memory_write_data[0]
    launch clock (gated) 1.24 ns, capture clock (free) 2.30 ns, hold slack -0.20 ns at global routing

Run u clocked the banks from a copy of each channel gate on the early branch
and left the channel gate in the register tree, which the tree builder
balances against the free registers. Hold buffers inserted at global routing
fell from 2,592 to 1,795, and setup improved at every stage. The
equivalence checker gave no answer on its netlist in 15 minutes, in the
replace and settled modes and with clock gates taken as enables, because it
found no partner for the four copies. Run x therefore takes the bank gates
from the RTL, where they stand beside the channel gates with the same
enable.

Repair after routing (runs u and v). The first repair round still routes the
block from scratch, and later rounds route only the nets of the cells they
change. In run u the second round changed 205 cells and 358 nets, the third
48 nets, and both routed clean in under four minutes. Setup ended +0.47 ns
on the routes that the last round timed. With that, the repair's margins
came down to 0.1 ns and a tenth of each slew and load limit (run v), which
saved 6,100 um2 and kept setup at +0.16 ns.

Estimate against extraction (run v). The routed repair stage now reports
every endpoint of the global routes' 50 worst per group at both stages
(``reports/estimate_tracking.rpt``). In run v the 50 endpoints within
0.5 ns at global routing all gained between 1.66 and 2.01 ns once extracted.
In run w 22 of the 23 such endpoints gained up to 1.41 ns, and one lost
0.61 ns: the commit pointer's crossing into channel 1's capture read side
(``words_ready[9]``, +0.43 ns estimated, -0.18 ns extracted), which the
first repair round mended. The global routes' estimate is therefore
pessimistic near the target by 1 to 2 ns on paths inside a region and can
be optimistic by up to 0.6 ns on the long crossings between regions.

Grid and ties (run w). The new strap pairs (specification, Power grid) moved
the placement slightly, and the shared tie cells took 2,798 of the 3,160 tie
cells off the SRAM pins, 20,300 um2. Routed utilization came to 63.04%.

Bank gates and the last crossing (runs x to z). Run x takes the bank gates
from the RTL. Its second repair round changed 814 nets, and the router left
362 TopVia1 shorts over channel 0's east bank after three calls; the stage
now drops the nets named in the violations and routes them again, which
closed the route in one more call. Run x also put the smallest buffer at the
leaves of the reset and scan-enable trees, which saved 8,000 um2 of trees,
but placement repair added as much elsewhere and the reset paths into the
FIFOs missed recovery by 0.17 ns, so run y went back to buf_2. Its last
core_clk miss was the release pointer's crossing into the tracker's
decision::

    -0.06 g_channel[3].u_capture_buffer.release_pointer[0] -> g_channel[3].u_transaction_tracker.decision_word0[0]

The release pointer serves only the write side's room figures, so runs y and
z keep it in the band, where it takes the merger's registered releases
across the die with a whole cycle. Setup then met at every stage, at global
routing by +0.52 ns after repair. Run y ended 0.03% over the utilization
limit, and run z, which repairs hold to 0.04 ns rather than 0.05 ns, ends at
62.85%. Run z is the layout in ``build/flow``:

=============================== ============== ========= ======= ========== ======
stage                           setup WNS      hold WNS  DRC     cells      util
                                slow (ns)      fast (ns) markers (um2)
=============================== ============== ========= ======= ========== ======
placement (ideal clocks)        +0.12          -0.28     --      2,363,599  59.9%
clock tree                      +0.50          +0.04     --      2,458,766  62.3%
global route, after repair      +0.40          +0.09     --      2,476,734  62.8%
detailed route, extracted       +0.28          +0.06     0       --         --
first repair, routed again      +0.47          +0.10     0       --         --
second and third repair         +0.47          +0.11     0       2,479,613  62.9%
(271 and 49 nets)
=============================== ============== ========= ======= ========== ======

The four endpoints within 0.5 ns at global routing gained 0.06 to 0.91 ns
once extracted. The SRAM clock advance is 1.18 to 1.60 ns at the slow corner
and 0.54 to 0.80 ns at the fast one, and the SRAM inputs keep 0.48 ns (slow)
and 0.31 ns (fast) of hold slack after the last repair round. Cell area by
class of run z (``reports/area_classes.rpt``)::

    stage route: 2479613 um2 of cells, 62.85% of 3945207 um2
      registers                      24312 cells    1545831 um2  62.3%
      logic                          65192 cells     632186 um2  25.5%
      clock tree                      4695 cells      96570 um2   3.9%
      repair buffers                 14587 cells     114554 um2   4.6%
      hold buffers                    1911 cells      19732 um2   0.8%
      reset and scan-enable trees     6237 cells      70546 um2   2.8%
      antenna diodes                    36 cells        196 um2   0.0%

Against the ECO revision's tighter limits run z has 250 pins over 1.0 ns of
transition at the slow corner and none at the fast one, and no hold endpoint
under 0.02 ns of slack at the fast corner (``make closure-report``,
``reports/closure.rpt``). The project's own checks pass on it: utilization
62.85%, hold buffers 0.80% of the cell area, outline, TopMetal2, scan shift
through all 18 chains and the four-state reset simulation.

The CI run from a clean clone rebuilt run z from the synthesis on, at the
same pinned thread counts, into a routed DEF identical to run z's byte for
byte (sha256 47ae1af60f6a...), although run z itself had reused the
placement of run y. Two runs of the same inputs therefore give the same
layout and figures.

Fourth round (runs aa to aj)
----------------------------

The whole sign-off run on run z passed setup and hold but failed the
electrical check: 222 slow-corner pins over 1.5 ns on the constant nets that
tie the reset pins of flops without reset, two or three capture-SRAM data
inputs over their Liberty limit at the typical and fast corners, and 117
ports that met logic with no buffer. Runs aa to ah were routed to the end
from the floorplan on, and runs ai and aj from the repair stage on. Those
that decided something were also given ``signoff run --only
slack,electrical``.

Constant nets. Synthesis ties the reset pins of the 11,181 flops without
reset to one tie cell. Placement repair buffered that net into a chain of
inverters, which the flow's timer took as a constant and never repaired,
while sign-off times every net. The placement stage now gives each group of
8 neighbouring loads a tie cell of its own (1,793 ties), and repair splits
the widest groups again. None of these pins is over its limit on run aa.

Ports. Slack spending let repair take out buffers that stood alone behind
an input. ``buffer_ports`` now buffers every switching port, and the repair
settings keep port buffers (``tools/``). The port-buffer item passes on run
aa.

Capture SRAM inputs. The write side of each capture buffer is launched from
its band, 400 to 600 um away, and repair left the last repeater up to 530 um
from the pin::

    net11032  load_slew240/X (sg13g2_buf_16) at (2067, 781) -> u_memory.u_macro/A_DIN[27] at (2049, 314), 0.39 pF of wire
    sign-off, fast corner: 0.54 ns (at most 0.38)

Runs aa to af put a buffer beside each pin whose driver stood over 150 um
away after placement repair (108 to 119 pins). Later repair moved other
drivers away, and run ab's flow still read 0.42 ns at one pin. From run ag on
every write-port input (``A_MEN``, ``A_ADDR``, ``A_DIN``) gets a buffer 4 um
outside its pin edge, 168 in all.

Scan enables of clock gates. Run aa's sign-off found 9 slow pins at 1.75 ns,
the scan enables of five clock gates in the capture merger and three flops.
A leaf of the scan-enable tree drove them from 1.6 mm away: the placement
stage had planned the tree with the gate at x = 2,154 um, and the tree
builder then moved the gate to its registers at x = 489 um. The clock tree
stage now plans the reset and scan-enable trees again once the tree is built.
A leaf whose sinks spread over more than 400 um takes a level more, and
``test_mode``, whose seven loads lie up to 3 mm from its pin and read
1.37 ns at the typical corner in run z's ECO revision, gets a tree too.

Area. The runs ended between 62.56% and 63.04% utilization. Runs with the
same settings differ by up to 15,000 um2 in the clock tree and 17,000 um2 in
hold buffers, so one run decides little alone:

=== ================================================ ====== ========= ========= ======== ======== =====
run change                                           util   clock     hold      setup    recovery hold
                                                            tree      buffers   (ns)     (ns)     (ns)
                                                            (um2)     (um2)
=== ================================================ ====== ========= ========= ======== ======== =====
aa  z, with local ties, port buffers, buffers        63.03% 83,520    25,295    +0.31    +1.04    +0.10
    beside far capture SRAM inputs
ab  aa, reset and scan-enable tree branches buf_4    62.56% 93,741    15,981    +0.14    +0.26    +0.10
ac  ab, clock tree of buf_4 and buf_8 only           63.04% 91,462    32,692    +0.11    +0.41    +0.10
ad  aa, trees planned again after the clock tree,    62.79% 78,647    32,979    +0.22    +0.69    +0.10
    clock tree aimed at 160 ps of slew
ae  ad, tree branches buf_4                          62.65% 84,858    26,015    +0.45    +0.45    +0.10
af  ae, clock tree aimed as in aa                    62.84% 84,402    31,306    +0.20    +0.43    +0.10
ag  aa, trees planned again, wide leaves split,      63.03% 91,471    26,545    +0.10    +1.58    +0.11
    test_mode tree, static trees of buf_4 and buf_1,
    every capture write input buffered
ah  ag, hold repaired to 0.03 ns                     62.71% 91,471    24,220    +0.17    +1.29    +0.10
ai  ah, repair after routing keeps a fifth of each   62.81% 91,471    24,236    +0.17    +1.29    +0.10
    slew limit in hand
aj  ai, extraction with the LEF resistance after     62.80% 91,471    24,338    +0.27    +1.29    +0.10
    routing, tree buffers free to be sized (none
    was)
=== ================================================ ====== ========= ========= ======== ======== =====

Smaller branches in the reset trees (runs ab, ae, af) cost 0.6 to 0.8 ns of
recovery slack, and the router's estimate named more reset nets that a
switching neighbour could disturb (17 to 24 against 5 to 12), so the reset
trees keep ``sg13g2_buf_8`` branches. The scan enable and ``test_mode`` hold
one value in each mode and are never timed at the core clock, so their trees
take ``sg13g2_buf_4`` branches and ``sg13g2_buf_1`` leaves (10,000 um2 less
than run aa's trees). Aiming the clock tree at 160 ps of slew (runs ad, ae)
saved about 5,000 um2 of clock tree but both times added 8,000 to 10,000 um2
of hold buffers, so it was dropped. Hold is now repaired to 0.03 ns: sign-off
read the fast corner's worst end 0.05 to 0.07 ns above the flow's margin on
runs z and aa.

Sign-off subsets (``--only slack,electrical``) decided the last three runs:

=== ============ =========== ===================================================
run setup (ns)   hold (ns)   electrical
=== ============ =========== ===================================================
aa  +0.316       +0.105      9 slow pins over 1.5 ns, scan enables of moved gates
ah  +0.082       +0.099      2 slow pins over 1.5 ns by 12 and 31 ps
ai  +0.147       +0.111      9 slow pins over 1.5 ns, scan-enable leaves
aj  +0.219       +0.110      passes, every item
=== ============ =========== ===================================================

Run ah's two pins sat on 0.4 pF nets of 800 to 1,000 um that the flow had
timed at 1.31 and 1.23 ns. Run ai kept a fifth of each slew limit in hand
after routing, which mended them, but its full reroute gave nine scan-enable
leaves of ``sg13g2_buf_1`` longer wires (1.62 ns). The flow's extraction
rules give long wires less resistance than the kit's LEF does. A 2.2 mm net
of the ECO revision read 0.71 ns with the rules, 1.03 ns with the LEF's
resistance, and 1.35 ns at sign-off's slow corner, whose wires are about 11%
heavier. With sign-off's own parasitics read into the flow's timer it read
1.35 ns too, so the difference lies in the wires and not in the timer. Run
aj extracts with the LEF's resistance after routing. It also leaves the
trees' buffers free to be sized, but repair resized none of them: the scan
enable is a constant to the flow's timer, which therefore never sees its
slews, and the reset trees met their limits. Run aj's scan-enable leaves
meet 1.5 ns at sign-off on the routes of that run, so their margin rests on
how the tree is built and is not checked by the flow. The ECO lifts the case
analysis for its slew repair; the base's repair after routing does not.

Against the ECO revision's tighter limits, run aj has 187 pins over 1.0 ns of
transition at the slow corner and one at the fast corner in the flow's own
timing, and no hold endpoint under 0.02 ns of slack at the fast corner
(``make closure-report``, ``reports/closure.rpt`` of the release run). Cell
area by class of run aj (``reports/area_classes.rpt``)::

    stage route: 2477768 um2 of cells, 62.80% of 3945207 um2
      registers                      24312 cells    1545836 um2  62.4%
      logic                          67366 cells     650718 um2  26.3%
      clock tree                      4536 cells      91471 um2   3.7%
      repair buffers                 12819 cells     102263 um2   4.1%
      hold buffers                    2675 cells      27697 um2   1.1%
      reset and scan-enable trees     6224 cells      59581 um2   2.4%
      antenna diodes                    37 cells        201 um2   0.0%

Fifth round: parasitics against sign-off's (runs ba to be)
----------------------------------------------------------

The flow extracted its routed wires with the platform's layer values, which
set via resistance at a tenth of the kit's (2 ohm against 20 ohm for Via1 to
Via4), and read one SPEF into both corners. Sign-off extracts with the same
rules file, the kit's via resistances and no LEF resistance, and writes that
one extraction for each corner with the capacitance unit changed (1.12 pF at
the slow corner, 0.88 pF at the fast). The correlation report
(``flow/rc_correlation.py``, ``make rc-correlation``) compared both on run
aj's routed layout, over the 5,046 nets longer than 500 um and their 16,324
load pins:

=========================================== ======== ============= =============== ===============
flow parasitics on run aj                   R ratio  C ratio       slew within 5%  wire delay
                                                     (slow / fast) (slow / fast)   within 5%
=========================================== ======== ============= =============== ===============
release 1.0 extraction, one SPEF            0.843    0.904 / 1.151 13.4% / 11.9%   9.0% / 12.0%
router's own extractor, kit vias, scaled    0.995    1.013 / 1.013 88.7% / 90.6%   86.4% / 87.7%
open tool, sign-off's settings, scaled      1.000    1.000 / 1.000 100% / 100%     100% / 100%
=========================================== ======== ============= =============== ===============

The flow now extracts in the open tool with sign-off's settings
(``flow/extract.tcl``) and writes the nominal, slow and fast SPEF files as
sign-off does. The estimates' wire values per layer and corner are fitted to
sign-off's extraction of run aj (``flow/layer_rc.tcl``, written by ``make
rc-fit``). The fit gives every layer's resistance within 0.2% for 90% of the
nets, but capacitance only within 26%, because a net's capacitance per um
varies with its neighbours.

On run ba, the first with these parasitics, sign-off's slack and electrical
subset read exactly the flow's slews: ``load_slew572/A`` at 1.83 ns in both.
Setup did not agree. The flow read +0.20 ns and sign-off +0.383 ns on the
same endpoint (``g_channel[0].u_trigger_match.resp_rdata[5]``), and hold
+0.06 against +0.068 ns. Run on the flow's own scripts, with the same SPEF
files, the open tool's timer gives the flow's figure to 3 ps (10.794 against
10.797 ns of arrival), so the difference lies in what the two runs load, not
in the timers. Sign-off reads the cells' Liberty files from the flow
platform's folder (revision 0.1.3), and the flow reads the kit's own
``libs.ref`` files (revision 0.1.4), whose tables give each stage of that
path 3 to 5% more delay. Run be timed the flow with the platform's files and
ended with more repair, not less (63.75%), so the flow keeps the kit's
files and reads setup about 0.18 ns below sign-off, on the safe side. The target of 30 ps
between the flow's and sign-off's setup slack is not met for that reason.

The slow corner's 1.12 on the estimates' capacitance made placement and the
clock tree stage repair more than run aj did (run ba against run aj, cell
area after the clock tree stage 2,473,626 against 2,449,144 um2), with a
larger clock tree (101,022 against 91,471 um2, leaves aimed at 92.5 ps) and
more setup buffers (12,059 ``rebuffer`` cells against 10,170). Run bc took
the capacitance at its nominal value for placement and the clock tree, saved
19,600 um2 there, and then missed setup by 0.11 ns after routing, so the
scaled values stay.

A round of repair times its new buffers on their global routes, so run ba
left one routed hop at 1.83 ns (``load_slew572/A``), and the scan-enable
leaves at 1.60 ns because the base never timed them. The repair after
routing now lifts the case analysis of ``scan_en`` and ``test_mode`` for its
slew and load repair, and two last rounds only size up the drivers of the
nets still over a limit and route those nets again (runs bb and bd: 5 and 2
drivers, none left over after the first). The reset, scan-enable and
``test_mode`` trees' branch and root nets and the reset nets too small for a
tree take a rule of twice the spacing (1,066 nets on run bd).

=== ================================================ ====== ========= ========= ======== ======== =====
run change                                           util   setup,    setup,    setup,   hold,    limits
                                                            global    flow      sign-off flow     over
                                                            route     (ns)      (ns)     (ns)
                                                            (ns)
=== ================================================ ====== ========= ========= ======== ======== =====
ba  sign-off's extraction, fitted layer RC, repair   63.40% -0.53     +0.20     +0.383   +0.06    10
    margins given back
bb  ba, spacing rule on the trees, sizing rounds     63.70% -0.53     +0.20     --       +0.08    0
bc  bb, nominal capacitance at placement and tree    63.28% --        -0.11     --       +0.10    16
bd  bb, reset nets in the rule, global-route margins 63.32% -0.59     +0.28     +0.528   +0.08    0
    of a tenth, no slew margin after routing
be  bd, the platform's Liberty files                 63.75% --        +0.26     --       +0.10    0
=== ================================================ ====== ========= ========= ======== ======== =====

Sign-off's slack and electrical subset on run bd passed every item: setup
+0.528 ns and hold +0.095 ns against the flow's +0.28 and +0.08 ns, and no
pin over a slew, load or fanout limit at any corner, the scan-enable leaves
included::

    PASS  electrical   19 of 19 items passed, 692 s
    PASS  slack        36 of 36 items passed, 695 s
    figures: period_ns=8 setup_slack_ns=0.52808 hold_slack_ns=0.094605

The router's noise estimate still names nets ahead of reset pins that a
switching neighbour could move (run bd, last repair round: 14 nets, worst
``_017136_`` at 0.80 of the supply, and 5 tree nets, worst at 0.69), against
1 to 9 on run aj. The kit's Liberty files hold no noise data, so no margin
of the reset pins can be read against these heights. No sign-off check
covers crosstalk.

Utilization stays over the specification's 63% on every run of this round.
Cell area by class of run bd against run aj::

    stage route: 2498079 um2 of cells, 63.32% of 3945207 um2
      registers                      24312 cells    1546308 um2  61.9%
      logic                          66993 cells     654360 um2  26.2%
      clock tree                      4685 cells     101022 um2   4.0%
      repair buffers                 14762 cells     120489 um2   4.8%
      hold buffers                    1963 cells      16379 um2   0.7%
      reset and scan-enable trees     6182 cells      59200 um2   2.4%
      antenna diodes                    59 cells        321 um2   0.0%

The added area is setup repair (``rebuffer`` cells) and clock tree, both from
wires that are now read as heavy as sign-off reads them. Hold buffers fell
by 11,300 um2, for a cause that was not separated. Runs with the same
settings differ by up to 0.3% of utilization (runs ba and bb differ only in
the spacing rule of 12 nets), so run be's figure is one draw, not a trend.

Floorplan
---------

The SRAM shelves cover the east 1,669 um of every band and block Metal1 to
Metal4. In the first floorplan every vertical wire across a shelf had to take
TopMetal1 or detour through the west column, and global routing ended with
199,876 tracks of overflow (run j below). Three changes to the floorplan
remove that:

* A routing channel (``SHELF_CHANNEL``) separates the two banks of every
  shelf and the two capture buffers of each row. The capture buffers are
  lined up under the banks, so that the channel runs straight from the merger
  channel to the north strip.
* The upper capture-buffer row stands three rows (11.34 um) below the lower
  shelf of band 0, which covers both 5 um halos. Where the two rows abutted,
  their Metal4 supply shapes of opposite nets met, and the router's check
  reported 94 shorts and spacing faults along y = 560.5 um.
* The west column, strips and region budgets are derived again by
  ``floorplan.py`` from the narrower shelf.

The channel is sized from the global routes that cross each shelf.
``flow/shelf_demand.py`` counts them on the vertical layers, split between
the west column, the channel and the banks::

    python3 flow/shelf_demand.py --def build/flow/5_cts.def --geometry build/flow/geometry.json \
        --guide build/flow/6_groute.guide

With a 100 um channel (run l) the busiest shelves gave:

============== ============ ============ ============ ============ =============
shelf          channel      channel      west column  west column  over the
               Metal2       Metal4       Metal2       Metal4       banks, TM1
============== ============ ============ ============ ============ =============
band 0 lower   159          218          467          650          235
band 2 upper   173          219          641          852          253
band 3 upper   152          213          678          1,000        245
============== ============ ============ ============ ============ =============

The channel thus carries up to 392 vertical nets on Metal2 and Metal4. At a
track pitch of 0.48 um, 392 nets need 392 x 0.48 / 2 = 94 um on the two
layers, so the channel is set to 100 um. Each layer then runs at 94% of its
tracks in the channel, above the global router's reserve but with free
tracks on every gcell edge. A 60 um channel left 30,666 tracks of overflow
(run i). A wider channel would only take tracks from the west column, which
is as full: its 556.8 um carry 1,160 tracks a layer, and up to 1,000 of them
on Metal4. TopMetal1 over the banks now carries at most 253 nets of the 430
tracks left after the reserve.

============================ ============ ============
figure                       before       now
============================ ============ ============
west column                  656.64 um    556.80 um
shelf channel                none         100.00 um
tracker strip                189.00 um    204.12 um
band height                  571.68 um    586.80 um
band 0 from                  575.62 um    568.06 um
merger channel               90.72 um     71.82 um
north strip                  263.72 um    210.80 um
region, each channel         653,402 um2  647,775 um2
largest channel's share      66.6%        67.2%
============================ ============ ============

The outline stays at 2,236.32 x 3,129.84 um (6.999 mm2, aspect 1.3995). The
channel is taken from the west column, and the tracker strips grow by four
rows to keep the regions near their budget, which the north strip and the
merger channel pay for together with the gap. The largest channel fills
67.2% of its region, above the 65% budget, since the outline is held at the
area limit. ``check_floorplan.py`` passes 61 checks on the placed layout.
It now also checks the channel in every SRAM row against ``SHELF_CHANNEL``
and that SRAMs of different masters stand at least both halos (10 um) apart.

Trees at placement
------------------

The scan stage plans the reset and scan enable trees on its first placement,
and timing-driven placement then moves the flops. The placement stage now
plans these trees again right after global placement, on the placed flops,
so that repair at placement and the clock tree stage time the final trees.
The placement stage of run l built 6,072 tree buffers for 20 networks
(13,323 reset sinks of the core under 2,114 buffers, 24,693 scan enables under
3,661). The smaller networks are reset nets that timing-driven placement had
buffered. The clock tree stage keeps them as built.

Routing reserves
----------------

Global routing now keeps 40% of Metal2, 30% of Metal3 and 10% of the layers
above free for the router (run e). With the channel, the global route of run
l converged on the first pass, in 49 s, with 4,345 gcell edges over the
reserve and free tracks on all of them. Detailed routing of that layout took
2.7 minutes on eight threads and ended with no violation. Routability-driven
placement was not tried, since global routing converged without it.

Repair after detailed routing
-----------------------------

Extracted setup after detailed routing was -1.41 ns (run l), with slew
misses up to 4.8 ns on a few long nets. The repair stage therefore extracts
the routed wires and repairs slew, setup and hold at both corners, with the
global router started in incremental mode so that changed nets are estimated
from their global routes. Hold is repaired to 0.05 ns
(``ROUTE_HOLD_MARGIN``). Unchanged cells are locked while the new and
resized cells are legalized.

The first repair changes about 3,000 cells and 1,400 nets, and the changed
nets have to be routed again. These ways of doing that were tried on the
routed layout of run l:

========================================================= ============== ============ ==========
way                                                       router's       setup WNS    result
                                                          violations     extracted
========================================================= ============== ============ ==========
route the changed nets alone, along their new global      about 150      --           stopped
routes                                                    after 28
                                                          passes
drop every wire, route along the global routes of the     45,400 after   --           stopped
incremental session                                       3 passes
drop every wire, route globally afresh, route every net   0 after one    -3.69 ns     kept
                                                          call (2 min)
========================================================= ============== ============ ==========

The fresh global route detours a few nets that the first repair never saw
(slews up to 4.8 ns, and -3.69 ns on three paths into the capture buffer of
channel 0). A second round of the same kind therefore follows. Routing only
the 494 nets that the second repair changed oscillated between 140 and 270
violations, and a full route along the incremental global routes started at
66,061, so the second round also routes the block afresh.

The finishing stage checks antennas, repairs them with diodes and routes the
changed nets if any are left (none were in run l, since the router repairs
antennas as it routes), fills the rows with plain fillers and runs the
router's check on the filled layout. The stage fails on any DRC marker or
antenna left.

Runs
----

Runs a to j are those of the first floorplan, on copies of its layout in a
scratch folder. Overflow counts the tracks that are short, summed over all
gcell edges, after a global route that is allowed to end congested.

=== ==== ================================================ ========== ========== ======== =========
run from change                                           overflow   TopMetal1  worst    die over
                                                                     overflow   gcell    capacity
=== ==== ================================================ ========== ========== ======== =========
a   --   first floorplan, first reserves                  331,489    90,839     1100%    53%
b   a    0.15 on every layer                              218,715    82,575     1126%    56%
c   a    reset and scan enable trees planned again        195,773    42,680     428%     49%
e   c    Metal2 0.4, Metal3 0.3, 0.1 above                101,566    40,084     429%     50%
f   e    routability-driven incremental placement first   86,309     28,918     445%     34%
g   e    11,136 repair buffers of placement removed       63,852     28,757     289%     40%
h   a    60 um channel between the banks of each shelf    203,491    52,485     620%     37%
i   h    as c and e                                       30,666     18,592     164%     23%
j   --   clock tree layout of the first floorplan         199,876    43,240     457%     50%
=== ==== ================================================ ========== ========== ======== =========

Runs k and l are real runs of the flow from the floorplan on, with the
changes above:

=== ============================================ ============ =========== ========= ======= ===========
run change                                       setup WNS,   setup WNS,  hold WNS  DRC     cells
                                                 global route extracted   fast (ns) markers (um2)
                                                 (ns)         (ns)
=== ============================================ ============ =========== ========= ======= ===========
k   100 um channel, capture buffers at the east  -1.77        -2.83       +0.29     --      --
    end, 11.34 um gap, trees at placement,                    before
    reserves of run e, incremental repair route               repair
l   capture buffers under the banks, repair      -1.21        -2.94       +0.10     0       2,524,378
    with two rounds of fresh routes
=== ============================================ ============ =========== ========= ======= ===========

Run k repaired setup to +0.07 ns on its first routed wires, but the
incremental route of its 4,642 changed nets stopped with 477 violations after
two calls, most of them at (1,440 to 1,458, 556 to 577) um, where the
capture buffers' channel ended on the edge of bank 1 of band 0::

    Violations left: 142 Short on Metal5, 114 Short on TopMetal1, 42 Metal Spacing on Metal5, ...
      38 at ( 1442.30 556.36 ) - ( 1458.78 577.06 ): more nets than tracks

Not run
-------

The setup miss of 2.94 ns and the 394 slew and capacitance misses are open.
A third round would move the detours again. The paths into the capture
buffers need either a repair that keeps the routes it was made on, which
the incremental route did not manage here, or the capture buffers' input
registers nearer the bands.

Sign-off was not run on this layout, nor KLayout's DRC and LVS on the GDS,
so the only DRC figure is the router's own check. The routed netlist was
proved equal to the RTL by the equivalence check (``make equiv-route``, exit
0). The SPEF of every corner is the same
nominal extraction, since the kit's flow carries one extraction model.
Routability-driven placement was not tried, and no channel width other than
60 and 100 um was routed. The antenna repair of the finishing stage did not
run, because the router left no antenna violation. ``placement.png`` still
shows the placement of the first floorplan.
