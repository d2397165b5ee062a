Design review
=============

The plan was reviewed before design work from the statement of work and the plan alone, by readings of normal operation, of limits, errors and mode changes, and of the budgets. A second reading of the plan added the cases S1 to S4. The spine clock gates added after the RTL freeze were reviewed the same way, from the statement of work and the written change alone, and gave G1 to G3. Each row gives the failing case as found, its severity, the change made, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` value.

The split of the spine's bank-facing and return registers by bank pair, made after the fourth pass, was reviewed from the change, its reason and the specification, in the same readings and for reset, scan and synthesis as well, and gave P1 to P10. Its function is unchanged at every port, and what stays open is the timing that layout run top5 will show and some stale text.

The later change that loads each coded beat pair register with the plain OR of its banks' ``rsp_data`` was reviewed from the change, the bank's drain and reset logic, the reset controller and the specification, and gave P11 to P15. It changed ``mc_rsp_data`` during a core reset that catches a drain inside a bank, so it could not land as it stood. The first fix that P11 proposes was then made, and the text of P12 brought up to date.

The guard that lets that assertion stand aside after a scan shift, added because sign-off's gate-level runs of the bank failed ``latency`` on it at the bench's closing shift, was reviewed from the change, the bench, the lockstep and a model of a scanned bank, and gave P16. It is safe at power-up and meets the gate-level failure, but it cost the lockstep most of its judgement and cleared too early when a shift ends in the last cycles of a reset. Both were then mended as P16 proposes.

The register port's reset synchronizer, which now clears both of its stages as soon as ``reg_rst_n`` falls and releases them through two ``reg_clk`` edges, was reviewed from the change, the port, the core end of the handshake, the constraints, the sign-off configuration, the scan flow and the specification, and gave P17 to P21. It repairs the case it was made for, and in no case that we ran does it lose or repeat an access for a master that is reset with the port. It leaves a landing check failing and the repair untested, a double write for a master that holds its request through the pulse, reset paths that no timing check sees, and stale text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A drain into a bank that is also taking ingest reads the mask SRAM at the group A read, and the next line's mask write lands one edge later, so coded beat 1 was merged with another entry's upper mask bits.
     - All 64 mask bits are registered at the group A read.
     - bench ``same_bank``: full-rate ingest and drain into one bank, every coded beat checked against the model
   * - R2
     - serious
     - With two lines back to back into one bank, the bank input already holds the second line's beat 0 at the first line's mask and tag write, so the first line stored the wrong upper mask, tag and full flag.
     - Beat 1's mask, the tag and the mismatch flag are loaded into the holding register at the group B write.
     - bench ``same_bank``: back-to-back lines with distinct tags and masks
   * - R3
     - serious
     - Completions that could issue only on odd cycles arrived as fast as they left at full load, so a 20-cycle stall of ``lnk_done_ready`` left a backlog that never cleared.
     - The tag SRAM is read in any cycle but its write slot, so completions issue at up to one a cycle.
     - bench ``done_stalls``: done-channel stalls under full load, ingest rate measured after
   * - R4
     - serious
     - With 1.8 us of drain delay plus the buffer's own loop overhead, a line held its entry longer than 2,048 cycles and the rate fell to 35.98 GB/s.
     - Drain delay is the whole residence from beat 0 to the returned credit. The workload holds lines for 1.8 us in all, and the specification states the loop overhead.
     - bench ``workload`` figures; bench ``capacity``, just over capacity, shows the credit-limited rate
   * - R5
     - serious
     - A core reset with an idle link left the bank clock gates closed, so the last reset stage inside a bank was never clocked and a one-cycle reset never reset the banks.
     - The core reset lasts at least 16 cycles, the gates stay on through it and for the reset tree depth plus one edge after, and the readies are released by that counter.
     - bench ``core_reset``: one-cycle and long resets with an idle link, a transfer in the first cycle after ready
   * - R6
     - serious
     - After a core reset alone the controller still held entry 0x000 as staged and drained new data under an old address, and a response cut after beat 0 was joined to the next one.
     - ``lnk_online`` and ``mc_online`` fall with the reset and rise with the readies, and the partners drop all state while they are low.
     - bench ``core_reset``: reset in mid-traffic, partner models checked against the online outputs
   * - R7
     - serious
     - A core register read while ``rst_n`` fell cleared the acknowledge and read data asynchronously to ``reg_clk``, so the port returned cleared data without ``reg_err``, or an error for a write that took effect.
     - The core end of the handshake is reset from the register domain's reset, synchronized into ``clk``, and decides once per access to perform or refuse it.
     - bench ``reg_reset``: accesses across core resets at many offsets, write effects checked
   * - R8
     - serious
     - A line whose beats carried different tags was reported only in the done response, after the controller had written the mixed line to DRAM with valid check bits.
     - ``mc_stg_err`` on the staged notice and ``mc_rsp_err`` on every drain of the entry, which is still drained, completed and acknowledged.
     - bench ``errors``: tag mismatch, DRAM model never written
   * - R9
     - minor
     - At 192 entries a bank index of 192 to 255 reads state that does not exist, X in RTL and an alias in the netlist.
     - Such an index is an entry in the wrong state for every event.
     - bench ``errors`` at the chosen entry count; the four-state simulation
   * - R10
     - serious
     - Bank clock gates at the north edge put the south banks' far sinks about 550 um from the root, so either port registers missed their budgets or spine-to-bank hops missed hold at FF by 75 to 95 ps.
     - The clock root and the four bank gates sit at the spine centre, and the top's tree balances spine and bank registers to within 40 ps on each hop.
     - flat timing of the routed top (``scripts/flat_timing.py``): the first pass read 106.6 ps on the worst hop at SS, because the views gave the bank's insertion with an ideal clock edge; with three buffers on each bank branch and the insertion taken at 25 ps of pin slew, the second pass read 36.4 ps (run ``top2-eco``)
   * - R11
     - serious
     - Power and drop judged at TT understate SS, where the fixed SRAM and sensor loads draw 1.11 times the current against a smaller limit, so 1.7% at TT is 2.1% at SS.
     - Power, IR drop and the idle ratio are analysed at SS, and the locked limits set the power corner to SS.
     - sign-off power and ir at both levels, both at SS; the idle-ratio script reads 16.1% on the routed top (open)
   * - R12
     - minor
     - A lane's 208 pins do not fit a 42 um row at 0.23 um a pin.
     - Lane rows use a 0.2 um pitch on M4 and M6 alternately.
     - bank floorplan check in CI
   * - R13
     - minor
     - Throughput figures named ``_gbps`` read as gigabits, so a bench printing gigabits would pass at an eighth of the rate.
     - The figures are ``ingest_gbyte_per_s`` and ``drain_gbyte_per_s``.
     - the locked goals
   * - R14
     - minor
     - About 1,000 wires cross the spine's midline once control, scan and clock are counted, not 870.
     - Count corrected, still about 38% of the tracks beside and over the sensor.
     - the placed top's midline count (``make top-report``): 1,170 wires across the midline use 45.8% of the 2,553 tracks that the straps leave, M3 beside the sensor the fullest at 65.1%; global routing after the clock tree had no overflow
   * - S1
     - serious
     - After a core reset the link still held beat 1 of a half-sent line, which the reset spine took as a beat 0 and paired with the next line's beat 0, so every later line was marked in error. A stale acknowledge from before the reset could free a reused entry before its own done response was acknowledged.
     - While ``lnk_online`` is low the link must abandon a half-sent line and discard every done response and acknowledge it holds. The spine also drops a beat 1 that arrives where a beat 0 is expected.
     - bench ``core_reset``: reset between the two beats of a line and with acknowledges outstanding
   * - S2
     - serious
     - Staged notices had no bounded store and nothing stopped ingest, so with ``mc_stg_ready`` held low up to 1,024 notices could pile up and a small queue overflowed, losing entries until reset.
     - A 16-place staged queue, with a place reserved at each beat 0 and ``lnk_wr_ready`` lowered while none is free.
     - bench ``credits``: ``mc_stg_ready`` low for more than 1,024 lines
   * - S3
     - serious
     - The top IR analysis had no stated load for the banks, which are abstracts there, so an analysis built as written could load the grid with the spine and sensor only and pass 1.5% while the real grid exceeds it.
     - Each bank instance is loaded at the top with its own sign-off power run (the SRAMs at full rate and its cells), and the total current reported at the top is checked to include all four banks.
     - top sign-off ir and its reported current (not run yet)
   * - S4
     - serious
     - A 15 ns ``reg_rst_n`` pulse just after a ``reg_clk`` edge released the core end of the register handshake while the register side still held the old request, so the aborted write was performed, or a finished one repeated.
     - The register reset is stretched in the ``reg_clk`` domain, and the core end is held in reset through a synchronizer until the request level has been cleared.
     - bench ``reg_reset``: reset pulses of 5, 15 and 40 ns at varied phases during a write
   * - G1
     - serious
     - The five spine gates stayed on the clock net, where the tree builder hangs a gate on a leaf, so the gated data registers would be a gate and a subtree later than the valid bits of the same hop on the free tree, against 36.4 ps of measured hop skew and a 40 ps limit. Moved beside the root instead, the balance of spine against banks counted every ICG on the root net as bank side, so each delay buffer closed the gap by a third of its delay and opened the same skew inside the spine.
     - The flow places the spine gates at the root, the balance finds the bank side by instance name, and the tree report gives the gated and the free spine registers' mean arrival apart.
     - the top's tree report on the third pass: gated groups at 466 to 495 ps against 494 ps for the free spine registers at SS; flat timing's hop skew read 58.6 ps against 40 ps (``top3-eco-b``), so this finding is open
   * - G2
     - minor
     - With the response gate's history bit stuck at 0, ``mc_rsp_data`` and ``mc_rsp_entry`` kept the last coded beat while ``mc_rsp_valid`` was low, which no bench check read. From a random power-up state the gate never opened in reset, so the same fields held random bits afterwards.
     - The response gate is open during reset, and the bench checks that the response fields are zero in every cycle without a valid.
     - every bench run (response monitor); sign-off mutants
   * - G3
     - minor
     - The response gate's enable was the OR of the banks' ``rsp_valid``, which reaches the spine about 630 ps into the cycle at SS and already fans out to the return mux select, against about 970 ps needed at a gate clocked from the root.
     - The enable is registered a cycle ahead from a valid bit beside the drain issue's entry delay line, since every issued beat returns as ``rsp_valid`` exactly four edges later.
     - sign-off's slack check on the third pass's routed top, gate enables included (``top3-eco-timing``, +6.0 ps setup at SS)
   * - P1
     - none
     - Each copy and its twin were checked for the same input, clock and load enable. The steering and issue copies run on their skid's gated clock, and the index copies load on ``issue``, ``taken_valid`` and ``acknowledge_valid``. Neither copy has a reset. Banks 0 and 1 take the south copy of all ten shared fields and banks 2 and 3 the north one. The completion issue reads each pair's ``ing_last`` for that pair's banks, and the entry delay line reads the south copy, which always equals the north. The copies differ only from power-up to the first beat, since reset does not open the skid gates, and nothing reads them then without a valid. A bank wired to the far copy would pass every simulation and show only in timing, so the hookup was read in ``wsb_top``.
     - none needed
     - lockstep against release 1.0 (three seeds of 200,000 cycles with 45 to 56 core resets each, and seed 1 for 20,000 cycles), the four-state reset check and every bench run
   * - P2
     - none
     - The OR of the pair registers was checked for every field. Entry bit 9 is the registered OR of the north banks' valids and bit 8 the OR of the registered valids of banks 1 and 3, which is the bank number that the single register held. Every other field is qualified by its own bank's valid. The OR therefore equals the old register bit for bit in every cycle out of reset, even if two banks drove a group at once, and the error events (``drn_bad``, ``cmp_drop``, ``ack_err``) count as before. Bit 9 of the notice and done entries now comes from a register with a reset where it had none, which is not seen, because those entries are read only with their push. Both coded beat return registers run on the response gate, which is open through reset, so both are zero after it. In shift the pair registers hold chain data and ``mc_rsp_data`` takes their OR, as it took the single register, and the reset after test clears them.
     - none needed
     - lockstep, and two faults planted in its copy of the RTL: the north response entry qualified by the south valids failed at cycle 54 on ``mc_rsp_entry``, and done entry bit 9 taken from the south valid failed at cycle 88 on ``lnk_done_entry``. Also bench ``errors`` and the response monitor of every bench run
   * - P3
     - none
     - Both copies of the steering and the issue register are on their skid's gated clock, and both coded beat return registers are on the response clock with the output stage. The queue store gates take ``notice_valid`` and ``done_valid``, now the OR of the pair valids, which is exactly the old push. The skid and response gate assertions judge each gate against the skid's input valids and the banks' ``rsp_valid`` history, which do not depend on the copies, so they still cover both. The queue gate assertions compare a gate with its own enable, as before.
     - none needed
     - the gate assertions in every bench run, and lockstep
   * - P4
     - none
     - Synthesis was checked for merged copies and dropped bits. ``make top-synth`` on the change gives 4,876 flops against 3,925, and every copy is kept by name (304 data bits and one last bit in each steering copy, 266 and 264 data bits in the south and north issue copies). The north copy's bank bits are dropped although its block has ``keep``. The gated groups hold 917, 799 and 894 flops, as Clocks and modes gives. Verilator ``-Wall`` lint, with the kit's cells as stubs, gives the same warnings as on ``099fc5a``. The flow swaps every flop for its scan twin by cell and stitches each clock's flops through their gates, so the copies join chains 16 to 18, about 1,600 flops a chain against about 1,290 on the fourth pass.
     - none needed
     - ``make top-synth``, lint, and the scan shift of layout run top5 (not run yet)
   * - P5
     - moderate
     - Paths that ended at a register between the pairs now cross the die. The ingest input register at the north pins feeds the south steering copy, and the drain input register at the south pins feeds the north issue copy, each through one skid mux that drives both copies about 230 um apart. The north coded beat return (298 bits of entry and data) feeds the response output at the south pins, the north staged notice return feeds the staged queue, and the south tag result return feeds the done queue at the north pins. The north banks' top lane row is about 415 to 460 um from the south edge, about 270 ps of repeated wire at the planning figure of Budgets, inside the cycle but never timed.
     - open: none needed in the RTL if these paths meet at SS
     - layout run top5: sign-off slack at SS, and the midline count of ``make top-report``, since these buses replace the ones counted there
   * - P6
     - minor
     - The staged queue's store gate is enabled by ``notice_valid_south | notice_valid_north`` and the done queue's by the tag result pair valids, so each enable now has one source beside the far pair, 230 to 340 um from the queue. A gate sees the clock early (on the third pass 378 to 436 ps after the pin at SS, against 494 ps for the free spine registers), so these are the tightest of the new paths. At the planning figures they use less than half the cycle.
     - open: none needed in the RTL if the enables meet with the gate's early clock
     - layout run top5: sign-off slack with the gate enables included, as for G3
   * - P7
     - moderate
     - The copies sit beside their pins to take the hop's wire out, and that wire also carried the hop's hold margin at FF. On the fourth pass ingest held by 43.4 ps flat with 1.1 ps inside the bank, and the bank outputs by 15.9 ps flat with -9.6 ps outside, while the worst hops of the second pass had 374.2 and 540.4 ps of wire and repeaters at SS. With most of that wire gone the top's hold repair must add delay at the bank pins, and the 1.1 ps inside the bank on ingest covers no pin that changes before the bank's mean edge.
     - open: none needed in the RTL, but hold at FF is judged flat and by port group
     - layout run top5: flat timing with the split at the bank boundary, hold at FF for every group, and the hold buffers that the top adds
   * - P8
     - moderate
     - Each of the three wide gated clocks now reaches registers beside both pairs, and the response clock the output stage at the south pins as well. The flow moves each gate near its registers, which now lie in two or three places about 230 um apart, so a gated group's leaves may arrive well apart from the free valid bits of the same hop. This is the case of G1, where the gated groups came 466 to 495 ps after the pin against 494 ps for the free spine registers.
     - open: none needed in the RTL if the tree trim holds the hop skew
     - layout run top5: the tree report's gated and free means for each pair, and flat hop skew within 40 ps at SS
   * - P9
     - none
     - Idle power was checked. The change adds 83 flops on the free clock (the second copy of each index, the notice and tag result pair registers, the coded beat valid, last and error bits and the three error events) and 868 behind gates. That is small against the 6.7% idle ratio of the third pass.
     - none needed
     - the idle power check of layout run top5
   * - P10
     - minor
     - Some text still describes single registers at the centre. Clocks and modes gives the spine's 3,925 scan flops (4,876 now) and says that the banks' outputs reach the spine centre too late for the response gate. Pipeline gives the hop as about 250 um of repeated wire. Floorplan lists the midline wires as the ingest and merge buses down to the south banks and the drain returns up to the mux. RTL freeze cites run ``top5-diagnosis``, which has no record in the change or in ``runs/``. The header of ``wsb_return_mux`` says that every bank output is registered for its pair, while ``returned_ack_ok`` stays one four-bit register. The integration notes' chain table (about 1,290 flops a spine chain) is a fourth-pass figure.
     - Clocks and modes gives both flop counts, Pipeline the hop's wire beside the pair, Floorplan the buses' single crossing, RTL freeze cites ``runs/top5_diagnosis.rst``, and the header of ``wsb_return_mux`` names the per-bank acknowledge result. The response gate's sentence and the integration notes' chain table stay until the clean run of release 1.1 measures them again.
     - this reading, and the figures from layout run top5
   * - P11
     - moderate
     - A bank does not hold ``rsp_data`` at zero through the start of its own reset. Its reset register clears ``rsp_valid``, ``merge_valid`` and ``read_valid`` but neither ``merge_data`` nor ``rsp_data``, so a drain beat at the SRAM read or merge stage when that register rises still comes out as coded data with ``rsp_valid`` low, at the two edges after it. The bank's reset follows the spine reset by two edges, and the response gate is open through the spine reset, so the pair registers load that data and ``mc_rsp_data`` shows it in the fifth and sixth cycles after the spine reset rises, while ``mc_online`` and ``mc_rsp_valid`` are low. Release 1.0 masked it with ``rsp_valid`` and shows zeros there. A controller that follows the interface ignores ``mc_rsp_*`` then, but the change is visible at the ports, and its own assertion fails.
     - Made as the first proposal below: ``mc_rsp_data`` is zeroed from four edges after the spine reset rises to four edges after it falls, by a register chain on the spine reset, and the assertion excuses the chain's third stage. With it the landing checks pass: the lockstep (three seeds of 200,000 cycles, 48, 45 and 56 core resets, no mismatch), all twelve bench runs with no assertion message (``core_reset`` seed 8 included), 27 of 30 and 20 of 20 mutants with the same three survivors, and 100% of 815 lines and 318 branches. The proposal as reviewed: we propose to zero the coded beat data while a bank's own reset could have cleared a valid, with a register chain on the spine reset, which equals ``bank_reset``: four stages ahead of an AND at ``mc_rsp_data``, which leaves the hop a plain OR, or three stages ahead of an AND at each pair register. The assertion then excuses the same cycles (the chain's third stage). Release 1.0 has zero data in all of them, since ``rsp_valid`` is low through a bank's reset. Both versions were tried on a copy of the RTL and passed every check in the next column. Another way is to clear ``rsp_data`` in the bank's reset, at the cost of a new bank layout, which was not tried. Neither AND has been timed.
     - lockstep (seed 1 of 20,000 cycles stops at the assertion, and with the assertion allowed to go on, ``mc_rsp_data`` differs in cycle 3133), bench ``core_reset`` (fails on the assertion, the other eleven runs pass), and our check of release 1.0 and the change side by side in Icarus from an all-X start: one drain, then a one-cycle ``rst_n`` pulse 0 to 8 cycles after its beat 0, so the core reset is the 16-cycle minimum. With the pulse in the cycle of beat 0, ``mc_rsp_data`` showed both beats of a drain that never returned a valid, and with it one cycle later, the second beat alone. Both fixes passed the lockstep (three seeds of 200,000 cycles, 45 to 56 core resets each) with the narrowed assertion silent, all twelve bench runs and our check at every offset.
   * - P12
     - minor
     - Text that no longer matches the code. The Bank section says ``rsp_data`` is zero while ``rsp_valid`` is low, and the header of ``wsb_bank_drain`` says the zeros it merges keep it so, which fails in the first two cycles of a bank reset (P11, true of release 1.0 as well). The Spine section says the assertion checks the bank's zero data at every edge out of reset, but it checks at every falling edge of ``clk`` from the eighth cycle of the first reset on, during later resets too, and that the OR is exactly the value of a single register, which the coded beat data is not during a reset. The comment above the coded beat field registers rests on the same rule. RTL freeze lists every RTL change with its reason, and this change added no entry there.
     - The Bank section and its port table state the two cycles of reset, the Spine section states the cycles that the output masks and the assertion's window, and RTL freeze names the change, its reason and the checks it passed. The header of ``wsb_bank_drain`` is left as it is, because any edit of a bank source rebuilds the signed-off bank, and the specification states the rule.
     - this reading
   * - P13
     - none
     - Every other cycle with ``rsp_valid`` low was checked. In an idle bank, and after a drain of an entry in the wrong state, the merge takes zeros (``keep`` is low), and an all-zero word codes to zeros, so ``rsp_data`` is zero. A wrong-state drain returns ``rsp_valid`` high with zero data, as before. After a core reset the bank leaves its reset two cycles after the spine, before any drain can reach it, and its pipeline has held zeros since the third cycle of its reset. The shortest reset that the spine gives a bank is 16 cycles, so the flush is done well inside it, and the response gate, open through the spine reset, loads zeros before it closes. Outside a reset the gate opens only for returning beats and the two cycles after them, or for ``scan_en``, when bank data is zero or valid. In the RTL ``scan_en`` only opens gates. After a shift on silicon the chains leave any data in ``rsp_data``, which reaches ``mc_rsp_data`` as chain data reached it in release 1.0, and the reset after test clears it as at power-up (P14).
     - none needed
     - the two trial fixes of P11, which differ from the change only in the cycles that they mask, passed the lockstep with 65 to 78 ``scan_en`` bursts a seed and all twelve bench runs, with the assertion judging every other cycle. The chain case was read, and no shift was simulated on a netlist.
   * - P14
     - minor
     - Four-state behaviour at power-up. From an all-X start with ``rst_n`` low for the 16 cycles that the interface asks for, ``mc_rsp_data`` becomes known in cycle 10, where release 1.0 has zeros from cycle 9, because the bank's ``rsp_data`` becomes known after its ``rsp_valid``. It is zero from then on, long before ``mc_online`` rises. The four-state reset check judges ``mc_rsp_data`` only with ``mc_rsp_valid`` and passes.
     - none made. Either fix of P11 also masks this cycle, and our check then found no difference at power-up.
     - the four-state reset check (``tests/xcheck``), and our side-by-side check of P11
   * - P15
     - none
     - The assertion itself was read and run. It samples at the falling edge, when the bank's outputs have settled after its gated edge and hold what the pair registers load at the next rising edge. It judges every cycle, not only the response gate's edges, which is stricter than the mux needs and matches the bank's rule. The loop covers the four banks, each with its own 288-bit slice, and an X in ``rsp_data`` fails it. Its guard waits for eight cycles of the first reset, by when our all-X start had zero data, and then stays on through every later reset, which is what caught P11. A guard of ``!reset`` would have hidden P11, because the bank's reset lies inside the spine's. With a fix from P11, the guard must excuse exactly the masked cycles and no more. The code is skipped in synthesis, and Verilator lint (``-Wall``) of ``wsb_return_mux`` gives the same warnings as on ``f4fb6fe``.
     - none needed
     - the lockstep, bench ``core_reset`` and our check (P11), where it fired in every failing case, and Icarus, which builds it in the four-state reset check
   * - P16
     - moderate
     - The bank data assertion now skips every falling edge with ``scan_en`` high and, through the flag ``shift_seen``, every edge from the first one with ``scan_en`` high until ``bank_reset_seen[3]`` is seen with ``scan_en`` low. A bank netlist holds chain data in those cycles, but the RTL bank never shifts, so in RTL runs the flag only hides cycles that were judged before. In the lockstep the flag is set 30 or 31 times a seed and stays set until the next core reset, so the assertion judged 61,023, 66,941 and 97,661 of the 199,990 falling edges of seeds 1 to 3 (30.5% to 48.8%). Of the 110 bank cycles with non-zero data in the masked cycles of a reset (the case of P11), 67 came while it was set. While the flag was set, no cycle outside the masked ones had non-zero data with ``rsp_valid`` low, so nothing is hidden in the present RTL. The bench loses nothing, because only ``latency`` raises ``scan_en``, at its end, and holds it high until the run stops, where ``!scan_en`` alone would have been enough. The comment above the flag says the bench shifts at the end of each run. The flag also clears too early. It clears at any edge that samples ``bank_reset_seen[3]`` high and ``scan_en`` low, and that stage is still sampled high at the two edges after the bank's own reset has taken its last edge. If the last shift edge comes two or three edges after the last edge that samples the spine reset, the bank sees no reset edge after it, chain data is still in the drain pipeline, and the assertion fails on it once the flag has cleared. The flag is a two-state bit that starts at 0. By our reading, an X on ``scan_en`` does not set it and skips the check, and an X on ``bank_reset_seen`` does not clear it, so power-up is safe. A core reset inside a shift leaves the flag set until the next reset with ``scan_en`` low, which is the safe side. The Spine section still gives the assertion's window without the scan cycles, and RTL freeze has no entry for the change.
     - Made as proposed: the flag clears only while the spine reset is high, and the lockstep's harness holds it low. The proposal as reviewed: we propose that the flag clears only while the spine reset is still high (``reset && bank_reset_seen[3]``), so that at least two edges of the bank's own reset follow the last shift edge. The lockstep, whose banks are RTL, should hold the flag low (``force u_new.u_return_mux.shift_seen = 1'b0`` in its harness), so that only the ``scan_en`` cycles are skipped there. Dropping the flag and keeping ``!scan_en`` would also serve every present run, but a gate-level run that lowers ``scan_en`` before a reset would then fail. The Spine section and RTL freeze should state the scan cycles and the reason.
     - our model of a scanned bank, in which every drain register and the bank's reset register load random data at each edge with ``scan_en`` high and ``rsp_valid`` is held low there, simulated in the whole ``wsb_top`` under Verilator 5.046. The old guard failed at a closing shift like the bench's (8 messages), and the change and the proposed clear passed it. With ``scan_en`` raised inside a core reset and lowered so that the last shift edge came from two edges before to eleven after the spine reset's last one, the change failed at two and three after and the proposed clear at none. A one-cycle leak forced on bank 0 after a clean reset failed the assertion with both, and one forced after a reset inside a shift was silent with both. The lockstep with counters in a copy of the mux (three seeds of 200,000 cycles), and with the flag held low, which judged 199,714 to 199,756 edges and all 110 of those cycles. The four-state reset check builds the change from an all-X start, with ``scan_en`` held low, and passes. The planted leak still fails the lockstep at 43 ns and sign-off's fault check on ``workload``, and with the change the landing checks pass (lockstep, all twelve bench runs, 27 of 30 and 20 of 20 mutants, 821 of 821 lines and 321 of 321 branches). No netlist was simulated, and sign-off's gate-level runs were not repeated.
   * - P17
     - moderate
     - No run covers the repaired case, and the lockstep now fails. Sign-off's bench passes all twelve runs on the parent of the change as well as on the change, ``reg_reset`` included, because its monitor excuses ``reg_ack`` for three ``reg_clk`` periods after each fall of ``reg_rst_n``, which is where the fault lived. The lockstep against release 1.0 stops at the first register port reset of every seed. In seed 3 that is cycle 925, where the release gives ``reg_ack`` with the ID value and the change gives none. A copy of its harness that goes on past a mismatch found 152, 104 and 160 differing samples in seeds 1 to 3, over 22, 24 and 27 register port resets. All of them are on ``reg_ack``, ``reg_rdata`` and ``reg_err`` between the first and the third rising ``reg_clk`` edge after a fall, where the release's port still acts on the old state, and every ``reg_ack`` difference is an acknowledge that the release gives and the change does not. No other port differs. RTL freeze has no entry for the change.
     - We propose that the lockstep excuses those three ports from a fall of ``reg_rst_n`` to the third rising ``reg_clk`` edge after it, with the reason in its notes, and stays a listed miss until then. The ``reg_reset`` run should get the repaired case itself (a pulse of about one period that falls just after the edge after the take, with the master raising a new write in the first cycle after its own reset), and its monitor should excuse only the first rising edge after a fall. RTL freeze should list the change with its reason and the checks that it passed. Made: the bench's run ``reg_reset,reg_reset_abort`` (seed 9) holds 56 cases of a write cut by a pulse across each edge from the take to the answer, at several phases and between edges, with a master reset with the port and one that holds its request, and checks that the standing write ends with its own ``reg_ack`` at the 14th ``reg_clk`` edge after the rise and is read back. The monitor now checks ``reg_ack`` from the first edge after a fall. It failed on the parent of the change (125 errors) and passes on the change. The lockstep excuses only the register port's answer from the fall to the second edge after it (``tests/lockstep/README.md``), and RTL freeze has the entry.
     - sign-off's bench (``--only bench``) on the parent and on the change, 16 of 16 items passed on each, and ``tests/lockstep/run.py`` with its defaults on the change, 0 of 3 seeds, then our copy of its harness, which logs every mismatch with its distance from the last fall. Our sweep of P21 fails the parent on the repaired case and passes the change.
   * - P18
     - minor
     - A master that is not reset with the port and holds ``reg_req`` through the pulse, as the interface specification, Registers, lets it, gets a write performed twice with one ``reg_ack``. The port takes the held request again after the stretch, and when the pulse comes between the take and the answer, the core end has already performed the first take. In our sweep this happened in 360 of 960 such cases with the change and in 249 with its parent. The change adds every pulse that spans no rising edge, which the parent did not see, so that the write completed once there (a 0.3 ns pulse 25 ns after the edge before the take, for example). When the second take meets a core reset, the master gets ``reg_err`` for a write that took effect (89 cases with a 20-cycle core reset that starts 120 ns after the fall). The interface promises that a pulse never performs an access twice, and it does not say that the master must drop its request.
     - We propose that the interface specification, Resets, says that the master must lower ``reg_req`` while ``reg_rst_n`` is low and take its access as aborted, as the bench's master does. A port that refused a request held across its reset would leave such a master waiting forever, so no RTL change is proposed. Made differently: a master may hold ``reg_req`` through the pulse, and the interface specification, Resets, now says that such a write can be performed twice in all, once as the cut access and once after the reset, and that the access after the pulse is performed once and acknowledged once.
     - our sweep (P21) on the change and on its parent. The bench's master always drops its request, so no bench run reaches this case.
   * - P19
     - minor
     - ``reg_rst_n`` now reaches the clear pins of both stages, and through the second stage's clear the data pins of nearly all the port's registers, while both modes' constraints give it 888.8 ps and no hold check on the ground that it reaches only the first stage. We synthesized the port alone with Yosys 0.69 to the kit's RVT cells at SS and timed it with OpenSTA 3.1.0 and the reset lines of the constraints. The two RESETN pins get recovery checks and nothing else, and a report from ``reg_rst_n`` to any data pin finds no path, because the timer passes no edge through a clear arc unless it is asked to, and sign-off does not ask. With that arc on, the fall reaches the data pins of 66 registers, all but ``request_seen`` and the answer synchronizer, 129 to 642 ps after the port, unplaced and without wires: ``port_reset`` and ``reset_count`` at 129 to 166 ps, ``core_end_hold`` at 208, ``reg_ack`` at 260, ``request`` at 306, ``reg_rdata`` and ``reg_err`` at 326 and the held access registers at 642 ps. A fall inside that spread before an edge is taken by some registers at that edge and not by others. In this order that does no harm, because ``reg_ack`` takes the reset no later than its data, so an acknowledge at that edge carries the answer. Nothing keeps the order after placement. By our reading, with the data pins ahead of ``reg_ack`` by more than a setup time, the edge after a late fall puts out ``reg_ack`` with cleared or partly loaded ``reg_rdata`` and no ``reg_err``, and a master that is still running at the next edge takes it as its answer. The release is safe. The first stage may go metastable when the clear lifts near an edge, and it has a whole period to settle, while the second stage stays at 0 at that edge because its data is the first stage, still cleared.
     - We propose that ``reg_ack`` is the AND of its register and ``reset_n_synced``, so that it falls with ``reg_rst_n`` and no edge after a fall can put out an acknowledge, whatever the order. We tried this in our sweep. A master reset with the port passed every case, the 105 acknowledges that the change leaves high at the first edge after a fall (each given before the fall) were gone, and the holding master of P18 met a double write in 480 cases instead of 360, since an acknowledge given just before a fall is now withdrawn too. Clearing the ``reg_ack`` register from ``reset_n_synced`` would do the same at the cost of a third flop with no scan twin. The reset comments of both constraint files and Scan and reset should then say that ``reg_rst_n`` reaches both stages of its synchronizer, bounded by 888.8 ps to their clear pins. Made in a stronger form: the synchronizer's output now clears ``reg_ack`` and ``request`` and sets ``port_reset``, ``reset_count`` and ``core_end_hold`` asynchronously, so ``reg_ack`` falls with ``reg_rst_n`` and no control register samples the fall as data. Their release is a recovery check on ``reg_clk`` (met by 9,786.6 ps at SS on the routed top of run ``clean-1.1b-final``, before its ECO). ``reg_rdata``, ``reg_err`` and the held access registers still take the fall at their data pins. They are read only with ``reg_ack`` or loaded again before the next take, so a late or split capture there is harmless. The constraint comments say that ``reg_rst_n`` reaches only its synchronizer's clears.
     - our synthesis and timing of the port alone, which is not the flow's netlist and has no placement, and our sweep with the AND. No netlist was simulated, so the case with the order reversed is argued, not shown.
   * - P20
     - minor
     - Text that no longer matches the port. The interface specification, Resets, says that each reset is synchronized and applied synchronously, that a ``reg_rst_n`` pulse acts only if it spans a rising ``reg_clk`` edge, and that a shorter one can go unseen while the access completes. Now every pulse that clears the synchronizer acts, at any phase. The specification says the same in Resets and in Register port (no flop has an asynchronous reset), gives the two-edge rule on ``reg_req`` the late reset as its reason, says in Clocks and modes that every crossing goes through ``wsb_sync``, and in Scan and reset that the reset ports reach only the first stage. The integration notes give ``reg_rst_n`` the same budget to the first stage, say that each reset is applied synchronously, and count 62 flops on chain 19. The two synchronizer flops are now DFFASRHQNx1, which the flow does not swap (``flow/lib/scan.tcl`` swaps DFFHQN only), so they leave that chain. The reason of the ``reg_rst_n`` crossing entry in the top's sign-off configuration says that it is applied synchronously, and the bench's comment on ``reg_rdata`` says that the port sees the reset through a synchronizer, up to 4 edges late.
     - We propose that these places say that ``reg_rst_n`` clears the synchronizer at once and is released through two ``reg_clk`` edges, that every pulse that clears it acts, and that the two-edge rule now loads the held access a cycle before the take. Chain 19 is counted again on the next layout run. Made in the interface specification, the specification, the integration notes, both constraint files and the crossing entry's reason. Ten flops of the port have no scan twin now and leave chain 19.
     - this reading
   * - P21
     - none
     - The repaired case and its neighbours were checked in our sweep. Each case raises a write, pulses ``reg_rst_n`` with its fall 1.15 to 80.15 ns after the edge before ``reg_req`` rises, which covers every edge from the take to the answer and the cycle after it, for one of twelve widths from 0.3 to 45 ns, so between edges and across one to four of them. The master is reset with the port and raises a second write 0, 1 or 2 edges after its reset ends, or a second pulse follows 20 to 76 ns after the first. The parent lost the second write in 263 of these 3,840 cases, among them the case that the change repairs (the take at an edge F+1, a fall 1.15 ns after F+2 and a rise about 10 ns later, and the new write raised 1 ns after F+4), where the new write was acknowledged and never performed and the aborted write took effect. The change lost none, and no ``reg_ack`` rose after a fall before the core end had been reset. With core resets of 20 and 100 ``clk`` cycles that start 80 and 120 ns after the fall, the second write was refused with ``reg_err`` in up to 3,296 cases and was never performed when refused. From an all-X start with ``reg_rst_n`` low for four edges, a write raised in the first cycle after the release was performed once and acknowledged, with no X on ``reg_ack``, ``request`` or ``core_end_hold``. The stretch and ``core_end_hold`` start two edges earlier than before and keep their lengths, and the core end and the answer synchronizer are unchanged. By our reading of sign-off's crossing check, the later stage of a reset synchronizer may take the raw reset at its clear pin, so the ``reg_rst_n`` entry should still pass. The scan flow leaves the new flops out without error, since they have no scan input.
     - none needed
     - our sweep under Icarus 13.0, with ``wsb_regs`` alone, ``clk`` at 888.8 ps and ``reg_clk`` at 10 ns (4,800 cases on the change and on its parent, 960 of them with a holding master, and four runs with core resets), our power-up case, and the four-state reset check (``tests/xcheck``) with ``+reg_reset_cycles`` 4, 2 and 1. Sign-off's crossings, slack and gate-level runs and the scan shift need a netlist or a layout of the change and were not run.
