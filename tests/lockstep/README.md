# Lockstep against release 1.0

The lockstep check simulates the working tree's `wsb_top` beside the released one and requires every output port to agree at every clock edge. The one exception is the register port's answer just after a register port reset (see Register port reset). We use it for spine changes that must stay invisible at the ports, such as a register split into one copy per bank pair at the same pipeline stage. The reference is release 1.0 (`a823a1b`) unless another commit is named.

```
python3 tests/lockstep/run.py
python3 tests/lockstep/run.py --ref a823a1b --seeds 4,5 --cycles 50000
python3 tests/lockstep/run.py --fault tests/faults/lockstep_bank3_old_bits_swapped.patch
```

The script exits 0 only when every seed has run to its last cycle without a mismatch. A missing tool or commit, a build failure or a time-out (900 s for the build, 300 s a seed by default) exits 1. The build and the logs of each seed are in `build/lockstep/clean`, or in a folder named after the patch when a fault is planted. The landing tests run it with the defaults, three seeds of 200,000 `clk` cycles.

## Build

The script takes `rtl/*.v` and the files that they include (`rtl/wsb_params.vh`) from the reference commit with `git show` and from the working tree, and writes each set to a folder of its own. Every module of the reference copy is renamed with the prefix `ref_`, so both tops are compiled into one Verilator binary, and each include is pointed at its own copy. A patch given with `--fault` is applied to the working tree's copy only.

The models are the ones that the bench reads, and both tops share them. The sensor model `views/tsdm/tsdm_model.v` (with `tb/tsdm_env.sv`) takes the place of the stub `rtl/tsdm.v`, which is left out of both copies. The kit's SRAM models are copied with the write replacing the word, as sign-off's bench does, and the clock gate cell is the model of the four-state check (`tests/xcheck/icg_model.v`). Registers start at 0 in both tops (`--x-initial 0`, `--x-assign 0`), so a difference can only come from the designs.

The binary is built with the Verilator that comes first on `PATH`, as sign-off's bench is (5.046 here). Debian's Verilator 5.032 in `/usr/bin` gives other outputs for the same design and inputs (on seed 1 the first staged notice leaves two cycles early), so it must not be used for this check.

## Harness

`lockstep_tb.sv` drives both tops with the same inputs. `clk` has a period of 888 ps and `reg_clk` one of 2,668 ps, which is 4 ps longer than three `clk` cycles, so the phase between the two clocks moves through a whole `clk` cycle. Their edges never coincide. Inputs change at the falling edge of their own clock. Just before that, all 24 output ports of the two tops are compared, whatever the valids. Every falling edge of `clk` and of `reg_clk` gives one such sample, so each sample holds the state after a rising edge.

Random inputs need not follow the protocol, since two equivalent designs agree on any sequence. The stimulus is biased so that lines go through every entry state. Entries seen at `mc_stg_*`, at `mc_rsp_*` and at `lnk_done_*` are offered back as drains, completions and acknowledges, and a random entry is offered now and then. The rates of valids and readies are drawn again for each phase of 1,000 to 4,000 cycles from 3%, 30%, 70% and 95%, so every run holds both a full buffer and an idle one.

| Input | Stimulus |
|---|---|
| `rst_n` | low for the first 20 cycles, then a pulse of 1 to 40 cycles at a rate of 1 in 4,000 cycles, at least one a run |
| `reg_rst_n` | low for the first 6 `reg_clk` cycles, then a pulse of 1 to 5 cycles at a rate of 1 in 3,333 |
| `scan_en`, `scan_in` | bursts of 1 to 6 cycles at a rate of 1 in 2,500 cycles; `scan_in` random in every cycle |
| `lnk_wr_*` | a beat is mostly held until taken and beat 1 mostly follows beat 0; 40% of masks all ones and 6% zero; 5% of lines have two tags; 3% of beats break the `lnk_wr_last` order |
| `lnk_done_ready`, `mc_stg_ready` | random at the phase's rate |
| `lnk_ack_*` | 90% of acknowledges for an entry taken at `lnk_done_*` |
| `mc_drn_*` | 85% of drains for a staged entry, old data random |
| `mc_cmp_*` | 85% of completions for an entry drained without `mc_rsp_err` |
| register port | an access in 30% of idle `reg_clk` cycles, 85% of them to registers 0x00 to 0x09, 40% writes; `THROTTLE` written with 0 to 39, `SAMPLE_INTERVAL` with 4 to 303 or 0, `TEMP_LIMIT` within the readings; 0.3% of waiting cycles abandon the access |
| sensor reading | `tsdm_env` temperature code from 0x300 to 0xDFF and droop count redrawn at a rate of 3 in 1,000 cycles |

While `lnk_online` or `mc_online` is low, the partner forgets the entries it knows and withdraws most of its transfers, as the interface specification (Resets) asks. It breaks that rule in a few cycles on purpose.

## Result on release 1.0

The working tree equals the release in `rtl/`. The three default seeds passed in 113 s with `wide()` drawing in order, with the same counts as before that change.

| Seed | Cycles | Samples compared (24 ports each) | `lnk_done_valid` taken | `mc_stg_valid` taken | `mc_rsp_valid` beats | Fewest entries free |
|---|---|---|---|---|---|---|
| 1 | 200,000 | 266,566 | 27,321 | 43,348 | 143,712 | 0 |
| 2 | 200,000 | 266,566 | 29,513 | 48,359 | 136,116 | 0 |
| 3 | 200,000 | 266,566 | 23,305 | 37,660 | 125,678 | 0 |

With `tests/faults/lockstep_bank3_old_bits_swapped.patch` planted (bank 3 takes bits 0 and 1 of `mc_drn_old` swapped) every seed failed, the first at cycle 73:

```
lockstep: MISMATCH seed 1, cycle 73 (clk edge, 64824 ps), port mc_rsp_data: release bfa6b37d...3537e973a2, working tree bfa6b37d...3537e973a1
lockstep: FAIL, 0 of 3 seeds of 200000 cycles in 54 s
```

## Register port reset

The working tree takes the register port into reset as soon as `reg_rst_n` falls: its reset synchronizer is cleared at once and released on the second `reg_clk` edge, and it clears the port's `reg_ack` at once. Release 1.0 sees the fall only at the output of its two-flop synchronizer, so its port still runs until the second rising `reg_clk` edge after `reg_rst_n` falls, and can hold or put out `reg_ack` for the access in flight until then. From the third edge both ports are in reset, and the release of the reset and the 8-cycle stretch after it are the same in both.

The comparison therefore excuses two kinds of sample, both from the fall of `reg_rst_n` to the second rising `reg_clk` edge after it:

- the release's `reg_ack` is 1 and the working tree's is 0, with `reg_rdata` and `reg_err` in that sample;
- the working tree's `reg_ack` is 0 and its `reg_rdata` and `reg_err` are cleared (the working tree clears them at the first edge after the fall and the release at the third), while `reg_ack` is still compared.

Every other port, and these three in every other sample, is compared as before. Each seed prints how many samples were excused. On the merge that added the second kind, `python3 tests/lockstep/run.py` passed all three seeds of 200,000 cycles with 22, 24 and 27 register port resets, `reg_ack` excused in 27, 41 and 28 samples and cleared data in 128, 72 and 136, and no other port differing.

## Other simulators

`cross_sim.py` builds the same harness under Verilator and under Icarus Verilog and compares the release's 24 ports between the two simulators at every sample after the power-up reset. Each run takes about two and a half minutes.

```
python3 tests/lockstep/cross_sim.py --seed 1 --cycles 3000
```

The harness's `wide()` first built `lnk_wr_data` and `mc_drn_old` from four calls of `draw()` in one concatenation, and the language leaves the order in which those operands are evaluated to the simulator. Icarus takes them left to right. Verilator 5.046 passes the first two calls to one C++ function, whose arguments GCC evaluates right to left, so the top two 64-bit words came out swapped against Icarus in every value. The designs were then given other data, and `mc_rsp_data` differed in code words 2 and 3 while every control port agreed. The lockstep check itself was not affected, because both tops see the same inputs in one simulator. `wide()` now draws its four words one by one. These runs were made on the release's ports before that change, with `wide()` as written and with a copy drawing in order:

| Seed, 3,000 cycles | `wide()` | Samples compared | Samples differing |
|---|---|---|---|
| 1 | as written | 3,972 | 2,614, all on `mc_rsp_data`, first at cycle 68 |
| 1 | in order | 3,972 | 0 |
| 2 | in order | 3,972 | 0 |

The locked testbench builds its random masks the same way (two calls in one concatenation), so a seed's traffic there also depends on the simulator. It checks itself against the reference model, so this cannot make it pass or fail wrongly.

## Limits

Registers start at 0 in both tops, so a difference that shows only from an unknown power-up state, such as a copied register that lost its reset, is left to the four-state reset check. A mid-run core reset is seen here, though, since every run has dozens of them. The stimulus is random, so the check finds only the differences that its sequences reach. It compares ports and never internal state.
