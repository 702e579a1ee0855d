# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block of run ch, each unit's cells in its own colour](runs/layout.png)

Release 1.2 is built at commit 3dd6584. `make signoff` ran in a clean clone
at that commit, on synthesis, layout (run ch) and ECO stages that were made by
the same scripts in a scratch folder and taken by their keys, and built the
GDS and views of both revisions, a whole sign-off run of each and the
project's own checks (runs/signoff.rst). Later commits:

- 87f5713 changes how the repair after routing measures a net's routed
  length. That stage, run again at 87f5713 on run ch's routed layout, wrote
  the same DEF byte for byte.
- 75b06f5 holds line event stamps in the testbench to the packets' window,
  and the specification's line event record now states the stamp's cycle as
  the RTL takes it. The sign-off command's function checks and the
  gate-level simulations of both revisions passed again on that bench
  (lock, design, bench, coverage, gatesim; mutants still 25 of 30;
  runs/signoff.rst).
- 37e7d00 adds a report of the routed layout's slack under two sets of cell
  views (`make liberty-timing`), and 276e33e a proof that the assembler's
  held line event path is never taken (`make held-event-proof`). Neither
  is a stage input.
- The others change documents, records and the pending list.

The block is **not signed off**:

- Base revision (run ch): SIGNOFF OPEN with 29 checks passed, among them
  electrical (every slew, load and fanout item), slack, DRC, LVS, IR,
  gate-level simulation, the RTL comparison and equivalence. Setup meets by
  +0.423 ns and hold by +0.030 ns in both modes at every corner. The one
  open check is the mutant score, 25 of 30 against 26 (signoff/pending).
- ECO revision: built on run ch by its script, 435 of 117,379 instances
  touched (0.37%), no flop added, the clock tree untouched, proved
  equivalent to the RTL. Its whole sign-off run ends SIGNOFF OPEN with 30
  checks passed, frozen, electrical (no pin over 1.0 ns at any corner),
  slack, DRC, LVS and IR among them, setup +0.209 ns and hold +0.009 ns with
  60 ps. The one open check is the mutant score, as for the base.
- The project's own checks pass on both revisions: utilization 62.83% and
  62.90%, hold buffers 0.33% and 0.34% of the cell area, scan shift through
  all 18 chains, the four-state reset simulation, outline, TopMetal2, and the
  ECO's SRAM places and supply wires against the base's.
- `make signoff` itself ended with exit 1: the ECO's equivalence proof could
  not start in it, because the seeded synthesis folder lacked the synthesis
  stage files. Run again in the same clone with those files, it proved the
  ECO's netlist equivalent (runs/signoff.rst).

Against release 1.1, hold is no longer repaired on the global routes, whose
estimate read the clock tree's spread at 0.95 ns against 0.68 ns once routed,
and after routing only the ends under the margin get buffers. Hold buffers
fell from 47,037 to 8,188 um2 and utilization from 63.83% to 62.83%
(runs/routing.rst, sixth round).

## Targets

Layout figures come from run ch (runs/routing.rst) and ECO figures from the
ECO revision built on it (runs/eco.rst). Sign-off figures come from the
release run's two whole sign-off runs (runs/signoff.rst, recorded in
runs/signoff.csv). Timing up to the clock tree is a placement estimate.

| target | specification (base / ECO) | base revision | ECO revision | source |
|---|---|---|---|---|
| core_clk, slow corner | 8.0 ns, 0.25 ns setup uncertainty | +0.423 ns in sign-off, +0.20 ns in the flow (+0.420 ns under sign-off's cell views) | +0.209 ns in sign-off (+0.206 ns in the flow's timer under sign-off's cell views) | runs/signoff.rst, runs/routing.rst |
| hold uncertainty, slow and fast | 40 ps / 60 ps | +0.030 ns, every mode and corner | +0.009 ns with 60 ps, every mode and corner | runs/signoff.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | met at every pin and corner; a buffer at every port | met at every pin and corner (1.0 ns); every port buffered | runs/signoff.rst |
| hold buffers | under 2% of cell area | 0.33% (657 cells); 0.47% with every delay cell | 0.34% (689 cells); 0.47% with every delay cell | own checks, ECO count |
| ECO changes | at most 3% of instances, no flop | -- | 435 of 117,379 instances (0.37%), no flop, clock tree untouched | runs/eco.rst |
| front-end input delay | 7.5 ns of 16.667 ns | met in sign-off | met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | met in sign-off | met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off; 2 cycles in the bench | met in sign-off | runs/signoff.rst |
| register port | 16 ns | met in sign-off | met in sign-off | |
| trigger output | 3.1 ns | met in sign-off | met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles; RTL assertion, the fault entry fails at 9 | same RTL | tests/faults |
| static IR drop | 3% per rail | 1.65 mV (0.14%) on VDD, 1.38 mV on VSS, fed at the chip grid's TopMetal2 crossings | 1.64 mV (0.14%) on VDD, 1.38 mV on VSS | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2,236.32 x 3,129.84 um, 6.999 mm2, 1.3995 | same | own checks |
| utilization | 62% routed (within 1%) | 62.83% routed | 62.90% | own checks, runs/routing.rst |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna; kit DRC and LVS pass | 0 router markers; kit DRC and LVS pass | runs/signoff.rst |
| mutants | 26 of 30 over all modules | **25 of 30** (control draw 18 of 20 passes) | same RTL and bench | runs/signoff.rst |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | same RTL | bench run workload |
| size | about 105,000 cells | 90,177 cells at COMPARATORS = 10, the top of its range | same | runs/synthesis.rst |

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
count, equivalence proof and own checks, and makes the ECO's whole sign-off
run. It checks first that the disk has 60 GB free, and runs outside CI. For release 1.2 it took 2 hours on a build folder that held the
layout and ECO stages already; for release 1.1 the layout stages took about 50 minutes more (runs/signoff.rst).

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
| `make liberty-timing` | the routed layout's slack under the kit's cell views and under those that sign-off reads |
| `make held-event-proof` | proof that the decoder reports no line event inside an open packet (SymbiYosys) |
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

- Mutants: 25 of 30 caught against 26 needed, in both revisions' runs. Survivor 28 (channel 3's busy flag held at 1) is caught by the testbench's clock-gating check, which probes the gated clocks inside the design and so runs only in the project's own RTL builds; the sign-off bench may not reach inside the design. The other four change nothing that the ports show in any sequence that the specification allows (doc/verification.rst, signoff/pending).
- The flow's setup reading is 0.22 ns below sign-off's on the same parasitics, because the flow times the cells with the kit's Liberty files (revision 0.1.4) and sign-off with the flow platform's (0.1.3); the target of 30 ps between the two is not met. Timed under the platform's files (`make liberty-timing`), the flow's timer reads setup within 2.6 ps of sign-off's on run ch and 3.1 ps on its ECO revision, on the same endpoint. The ECO's own readings of -0.02 ns of setup and of hold (60 ps) are the kit's files too: under sign-off's it reads +0.206 and +0.012 ns (runs/routing.rst, seventh round).
- Hold on output ports: sign-off's worst hold is the output `cap_data[79]` (+0.030 ns on the base, +0.009 ns on the ECO revision), which the flow reads about 0.05 ns higher. The ports' delays refer to a register chosen among the corners that a session has loaded, so the flow's two-corner sessions take another register than sign-off's one-corner sessions, and the flow's timer credits 0.084 ns of clock reconvergence pessimism that sign-off's does not. No flow stage repairs port hold on sign-off's reading yet (runs/routing.rst, seventh round; doc/design_review.rst DR-30).
- The router's noise estimate still names 19 nets ahead of reset pins (worst 0.81 of the supply) and 13 tree nets (0.74) on run ch after the trees' spacing rule, against 1 to 9 on run aj. The rule on the nets that repair makes (run cj), three times the spacing (run ck) and a stronger driver (a probe on run ch) left 19 to 20 nets (0.77) and 13 to 14 tree nets (0.73 to 0.76), nearly all tree nets already under the rule; on them the estimate moved with neither space nor drive. Neither run was kept. The kit's Liberty files carry no noise margins, and no sign-off check covers crosstalk (runs/routing.rst, seventh round).
- These three targets have no sign-off check, so they stand in signoff/pending as the project's own rows (`flow_setup_correlation`, `flow_port_hold_correlation`, `reset_crosstalk`) with their figures and causes.
- The clock tree's registers spread over 0.6 ns at the slow corner once routed, against 0.2 ns in the tree builder's own estimate. Hold is now repaired on the routed wires, so the spread costs little area, but no tree setting tried kept it (runs/routing.rst, sixth round).
- Hold after placement with ideal clocks is -0.29 ns at the fast corner on SRAM inputs, which the clock tree's SRAM advance covers (+0.09 ns after the clock tree, +0.20 ns routed); the row stays so that CI's placement slack check passes.
- The assembler's held line event path (`release_held`, `hold_new`) is reached by no run, and `make held-event-proof` proves that no input reaches it: it is logic without a function, left in this release because the RTL is not changed after its layout (doc/verification.rst).
- The global routes' estimate reads about 0.6 ns under the extracted setup slack on average, so repair at global routing aims past what routing needs (runs/routing.rst).
