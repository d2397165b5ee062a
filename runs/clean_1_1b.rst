Register port reset and shift constraints, clean run
======================================================

Two faults were mended on ``main`` and both levels were built again from an
empty build folder. The register port let an aborted access's ``reg_ack``
out after a short ``reg_rst_n`` pulse, and the top's shift constraints held
``scan_en`` at 1, which stops every clock gate's edge in OpenSTA and left
the banks and about 3,400 gated spine registers untimed in shift mode. The
run is called ``clean-1.1b``. It is ``make signoff`` in a new checkout of
``main`` at ``8665497`` on this machine (15 cores), with ``build/`` a link to
an empty folder under ``/var/cache``. Later commits changed the bench, the
lockstep harness, the documents, the top's sign-off configuration and the
top's ECO script, so the ECO stage was run again in the same build
(``clean-1.1b-eco2`` and ``clean-1.1b-eco3``) and the sign-off steps after it
were run on the final commit. The RTL, the constraints and every layout
stage before the ECO are those of ``8665497``.

Changes
-------

RTL. ``wsb_reg_port`` takes ``reg_rst_n`` through ``wsb_reset_sync``, whose
two flops ``reg_rst_n`` clears at once and which releases on the second
``reg_clk`` edge. Its output resets ``port_reset``, ``reset_count``,
``core_end_hold``, ``request`` and ``reg_ack`` asynchronously, so
``reg_ack`` falls with ``reg_rst_n`` and no control register samples the
fall as data. The ten flops are DFFASRHQNx1, which has no scan twin, so they
leave chain 19. Design review P17 to P21 hold the review of the change.

Constraints. ``flow/wsb_top/shift.sdc`` leaves ``scan_en`` free and times it
against ``reg_clk`` too, with a one-shift-period bound and no hold check into
the other clock's flops. Flat timing reads it unchanged. The crossing
entries of the top's sign-off hold in both modes, since shift mode now sees
the functional crossings.

Bench and lockstep. The register port reset run (``+test=reg_reset,reg_reset_abort``,
seed 9) cuts a write with a pulse across each edge from the take to the
answer, at several phases and between edges. It failed on the port before
the repair (125 errors) and passes on it. The lockstep against release 1.0
excuses only the register port's answer from the fall of ``reg_rst_n`` to
the second ``reg_clk`` edge after it.

Early checks
------------

On the top's floorplan database of this run, before any layout decision
depended on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only crossings`` with the crossing entries limited to ``func``
     - FAIL, ``unlisted/shift``: 1,260 crossings with no entry (the functional ones, seen in shift mode once ``scan_en`` is free)
   * - the same with the entries in both modes
     - PASS, 10 of 10 items; the reset scheme accepts ``reg_rst_n`` at both clears of ``u_regs.u_port.u_reset_sync``
   * - ``signoff run --early`` on the floorplan database
     - PASS: sdc 21 of 21, exceptions 3 of 3, constrained 19 of 19

Bank
----

The bank was built to GDS and views in 17 minutes. Its sign-off (run
``wsb_bank``, with the final bench) gave SIGNOFF PASS, 28 passed: setup
+17.9 ps at SS, hold +4.9 ps at FF, 14,023 cells synthesized. Scan shift
passed through its 4 chains of 660 flops, and the floorplan check passed.

Top
---

.. list-table:: Top timing, worst slack in ps (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Note
   * - tree, after repair
     - +6.2
     - +9.0
     - hop registers 587.1 to 620.0 ps at SS, banks 593.7 to 597.2, staged queue gate 501.8
   * - global route
     - -20.5
     - -43.6
     - hold is left to the ECO (margin -100 ps at this stage)
   * - routed, extracted (``clean-1.1b-final``)
     - -79.4
     - -55.4
     - detailed route 25.9 minutes
   * - ECO with the extracted clock balance (``clean-1.1b-eco``)
     - -162.7
     - -144.6
     - banks 86 to 96 ps late once extracted
   * - ECO without it (``clean-1.1b-eco4``), the flow's extraction
     - -82.1
     - -13.6
     - hop registers 584.1 to 688.3 ps at SS, banks 580.2 to 612.7
   * - the same, sign-off's extraction (``wsb_top``)
     - -82.1
     - +2.9
     - shift mode: setup +151.2 at SS, hold +2.9 at FF

Setup before the ECO. 124 endpoints miss at SS, 106 of them from the return
mux's north notice registers into the staged notice queue:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst, ps
   * - ``u_return_mux.notice_index_north`` to ``u_staged_queue.u_queue.store``
     - 38
     - -79.4
   * - ``u_return_mux.notice_tag_north`` to ``u_staged_queue.u_queue.store``
     - 41
     - -22.0
   * - ``u_return_mux.notice_valid_north`` to ``u_regs.u_core.g_counter``
     - 7
     - -21.3
   * - ``u_return_mux.notice_valid_north`` to ``u_staged_queue.u_queue.store``
     - 22
     - -6.9
   * - 13 other pairs
     - 16
     - -14.7 to -0.5

The notice registers are hop registers beside the north banks' pins, and
their leaves come late (hop registers 582.2 to 686.4 ps at SS, mean 636.6),
while the staged queue's gated store is clocked at 511.1 ps. The worst path spends 678 ps from the register's clock pin to the
store's data pin at global route, through eight buffers and three gates,
and loses about 125 ps to the skew once extracted. The tree stage already had the staged
queue's gate 96 ps ahead of the hop registers, because the tree builder
gives a gate with 420 registers a shallower tree than the free spine, and
repair at that stage covered it with sizing that extraction then took back.

First ECO. The ECO trimmed the hop leaves to the latest less 5 ps (432
BUFx2), put buffers ahead of the banks at the root until their mean was
within 3.5 ps of the spine's hop registers by its estimate, padded 722
capture registers with 1,459 BUFx2, and added 3,600 hold buffers. Once
extracted, the banks' port registers came at 730.4 to 753.1 ps, 86 to 96 ps
after the spine's hop registers (mean 646.5), so the chain ports, which
run straight from the top's pins to the banks, missed setup by 162.7 ps
(``u_bank0`` to ``scan_out[1]``) and hold by 144.6 ps (``scan_in[7]`` into
``u_bank1``). The balance judged each new buffer with the wires as
extracted, so its new nets had no parasitics and the loads it took over kept
their wires on the old net, and about half of each buffer's delay went
unseen. The fix takes the extracted balance, the leaf trim and the capture
pads out of the ECO (``flow/wsb_top/eco.tcl``), and the tree stage's
balance stands. The version that balanced in the ECO runs at ``2d20dad``.

Second ECO. Without the balance, the ECO's sizing and threshold swaps took
setup from -79.4 to -21.3 ps by its estimate (289 cells), hold repair added
2,699 buffers, and 10,940 nets went back to the router. It stopped with
``DRT-1231`` at ``u_ingest_steer.u_skid.skid_data[189]$_DFF_P_/SI`` in its
third iteration, 18 minutes in, although every new cell kept a free site on
each side. The ECO now destroys the wires of every net within 2 um of such
a pin's cell and routes again, up to three times.

Third and fourth ECO. The third stopped at once on the retry, because it
looked the pin up with the database's escapes stripped (FLW-0969). The
fourth (``clean-1.1b-eco4``) met ``DRT-1231`` at the same pin, destroyed the
wires of 99 nets around it, routed again with no violation, and wrote the
ECO variant's GDS. Sign-off's worst setup path on it runs from
``u_drain_issue.u_skid.skid_valid`` into ``u_bank_gate2.hold_count``. Which
of the 51 missing endpoints are still the staged queue's was not listed.

Sign-off
--------

``wsb_top`` gave SIGNOFF FAIL, 26 passed, on ``clean-1.1b-eco4``. Every
check of function, logic, layout and decks passed (bench, gate-level runs,
mutants 27 of 30 and 20 of 20, equivalence, crossings in both modes, DRC,
LVS, routing). Shift mode meets every slack item: setup +151.2 ps at SS and
hold +2.9 ps at FF, with the banks and all 4,880 registers clocked. Four
checks fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Limit
   * - slack, ``setup/func/SS``
     - -82.1 ps, 51 of 12,175 endpoints (``u_drain_issue.u_skid.skid_valid`` to ``u_bank_gate2.hold_count[2]``)
     - 0
   * - clocks, ``port_skew/func`` at SS, TT and FF
     - 72.5 ps at SS, 468 of 993 port registers
     - 44.4 ps
   * - clocks, ``slew`` at TT, both modes
     - 249.2 ps on 12 of 4,880 clock pins (``u_return_mux.return_rsp_data_north[224]``)
     - 60 ps
   * - electrical, ``slew`` at SS and TT, both modes
     - 387 ps on 5 pins (``place12818/A``)
     - 320 ps
   * - ir, ``drop/VSS``
     - 2.12% (13.4 mV at ``clkbuf_0_clk_regs``)
     - 1.5%

The clock slew, data slew and VSS drop were not diagnosed in this session.
The own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``build/flat/signoff``)
     - FAIL: functional setup -82.1 ps at SS (51 endpoints) and hop skew 116.7 ps over 4,044 pairs against 40; hold met in both modes, shift setup met, sensor pins met (``sample_req`` setup +263.4 ps and hold +249.0 ps at SS)
   * - hop budgets (``build/flat/signoff-budgets``)
     - FAIL, 7 split slacks below 0: outside setup -21.7 ps on drain in (ingest +90.5, against -141.4 on 1.0); outside hold -3.6 ps on ingest and -0.7 ps on completion out; flat slack positive in every group
   * - hop budgets in shift
     - FAIL, 7 split slacks below 0, outside hold as low as -6.4 ps
   * - scan shift
     - PASS, 20 chains; chain 19 has 52 flops, since the port's ten new flops have no scan twin
   * - top floorplan check, top hop report, SLVT share, idle power
     - PASS
   * - hand-off views with the top model check
     - FAIL at first: the model session lacked ``WSB_ROOT``, which the flow's part of the functional SDC reads (since ``28a59e6``). With it set and the flow's extra hold margins taken back in ``flow/lib/top_views.tcl``, ``make handoff`` passed and the model check passed (scan inputs' setup +25.6 ps pessimistic, as before).

Landing checks
--------------

``tests/run_tests.py`` at 4 threads in a separate checkout: on ``644b299``
the sensor views, four-state check, lockstep (3 seeds of 200,000 cycles, 22
to 27 register port resets each, no other port differing), top model check,
``old_load`` proof, bank flow to global placement, bank scan shift and top
synthesis passed, and both benches failed three times in ``reg_reset`` on
the new monitor: the fall of ``reg_rst_n`` withdraws a ``reg_ack`` put out
just before it, and the monitor had not allowed the withdrawn answer's data
to show at the next edge. With that allowed (``c8d2065``) the top's lock,
design, bench (all twelve runs), mutants (27 of 30 and 20 of 20, the three
survivors of the README) and coverage (836 of 836 lines, 329 of 329
branches) passed, and so did the bank's lock, design and bench.

Not run
-------

``make release`` was not run, since the top is not signed off. The clock
slew, data slew and VSS drop misses were not diagnosed. The run's steps
after the ECO ran from ``scripts/sign_off.py`` with its step names, on the
ECO database that ``make top-eco`` built in the same folder, not from one
uninterrupted ``make signoff``. Nothing in this run was simulated on the
top's netlist beyond sign-off's gate-level runs.
