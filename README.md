# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![placed block](runs/placement.png)

The block is **not signed off**. It is placed at full size on its designed
floorplan. Clock tree, routing, GDS and the sign-off run are open.

## Targets

Figures come from commit 896a746 (synthesis, placement, bench). A blank
figure has not been measured yet.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at the slow corner | 8.0 ns, 0.25 ns setup uncertainty | setup WNS +0.15 ns after placement, ideal clocks | runs/placement.rst, run 12 |
| hold uncertainty, base / ECO | 40 ps / 60 ps | hold -0.29 ns at the fast corner with ideal clocks (SRAM inputs, before the clock tree) | run 12 |
| max transition on data nets | 1.5 ns / 1.0 ns | | |
| hold buffers | under 2% of cell area | | |
| front-end input delay | 7.5 ns of 16.667 ns | constrained, early check passes | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | constrained | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | constrained; 2 cycles in the bench | |
| register port | 16 ns | constrained | |
| trigger output | 3.1 ns | constrained | |
| trigger latency | at most 8 core cycles | 7 cycles by design; RTL assertion, fault entry fails at 9 | tests/faults |
| static IR drop | 3% per rail | 2.4% estimate at placement, flat activity | run 10 |
| outline | at most 7 mm2, height 1.4 x width | 2236.32 x 3129.84 um, 6.999 mm2, 1.3995 | run 12 |
| utilization | 62% routed | 60.5% placed, 62.3% projected | run 12 |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | bench run workload |
| size | about 105,000 cells | 89,852 cells at COMPARATORS = 10 | runs/synthesis.rst |

## Using it

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, and the team tools listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

The test command, which CI runs, is:

    make ci

It runs the function checks of the sign-off command (lock, design, bench,
coverage, mutants), synthesis and the layout flow through placement, the sign-off
command's early check on the placed design, the equivalence proof of the
placed netlist against the RTL, the floorplan and scan check, and the placed
slack against `signoff/pending`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the ten testbench runs in Verilator |
| `make bench-poppy` | the same runs in the four-state simulator |
| `make synth`, `make eqcheck` | synthesis and its equivalence proof |
| `make place place-picture floorplan-check` | layout through placement, picture and check |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | unit tests of the Python reference model |

## Documents

- doc/plan.rst: the specification, with clocks, records, transactions, registers, unit interfaces, floorplan, power grid, SRAM clock advance and scan
- doc/interface.rst: ports, register map and what happens where requests meet
- doc/integration.rst: notes for the chip team
- doc/verification.rst: the verification plan
- doc/models.rst: the Murphi models
- doc/design_review.rst: review findings and what covers each
- runs/: synthesis and placement records

## Open

- Clock tree, routing, GDS, hand-off views and the whole sign-off run.
- The ECO revision.
