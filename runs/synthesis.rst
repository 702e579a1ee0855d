Synthesis at the slow corner
============================

``tarazona_usba`` was synthesized flat with ``make synth`` at the slow corner
(1.08 V, 125 C) against ``constraints/func.sdc``, with the wires taken from the
kit's technology and cell LEF. The netlist was proved equal to the RTL with
``make equiv``, and the constraints of both modes were checked on it with
``make sdc-check`` and with ``check_setup`` in OpenROAD. The tool versions and
the log lines behind this record are in ``tools/``.

The RTL was still being edited during these runs. Every figure below comes
from one copy of ``rtl/``, taken after no file had changed for ten minutes.
Earlier copies gave between 97,000 and 100,000 cells at ``COMPARATORS`` = 8,
so you should repeat the runs once the RTL is frozen.

Results at COMPARATORS = 8
--------------------------

================================================== ====================
figure                                             value
================================================== ====================
cells, all                                         82,966
buffers and ties                                   4,876
logic cells (buffers and ties aside)               78,090
registers                                          22,101
clock gates, all instantiated in the RTL           358
SRAM macros                                        20
area, all cells                                    4.677 mm2
area, SRAM macros                                  3.004 mm2
setup slack of core_clk, layout estimate           +0.17 ns
worst setup slack, fan-out wires, before repair    -1.79 ns
nets over the 1.5 ns slew limit, unbuffered        169
equivalence with the RTL                           proved (exit 0)
================================================== ====================

The layout estimate is the one that synthesis optimizes against. It counts
drivers as sized and large nets as buffered. The second slack times the
netlist as it is written, with ideal clocks and no repair.

Cell count against the plan
---------------------------

The specification plans about 105,000 cells at ``COMPARATORS`` = 8. This RTL
gives 82,966, which is 21% fewer. Each comparator adds about 3,200 cells over
the four channels, and no value from 2 to 10 reaches the plan. The nearest is
10, at 89,915 cells (14% fewer). At this rate about 15 comparators would be
needed, which is outside the allowed range.

``COMPARATORS`` was then set to 10, the value in range nearest the plan. With
the RTL of commit 5a57a3f it gives 89,852 cells, 24,239 of them registers,
and 4.829 mm2 of cell area with the SRAMs. At ten comparators the outline sits
at the 7 mm2 limit and the placement projects 62.3% utilization after the
clock tree (runs/placement.rst, run 12), so a larger value would not fit the
outline even if the range allowed it. The design is 14% under the planned
105,000 cells with the parameter at its top, and no logic was added to reach
a size.

The RTL of this release (commit cea5fb2, with a second clock gate per channel
for the banks) gave 90,320 cells, 24,312 of them registers, with the
estimate of the layout meeting the 8 ns clock by 0.02 ns
(the synthesis log). With the clock crossings bounded by the shorter of the
two periods (release 1.1), the same RTL gives 90,197 cells, 24,312 of them
registers, and meets the clock by 0.008 ns in the estimate. The sign-off command counts 90,300
cells in the same netlist.

=========== ======== =========== ========= =========== ========== ============
COMPARATORS cells    logic cells registers clock gates area (mm2) slack (ns)
=========== ======== =========== ========= =========== ========== ============
2           64,096   59,875      15,717    166         4.223      +0.31
3           67,069   62,884      16,781    198         4.299      +0.32
4           70,350   65,581      17,845    230         4.376      +0.40
5           73,354   68,553      18,909    262         4.452      +0.34
6           76,904   71,680      19,973    294         4.530      +0.32
7           80,017   75,048      21,037    326         4.605      +0.32
8           82,966   78,090      22,101    358         4.677      +0.17
9           86,820   82,132      23,173    398         4.756      +0.004
10          89,915   84,875      24,237    430         4.832      +0.02
=========== ======== =========== ========= =========== ========== ============

The slack column is the layout estimate of core_clk. It falls to a few
picoseconds at 9 and 10, so a larger ``COMPARATORS`` leaves no margin for the
layout.

Worst paths
-----------

With fan-out wires and ideal clocks, the worst setup paths at the slow corner
are in the unstuffing stage of the line decoder and in the pointer logic of
the capture buffer. The total negative slack is -308 ns.

======================================================== ======== ========
endpoint                                                 cells    slack
======================================================== ======== ========
``g_channel[3].u_line_decoder.unstuffed_bits[4]``        27       -1.79 ns
``g_channel[1].u_line_decoder.dec_status[1]``            26       -1.64 ns
``g_channel[3].u_capture_buffer.write_pointer[4]``       32       -1.61 ns
``g_channel[3].u_capture_buffer.commit_pointer[1]``      32       -1.47 ns
======================================================== ======== ========

The first path starts at ``g_channel[3].u_line_decoder.nrzi_valid`` and
arrives at 9.34 ns against 7.55 ns required. Under the layout estimate the
latest path runs from ``g_channel[2].u_packet_assembler.read_slot[0]`` to
``g_channel[2].u_capture_buffer.lost_count[9]`` and arrives at 7.36 ns against
7.53 ns. Both units are worth another pipeline look before the layout, because
repair in the router will have little margin to work with.

Constraint checks
-----------------

The early sign-off run passed every check that it runs, in both modes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  constrained  19 of 19 items passed, 120 s
   PASS  exceptions   3 of 3 items passed, 120 s
   PASS  sdc          24 of 24 items passed, 120 s

``check_setup`` in OpenROAD is clean in the shift mode. In the functional
mode it prints:

.. code-block:: text

   Warning: There are 3 input ports missing set_input_delay.
     core_rst_n
     fe_rst_n
     reg_rst_n
   Warning: There is 1 unconstrained endpoint.
     u_fe_seen.first_stage$_DFF_PP0_/D

Both are expected. The three resets are asynchronous inputs and have no input
delay on purpose. ``u_fe_seen`` samples ``fe_rst_n`` as data through
``sync_2ff``, and its first stage is bounded by the reset's ``set_max_delay``
of 8.0 ns (``report_checks`` shows 7.79 ns of slack against it). Note that
``check_setup`` counts only paths launched by a clock, so it lists this
endpoint although the bound applies. The sign-off ``constrained`` check
accepts the bound.

Shift mode fix
~~~~~~~~~~~~~~

In the first shift-mode check, ``check_setup`` listed four unconstrained
endpoints, ``g_channel[0..3].u_transaction_tracker.fe_seen``. In shift,
``test_mode`` bypasses every ``reset_sync``, so ``fe_rst_n`` reached these
data pins straight from a port with no clock. The shift constraints now hold
all three resets released by case analysis, as the tester does while it
shifts. The functional-mode bounds on the resets are unchanged.

The first synthesis also ran without the reset inputs named, and took all
three resets as asserted at power-up. ``synth.tcl`` now names them.

============================================== ============== ========
item                                           before         after
============================================== ============== ========
unconstrained endpoints, shift mode            4              0
reset inputs named for synthesis               none           3
============================================== ============== ========

Register block read copies
--------------------------

Commit 38e2ff0 gives the register block registered copies of CONTROL,
STATUS and LOST (73 flops). Synthesis of that RTL at ``COMPARATORS`` = 10
reports::

    90135 cells, 24312 of them registers, area 4835372.1; the clock of 8.00 ns is met with 0.02 ns to spare

against 89,852 cells and 24,239 registers before. The latest path of the
estimate runs from ``g_channel[1].u_packet_assembler.time_previous[2]`` to
``stamp[63]``.

Not checked
-----------

* Hold was not judged. At ideal clocks the SRAM data inputs miss hold by up
  to 0.76 ns (for example ``g_channel[0].u_capture_buffer.u_memory.u_macro``
  pin ``A_DIN[17]``). The early SRAM clock branch in the layout is meant to
  cover this.
* The synchronized core reset drives 10,925 pins through one buffer, and 288
  nets drive many register pins. They are left to be buffered in the layout.
  Until then, static timing of this netlist shows slew-driven misses of over
  100 ns on them, which were not analyzed further.
* The equivalence check runs with ``scan_en`` held at 0 and the SRAMs compared
  at their pins. Glitches on clocks and resets are not looked for, because
  the three clocks are asynchronous. The netlist has no scan yet.
* Synthesis reported a selection ahead of a reset or synchronizer input that
  it built from gates and that could glitch if its select and data changed
  together. The likely source is the ``test_mode`` bypass in ``reset_sync``,
  whose select is static in both modes. It was not traced further.
* The fast corner was not run.
