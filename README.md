# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block, each unit's cells in its own colour](runs/layout.png)

Release 1.0 is declared at commit 572e948. `make signoff` rebuilt both
revisions from a clean clone and signed them off with `--record`: the base's
layout, views and sign-off run at commit c72b00c, whose flow and
constraints 572e948 keeps, and the ECO stage on at 572e948 (runs/signoff.rst).
Later commits change only documents, records and one script comment. The
block is **not signed off**, because neither whole sign-off run ends in
SIGNOFF PASS:

- Base revision (run aj): SIGNOFF OPEN with 28 checks passed, DRC, LVS,
  electrical, slack, IR, gate-level simulation, RTL comparison and
  equivalence among them. Setup meets by +0.219 ns and hold by +0.110 ns in
  both modes at every corner. The one open check is the mutant score, 25 of
  30 against 26, after three sets of better tests; the five survivors change
  nothing that the ports show (signoff/pending).
- ECO revision: built on run aj by its script, 583 of 117,989 instances
  touched (0.49%), no flop added, the clock tree untouched, proved equivalent
  to the RTL. Its whole sign-off run ends in SIGNOFF FAIL with 27 checks
  passed, frozen, equivalence, DRC, LVS and IR among them, setup +0.244 ns and
  hold +0.086 ns with 60 ps. Electrical stays open on 3 slow-corner and 2
  typical-corner pins over 1.0 ns (worst 1.41 ns), all at buffers that the
  ECO added on either side of an SRAM row, and mutants as for the base. Its
  faults check could not run because the disk was full, and passed when run
  alone afterwards.
- The project's own checks pass on the base: utilization 62.80%, hold
  buffers 1.12% of the cell area, outline, TopMetal2, scan shift through all
  18 chains and the four-state reset simulation.

## Targets

Layout figures come from run aj of the routing record (runs/routing.rst) and
ECO figures from the ECO revision built on it (runs/eco.rst). Sign-off
figures come from the release run's two whole sign-off runs (runs/signoff.rst,
recorded in runs/signoff.csv). Timing up to the clock tree is a placement
estimate.

| target | specification (base / ECO) | base revision | ECO revision | source |
|---|---|---|---|---|
| core_clk, slow corner | 8.0 ns, 0.25 ns setup uncertainty | +0.219 ns in sign-off, +0.27 ns in the flow | +0.244 ns in sign-off | runs/signoff.rst |
| hold uncertainty, slow and fast | 40 ps / 60 ps | +0.110 ns, every mode and corner | +0.086 ns with 60 ps | runs/signoff.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | met at every pin and corner; a buffer at every port | **3 pins over 1.0 ns** at the slow corner (worst 1.41 ns), 2 at the typical, none at the fast; every port buffered | runs/signoff.rst |
| hold buffers | under 2% of cell area | 1.12% (own checks) | 1.12% (ECO count) | runs/routing.rst, runs/eco.rst |
| ECO changes | at most 3% of instances, no flop | -- | 583 of 117,989 instances (0.49%), no flop, clock tree untouched | runs/eco.rst |
| SRAM clock advance | about 1.1 ns slow, 0.5 ns fast | 1.09 to 1.56 ns slow, 0.52 to 0.77 ns fast; SRAM inputs keep 0.36 / 0.26 ns of hold slack | frozen | runs/routing.rst |
| front-end input delay | 7.5 ns of 16.667 ns | met in sign-off | met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | met in sign-off | met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off; 2 cycles in the bench | met in sign-off | runs/signoff.rst |
| register port | 16 ns | met in sign-off | met in sign-off | |
| trigger output | 3.1 ns | met in sign-off | met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles; RTL assertion, the fault entry fails at 9 | same RTL | tests/faults |
| static IR drop | 3% per rail | 1.50 mV (0.12%) on VDD, 1.53 mV (0.13%) on VSS, fed at the chip grid's TopMetal2 crossings | 1.50 mV (0.12%) on VDD, 1.51 mV (0.13%) on VSS | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2,236.32 x 3,129.84 um, 6.999 mm2, 1.3995 | same | own checks |
| utilization | 62% routed (within 1%) | 62.80% routed | 62.92% | own checks, runs/eco.rst |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna; kit DRC and LVS pass | 0 router markers; kit DRC and LVS pass | runs/signoff.rst |
| mutants | 26 of 30 over all modules | **25 of 30** (control draw 18 of 20 passes) | same RTL and bench | runs/signoff.rst |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | same RTL | bench run workload |
| size | about 105,000 cells | 90,320 cells at COMPARATORS = 10, the top of its range | same | runs/synthesis.rst |

## Using it

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, and the team tools listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

The test command, which CI runs, is:

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), synthesis and the layout flow through detailed routing,
the sign-off command's early check on the placed design, its macro, supply,
placement and crossing checks on the routed layout, the equivalence proof of
the routed netlist against the RTL, the floorplan and scan check, the cell
area by class, and the slack of each stage against `signoff/pending`.

`make signoff` rebuilds the base to GDS and its hand-off views, makes the
whole sign-off run with `--record`, runs the project's own checks, then
builds the ECO revision on the base's database with its GDS, views, instance
count and equivalence proof, and makes the ECO's whole sign-off run. It runs
outside CI and took 2 hours on this machine for the release.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place place-picture floorplan-check` | layout through placement, picture and check |
| `make cts`, `make groute`, `make route`, `make gds views` | later layout stages and the hand-off views |
| `make area-report`, `make closure-report` | cell area by class after each stage, and the base against the ECO's limits |
| `make eco eco-gds eco-views eco-count equiv-eco` | the ECO revision, its GDS and views, instances touched, equivalence |
| `make scan-sim`, `make xprop-sim`, `make own-checks` | scan shift through every chain, four-state reset simulation, outline, utilization, hold-buffer share and layer checks |
| `make eco-scan-sim eco-xprop-sim eco-own-checks eco-compare-layout` | the same checks on the ECO revision, and its SRAM places and supply wires against the base's |
| `make rc-correlation`, `make rc-fit` | the flow's parasitics against a sign-off run's, and the estimates' wire values fitted to them |
| `make disk-check` | free space for a whole sign-off run, which `make signoff` checks first |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | unit tests of the Python reference model |

Pass no `THREADS` to a make call on an existing layout: the thread count is
part of every stage's content key, so another value reruns the flow.

## Documents

- doc/plan.rst: the specification, with clocks, records, transactions, registers, unit interfaces, floorplan, power grid, SRAM clock advance and scan
- doc/interface.rst: ports, register map and what happens where requests meet
- doc/integration.rst: notes for the chip team on both revisions
- doc/verification.rst: the verification plan
- doc/models.rst: the Murphi models
- doc/design_review.rst: review findings and what covers each
- runs/: synthesis, placement, clock tree, routing, ECO and sign-off records

## Open

- Mutants: 25 of 30 caught against 26 needed, in both revisions' runs. Three looks at the survivors (the power_on run, the test_mode run, and traces of every output in every cycle of all runs) caught 3 of the 8 earlier survivors; the five left change nothing that the ports show in any sequence that the specification allows (doc/verification.rst, signoff/pending).
- ECO revision, slew: 3 pins over 1.0 ns at the slow corner and 2 at the typical corner, at the inputs of buffers that the ECO adds on either side of an SRAM row; the routed hop over the macro is longer than the global route that repair timed. Repair on the base's sign-off parasitics, a third round and a fifth of each limit in hand each moved the misses to new hops (runs/eco.rst, signoff/pending).
- The ECO's whole sign-off run could not run its faults check, because the disk was full; run alone afterwards it passed (runs/signoff.rst).
- Hold after placement with ideal clocks is -0.28 ns at the fast corner on SRAM inputs, which the clock tree's SRAM advance covers (+0.05 ns after the clock tree, +0.10 ns routed); the row stays so that CI's placement slack check passes.
- The global routes' estimate reads 1 to 2 ns pessimistic on paths within a region and up to 0.6 ns optimistic on the long crossings between regions (runs/routing.rst).
- The base flow's timer takes `scan_en` and `test_mode` as constants, so no repair sees the slews of their trees. Run aj's leaves meet 1.5 ns at sign-off, but that margin rests on how the trees are built; the ECO lifts the case analysis for its slew repair, the base's repair after routing does not yet (runs/routing.rst).
- The router's estimate names 5 to 24 reset-tree nets, depending on the run, that a switching neighbour could disturb by about 0.7 of the supply. No sign-off check covers crosstalk, and the trees' wiring is kept as built, so these stand as reported (runs/routing.rst).
