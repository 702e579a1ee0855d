# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block](runs/layout.png)

The block is **not signed off**. The RTL is frozen (commit ecce0c9) and the
outline is final at 2,236.32 x 3,129.84 um. The full-size design is placed,
clock-tree synthesized and routed with no router DRC marker, and make builds
its GDS and hand-off views. The whole sign-off run on that layout (run s)
passes DRC, LVS, the gate-level simulations, the RTL comparison and the
power and IR checks, and misses setup by 2.01 ns on 41 endpoints, slew and
capacitance limits and the mutant score. Its record check fails because the
run was made without `--record`. Routed utilization (64.1%) and
the hold-buffer share (2.20%) miss their targets. `signoff/pending` lists
every known miss with its figure.

## Targets

Layout figures come from run s of the routing record (runs/routing.rst),
built from commit ecce0c9 with the flow of commit b3870db, and sign-off
figures from the whole sign-off run on that layout (runs/signoff.rst).
CI rebuilt the same layout from a clean clone (setup -1.64 ns after routing).
Timing up to the clock tree is a placement estimate.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at the slow corner | 8.0 ns, 0.25 ns setup uncertainty | setup +0.76 ns after the clock tree, **-1.64 ns after routing** in the flow, **-2.01 ns in sign-off** (41 endpoints) | runs/routing.rst, runs/signoff.rst |
| hold uncertainty, base / ECO | 40 ps / 60 ps | hold passes in both modes at every corner, worst +0.089 ns | runs/signoff.rst |
| SRAM clock advance | about 1.1 ns slow, 0.5 ns fast | 1.08 to 1.24 ns slow, 0.46 to 0.58 ns fast | runs/routing.rst, run s |
| max transition on data nets | 1.5 ns / 1.0 ns | **740 pins over the limit at the slow corner** (worst 4.27 ns), 35 over the load limit | runs/signoff.rst |
| hold buffers | under 2% of cell area | **2.20% of cell area** | own checks, run s |
| front-end input delay | 7.5 ns of 16.667 ns | constrained; met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | constrained; met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off, registers at their pins; 2 cycles in the bench | runs/signoff.rst |
| register port | 16 ns | constrained; met in sign-off | |
| trigger output | 3.1 ns | constrained; met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles by design; RTL assertion, fault entry fails at 9 | tests/faults |
| static IR drop | 3% per rail | passes, with the straps fed along their whole length; the chip grid's TopMetal2 feed points are not set | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2236.32 x 3129.84 um, 6.999 mm2, 1.3995, final at RTL freeze | doc/plan.rst |
| utilization | 62% routed | **64.1% routed** (60.3% placed) | own checks, run s |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna, kit DRC and LVS pass | runs/routing.rst, runs/signoff.rst |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | bench run workload |
| size | about 105,000 cells | 90,085 cells at COMPARATORS = 10, the top of its range | runs/synthesis.rst |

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
the routed netlist against the RTL, the floorplan and scan check, and
the slack of each stage against `signoff/pending`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the ten testbench runs in Verilator |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place place-picture floorplan-check` | layout through placement, picture and check |
| `make cts`, `make groute`, `make route`, `make gds views` | later layout stages and the hand-off views |
| `make scan-sim`, `make xprop-sim`, `make own-checks` | scan shift through every chain, four-state reset simulation, outline and layer checks |
| `make model` | the Murphi models (outside CI) |
| `make model-check` | unit tests of the Python reference model |

## Documents

- doc/plan.rst: the specification, with clocks, records, transactions, registers, unit interfaces, floorplan, power grid, SRAM clock advance and scan
- doc/interface.rst: ports, register map and what happens where requests meet
- doc/integration.rst: notes for the chip team
- doc/verification.rst: the verification plan
- doc/models.rst: the Murphi models
- doc/design_review.rst: review findings and what covers each
- runs/: synthesis, placement, clock tree, routing and sign-off records

## Open

- Setup after routing (-2.01 ns in sign-off): one-cycle paths from the packet assemblers into capture-buffer registers that the placer puts far from their SRAMs. A region for the capture buffers beside their SRAMs is the next change to try (runs/routing.rst).
- Slew and capacitance limits after the last fresh route of the repair stage, and the hold-buffer share (2.20%), whose buffers sit where the channel gates' branches meet the free register tree.
- Routed utilization 64.1% against 62%, with the outline held at the 7 mm2 limit.
- Mutants: 22 of 30 caught against 26 needed (signoff/pending gives the survivors).
- The IR figure feeds the straps along their whole length, not at the chip grid's TopMetal2 crossings.
- The ECO revision.
