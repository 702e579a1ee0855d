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
synthesis                 Synthesis at the slow  +0.01 / 0      not       --        --      --        --
                          corner                                judged
placement                 Routing runs, run cn   -0.13 (1)      -0.29 (1) --        --      2,408,179 61.0%
clock tree                Routing runs, run cx   +0.22 / 0      +0.05     --        --      2,470,231 62.6%
global route              Routing runs, run cx   -1.04 (2)      -0.15 (3) 0         --      2,500,178 63.4%
detailed route, repaired, Routing runs, run cx   +0.10 / 0      +0.02     --        0       2,485,151 62.99%
filled and checked
ECO revision on run cx    ECO runs               see ECO runs   (4)       --        0       see ECO   --
                                                                                            runs
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks. (2) The global routes' estimate, about 0.6 ns under the
extracted figure (Routing runs, fifth round). (3) Hold is not repaired on the
global routes, only after detailed routing (Routing runs, sixth round). (4) With
the ECO revision's 60 ps of hold uncertainty. Run cx keeps the placement of
run cn and was built from its clock tree stage on with the scripts of
release 1.4 (Routing runs, ninth round).

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run cx) and ``layout.png`` (the
routed layout of run cx, each unit's cells in its own colour), both written
by ``make congestion-picture route-picture``.
