Own checks and their planted faults
===================================

The project's own scripts cover what sign-off does not judge. Each was run
once on a bad input and failed, as listed here. ``make signoff`` runs all of
them after the two sign-off runs (``scripts/sign_off.py``).

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input and what it printed
   * - Flat timing across both levels, SS and FF, both modes, hop skew
     - ``scripts/flat_timing.py``
     - ``tests/faults/flat_timing_bank_spef_dropped.patch`` leaves out the
       parasitics of ``u_bank3``. On the placed top with an estimated SPEF
       the script printed ``spef_unannotated_drivers 17540 FAIL (wanted 0)``
       and ``flat timing: FAIL (42 problems ...)``, against 0 unannotated
       drivers without the patch. A missing top SPEF also failed
       (``missing .../SS.spef``).
   * - Split of every hop at the bank pins, outside and inside slack, setup
       at SS and hold at FF
     - ``scripts/flat_budgets.py``
     - The layouts of release 1.0, rebuilt from ``099fc5a`` (the top routed
       before its ECO, sign-off's extraction of both levels, run
       ``top10-budgets``). It printed twelve lines such as ``budget miss:
       slow: ingest in out_setup -142.7 ps at u_bank1/ing_mask[0]`` and
       ``budget miss: fast: reset in out_hold -13.5 ps at u_bank3/rst_n``,
       then ``flat_budgets: FAIL, 12 split slacks below 0``, and exited 1.
       Since each port's budget comes from the bank's constraints for the
       mode, the shift mode was run once more on the layouts of
       ``clean-1.1c`` with the bank's earlier shift constraints, which held
       ``scan_en`` at 1 (``--bank-sdc``, the file as it stood at
       ``67e4659``). It printed ``budget miss: slow: u_bank0/scan_en is held
       constant by the bank's constraints but switches in flat timing`` for
       each bank at each corner, beside the three data hop misses, and
       exited 1 (``build/flat/budgets-old-shift-sdc``).
   * - Chain inputs reach only scan inputs of flops whose scan enable is
       ``scan_en`` through buffers (the proof behind the chains' functional
       setup exception)
     - ``scripts/check_scan_paths.py``
     - The bank's netlist after its tree stage (written from ``4_cts.odb``
       of this run's build), edited twice at the first flop of chain 0,
       ``drain.rsp_data[18]$_DFF_P_``. With its ``SE`` on its own ``D`` net
       the script printed ``problem: drain.rsp_data[18]$_DFF_P_: SE comes
       from ~drain.merge_data[18]$_DFF_P_ (SDFHx1_ASAP7_75t_R), not from
       scan_en through buffers``; with ``D`` and ``SI`` swapped it printed
       ``problem: scan_in[0] reaches drain.rsp_data[18]$_DFF_P_ D
       (SDFHx1_ASAP7_75t_R), which is not a scan input``. Both ended in
       ``check_scan_paths: FAIL`` and exited 1; the netlist as written
       passed.
   * - Idle standard-cell power against full load
     - ``scripts/idle_power/idle_power.py``
     - ``tests/faults/idle_power_gates_open.patch`` makes every clock gate
       of the gate-level run pass the clock. Idle rose to 65.2% of full load
       and the script printed ``IDLE POWER FAIL: idle power is 65.2% of full
       load, above 15%``. Without the patch the same inputs gave 10.9%.
   * - SLVT share
     - ``scripts/slvt_share.py``
     - ``tests/cases/slvt_heavy.v``, a two-level netlist with 9 SLVT cells
       of 19, gave ``SLVT SHARE FAIL: 47.4% SLVT cells, above 28%``. A
       missing file, a netlist cut off inside a module and the top without
       the bank's netlist failed too.
   * - Scan shift through every chain
     - ``scripts/scan_shift.py``
     - planted faults in ``tests/faults`` (a tied, misrouted or disabled
       chain), kept from the first pass
   * - Four-state reset check
     - ``tests/xcheck/run.sh``
     - ``tests/faults/xcheck_unreset_online.patch``, a sign-off ``[[fault]]``
   * - Every port of ``wsb_top`` cycle by cycle against release 1.0
     - ``tests/lockstep/run.py``
     - ``tests/faults/lockstep_bank3_old_bits_swapped.patch`` gives bank 3
       bits 0 and 1 of ``mc_drn_old`` swapped. Each of the three seeds
       printed a ``MISMATCH`` on ``mc_rsp_data`` (seed 1 at cycle 73) and
       the script exited 1 with ``lockstep: FAIL, 0 of 3 seeds``. A commit
       that does not exist and a seed past its time limit also exited 1.
       The landing tests run the check.
   * - Bank data held at zero while ``rsp_valid`` is low (assertion in
       ``wsb_return_mux``)
     - the bench and the lockstep, which build it
     - ``tests/faults/return_mux_bank_data_leak.patch`` drops the ``keep``
       qualification of the bank's byte merge. Every bench run failed at
       10 ns with ``wsb_return_mux: bank 0 drives rsp_data while rsp_valid
       is low``, the lockstep with the patch printed ``lockstep: FAIL, 0 of
       1 seeds``, and sign-off's fault run (``--only faults``) caught it in
       ``bench:run/test=workload``. It is a sign-off ``[[fault]]``.
   * - Floorplan, utilization, channels, pins, chains, layers
     - ``scripts/check_floorplan.py``, ``scripts/check_top_floorplan.py``
     - kept from the first pass
   * - The top's timing model against flat timing at its ports
     - ``scripts/check_top_model.py`` (``make handoff``)
     - ``tests/cases/top_model/run.sh``: the FF excerpt with the rise hold of
       ``lnk_done_ready`` cut by 10 ps printed ``FAIL fast: hold
       lnk_done_ready clk rise rise: model 207.4 ps, flat 217.4 ps,
       difference -10.0 ps`` and exited 1; a missing file, an unparsed
       Liberty line, an unparsed flat line and flat figures cut short each
       exited 1. The landing tests run the case.
   * - ``old_load`` of the drain issue stuck at 1 changes nothing a port sees
     - ``model/formal/old_load.sh``
     - the same proof with ``old_load`` stuck at 0 fails (``old_load: FAIL,
       stuck at 0``), and so does a drain issue cut off from the core reset.
       The landing tests run the proof.

Only the four-state check, the sensor views and the bank data assertion have
a ``[[fault]]`` entry in sign-off, which runs them in ``make signoff`` and
``make release`` but not in the landing tests. The flat timing and idle power faults need a clean copy that
passes, so each can join the ``[[fault]]`` list once its check passes on the
routed top.

Notes on the method
-------------------

Flat timing reads each level's netlist and its extracted SPEF from the two
sign-off output folders, the top's SPEF first and then each bank's with
``read_spef -path``. It runs each corner and mode in an OpenSTA session of
its own. The SRAMs have only a typical view, so the script gives them the
10% derate that the bank's constraints give them. In shift mode the script
leaves ``scan_en`` free, because OpenSTA passes no clock edge through an ICG
whose SE is held at 1, and the banks would lose their clock. Every path is
then timed at the shift period. The port budgets use the mean clock arrival
of every register of the flat design, where the top's own sign-off leaves
the banks out.

The hop skew is the clock arrival of each register that a bank pin's paths
end on, less that of each register they start from, for every bank pin but
the clock. Arrivals are the mean of early and late at SS.

Idle power simulates the workload run at gate level with Verilator, both
netlists and the SRAM and sensor models, and dumps the full-load and idle
windows that the run prints. OpenSTA then reports standard-cell power at SS
for each window. At least 95% of the standard cells' pins must take their
activity from the dumps. The simulation has no delays, so glitches are not
counted, and OpenSTA passes no activity out of the SRAMs, so the 3,341 pins
that they and the sensor drive count as idle.
