Run records
===========

Each record in this folder describes runs that decided a setting or showed a
fault, with the figures before and after. The table below gives the last run
of each stage on the current netlist, and the channel experiment of
``routing.rst``, which ran the later stages on a changed floorplan in a
scratch folder. Setup is read at the slow corner and hold at the fast corner.
Up to the clock tree the figures are placement estimates, at global routing
estimates on the global routes, and after detailed routing extracted.

====================== ==================== ============== ========= ========= ======= =========
stage reached          record               setup WNS/TNS  hold WNS  overflow  DRC     cells
                                            (ns)           (ns)      (tracks)  markers (um2)
====================== ==================== ============== ========= ========= ======= =========
synthesis              ``synthesis.rst``    +0.17 / 0      not       --        --      --
                                                           judged
placement              ``placement.rst``    +0.15 / 0      -0.29 (1) --        --      2,387,856
clock tree, run 5      ``clock_tree.rst``   +0.31 / 0      +0.10     --        --      2,467,089
global route, run 5    ``routing.rst``      stopped on     --        199,876   --      2,467,089
                                            overflow                 (2)
channel experiment,    ``routing.rst``      -2.70 / -326   +0.08     0         94 (3)  2,506,817
detailed route
====================== ==================== ============== ========= ========= ======= =========

(1) With ideal clocks.

(2) From a route of the same layout that is allowed to end congested
(``routing.rst``, run j).

(3) All between VDD and VSS on Metal4, where two rows of SRAMs abut. Signal routing ended clean.

The pictures in this folder are ``placement.png`` (placed cell density),
``congestion.png`` (the global router's congested gcells on the clock tree
layout of run 5) and ``layout.png`` (the routed channel experiment).
