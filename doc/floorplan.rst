Floorplan and power
===================

The block follows its data flow. The front ends enter on the west edge, each
channel in a band of its own with channel 0 southmost, and the decoded
packets move east to the channel's tracker and its four endpoint banks. The
records flow south to the capture buffers and the merger, which drive the
capture stream at the south edge. Match bits flow north to the sequencer,
which drives ``trig_out`` at the north edge beside the register port. The
pass-through bus crosses from south to north over the east side.

Outline
-------

Utilization is the routed standard-cell area (fill and decap excluded) over
the core area less the SRAM footprints. The outline is a rectangle with its
height 1.4 times its width, at 62% utilization. The core is inset from the
die edge by 10.08 um on the east and west (21 sites) and 11.34 um on the
north and south (3 rows), which keeps the cells clear of the pins.

The SRAMs take

  A_SRAM = 16 x 784.48 x 191.34 + 4 x 685.49 x 219.77
  = 2,401,638 + 602,601 = 3,004,239 um2 (3.004 mm2).

With a routed cell area A_c, the core must be A_SRAM + A_c / 0.62, and the
die width W follows from (W - 20.16) (1.4 W - 22.68) = A_core. The first
estimate is A_c = 2.2 mm2:

  A_core = 3.004 + 2.2 / 0.62 = 3.004 + 3.548 = 6.553 mm2, W = 2,181.6 um

Rounded to whole sites (0.48 um) and rows (3.78 um), the core is
2,161.44 x 3,031.56 um (4,503 sites by 802 rows) and the die
2,181.60 x 3,054.24 um. The aspect is 1.400 and the die area 6.663 mm2. The
free area is 6.553 - 3.004 = 3.548 mm2, and 2.2 mm2 of cells fill 62.0% of
it. A die of 7 mm2 would allow at most 2.41 mm2 of routed cells.

The first synthesis replaces the estimate. Its cell area A_syn grows by the
swap to scan flops (``sg13g2_sdfrbpq_1`` at 63.50 um2 against
``sg13g2_dfrbpq_1`` at 48.99 um2, 14.5 um2 a flop) and by about 18% for the
clock tree, timing repair and hold buffers:

  A_c = 1.18 x (A_syn + 14.5 um2 x N_flops)

Put that A_c into the arithmetic above. The outline is then fixed, and later
netlists must fit it.

Strips and bands
----------------

From south to north the core holds a south strip, four channel bands and a
north strip, each of the full core width. Heights are given from the south
edge of the core.

=========== ==================== =========== ============================================
region      y (um)               height (um) content
=========== ==================== =========== ============================================
south strip 0 to 541.60          541.60      pin row, two rows of two capture buffers,
                                             merger
band 0      541.60 to 1,131.02   589.42      channel 0: west column, two shelves of two
                                             endpoint banks, tracker strip between them
band 1      1,131.02 to 1,720.43 589.42      channel 1, as band 0
band 2      1,720.43 to 2,309.85 589.42      channel 2, as band 0
band 3      2,309.85 to 2,899.26 589.42      channel 3, as band 0
north strip 2,899.26 to 3,031.56 132.30      register bridge and block, sequencer, match
                                             transport, ``trig_out`` register,
                                             pass-through stage 2
=========== ==================== =========== ============================================

The south strip is set by its macros. It holds a pin row of 41.58 um
(11 rows) for the capture-stream output registers and pass-through stage 1,
the lower row of capture buffers (219.77 um), a merger channel of 60.48 um
(16 rows) for the read and write registers at the pins of both rows, and the
upper row (219.77 um): 41.58 + 219.77 + 60.48 + 219.77 = 541.60 um. The
capture buffers sit at the east end of their rows, so a free part
2,161.44 - 2 x 685.49 = 790.46 um wide is left west of them for the merger,
the capture-buffer pointers and the timestamp counter.

The north strip is set by its logic. About 0.18 mm2 of cells at 65% needs
0.277 mm2, and 0.277 mm2 / 2,161.44 um = 128 um, so the strip is 132.30 um
(35 rows) high.

The bands share the rest equally: (3,031.56 - 541.60 - 132.30) / 4 =
589.42 um. Each band holds a lower shelf (191.34 um), a tracker strip of
589.42 - 2 x 191.34 = 206.74 um and an upper shelf (191.34 um). A shelf is two
endpoint banks side by side, abutting, 2 x 784.48 = 1,568.96 um wide at the
east edge of the core. The west column of each band is
2,161.44 - 1,568.96 = 592.48 um wide and holds the channel's FIFO, decoder
and assembler behind its front-end pins.

Macros
------

Every SRAM has all its signal pins on one long edge (the south edge in R0).
Each macro is turned so that its pins face the logic that uses them.

===================================== ================================ ====== ===========
macros                                place                            orient pins face
===================================== ================================ ====== ===========
capture buffers of channels 0 and 1   south strip, lower row, east end MX     north
capture buffers of channels 2 and 3   south strip, upper row, east end R0     south
endpoint banks 0 and 1 of channel c   band c, lower shelf              MX     north
endpoint banks 2 and 3 of channel c   band c, upper shelf              R0     south
===================================== ================================ ====== ===========

Each pair of facing rows thus opens onto one channel of logic, the merger
channel in the south strip or the tracker strip of a band. The upper shelf of
one band abuts the lower shelf of the next, back to back, and the upper
capture-buffer row abuts the lower shelf of band 0.

Region budgets
--------------

Each channel's logic is placed by a soft region over its whole band, west
column and tracker strip together. The comparators take one byte a cycle and
need not sit beside the decoder, so they can use the tracker strip. Each
region is budgeted at about 65% of its free area.

The first estimate is split by unit, from the flop counts (Scan chains) and
the logic beside them. The channels hold 85% of the flops, most of them
comparator configuration. That gives 0.455 mm2 a channel, 0.20 mm2 in the
south strip (merger, capture-buffer pointers, timestamp counter,
pass-through stage 1) and 0.18 mm2 in the north strip.

============ ============ =========== ========== ============ ===========
region       area (mm2)   SRAM (mm2)  free (mm2) cells (mm2)  utilization
============ ============ =========== ========== ============ ===========
band c       1.2740       0.6004      0.6736     0.455        67.5%
south strip  1.1706       0.6026      0.5680     0.20         35.2%
north strip  0.2860       0           0.2860     0.18         62.9%
core         6.5525       3.0042      3.5483     2.20         62.0%
============ ============ =========== ========== ============ ===========

65% of a band's free area is 0.438 mm2 of cells. The first estimate sits
above it because the south strip is mostly macro and holds little logic, so
the 62% average leaves the bands fuller. If the first synthesis gives a
channel more than 0.438 mm2 (routed), the outline is derived from the band
budget instead of the 62% average. With the strips kept at 541.60 and
132.30 um, each band then needs A_ch / 0.65 + 600,410 um2, and the die width
solves (1.4 W - 22.68 - 673.90) (W - 20.16) = 4 (A_ch / 0.65 + 600,410). At
the first estimate that gives a die of 2,201.1 x 3,081.6 um (6.78 mm2, 60.0%
overall), still inside the 7 mm2 limit.

Pins
----

================ ================================================= ====== =======================================
edge             ports                                             count  placement along the edge
================ ================================================= ====== =======================================
west             ``fe_ch<c>_data[7:0]``, ``fe_ch<c>_valid``,       46     each channel's 11 pins at the middle
                 ``fe_ch<c>_line_state[1:0]`` for c = 0 to 3,             of its band, ``fe_clk`` and
                 ``fe_clk``, ``fe_rst_n``                                 ``fe_rst_n`` at the boundary of bands
                                                                          1 and 2
south            ``cap_data[127:0]``, ``cap_valid``,               268    ``pt_in`` below the capture buffers
                 ``cap_ready``, ``pt_in[135:0]``, ``core_clk``,           (east), ``cap_*`` west of them,
                 ``core_rst_n``                                           ``core_clk`` and ``core_rst_n`` at
                                                                          the middle
north            ``pt_out[135:0]``, ``csr_*`` (84 bits),           223    ``pt_out`` over the same east span,
                 ``reg_clk``, ``reg_rst_n``, ``trig_out``                 the register port and ``trig_out``
                                                                          west of it
east             ``scan_en``, ``test_mode``, ``scan_in[17:0]``,    38     in the tracker strips, the north strip
                 ``scan_out[17:0]``                                       and the merger channel, where cells
                                                                          reach the edge
================ ================================================= ====== =======================================

The register port has 1 + 1 + 16 + 32 inputs and 1 + 1 + 32 outputs, 84 in
all. The 575 pins leave an average pitch of 8.1 um on the south edge
(2,181.60 / 268) and 9.8 um on the north edge. The pins of the north and
south edges are on Metal2, those of the east and west edges on Metal3.

Pass-through corridor
---------------------

The pass-through runs on TopMetal1 over the east column of shelves, the last
784.48 um of the core width. The SRAMs block Metal1 to Metal4, and Metal5
over them carries their supply straps and the east-west wires, so the bus
takes TopMetal1 and shares it only with the supply straps. A strap (5 um)
with its spacing on both sides (1.64 um each) takes 8.28 um of every 100 um.
That leaves 91.72 um, or 27 tracks at the 3.28 um pitch of TopMetal1, between
two straps. The 136 bits need 6 such gaps, about 600 um of the 784 um column.

Stage 1 sits in the south pin row and stage 2 in the north strip. The wires
get a repeater in the merger channel and in each tracker strip, so no segment
is longer than about 600 um. TopMetal1 has 0.021 ohm a square, which makes a
600 um segment of 1.64 um width 7.7 ohm, so the crossing is set by the
repeater delays and is estimated at about 2 ns of the 8 ns cycle at the slow
corner.

Power grid
----------

The block has one supply pair, VDD and VSS. Current from the chip's
TopMetal2 grid enters the TopMetal1 straps at their crossings and reaches the
cell rails and the SRAMs through via stacks.

========== ================================ ========= ================= ===================================
layer      shapes                           width     pitch per net     joins
========== ================================ ========= ================= ===================================
Metal1     follow-pins on every row edge    0.44 um   7.56 um           cell rails, via stacks to TopMetal1
Metal5     straps east to west over every   3 um      20 um             the SRAM pins VDD!, VDDARRAY! (to
           SRAM                                                         VDD) and VSS! on Metal4, and
                                                                        TopMetal1 above
TopMetal1  straps north to south over the   5 um      200 um, VDD and   Metal1 and Metal5 below, the chip's
           whole block, the block's supply            VSS alternating   TopMetal2 above
           pins                                       every 100 um
TopMetal2  none                                                         belongs to the chip grid
========== ================================ ========= ================= ===================================

Power estimate
~~~~~~~~~~~~~~

The grid is sized from an estimate of the power at the typical corner (1.2 V,
25 C) under the testbench's workload of four links of back-to-back
minimum-size packets. The sign-off power figure replaces it.

=============== =============================================================== ======
part            basis                                                           mW
=============== =============================================================== ======
clock           8,560 core flops clocked every cycle at 0.038 pJ and 125 MHz,   42
                plus the fe_clk and reg_clk flops
clock gates     about 300 gates                                                 1
logic           87,000 cells, 5% toggling a cycle at 0.01 pJ, and flop data     8
SRAMs           540 pJ a packet for each channel, a packet every 37.5 cycles    7
leakage         below 0.1 mW at 25 C                                            0
total                                                                           58
=============== =============================================================== ======

A flop's clock costs 0.0206 pJ inside (the mean of the kit's rise and fall
entries for the clock pin of ``sg13g2_sdfrbpq_1``), 0.0127 pJ to switch its
pin, wire and tree share (3 x 2.94 fF x 1.2^2 V^2) and about 0.005 pJ in the
tree buffers, 0.038 pJ in all. The 8,900 configuration flops of the
comparators and the sequencer stay gated during the workload. An SRAM access
costs, from the kit's typical Liberty, 68.9 pJ (read) and 80.0 pJ (write) in
an endpoint bank and 36.0 pJ (read) and 42.3 pJ (write) in a capture buffer.
A packet takes one read and one write of its endpoint state and about five
record words written and read, 148.9 + 5 x 78.3 = 540 pJ.

The grid is designed for 100 mW, about 1.7 times the estimate, which is
83 mA on each rail. The bank clear after ``core_rst_n`` writes all 16 banks
at once for 512 cycles, 16 x 80 pJ x 125 MHz = 160 mW for 4.1 us. That is a
short peak within the margin of the strap pitch below.

Strap pitch
~~~~~~~~~~~

The static drop budget is 3% per rail, 36 mV at 1.2 V. The block takes at
most half of it (18 mV) so that the chip grid keeps the other half, since the
drops of the two levels add. The analysis feeds the straps at the crossings
of the chip's TopMetal2 grid that the integration notes give (Power).

The drop is the sum of three parts, for a TopMetal1 pitch S per net and a
TopMetal2 feed pitch P = 200 um per net. The current density J is taken as
twice the average, 2 x 83.3 mA / 3.548 mm2 = 4.70e-8 A/um2, to cover dense
regions. Resistances are the kit's: Metal1 0.135 ohm a square, TopMetal1
0.021 ohm a square, 20 ohm a cut for Via1 to Via4 and 4 ohm for TopVia1.

* Metal1 rail, fed from straps at both ends, carrying a row pair of 7.56 um:
  dV1 = J x 7.56 x (0.135 / 0.44) x S^2 / 8.
* Via stack at each rail and strap crossing, 10 ohm with cut arrays:
  dV2 = J x 7.56 x S x 10.
* TopMetal1 strap of 5 um, collecting a width S, fed every P and allowed a
  full pitch of overhang at the block's edges:
  dV3 = J x S x (0.021 / 5) x P^2 / 2.

========== ========== ========== ========== ============ ======
S (um)     dV1 (mV)   dV2 (mV)   dV3 (mV)   total (mV)   share
========== ========== ========== ========== ============ ======
100        0.14       0.36       0.39       0.89         0.07%
200        0.54       0.71       0.79       2.04         0.17%
400        2.18       1.42       1.58       5.18         0.43%
900        11.03      3.20       3.55       17.78        1.48%
========== ========== ========== ========== ============ ======

The budget alone would allow a pitch of about 900 um. The pitch is set at
200 um so that the Metal5 straps of each bank reach about four straps of each
net, so that the pass-through keeps 27 free tracks between straps, and so
that the power can exceed the design value almost nine times before the block
uses its 18 mV. A capture buffer is the busiest macro. Even at the shortest
packet spacing the bus allows (9.4 cycles), it draws 391.5 pJ / 75 ns =
5.2 mW (4.4 mA), and its ten Metal5 straps of each net add 0.11 mV over a
200 um span.

SRAM clock advance
------------------

Each SRAM is clocked from an early branch of the ``core_clk`` tree, so that
its clock pin sees the edge before the registers that drive its inputs. The
figures below are read from the kit's Liberty for
RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_2P_512x32_c2_bm_bist, at the
slow corner (1.08 V, 125 C) and at the fast corner of the SRAM views (1.32 V,
-55 C). The first entry of each table is for 8 ps of clock and pin slew at
the slow corner (4 ps at the fast corner) and 0.8 fF of load.

=========================================== ============= ============= ============= =============
quantity (ns)                               512x64 slow   512x32 slow   512x64 fast   512x32 fast
=========================================== ============= ============= ============= =============
hold, address, first entry                  0.849         0.849         0.341         0.341
hold, data and mask, first entry            1.051         1.034         0.410         0.396
hold, enables, first entry                  0.37..0.42    0.37..0.42    0.16..0.19    0.16..0.19
hold, data and mask, clock slew 0.192 ns    1.106         1.089
hold, data and mask, clock slew 0.112 ns                                0.434         0.419
setup, address and data, first entry        -0.94..-0.59  -0.92..-0.59
setup, enables, first entry                 up to 0.458   up to 0.458
read access, first entry                    6.417         6.555         2.350         2.387
read access, clock slew 0.192 ns, 5 fF      6.482         6.621
=========================================== ============= ============= ============= =============

Hold rises with the clock slew at the SRAM pin. The tree must keep that slew
at or below 0.19 ns at the slow corner, so the data and mask holds of
1.106 ns (slow) and 0.434 ns (fast) of the 512x64 bank are the ones to cover.

A register on the main branch launches the input, and the SRAM branch reaches
the SRAM an advance A earlier. Let D be the delay of the register branch
after the two branches split and t_cq the shortest clock-to-output of the
launching flop. With 5% OCV (early paths at 0.95, late at 1.05) and a hold
uncertainty u, hold is met when

  0.95 (D + t_cq) >= 1.05 (D - A) + t_hold + u

  A >= (t_hold + u + 0.10 D - 0.95 t_cq) / 1.05

The hold uncertainty u is taken as 60 ps rather than the 40 ps of the
constraints, so that the advance still holds if the hold uncertainty is
raised later without a change to the tree. D is taken as 1.5 ns at the slow corner. A buffer's delay at the
fast corner is 0.47 times its delay at the slow corner (``sg13g2_buf_8`` and
``sg13g2_buf_16`` at moderate slew and load), so D is 0.70 ns there. t_cq of
``sg13g2_sdfrbpq_1`` is 0.272 ns at the slow corner and 0.118 ns at the fast
corner (its first table entry).

* Slow: A >= (1.106 + 0.060 + 0.150 - 0.258) / 1.05 = 1.01 ns.
* Fast: A >= (0.434 + 0.060 + 0.070 - 0.112) / 1.05 = 0.43 ns.

The advance is built as 1.1 ns at the slow corner. Since it is made of the
same buffers, it is 0.47 x 1.1 = 0.52 ns, about 0.5 ns, at the fast corner.
That leaves about 0.1 ns of hold margin at both corners.

The advance costs setup at the SRAM inputs and helps the read path. A
register next to the pins has 8.0 - 1.1 - 0.458 - 0.25 = 6.19 ns to reach the
enable, the worst input, before derates. The read register is clocked 1.1 ns
after the SRAM, which gives 8.0 + 1.1 - 6.621 - 0.25 = 2.23 ns before derates
and the register's setup, against 1.13 ns without the advance.

The D used here must be checked against the built tree. Every extra
nanosecond of D costs 0.1 ns of hold margin, so the 0.1 ns of margin covers D
up to about 2.5 ns at the slow corner.

Scan chains
-----------

Every flop is a scan flop. The chains are stitched by location after a first
placement, and each stays inside one clock domain. The flop counts below are
estimates at ``COMPARATORS`` = 8 and are replaced by the counts of the
stitched netlist.

============================================== =========== ====== ========
unit                                           per channel flops  clock
============================================== =========== ====== ========
``fe_fifo`` write side                         105         420    fe_clk
``fe_fifo`` read side, ``line_decoder``        140         560    core_clk
``packet_assembler`` with 16-word staging      720         2,880  core_clk
``transaction_tracker``                        560         2,240  core_clk
``trigger_match`` (2,048 configuration bits)   2,185       8,740  core_clk
timestamp delivery                             128         512    core_clk
``capture_buffer``                             125         500    core_clk
``trigger_sequencer``                                      820    core_clk
``capture_merger``                                         575    core_clk
``timestamp_counter``                                      64     core_clk
``pass_through``                                           272    core_clk
``reg_block``, bridge core side, clear control             300    core_clk
``reg_bridge`` register side                               110    reg_clk
============================================== =========== ====== ========

================ ======= ======== ======== =====================
domain           flops   chains   length   one load at 25 MHz
================ ======= ======== ======== =====================
``core_clk``     17,463  16       1,092    43.7 us
``fe_clk``       420     1        420      16.8 us
``reg_clk``      110     1        110      4.4 us
================ ======= ======== ======== =====================

The 16 core chains are kept within 10% of each other (the longest at most
1.1 times the shortest). A pattern load takes as long as the longest chain,
1,092 shift cycles. No chain ends on the first stage of a synchronizer.
