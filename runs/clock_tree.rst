Clock tree runs
===============

The clock tree stage takes the placed block (``4_place.def``) to
``5_cts.def``. You repeat it from the repository root with::

    make cts

with the place-and-route command set as ``tools/`` describes. Every run below
used the current placement (24,239 flops, 20 SRAMs), four threads and the
settings of ``flow/config.mk``. The figures come from
``reports/cts_clock.rpt``, which the stage writes with
``flow/clock_report.tcl``. Arrivals in that report are nominal, with the 5%
derate taken out, read late at the slow corner and early at the fast corner.
The SRAM advance is counted against the mean arrival of all ``core_clk``
registers.

Structure
---------

The stage first plans the reset and scan enable trees again on the placed
flops with the scan stage's own script, because placement has moved the flops
since those trees were built (``routing.rst`` gives the figures). It then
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
every 800 um. Run 3 added the new reset and scan enable trees. Run 4 balanced
the channels and the root in one loop. It closed here, but on a floorplan
whose channels differed by more than a step it chased itself up to 11 delay
buffers a chain, so run 5 sets the channel chains first and the root chain
once after them. The netlists of runs 4 and 5 were each proved equal to the
RTL with ``make equiv-cts`` (exit 0, 46 s).

================================== ============= ============= ============= ============= =============
figure                             run 1         run 2         run 3         run 4         run 5
================================== ============= ============= ============= ============= =============
bank clocks                        gate copies   gate copies   gate copies   channel gates channel gates
                                                                             moved         moved
reset and scan enable trees        as placed     as placed     planned again planned again planned again
delay buffers, root / channels     6 / --        1 / --        1 / --        2 / 5 each    2 / 4 or 5
register insertion, slow (ns)      3.02 to 3.15  2.58 to 2.70  2.63 to 2.77  2.75 to 2.96  2.64 to 2.96
register insertion, fast (ns)      1.38 to 1.52  1.18 to 1.32  1.23 to 1.38  1.22 to 1.46  1.17 to 1.46
register spread, slow / fast (ns)  0.125 / 0.137 0.125 / 0.137 0.143 / 0.151 0.205 / 0.238 0.315 / 0.292
SRAM advance, slow (ns),           1.03 / 1.16 / 0.97 / 1.09 / 1.03 / 1.16 / 1.10 / 1.27 / 1.07 / 1.24 /
least / mean / most                1.37          1.29          1.35          1.34          1.31
SRAM advance, fast (ns),           0.54 / 0.59 / 0.39 / 0.47 / 0.43 / 0.51 / 0.41 / 0.58 / 0.40 / 0.56 /
least / mean / most                0.69          0.57          0.62          0.65          0.64
SRAM input hold, slow / fast (ns)  0.113 (both)  0.213 / 0.100 0.202 / 0.100 0.341 / 0.110 0.266 / 0.109
setup WNS core_clk, slow (ns)      +0.33         +0.37         +0.66         +0.50         +0.31
recovery WNS, slow (ns)            +1.19         +1.19         +1.05         +0.99         +0.99
hold WNS core_clk, fast (ns)       +0.10         +0.10         +0.10         +0.10         +0.10
hold buffers, share of cell area   602, 0.25%    877, 0.36%    855, 0.37%    632, 0.28%    658, 0.31%
wall time, peak memory             1.6 min,      2.2 min,      1.2 min,      1.9 min,      1.3 min,
                                   1.8 GB        1.8 GB        1.7 GB        1.8 GB        1.8 GB
================================== ============= ============= ============= ============= =============

Run 1 gave the same hold slack at both corners because the report then read
the worst slack over all corners. The report now times each corner on its own.

Each channel gate clocks 1,965 registers, and 15,852 registers run on the
free clock. In run 5 the banks lead their own registers by 1.08 to 1.16 ns
after four or five delay buffers below each gate, and the free registers arrive 0.05 ns
after the gated ones on the mean. Two capture buffers hang on the net between
the two root delay buffers and lead by 1.08 ns, the other two on an upper net
of the register tree and lead by 1.33 to 1.37 ns. The spread of the registers
grows to 0.3 ns, because the gated registers follow their own delay chains
and channel 3 ends a buffer later than the others. A first try of run 4 put
the tap buffers at the capture buffers' pins, which hung long wires on upper
nets of the tree and spread the free registers over 0.49 ns.

Lines from ``reports/cts_clock.rpt`` of run 5:

.. code-block:: text

   corner slow
     core_clk registers  23712  insertion min 2.641 mean 2.834 max 2.956 ns  spread 0.315 ns
     sram advance min 1.070 mean 1.239 max 1.312 ns
     sram inputs 5744  worst hold slack 0.266 ns  worst setup slack 2.13 ns
   corner fast
     core_clk registers  23712  insertion min 1.166 mean 1.337 max 1.457 ns  spread 0.292 ns
     sram advance min 0.397 mean 0.562 max 0.637 ns
     sram inputs 5744  worst hold slack 0.109 ns  worst setup slack 5.17 ns
   hold buffers 658  area 7555 um2  share 0.31% of 2467089 um2 of cells

The trees of ``fe_clk`` (432 flops) and ``reg_clk`` (95 flops) insert 1.04 ns
and 0.59 ns at the slow corner, with a spread of 27 ps and 3 ps. Note that
the skew report of the timer pairs a capture-buffer read register with the
early SRAM clock and so reads over 1.5 ns for ``core_clk``. The spread of the
registers alone is the figure above.

The register insertion of up to 3.0 ns at the slow corner is above the 1.5 ns that
the derivation in the specification (SRAM clock advance) assumed and the
2.5 ns that its margin covers. The hold repair makes up the difference at the
SRAM inputs, which end at the 0.1 ns margin at the fast corner.

Not checked
-----------

* The figures are from placement estimates. The project's floorplan has not
  reached routing, since global routing does not converge
  (``routing.rst``).
* The figures of run 5 are for one placement. The fast-corner advance of the
  least-leading SRAM (0.40 ns) is below the 0.43 ns that the derivation asks
  for, and the hold repair covers it at that SRAM's inputs.
* Runs 1 and 2 kept the placed reset tree, whose slew report listed 13 pins
  over the 1.5 ns limit (``tree_0_373/A`` at 2.27 ns). With the trees planned
  again, runs 4 and 5 report no slew, capacitance or fanout miss.
