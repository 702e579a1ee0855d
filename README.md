# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block of run bf, each unit's cells in its own colour](runs/layout.png)

Release 1.1 is built at commit bf101a7. `make signoff` ran in a clean clone
at that commit and rebuilt synthesis, the layout (run bf), the views and the
ECO revision, with a whole sign-off run of each revision and the project's
own checks (runs/signoff.rst). Later commits change only documents,
records and the pending list. The block is **not signed off**:

- Base revision (run bf): SIGNOFF OPEN with 29 checks passed, among them
  electrical (every slew, load and fanout item), slack, DRC, LVS, IR,
  gate-level simulation, the RTL comparison and equivalence. Setup meets by
  +0.331 ns and hold by +0.080 ns in both modes at every corner. The one
  open check is the mutant score, 25 of 30 against 26 (signoff/pending).
- ECO revision: built on run bf by its script, 449 of 120,670 instances
  touched (0.37%), no flop added, the clock tree untouched, proved
  equivalent to the RTL, and no pin over 1.0 ns in its own extracted timing.
  Its whole sign-off run ends SIGNOFF OPEN with 30 checks passed, frozen,
  electrical (no pin over 1.0 ns at any corner), slack, DRC, LVS and IR among
  them, setup +0.181 ns and hold +0.053 ns with 60 ps. The one open check is
  the mutant score, as for the base.
- The project's own checks pass on both revisions except routed
  utilization: 63.83% on the base and 63.91% on the ECO revision against 62%
  within 1 point. Scan shift through all 18 chains, the four-state reset
  simulation, hold buffers (1.87% of the cell area by the checks' rule),
  outline, TopMetal2, and the ECO's SRAM places and supply wires against the
  base's all pass.

The flow now extracts its wires exactly as sign-off does and writes the slow
and fast SPEF files with sign-off's capacitance scale, and the ECO plans its
hops over SRAM rows on the upper layers (runs/routing.rst, runs/eco.rst).

## Targets

Layout figures come from run bf (runs/routing.rst) and ECO figures from the
ECO revision built on it (runs/eco.rst). Sign-off figures come from the
release run's two whole sign-off runs (runs/signoff.rst, recorded in
runs/signoff.csv). Timing up to the clock tree is a placement estimate.

| target | specification (base / ECO) | base revision | ECO revision | source |
|---|---|---|---|---|
| core_clk, slow corner | 8.0 ns, 0.25 ns setup uncertainty | +0.331 ns in sign-off, +0.18 ns in the flow | +0.181 ns in sign-off | runs/signoff.rst |
| hold uncertainty, slow and fast | 40 ps / 60 ps | +0.080 ns, every mode and corner | +0.053 ns with 60 ps, every mode and corner | runs/signoff.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | met at every pin and corner; a buffer at every port | met at every pin and corner (1.0 ns); every port buffered | runs/signoff.rst |
| hold buffers | under 2% of cell area | 1.87% (cells that hold repair added); 2.02% if the port buffers that repair turned into delay cells count | 1.87%; 2.01% counted the same way | own checks, ECO count |
| ECO changes | at most 3% of instances, no flop | -- | 449 of 120,670 instances (0.37%), no flop, clock tree untouched | runs/eco.rst |
| front-end input delay | 7.5 ns of 16.667 ns | met in sign-off | met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | met in sign-off | met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off; 2 cycles in the bench | met in sign-off | runs/signoff.rst |
| register port | 16 ns | met in sign-off | met in sign-off | |
| trigger output | 3.1 ns | met in sign-off | met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles; RTL assertion, the fault entry fails at 9 | same RTL | tests/faults |
| static IR drop | 3% per rail | 1.70 mV (0.14%) on VDD, 1.58 mV on VSS, fed at the chip grid's TopMetal2 crossings | 1.67 mV (0.14%) on VDD, 1.49 mV on VSS | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2,236.32 x 3,129.84 um, 6.999 mm2, 1.3995 | same | own checks |
| utilization | 62% routed (within 1%) | **63.83%** routed | **63.91%** | own checks, runs/routing.rst |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna; kit DRC and LVS pass | 0 router markers; kit DRC and LVS pass | runs/signoff.rst |
| mutants | 26 of 30 over all modules | **25 of 30** (control draw 18 of 20 passes) | same RTL and bench | runs/signoff.rst |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | same RTL | bench run workload |
| size | about 105,000 cells | 90,197 cells at COMPARATORS = 10, the top of its range | same | runs/synthesis.rst |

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
run. It checks first that the disk has 60 GB free, and runs outside CI. For release 1.1 it took 2 hours 15 minutes from the repair stage
on, after a first pass had run synthesis and the layout stages (runs/signoff.rst).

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

- Mutants: 25 of 30 caught against 26 needed, in both revisions' runs. Survivor 28 (channel 3's busy flag held at 1) is caught by the testbench's clock-gating check, which probes the gated clocks inside the design and so runs only in the project's own RTL builds; the sign-off bench may not reach inside the design. The other four change nothing that the ports show in any sequence that the specification allows (doc/verification.rst, signoff/pending).
- Utilization: 63.83% (base) and 63.91% (ECO) against 62% within 1 point. The wires are now timed as sign-off reads them, and setup repair and the clock tree grew with them; three attempts at the cause (nominal capacitance at placement, margins given back, the platform's Liberty files) did not bring it under 63% (runs/routing.rst, signoff/pending).
- Hold buffers: 1.87% of the cell area by the own checks' rule, which counts the cells that hold repair inserts. Counting also the port buffers that repair turned into delay cells gives 2.02% on the base and 2.01% on the ECO revision, over the 2% target. Run bf's clock tree stage set the banks' lead higher than run bd's and hold repair took twice the buffers; that cause is not separated (runs/routing.rst).
- The flow's setup reading is 0.15 to 0.25 ns below sign-off's on the same parasitics, because the flow times the cells with the kit's Liberty files (revision 0.1.4) and sign-off with the flow platform's (0.1.3); the target of 30 ps between the two is not met. Hold agrees within 15 ps (runs/routing.rst).
- The router's noise estimate still names 14 to 21 nets ahead of reset pins (worst 0.81 of the supply) and 5 to 15 tree nets (0.72) after the trees' spacing rule, against 1 to 9 on run aj. The kit's Liberty files carry no noise margins, and no sign-off check covers crosstalk (runs/routing.rst).
- Hold after placement with ideal clocks is -0.29 ns at the fast corner on SRAM inputs, which the clock tree's SRAM advance covers (+0.05 ns after the clock tree, +0.09 ns routed); the row stays so that CI's placement slack check passes.
- The global routes' estimate reads about 0.6 ns under the extracted setup slack on average, so repair at global routing aims past what routing needs (runs/routing.rst).
