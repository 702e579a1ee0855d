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
placement                 Routing runs, run s    +0.32 / 0      -0.29 (1) --        --      2,379,391 60.3%
clock tree                Routing runs, run s    +0.76 / 0      +0.05     --        --      2,454,411 62.2%
global route              Routing runs, run s    -1.24 / -6.1   +0.02     0         --      2,508,961 63.6%
detailed route, repaired, Routing runs, run s    -1.64 / -4.95  +0.10     --        0       2,529,687 64.1%
filled and checked
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks.

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run s) and ``layout.png`` (the
routed layout of run s).
