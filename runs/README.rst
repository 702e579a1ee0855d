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
placement                 Routing runs, run cz   -0.49 (1)      -0.29 (1) --        --      2,397,042 60.8%
clock tree                Routing runs, run cz   +0.24 / 0      +0.05     --        --      2,454,522 62.2%
global route              Routing runs, run cz   -0.27 (2)      -0.15 (3) 0         --      2,498,231 63.3%
detailed route, repaired, Routing runs, run cz   +0.10 / 0      +0.03     --        0       2,471,135 62.64%
filled and checked
ECO revision on run cz    ECO runs               -0.12 / -0.12  +0.02 (4) --        0       2,475,281 62.74%
========================= ====================== ============== ========= ========= ======= ========= ======

(1) With ideal clocks. (2) The global routes' estimate, about 0.6 ns under the
extracted figure (Routing runs, fifth round). (3) Hold is not repaired on the
global routes, only after detailed routing (Routing runs, sixth round). (4) With
the ECO revision's 60 ps of hold uncertainty, in the open timer's reading of
the ECO's last round, which reads setup 0.19 ns below sign-off's +0.073 ns
(ECO runs). Run
cz is run cy's netlist with bounded tie groups, scan chains that end outside
synchronizers and a tree of its own for a reset's logic inputs (Routing
runs, eleventh round).

The pictures in this folder are ``placement.png`` (placed cell density, from
the first floorplan), ``congestion.png`` (the global router's gcells over the
reserve, drawn on the clock tree layout of run cz) and ``layout.png`` (the
routed layout of run cz, each unit's cells in its own colour), both written
by ``make congestion-picture route-picture``.
