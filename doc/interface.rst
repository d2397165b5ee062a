Bikaner-WSB interface
=====================

Bikaner-WSB stages 64-byte host writes between the OMI transaction layer (the link) and the memory controller. The link writes a line as two 32-byte beats, the buffer keeps it in one of 1,024 entries (four banks of ``ENTRIES_PER_BANK`` = 256), reports it to the controller as staged, and returns it merged with old DRAM data and coded with SEC-DED when the controller drains it. The entry is freed after the controller reports the DRAM write complete and the link acknowledges the done response that follows. This page gives everything that is seen at the ports and registers. Times are in cycles of ``clk`` (888.8 ps) unless a ``reg_clk`` cycle is named.

Ports
-----

Every output is driven from a register. Every valid/ready transfer happens at a rising ``clk`` edge where both are high. While the side's online output is high, a valid, once high, is held with its data until the transfer. While it is low, a partner withdraws every transfer it is offering (see Resets).

.. list-table:: Link side (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lnk_wr_valid``, ``lnk_wr_ready``
     - in, out
     - 1, 1
     - ingest beat handshake
   * - ``lnk_wr_data``
     - in
     - 256
     - line bytes 0 to 31 (beat 0) or 32 to 63 (beat 1), byte k in bits 8k+7 to 8k
   * - ``lnk_wr_mask``
     - in
     - 32
     - byte mask of the beat, bit k for byte k of the beat, 1 means written by the host
   * - ``lnk_wr_tag``
     - in
     - 16
     - host tag, the same on both beats of a line
   * - ``lnk_wr_last``
     - in
     - 1
     - 0 on beat 0, 1 on beat 1
   * - ``lnk_done_valid``, ``lnk_done_ready``
     - out, in
     - 1, 1
     - done response handshake
   * - ``lnk_done_tag``, ``lnk_done_entry``, ``lnk_done_err``
     - out
     - 16, 10, 1
     - host tag and entry of the completed line, and its error flag
   * - ``lnk_ack_valid``, ``lnk_ack_entry``
     - in
     - 1, 10
     - acknowledge of a done response, no backpressure
   * - ``lnk_crd_valid``
     - out
     - 1
     - one credit returned in each cycle where it is high
   * - ``lnk_online``
     - out
     - 1
     - the core is out of reset and accepts link traffic

.. list-table:: Memory controller side (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mc_stg_valid``, ``mc_stg_ready``
     - out, in
     - 1, 1
     - staged notice handshake
   * - ``mc_stg_entry``, ``mc_stg_tag``, ``mc_stg_full``, ``mc_stg_err``
     - out
     - 10, 16, 1, 1
     - the staged entry, its host tag, all 64 mask bits set, and the tag mismatch flag
   * - ``mc_drn_valid``, ``mc_drn_ready``
     - in, out
     - 1, 1
     - drain request beat handshake
   * - ``mc_drn_last``
     - in
     - 1
     - 0 on beat 0, 1 on beat 1
   * - ``mc_drn_entry``
     - in
     - 10
     - the entry, read on beat 0 only
   * - ``mc_drn_old``
     - in
     - 256
     - old DRAM bytes 0 to 31 (beat 0) or 32 to 63 (beat 1)
   * - ``mc_rsp_valid``, ``mc_rsp_last``
     - out
     - 1, 1
     - coded beat, no backpressure; ``last`` on coded beat 1
   * - ``mc_rsp_err``
     - out
     - 1
     - the beat must not be written to DRAM
   * - ``mc_rsp_entry``
     - out
     - 10
     - the drained entry, on both beats
   * - ``mc_rsp_data``
     - out
     - 288
     - four 72-bit code words, word w of the beat in bits 72w+71 to 72w
   * - ``mc_cmp_valid``, ``mc_cmp_ready``
     - in, out
     - 1, 1
     - DRAM write complete handshake
   * - ``mc_cmp_entry``
     - in
     - 10
     - the written entry
   * - ``mc_online``
     - out
     - 1
     - the core is out of reset and accepts controller traffic

.. list-table:: Register port, clocks, resets and test (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.125 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``reg_clk``
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register port reset, asynchronous, active low
   * - ``reg_req``
     - in
     - 1
     - access request, held with ``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 8, 32
     - write (1) or read (0), register number, write data
   * - ``reg_ack``
     - out
     - 1
     - high for one ``reg_clk`` cycle when the access ends
   * - ``reg_rdata``, ``reg_err``
     - out
     - 32, 1
     - read data and error, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains; chains 0 to 15 run through the banks (bank b holds chains 4b to 4b+3), chains 16 to 18 through the spine on ``clk`` and chain 19 through the spine on ``reg_clk``. ``scan_in`` is sampled and ``scan_out`` is valid only while ``scan_en`` is 1, so in functional mode neither has a setup requirement

Entries
-------

An entry number is ``{bank[1:0], index[7:0]}``. An entry exists when its index is below ``ENTRIES_PER_BANK``. Every entry is in one of six states.

.. list-table::
   :header-rows: 1

   * - State
     - Entered on
     - Left on
   * - FREE
     - reset, or an acknowledge that is accepted
     - beat 0 of a line accepted for it
   * - FILL
     - beat 0 accepted
     - the mask and tag of the line written
   * - STAGED
     - mask and tag written
     - the first drain
   * - DRAINED
     - a drain (repeats allowed)
     - a completion that is accepted
   * - COMPLETE
     - a completion that is accepted
     - the done response taken by the link
   * - NOTIFIED
     - the done response taken
     - an acknowledge that is accepted

Ingest
------

The link sends a line as beat 0 (``lnk_wr_last`` = 0) and then beat 1 (``lnk_wr_last`` = 1). Once beat 0 has been taken, ``lnk_wr_ready`` is high in the next cycle, and the link must present beat 1 in that cycle, so the two beats of a line always transfer in consecutive cycles. Lines are never interleaved. The host tag must be the same on both beats. A beat with ``lnk_wr_last`` = 1 where a beat 0 is expected is taken at the port and discarded. Whatever is taken in the cycle after a beat 0 is stored as its beat 1, and if the link breaks the rule and sends nothing then, the line is finished with no mask bits in its upper half and the tag of beat 0. A line whose beats carry different tags is still stored, with its tag mismatch flag set and the tag of beat 1 kept.

The buffer chooses the bank at beat 0, by round robin among the banks that have a free entry, starting after the bank that took the last line. The bank stores the line in its lowest-numbered FREE entry. ``lnk_wr_ready`` is low while no bank has a free entry, while the staged notice queue could not hold the notice of one more line (a place freed by an ``mc_stg`` handshake counts from the second cycle after it), and while ``lnk_online`` is low. It may also be low for a cycle while a beat waits for its SRAM slot. The buffer takes one beat per cycle at most, so a line every two cycles.

The link holds one credit for each entry. It starts with none, and ``lnk_online`` rising tells it that its count is zero. ``lnk_crd_valid`` is low while ``lnk_online`` is low, and the link counts a credit only in a cycle where ``lnk_online`` is high. After each reset the buffer returns one credit in each cycle until it has returned one for every entry (1,024 at 256 entries a bank). Later it returns one credit for each acknowledge that frees an entry. The link sends a line only while it holds a credit, and spends the credit at beat 0. A line sent without a credit is not detected. It is taken if some entry is free, and otherwise waits at ``lnk_wr_ready``.

Staged notices
--------------

When the mask and tag of a line have been written, the buffer queues a staged notice with the entry, the tag of beat 1, ``mc_stg_full`` (all 64 mask bits set) and ``mc_stg_err`` (the tags of the two beats differ). Notices leave in the order in which the lines were accepted. The queue holds 16 notices, and a line is accepted only while the queue has a place reserved for it, so ``mc_stg_ready`` can stay low for any time without losing a notice. Ingest then stops at ``lnk_wr_ready``.

Drain
-----

The controller drains an entry with two beats on ``mc_drn_*``. Beat 0 carries the entry and old bytes 0 to 31, and beat 1 carries old bytes 32 to 63 with ``mc_drn_last`` set. ``mc_drn_ready`` is high whenever ``mc_online`` is high. As on the link, the controller must present beat 1 in the cycle after beat 0 is taken. Entries can be drained in any order, and an entry can be drained again until its completion is accepted.

The buffer merges the line byte by byte: a byte whose mask bit is set comes from the host line, and a byte whose mask bit is clear comes from ``mc_drn_old``. Each merged 64-bit word gets 8 check bits (see SEC-DED code), and the two coded beats leave on ``mc_rsp_*`` in consecutive cycles, beat 0 first, in the order of the drain requests. There is no backpressure on responses.

.. list-table:: Drain outcomes
   :header-rows: 1

   * - Entry state at the drain
     - Response
     - State after
   * - STAGED or DRAINED, tag mismatch flag clear
     - merged and coded data, ``mc_rsp_err`` = 0
     - DRAINED
   * - STAGED or DRAINED, tag mismatch flag set
     - merged and coded data, ``mc_rsp_err`` = 1 on both beats
     - DRAINED
   * - any other state, or an index at or above ``ENTRIES_PER_BANK``
     - all 288 data bits zero, ``mc_rsp_err`` = 1 on both beats; counted in ``DRAIN_ERRORS``
     - unchanged

A drain request accepted in cycle 0 with beat 1 in cycle 1 gives coded beat 0 at the port in cycle 8, or in cycle 9 when it waits one cycle for its SRAM slot, and coded beat 1 in the cycle after. The controller must never write a beat with ``mc_rsp_err`` set to DRAM. For an entry staged with ``mc_stg_err``, the controller drains it, writes nothing, and then sends its completion, so that the entry is freed.

Completion, done response and acknowledge
-----------------------------------------

After the DRAM write of a drained entry, the controller sends its entry on ``mc_cmp_*``. ``mc_cmp_ready`` is low while the completion queue (8 places) is full. A completion for an entry in DRAINED is accepted: the entry becomes COMPLETE, and its tag word is read back to form a done response. A completion for an entry in any other state, or for an index at or above ``ENTRIES_PER_BANK``, is dropped and counted in ``COMPLETION_ERRORS``. A drain or completion is judged by the state of its entry when it reaches the bank, which for a completion can be long after the port, because completions wait in their queue while the done queue is full. A completion for an entry that is not DRAINED can therefore complete a later line in that entry, so the controller must never send one.

Done responses leave on ``lnk_done_*`` in the order in which their completions were accepted. ``lnk_done_err`` is set when the line was staged with a tag mismatch, or when the tag word read back fails its check bits. When the link takes a done response, the entry becomes NOTIFIED. The link must acknowledge each done response it has taken, with its entry on ``lnk_ack_*``, no earlier than the cycle after taking it. An acknowledge for an entry in NOTIFIED frees the entry and returns one credit. Acknowledges while ``lnk_online`` is low are ignored and not counted. An acknowledge for an entry in any other state, or for an index at or above ``ENTRIES_PER_BANK``, is dropped and counted in ``ACK_ERRORS``.

Events that meet
----------------

Requests reach an entry through separate queues, so two events at the ports in one cycle can reach an entry in either order. The table gives the outcome wherever two events can meet on one entry, SRAM or register.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - drain and completion of one entry, at the ports in one cycle or in flight together
     - order free. If the drain reaches the entry first it is served normally, and the completion is then accepted. If the completion reaches it first, the drain gets the error response. The controller avoids this by sending a completion only after the responses of every drain it has sent for that entry.
   * - drain of an entry and the fill of its line, possible only as an error (before the staged notice)
     - the error response if the drain reaches the entry before the line's mask and tag are written, and the whole line after
   * - two drains of one entry, back to back
     - both are served, with equal data
   * - completion and acknowledge of one entry
     - cannot meet in a legal sequence. An early acknowledge is dropped as an error.
   * - done response taken and its acknowledge in the next cycle
     - the acknowledge is accepted. The buffer applies the done handshake to the entry before any acknowledge sent after it.
   * - acknowledge that frees an entry, and beat 0 of a new line
     - order free. The freed entry can be taken by any line whose beat 0 is accepted after the credit for it has been returned.
   * - ingest and drain in one bank at full rate
     - both run at one beat per cycle, because the SRAMs are scheduled into fixed slots (specification, Banks and SRAM slots)
   * - register write and the core logic that uses the register, in one cycle
     - the new value is used from the cycle after the write
   * - register write to a counter and an event that counts, in one cycle
     - the write wins, and the counter reads 0
   * - register access during a core reset
     - the access ends with ``reg_err`` = 1 and has no effect

Registers
---------

The register port uses ``reg_clk``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is high for one cycle. ``reg_rdata`` and ``reg_err`` are valid in that cycle and hold their values until the next ``reg_ack`` or register port reset. The master lowers ``reg_req`` in the next cycle and may raise it again one cycle later. ``reg_ack`` comes in the sixth ``reg_clk`` cycle counting the one in which ``reg_req`` rises, so back-to-back accesses take seven cycles each. A write to a read-only register ends without error and changes nothing, and a write to a register ignores the bits of ``reg_wdata`` above its fields. An access to a register number not in the table ends with ``reg_err`` = 1, with ``reg_rdata`` = 0. Register fields are on the core clock and keep their values through a register port reset.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - see fields
     - [31:16] 0x5753, [15:9] 0, [8:0] ``ENTRIES_PER_BANK``
   * - 0x01
     - ``THROTTLE``
     - RW
     - 16
     - [15:0] cycles between credits while over temperature
   * - 0x02
     - ``SAMPLE_INTERVAL``
     - RW
     - 1024
     - [15:0] cycles between sensor samples; 0 stops sampling
   * - 0x03
     - ``TEMP_LIMIT``
     - RW
     - 0xC00
     - [11:0] over-temperature threshold
   * - 0x04
     - ``SENSOR``
     - RO
     - 0
     - [11:0] last temperature code, [19:12] last droop count, [20] over temperature, [31] a reading has been taken since reset
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - [10:0] entries free, [16] ``lnk_online``
   * - 0x06
     - ``DRAIN_ERRORS``
     - RO, write clears
     - 0
     - [15:0] drains of an entry in the wrong state, saturating
   * - 0x07
     - ``COMPLETION_ERRORS``
     - RO, write clears
     - 0
     - [15:0] completions dropped, saturating
   * - 0x08
     - ``ACK_ERRORS``
     - RO, write clears
     - 0
     - [15:0] acknowledges dropped, saturating
   * - 0x09
     - ``TAG_ERRORS``
     - RO, write clears
     - 0
     - [15:0] lines staged with a tag mismatch, saturating

Bits outside the fields read 0.

The sensor is sampled every ``SAMPLE_INTERVAL`` cycles. The interval starts when the spine leaves reset, so with the sensor's 8-cycle answer the first reading reaches ``SENSOR`` ``SAMPLE_INTERVAL`` + 10 cycles after the online outputs rise. Each reading updates ``SENSOR``. The over-temperature flag is set by a reading whose temperature code is at or above ``TEMP_LIMIT`` and cleared by one below it. While it is set, a credit goes out only once ``THROTTLE`` cycles (0 acts as 1) have passed since the last credit, even one returned before the flag was set, so owed credits go out exactly ``THROTTLE`` apart. Credits go out one a cycle again as soon as the flag clears.

``STATUS`` entries free counts entries that are FREE and not reserved for a line in flight. For a beat 0 taken in cycle 0 the count is one lower from cycle 2. It rises again in the cycle in which the credit for the freeing acknowledge is returned, provided that credit is not held back by earlier credits or by the throttle.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. ``rst_n`` is synchronized into ``clk`` and applied synchronously, so ``clk`` must run while it is low. ``reg_rst_n`` resets the register port as soon as it falls, and the port comes out of reset on ``reg_clk`` while the core end of the port is reset on ``clk``, so both clocks must run after ``reg_rst_n`` rises. At power-up, when every register starts unknown, ``rst_n`` must be held low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles. After that, a pulse of any length resets the core fully.

A core reset (``rst_n`` alone) discards every line and every request in flight, cuts any response in flight, clears the credit count and the core registers, and restarts the credit return. ``lnk_online`` and ``mc_online`` fall within 3 cycles of ``rst_n`` falling, and ``lnk_wr_ready``, ``mc_drn_ready`` and ``mc_cmp_ready`` fall with them. ``lnk_crd_valid`` is low while ``lnk_online`` is low. A coded beat, staged notice or done response can still be offered in the two cycles after the online outputs fall, and the partners ignore it. From then until the online outputs rise, ``mc_rsp_valid``, ``mc_stg_valid`` and ``lnk_done_valid`` are low. The core stays in reset for at least 16 cycles for any pulse on ``rst_n`` that spans a rising ``clk`` edge (a shorter one can be missed, since it is sampled), and the readies and the online outputs rise together once the whole core, banks included, is out of reset. For a pulse of any length they are set at the 20th rising ``clk`` edge after the first edge at which ``rst_n`` is high. A transfer offered in the first cycle that the ready is high is taken. While ``lnk_online`` is low the link must drop all its credits, withdraw a beat it is offering, abandon any line that is part-way sent (the next line starts at beat 0), and discard every done response and acknowledge it holds. While ``mc_online`` is low the controller must drop every staged entry it knows of, withdraw a drain beat it is offering, abandon a drain whose beat 0 was taken, drop every drain and completion it has not sent, discard a coded beat 0 whose beat 1 has not come, and ignore ``mc_rsp_*``. The register port is not affected: an access during a core reset ends with ``reg_err`` = 1 and no effect.

A register port reset (``reg_rst_n`` alone) leaves core traffic and the core registers alone. A pulse of 1 ns or more resets the port whatever its phase, so a pulse between two ``reg_clk`` edges acts too. ``reg_ack`` falls as soon as ``reg_rst_n`` falls, without waiting for a ``reg_clk`` edge, and at power-up it is unknown until ``reg_rst_n`` is low. ``reg_rdata`` and ``reg_err`` read 0 from the first rising ``reg_clk`` edge after the fall. The access in flight is cut. It may or may not have been performed, and it gets no ``reg_ack``.

The port comes out of reset at the 10th rising ``reg_clk`` edge after ``reg_rst_n`` rises. It can take an access from the 11th, when ``reg_req`` is high at the 10th and the 11th. The master may drop ``reg_req`` and raise a new request in any cycle after ``reg_rst_n`` rises, or it may hold ``reg_req`` through the pulse. In both cases that access is taken once the port's reset has ended, performed once and ended by its own ``reg_ack``. A write held through the pulse can therefore be performed twice in all, once as the cut access and once after the reset.

SEC-DED code
------------

Each 72-bit code word holds a 64-bit data word d[63:0] in bits 63 to 0 and its check bits c[7:0] in bits 71 to 64. The code is an extended Hamming code. Number the code positions 1 to 71. Check bit c[i] for i = 0 to 6 stands at position 2^i, and the data bits fill the other positions in order, d[0] at position 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9 and so on up to d[63] at 71. Then c[i] for i = 0 to 6 is the XOR of every data bit whose position has bit i set, and c[7] is the XOR of all 64 data bits and c[6:0]. An all-zero word codes to all zeros.

Line word w (bytes 8w to 8w+7) is code word w mod 4 of coded beat w div 4.

Thermal sensor
--------------

The sensor macro ``tsdm`` is sampled with a one-cycle ``sample_req`` and answers 8 cycles later with ``valid`` high for one cycle, a 12-bit temperature code and an 8-bit droop count. The 8 cycles are an estimate, taken from the sensor's behavioural model until the macro's own views come. A sample is never requested while one is in flight.
