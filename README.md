# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block](runs/layout.png)

The block is **not signed off**. It is placed, clock-tree synthesized and
routed at full size on its designed floorplan, with no router DRC marker and
a GDS and hand-off views built by make. Setup misses by 2.94 ns after routing,
routed utilization is 64.0% against 62%, and the whole sign-off run has not
been made. `signoff/pending` lists every known miss.

## Targets

Figures come from commit cadcf03 and its flow run (runs/README.rst, run l of
the routing record). Timing up to the clock tree is a placement estimate, and
after routing it is the flow's own extraction, not the sign-off run. A blank
figure has not been measured yet.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at the slow corner | 8.0 ns, 0.25 ns setup uncertainty | setup WNS +0.43 ns after the clock tree, **-2.94 ns after routing** in the flow, **-3.32 ns in the first sign-off run** (94 endpoints) | runs/routing.rst, runs/signoff.rst |
| hold uncertainty, base / ECO | 40 ps / 60 ps | hold passes in both modes at every corner in the first sign-off run | runs/signoff.rst |
| SRAM clock advance | about 1.1 ns slow, 0.5 ns fast | 1.07 to 1.31 ns slow, 0.40 to 0.64 ns fast (clock tree run 4) | runs/clock_tree.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | **1,226 pins over the slew limit at the slow corner in the first sign-off run** | runs/signoff.rst |
| hold buffers | under 2% of cell area | 1.42% of cell area after routing | own checks, doc/verification.rst |
| front-end input delay | 7.5 ns of 16.667 ns | constrained; early check passes | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | constrained | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | constrained; 2 cycles in the bench | |
| register port | 16 ns | constrained | |
| trigger output | 3.1 ns | constrained | |
| pass-through out | 4.2 ns | **pt_out[26] misses by 81 ps** | runs/signoff.rst |
| trigger latency | at most 8 core cycles | 7 cycles by design; RTL assertion, fault entry fails at 9 | tests/faults |
| static IR drop | 3% per rail | passes in the first sign-off run with the straps fed along their length; 5.2% estimate at placement with feeds at one end of the shelf channels | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2236.32 x 3129.84 um, 6.999 mm2, 1.3995 | runs/placement.rst |
| utilization | 62% routed | **64.0% routed** (60.3% placed) | runs/routing.rst |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna | runs/routing.rst |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | bench run workload |
| size | about 105,000 cells | 89,852 cells at COMPARATORS = 10, the top of its range | runs/synthesis.rst |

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

- Setup after routing, slew and capacitance, one pass-through output, and routed utilization (64.0%): runs/signoff.rst and runs/routing.rst give the causes.
- The gate-level simulations, the RTL comparison, KLayout DRC and LVS and the fault entries of the sign-off run, then RTL freeze and the final outline.
- Mutants: 22 of 30 caught against 26 needed (signoff/pending gives the survivors).
- The ECO revision.
