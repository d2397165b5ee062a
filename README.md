# Bikaner-WSB

Bikaner-WSB is the write data staging and reclaim buffer of an OMI memory buffer chip, in ASAP7 at 1.125 GHz. It takes 64-byte host writes from the link as two 32-byte beats, stages up to 1,024 lines in four hardened banks (`wsb_bank`, ten SRAMs each) on either side of a north-south spine, and returns each line to the memory controller merged with old DRAM data and coded with SEC-DED. A thermal sensor and droop monitor macro (`tsdm`) sits at the centre of the spine. The design is implemented in two levels, the bank and the top (`wsb_top`).

![Routed top: four banks beside the spine, the sensor at the centre](runs/top_routed.png)

**Both levels are signed off: release 1.0 is `a823a1b`.** On it, the release runs (`make release`, `signoff run --release`, with the lock compared and every figure within 2% of the committed record) gave SIGNOFF PASS at `wsb_bank` (29 passed) and at `wsb_top` (31 passed). They judged the layouts that `make signoff` built from a clean checkout (a fresh clone of `a396a4a` with an empty build folder under `/var/cache`); the steps after the top's layout ran in the same checkout at `c9c95bc`, which fixed only the step script's sign-off options, and `a823a1b` adds the figures that those runs recorded. The top's record came from a run of the checks that write the recorded figures, and its whole run is the release run. Every own check passes on those layouts: flat timing in both modes at both corners with 37.2 ps of hop skew (run `signoff-b`, after `ebaaa0f` fixed the flat timing script, whose first run in `make signoff` read a 1.0 ps shift-hold miss that the script itself caused), idle power, SLVT share, scan shift at both levels, the four-state check, both floorplan checks, and the hand-off views with the top model check (`make handoff` on `f49b7b9`, after its tolerance took in the bank's 150 ps input slew). `runs/fourth_pass.rst` records each run, its cause and its figures. Run names are output folders under `build/signoff` (sign-off) and `build/flat` (flat timing) of that checkout, all on this machine.

**Release 1.1 is in progress on `main` and is not signed off.** It moves every spine-to-bank hop inside the share that the bank's budgets give the spine (500 ps of the cycle), with nothing changed at the ports. On release 1.0 the spine took up to 641.4 ps, because single spine registers served pins in all four banks, 230 um apart, and sat near the ports on their other side (`runs/top5_diagnosis.rst`). The RTL now has one copy of each such register per bank pair at the same pipeline stage, and the coded beat's pair registers take the plain OR of their banks' data, with the response output masked through a reset (specification, Spine and RTL freeze; design review P1 to P16). Every port behaves as in 1.0, except the register port just after a register port reset, which 1.1 takes into reset as soon as `reg_rst_n` falls. The testbench passes with the same figures. The lockstep check against 1.0 excuses only the register port's answer from the fall of `reg_rst_n` to the second rising `reg_clk` edge after it, where 1.0's port still runs (`tests/lockstep/README.md`). The flow holds each hop register beside its pair's pins through global placement (`flow/lib/hop_place.tcl`), pads the registers that capture bank outputs at the tree stage, and its timing ECO legalises only new and resized cells.

The first clean `make signoff` of 1.1 (runs `clean-1.1*`, `runs/release_1_1.rst`) did not end. At its global route the spine's outside setup share was met in every port group by at least 130.7 ps at SS (ingest; -141.4 ps on 1.0), and the top met setup (+0.6 ps). The rebuilt bank was not signed off (hold -14.2 ps at a chain input, and the bank's gate-level latency run on the new assertion); both causes are fixed, and a trial bank with the fixes gave SIGNOFF PASS at `wsb_bank` (run `bank-d`). The top's ECO stopped in detailed routing (DRT-1231), after extraction had spread the hop registers' clocks over 115 ps; the ECO now keeps a free site beside each new cell. The table below still gives release 1.0 until a clean `make signoff` and `make release` have ended on 1.1; `signoff/pending` lists what is open. Release 1.0 is rebuilt with `git checkout a823a1b && make signoff` in a fresh clone, as its record describes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 888.8 ps (1.125 GHz) at SS, hold at FF | setup +35.0 ps at SS, hold +9.0 ps at FF, extracted | `wsb_bank-release` |
| Core clock, top, on the bank's timing model | 888.8 ps at SS, hold at FF | setup +4.6 ps at SS, hold +8.2 ps at FF, in sign-off's own extraction | `wsb_top-release` |
| Flat timing, both levels, with each level's SPEF, functional mode | setup and hold met at SS and FF | setup +4.4 ps at SS (at `u_bank1`), hold +8.4 ps at FF | `signoff-b` |
| Flat timing, shift mode | setup and hold met at SS and FF | setup +222.3 ps at SS, hold +8.4 ps at FF | `signoff-b` |
| Sensor pin checks, flat | met at SS and FF | `sample_req` setup +332.6 ps and hold +191.3 ps at SS, setup +517.9 ps and hold +74.1 ps at FF; outputs met | `signoff-b` |
| Spine-to-bank hop skew (R10) | at most 40 ps at SS | 37.2 ps on the worst of 5,200 register pairs | `signoff-b` |
| Ingest throughput | at least 36.0 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain throughput | at least 36.0 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain latency, uncontended | at most 10 cycles | 9 cycles (8 without a phase wait) | bench `+test=latency` |
| Bank utilization | 54% | 53.9% routed | `make bank-check` on the routed bank |
| Outline | bank at most 17,600 um2, top at most 105,800 um2 | bank 79.218 x 220.32 um (17,453 um2), top 222.48 x 470.88 um (104,760 um2) | `wsb_bank-release`, `wsb_top-release` |
| Channels between partitions | at most 12 um | 8.74 um north to south | `make top-check` on the routed top |
| Cells | about 23,000 a bank and 14,000 in the spine | bank 14,023 synthesized and 16,142 routed; spine 15,416 synthesized and 24,394 routed; 88,962 in all as routed | `wsb_bank-release`, `wsb_top-release`, `scripts/slvt_share.py` |
| SLVT share | at most 28% | 0.0% of 88,962 cells | `scripts/slvt_share.py` on the routed netlists |
| Static IR drop, bank | at most 0.5% per rail | VDD 0.28%, VSS 0.27% | `wsb_bank-release` |
| Static IR drop, top | at most 1.5% per rail, `VDD_TS` included | VDD 0.87%, VSS 0.87%, `VDD_TS` 0.21% | `wsb_top-release` |
| Idle standard-cell power | at most 15% of full load at SS | 7.0% (3.70 of 53.12 mW) | `scripts/idle_power/idle_power.py` in `make signoff` |
| DRC and LVS, bank | clean | clean (stock markers only, as a stock block has) | `wsb_bank-release` |
| DRC and LVS, top | clean | clean; DRC on 221 of 1,104 windows, every marker in the 15 rules that stock blocks break too; LVS traced the metal to the cells' pins (0 of 26,136 nets open, 0 shorts), the sensor a black box taken as its LEF pins | `wsb_top-release` |
| Mutants and coverage | 85% general and 70% control mutants, 90% lines and branches | top: 90% (27 of 30) and 100% (20 of 20), 100% of 761 lines and 308 branches; bank: 87% (26 of 30) and 100% (20 of 20), 100% of lines and branches | `wsb_top-release`, `wsb_bank-release` |

Open items of release 1.1 stand in `signoff/pending`. Known weaknesses:

- The bank's port budgets give the spine 500 ps of each hop, and the spine's side takes up to 641.4 ps at SS on ingest (run `signoff-budgets`). The bank gives that back (at least 101.5 ps of inside slack in every group), so the hop closes only flat (specification, Budgets), and a change to either level must be timed flat again.
- The hop skew has 2.8 ps to spare. Once extracted, bank 1's branch came out 9.1 ps after the spine's hop mean, which the tree stage had put within 1.2 ps, and the worst pair is on bank 1. The ECO balances at the root, which moves all four banks together.
- The top's timing model is pessimistic on setup through a bank (the scan inputs) by up to 40.3 ps at SS, because the bank's views take every input's setup at the 150 ps of slew that they allow; the model check allows that (`scripts/check_top_model.py`).
- Two mutants survive at the top, both of which change only power: the bank gates' `gate_force` stuck at 1 and the ingest skid gate's test enable inverted. Every bench run checks the gating rule with assertions in the gate modules, but sign-off's mutant runs leave assertions out. A third survivor, `old_load` of the drain issue stuck at 1, is proved invisible to every bank and to the return mux (`model/formal/old_load.sh`, in the landing tests).
- Four mutants survive at the bank and are not caught by any bench run (run `wsb_bank-release`): two of `'state == DRAINED'` and one of `'state == STAGED'` stuck at 1 in `entries.drainable`, and one in `entries.notified`, in the entry states of `rtl/wsb_bank_entries.v`. No bench run drains or acknowledges an entry in each state that should refuse it, at enough entry indices to reach the mutated logic. The bench is locked as released at 1.0, so the better test waits for a change of the bench.
- On release 1.0, and unchanged in 1.1 (the lockstep compares it), a core reset that cuts a response can leave `mc_rsp_data` non-zero for a few cycles while `mc_rsp_valid` and `mc_online` are low (35 samples over the twelve bench runs, found by a probe of the bench). The interface tells the controller to ignore `mc_rsp_*` while `mc_online` is low.
- The top's layout takes about two hours here: detailed routing 57 minutes and the timing ECO's reroute of 7,506 nets 49 minutes. `make signoff` from nothing took about three and a half hours on this pass, with its steps side by side.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys at `$FLOW_HOME` and the ASAP7 platform, OpenSTA (`sta`), Verilator, Icarus Verilog, SymbiYosys (`sby`), KLayout, and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (`.ci/run`, about 15 minutes): sensor views, four-state reset check, lockstep of the top's ports against release 1.0 (`tests/lockstep`), the top model check on its cases, the `old_load` proof, sign-off of lock, design, bench, mutants and coverage at the top and of lock, design and bench at the bank, the bank flow through global placement with its early sign-off, floorplan and scan-shift checks, and the top's synthesis with its early sign-off |
| `make signoff` | Both levels to GDS (the top's timing ECO included), sign-off of each with `--record` (its figures into `runs/signoff.csv`), then the project's own checks: flat timing, the split of every hop at the bank pins in both modes (`scripts/flat_budgets.py`, which fails on any outside or inside slack below 0), the top's hop report (`make top-hops`), idle power, SLVT share, scan shift, four-state check, floorplan checks, and the hand-off views with the top model check. Steps that do not depend on each other run side by side (`scripts/sign_off.py`); the logs are in `build/sign_off` |
| `make release` | The release runs of both levels (`signoff run --release`) on the layouts that `make signoff` built, once its record is committed: a release compares each figure with that record, so it cannot write it |
| `make handoff` | The hand-off views for chip integration in `build/handoff`, with a manifest and a check of the top's timing model against flat timing at its ports (`doc/integration.rst`) |
| `make bank-final`, `make bank-views` | The routed bank, its GDS and its views (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own) |
| `make top-final`, `make top-eco` | The routed top and its GDS, then the timing ECO on it with its own final database, netlist, SPEF and GDS |
| `make top-hops` | Each port group's worst spine-to-bank hop on the top's own database, split at the bank pin, with where every cell of the path sits and a picture of the hop registers (`HOP_STAGE=place`, `cts`, `grt`, `final` or `eco`, in `build/wsb_top/reports/hops_STAGE`) |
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
