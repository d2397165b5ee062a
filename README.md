# Bikaner-WSB

Bikaner-WSB is the write data staging and reclaim buffer of an OMI memory buffer chip, in ASAP7 at 1.125 GHz. It takes 64-byte host writes from the link as two 32-byte beats, stages up to 1,024 lines in four hardened banks (`wsb_bank`, ten SRAMs each) on either side of a north-south spine, and returns each line to the memory controller merged with old DRAM data and coded with SEC-DED. A thermal sensor and droop monitor macro (`tsdm`) sits at the centre of the spine. The design is implemented in two levels, the bank and the top (`wsb_top`).

![Routed top: four banks beside the spine, the sensor at the centre](runs/top_routed.png)

**The design is not signed off.** On the third pass both levels give SIGNOFF PASS in whole runs of `signoff`: the bank in its run `wsb_bank` (28 checks passed) and the top in its run `wsb_top` (30 checks passed), the top on its timing ECO's database. Flat timing across both levels, which `signoff` does not judge, still fails in functional mode at SS: 55 bank inputs miss setup by up to 119.5 ps, and the worst spine-to-bank hop has 58.6 ps of clock skew against 40 ps. `make signoff` has not yet run from a clean checkout on this pass. The table gives each target with its measured figure and the run that made it. Run names are output folders under `build/signoff` (sign-off), `build/flat` (flat timing) and `build/idle` (idle power), all run on this machine; `runs/third_pass.rst` records them, and both whole runs wrote their figures to `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 888.8 ps (1.125 GHz) at SS, hold at FF | setup +43.4 ps at SS, hold +12.1 ps at FF, extracted | `wsb_bank` |
| Core clock, top, on the bank's timing model | 888.8 ps at SS, hold at FF | setup +6.0 ps at SS, hold +4.3 ps at FF, in sign-off's own extraction | `wsb_top` |
| Flat timing, both levels, with each level's SPEF, functional mode | setup and hold met at SS and FF | setup -119.5 ps at SS on 55 bank inputs (open); hold +7.1 ps at FF | `top3-eco-b` |
| Flat timing, shift mode | setup and hold met at SS and FF | setup +221.7 ps at SS, hold +8.8 ps at FF | `top3-eco-b` |
| Sensor pin checks, flat | met at SS and FF | `sample_req` setup +373.6 ps and hold +163.1 ps at SS, setup +536.8 ps and hold +66.3 ps at FF; outputs met | `top3-eco-b` |
| Spine-to-bank hop skew (R10) | at most 40 ps at SS | 58.6 ps on the worst of 5,200 register pairs (open) | `top3-eco-b` |
| Ingest throughput | at least 36.0 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain throughput | at least 36.0 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain latency, uncontended | at most 10 cycles | 9 cycles (8 without a phase wait) | bench `+test=latency` |
| Bank utilization | 54% | 54.0% routed (53.1% placed) | `wsb_bank`, bank floorplan check |
| Outline | bank at most 17,600 um2, top at most 105,800 um2 | bank 79.218 x 220.32 um (17,453 um2), top 222.48 x 470.88 um (104,760 um2) | `wsb_bank`, `wsb_top` |
| Channels between partitions | at most 12 um | 8.74 um north to south | top floorplan check |
| Cells | about 23,000 a bank and 14,000 in the spine | bank 14,023 synthesized and 16,145 routed; spine 15,416 synthesized and 21,460 routed; 86,040 in all as routed | `wsb_bank`, `wsb_top` |
| SLVT share | at most 28% | 0.0% of 86,040 cells | `scripts/slvt_share.py` on the routed netlists |
| Static IR drop, bank | at most 0.5% per rail | 0.28% | `wsb_bank` |
| Static IR drop, top | at most 1.5% per rail, `VDD_TS` included | VDD 0.87%, VSS 0.94%, `VDD_TS` 0.21% | `wsb_top` |
| Idle standard-cell power | at most 15% of full load at SS | 6.7% (3.41 of 51.20 mW) | `top3-eco` (idle power) |
| DRC and LVS, bank | clean | clean (stock markers only, as a stock block has) | `wsb_bank` |
| DRC and LVS, top | clean | clean; DRC on 221 of 1,104 windows, every marker in the 15 rules that stock blocks break too; LVS traced the metal to the cells' pins, the sensor a black box taken as its LEF pins | `wsb_top` |
| Mutants and coverage | 85% general and 70% control mutants, 90% lines and branches | top: 90% (27 of 30) and 100% (20 of 20), 100% of lines and branches; bank: 87% and 100%, 100% of lines and branches | `wsb_top`, `wsb_bank` |

Open items stand in `signoff/pending`, each with its figure and cause. Known weaknesses:

- The flat miss at SS comes from the hop into a bank. The spine drives about 250 um of wire to a bank pin with no repeater, so the pin sees up to 840 ps of slew, and hold repair in the bank put an HB4xp67 delay cell ahead of the bank's input buffer, whose delay grows steeply with its input slew. The bank's timing model gives each input a scalar setup taken with a sharp edge, and its pins carry no transition limit, so neither the top's repair nor its sign-off sees the miss. The bank's flow now moves those hold cells behind the input buffer, judged at the clock tree stage only, so the layouts above predate it. The bank's input pins still need a transition limit, so that the spine repeats its long wires to them.
- The hop skew grew with the five spine clock gates: the spine's registers spread over 74 ps at SS, against 40 ps before. The tree builder took the gates as macro sinks and moved each near its registers, rather than leaving it at the root, and it balances the gated trees only coarsely.
- Two mutants survive at the top, both of which change only power: the bank gates' `gate_force` stuck at 1 and the ingest skid gate's test enable inverted. Every bench run checks the gating rule with assertions in the gate modules, but sign-off's mutant runs leave assertions out. A third survivor, `old_load` of the drain issue stuck at 1, is proved invisible to every bank and to the return mux (`model/formal/old_load.sh`, in the landing tests).
- The bank's port budgets give the spine 500 ps of each hop, and the spine's side takes up to 612.5 ps at SS. The hop is closed only flat (specification, Budgets).
- The build folder of this pass was built stage by stage while some flow scripts changed, so its stamps do not match the committed inputs everywhere, and `make` there would rebuild the top from its clock tree. The figures above are those of the databases as built.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys at `$FLOW_HOME` and the ASAP7 platform, OpenSTA (`sta`), Verilator, Icarus Verilog, SymbiYosys (`sby`), KLayout, and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (`.ci/run`, about 13 minutes): sensor views, four-state reset check, the top model check on its cases, the `old_load` proof, sign-off of lock, design, bench, mutants and coverage at the top and of lock, design and bench at the bank, the bank flow through global placement with its early sign-off, floorplan and scan-shift checks, and the top's synthesis with its early sign-off |
| `make signoff` | Both levels to GDS (the top's timing ECO included), sign-off of each, then the project's own checks: flat timing, idle power, SLVT share, scan shift, four-state check, floorplan checks, and the hand-off views with the top model check. On the first pass's commit it took about five and a half hours on 8 threads from a clean checkout |
| `make handoff` | The hand-off views for chip integration in `build/handoff`, with a manifest and a check of the top's timing model against flat timing at its ports (`doc/integration.rst`) |
| `make bank-final`, `make bank-views` | The routed bank, its GDS and its views (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own) |
| `make top-final`, `make top-eco` | The routed top and its GDS, then the timing ECO on it with its own final database, netlist, SPEF and GDS |
| `make top-bumps` | The bump feed points of the top's grid, written into `signoff/wsb_top.toml` |
| `make model` | The Murphi models of the entry protocol, outside CI |

Every stage is stamped with a hash of its inputs, so a stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project's own checks stand in for targets that `signoff` does not judge. Each was seen to fail on a planted input (`runs/own_checks.rst`).

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking, budgets, size and RTL freeze
- `doc/interface.rst`: ports, registers and every outcome, enough to verify from
- `doc/integration.rst`: outline, pins, power, clocks, budgets, resets, scan and views for the chip team
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/models.rst`: the Murphi models, the `old_load` proof, and what they found
- `runs/`: the table of runs and a record of each run that decided something
