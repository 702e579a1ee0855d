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
placement                 Routing runs, run cy   -0.10 (1)      -0.29 (1) --        --      2,387,458 60.5%
clock tree                Routing runs, run cy   +0.15 / 0      +0.05     --        --      2,454,422 62.2%
global route              Routing runs, run cy   -0.98 (2)      -0.32 (3) 0         --      2,480,916 62.9%
detailed route, repaired, Routing runs, run cy   +0.11 / 0      +0.03     --        0       2,460,731 62.37%
filled and checked
ECO revision on run cy    ECO runs               +0.06 / 0      +0.02 (4) --        0       2,466,031 62.51%
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks. (2) The global routes' estimate, about 0.6 ns under the
extracted figure (Routing runs, fifth round). (3) Hold is not repaired on the
global routes, only after detailed routing (Routing runs, sixth round). (4) With
the ECO revision's 60 ps of hold uncertainty, in the open timer's reading of
the ECO's last round. Run cy is run cx's netlist and scripts with shared tie
cells on the SRAMs' constant pins (Routing runs, tenth round).

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run cy) and ``layout.png`` (the
routed layout of run cy, each unit's cells in its own colour), both written
by ``make congestion-picture route-picture``.
