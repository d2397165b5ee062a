# Bikaner-WSB

Bikaner-WSB is the write data staging and reclaim buffer of an OMI memory buffer chip, in ASAP7 at 1.125 GHz. It takes 64-byte host writes from the link as two 32-byte beats, stages up to 1,024 lines in four hardened banks (`wsb_bank`, ten SRAMs each) on either side of a north-south spine, and returns each line to the memory controller merged with old DRAM data and coded with SEC-DED. A thermal sensor and droop monitor macro (`tsdm`) sits at the centre of the spine. The design is implemented in two levels, the bank and the top (`wsb_top`).

![Routed top of release 1.0: four banks beside the spine, the sensor at the centre](runs/top_routed.png)

![Routed top of run top-1.1d-B on main, its routing as the flow draws it](runs/top_routed_1_1d.png)

**Release 1.0 (`a823a1b`) was signed off before the two faults below were found.** Its release runs gave SIGNOFF PASS at `wsb_bank` (29 passed) and `wsb_top` (31 passed) on layouts that `make signoff` built from a clean checkout, and every own check passed (`runs/fourth_pass.rst`). It is rebuilt with `git checkout a823a1b && make signoff` in a fresh clone. Two faults found since then are in it: a `reg_rst_n` pulse about one `reg_clk` period long can let the aborted access's `reg_ack` out after the pulse, where a master reset with the port takes it as the end of its next access and that access is lost; and its shift constraints hold `scan_en` at 1, which stops every clock gate's edge in OpenSTA, so its top-level sign-off in shift mode timed neither the banks nor about 3,400 gated spine registers (only flat timing did).

**`main` is signed off at both levels, and its release runs pass.** It holds release 1.1's hop changes (hop registers per bank pair beside their pins, the coded beat's pair registers on the plain OR of their banks' data, design review P1 to P16) and the repair of both faults: the register port is reset as soon as `reg_rst_n` falls, through a reset synchronizer that is asserted asynchronously and released on `reg_clk` (design review P17 to P21, specification, RTL freeze), and the top's shift constraints leave `scan_en` free. Every port behaves as in 1.0 except the register port's answer just after a register port reset, which is all that the lockstep check against 1.0 excuses (`tests/lockstep/README.md`). The bench's register port reset run now cuts a write at each edge from the take to the answer.

The clean run of `main` (`clean-1.1b`, `runs/clean_1_1b.rst`: `make signoff` from an empty build at `8665497`) gave SIGNOFF PASS at `wsb_bank` and SIGNOFF FAIL at `wsb_top`. Run `top-1.1c` (`runs/top_1_1c.rst`) laid the top out again in the same build with every spine register balanced to one arrival at the tree stage and on the global route's parasitics; it missed only data slew, on 4 pins. Run `top-1.1d-B` (`runs/top_1_1d.rst`) ran the timing ECO again on that routed top: long wires near the slew limit split halfway, spine hop registers moved to leaves nearer their banks' edge, and the detailed route in sessions of its own. Its `make signoff` gave **SIGNOFF PASS at `wsb_top` (30 passed) and at `wsb_bank` (28 passed)**. The project's own checks fail in three places: flat timing on the hop skew (43.3 ps against 40, three attempts made), the hop split on four split slacks in each mode, and the top model check of the hand-off views, which reads hold on six chain inputs up to 29.3 ps more pessimistic than flat timing. `make release` on that record (`077231b`) gave SIGNOFF PASS at `wsb_top` (31 passed, run `wsb_top-release`) and at `wsb_bank` (29 passed, `wsb_bank-release`). The table gives `main`'s run `top-1.1d-B`; the Release 1.0 column repeats the signed-off figures. Each miss stands in `signoff/pending`.

| Target | Limit | Release 1.0 | `main`, `top-1.1d-B` | Run on `main` |
|---|---|---|---|---|
| Core clock, bank | 888.8 ps (1.125 GHz) at SS, hold at FF | setup +35.0 ps, hold +9.0 ps | setup +17.9 ps at SS, hold +4.9 ps at FF | `wsb_bank` |
| Core clock, top, functional mode | 888.8 ps at SS, hold at FF | setup +4.6 ps, hold +8.2 ps | setup +7.0 ps at SS, hold +3.8 ps at FF | `wsb_top` |
| Core clock, top, shift mode (every register clocked on `main`) | 10 ns at SS, hold at FF | gated registers untimed | setup +135.2 ps at SS, hold +3.8 ps at FF | `wsb_top` |
| Flat timing, functional mode | setup and hold met at SS and FF | setup +4.4 ps, hold +8.4 ps | setup +11.0 ps at SS, hold +3.8 ps at FF | `build/flat/signoff` |
| Flat timing, shift mode | setup and hold met at SS and FF | setup +222.3 ps, hold +8.4 ps | setup +135.2 ps at SS, hold +3.8 ps at FF | `build/flat/signoff` |
| Sensor pin checks, flat | met at SS and FF | met | `sample_req` setup +353.7 ps and hold +145.7 ps at SS; outputs met | `build/flat/signoff` |
| Spine-to-bank hop skew (R10) | at most 40 ps at SS | 37.2 ps | **43.3 ps** over 4,044 pairs (38.0 ps on trial `top-1.1d-C`, which missed setup) | `build/flat/signoff` |
| Hop split at the bank pins | outside and inside slack at least 0 | outside setup -141.4 ps on ingest | **inside setup -23.8 ps on a chain input and outside -13.8 ps on a chain output at SS, inside hold -8.5 ps on ingest and -3.2 ps on a chain input at FF**; flat slack positive in every group | `build/flat/signoff-budgets` |
| Ingest and drain throughput | at least 36.0 GB/s each | 36.004 GB/s | 36.004 GB/s | bench `+test=workload` |
| Drain latency, uncontended | at most 10 cycles | 9 cycles | 9 cycles (8 without a phase wait) | bench `+test=latency` |
| Bank utilization | 54% | 53.9% | 54.0% routed | `make bank-check` |
| Outline | bank at most 17,600 um2, top at most 105,800 um2 | bank 17,453 um2, top 104,760 um2 | bank 79.218 x 220.32 um (17,453 um2), top 222.48 x 470.88 um (104,761 um2) | `wsb_bank`, `wsb_top` |
| Channels between partitions | at most 12 um | 8.74 um | 8.74 um north to south | `make top-check` |
| Cells | about 23,000 a bank and 14,000 in the spine | 88,962 routed in all | bank 14,023 synthesized and 16,183 placed; spine 17,122 synthesized and 37,504 placed; 102,236 in all | `wsb_bank`, `wsb_top`, `scripts/slvt_share.py` |
| SLVT share | at most 28% | 0.0% | 0.0% of 102,236 cells | `scripts/slvt_share.py` |
| Static IR drop, bank | at most 0.5% per rail | VDD 0.28%, VSS 0.27% | VDD 0.28%, VSS 0.32% | `wsb_bank` |
| Static IR drop, top | at most 1.5% per rail, `VDD_TS` included | VDD 0.87%, VSS 0.87%, `VDD_TS` 0.21% | VDD 0.88%, VSS 0.91%, `VDD_TS` 0.21% | `wsb_top` |
| Idle standard-cell power | at most 15% of full load at SS | 7.0% | 7.7% (4.75 of 61.30 mW) | `scripts/idle_power/idle_power.py` |
| Clock slew and port skew, top | 60 ps at TT; port registers within 44.4 ps | met | 53.3 ps at TT; port skew 30.8 ps at SS | `wsb_top` |
| Data slew, top | Liberty's 320 ps at every corner | met | met, worst `place15292/A` 308.6 ps at SS | `wsb_top` |
| DRC and LVS | clean | clean | clean at both levels (stock markers only, as a stock block has) | `wsb_bank`, `wsb_top` |
| Mutants and coverage | 85% general and 70% control mutants, 90% lines and branches | met | top 90% (27 of 30) and 100% (20 of 20), 100% of 836 lines and 329 branches; bank 87% (26 of 30) and 100% (20 of 20), 100% of 151 lines and 48 branches | `wsb_top`, `wsb_bank` |

Run names are output folders under `build/signoff` and `build/flat` of the checkout that ran them, on this machine. Known weaknesses:

- Flat timing reads 43.3 ps of hop skew against 40 on `top-1.1d-B` (`runs/top_1_1d.rst`). Three attempts missed it: the balance of every spine register (`top-1.1c`, 43.3 ps), the ECO's move of hop registers to leaves nearer their banks' edge (`top-1.1d-B`, 43.3 ps, now from `u_done_queue.dne_index_north[7]` to bank 3), and a resize of the last buffer of each bank's branch (`top-1.1d-C`, 38.0 ps, but setup -7.2 ps at SS from `scan_in[0]` into bank 0, so it was taken out, `486578a`). What limits it: each bank's own port registers spread over about 30 ps, and bank 3's branch arrives 12 ps after the spine's hop mean by the flow's extraction.
- The hop split misses on a chain input (inside setup -23.8 ps at SS), a chain output (outside -13.8 ps), ingest (inside hold -8.5 ps at FF) and a chain input's hold (-3.2 ps); flat slack is positive in every group. In shift mode the split script also judges `scan_en` against its functional 500 ps split (-5,215.8 ps), while the bank's shift constraints hold `scan_en` at 1 and give it no budget and the top's give its port 5 ns; flat timing meets it by 4,282 ps.
- Balancing every spine register costs hold buffers and clock power: the tree stage adds 7,597 hold buffers (1,936 on `clean-1.1b`), and idle power rose from 6.9% to 7.7% of full load.
- Since `hop_place.tcl` and the tree stage's move of far registers both log as `FLW-0964`, a log search for one finds the other.
- The top model check of the hand-off views fails on `top-1.1d-B`: the model's hold at `scan_in[4]` to `[6]` and `[12]` to `[14]` is up to 29.3 ps larger than flat timing's at SS (15 allowed) and 18.3 ps at FF (9 allowed). Those chains enter banks 1 and 3 with 66 to 126 ps edges at SS, and the bank's views take their checks at one slew. The model is pessimistic there, which is safe for the chip team, and was not mended. The ECO's detailed route runs in sessions of its own (`flow/wsb_top/eco_route.tcl`); the runs of `top-1.1d` met no `DRT-1231`, so its retry has not run on this version. Before `8076c98` the ECO also balanced the root, trimmed the hop leaves and padded the capture registers on the extracted tree; that version of `flow/wsb_top/eco.tcl` runs at `c8d2065`. The ECO whose slew repair kept the flow's margins (`runs/top_1_1c.rst`) runs at `13e01cb`, and the one with the bank branch resize of `top-1.1d-C` at `7f8d4b0`.
- A master that holds `reg_req` through a register port reset can have its write performed twice, once as the cut access and once after the reset (interface specification, Resets). The bench checks that such a write is acknowledged once; a second write of the same value leaves no trace, so "performed once" is not observable there.
- Ten register port flops (the reset synchronizer, the stretch, the core end hold, `request` and `reg_ack`) have asynchronous resets and no scan twin, so they are off chain 19, which holds 52 flops.
- The top's timing model is pessimistic on setup through a bank (the scan inputs) by up to 25.6 ps at SS, because the bank's views take every input's setup at the 150 ps of slew that they allow; the model check allows that (`scripts/check_top_model.py`).
- Three mutants survive at the top: the bank gates' `gate_force` held on (reported as `wake_count != WAKE_LAST` stuck at 1) and the ingest skid gate's test enable inverted, which change only power and are checked by assertions that sign-off's mutant runs leave out, and `old_load` of the drain issue stuck at 1, which `model/formal/old_load.sh` proves invisible to every bank and to the return mux.
- Four mutants survive at the bank (run `wsb_bank`): two of `'state == DRAINED'` and one of `'state == STAGED'` stuck at 1 in `entries.drainable`, and one in `entries.notified` (`rtl/wsb_bank_entries.v`). No bench run drains or acknowledges an entry in each state that should refuse it at enough entry indices.
- A core reset that cuts a response can leave `mc_rsp_data` non-zero for a few cycles while `mc_rsp_valid` and `mc_online` are low, in release 1.0 as in `main`. The interface tells the controller to ignore `mc_rsp_*` while `mc_online` is low.
- At full rate the buffer's part of a line's residence is up to 24 cycles, which leaves the partners 2,024 cycles (1.799 us) of the 2,048 (specification, Spine).
- On this 15-core machine the bank takes 17 minutes to GDS, the top about 40 minutes to its routed database and 30 to 45 minutes for its ECO, whose detailed route takes 21 GB at 8 threads.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys at `$FLOW_HOME` and the ASAP7 platform, OpenSTA (`sta`), Verilator, Icarus Verilog, SymbiYosys (`sby`), KLayout, and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (`.ci/run`, about 15 minutes): sensor views, four-state reset check, lockstep of the top's ports against release 1.0 (`tests/lockstep`), the top model check on its cases, the `old_load` proof, sign-off of lock, design, bench, mutants and coverage at the top and of lock, design and bench at the bank, the bank flow through global placement with its early sign-off, floorplan and scan-shift checks, and the top's synthesis with its early sign-off |
| `make signoff` | Both levels to GDS (the top's timing ECO included), sign-off of each with `--record` (its figures into `runs/signoff.csv`), then the project's own checks: flat timing, the split of every hop at the bank pins in both modes (`scripts/flat_budgets.py`, which fails on any outside or inside slack below 0), the top's hop report (`make top-hops`), idle power, SLVT share, scan shift, four-state check, floorplan checks, and the hand-off views with the top model check. Steps that do not depend on each other run side by side (`scripts/sign_off.py`); the logs are in `build/sign_off` |
| `make release` | The release runs of both levels (`signoff run --release`) on the layouts that `make signoff` built, once its record is committed: a release compares each figure with that record, so it cannot write it |
| `make handoff` | The hand-off views for chip integration in `build/handoff`, with a manifest and a check of the top's timing model against flat timing at its ports (`doc/integration.rst`) |
| `make bank-final`, `make bank-views` | The routed bank, its GDS and its views (abstract LEF, Liberty at SS, TT and FF, each written in a session of its own) |
| `make top-final`, `make top-eco` | The routed top and its GDS, then the timing ECO on it (`flow/wsb_top/eco.tcl`, which runs each detailed route attempt in `flow/wsb_top/eco_route.tcl`), threshold swaps on the ECO's extracted database (`flow/wsb_top/eco_vt.tcl`), and the ECO's own final database, netlist, SPEF and GDS |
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
