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

The two clocks are asynchronous. Every signal that crosses goes through a two-stage synchronizer (``wsb_sync``), and the register handshake carries its address and data as held values that are qualified by a synchronized request level. The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and every clock gate is open.

The clock pin is on the north edge, and a trunk takes ``clk`` to its root at the spine centre. Each bank clock comes from its own clock gate (``wsb_clock_gate``) at the root, so every bank sees the same short path from the root. Three BUFx12 take it the 120 um to the bank's clock pin: one beside the gate, one halfway and one beside the pin, which also clocks the bank's last reset stage. With one buffer at the gate the pins saw 190 to 230 ps of slew, and the bank's tree came later than its timing model gives it. The top's tree balances the spine registers against the bank registers, whose insertion the bank's timing model gives, so that the registers at both ends of a spine-to-bank hop are within 40 ps of each other at SS. The sensor's clock pin is on the ungated clock. Its 90 ps internal insertion is part of its timing view.

The spine enables a bank's gate from its own view of the traffic to that bank, one cycle ahead of the first edge that the bank needs, and keeps it on for 8 cycles after the last event reaches the bank, which covers the bank's deepest pipeline (coded beat 1 leaves 4 cycles after drain beat 0) and the edge that clears each output pulse. Test enable of every gate is ``scan_en``.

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
     - spine centre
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
     - spine centre
   * - 8
     - response output
     - spine, at the south pins

A drain whose beat 0 is taken in cycle 0 gives coded beat 0 at ``mc_rsp`` in cycle 8, or in cycle 9 when beat 0 reaches the issue stage on the wrong phase and waits one cycle in the skid register. The bound is 10 cycles. Ingest has the same shape from the north pins: input register, steering register at the centre (with its own phase skid), bank input, SRAM write. Completions, done handshakes and acknowledges take the same two spine registers to a bank. The spine-to-bank hop is one cycle of about 250 um of repeated wire.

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

``reg_rst_n`` is synchronized into ``reg_clk`` and stretched there. The core end of the register handshake is reset from the register side's own reset register, synchronized into ``clk``, and is released only after the register side has cleared its request level, so a short pulse at any phase never lets the core end see a stale request. The core end is never reset by ``rst_n``. It refuses every access while the core is in reset, with ``reg_err``, and decides once per access.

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
     - one coded beat; ``rsp_data`` is zero when ``rsp_valid`` is low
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

``rsp_data`` and ``tag_err`` are zero while their valids are low. The other fields of ``stg_*`` and ``tag_*`` are undefined then.

The spine guarantees the following, and the bank relies on it:

- the two beats of a line, and of a drain, are in consecutive cycles;
- ingest beat 0 and drain beat 1 come only in even cycles, ingest beat 1 and drain beat 0 only in odd ones, counted by the spine's free-running phase bit;
- no completion is held in the cycle after an ingest beat 1, because the tag SRAM is written then;
- a done event reaches the bank at least one cycle before any acknowledge of the same entry;
- an ingest beat 0 comes only when the bank has a FREE entry that no line in flight has taken;
- the bank clock runs for at least 8 cycles after any event is held in the bank input registers, and throughout a reset and 4 cycles after it, so that every output pulse has ended before the clock stops.

Register port
-------------

The register port crosses between ``reg_clk`` and ``clk`` with a four-phase level handshake. The register side captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` into held registers one ``reg_clk`` cycle before it raises its request level, so they have settled a whole cycle before the core end samples them. The core end synchronizes the level, decides once whether to perform the access (only while the core is out of reset) or refuse it, and raises its answer level with held read data and error. The register side synchronizes the answer, pulses ``reg_ack`` for one cycle, drops its request, and waits for the answer to fall before it takes the next access. ``reg_req`` must be high at two ``reg_clk`` edges in a row before an access is taken, which keeps a request raised just after a short reset from being taken twice. ``reg_ack`` comes in the sixth ``reg_clk`` cycle counting the one in which ``reg_req`` rises, and back-to-back accesses run one every seven cycles.

.. list-table:: Crossings
   :header-rows: 1

   * - Synchronizer
     - From
     - Carries
   * - ``u_regs.u_port.u_reset_sync``
     - ``reg_rst_n`` pin into ``reg_clk``
     - register port reset
   * - ``u_regs.u_port.u_answer_sync``
     - ``clk`` into ``reg_clk``
     - answer level, which qualifies the held read data and error
   * - ``u_regs.u_core.u_reset_sync``
     - ``reg_clk`` into ``clk``
     - core end reset, from the register side's hold of it
   * - ``u_regs.u_core.u_request_sync``
     - ``reg_clk`` into ``clk``
     - request level, which qualifies the held write, number and data; cleared by the core end reset

A register port reset is stretched to 8 ``reg_clk`` cycles after the synchronized reset ends. The register side asks for the core end reset only once its request level has been cleared, and releases it 4 cycles before it takes accesses again, so the core end never sees a stale request. An access that the core end has already taken may still be performed in the few ``clk`` cycles before its reset arrives, and never after. A ``reg_rst_n`` pulse that spans no rising ``reg_clk`` edge can go unseen, since no flop has an asynchronous reset. Writes and refused accesses return ``reg_rdata`` = 0.

The sensor controller requests a sample every ``SAMPLE_INTERVAL`` cycles, exactly that far apart from 11 cycles up, and as fast as the answers allow below that. It waits for the answer with a time-out of 64 cycles, so a lost answer never stops sampling. The sensor's outputs arrive 320 ps after the clock edge, so they go straight into flops with no logic in front.

Spine
-----

The spine holds the port registers, the steering and issue registers at its centre, the queues and the register block. Every path to a bank is the two-register shape of the drain path.

.. list-table:: Spine paths, edges counted from the port handshake
   :header-rows: 1

   * - Path
     - Registers
     - Port to port
   * - ingest
     - north input (1), steering at the centre (2, or 3 after a skid wait), bank input (3)
     - beat 0 to ``mc_stg_valid`` in 8 cycles, 9 after a skid wait
   * - staged notice
     - bank ``stg`` output, centre return register (7), head of the notice queue, which drives ``mc_stg_*`` (8)
     -
   * - drain
     - south input (1), issue (2, or 3 after a skid wait), bank (3 to 6), return mux (7), ``mc_rsp`` (8)
     - 8 cycles, 9 after a skid wait
   * - completion
     - south input (1), queue head (2), issue at the centre (3), bank (4), tag result (6), return register (7), head of the done queue, which drives ``lnk_done_*`` (8)
     - 8 cycles
   * - done taken
     - north register (1), centre register (2), bank (3)
     -
   * - acknowledge
     - north register (1), centre register (2), bank (3), ``ack_ok`` (4), return register (5), ``lnk_crd_valid`` (6)
     - 6 cycles

The done-taken and acknowledge paths are equally long, so a done event reaches its bank at least one cycle before an acknowledge sent after the done handshake.

The buffer's own part of a line's residence is therefore about 8 cycles from beat 0 to the staged notice, 8 from completion to done response, and 6 from acknowledge to credit, 22 cycles in all. At 256 entries a bank a line may hold its entry for 2,048 cycles (1.82 us) at full rate, so the partners have 2,026 cycles (1.80 us) for their own part.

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

The top is 220.32 um wide and 470.88 um tall. The four banks (77.868 x 220.32 um each) stand in two columns on either side of a 60.48 um spine, bank 0 and 1 south and bank 2 and 3 north, even banks west. The west banks are mirrored (MY) and the east banks unmirrored (R0), so every bank's pin edge faces the spine. The north and south banks of a column are 8.74 um apart as placed, within the 12 um allowed for a plain channel, and margins of 10.8 um at the north and south ends carry the rows of the port registers.

The spine width comes from the wires that cross its midline. About 1,000 vertical wires were planned there: the ingest and merge buses down to the south banks, the drain returns up to the mux, control, scan and clock. Beside the 24 um sensor and its keep-out, 36 um of a 60 um spine gives 1,000 M3 and 750 M5 tracks, and M7 adds 937 over the full width, so the planned wires take 38% of the tracks. A 40 um spine would have left 71% before power. The first global route counted 1,300 wires across the midline with no overflow.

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

The signal layers are M2 to M7 at the top and M2 to M6 in a bank. The grid has M1 and M2 rails, M5 and M6 straps in pairs every 5.4 um, M7 straps that join the banks' M6 supply pins, and M8 and M9 straps that take the current to the bumps. M7 has a strap of each net every 10.8 um, and over each bank a VDD and VSS pair closes on the bank's centre line, so that every M6 supply pin is fed at its middle. M8 and M9 straps are 2 um wide, the widest that the kit allows, with a strap of each net every 6 um. VDD and VSS bumps alternate on a 40 um pitch, and each 16 um pad feeds every M9 strap of its net under it at three points. ``VDD_TS`` runs on two M7 straps of its own over the sensor, and is fed from its own two bumps.

Power and drop
--------------

Power, static drop and the idle ratio are analysed at SS (0.63 V), where the fixed SRAM and sensor loads draw the most current. The 2% static drop is shared between the levels, because their drops add: 0.5% (3.15 mV) inside a bank and 1.5% (9.45 mV) at the top, on every rail. ``VDD_TS`` exists only at the top and is held to the top's 1.5%.

Each SRAM counts 1.5 mW at full rate, so a bank's ten SRAMs draw 15 mW (23.8 mA at 0.63 V) before its cells. The sensor draws 0.5 mW (0.79 mA) from ``VDD_TS``. At the top the banks are abstracts, so each bank instance is loaded with the power of its own sign-off run (SRAMs at full rate and its cells, 46.1 mW in the bank's run), spread over its M6 supply pins, and the top analysis must report a total current that includes all four banks. The top's grid is fed from bump feed points on M9, and ``VDD_TS`` from its own two feed points, never from ``VDD``.

The bank's run measured 0.25% of drop at its M6 pins. The analysis at the top draws each of a bank's M6 supply pins at its middle, so the M7 pair over each bank's centre line feeds every pin there. The top's whole sign-off run on the second pass read 0.87% on ``VDD``, 0.87% on ``VSS`` and 0.19% on ``VDD_TS``. The first pass, with one M7 pattern for the whole die and 1.6 um M8 and M9 straps every 8.8 um, had read 2.14% on ``VDD``.

RTL freeze
----------

The RTL is frozen from the first full pass on, with the done queue's count at the spine centre as its last change. Coverage over all twelve bench runs is 100% of lines and 99.7% of branches (sign-off's coverage check, 665 lines and 290 of 291 branches). The branch not reached is the one that keeps a beat 0's tag when the link leaves the cycle after beat 0 empty (``wsb_ingest_steer``), since no bench run pauses the link between the two beats of a line. A later change to the RTL needs a reason from a report, a review or a failing test, and is listed here with it.

