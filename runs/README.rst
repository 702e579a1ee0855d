Run records
===========

Each record in this folder describes runs that decided a setting or showed a
fault, with the figures before and after. The table below gives the last run
of each stage on the current netlist and floorplan. Setup is read at the slow
corner and hold at the fast corner. Up to the clock tree the figures are
placement estimates, at global routing estimates on the global routes, and
after detailed routing extracted. Utilization is the cell area over the
3,945,207 um2 of core outside the SRAMs.

========================= ====================== ============== ========= ========= ======= ========= ======
stage reached             record                 setup WNS/TNS  hold WNS  overflow  DRC     cells     util
                                                 (ns)           (ns)      (tracks)  markers (um2)
========================= ====================== ============== ========= ========= ======= ========= ======
synthesis                 Synthesis at the slow  +0.02 / 0      not       --        --      --        --
                          corner                                judged
placement                 Routing runs, run aj   +0.15 / 0      -0.28 (1) --        --      2,378,989 60.3%
clock tree                Routing runs, run aj   +0.34 / 0      +0.05     --        --      2,449,144 62.1%
global route              Routing runs, run aj   +0.00 / 0      +0.06     0         --      2,472,655 62.7%
detailed route, repaired, Routing runs, run aj   +0.27 / 0      +0.10     --        0       2,477,768 62.8%
filled and checked
ECO revision on run aj    ECO runs               +0.29 / 0      +0.08 (2) --        0       2,482,139 62.9%
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks. (2) With the ECO revision's 60 ps of hold uncertainty.

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run aj) and ``layout.png`` (the
routed layout of run aj, each unit's cells in its own colour).
