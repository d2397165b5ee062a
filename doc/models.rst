Protocol models
===============

We check the entry protocol in two small Murphi models before the RTL is final. The message model has the link, the buffer and the memory controller exchange every message of the interface specification, with each message taken as one step. The pipeline model runs one bank cycle by cycle with its state flops, SRAM slots and registers as the specification's section Bank gives them. Both are checked exhaustively by rumur at the smallest size at which requests collide, and ``make model`` builds and runs them outside CI with a limit of five minutes each.

Message model
-------------

The model (``model/murphi/wsb_messages.m``) has three agents. The link holds credits, offers beat 0 of a line when it has one, sends beat 1, takes done responses and acknowledges them in any order. The buffer treats the spine and the banks as one, with the six entry states and the queues below. The controller takes staged notices, drains the entries it holds (again if it likes, to model a retry), checks each coded response against the notice, writes DRAM from responses without an error and then sends the completion.

A message that its receiver's state does not expect stops the check with an error. A drain of an entry that is neither STAGED nor DRAINED, a beat 1 with no beat 0 before it and a second notice for an entry the controller already holds are all errors, so with partners that keep their rules none of ``DRAIN_ERRORS``, ``COMPLETION_ERRORS`` and ``ACK_ERRORS`` can ever count.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Order
     - Places in the model
     - Places in the design
   * - staged notices
     - queue, line order
     - 2, reserved from beat 0
     - 16
   * - drain requests and coded beats
     - queue, request order
     - 2 drains in flight
     - set by the controller
   * - completions
     - queue
     - 1
     - 8
   * - done responses
     - queue, completion order
     - 2, promised when a completion issues
     - set by the spine
   * - acknowledges
     - unordered
     - one per entry
     - one per entry
   * - credits
     - count
     - 3 owed at most
     - 1,024

A core reset is one step. It clears the buffer, lowers ``lnk_online`` and ``mc_online``, and makes the partners drop what the interface specification (section Resets) tells them to drop, together with the transfers they were offering. The spine then leaves reset before the banks, and online rises after both. Each run has at most one core reset, which reaches every state of a run without one and every state that a reset at any point leaves behind.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - every entry that is not FREE has exactly one owner, among the line in ingest, the notice queue, the controller, the completion queue, the done queue and the link's acknowledge
   * - one line per entry
     - both halves and the tag of a staged entry come from one line, and an entry is taken only while FREE
   * - data
     - both coded beats of a drain carry the line of the staged notice for that entry, and the error flag of the notice
   * - DRAM writes
     - no beat with ``mc_rsp_err`` is written, and no entry is freed before its line was written unless it has a tag mismatch
   * - order
     - notices reach the controller in the order in which beat 0 was taken, and done responses reach the link in the order in which completions were accepted
   * - credits
     - link credits, a beat 0 on offer, credits owed and lines held never exceed the entries, and equal them while online is high
   * - deadlock
     - from every state a state can be reached with online high, every entry FREE and every credit back at the link (a rumur liveness property)

The model leaves out the register port, the sensor and the credit throttle, which only delays credits. It has one bank, so the bank choice is not exercised. Tag words that fail their check bits are not modelled, so a done response is in error only for a tag mismatch. Partners that break their rules, and more than one reset in a run, are left to the bench. We use three entries rather than two because with two entries and fewer notice places than entries only one notice can ever wait, and the order checks would have nothing to order.

Bank pipeline model
-------------------

The model (``model/murphi/wsb_bank_pipeline.m``) fires one rule per ``clk`` cycle. The rule chooses the inputs held in the bank input registers in that cycle, within the spine's guarantees, and computes every register and SRAM of the bank for the next cycle from the present one. These are the tables it holds:

- the state flops and mismatch flags of every entry, and the lowest FREE entry found from the next state;
- the four SRAM groups (group A, group B, mask and tag) with their read data, on the slots of the phase bit;
- the ingest holding register, the fill index and the cycle-2 mask and tag write;
- the drain read stage with its row, error and bad flags, the drain mask register, the old data register, and the merge register;
- the completion's tag read and the tag result register;
- done-taken and acknowledge events, the acknowledge result, and the spine's free count, which rises on that result.

The spine may send drains, completions and acknowledges for any row in any cycle its slots allow, including rows of entries in the wrong state and a row at or above ``ENTRIES_PER_BANK``, because it passes the partners' requests on unchecked. A done-taken event comes only for an entry whose tag result has left the bank. There are no stalls or bypasses in the bank, and the spine's phase skid appears only through the guarantees.

Each line carries an identity in its data, mask and tag words. SRAM read data stays valid until the next access of that SRAM and becomes undefined at a write. The rows of an entry freed by an acknowledge are forgotten, so any word of an older line that reaches an output reads as undefined and fails the check.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - Check
   * - SRAM slots
     - no SRAM sees two accesses in one cycle
   * - allocation
     - beat 0 is always given an entry, and only a FREE one
   * - events that meet
     - at most one event changes an entry's state in a cycle
   * - staged notice
     - carries its own entry's tag and mismatch flag (R2)
   * - coded beats
     - data and mask halves of both beats belong to the drained entry's line, and the error flag is the line's mismatch flag (R1), and a drain of an entry in the wrong state returns its error
   * - old data
     - each merge uses the old data of its own drain beat
   * - tag result
     - an accepted completion reads its own entry's tag word
   * - free count
     - the spine's free count plus a pending acknowledge result equals the FREE entries

The model leaves out resets, the full-line flag, the byte values of data and mask, the SEC-DED codes and the tag check bits. The ``drn_bad`` and ``ack_err`` pulses are not checked, and the staged notice and coded beats are checked as their output registers are loaded, one cycle before they are seen at the pins. The checks do catch the design review's cases. With the drain mask register taken out, beat 1 merged with the mask SRAM's read data finds R1 within 528 states, and a mask write taken from the bank input when it holds the next line's beat 0 finds R2 within 3,459 states.

Size and run time
-----------------

Figures are from ``make model`` with rumur 2025.02.02 on a 15-thread host.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - message
     - 3 entries, 1 bank, 3 credits, 2 notice places, 1 completion place, 2 done places, 2 drains in flight, 1 reset
     - 183,488
     - 714,222
     - 3 s
   * - bank pipeline
     - 2 entries, 3 SRAM rows
     - 65,602
     - 2,798,128
     - 6 s

The pipeline model with 3 entries and 4 rows took 279 s for 1,489,141 states, too close to the limit, so it stays at 2 entries. Idle fields (empty queue places, pipeline registers between uses, the holding register between lines, rows of a freed entry) are left undefined to keep the state count down.

Rules the models fix
--------------------

The models could only be written once the following rules were settled. Each is a rule the specification must state.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``lnk_crd_valid`` is low while ``lnk_online`` is low. The credit return after a reset starts once ``lnk_online`` is high, and the link counts a credit only in a cycle where ``lnk_online`` is high.
     - The link drops every credit it sees while online is low (case C1).
   * - While its online output is low, a partner withdraws every transfer it is offering. The link withdraws a waiting beat 0, and the controller abandons a drain whose beat 0 was taken and discards a coded beat 0 whose beat 1 has not come. The rule that a valid is held until its transfer applies only while online is high.
     - Cases C2, C3 and C4.
   * - The controller drains an entry staged with ``mc_stg_err`` like any other, writes nothing to DRAM, and then sends its completion.
     - Otherwise the entry is never freed (case C5).
   * - A completion issues to its bank only while the done queue can promise a place to its tag result. The place is given back when the done response is taken or the bank drops the completion.
     - The done queue is smaller than the entry count, so a stalled ``lnk_done_ready`` must back up into ``mc_cmp_ready`` rather than overflow the queue.
   * - A staged notice place is reserved from the acceptance of beat 0 until the controller takes the notice.
     - A line staged without a place would have no room for its notice.
   * - The done-taken event and the acknowledge reach the bank through paths of equal length.
     - An acknowledge sent in the cycle after the done handshake then always finds the entry NOTIFIED.
   * - The old data of each drain beat is held for one cycle in the bank, and the row, bad flag and error flag of beat 0 are kept for beat 1.
     - The SRAM read data meets the merge one cycle after the beat is in the bank input register, and ``drn_index`` is read on beat 0 only.
   * - Every event on an entry reads the state at the start of the cycle. The only two events that can change one entry's state in the same cycle are a drain and a completion of a DRAINED entry. The drain is served and changes nothing, and the entry becomes COMPLETE. A drain and a completion of a STAGED entry in one cycle give DRAINED, with the completion dropped.
     - This is the order-free case of the interface specification, section Events that meet, at the bank.
   * - Nothing may use an SRAM's read data after a write to that SRAM.
     - The read data after a write is not defined by the macro model.

The specification finds the lowest FREE entry from the next state. The pipeline model also passes with the entry found from the present state, one cycle behind (132,622 states), because beat 0 comes only in even cycles and the spine counts a freed entry only from the acknowledge result. The specification should state which of the two the bank uses.

Counterexamples
---------------

The message model found five cases against the interface specification as it stands. Each was settled by the rule above, and the model passes with it. The pipeline model found none.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Bench test
   * - C1
     - After a reset the spine leaves reset before the banks and returns a credit while ``lnk_online`` is still low. The link drops it, and once online rises it ends with 2 credits for 3 entries.
     - A core reset with an idle link, in which ``lnk_crd_valid`` is never high while ``lnk_online`` is low and the link counts exactly 1,024 credits after it rises.
   * - C2
     - The link spends a credit on beat 0 and offers it while ``lnk_wr_ready`` is low, and a core reset comes. Holding the beat through the reset, it would be taken once online rises, with no credit for it beside the 3 returned, so credits and lines held exceed the entries.
     - A core reset while beat 0 waits at a low ``lnk_wr_ready`` (staged notice queue full), after which the link's credits and lines held add up to exactly 1,024.
   * - C3
     - Entry 0 is staged and the controller has drain beat 0 taken. A core reset comes, and the controller holds beat 1 at its port through it. Once online rises, that beat 1 is the first drain beat the buffer sees.
     - A core reset in the cycle after drain beat 0 is taken, after which the first drain starts with beat 0 and returns its own entry's data.
   * - C4
     - The controller has coded beat 0 of a drain when a core reset cuts beat 1. It keeps beat 0, and after the reset the next response's beat 0 arrives while it waits for a beat 1.
     - A core reset between coded beat 0 and coded beat 1, after which no coded beat 1 leaves before a new coded beat 0.
   * - C5
     - A line with different tags on its beats is staged with ``mc_stg_err`` and drained with ``mc_rsp_err``. A controller that completes an entry only after its DRAM write never completes it, so the entry and its credit are lost (the liveness check fails).
     - A line with mismatched tags that is drained, completed without a DRAM write and acknowledged, after which ``lnk_done_err`` has been seen and the entry's credit comes back.

Running
-------

``make model`` turns each ``.m`` file into C with rumur, compiles it with ``cc -O2 -mcx16``, and runs each verifier under ``timeout`` with its output in ``build/model``. A verifier exits with an error status on the first failed check, and a run past the limit is killed, so either fails the target and prints the end of the log, which holds the trace.

Drain issue at a core reset
---------------------------

The register ``old_load`` of the drain issue decides whether the drain input register takes old data while the port is not ready. With ``old_load`` stuck at 1 every bench run passes, so we prove that no port can see it. ``model/formal/old_load.sh`` builds a miter of the drain issue as written and with ``old_load`` stuck, both beside the reset controller, and SymbiYosys proves that everything a bank or the return mux reads is equal in every cycle. Every old data bit takes the same path, so the proof keeps 4 of the 256 bits and runs in about 30 s. That a bank uses old data only with ``drn_valid`` set comes from reading the bank's drain logic, not from the proof. The same script fails with ``old_load`` stuck at 0, and it fails when the drain issue is cut off from the core reset. The landing tests run it.
