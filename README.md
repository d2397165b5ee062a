# Bikaner-WSB

Bikaner-WSB is the write data staging and reclaim buffer of an OMI memory buffer chip, in ASAP7 at 1.125 GHz. It takes 64-byte host writes from the link as two 32-byte beats, stages up to 1,024 lines in four hardened banks (`wsb_bank`, ten SRAMs each) on either side of a north-south spine, and returns each line to the memory controller merged with old DRAM data and coded with SEC-DED. A thermal sensor and droop monitor macro (`tsdm`) sits at the centre of the spine. The design is implemented in two levels, the bank and the top (`wsb_top`).

![Routed top: four banks beside the spine, the sensor at the centre](runs/top_routed.png)

**The top is not signed off.** The bank gives SIGNOFF PASS in its whole run `wsb_bank` (28 checks passed, the rest not applicable). The top's whole sign-off run `wsb_top`, on the second pass's routed database after its timing ECO, ended SIGNOFF OPEN: 29 checks passed, DRC, LVS and static drop among them. Its one open item is a hold miss of 0.25 ps at FF on one input port path (`lnk_done_ready`), in sign-off's own extraction. Flat timing meets every figure in functional mode, the 40 ps hop skew included, but fails in shift mode on the slow distribution of `scan_en`, and idle power is 15.9% of full load against 15%. The RTL is frozen (specification, RTL freeze). The table gives each target with its measured figure and the run that made it. Run names are output folders under `build/signoff` (sign-off), `build/flat` (flat timing) and `build/idle` (idle power), all run on this machine from the commits that record them in `runs/` (`runs/top_second_pass.rst` for the top).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 888.8 ps (1.125 GHz) at SS, hold at FF | setup +39.1 ps at SS, hold +10.5 ps at FF, extracted | `wsb_bank` |
| Core clock, top, on the bank's timing model | 888.8 ps at SS, hold at FF | setup +27.8 ps at SS; hold -0.25 ps at FF on one endpoint (open) | `wsb_top` |
| Core clock, placed top | at least -44 ps before the tree | -36.1 ps (56 endpoints, drain skid register) | top placement, `runs/top_placed_timing.rst` |
| Flat timing, both levels, with each level's SPEF | setup and hold met at SS and FF in both modes | functional: setup +5.8 ps at SS, hold +4.1 ps at FF; shift: setup -4,946.8 ps at SS on `scan_en`'s loads, hold -0.3 ps at FF (open) | `top2-eco` |
| Sensor pin checks, flat | met at SS and FF | setup +304.2 ps and hold +226.8 ps at SS, setup +480.7 ps and hold +116.1 ps at FF at `sample_req`; outputs met | `top2-eco` |
| Spine-to-bank hop skew (R10) | at most 40 ps at SS | 36.4 ps flat on the worst of 5,200 register pairs | `top2-eco` |
| Ingest throughput | at least 36.0 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain throughput | at least 36.0 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain latency, uncontended | at most 10 cycles | 9 cycles (8 without a phase wait) | bench `+test=latency` |
| Bank utilization | 54% | 53.9% placed, 55.4% routed (open) | `wsb_bank` |
| Channels between partitions | at most 12 um | 8.74 um north to south | top floorplan check |
| Cells | about 23,000 a bank and 14,000 in the spine | bank 14,023 synthesized and 17,466 routed; spine 15,549 synthesized and 20,408 routed; 90,272 in all | `wsb_bank`, top synthesis, `scripts/slvt_share.py` |
| SLVT share | at most 28% | 0.0% of 90,272 cells | `scripts/slvt_share.py` on the routed netlists |
| Static IR drop, bank | at most 0.5% per rail | 0.25% | `wsb_bank` |
| Static IR drop, top | at most 1.5% per rail, `VDD_TS` included | VDD 0.87%, VSS 0.87%, `VDD_TS` 0.19% | `wsb_top` |
| Idle standard-cell power | at most 15% of full load at SS | 15.9% (8.48 of 53.47 mW; the spine draws 8.23 mW idle) (open) | `top2-eco` |
| DRC and LVS, bank | clean | clean (stock markers only, as a stock block has) | `wsb_bank` |
| DRC and LVS, top | clean | clean; DRC on 221 of 1,104 windows, every marker in the 15 rules that stock blocks break too; LVS traced the metal to the cells' pins, the sensor a black box taken as its LEF pins | `wsb_top` |
| Mutants and coverage | 85% general and 70% control mutants, 90% lines and branches | top: 90% (27 of 30) and 100% (20 of 20), 100% of lines and 99.7% of branches; bank: 87% and 100% | `wsb_top`, `wsb_bank` |

Open items stand in `signoff/pending`, each with its figure and cause. Known weaknesses that no check fails yet:

- Three mutants survive the bench at the top: `old_load` of the drain issue stuck at 1, the bank gates' `gate_force` stuck at 1, and a bank gate's test enable stuck at 1. A port-by-port comparison of all twelve runs, from all-zero and all-one starts, found every output equal to the RTL's at every edge for all three, so no bench at the ports can catch them. The two clock-gate mutants change only power, and the idle power script fails on a gate held open (its planted fault). `old_load` matters only while the drain port is not ready, in a core reset, whose response the interface cuts. The bench now drives random values on every data input that no valid qualifies, outside the workload run, whose windows give the power figures.
- One branch is not covered: a link that leaves the cycle after a beat 0 empty (specification, RTL freeze).
- `scan_en` is buffered as a chain at both levels, and sign-off does not time it, since it holds `scan_en` at 1 in shift mode. Only flat timing's shift mode shows the 6.3 ns that it takes to reach its last loads.
- The timing ECO keeps 5 ps of hold margin at FF in the flow's extraction, and sign-off's own extraction differs by up to 6 ps on port paths.
- A root buffer that the timing ECO's clock balance keeps can have its output net left open: `make signoff` on the first pass's commit found `clkeco_spine0_net` open. The second pass's ECO kept no root buffer, and its routing and LVS checks pass, but the cause is not known.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys at `$FLOW_HOME` and the ASAP7 platform, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (`.ci/run`): sensor views, four-state reset check, sign-off of lock, design, bench, mutants and coverage at the top and of lock, design and bench at the bank, the bank flow through global placement with its early sign-off, floorplan and scan-shift checks, and the top's synthesis with its early sign-off |
| `make signoff` | Both levels to GDS (the top's timing ECO included), sign-off of each, then the project's own checks: flat timing, idle power, SLVT share, scan shift, four-state check and floorplan checks. From a clean checkout it took about five and a half hours on 8 threads (`runs/top_second_pass.rst`) |
| `make bank-final`, `make bank-views` | The routed bank, its GDS and its hand-off views (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own) |
| `make top-final`, `make top-eco` | The routed top and its GDS, then the timing ECO on it with its own final database, netlist, SPEF and GDS |
| `make top-bumps` | The bump feed points of the top's grid, written into `signoff/wsb_top.toml` |
| `make model` | The Murphi models of the entry protocol, outside CI |

Every stage is stamped with a hash of its inputs, so a stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

The project's own checks stand in for targets that `signoff` does not judge. Each was seen to fail on a planted input (`runs/own_checks.rst`).

## Documents

- `doc/specification.rst`: the plan, with its floorplan, clocking, budgets and RTL freeze
- `doc/interface.rst`: ports, registers and every outcome, enough to verify from
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/models.rst`: the Murphi models and what they found
- `runs/`: the table of runs and a record of each run that decided something
