Clock tree runs
===============

The clock tree stage takes the placed block (``4_place.def``) to
``5_cts.def``. You repeat it from the repository root with::

    make cts

with the place-and-route command set as ``tools/`` describes. Runs 1 to 5
used a placement of the first floorplan, before the shelf channels, and run l
is the clock tree stage of run l in Routing runs, on the current floorplan.
Every run had 24,239 flops and 20 SRAMs and used four threads and the
settings of ``flow/config.mk`` of its time. The figures come from
``reports/cts_clock.rpt``, which the stage writes with
``flow/clock_report.tcl``. Arrivals in that report are nominal, with the 5%
derate taken out, read late at the slow corner and early at the fast corner.
The SRAM advance is counted against the mean arrival of all ``core_clk``
registers.

Structure
---------

The reset and scan enable trees are built before this stage. The placement
stage (``flow/place.tcl``) plans them again on the placed flops right after
global placement, and the clock tree stage keeps them as built. The stage
takes all 24 SRAM clock pins off the clock and lets the tree builder clock
every register and clock gate of the three clocks, in clusters of eight at
most.

The 16 endpoint banks are clocked through their channel's clock gate, and the
four capture buffers from the free clock, so the two get their advance in
different ways:

* The four channel gates move onto an early branch of their own from the
  ``core_clk`` port (``sram_clock_<n>``). Each gate drives its four banks
  over one buffer (``bank_clock_<c>``), and its registers over the tree that
  the tree builder made below it, behind a few delay buffers
  (``channel_delay_<c>_<n>``). Delay buffers are added there until the banks
  lead their own registers by 1.1 ns at the slow corner, and at the root of
  the register tree (``register_delay_<n>``) until the free registers arrive
  with the gated ones.
* Each capture buffer hangs on the register tree itself, on the first net up
  from a nearby free branch that the clock reaches at least 1.1 ns before the
  free registers. A tap buffer beside that net's driver (``capture_tap_<n>``)
  feeds a short branch to the macro (``capture_clock_<n>``), so that the
  tree's net carries no long wire.

No buffer is added between a clock source and an SRAM to make it later.

Runs
----

Runs 1 to 3 gave each bank a copy of its channel gate beside its clock pin
and hung all 24 SRAM clock pins on one early branch from the port. The
equivalence check of run 2's netlist found no partner for the 16 copies and
ended with no answer (exit 2), also with copies of clock gates allowed, so
runs 4 and 5 move the channel gates themselves and add only buffers. Run 1
built the early branch from ``sg13g2_buf_8`` every 400 um, which needed six
delay buffers ahead of the registers. The later runs use ``sg13g2_buf_16``
every 800 um. Run 3 planned the reset and scan enable trees again in this
stage, and run l has them from the placement stage instead, so that repair
at placement already times the final trees. Run 4 balanced the channels and
the root in one loop. It closed here, but on a floorplan
whose channels differed by more than a step it chased itself up to 11 delay
buffers a chain, so run 5 sets the channel chains first and the root chain
once after them. The netlists of runs 4 and 5 were each proved equal to the
RTL with ``make equiv-cts`` (exit 0, 46 s).

================================== ============= ============= ============= ============= ============= =============
figure                             run 1         run 2         run 3         run 4         run 5         run l
================================== ============= ============= ============= ============= ============= =============
bank clocks                        gate copies   gate copies   gate copies   channel gates channel gates channel gates
                                                                             moved         moved         moved
reset and scan enable trees        as placed     as placed     planned again planned again planned again at placement
delay buffers, root / channels     6 / --        1 / --        1 / --        2 / 5 each    2 / 4 or 5    1 / 4 or 5
register insertion, slow (ns)      3.02 to 3.15  2.58 to 2.70  2.63 to 2.77  2.75 to 2.96  2.64 to 2.96  2.69 to 2.98
register insertion, fast (ns)      1.38 to 1.52  1.18 to 1.32  1.23 to 1.38  1.22 to 1.46  1.17 to 1.46  1.21 to 1.42
register spread, slow / fast (ns)  0.125 / 0.137 0.125 / 0.137 0.143 / 0.151 0.205 / 0.238 0.315 / 0.292 0.291 / 0.209
SRAM advance, slow (ns),           1.03 / 1.16 / 0.97 / 1.09 / 1.03 / 1.16 / 1.10 / 1.27 / 1.07 / 1.24 / 1.05 / 1.18 /
least / mean / most                1.37          1.29          1.35          1.34          1.31          1.30
SRAM advance, fast (ns),           0.54 / 0.59 / 0.39 / 0.47 / 0.43 / 0.51 / 0.41 / 0.58 / 0.40 / 0.56 / 0.43 / 0.50 /
least / mean / most                0.69          0.57          0.62          0.65          0.64          0.56
SRAM input hold, slow / fast (ns)  0.113 (both)  0.213 / 0.100 0.202 / 0.100 0.341 / 0.110 0.266 / 0.109 0.311 / 0.117
setup WNS core_clk, slow (ns)      +0.33         +0.37         +0.66         +0.50         +0.31         +0.43
recovery WNS, slow (ns)            +1.19         +1.19         +1.05         +0.99         +0.99         +0.73
hold WNS core_clk, fast (ns)       +0.10         +0.10         +0.10         +0.10         +0.10         +0.10
hold buffers, share of cell area   602, 0.25%    877, 0.36%    855, 0.37%    632, 0.28%    658, 0.31%    731, 0.31%
wall time, peak memory             1.6 min,      2.2 min,      1.2 min,      1.9 min,      1.3 min,      1.5 min (1),
                                   1.8 GB        1.8 GB        1.7 GB        1.8 GB        1.8 GB        1.8 GB
================================== ============= ============= ============= ============= ============= =============

(1) The tool's own step times, without reading the design.

Run 1 gave the same hold slack at both corners because the report then read
the worst slack over all corners. The report now times each corner on its own.

Each channel gate clocks 1,965 registers, and 15,852 registers run on the
free clock. In run l the banks lead their own registers by 1.14 to 1.15 ns
after four or five delay buffers below each gate, and the free registers
arrive 0.06 ns after the gated ones on the mean. The capture buffers of
channels 0 and 2 hang on one net of the register tree and lead by 1.07 and
1.08 ns, those of channels 1 and 3 on another and lead by 1.05 and 1.07 ns.
The spread of the registers stays near 0.3 ns, because the gated registers
follow their own delay chains. The registers of channel 0 arrive at 2.93 ns
and those of the other channels at 2.75 to 2.79 ns. A first try of run 4 put
the tap buffers at the capture buffers' pins, which hung long wires on upper
nets of the tree and spread the free registers over 0.49 ns.

Lines from ``reports/cts_clock.rpt`` of run l:

.. code-block:: text

   corner slow
     core_clk registers  23712  insertion min 2.689 mean 2.860 max 2.980 ns  spread 0.291 ns
     sram advance min 1.051 mean 1.176 max 1.302 ns
     sram inputs 5744  worst hold slack 0.311 ns  worst setup slack 2.676 ns
   corner fast
     core_clk registers  23712  insertion min 1.206 mean 1.319 max 1.415 ns  spread 0.209 ns
     sram advance min 0.432 mean 0.495 max 0.557 ns
     sram inputs 5744  worst hold slack 0.117 ns  worst setup slack 5.591 ns
   hold buffers 731  area 7715 um2  share 0.31% of 2457608 um2 of cells

The trees of ``fe_clk`` (432 flops) and ``reg_clk`` (95 flops) insert 1.03 ns
and 0.52 ns at the slow corner, with a spread of 18 ps and 3 ps. Note that
the skew report of the timer pairs a register with the clock pin of a channel
gate, which sits on the early branch, and so reads 2.37 ns for ``core_clk``.
The spread of the registers alone is the figure above.

The register insertion of up to 3.0 ns at the slow corner is above the
1.5 ns that the derivation in the specification (SRAM clock advance) assumed
and the 2.5 ns that its margin covers. The hold repair makes up the
difference at the SRAM inputs, which end at the 0.1 ns margin at the fast
corner.

After routing
-------------

The routing stages keep the SRAM clock branches and the delay chains as
built. They repair hold again, to 0.1 ns on the global routes and to 0.05 ns
on the extracted wires. The same report on the final layout of run l
(``reports/droute_clock.rpt``) reads:

==================================== =====================
figure                               run l, routed
==================================== =====================
register insertion, slow (ns)        2.75 to 3.28
register spread, slow / fast (ns)    0.528 / 0.314
SRAM advance, slow (ns),             1.04 / 1.30 / 1.47
least / mean / most
SRAM advance, fast (ns),             0.40 / 0.56 / 0.65
least / mean / most
SRAM input hold, slow / fast (ns)    0.371 / 0.173
hold buffers, share of cell area     3,002, 1.42%
==================================== =====================

On the extracted wires the register spread grows to 0.53 ns at the slow
corner and the least-leading SRAM leads by only 0.40 ns at the fast corner,
below the 0.43 ns that the derivation asks for. The hold repair after routing
covers it, and the SRAM inputs keep 0.17 ns of hold slack at the fast
corner.

Not checked
-----------

* The figures of the run table are placement estimates. Only the routed
  figures above come from extracted wires, and those are from the nominal
  extraction at every corner.
* The clock tree netlist of run l was not proved equal to the RTL on its
  own. The routed netlist, which contains the tree, was (Routing runs).
* Runs 1 and 2 kept the placed reset tree, whose slew report listed 13 pins
  over the 1.5 ns limit (``tree_0_373/A`` at 2.27 ns). With the trees planned
  again, runs 4, 5 and l report no slew, capacitance or fanout miss at this
  stage.
