# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block of run cx, each unit's cells in its own colour](runs/layout.png)

Release 1.4 changes the RTL for five function faults (a trigger lost at a
re-arm, line events lost without a count, start-split answers folded away,
and two reset crossings of the register bridge) and a third reset crossing
that the new netlist check found at the FIFO read sides. The block was laid
out again from that netlist (run cx of runs/routing.rst). `make signoff` ran
in a clean clone at commit acd0ae3, with a build folder seeded from run cx's
synthesis and layout stages, and built the GDS and views of both revisions,
the ECO revision by its script, a whole sign-off run of each and the
project's own checks (runs/signoff.rst). Later commits change documents,
records, the tools' notes, the pending list and the place of one line in
flow/config.mk, and no stage key.

**The base revision is signed off: SIGNOFF PASS** for `tarazona_usba`, and
its own checks pass. **The ECO revision is not signed off:** its sign-off run
fails the 1.0 ns transition limit on 5 pins at the slow corner, and its
utilization is 63.14%, over the 63% that the specification allows. Both stand
in signoff/pending and under Open. `make signoff` therefore ended with exit 1.

- Base revision (run cx): SIGNOFF PASS with 30 checks passed, among them
  mutants, gate-level simulation, electrical, slack, DRC, LVS, IR, the RTL
  comparison and equivalence. Setup meets by +0.190 ns and hold by
  +0.025 ns in both modes at every corner.
- The base's own checks pass: utilization 62.99%, hold buffers 0.20% of the
  cell area, scan shift through all 18 chains, the four-state reset
  simulation, outline, TopMetal2 and the reset-crossing check.
- ECO revision: built on run cx by its script, 801 of 120,916 instances
  touched (0.66%), no flop added, the clock tree untouched, proved
  equivalent to the RTL, the SRAM places and supply wires equal to the
  base's. Setup meets by +0.161 ns and hold by +0.006 ns with 60 ps; the
  worst transition is 1.346 ns on a reset branch of channel 0's tracker.
- The mutant score is 26 of 30 over all modules (85% needed) and 18 of 20 in
  control logic.
- CI (`.ci/run`) passed from clean clones at 97891b8 (28 minutes) and at
  fc2c7cd (25 minutes) with an empty HOME; both routed DEFs are
  byte-identical to run cx's. The commits after fc2c7cd change documents and
  records only.

What changed against release 1.3:

- RTL: a completion in the cycle of a SEQ_CTL re-arm fires; a line event is
  taken only while the channel has room for it, and one that is dropped
  counts two records in LOST, flags the next packet or line event record and
  still ends the open transaction; a start-split IN folds only when it ended
  with ACK or no answer and holds no data packet; the bridge samples the
  other side's reset through synchronizers, and fe_rst_n reaches both FIFO
  sides only as data (doc/plan.rst, doc/interface.rst).
- `make reset-crossings` holds the synthesized netlist to the rule that no
  register with an asynchronous reset takes, within its clock, a register
  that another reset clears. It lists 43 registers on release 1.3's netlist
  and none now, and runs in CI.
- The testbench checks each change: the trigger run re-arms as state 0
  completes, the overflow run ends with bursts of line events, the split run
  keeps STALL, ERR and data answers, and the resets and test_mode runs check
  the new register-port windows (doc/verification.rst). Each new check fails
  on the RTL of release 1.3.
- The flow gives setup slack beyond each stage's margin back to area after
  the clock tree, global-route and first routed repairs, and buffers a tree
  net that an antenna diode takes over the fanout limit (runs/routing.rst,
  ninth round). The ECO repairs setup after its slew repair.
- Documents: sixteen facts that a reader had to guess, among them the
  turnaround timeout's reference points, the lowest core_clk, the sweep's
  length and the first fe_clk edge after fe_rst_n.

## Targets

Layout figures come from run cx (runs/routing.rst) and ECO figures from the
ECO revision built on it (runs/eco.rst). Sign-off figures come from release
1.4's two whole sign-off runs (runs/signoff.rst, recorded in
runs/signoff.csv). Timing up to the clock tree is a placement estimate.

| target | specification (base / ECO) | base revision | ECO revision | source |
|---|---|---|---|---|
| core_clk, slow corner | 8.0 ns, 0.25 ns setup uncertainty | +0.190 ns in sign-off, +0.10 ns in the flow (+0.190 ns under sign-off's cell views) | +0.161 ns in sign-off | runs/signoff.rst, runs/routing.rst |
| hold uncertainty, slow and fast | 40 ps / 60 ps | +0.025 ns, every mode and corner | +0.006 ns with 60 ps, every mode and corner | runs/signoff.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | met at every pin and corner; a buffer at every port | **missed**: 5 pins over 1.0 ns at the slow corner, worst 1.346 ns | runs/signoff.rst |
| hold buffers | under 2% of cell area | 0.20% (426 cells); 0.28% with every delay cell | 0.21% (454 cells); 0.29% with every delay cell | own checks, ECO count |
| ECO changes | at most 3% of instances, no flop | -- | 801 of 120,916 instances (0.66%), no flop, clock tree untouched | runs/eco.rst |
| front-end input delay | 7.5 ns of 16.667 ns | met in sign-off | met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | met in sign-off | met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off; 2 cycles in the bench | met in sign-off | runs/signoff.rst |
| register port | 16 ns | met in sign-off | met in sign-off | |
| trigger output | 3.1 ns | met in sign-off | met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles; RTL assertion, the fault entry fails at 9 | same RTL | tests/faults |
| static IR drop | 3% per rail | 1.71 mV (0.14%) on the worse rail, fed at the chip grid's TopMetal2 crossings | 1.65 mV (0.14%) | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2,236.32 x 3,129.84 um, 6.999 mm2, 1.3995 | same | own checks |
| utilization | 62% routed (within 1%) | 62.99% routed | **missed**: 63.14% | own checks, runs/routing.rst |
| routing | no overflow, no DRC marker | no overflow, 0 router markers, 0 antenna; kit DRC and LVS pass | 0 router markers; kit DRC and LVS pass | runs/signoff.rst |
| mutants | 26 of 30 over all modules | 26 of 30 (control draw 18 of 20) | same RTL and bench | runs/signoff.rst |
| throughput | four links of minimum packets, nothing lost | 2,081 offered, 0 lost | same RTL | bench run workload |
| size | about 105,000 cells | 90,554 cells at COMPARATORS = 10, the top of its range | same | runs/synthesis.rst |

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
run. It checks first that the disk has 60 GB free, and runs outside CI. For
release 1.4 it took 66 minutes on a build folder that held the layout stages
(the ECO included), and for releases 1.2 and 1.3 about 2 hours; the layout
stages from synthesis take about 30 minutes more (runs/signoff.rst).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make synth`, `make equiv` | synthesis and its equivalence proof |
| `make place place-picture floorplan-check` | layout through placement, picture and check |
| `make cts`, `make groute`, `make route`, `make gds views` | later layout stages and the hand-off views |
| `make area-report`, `make closure-report` | cell area by class after each stage, and the base against the ECO's limits with its port paths read as sign-off reads them (`make port-timing`) |
| `make eco eco-gds eco-views eco-count equiv-eco` | the ECO revision, its GDS and views, instances touched, equivalence |
| `make scan-sim`, `make xprop-sim`, `make own-checks` | scan shift through every chain, four-state reset simulation, outline, utilization, hold-buffer share and layer checks |
| `make eco-scan-sim eco-xprop-sim eco-own-checks eco-compare-layout` | the same checks on the ECO revision, and its SRAM places and supply wires against the base's |
| `make rc-correlation`, `make rc-fit` | the flow's parasitics against a sign-off run's, and the estimates' wire values fitted to them |
| `make liberty-timing` | the routed layout's slack under the kit's cell views and under those that sign-off reads |
| `make held-event-proof` | proof that the decoder reports no line event inside an open packet (SymbiYosys) |
| `make survivor-merger-proof`, `make survivor-tracker-proof` | proofs that mutants 31 and 27 change no output of their unit (SymbiYosys) |
| `make reset-crossings` | reset-domain crossings of the synthesized netlist |
| `make glitch-report`, `make glitch-margins` | crosstalk glitch on the reset and scan-enable nets of a routed layout, and the receivers' noise margins from the transistor models |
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

These items are open after release 1.4. The ECO revision's transition miss
is a check of the sign-off command and stands in signoff/pending under its
key; the others stand there as the project's own rows where a figure
misses, or here where work waits.

- ECO revision, transition (`tarazona_usba_eco:electrical`): sign-off reads 5
  pins over 1.0 ns at the slow corner, worst 1.346 ns at `RESET_B` of
  `queue_entry[0][23]` in channel 0's tracker, on a reset branch whose
  pin the flow's timer reads at 0.84 ns on the same layout, with both SPEFs
  giving the net the same 0.464 pF, so the gap lies in the slew that each
  timer computes for its driver (runs/eco.rst). The ECO's change rounds aim
  10% under the limit on the flow's reading; aiming 35% under it touched
  4.08% of the instances, over the 3% allowed.
- ECO revision, utilization (`eco_utilization`): 63.14%, against 62% +/- 1.
  The base routes at 62.99%, and the ECO adds 5,800 um2 of slew buffers,
  sizes and hold buffers. Giving slack back to area inside the ECO changed
  no cell, because the base's repair had already given back the slack beyond
  its margin.
- Reset-net glitch (`reset_crosstalk`): `make glitch-report` fails on run cx
  on four tie nets ahead of `RESET_B` pins, the worst `tie_local_1048_net`,
  a 1,785 um net, at 0.465 of the supply against the smallest receiver noise
  margin of 0.43. None of them was simulated. Shorter tie nets change the
  placement. The report is not part of `make signoff`.
- The flow's setup reading is 0.085 ns below sign-off's on run cx
  (`flow_setup_correlation`), because the flow times the cells with the
  kit's Liberty files (revision 0.1.4) and sign-off with the flow platform's
  (0.1.3); the target of 30 ps between the two is not met. Under the
  platform's files (`make liberty-timing`) the flow's timer reads +0.1896 ns
  against sign-off's +0.1902 ns.
- The repair stage after routing still chooses the ports' reference register
  before it reads the extracted wires and with both corners loaded. Only the
  closure report reads port paths as sign-off does. The flow's reading of
  input hold was up to 33 ps below sign-off's on 59 inputs of run ch; the
  cause was not traced (runs/routing.rst, eighth round).
- `flow/timing_model.tcl` still reads its corner's Liberty files itself,
  where the loader can take one corner alone; changing it rewrites the
  hand-off views.
- Mutants 33 and 29 survive on an argument and a trace of the runs of
  release 1.3, with no proof; 27's proof assumes the capture buffer's half of
  its argument. The control draw's survivors 101 and 109 were not analysed.
- A dropped line event behind an open transaction is reached in the
  testbench only by holding the tracker's room flag low, since no traffic
  fills the close queue behind a token; the sign-off command's runs, which
  cannot reach inside the design, do not check it.
- The clock tree's registers spread over 0.6 ns at the slow corner once
  routed (runs/routing.rst, sixth round).
- Placement with ideal clocks reads -0.29 ns of hold on SRAM inputs and
  -0.13 ns of setup on the endpoint banks' read path, which the clock tree's
  SRAM advance covers; the rows `place_hold_core_clk` and
  `place_setup_core_clk` stay so that CI's placement slack check passes.
- The assembler's held line event path (`release_held`, `hold_new`) is
  proved unreachable (`make held-event-proof`) and stays in the RTL. The
  other branches that no run reaches (doc/verification.rst) were not
  analysed for reachability.
- The bank gates' enable takes the core reset from a leaf of its buffer
  tree, so it is the worst setup path of run cx and the path that the ECO's
  slew buffers lengthened. A reset synchronizer of its own for that term
  moved the placement (run co) and was taken out again.
