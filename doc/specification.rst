Bikaner-WSB specification
=========================

Bikaner-WSB is built in two levels: the hardened bank ``wsb_bank``, placed four times, and the top ``wsb_top``, which holds the spine logic, the four banks and the thermal sensor macro ``tsdm``. What is seen at the ports and registers is in the interface specification. This page covers how the block does it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``clk``
     - ``clk``
     - 888.8 ps in ``func``, 10 ns in ``shift``
     - spine, the four banks through their clock gates, the sensor
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns in both modes
     - the register port side of the register handshake

The two clocks are asynchronous. Every signal that crosses goes through a two-stage synchronizer (``wsb_sync``), and the register handshake carries its address and data as held values that are qualified by a synchronized request level. The register port reset is the exception, since its synchronizer (``wsb_reset_sync``) is cleared asynchronously by ``reg_rst_n`` and released on ``reg_clk`` (Register port). The modes are ``func`` and ``shift``. In shift the tester holds ``scan_en`` at 1, so every flop takes its scan input and every clock gate is open. The top's shift constraints leave ``scan_en`` free, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1 by case analysis, which would leave the banks and every register behind a spine clock gate unclocked. With ``scan_en`` free, every path is timed at the 10 ns shift period. ``scan_en`` is timed against ``reg_clk`` as well for chain 19, and each copy is cut from the other clock's flops. Flat timing reads the same constraints unchanged. The bank's shift constraints leave ``scan_en`` free as well, with the budget that the top's timing of it leaves at the bank's pin (Scan and reset).

The clock pin is on the north edge, and a trunk takes ``clk`` to its root at the spine centre. Each bank clock comes from its own clock gate (``wsb_clock_gate``) at the root, so every bank sees the same short path from the root. Three BUFx12 take it the 120 um to the bank's clock pin: one beside the gate, one halfway and one beside the pin, which also clocks the bank's last reset stage. With one buffer at the gate the pins saw 190 to 230 ps of slew, and the bank's tree came later than its timing model gives it. The top's tree brings all of the spine's registers to one arrival, and each bank's branch to the spine's registers on the hop, so that the two ends of every spine-to-bank hop are within 40 ps of each other at SS. On the hop, the spine's side is every register that starts a path to a bank input or ends one from a bank output (1,930 since the pair registers of Spine), and the bank's side is its 947 port registers, whose mean insertion the bank's views summary gives apart from that of all its registers (182.9 ps at SS on the bank of ``clean-1.1b``). The sensor's clock pin is on the ungated clock. Its 90 ps internal insertion is part of its timing view.

The spine enables a bank's gate from its own view of the traffic to that bank, one cycle ahead of the first edge that the bank needs, and keeps it on for 8 cycles after the last event reaches the bank, which covers the bank's deepest pipeline (coded beat 1 leaves 4 cycles after drain beat 0) and the edge that clears each output pulse. Test enable of every gate is ``scan_en``.

Five more gates stop the spine's wide data registers between transfers: the ingest skid and both copies of the steering register (917 registers), the drain skid and both copies of the issue register (799), the entry and data of the pair return registers and the response output stage (894), and the staged notice and done queue stores (420 and 405). A gated clock gives an edge at the end of every cycle in which its enable is high and none at the end of a cycle in which it is low. The ingest and drain enables are the input register's valid or the skid valid, and a queue store's is its push (``notice_valid`` or ``done_valid`` of the return mux), so these gates run at exactly the edges where the old load enables were set. The response enable is high in every cycle in which a bank's ``rsp_valid`` is high or was high in one of the two cycles before, so that both stages load the zero fields after the last coded beat, and in every cycle that follows a cycle of spine reset. It is registered a cycle ahead from a valid bit that runs beside the drain issue's entry delay line (a beat in the drain issue register in cycle n comes back as ``rsp_valid`` in cycle n + 4), because the banks' outputs reach the spine centre too late for a gate that sees the clock well before the registers behind it. The other enables are a register output or an OR of two. The valid, last, error and reset registers stay on the free-running clock, and so do the ingest and drain input registers, which load whenever the port is ready and therefore in every cycle of an idle link that is online. Test enable is ``scan_en``, as for the bank gates.

The flow places the five gates beside the sensor before the clock tree is built and leaves them on the clock net. The tree builder takes them as macro sinks, builds a tree below each gated clock and moves each gate near its registers. Below each gate the tree stops when the gate is closed, and only the few buffers above it run. The tree builder balances the gated trees against the free one only coarsely: on run ``clean-1.1b`` the staged and done queues' gated registers arrived at 502 and 491 ps at SS against 598 ps for the hop registers beside the bank pins, so paths from the hop registers into the queues lost that skew and the port registers spread 72.5 ps around their mean. The flow therefore brings every spine register to one arrival once the tree is built (``flow/lib/top_clock.tcl``). Registers more than 40 um from their leaf buffer first move to the nearest leaf of the same tree that sees the clock within 10 ps of their own. Then, from the root down, a node of the tree whose registers all arrive early gets BUFx2 cells ahead of its input, as many as keep its latest register within 5 ps of the target, and a leaf whose registers' mean is early gets its own cells; the target is the latest leaf's mean less 5 ps, and four passes each take the step that the cells of the pass before took. Each bank's branch then gets BUFx4 cells ahead of its middle buffer, and that buffer the size that brings the bank's port registers nearest the spine's hop registers. The tree stage measures on placement estimates with clock wires at M3's resistance. The global route stage routes the tree, balances it again in the same way on the global route's parasitics and only then repairs timing, because on ``clean-1.1b``'s routed tree the placement estimate read the registers with a scatter of 11 to 14 ps (up to 84 ps at one leaf) and the global route's with 5.7 ps.

The scan enable reaches its loads through a balanced tree at each level (``flow/lib/scan_enable.tcl``). The loads are split by location into groups of at most 32 under a BUFx4, and the buffers are grouped again by eight under BUFx12 up to one root, so every scan flop is the same number of stages from the pin. In a bank, 147 buffers drive 2,640 scan flops, and ``scan_en`` reaches them 257 to 308 ps after the bank's pin at SS (a spread of 51 ps, from the bank's timing view summary). At the top, another 147 buffers drove the spine's 3,925 scan flops on the fourth pass (4,876 since the pair registers of Spine), the nine clock gates' test enables and the four bank pins, and flat timing of the third pass traced ``scan_en`` to a spine scan flop 625 ps after the port at SS. The shift mode gives ``scan_en`` half of its 10 ns period, so the tree needs a tenth of its budget. Left to the flow's repair, ``scan_en`` had become a chain of buffers that reached its last loads 6.3 ns after the port.

Pipeline
--------

Every path between a port and a bank SRAM is a fixed sequence of registers, so the drain latency follows from the floorplan.

.. list-table:: Drain request to coded beat 0
   :header-rows: 1

   * - Edge
     - Register
     - Placed
   * - 1
     - drain input
     - spine, at the south pins
   * - 2
     - drain issue (one more on a phase wait)
     - spine, a copy beside each bank pair
   * - 3
     - bank input
     - bank, at its pins
   * - 4
     - SRAM read of group A and mask
     - SRAMs
   * - 5
     - merge
     - bank, at the SRAM pins
   * - 6
     - coded beat out
     - bank, at its pins
   * - 7
     - return mux
     - spine, a register beside each bank pair
   * - 8
     - response output
     - spine, at the south pins

A drain whose beat 0 is taken in cycle 0 gives coded beat 0 at ``mc_rsp`` in cycle 8, or in cycle 9 when beat 0 reaches the issue stage on the wrong phase and waits one cycle in the skid register. The bound is 10 cycles. Ingest has the same shape from the north pins: input register, steering register (with its own phase skid), bank input, SRAM write. Completions, done handshakes and acknowledges take the same two spine registers to a bank. The spine-to-bank hop is one cycle. Its spine register sits beside the pins of its bank pair, so the hop's wire is the 30 um or so across the spine to either bank, and the long wire runs in the spine cycle before or after it.

SRAM slots
~~~~~~~~~~

Every SRAM is single-port, so the spine schedules each access into a fixed slot by a free-running phase bit that no clock gate stops. Ingest and drain can then both run at one beat per cycle into and out of the same bank.

.. list-table::
   :header-rows: 1

   * - SRAM
     - even cycle
     - odd cycle
   * - group A (``data[0]`` to ``data[3]``)
     - ingest write (beat 0)
     - drain read (coded beat 0)
   * - group B (``data[4]`` to ``data[7]``)
     - drain read (coded beat 1)
     - ingest write (beat 1)
   * - ``mask``
     - ingest write
     - drain read
   * - ``tag``
     - ingest write, else a tag read
     - tag read

The mask and tag are written in the even cycle after beat 1. The tag SRAM is written only then, and the spine knows those cycles two cycles ahead, so a completion's tag read can take any other cycle of that bank.

Resets
------

``rst_n`` is synchronized into ``clk`` and stretched so that the core stays in reset for at least 16 cycles, however short the pulse. A registered reset tree takes it to each bank, where the last stage runs on the gated bank clock. The bank gates are open through the reset and for the tree depth plus one edge after it, counted by a spine counter that also releases ``lnk_wr_ready``, ``mc_drn_ready``, ``mc_cmp_ready``, ``lnk_online`` and ``mc_online`` together. No port accepts a transfer while the logic behind it is in reset.

``reg_rst_n`` resets the register side of the register handshake as soon as it falls, and is released through a reset synchronizer on ``reg_clk`` and stretched there. The core end of the handshake is reset from the register side's hold of it, synchronized into ``clk``, and released before the register side takes accesses again (Register port). The core end is never reset by ``rst_n``. It refuses every access while the core is in reset, with ``reg_err``, and decides once per access.

Bank
----

A bank holds ``ENTRIES_PER_BANK`` line entries in ten single-port SRAMs and per-entry state in flops. It never arbitrates. The spine schedules every access into a fixed slot, and the bank is a fixed-latency pipeline behind registers at its pins.

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents at address ``index``
   * - ``data[k]``, k = 0 to 7
     - ``fakeram_256x64``
     - line word k (bytes 8k to 8k+7); group A is k = 0 to 3, group B is k = 4 to 7
   * - ``mask``
     - ``fakeram_256x64``
     - the 64 mask bits of the line, bit j for byte j
   * - ``tag``
     - ``fakeram7_256x32``
     - the tag word

The tag word holds the host tag in bits 15 to 0, the full-line flag in bit 16, the tag mismatch flag in bit 17, the entry index in bits 25 to 18, and six check bits in bits 31 to 26. The check bits are an extended Hamming code over the 26 bits 25 to 0, built as the line code is: positions 1 to 31, check bit i (word bit 26+i) at position 2^i for i = 0 to 4, data bit j at the j-th position that is not a power of two (bit 0 at 3, bit 1 at 5, up to bit 25 at 31), and bit 31 of the word the XOR of bits 30 to 0. A read whose six recomputed check bits differ, whose index field differs from the address, or whose mismatch bit is set, marks the done response in error. No correction is made.

The bank's core is five SRAM rows tall, 216 um or 800 cell rows, and its width gives 54% utilization once routed (cells, taps and SRAMs over the core). The ten SRAMs take 6,671 um2, the taps 106 um2 and the routed cells about 2,208 um2, so the core needs 8,985 / 0.54 = 16,639 um2, 77.03 um wide, taken as 77.058 um (1,427 sites). With 1.08 um margins west and east and 2.16 um south and north, the bank is 79.218 x 220.32 um (17,453 um2). The first outline was sized from the synthesized cells plus 6% and read 55.4% routed, because the clock tree and 2,148 hold buffers on the SRAM inputs added 1.5 points. The SRAM inputs need 50 ps of hold at every corner, so hold repair uses the kit's HB4xp67 delay cell, one of which covers what took three BUFx2, and each SRAM is clocked from three levels above its nearest leaf buffer, a little ahead of its registers. The third pass's routed bank holds 662 HB4xp67 and 79 BUFx2 hold cells and reads 54.0%.

Bank ports
~~~~~~~~~~

All bank ports are on the spine-facing edge. Every input is registered at the bank edge, and every output comes from a register. ``clk`` is the bank's gated clock and ``rst_n`` is synchronous.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Meaning
   * - clock, reset
     - ``clk``, ``rst_n``
     - in
     - gated bank clock, synchronous reset from the spine's reset tree
   * - test
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four scan chains
   * - ingest
     - ``ing_valid``, ``ing_last``, ``ing_data[255:0]``, ``ing_mask[31:0]``, ``ing_tag[15:0]``
     - in
     - one beat of a line
   * - drain
     - ``drn_valid``, ``drn_last``, ``drn_index[7:0]``, ``drn_old[255:0]``
     - in
     - one beat of a drain request; ``drn_index`` is read on beat 0
   * - response
     - ``rsp_valid``, ``rsp_last``, ``rsp_err``, ``rsp_data[287:0]``
     - out
     - one coded beat; ``rsp_data`` is zero when ``rsp_valid`` is low, outside the start of a reset
   * - drain error
     - ``drn_bad``
     - out
     - one-cycle pulse for a drain of an entry in the wrong state
   * - completion
     - ``cmp_valid``, ``cmp_index[7:0]``
     - in
     - a completion for this bank
   * - tag result
     - ``tag_valid``, ``tag_index[7:0]``, ``tag_tag[15:0]``, ``tag_err``, ``cmp_drop``
     - out
     - the tag read of an accepted completion, or a pulse on ``cmp_drop`` for a dropped one
   * - staged
     - ``stg_valid``, ``stg_index[7:0]``, ``stg_tag[15:0]``, ``stg_full``, ``stg_err``
     - out
     - one-cycle notice that a line has been staged
   * - done taken
     - ``dne_valid``, ``dne_index[7:0]``
     - in
     - the link took the done response of this entry
   * - acknowledge
     - ``ack_valid``, ``ack_index[7:0]``, ``ack_ok``, ``ack_err``
     - in, in, out, out
     - an acknowledge, and its result as a one-cycle pulse

Bank timing
~~~~~~~~~~~

Cycle 0 below is the cycle in which an event is held in the bank's input registers. An SRAM access in cycle n is clocked at the end of cycle n.

.. list-table::
   :header-rows: 1

   * - Event in cycle 0
     - Bank action
     - Outputs
   * - ingest beat 0
     - writes group A at the lowest FREE index; entry becomes FILL; keeps mask bits 31 to 0 and the tag in the holding register
     -
   * - ingest beat 1 (cycle 1 of the line)
     - writes group B; loads mask bits 63 to 32, the tag of beat 1 and the mismatch flag into the holding register
     -
   * - (cycle 2 of the line)
     - writes the mask and tag SRAMs from the holding register; entry becomes STAGED and its full and mismatch flags are set in flops
     - ``stg_*`` in cycle 3
   * - drain beat 0
     - reads group A and the mask; entry checked; STAGED or DRAINED becomes DRAINED
     - ``drn_bad`` in cycle 1, coded beat 0 on ``rsp_*`` in cycle 3
   * - drain beat 1 (cycle 1 of the drain)
     - reads group B
     - coded beat 1 on ``rsp_*`` in cycle 4
   * - completion
     - reads the tag SRAM; DRAINED becomes COMPLETE
     - ``tag_*`` or ``cmp_drop`` in cycle 2
   * - done taken
     - COMPLETE becomes NOTIFIED
     -
   * - acknowledge
     - NOTIFIED becomes FREE
     - ``ack_ok`` or ``ack_err`` in cycle 1

The drain merges beat 0 straight from the mask SRAM output in cycle 1 and registers mask bits 63 to 32 in the same cycle, because the mask SRAM can be written again at the end of cycle 1 before coded beat 1 is merged. Beat 1 of a drain reads group B at beat 0's index, and its own index is not read. The old data of each beat is held one cycle to meet its SRAM data.

The bank takes its lowest FREE entry from the current state, one cycle behind it, through a two-level priority encoder (16 groups of 16). Because beat 0 comes only in even cycles, an allocated entry is never offered to the next beat 0, and an entry freed by an acknowledge is offered from the second cycle after it. Taking the decoders of this cycle's events out of that loop gained about 260 ps in a trial synthesis against the form that allocates from the next state.

Entry states are Gray coded (FREE 000, FILL 001, STAGED 011, DRAINED 010, COMPLETE 110, NOTIFIED 100), so each event sets or clears one bit. Every event reads the state at the start of the cycle. The only events that can change one entry in one cycle are a drain and a completion: on a DRAINED entry both are served and the entry becomes COMPLETE, and on a STAGED entry the drain is served and the completion dropped. A done event for an entry that is not COMPLETE is ignored. Only the mismatch flag is kept in flops beside the state, since the full flag is read only from the holding register and the tag word. Refused drains and completions still read their SRAMs and discard the data, which keeps the SRAM enables off the 256-way state read. An index at or above ``ENTRIES_PER_BANK`` is an entry in the wrong state for every event. A bank assertion checks that no SRAM sees two accesses in one cycle.

``rsp_data`` and ``tag_err`` are zero while their valids are low, except that ``rsp_data`` can carry a drain beat that the bank's reset caught in its pipeline at the two edges after that reset rises (the reset clears ``rsp_valid`` but not the data registers). The other fields of ``stg_*`` and ``tag_*`` are undefined then.

The spine guarantees the following, and the bank relies on it:

- the two beats of a line, and of a drain, are in consecutive cycles;
- ingest beat 0 and drain beat 1 come only in even cycles, ingest beat 1 and drain beat 0 only in odd ones, counted by the spine's free-running phase bit;
- no completion is held in the cycle after an ingest beat 1, because the tag SRAM is written then;
- a done event reaches the bank at least one cycle before any acknowledge of the same entry;
- an ingest beat 0 comes only when the bank has a FREE entry that no line in flight has taken;
- the bank clock runs for at least 8 cycles after any event is held in the bank input registers, and throughout a reset and 4 cycles after it, so that every output pulse has ended before the clock stops.

Register port
-------------

The register port crosses between ``reg_clk`` and ``clk`` with a four-phase level handshake. The register side loads ``reg_write``, ``reg_addr`` and ``reg_wdata`` into held registers at the first ``reg_clk`` edge at which ``reg_req`` is high, and raises its request level at the next edge if ``reg_req`` is still high, so they have settled a whole cycle before the core end samples them. The core end synchronizes the level, decides once whether to perform the access (only while the core is out of reset) or refuse it, and raises its answer level with held read data and error. The register side synchronizes the answer, pulses ``reg_ack`` for one cycle, drops its request, and waits for the answer to fall before it takes the next access. The interface specification, Registers, gives the cycles of an access.

.. list-table:: Crossings
   :header-rows: 1

   * - Synchronizer
     - From
     - Carries
   * - ``u_regs.u_port.u_reset_sync``
     - ``reg_rst_n`` pin into ``reg_clk``
     - register port reset, asserted asynchronously and released synchronously
   * - ``u_regs.u_port.u_answer_sync``
     - ``clk`` into ``reg_clk``
     - answer level, which qualifies the held read data and error
   * - ``u_regs.u_core.u_reset_sync``
     - ``reg_clk`` into ``clk``
     - core end reset, from the register side's hold of it
   * - ``u_regs.u_core.u_request_sync``
     - ``reg_clk`` into ``clk``
     - request level, which qualifies the held write, number and data; cleared by the core end reset

``reg_rst_n`` clears both stages of the register side's reset synchronizer (``wsb_reset_sync``) asynchronously, and the synchronizer's output resets the port's reset flag, stretch count, core end hold, request level and ``reg_ack`` asynchronously in turn. The port is therefore in reset as soon as ``reg_rst_n`` falls, a pulse of 1 ns or more acts at any phase, and no register samples the fall as data. The synchronizer releases at the second ``reg_clk`` edge at which ``reg_rst_n`` is high, and a stretch then holds the port in reset for 8 more cycles. The request level is cleared and the core end reset is asked for at once. The register side releases the core end reset 4 cycles before it takes accesses again, so the core end never sees a stale request and leaves reset with its answer low, even with ``clk`` as slow as ``reg_clk``. An access that the core end has already taken may still be performed in the few ``clk`` cycles before its reset arrives, and never after. Writes and refused accesses return ``reg_rdata`` = 0.

The sensor controller requests a sample every ``SAMPLE_INTERVAL`` cycles, exactly that far apart from 11 cycles up, and as fast as the answers allow below that. The 11 cycles are an estimate, since they rest on the 8-cycle conversion of the sensor's behavioural model. It waits for the answer with a time-out of 64 cycles, so a lost answer never stops sampling. The sensor's outputs arrive 320 ps after the clock edge in its black-box timing view (an estimate until the macro's own views come), so they go straight into flops with no logic in front.

Spine
-----

The spine holds the port registers, the bank-facing and return registers, the queues and the register block. Every path to a bank is the two-register shape of the drain path.

.. list-table:: Spine paths, edges counted from the port handshake
   :header-rows: 1

   * - Path
     - Registers
     - Port to port
   * - ingest
     - north input (1), steering (2, or 3 after a skid wait), bank input (3)
     - beat 0 to ``mc_stg_valid`` in 8 cycles, 9 after a skid wait
   * - staged notice
     - bank ``stg`` output, pair return register (7), head of the notice queue, which drives ``mc_stg_*`` (8)
     -
   * - drain
     - south input (1), issue (2, or 3 after a skid wait), bank (3 to 6), pair return register (7), ``mc_rsp`` (8)
     - 8 cycles, 9 after a skid wait
   * - completion
     - south input (1), queue head (2), issue (3), bank (4), tag result (6), pair return register (7), head of the done queue, which drives ``lnk_done_*`` (8)
     - 8 cycles, 9 after a wait for the bank's tag write
   * - done taken
     - north register (1), bank-facing register (2), bank (3)
     -
   * - acknowledge
     - north register (1), bank-facing register (2), bank (3), ``ack_ok`` (4), return register (5), ``lnk_crd_valid`` (6)
     - 6 cycles

The done-taken and acknowledge paths are equally long, so a done event reaches its bank at least one cycle before an acknowledge sent after the done handshake.

The buffer's own part of a line's residence is therefore up to 9 cycles from beat 0 to the staged notice (when beat 0 waits in the skid), up to 9 from completion to done response (when the completion waits for its bank's tag write, see below), and 6 from acknowledge to credit. At full rate every line can take both waits, so the buffer's part is 24 cycles. At 256 entries a bank a line may hold its entry for 2,048 cycles (1.82 us) at full rate, so the partners have 2,024 cycles (1.799 us) for their own part.

The pins of banks 0 and 1 sit at the same heights, and so do those of banks 2 and 3, but the two pairs are about 230 um apart, so no one register can sit close to the pins of all four banks. Every bank-facing field that goes to more than one bank is therefore held twice at the same stage, in a south copy that drives banks 0 and 1 and a north copy that drives banks 2 and 3, and the flow places each copy beside its pair's pins. The two copies load the same value and are kept apart in synthesis. The valids (``ing_valid``, ``drn_valid``, ``cmp_valid``, ``dne_valid`` and ``ack_valid``) already have a bit for each bank and are not copied. The drain issue's entry delay line reads the south copy, because the response leaves at the south pins.

Bank outputs come back the same way. Every return register that collects from more than one bank is split into a south register for banks 0 and 1 and a north register for banks 2 and 3. Each is the AND-OR of its two banks' outputs qualified by their valids, and every consumer takes the OR of the two. The coded beat's data is the plain OR of the pair's ``rsp_data``, since a bank holds it at zero while ``rsp_valid`` is low (Bank), which keeps ``rsp_valid`` off the 288 data bits. A bank's reset follows the spine reset by two edges, and a drain beat caught by it can still leave the bank, so the response output zeroes ``mc_rsp_data`` from four edges after the spine reset rises until four edges after it falls, and the port shows zeros there as before. A simulation assertion in ``wsb_return_mux`` checks at every falling edge of ``clk``, from the eighth cycle of the first reset on, that a bank whose ``rsp_valid`` is low drives zero data, except in the cycles that the output masks. A bank netlist shifts its registers while ``scan_en`` is high, so the assertion also stands aside from the first edge with ``scan_en`` high until a spine reset has flushed the banks. The lockstep check, whose RTL banks never shift, holds that flag off. Only one bank drives a coded beat, a tag result or a staged notice in any cycle, so the OR is the value that a single register would hold, outside the masked cycles of a reset. For example, a tag result from bank 3 loads the north register with its odd-bank bit set, and the done queue sees entry bits 9 and 8 as 1 and 1 (bit 9 is the north register's valid). The response entry comes from the drain issue but is split as well, because it is zeroed by the banks' ``rsp_valid``. The response output at the south pins loads the OR of the two coded beat registers. ``returned_ack_ok`` has a bit for each bank and stays one register.

.. list-table:: Registers held once for each bank pair
   :header-rows: 1

   * - Register
     - Fields
     - Flops in each copy
   * - ingest steering
     - ``ing_last``, ``ing_data``, ``ing_mask``, ``ing_tag``
     - 305
   * - drain issue
     - ``drn_last``, ``drn_index``, ``drn_old``
     - 267 south, with the entry's bank bits for the delay line, and 265 north
   * - completion issue
     - ``cmp_index``
     - 8
   * - done taken
     - ``dne_index``
     - 8
   * - acknowledge
     - ``ack_index``
     - 8
   * - coded beat return
     - valid, last, error, entry and data
     - 301
   * - staged notice return
     - valid, odd bank, index, tag, full and error
     - 28
   * - tag result return
     - valid, odd bank, index, tag and error
     - 27
   * - drain error, completion drop and acknowledge error returns
     - one bit each
     - 3

.. list-table:: Queues
   :header-rows: 1

   * - Queue
     - Places
     - Sizing
   * - staged notices
     - 16
     - A reservation count rises when a beat 0 is taken and falls at each ``mc_stg`` handshake. A line is taken only while fewer than 16 are reserved, so the queue never overflows whatever ``mc_stg_ready`` does.
   * - completions
     - 8
     - ``mc_cmp_ready`` is high only while the input register and queue hold at most 7, counting the completion being taken.
   * - done responses
     - 16
     - A promise count rises when a completion issues and falls on ``cmp_drop`` or a done handshake. A completion issues only while it is below 16. The loop from issue to handshake is about 7 cycles, so 16 places cover full rate with 9 to spare.

The staged and done queues keep each count in a register that takes a handshake off late, so ``mc_stg_ready`` and ``lnk_done_ready`` reach only a handshake register and the queue head, since they arrive late at the pins while the counts feed the link ready and the completion issue. The staged queue takes a handshake off one cycle late, and the count in use is the register less the handshake of the cycle before. The done queue's count sits at the spine centre beside the completion issue and takes a done handshake off two cycles late, from a second register there. It then holds at most two places too many, so the completion issue waits on its top bit alone (16 places promised or more) and may wait up to two cycles longer than it must after the link takes a done response.

A completion is not issued to a bank whose ingest beat 1 is in the steering register in that cycle, because that bank's tag SRAM is written one cycle after beat 1 reaches it. It can go to any other bank, so completions issue at up to one a cycle. The free count of each bank falls when a line is steered to it and rises on its ``ack_ok``, so it never exceeds the bank's FREE entries. Round robin starts at bank 0 after reset. The phase bit is held in two equal registers, one for the ingest skid and one for the drain skid. Both are cleared by the spine reset, and an even cycle is phase 0 at the bank inputs.

After reset, credits start in the cycle after ``lnk_online`` rises, one a cycle until 4 x ``ENTRIES_PER_BANK`` have gone, and credits for acknowledges that arrive meanwhile follow them. While the over-temperature flag is set, the credit return waits at least ``THROTTLE`` cycles between credits (0 acts as 1). ``TAG_ERRORS`` counts a staged notice with a mismatch when the notice reaches the spine.

The online outputs and the readies fall three edges after ``rst_n`` falls, taken straight from the synchronizer, and rise three edges after the stretched core reset ends (the reset tree depth of two plus one edge). The bank gates are forced on from reset until nine edges after it ends, seven cycles after each bank's reset input rises, where the bank needs four. Otherwise each bank's gate enable register takes the next state of that bank's input valids, and a hold counter keeps it on for 8 edges after the last event reaches the bank.

Floorplan
---------

The top is 222.48 um wide and 470.88 um tall. The four banks (79.218 x 220.32 um each) stand in two columns on either side of a 60.48 um spine, bank 0 and 1 south and bank 2 and 3 north, even banks west. The west banks are mirrored (MY) and the east banks unmirrored (R0), so every bank's pin edge faces the spine. The north and south banks of a column are 8.74 um apart as placed, within the 12 um allowed for a plain channel, and margins of 10.8 um at the north and south ends carry the rows of the port registers.

The spine width comes from the wires that cross its midline. About 1,000 vertical wires were planned there: the ingest and merge buses down to the south banks, the drain returns up to the mux, control, scan and clock. Beside the 24 um sensor and its keep-out, 36 um of a 60 um spine gives 1,000 M3 and 750 M5 tracks, and M7 adds 937 over the full width, so the planned wires take 38% of the tracks. A 40 um spine would have left 71% before power. The first global route counted 1,300 wires across the midline with no overflow. The pair registers of Spine leave these buses crossing once each, on their way to the south copies of the bank-facing registers or from the north pair registers to the south pins.

The sensor sits at the die centre with a 4 um placement keep-out around it and no routing on M1 to M5 over its body. The clock tree's root and the four bank clock gates sit just outside the keep-out, the west banks' gates to its west and the east banks' to its east.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - West to east
   * - north
     - register port, ``scan_en`` and the test ports of chains 8 to 19, ``rst_n``, ``clk`` (in the middle of the edge), then the link
   * - south
     - test ports of chains 0 to 3, the memory controller's staged notices, completions, drain requests and responses, then the test ports of chains 4 to 7

Each bank's test ports are on the edge nearest the bank, so no chain crosses the die within the test ports' budget. Pins alternate between M3 and M5 within the spine's span.

The signal layers are M2 to M7 at the top and M2 to M6 in a bank. The grid has M1 and M2 rails, M5 and M6 straps in pairs every 5.4 um, M7 straps that join the banks' M6 supply pins, and M8 and M9 straps that take the current to the bumps. M7 has a strap of each net every 10.8 um, and over each bank a VDD and VSS pair closes on the bank's centre line, so that every M6 supply pin is fed at its middle. M8 and M9 straps are 2 um wide, the widest that the kit allows, with a strap of each net every 6 um. VDD and VSS bumps alternate on a 40 um pitch, and each 16 um pad feeds every M9 strap of its net under it at three points. ``VDD_TS`` runs on two M7 straps of its own over the sensor, and is fed at two feed points of its own, under one bump over the sensor that carries nothing else.

Power and drop
--------------

Power, static drop and the idle ratio are analysed at SS (0.63 V), where the fixed SRAM and sensor loads draw the most current. The 2% static drop is shared between the levels, because their drops add: 0.5% (3.15 mV) inside a bank and 1.5% (9.45 mV) at the top, on every rail. ``VDD_TS`` exists only at the top and is held to the top's 1.5%.

Each SRAM counts 1.5 mW at full rate, so a bank's ten SRAMs draw 15 mW (23.8 mA at 0.63 V) before its cells. The sensor draws 0.5 mW (0.79 mA) from ``VDD_TS`` in its black-box view, an estimate. At the top the banks are abstracts, so each bank instance is loaded with the power of its own sign-off run (SRAMs at full rate and its cells, 46.1 mW in the bank's run), spread over its M6 supply pins, and the top analysis must report a total current that includes all four banks. The top's grid is fed from bump feed points on M9, and ``VDD_TS`` from its own two feed points, never from ``VDD``.

The bank's run measured 0.25% of drop at its M6 pins. The analysis at the top draws each of a bank's M6 supply pins at its middle, so the M7 pair over each bank's centre line feeds every pin there. The top's whole sign-off run on the second pass read 0.87% on ``VDD``, 0.87% on ``VSS`` and 0.19% on ``VDD_TS`` (an estimate, from the sensor's black-box current). The first pass, with one M7 pattern for the whole die and 1.6 um M8 and M9 straps every 8.8 um, had read 2.14% on ``VDD``.

Budgets
-------

Each level is closed on its own, the bank against port budgets and the top against the bank's timing model. So every path that crosses the bank boundary is split into a share outside the bank, which the spine must meet, and a share inside, which the bank must meet. A budget counts from the mean clock arrival of the bank's registers, as sign-off's port check does, and every check carries 27 ps of setup and 8 ps of hold uncertainty. The bank's budgets are set in ``flow/wsb_bank/func.sdc`` and ``flow/wsb_bank/shift.sdc``, and the top's port budgets in ``flow/wsb_top/func.sdc`` and ``flow/wsb_top/shift.sdc``.

The measured figures come from flat timing of both levels with their extracted parasitics (``scripts/flat_timing.py``), on the second pass's routed top after its timing ECO and the routed bank. Run ``top2-eco`` is the recorded run. Run ``top2-eco-budgets`` repeated its four sessions on the same netlists and parasitics, gave the same whole-design figures, and added a split of each boundary path. The outside share of a bank input ends at the first cell inside the bank, and the inside share of a bank output ends at the bank's last cell, so the short wire from a bank pin to that cell counts outside. The outside slack is the share less the delay measured from the bank's mean clock edge, and the inside slack is the flat slack less the outside slack. Every figure is given with its run, because each new layout is timed again. On the fourth pass, ``make signoff`` ran flat timing as ``signoff`` (``build/flat/signoff``) on both levels' sign-off netlists and parasitics, and ``scripts/flat_budgets.py`` repeated it with the split as ``signoff-budgets``; the tables that name those runs give the fourth pass, and the others still give the second pass.

Spine-to-bank hop
~~~~~~~~~~~~~~~~~

Every bank input goes straight to a register at the bank edge and every output leaves from one, so a hop is one register-to-register path in one cycle, between a spine register and a bank's edge register. The bank's constraints give every signal port the same split each way: 500 ps outside with 0 ps least, and the rest of the cycle inside, 888.8 - 500 - 27 = 361.8 ps. The outside share also holds the edge at a bank input to at most 150 ps of slew at SS. The bank's flow and its timing views time setup at that slew and hold at the sharp edge of a BUFx2, and sign-off, whose port check asks for a driving cell on both edges, reads the bank with a BUFx2 at every input. The views give every input but ``clk`` that ``max_transition``, so the top's repair repeats each wire that would miss it. The model's setup at a pin is a single figure taken at that slew, and a slower edge would cost the bank's input buffer time that the top cannot see. On the third pass, without the limit, 909 bank inputs saw more than 320 ps and up to 866 ps, and flat timing missed setup at SS by 119.5 ps on 55 of them while the top's own sign-off passed. The outside share was planned as about 150 ps for 250 um of repeated wire at SS, about 130 ps for the spine register's clock to output with its port buffer, and the 40 ps of hop skew (Clocks and modes), which leaves 180 ps. The inside share holds the bank's input buffer and the edge register's setup, or the edge register's clock to output and its output buffer. For hold, the outside promises that a pin does not change before the bank's mean clock edge, and the bank covers the 8 ps, its registers' hold times and the spread of its own clock.

The top's flow holds the spine to its share in four places. The hop registers sit beside their pair's pins (Spine), placed there after global placement by ``flow/lib/hop_place.tcl``. The registers that capture bank outputs get 30 ps more hold uncertainty in the flow's constraints, because the bank promises only that an output does not change before its mean edge, and the timing model has it change about 73 ps later at FF. The tree stage then pads the data input of each such register until its hold slack with that uncertainty is 30 ps, which by the 1.0 top's comparison of the model with flat timing leaves about 8 ps outside. The timing ECO delays each bank's ``rst_n``, whose last stage is clocked at the bank's clock pin (Scan and reset), until the model has it change 30 ps after the bank's mean edge at FF.

The table takes the worst hop at SS each way apart. Into a bank it is an ingest mask bit from the ingest skid to bank 0, and out of a bank the response valid of bank 3 to the return mux. A clock that arrives later than the bank's mean costs a launching register and helps a capturing one.

.. list-table:: Worst hop each way at SS, ps (``top2-eco-budgets``)
   :header-rows: 1

   * - Term
     - Plan
     - Into bank 0 (``ing_mask[4]``)
     - Out of bank 3 (``rsp_valid``)
   * - launching clock, late against the bank's mean
     - up to 40
     - 33.1 (spine)
     - 22.2 (bank)
   * - clock to output, with the first gate or output buffer
     - 130
     - 150.4 (spine)
     - 155.8 (bank)
   * - wire and repeaters, with the return mux out of a bank
     - 150
     - 374.2
     - 540.4
   * - input buffer and hold buffers in the bank
     -
     - 174.9
     -
   * - setup of the capturing register
     -
     - 34.9 (bank)
     - 36.4 (spine)
   * - capturing clock, early against the bank's mean, after the common-path credit
     -
     - 18.0
     - 30.6
   * - setup uncertainty
     - 27
     - 27
     - 27
   * - outside slack, of 500
     - 180
     - -57.7
     - -107.4
   * - inside slack, of 361.8
     -
     - 134.0
     - 183.8
   * - flat slack
     -
     - 76.3
     - 76.4

Each column of the next table is the least over the group's pins in all four banks, so the outside and inside figures of a row may come from different pins.

.. list-table:: Hop slack by port group, ps (``signoff-budgets``, flat slack as in ``signoff``, fourth pass)
   :header-rows: 1

   * - Group
     - Bank ports
     - Setup at SS, outside
     - inside
     - flat
     - Hold at FF, outside
     - inside
     - flat
   * - ingest
     - ``ing_*`` in
     - -141.4
     - 131.3
     - 50.1
     - 26.0
     - 1.1
     - 43.4
   * - drain
     - ``drn_valid``, ``drn_last``, ``drn_index``, ``drn_old`` in
     - -121.4
     - 128.2
     - 63.6
     - 32.6
     - 29.7
     - 66.7
   * - drain
     - ``rsp_*``, ``drn_bad`` out
     - -145.5
     - 117.1
     - 15.6
     - -9.6
     - 20.3
     - 15.9
   * - completion
     - ``cmp_*`` in
     - -16.0
     - 130.8
     - 165.2
     - 41.1
     - 31.4
     - 81.3
   * - tag result
     - ``tag_*``, ``cmp_drop`` out
     - -51.0
     - 132.3
     - 106.2
     - -0.4
     - 27.9
     - 28.5
   * - staged
     - ``stg_*`` out
     - -41.5
     - 101.5
     - 104.1
     - -0.6
     - 24.3
     - 26.0
   * - done
     - ``dne_*`` in
     - 19.5
     - 167.6
     - 202.8
     - 28.3
     - 39.3
     - 68.5
   * - acknowledge
     - ``ack_valid``, ``ack_index`` in
     - 25.2
     - 169.3
     - 209.4
     - 27.8
     - 38.4
     - 68.2
   * - acknowledge
     - ``ack_ok``, ``ack_err`` out
     - 78.4
     - 153.9
     - 235.6
     - 12.5
     - 26.7
     - 44.3

Every hop meets flat in run ``clean-1.1c``, by at least 4.7 ps of setup at SS (``u_bank3/drn_valid``) and 27.8 ps of hold at FF (a coded beat output). The split itself does not hold everywhere. The spine takes up to 630.1 ps of the cycle where it was given 500, on ``drn_valid`` into bank 3, and the bank gives that back: its inside setup slack is at least 71.4 ps in every group. At FF the outside hold slack of two bank outputs is slightly negative (-11.3 ps at ``u_bank2/rsp_data[193]``, -2.4 ps at ``u_bank2/ack_err``), because the spine's capturing registers see the clock later than the bank's mean, and the bank's inside hold slack, at least 15.4 ps in every group, covers it. Flat timing is the check that closes a hop, and a change to either level must be timed flat again. The second pass's worst-hop table above gives the terms of the outside share.

Scan and reset
~~~~~~~~~~~~~~

The test ports at the top take half the period of their chain's clock, 444.4 ps in functional mode and 5,000 ps in shift mode. A chain input is sampled, and a chain output read, only while ``scan_en`` is 1. In functional mode ``scan_en`` is 0, so every scan flop loads its ``D`` input and no register samples a chain input, which ``scripts/check_scan_paths.py`` proves on each level's routed netlist. Both levels' functional constraints therefore take setup away from the chain ports and keep their hold, as at every clocked port. In shift mode the chain ports take 5,500 ps each way at the bank, the top's 5,000 ps and up to 500 ps of wire from the edge. ``scan_en`` is free in shift mode at both levels. The top gives its port 5,000 ps, and its balanced tree reaches the banks up to 0.72 ns after that at SS, so the bank gives ``scan_en`` 6,000 ps in shift mode. In functional mode both levels hold it at 0. The bank's flow gives every input 20 ps more hold from its tree stage on, and each chain's first flop 20 ps more again. Flat timing starts a capture register's clock path at the top's root, and 5% of that path's variation is more than the bank sees alone, so the bank's inside share of a hop in flat timing is smaller than the bank's own sign-off reads it. ``rst_n`` reaches only the first stage of its synchronizer, and ``reg_rst_n`` only the asynchronous clears of the two stages of its own, so each has a one-cycle bound (888.8 ps) and no hold check. A bank's ``rst_n`` is a hop like the others. Its last reset stage sits beside the bank's clock pin on the bank's branch, ahead of the bank's tree, so it launches about 172 ps before the bank's mean edge.

.. list-table:: Scan and reset budgets at the bank, ps (flat, ``build/flat/signoff-budgets`` and ``build/flat/signoff-budgets-shift``, run ``clean-1.1c``)
   :header-rows: 1

   * - Path
     - Mode
     - Budget
     - Setup at SS
     - Hold at FF
   * - bank ``scan_in``, outside, inside, flat
     - ``func``
     - hold only, 0 ps least
     - none
     - 39.6, 48.2, 90.6
   * - bank ``scan_out``, outside, inside, flat
     - ``func``
     - hold only, 0 ps least
     - none
     - 87.0, 17.9, 112.0
   * - bank ``scan_in``, outside, inside, flat
     - ``shift``
     - 5,500 in
     - 335.5, 4,246.6, 4,586.7
     - 39.6, 48.2, 90.6
   * - bank ``scan_out``, outside, inside, flat
     - ``shift``
     - 5,500 out
     - 425.6, 4,359.8, 4,789.1
     - 87.0, 17.9, 112.0
   * - bank ``scan_en``, outside, inside, flat
     - ``shift``
     - 6,000 in
     - 519.9, 3,730.1, 4,250.0
     - 315.3, 82.7, 398.3
   * - bank ``rst_n``, outside, inside, flat
     - ``func``
     - 500 in
     - 160.4, 181.2, 364.5
     - 14.8, 71.9, 87.9

In functional mode both levels hold ``scan_en`` at 0, so it has no split there. In shift mode its earliest arrival at a bank counts from the ``clk`` copy of its port delay alone, since a bank has no other clock. The top's ``rst_n`` and ``reg_rst_n`` meet their 888.8 ps bound to the first synchronizer stage by 826.2 and 883.2 ps at SS.

Clock
~~~~~

The clock budget is the bank's insertion. The bank's timing model gives 176.2 ps from its clock pin to the mean of its registers at SS (45.4 ps from first to last), and the branch from the root adds the gate and three buffers (Clocks and modes). The top's tree brings the spine's registers to the same mean, so that the two ends of every hop are within 40 ps at SS. The table gives the insertion at each point as flat timing sees it, as the mean of early and late arrival from the ``clk`` pin. The root is the clock pin of the four bank gates.

.. list-table:: Clock insertion, ps (``top2-eco-budgets``; hop skew from ``top2-eco``)
   :header-rows: 1

   * - Segment
     - SS
     - FF
   * - ``clk`` pin to the root
     - 124.3 to 124.6
     - 84.2 to 84.5
   * - root to a bank's clock pin
     - 149.7 to 159.8
     - 90.8 to 99.3
   * - bank clock pin to the mean of its registers (176.2 and 108.0 in the bank's model)
     - 171.9 to 172.2
     - 103.4 to 103.7
   * - root to the mean of a bank's registers
     - 321.7 to 332.0
     - 194.3 to 203.0
   * - root to the mean of the spine's registers
     - 317.0
     - 192.7
   * - largest skew between the registers of a hop (limit 40 at SS)
     - 36.4
     - 27.1

The tree stage and the global route stage bring every spine register to one arrival and each bank's branch to the spine's hop registers (Clocks and modes), and the timing ECO moves each hop register that is more than 8 ps from its banks' mean edge to a nearer leaf of its tree where one lies within 25 um. The flow's extracted report after the timing ECO of run ``top-1.1d-B`` gives the spine's 1,930 hop registers 620.2 to 671.3 ps from the ``clk`` pin at SS (mean 649.7), and the banks' port registers 638.9 to 661.7 ps (each bank pin's arrival plus the 182.9 ps that the bank's views summary gives). Flat timing of that run read 43.3 ps of hop skew over 4,044 register pairs at SS, against 40 (README). On the fourth pass, whose balance counted only the hop registers, flat timing read 37.2 ps over 5,200 pairs (``signoff``).

Drop
~~~~

The static drop is split between the levels as Power and drop derives it. A bank's cells see the drop of both levels, so the bank's share and the top's on the same rail add.

.. list-table:: Static drop at SS, share of 0.63 V
   :header-rows: 1

   * - Rail
     - Bank share
     - Bank measured (``wsb_bank``)
     - Top share
     - Top measured (``wsb_top``)
     - Sum
   * - ``VDD``
     - 0.5% (3.15 mV)
     - 0.25%
     - 1.5% (9.45 mV)
     - 0.87%
     - 1.12% of 2%
   * - ``VSS``
     - 0.5%
     - 0.25%
     - 1.5%
     - 0.87%
     - 1.12% of 2%
   * - ``VDD_TS``
     -
     -
     - 1.5%
     - 0.19% (estimate)
     - 0.19% of 2%

The ``VDD_TS`` figure is an estimate, since the sensor's current is the 0.5 mW of its black-box view.

Size
----

The statement of work estimated about 23,000 cells a bank and about 14,000 in the spine, 106,000 as placed, and let a bank track 192 to 256 entries, the parameter that moves the size most. Cell counts below leave out the ten SRAMs of each bank, the sensor, and tap and filler cells.

.. list-table:: Cells
   :header-rows: 1

   * - Design
     - Entries a bank
     - Bank
     - Spine
     - In all
     - Run
   * - estimate
     - 256
     - 23,000
     - 14,000
     - 106,000
     - statement of work
   * - first bank RTL, trial synthesis
     - 256
     - 11,452
     -
     -
     - recorded with the first bank RTL
   * - frozen RTL, synthesis
     - 256
     - 14,023
     - 15,549
     -
     - ``wsb_bank``, top synthesis
   * - frozen RTL, trial synthesis
     - 192
     - 11,818
     - not run
     -
     - trial below
   * - routed, second pass
     - 256
     - 17,466
     - 20,408
     - 90,272
     - ``wsb_bank``, ``wsb_top``, ``scripts/slvt_share.py``
   * - routed, fourth pass
     - 256
     - 16,142
     - 24,394
     - 88,962
     - ``scripts/slvt_share.py`` in ``make signoff``

No count at 192 had been recorded, so we ran one. The bank flow's synthesis step (ORFS's Yosys script with the settings of ``flow/wsb_bank/config.mk``, ASAP7 at SS) was run outside the build on a copy of the frozen RTL with ``ENTRIES_PER_BANK`` set to 192 in ``rtl/wsb_params.vh``. The same step on the unchanged copy gave 14,023 cells, exactly the bank's run. At 192 the bank has 2,384 flops against 2,640, four fewer for each entry (three state bits and the mismatch flag), and 2,205 fewer cells in all. The bank's RTL has changed since the first trial synthesis only in code that synthesis skips, so its 11,452 cells and the flow's 14,023 differ by their synthesis settings, which that trial did not record, and not by the design.

``ENTRIES_PER_BANK`` is 256. The design at 256 already comes out under the estimate, so the largest count that is allowed is the one nearest it, and 192 would take another 8,820 cells from the four banks at synthesis. At 256 the 1,024 entries also carry full rate against 1.8 us of drain delay (Spine), where 192 would carry it against 1.37 us.

The plan's size now follows the measured design: about 17,500 cells a bank and 20,400 in the spine, 90,272 in all, 15% under the estimate, on the second pass. On the fourth pass the bank's hold cells sit behind its input buffers and the bank routes with 16,142 cells, while the spine grew to 24,394 with the leaf trim of its clock tree and the repeaters that the bank's 150 ps input slew limit asks for, 88,962 in all. Each bank is about 5,500 cells under its estimate and the spine about 6,400 over. Layout added 3,443 cells to a bank's synthesis and 4,859 to the spine's, among them 2,079 and 1,154 hold buffers after the clock tree. Nothing was added to reach the estimate, and nothing was cut to stay under it.

RTL freeze
----------

The RTL is frozen from the first full pass on, with the done queue's count at the spine centre as its last change. At the freeze, coverage over all twelve bench runs was 100% of lines and 99.7% of branches (sign-off's coverage check, 665 lines and 290 of 291 branches). The branch not reached was the one that keeps a beat 0's tag when the link leaves the cycle after beat 0 empty (``wsb_ingest_steer``), since no bench run paused the link between the two beats of a line. The ``masks`` run now puts random bubbles on every valid and random stalls on every ready, and reaches it. A later change to the RTL needs a reason from a report, a review or a failing test, and is listed here with it.

The spine's wide data registers were put behind five clock gates (see Clocks and modes). The reason is the idle power report on the second pass's routed top, which read 15.9% of full load at SS (8.48 of 53.47 mW, 8.23 mW of it in the spine) against the 15% limit, because the spine's 3,841 registers were all clocked while the link was idle. The gates hold 2,567 of them, and the ports should see the same values at every edge as before (the response fields included, which stay zero while ``mc_rsp_valid`` is low outside a core reset; a reset that cuts a response can leave ``mc_rsp_data`` non-zero for a few cycles while ``mc_online`` is low, in release 1.0 as now, and the interface tells the controller to ignore ``mc_rsp_*`` then). A lockstep simulation of the old and new RTL under random traffic found no difference at any port (three seeds of about 16,000 cycles, each with a core reset). A per-instance estimate on the old routed netlist with its idle activity put the saving at 3.8 to 5.0 mW. The idle power check on the third pass's routed top read 3.41 mW idle against 51.20 mW at full load, 6.7% (run ``top3-eco``). With the bench as it stands, every run passes, 27 of 30 general and 20 of 20 control mutants are caught, and 100% of lines and branches are covered (697 lines, 299 branches). The one new survivor is a clock gate's test enable inverted (the ingest skid's gate held open), which changes only power, like the bank gate's survivor before it.

The spine's bank-facing and return registers were split by bank pair (see Spine). The reason is flat timing of the fourth pass with the split at the bank boundary (run ``signoff-budgets``), in which the spine's outside share of the hop at SS was missed by up to 145.5 ps, because single registers served pins in all four banks, and the pins of the two pairs are about 230 um apart. The placer put each such register near the ports on its other side, so the worst hops ran 300 to 420 um through four to seven buffers (``runs/top5_diagnosis.rst``). Each copy is at the same stage as the register it replaces, so no cycle changes at any port. Synthesis keeps every copy and takes the spine from 3,925 to 4,876 flops. The lockstep check against release 1.0 (``tests/lockstep``) found no difference at any of the 24 output ports (three seeds of 200,000 cycles, with 45 to 56 core resets each). Every bench run passes with the same figures as before (36.004 GB/s each way, drain latency 9 cycles), 27 of 30 general and 20 of 20 control mutants are caught, with the same three survivors, and 100% of lines and branches are covered (810 lines, 316 branches). Verilator lint (``-Wall``) gives no new warning, and the four-state reset check and the ``old_load`` proof pass. The change was reviewed on its own (design review, P1 to P10).

The coded beat pair registers then took the plain OR of their banks' ``rsp_data`` in place of the AND-OR with ``rsp_valid`` (see Spine). The reason is the routed trial of release 1.1 (run ``top5-b-budgets``, ``runs/top5_diagnosis.rst``), on which the drain-out hop missed the spine's share by 54.8 ps at ``rsp_valid``, since one valid qualified 288 data bits through a seven-stage buffer tree. The review of the change (design review, P11 to P15) found that a bank's reset clears ``rsp_valid`` but not ``rsp_data``, so the response output now zeroes ``mc_rsp_data`` from four edges after the spine reset rises until four edges after it falls. With both parts, the lockstep check against release 1.0 found no difference at any port (three seeds of 200,000 cycles, with 45 to 56 core resets each), every bench run passes with the same figures, 27 of 30 general and 20 of 20 control mutants are caught with the same three survivors, and 100% of lines and branches are covered (821 lines, 321 branches, with the assertion's guard below). A planted fault that leaks bank data fails the new assertion in every bench run and in the lockstep. Sign-off's gate-level runs of the bank then failed ``latency`` on the assertion at the run's closing shift, where the bank netlist shifted chain data into ``rsp_data``, so the assertion stands aside from a shift until the next reset (design review, P16).

The register port's reset was then made to act as soon as ``reg_rst_n`` falls (see Register port). Its synchronizer became ``wsb_reset_sync``, whose two stages ``reg_rst_n`` clears asynchronously and which releases on ``reg_clk``, and the synchronizer's output resets the port's control registers (``port_reset``, ``reset_count``, ``core_end_hold``, ``request`` and ``reg_ack``) asynchronously, so that none of them samples the fall of ``reg_rst_n`` as data. ``reg_rdata``, ``reg_err`` and the held access registers still do, which is harmless because they are read only with ``reg_ack`` or loaded again before the next take. The reason is the port's earlier reset, which ``reg_rst_n`` reached only through a two-stage synchronizer: an access answered in the two edges before the synchronized reset put its ``reg_ack`` out after a short pulse, where a master reset with the port took it as the end of its next access. The bench's register port reset run now also cuts a write at each edge from the take to the answer (``+test=reg_reset,reg_reset_abort``), and the lockstep against release 1.0 excuses only the register port's answer from the fall of ``reg_rst_n`` to the second ``reg_clk`` edge after it. On the landing checks of ``c8d2065`` the bench passed all twelve runs, the lockstep three seeds of 200,000 cycles, mutants 27 of 30 and 20 of 20, and coverage 836 of 836 lines and 329 of 329 branches.

