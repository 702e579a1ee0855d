# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block, each unit's cells in its own colour](runs/layout.png)

The block is **not signed off**, and release 1.0 is not declared. The
whole sign-off run on the base layout (run z, commit bc9054f) passes DRC,
LVS, the gate-level simulations, the RTL comparison, equivalence, the IR and
power checks, and meets setup (+0.376 ns) and hold (+0.091 ns) in both modes
at every corner. It stays open on slew at 222 pins, almost all on the
constant nets that tie the reset pins of flops without reset, on 117 ports
without a buffer, and on the mutant score (23 of 30 against 26). Its two
failed checks fail only on pending rows that the run made stale, which are
now removed. The project's own checks pass: utilization 62.85%, hold buffers
0.80% of the cell area, outline, TopMetal2, scan shift and the four-state
reset simulation. The ECO revision is built on run z by its script and
touches 289 of 116,990 instances (0.25%) with no flop added. Its own whole
sign-off run, also recorded, passes 29 checks, frozen, equivalence, DRC, LVS
and IR among them, meets setup (+0.410 ns) and hold (+0.071 ns with 60 ps),
and fails electrical on the same constant nets (2,038 pins over 1.0 ns) and
mutants. `make signoff` from a clean checkout has not been run as one
command; `signoff/pending` lists every known miss with its figure.

## Targets

Layout figures come from run z of the routing record (runs/routing.rst) and
ECO figures from the ECO revision built on it (runs/eco.rst), both at commit
bc9054f. Sign-off figures come from the whole sign-off runs on run z and on the ECO
revision (runs/signoff.rst, both recorded in runs/signoff.csv). Timing up to the clock tree
is a placement estimate.

| target | specification (base / ECO) | base revision | ECO revision | source |
|---|---|---|---|---|
| core_clk, slow corner | 8.0 ns, 0.25 ns setup uncertainty | +0.376 ns in sign-off, +0.47 ns in the flow | +0.410 ns | runs/signoff.rst |
| hold uncertainty, slow and fast | 40 ps / 60 ps | +0.091 ns, every mode and corner | +0.071 ns with 60 ps | runs/signoff.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | **222 pins over 1.5 ns** at the slow corner, almost all on constant reset-pin nets (worst 1.87 ns); 3 SRAM inputs over 0.38 ns at the fast corner; **117 ports without a buffer** | **2,038 pins over 1.0 ns** at the slow corner, led by the same constant nets (worst 1.84 ns) | runs/signoff.rst |
| hold buffers | under 2% of cell area | 0.80% (own checks) | 0.80% (ECO count) | runs/routing.rst, runs/eco.rst |
| ECO changes | at most 3% of instances, no flop | -- | 289 of 116,990 instances (0.25%), no flop, clock tree untouched | runs/eco.rst |
| SRAM clock advance | about 1.1 ns slow, 0.5 ns fast | 1.18 to 1.60 ns slow, 0.54 to 0.80 ns fast; SRAM inputs keep 0.48 / 0.31 ns of hold slack | frozen | runs/routing.rst |
| front-end input delay | 7.5 ns of 16.667 ns | met in sign-off | met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | met in sign-off | met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off; 2 cycles in the bench | met in sign-off | runs/signoff.rst |
| register port | 16 ns | met in sign-off | met in sign-off | |
| trigger output | 3.1 ns | met in sign-off | met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles; RTL assertion, the fault entry fails at 9 | same RTL | tests/faults |
| static IR drop | 3% per rail | 1.63 mV (0.14%) on VDD, 1.74 mV (0.15%) on VSS, fed at the chip grid's TopMetal2 crossings | 1.63 mV (0.14%) on VDD, 1.75 mV (0.15%) on VSS | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2,236.32 x 3,129.84 um, 6.999 mm2, 1.3995 | same | own checks |
| utilization | 62% routed (within 1%) | 62.85% routed | 62.91% | own checks, runs/eco.rst |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna; kit DRC and LVS pass | 0 router markers; kit DRC and LVS pass | runs/signoff.rst |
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
outside CI and takes about three hours.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the eleven testbench runs in Verilator |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place place-picture floorplan-check` | layout through placement, picture and check |
| `make cts`, `make groute`, `make route`, `make gds views` | later layout stages and the hand-off views |
| `make area-report`, `make closure-report` | cell area by class after each stage, and the base against the ECO's limits |
| `make eco eco-gds eco-views eco-count equiv-eco` | the ECO revision, its GDS and views, instances touched, equivalence |
| `make scan-sim`, `make xprop-sim`, `make own-checks` | scan shift through every chain, four-state reset simulation, outline, utilization, hold-buffer share and layer checks |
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

- Slew on the constant nets: synthesis ties 11,181 reset and SRAM delay pins to one tie cell, timing-driven placement buffers the net into a tree, and the flow's timer takes that tree as a constant, so no repair sees the slews that sign-off reports. A trial with a tie cell for every eight neighbouring loads left one pin over 1.5 ns in place of 222, at 0.33% more utilization (runs/signoff.rst). The same nets lead the ECO revision's 2,038 pins over 1.0 ns.
- 117 ports meet logic with no buffer (run s had none such); the cause among the repair settings changed since is not separated.
- Three data inputs of the capture SRAMs are over their 0.38 ns limit at the fast corner.
- Mutants: 23 of 30 caught against 26 needed, in both revisions' runs; the seven survivors show nothing at the ports (signoff/pending).
- Hold after placement with ideal clocks is -0.28 ns at the fast corner on SRAM inputs, which the clock tree's SRAM advance covers (+0.04 ns after the clock tree, +0.11 ns routed); the row stays so that CI's placement slack check passes.
- `make signoff` has not been run from a clean checkout as one command, so release 1.0 is not declared; its parts ran from this build (both whole sign-off runs, the ECO, views and own checks).
- The global routes' estimate reads 1 to 2 ns pessimistic on paths within a region and up to 0.6 ns optimistic on the long crossings between regions (runs/routing.rst).
