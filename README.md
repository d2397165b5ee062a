# Bikaner-WSB

Bikaner-WSB is the write data staging and reclaim buffer of an OMI memory buffer chip, in ASAP7 at 1.125 GHz. It takes 64-byte host writes from the link as two 32-byte beats, stages up to 1,024 lines in four hardened banks (`wsb_bank`, ten SRAMs each) on either side of a north-south spine, and returns each line to the memory controller merged with old DRAM data and coded with SEC-DED. A thermal sensor and droop monitor macro (`tsdm`) sits at the centre of the spine. The design is implemented in two levels, the bank and the top (`wsb_top`).

![Routed top of run clean-1.1c on main: four banks beside the spine, the sensor at the centre, its routing as the flow draws it](runs/top_routed_clean_1_1c.png)

**Release 1.0 (`a823a1b`) was signed off before the two faults below were found.** Its release runs gave SIGNOFF PASS at `wsb_bank` (29 passed) and `wsb_top` (31 passed) on layouts that `make signoff` built from a clean checkout, and every own check passed (`runs/fourth_pass.rst`). It is rebuilt with `git checkout a823a1b && make signoff` in a fresh clone. Two faults found since then are in it: a `reg_rst_n` pulse about one `reg_clk` period long can let the aborted access's `reg_ack` out after the pulse, where a master reset with the port takes it as the end of its next access and that access is lost; and its shift constraints hold `scan_en` at 1, which stops every clock gate's edge in OpenSTA, so its top-level sign-off in shift mode timed neither the banks nor about 3,400 gated spine registers (only flat timing did).

**`main` is not signed off.** It holds release 1.1's hop changes (hop registers per bank pair beside their pins, the coded beat's pair registers on the plain OR of their banks' data, design review P1 to P16) and the repair of both faults: the register port is reset as soon as `reg_rst_n` falls, through a reset synchronizer that is asserted asynchronously and released on `reg_clk` (design review P17 to P21), and the shift constraints of both levels leave `scan_en` free. Every port behaves as in 1.0 except the register port's answer just after a register port reset, which is all that the lockstep check against 1.0 excuses (`tests/lockstep/README.md`).

Run `clean-1.1c` (`runs/clean_1_1c.rst`) is `make signoff` from an empty build, its layouts built at `9ec049a` and the top signed off at `1dcfce4` (which lists the chain inputs as a static crossing); the layouts are the ones that `make handoff` hands off. It gave **SIGNOFF PASS at `wsb_bank` (28 passed) and SIGNOFF FAIL at `wsb_top`**: setup -8.5 ps at SS on two endpoints of the bank reset's fanout (`u_reset_ctrl.bank_reset` to `u_staged_queue.popped`), which placement built as a chain of 20 buffers; every other check of the top passed (29 passed). Of the project's own checks, flat timing fails on that path and on the hop skew (46.8 ps against 40), and the hop split fails on three slacks that this layout's spine side gives. The release runs were not made. Each miss stands in `signoff/pending`.

| Target | Limit | Release 1.0 | `main`, `clean-1.1c` | Run on `main` |
|---|---|---|---|---|
| Core clock, bank | 888.8 ps (1.125 GHz) at SS, hold at FF | setup +35.0 ps, hold +9.0 ps | setup +32.5 ps at SS, hold +11.1 ps at FF | `wsb_bank` |
| Core clock, top, functional mode | 888.8 ps at SS, hold at FF | setup +4.6 ps, hold +8.2 ps | **setup -8.5 ps at SS** on 2 endpoints, hold +3.9 ps at FF | `wsb_top` |
| Core clock, top, shift mode (every register clocked on `main`) | 10 ns at SS, hold at FF | gated registers untimed | setup +97.1 ps at SS, hold +3.9 ps at FF | `wsb_top` |
| Flat timing, functional mode | setup and hold met at SS and FF | setup +4.4 ps, hold +8.4 ps | **setup -8.5 ps at SS**, hold +3.9 ps at FF | `build/flat/signoff` |
| Flat timing, shift mode | setup and hold met at SS and FF | setup +222.3 ps, hold +8.4 ps | setup +97.1 ps at SS, hold +3.9 ps at FF | `build/flat/signoff` |
| Sensor pin checks, flat | met at SS and FF | met | `sample_req` setup +291.8 ps and hold +211.5 ps at SS, +482.8 and +88.0 ps at FF; outputs met | `build/flat/signoff` |
| Spine-to-bank hop skew (R10) | at most 40 ps at SS | 37.2 ps | **46.8 ps** over 4,044 pairs | `build/flat/signoff` |
| Hop split at the bank pins, functional mode | outside and inside slack at least 0 | outside setup -141.4 ps on ingest | **outside setup -130.1 ps at `u_bank3/drn_valid` at SS; outside hold -11.3 ps at `u_bank2/rsp_data[193]` and -2.4 ps at `u_bank2/ack_err` at FF**; inside met in every group, flat slack positive in every group | `build/flat/signoff-budgets` |
| Hop split at the bank pins, shift mode | the same | not recorded | **the same 3 data hop slacks**; `scan_en` met at its 6,000 ps (outside setup +519.9 ps at SS, outside hold +315.3 ps at FF) and the chains at 5,500 ps | `build/flat/signoff-budgets-shift` |
| Ingest and drain throughput | at least 36.0 GB/s each | 36.004 GB/s | 36.004 GB/s | `wsb_bank` bench `+test=workload` |
| Drain latency, uncontended | at most 10 cycles | 9 cycles | 9 cycles | `wsb_bank` bench `+test=latency` |
| Bank utilization | 54% | 53.9% | 54.3% routed | `make bank-check` |
| Outline | bank at most 17,600 um2, top at most 105,800 um2 | bank 17,453 um2, top 104,760 um2 | bank 79.218 x 220.32 um (17,453 um2), top 222.48 x 470.88 um (104,761 um2) | `wsb_bank`, `wsb_top` |
| Channels between partitions | at most 12 um | 8.74 um | 8.74 um north to south | `make top-check` |
| Cells | about 23,000 a bank and 14,000 in the spine | 88,962 routed in all | bank 14,023 synthesized and 16,839 placed; spine 17,122 synthesized and 36,868 placed; 104,224 in all | `wsb_bank`, `wsb_top`, `scripts/slvt_share.py` |
| SLVT share | at most 28% | 0.0% | 0.0% of 104,224 cells | `scripts/slvt_share.py` |
| Static IR drop, bank | at most 0.5% per rail | VDD 0.28%, VSS 0.27% | 0.29% | `wsb_bank` |
| Static IR drop, top | at most 1.5% per rail, `VDD_TS` included | VDD 0.87%, VSS 0.87%, `VDD_TS` 0.21% | VDD 0.88%, VSS 0.89%, `VDD_TS` 0.21% | `wsb_top` |
| Idle standard-cell power | at most 15% of full load at SS | 7.0% | 7.7% (4.77 of 62.20 mW) | `scripts/idle_power/idle_power.py` |
| Clock slew and port skew | 60 ps at TT; port registers within 44.4 ps | met | bank: clock slew 29.4 ps, port skew 21.0 ps; top: clock slew 50.7 ps at TT, port registers within the limit (check `clocks`, 16 of 16) | `wsb_bank`, `wsb_top` |
| Data slew, top | Liberty's 320 ps at every corner | met | met (check `electrical`) | `wsb_top` |
| DRC and LVS | clean | clean | clean at both levels (checks `drc` and `lvs` passed) | `wsb_bank`, `wsb_top` |
| Top timing model against flat timing | within 1 ps, 15 ps at SS and 9 ps at FF on the chain ports | met | chain ports: hold up to 9.4 ps pessimistic at SS and 3.3 ps at FF; every other port within 0.0 ps | `make handoff` |
| Chain inputs in functional mode | reach only scan inputs, enabled by `scan_en` | not checked | 20 chain inputs reach 20 scan flops at the top, 4 at the bank | `scripts/check_scan_paths.py` |
| Mutants and coverage | 85% general and 70% control mutants, 90% lines and branches | met | met at both levels | `wsb_top`, `wsb_bank` |

Run names are output folders under `build/signoff` and `build/flat` of the checkout that ran them, on this machine. Known weaknesses:

- The top misses setup by 8.5 ps at SS from `u_reset_ctrl.bank_reset` to `u_staged_queue.popped` and one other endpoint (`clean-1.1c`). Placement's repair built the register's fanout as a chain of 20 buffers, 0.7 ns long, and the ECO repairs setup by sizing alone, whose cells there are already LVT. The cause is the fanout's structure, so the mend belongs in the top's flow ahead of the ECO. It is not mended.
- Flat timing reads 46.8 ps of hop skew against 40 (`clean-1.1c`). Three attempts missed it: the balance of every spine register (`top-1.1c`, 43.3 ps), the ECO's move of hop registers to leaves nearer their banks' edge (`top-1.1d-B`, 43.3 ps), and a resize of the last buffer of each bank's branch (`top-1.1d-C`, 38.0 ps, but setup -7.2 ps at SS, so it was taken out). What limits it: each bank's own port registers spread over about 30 ps, and the banks' port registers lay 27 ps apart by the flow's extraction before the ECO (633.9 to 661.1 ps at SS).
- The hop split misses on the spine's side of this layout: `drn_valid` reaches bank 3 630.1 ps after the bank's mean edge at SS, against 500, and two bank outputs are captured by spine registers whose clock comes after the bank's mean edge at FF (-11.3 and -2.4 ps). The bank's inside share covers each of them, and flat slack is positive in every group.
- Balancing every spine register costs hold buffers and clock power: the tree stage adds 7,355 hold buffers.
- `hop_place.tcl` and the tree stage's move of far registers both log as `FLW-0964`. The ECO's `FLW-0991` prints each buffered chain input's edge after the change, as read on the new net, and not the edge that selected it.
- A comment in `flow/wsb_bank/clock.tcl` still explains the chain inputs' BUFx2 drive by the functional chain budget that the constraints no longer have. Mending it reruns the bank from its tree stage.
- A master that holds `reg_req` through a register port reset can have its write performed twice, once as the cut access and once after the reset (interface specification, Resets). The bench checks that such a write is acknowledged once; a second write of the same value leaves no trace, so "performed once" is not observable there.
- Ten register port flops (the reset synchronizer, the stretch, the core end hold, `request` and `reg_ack`) have asynchronous resets and no scan twin, so they are off chain 19, which holds 52 flops.
- Three mutants survive at the top: the bank gates' `gate_force` held on (reported as `wake_count != WAKE_LAST` stuck at 1) and the ingest skid gate's test enable inverted, which change only power and are checked by assertions that sign-off's mutant runs leave out, and `old_load` of the drain issue stuck at 1, which `model/formal/old_load.sh` proves invisible to every bank and to the return mux.
- Four mutants survive at the bank: two of `'state == DRAINED'` and one of `'state == STAGED'` stuck at 1 in `entries.drainable`, and one in `entries.notified` (`rtl/wsb_bank_entries.v`). No bench run drains or acknowledges an entry in each state that should refuse it at enough entry indices.
- A core reset that cuts a response can leave `mc_rsp_data` non-zero for a few cycles while `mc_rsp_valid` and `mc_online` are low, in release 1.0 as in `main`. The interface tells the controller to ignore `mc_rsp_*` while `mc_online` is low.
- At full rate the buffer's part of a line's residence is up to 24 cycles, which leaves the partners 2,024 cycles (1.799 us) of the 2,048 (specification, Spine).
- Earlier versions of the timing ECO stay in the history and run at their commits: the ECO that also balanced the root, trimmed the hop leaves and padded the capture registers at `c8d2065`, the one whose slew repair kept the flow's margins at `13e01cb`, and the one with the bank branch resize at `7f8d4b0`.
- On this 15-core machine the bank takes 35 minutes to GDS and views, the top about 1 hour 45 minutes to its routed database and an hour for its ECO, whose detailed route takes 22 GB at 8 threads.

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with OpenROAD and Yosys at `$FLOW_HOME` and the ASAP7 platform, OpenSTA (`sta`), Verilator, Icarus Verilog, SymbiYosys (`sby`), KLayout, and Python 3. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs (`.ci/run`, about 15 minutes): sensor views, four-state reset check, lockstep of the top's ports against release 1.0 (`tests/lockstep`), the top model check on its cases, the `old_load` proof, sign-off of lock, design, bench, mutants and coverage at the top and of lock, design and bench at the bank, the bank flow through global placement with its early sign-off, floorplan and scan-shift checks, and the top's synthesis with its early sign-off |
| `make signoff` | Both levels to GDS (the top's timing ECO included), sign-off of each with `--record` (its figures into `runs/signoff.csv`), then the project's own checks: flat timing, the split of every hop at the bank pins in both modes at the budget that the bank's constraints for the mode give each port (`scripts/flat_budgets.py`, which fails on any outside or inside slack below 0), the proof that chain inputs reach only scan inputs (`scripts/check_scan_paths.py`), the top's hop report (`make top-hops`), idle power, SLVT share, scan shift, four-state check, floorplan checks, and the hand-off views with the top model check. Steps that do not depend on each other run side by side (`scripts/sign_off.py`); the logs are in `build/sign_off` |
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
