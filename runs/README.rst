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
placement                 Routing runs, run z    +0.12 / 0      -0.28 (1) --        --      2,363,599 59.9%
clock tree                Routing runs, run z    +0.50 / 0      +0.04     --        --      2,458,766 62.3%
global route              Routing runs, run z    +0.40 / 0      +0.09     0         --      2,476,734 62.8%
detailed route, repaired, Routing runs, run z    +0.47 / 0      +0.11     --        0       2,479,613 62.9%
filled and checked
ECO revision on run z     ECO revision           +0.47 / 0      +0.05 (2) --        0       2,481,807 62.9%
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks. (2) With the ECO revision's 60 ps of hold uncertainty.

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run z) and ``layout.png`` (the
routed layout of run z, each unit's cells in its own colour).
