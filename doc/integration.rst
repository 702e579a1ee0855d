Tarazona-USBA integration notes
===============================

``tarazona_usba`` is delivered as one hard block for IHP SG13G2. It is a
rectangle of 2.236 x 3.130 mm with its 20 SRAM macros inside, one supply
pair (VDD and VSS) and signal pins on all four edges. The front ends enter
from the west, the capture stream and the pass-through bus from the south,
and the register port, the trigger and the pass-through exit leave to the
north. The scan ports are on the east edge. The ports and registers are
described in the interface description, and the floorplan, power grid and
scan chains in the specification (Floorplan, Power grid, Scan).

The block is delivered in two revisions, the base layout and an ECO of it.
Both have the same outline, pins, SRAMs, power grid and clock tree, so you
place and feed them in the same way. They differ in two timing constraints
and in a few percent of their cells, as described under Revisions.

Clocks
------

============ ========== ============ ===========================================
clock        period     pin edge     drives
============ ========== ============ ===========================================
``core_clk`` 8.0 ns     south        the core, the FIFO read sides, the SRAMs
``fe_clk``   16.667 ns  west         the write sides of the four front-end FIFOs
``reg_clk``  40 ns      north        the register-port side of the bridge
============ ========== ============ ===========================================

The three clocks are asynchronous to each other, and you need not relate
their phases. Every crossing inside the block goes through a synchronizer,
and the timing of the block assumes no relation. The periods are the fastest
you may apply. ``core_clk`` must not run slower than ``fe_clk``, because the
core side pops one front-end word a cycle where the front end may write one
in every ``fe_clk`` cycle. With both clocks equal, the two pointer
synchronizers keep at most seven of a FIFO's eight words in flight (four
``core_clk`` and three ``fe_clk`` edges), so no word is lost. A slower
``core_clk`` fills the FIFO during a long packet, and a word that finds it
full is dropped with no count and no flag. The block is timed with 0.25 ns of setup and
0.04 ns of hold uncertainty on every clock (0.06 ns of hold uncertainty in
the ECO revision), and the jitter of your clock sources must fit inside them.

In scan shift every clock runs at 40 ns (25 MHz), see Scan.

The ``core_clk`` tree inside the block has an early branch for the SRAM clock
pins, which covers the SRAMs' input hold times (specification, SRAM clock
advance). The advance is part of the block and has no effect at the ports. Do not rebalance or retime the block's tree from outside.

The port budgets below count from the clock edge as it reaches the block's
registers (their mean arrival). The hand-off constraints give the same
budgets against the clock edge at the block's clock pin (see Hand-off
constraints), and the Liberty views carry the insertion delay from the
clock pin to the registers, so your chip-level timing needs no figure from
inside the block.

Resets
------

Each reset pin is active low and asynchronous. You may assert it at any time,
in any order with the others. Inside, each domain that a reset clears
releases it through a two-stage synchronizer on its own clock, and a domain
that only needs to know of a reset samples it as data through a two-stage
synchronizer, so neither the assertion nor the release needs a timing
relation to any clock.

============== ======== ================================================================
reset          minimum  what it does alone
============== ======== ================================================================
``core_rst_n`` 240 ns   Clears everything on ``core_clk`` and the FIFO write sides.
                        Requests on the register port that arrive from assertion
                        until 4 ``reg_clk`` cycles after release complete with
                        ``csr_err`` set, and so does one still unanswered at the
                        third ``reg_clk`` edge after assertion. After release the endpoint
                        banks are cleared in 512 ``core_clk`` cycles, during which no
                        channel can be enabled.
``fe_rst_n``   100 ns   Clears no register. The FIFO write sides write nothing while
                        they see it and send the line state again after it, and the
                        core side discards what it pops. Each channel ends a packet in
                        progress as truncated, commits its open transaction and waits
                        for an idle line before it decodes again. No line event is
                        reported while it waits, not even the change to ``IDLE`` that
                        ends the wait. Words are taken from the third ``fe_clk`` edge
                        after release, and a packet that starts earlier may be lost.
``reg_rst_n``  240 ns   Resets the register port's side of the bridge. A write that it
                        interrupts takes effect at its own address or not at all.
                        Requests complete with ``csr_err`` set until 6 ``reg_clk``
                        cycles after release.
============== ======== ================================================================

Each minimum is six cycles of the slowest clock that must see the reset
(two synchronizer stages and four cycles to clear the logic behind them) at
the rated periods. At slower clocks the six cycles hold, and those clocks
must run while the reset is held. If a clock is stopped during a
reset, hold the reset until that clock has run for six cycles. No port
accepts a transfer while the logic behind it is in reset. ``cap_valid`` and
``trig_out`` stay low while ``core_rst_n`` is asserted.

While ``test_mode`` is high the reset synchronizers are bypassed and
``core_rst_n`` and ``reg_rst_n`` act directly on their flops. This is how the
resets are controlled in scan test. ``fe_rst_n`` is sampled as in functional
mode, so ``fe_clk`` and ``core_clk`` must run while it is held.

Pins and port budgets
---------------------

Every port has a buffer inside the block. The timing of the block assumes
that each input is driven by an ``sg13g2_buf_2`` and that each output drives
20 fF. If your driver is weaker or your load is larger, put a buffer next to
the pin. The transition at each input pin must stay within the block's
maximum transition, which is 1.5 ns in the base revision and 1.0 ns in the
ECO revision. The pin counts and positions along each edge are in the
specification (Floorplan, Pins).

================== ======================================= ====== ========== ======== ========
interface          ports                                   edge   clock      input    output
================== ======================================= ====== ========== ======== ========
front end          ``fe_ch<c>_data``, ``_valid``,          west   fe_clk     7.5 ns
                   ``_line_state`` (c = 0 southmost)
capture stream     ``cap_data``, ``cap_valid``,            south  core_clk   3.8 ns   3.8 ns
                   ``cap_ready``
pass-through entry ``pt_in``                               south  core_clk   4.2 ns
pass-through exit  ``pt_out``                              north  core_clk            4.2 ns
register port      ``csr_*``                               north  reg_clk    16.0 ns  16.0 ns
trigger            ``trig_out``                            north  core_clk            3.1 ns
scan               ``scan_in``, ``scan_out``, ``scan_en``, east   see Scan   40%      40%
                   ``test_mode``
================== ======================================= ====== ========== ======== ========

An input delay is the latest time after the clock edge at which your side
may change the input at the pin. An output delay is the time your side needs
before its own capturing edge, so the block drives each output to its final
value within the period less that delay and less the setup uncertainty (for
``cap_data``, 8.0 - 3.8 - 0.25 = 3.95 ns). The scan ports are budgeted at 40%
of the period of their chain's clock, which is 16 ns in shift. Every minimum
delay is 0 ns. The block holds its own input registers for an input that
changes at the clock edge itself, and its outputs do not change before that
edge.

The clock and reset pins sit with their interfaces: ``core_clk`` and
``core_rst_n`` at the middle of the south edge, ``fe_clk`` and ``fe_rst_n``
on the west edge between channels 1 and 2, ``reg_clk`` and ``reg_rst_n`` on
the north edge beside the register port.

Pass-through bus
----------------

``pt_in[135:0]`` enters at the south edge and leaves as ``pt_out[135:0]`` at
the north edge exactly two ``core_clk`` cycles later. The bus passes through
two register stages and no logic, so each bit comes out as it went in. The
first stage sits beside the south pins, the second beside the north pins, and
the wires between them run over the SRAMs on the east side of the block.

The stages have no reset. After power-up ``pt_out`` is unknown until two
``core_clk`` edges have passed, and ``core_rst_n`` does not affect it. If the
receiving side needs a defined value out of reset, it must qualify the bus
with its own valid signal. In scan shift the two stages are part of the scan
chains, so ``pt_out`` toggles with the shifted data.

Power
-----

The block has one supply pair, VDD and VSS, and no other power domain. Its
supply pins are the TopMetal1 straps that run north to south over the whole
core, in 17 pairs of a VDD and a VSS strap, each 4 um wide and 2 um apart.
The pairs are 80.1 to 149.5 um apart (specification, Power grid). The block
has no ring.

You feed the block from the chip's TopMetal2 grid. Run TopMetal2 lines east to
west across the whole width of the block, VDD and VSS alternating, with at
most 200 um between two lines of one net and with the outermost line of each
net no more than 200 um from the north and south edges. Join every line to
each TopMetal1 strap of its net that it crosses with TopVia2. For example,
VDD lines at y = 100, 300 up to 3,100 um and VSS lines at y = 200, 400 up to
3,000 um meet these rules. The block's grid is derived for this feed pitch
of 200 um per net. The sign-off analysis feeds the straps exactly at the
crossings of this example grid, so its figure includes the drop along a
strap between two of your lines.

The static IR drop budget is 3% of the supply per rail, which is 36 mV at
the typical corner (1.2 V) where the sign-off analysis is run. In a
hierarchy the drops of the levels add, so the budget is shared between them.
The drop of your grid from the supply pads to the crossings and the block's
own drop must together stay within the chip's budget. The block's grid is
derived for at most half of the 3% (18 mV). The sign-off analysis of the
routed base layout (run cz) gives 1.94 mV (0.16%) on VDD and 1.48 mV (0.12%) on
VSS, fed at the crossings. The ECO revision changes no strap, and its own figure is listed
under Revisions.

Routing layers
--------------

The block uses Metal1 to TopMetal1 everywhere inside its outline, and its LEF
obstructs those layers over the whole area. TopMetal2 belongs to the chip
grid. The block places no shape on TopMetal2 or TopVia2, and you should route
no chip signal over the block.

Your TopMetal2 lines over the block must keep the kit's spacing rule for wide
lines (TM2.bR): where a line wider than 5 um runs beside another for more than
50 um, the two must be at least 5 um apart. This holds for supply lines and
rings as well as signals. The grid described under Power meets it with room
to spare, but doubled lines or a ring near the block must be checked.

Scan
----

The block has full scan with 18 chains, and chains never cross clock
domains.

============= ============== =====================
chains        clock          ports
============= ============== =====================
0 to 15       ``core_clk``   ``scan_in[15:0]``, ``scan_out[15:0]``
16            ``fe_clk``     ``scan_in[16]``, ``scan_out[16]``
17            ``reg_clk``    ``scan_in[17]``, ``scan_out[17]``
============= ============== =====================

To shift, hold ``test_mode`` and ``scan_en`` high and run all three clocks at
40 ns (25 MHz). While ``scan_en`` is high every clock gate is open and the
SRAMs are disabled. Hold the three resets high during shift and capture.
Capture cycles run at the same 40 ns, slower than functional timing. The
chains and their lengths in the stitched netlist are listed below, 24,312
flops in all. The order of the flops in each chain can be read from the
delivered netlist.

========================================= ============ ==========
chain (``scan_in[n]`` to ``scan_out[n]``) clock        flops
========================================= ============ ==========
0, 2, 4, 6, 8, 9, 11, 13, 15              ``core_clk`` 1,487 each
1, 3, 5, 7, 10, 12, 14                    ``core_clk`` 1,486 each
16                                        ``fe_clk``   432
17                                        ``reg_clk``  95
========================================= ============ ==========

In functional operation tie ``scan_en`` and ``test_mode`` low and
``scan_in`` to any fixed value. ``scan_out`` then carries no meaning.

Hand-off views
--------------

The views below are delivered with the layout of each revision. The flow
builds all of them from the routed layout that the sign-off run judges. The
README gives each revision's sign-off verdict and the commit it comes from.

============= ====================================== ========================================
view          content                                 per
============= ====================================== ========================================
GDS           the block, merged with the cells and   one
              SRAM layouts
LEF           outline, pins, TopMetal1 supply pins,  one
              obstructions on Metal1 to TopMetal1
Liberty       timing model of the ports              corner: slow (1.08 V, 125 C), typical
                                                     (1.2 V, 25 C), fast (1.32 V, -40 C)
netlist       final Verilog netlist, scan chains     one
              stitched, SRAMs as macros
SPEF          parasitics of the final layout         corner: capacitance times 1.12 at slow,
                                                     nominal at typical, times 0.88 at fast
SDC           the block's constraints against its    mode and corner: functional (``func``)
              clock pins                             and scan shift (``shift``), each at slow
                                                     and fast
============= ====================================== ========================================

The files are named ``tarazona_usba.gds``, ``.lef`` and ``.v``,
``tarazona_usba_<corner>.lib`` and ``.spef``, and
``tarazona_usba_<mode>_<corner>.sdc``. No SDC is written for the typical
corner, because the flow loads only the slow and fast corners.

Each Liberty view contains the clock insertion delay to the port registers
and no driving cell at the inputs, so your own drivers apply. The kit's SRAM
views at the fast corner are characterized at -55 C, and the block's fast
views combine them with the cells at -40 C. The kit carries one extraction
model, so every corner's SPEF holds the same nominal extraction and the
corners differ only in the capacitance unit (``*C_UNIT``), 1.12 pF at slow
and 0.88 pF at fast, which is how the sign-off run scales its corners.
Resistance is nominal at every corner. Each corner's Liberty view is timed on
that corner's SPEF.

Both revisions are built by ``make views``. For the ECO revision the
variables ``VIEW_DEF``, ``VIEW_SPEF``, ``VIEW_NETLIST`` and ``VIEW_GDS`` name
its routed layout, ``VIEW_CONSTRAINTS`` its constraints folder and
``VIEWS_DIR`` the folder that receives the views.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints give each port delay against a register near
the mean clock arrival inside the block (a reference pin). The hand-off SDC
files restate every such delay as a plain number against the clock edge at
the block's clock pin, and they name no pin inside the block. Each delay is
moved by the clock's arrival at its reference register:

================ ======= ========================================
delay            moved   by the arrival at the reference register
================ ======= ========================================
input ``-max``   up      late
input ``-min``   up      early
output ``-max``  down    early
output ``-min``  down    late
================ ======= ========================================

The early and late arrivals are those of the timer at that corner, with the
5% on-chip variation of the block, so each corner has its own file. For
example, ``cap_ready`` has a budget of 3.8 ns, which becomes
``-max 7.9330`` in ``tarazona_usba_func_slow.sdc``. Output minimum delays
become negative.

============ ========================= =========================
clock        slow, early / late (ns)   fast, early / late (ns)
============ ========================= =========================
``core_clk`` 3.668 / 4.133             1.645 / 1.871
``fe_clk``   0.769 / 0.877             0.334 / 0.387
``reg_clk``  0.642 / 0.736             0.296 / 0.346
============ ========================= =========================

The table gives the arrivals of the base revision (run cz), which are the
same in both modes. On run ch, timed on the routed netlist, the hand-off
files gave the same input slack as the block's own constraints, within
0.1 ps. Output slack was lower by the reconvergence credit that the block's
timing gives between a launching register and the reference register, which
was 17 to 290 ps on the ports compared. That credit does not exist at the
chip, where your capturing register is on your own tree.

Everything else is kept as the block is timed: the clocks on their pins,
propagated, with their uncertainty, the derates, the driving cell at each
input, the load at each output, the maximum transition, case analysis on
the scan and reset pins, and the crossing and reset bounds
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``),
which name only clocks and ports. An exception that names a pin, cell or net
inside the block is timed inside it, so it is left out, with a comment in
its place. The current constraints have none.

Revisions
---------

The ECO revision is made from the routed base layout. It keeps the GDS
outline, the pins, the SRAMs and their placement, the power grid and the
clock tree, and it adds no flop. At most 3% of the instances are added,
resized or moved. Its netlist must be proved equivalent to the base netlist
before it is delivered.

================================== ============= ===============
constraint                         base          ECO
================================== ============= ===============
hold uncertainty, slow and fast    0.04 ns       0.06 ns
maximum transition on data nets,   1.5 ns        1.0 ns
slow and fast
================================== ============= ===============

Everything else in this document holds for both revisions. The figures are
those of the release run's whole sign-off runs, on run cz and on the ECO
revision built on it. Each revision's hand-off SDC files carry its own
arrivals.

====================================== ========================= =========================
figure                                 base (run cz)             ECO
====================================== ========================= =========================
worst setup slack, slow corner         +0.235 ns                 +0.073 ns
worst hold slack, every corner         +0.058 ns (40 ps)         +0.045 ns (60 ps)
worst hold path                        into ``u_timestamp``      into ``u_timestamp``
                                       (``time_ch1[30]``)        (``time_ch1[35]``)
pins over the maximum transition       none over 1.5 ns          none over 1.0 ns
instances added, resized or moved      reference                 305, 312, 2 (0.52%)
flops added                            reference                 0
equivalence                            proved against the RTL    proved against the RTL,
                                                                 frozen logic of the base
static IR drop, typical corner         1.94 mV VDD, 1.48 mV VSS  1.90 mV VDD, 1.48 mV VSS
``core_clk`` arrival at the reference  3.668 / 4.133 ns          the ECO's SDC files
register, slow, early / late
====================================== ========================= =========================
