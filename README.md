# Tarazona-USBA

Tarazona-USBA is the four-channel USB 2.0 high-speed bus-analysis block of a
protocol-analyzer ASIC. It decodes four recovered line streams, pairs packets
into transactions per endpoint, folds NAK and SOF runs into counts, evaluates
a trigger over every packet's first 16 bytes, and streams time-stamped capture
records to the trace-memory controller. It is one flat level,
`tarazona_usba`, in IHP SG13G2 at 125 MHz, with 20 SRAM macros and
`COMPARATORS` = 10.

![routed block of run cz, each unit's cells in its own colour](runs/layout.png)

Release 1.6 lays the base out again (run cz, runs/routing.rst, eleventh
round) to clear the reset-net crosstalk that the project's glitch report
found on release 1.5, and builds the ECO revision on it by its script
(runs/eco.rst). The RTL is release 1.4's. `make signoff` ran in a clean
clone at commit 8af6a7a, with a build folder seeded from run cz's synthesis,
layout and ECO folders, whose keys matched, and built the GDS and views of
both revisions, a whole sign-off run of each and the project's own checks
(runs/signoff.rst). It ended without an error. Later commits change
documents, records, a comment of the ECO script and the Makefile's default
for `FLOW_HOME`; the comment changes the ECO's key, and a run of the ECO
script at that commit gave a byte-identical layout and netlist
(runs/eco.rst).

**Both revisions are signed off: SIGNOFF PASS** for `tarazona_usba` and for
`tarazona_usba_eco`, and the project's own checks pass on both.

- Base revision (run cz): 30 checks passed, among them mutants, gate-level
  simulation, electrical, slack, DRC, LVS, IR, the RTL comparison and
  equivalence. Setup meets by +0.235 ns and hold by +0.058 ns in both modes
  at every corner.
- The base's own checks pass: utilization 62.64%, hold buffers 0.19% of the
  cell area, scan shift through all 18 chains, the four-state reset
  simulation, outline, TopMetal2 and the reset-crossing check.
  `make glitch-report` passes on both revisions (worst 0.389 of the supply
  against 0.43).
- ECO revision: 31 checks passed, the frozen logic, pins, outline
  and clock tree among them. 619 of the base's instances touched (0.52%), no
  flop added, proved equivalent to the RTL, the SRAM places and supply wires
  equal to the base's. Setup meets by +0.073 ns and hold by +0.045 ns with
  60 ps, and no pin is over 1.0 ns of transition. Utilization 62.74%, hold
  buffers 0.20%.
- The mutant score is 26 of 30 over all modules (85% needed) and 18 of 20 in
  control logic.
- CI (`.ci/run`) passed from a clean clone at feeed48, with only `PATH` and
  an empty HOME in its environment, in 30 minutes beside the release run;
  its routed DEF is byte-identical to run cz's.

What changed against release 1.5:

- The placement stage bounds each local tie group to 80 um, cuts the groups
  again after global placement and keeps the tie cells from repair. Routed
  tie nets had reached 4.1 mm; none now spans more than 233 um between pins.
- Every scan chain ends on a flop outside any synchronizer. The fe_clk chain
  had ended on the FIFO write side's reset synchronizer, whose 822 um wire
  to `scan_out[16]` failed the glitch report.
- A reset that also feeds logic inputs gets a shallow tree of its own for
  them. The bank gates' enable had taken the core reset from a leaf of its
  13,000-pin tree; global-route setup went from -0.98 ns to -0.27 ns.
- The ECO's last sizing round repeats, three rounds at most, while a pin
  stays over a limit, because the detailed router's repair on the hop layers
  lengthens nets that no round changed.
- The sign-off configurations give the present reset scheme as the reset
  crossing waiver's reason.

## Targets

Layout figures come from run cz (runs/routing.rst) and ECO figures from the
ECO revision built on it (runs/eco.rst). Sign-off figures come from release
1.6's two whole sign-off runs at commit 8af6a7a (runs/signoff.rst, recorded
in runs/signoff.csv). Timing up to the clock tree is a placement estimate.

| target | specification (base / ECO) | base revision | ECO revision | source |
|---|---|---|---|---|
| core_clk, slow corner | 8.0 ns, 0.25 ns setup uncertainty | +0.235 ns in sign-off, +0.10 ns in the flow | +0.073 ns in sign-off, -0.12 ns in the open timer | runs/signoff.rst, runs/routing.rst |
| hold uncertainty, slow and fast | 40 ps / 60 ps | +0.058 ns, every mode and corner | +0.045 ns with 60 ps, every mode and corner | runs/signoff.rst |
| max transition on data nets | 1.5 ns / 1.0 ns | met at every pin and corner; a buffer at every port | met at every pin and corner | runs/signoff.rst |
| hold buffers | under 2% of cell area | 0.19% (445 cells) | 0.20% (486 cells) | own checks, ECO count |
| ECO changes | at most 3% of instances, no flop | -- | 619 instances (0.52%), no flop, clock tree untouched | runs/eco.rst |
| front-end input delay | 7.5 ns of 16.667 ns | met in sign-off | met in sign-off | constraints/func.sdc |
| capture stream | 3.8 ns out, 3.8 ns on ready | met in sign-off | met in sign-off | constraints/func.sdc |
| pass-through | 4.2 ns in and out, 2 cycles | met in sign-off; 2 cycles in the bench | met in sign-off | runs/signoff.rst |
| register port | 16 ns | met in sign-off | met in sign-off | |
| trigger output | 3.1 ns | met in sign-off | met in sign-off | |
| trigger latency | at most 8 core cycles | 7 cycles; RTL assertion, the fault entry fails at 9 | same RTL | tests/faults |
| static IR drop | 3% per rail | 1.94 mV (0.16%) on the worse rail, fed at the chip grid's TopMetal2 crossings | 1.90 mV (0.16%) | runs/signoff.rst |
| outline | at most 7 mm2, height 1.4 x width | 2,236.32 x 3,129.84 um, 6.999 mm2, 1.3995 | same | own checks |
| utilization | 62% routed (within 1%) | 62.64% routed | 62.74% | own checks, runs/routing.rst |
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
release 1.6 it took 59 minutes on a build folder that held the layout stages
and the ECO, and for releases 1.2 and 1.3 about 2 hours; the layout stages
from synthesis take about 30 minutes more, and the ECO about 45
(runs/signoff.rst).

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

These items are open after release 1.6. Each stands in signoff/pending as
one of the project's own rows where a figure misses, or here where work
waits.

- The flow's setup reading is 0.138 ns below sign-off's on run cz
  (`flow_setup_correlation`), because the flow times the cells with the
  kit's Liberty files (revision 0.1.4) and sign-off with the flow platform's
  (0.1.3); the target of 30 ps between the two is not met. Under the
  platform's files (`make liberty-timing`) the flow's timer reads +0.2334 ns
  against sign-off's +0.2351 ns on run cz. The ECO's open-timer readings use
  the kit's views too: its last round read -0.12 ns of setup, where sign-off
  reads +0.073 ns on the same path (channel 1's capture buffer, from
  `read_request[1]` to `words_ready[9]`).
- The ECO's slew and setup rounds cost that path 0.2 ns (+0.27 ns in the
  base's sign-off run), and the detailed router's repair on the hop layers
  lengthened two nets that no round changed; the sizing rounds mended them
  after three tries (runs/eco.rst).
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
  -0.49 ns of setup on channel 3's capture buffer path from `read_pointer`
  to `words_ready` (run cz), which the clock tree stage's SRAM advance and
  repair cover; the rows `place_hold_core_clk` and `place_setup_core_clk`
  stay so that CI's placement slack check passes.
- The assembler's held line event path (`release_held`, `hold_new`) is
  proved unreachable (`make held-event-proof`) and stays in the RTL. The
  other branches that no run reaches (doc/verification.rst) were not
  analysed for reachability.
- The bank gates' enable still takes the core reset as data, now through a
  shallow tree of its own, and is the base's worst setup path in sign-off
  (+0.235 ns); a register of its own for that term is an RTL change.
- `make glitch-report` and `make glitch-margins` are not part of
  `make signoff`; the glitch report was run on both revisions of run cz
  outside it and passed (worst 0.389 and 0.386 of the supply, a scan-enable
  leaf net).
- Placement repair warns that 434 tie cells hold more pins than it would
  give one (tools/); sign-off judges their nets within every limit.
