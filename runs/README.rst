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
placement                 Routing runs, run r    +0.16 / 0      -0.29 (1) --        --      2,380,547 60.3%
clock tree                Routing runs, run r    +0.77 / 0      +0.05     --        --      2,448,266 62.1%
global route              Routing runs, run r    -0.54 / -6.5   -0.08     0         --      2,504,102 63.5%
detailed route, repaired, Routing runs, run r    -1.13 / -1.8   +0.08     --        0       2,509,618 63.6%
filled and checked
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks.

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run r) and ``layout.png`` (the
routed layout of run r).
