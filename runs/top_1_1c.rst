Top clock balance, grid near the sensor and ECO repairs
=========================================================

Run ``top-1.1c`` lays out the top again after the misses of ``clean-1.1b``
(``runs/clean_1_1b.rst``). It is ``make top-cts``, ``make top-grt`` and
``make top-eco`` in the build folder of ``clean-1.1b`` on this machine (15
cores, the top at 8 threads), with the flow files of ``13e01cb`` up to the
timing ECO, whose later versions are named below. The bank's inputs are
unchanged since ``clean-1.1b``, so its layout and views were kept, and its
sign-off was run again (``wsb_bank``: SIGNOFF PASS, 28 passed, setup +17.9 ps
at SS, hold +4.9 ps at FF). The top was built again from synthesis, because
its functional SDC changed; synthesis, floorplan and placement gave the same
placement as ``clean-1.1b`` (the same arrivals to the tenth of a ps on the
built tree).

Causes found on ``clean-1.1b``
------------------------------

The routed and extracted top of ``clean-1.1b`` was read against the
estimates that the flow had balanced it on:

.. list-table::
   :header-rows: 1

   * - Miss
     - What was read
     - Cause
   * - setup -82.1 ps at SS, port skew 72.5 ps
     - the gated registers of the staged and done queues at 502 and 491 ps at SS on the built tree, the free spine at 527 ps, the hop registers at 598 ps; extracted, the hop registers 582 to 686 ps
     - the tree stage trimmed only the hop leaves, and balanced on a placement estimate with clock wires at M5's resistance, while the routed clock lies on M2 to M4 (7,797 um of the leaves' 11,600 um on M2). Against extraction, that estimate read the 4,818 registers 29.5 ps early on average with a standard deviation of 13.9 ps and up to 84 ps at single leaves; at M3's resistance 5.4 ps late with 11.2 ps; the global route's parasitics 46.3 ps late with 5.7 ps, the same for every group
   * - clock slew 249 ps at TT on 12 pins
     - ``u_return_mux.return_rsp_data_north[224]`` and four more registers 70 to 150 um from the BUFx12 that drove them
     - the tree builder left them on a far leaf, whose registers the leaf trim then handed to one buffer
   * - data slew 387 ps at SS on 5 pins
     - ``wire27113``, a BUFx2 that the ECO's slew repair added, drove 135 um (34.5 fF extracted)
     - the repair sizes its new buffers on estimated wires, which read the new nets light
   * - VSS drop 2.12%
     - 13.4 mV on the outermost rail south of the sensor, at ``clkbuf_0_clk_regs`` and the spine clock gates, 1.5 mV on average
     - the sensor's grid halo of 4 um stopped the core's M5 straps 22 nm short of that rail, which had no via to them across the sensor's width

Changes
-------

- ``flow/lib/top_clock.tcl``, ``flow/wsb_top/clock.tcl``: after the tree,
  registers more than 40 um from their leaf move to the nearest leaf of the
  same tree within 10 ps (the ECO's procedure, now shared); every spine
  register is then delayed to the latest leaf's mean less 5 ps, top-down
  through the tree, with BUFx2 chains ahead of nodes and leaves; then the
  banks' branches to the spine's hop registers. Clock wires are estimated at
  M3's resistance after the tree. The tree stage's repair may add buffers up
  to 40% of the instances.
- ``flow/wsb_top/grt_clock.tcl`` (new, the global route stage's first hook):
  the same balance on the global route's parasitics, with incremental
  routing, ahead of the stage's own route and repair.
- ``flow/wsb_top/pdn.tcl``: the sensor's grid halo is 3.5 um.
- ``flow/wsb_top/func.sdc``, ``flow/lib/top_views.tcl``: the flow's extra
  hold margins skip the hand-off views session, which no longer undoes them.
- ``flow/wsb_top/eco.tcl``: see the ECO below.

Top
---

.. list-table:: Clock arrival at SS, ps, and worst slack
   :header-rows: 1

   * - Stage
     - Spine groups' means
     - Hop registers
     - Banks' port registers
     - Setup at SS
     - Hold at FF
   * - tree, balanced (placement estimate)
     - 608.6 to 610.7, ungated 608.9
     - 598.6 to 624.3
     - 606.9 to 613.3
     - +19.4 (after repair)
     - +8.5 (after repair, 7,597 hold buffers)
   * - global route, before its balance
     - 643.2 to 661.3
     - 620.1 to 694.5
     - 607.0 to 627.0
     - -77.3
     - -16.0
   * - global route, balanced again
     - 677.6 to 690.8
     - 662.3 to 701.7
     - 688.5 to 690.5
     - -78.5
     - -17.1
   * - global route, repaired
     - 681.4 to 698.7
     - 671.8 to 711.1
     - 692.7 to 697.2
     - +12.8
     - -26.1 (margin -100 at this stage)
   * - routed, extracted
     - 634.5 to 651.8
     - 620.4 to 671.8
     - 637.4 to 659.2
     - -54.6
     - -23.2

The global route's figures are about 46 ps late against extraction, the same
for every group, as the study on ``clean-1.1b`` found. The balance at the
global route added 616 BUFx2 in four passes and 3 BUFx4 to each bank's
branch. Global route had no overflow. The detailed route took 26 minutes
and ended with no violation.

Timing ECO
----------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Result
   * - ``top-1.1c-eco``
     - slew and load repair with the flow's margins (157 buffers in 173 nets), 1,659 hold buffers
     - the detailed route ended with 646 violations that 64 iterations did not clear, along the spine's centre: V6 cut spacing where the new long nets ran on M7 beside the supply straps, shorts and spacing on M2 and M3. Sign-off's timing, clock, electrical and drop checks on it (``wsb_top-eco-margin``) passed port skew, clock slew, data slew and the VSS drop, and read setup -78.0 ps at SS (22 endpoints, ``u_ingest_steer.beat_data[8]`` to ``u_ingest_steer.u_skid.out_data_south[8]``, through three of the ECO's hold buffers ahead of an inverter that feeds both the skid and that path)
   * - ``top-1.1c-eco2``
     - no margins, each new slew buffer a BUFx6f at least
     - stopped during its detailed route, since the hold repair's effect on setup was known by then
   * - ``top-1.1c-eco3``
     - the same, and hold repair keeps 20 ps of setup (950 hold buffers instead of 1,656)
     - routed with no violation in 27 minutes. Sign-off ``wsb_top``: SIGNOFF FAIL, 26 passed; setup -23.2 ps at SS on 2 endpoints (``beat_data[22]`` and ``[35]`` to the south hop registers), data slew on 4 pins (``place12731/A`` 347.8 ps at SS, three loads of ``place15130`` 345 ps); port skew, clock slew and the drop passed, and failed only on their stale open-item rows; hold +5.7 ps at FF; DRC, LVS and every function check passed
   * - ``top-1.1c-eco4``
     - the same, and the driver of each pin over 90% of the slew limit two sizes up (19 drivers)
     - met ``DRT-1231`` at ``u_return_mux.mc_rsp_data[171]$_DFF_P_/SI`` after its first iteration (441 violations); the retry destroyed the wires of 60 nets around the pin and ended at the same 441 violations after 64 iterations. The retry leaves the first attempt's violating wires in place, so it can only clear a stop that comes before the router has written any. The upsizing was taken out again (``f500aee``) and the retry is not mended yet

While ``top-1.1c-eco4`` ran, ``make handoff`` of the sign-off steps started
the same ECO a second time in the same build folder, because ``handoff``
depends on ``top-eco`` and the ECO's inputs had changed; it was stopped
after 12 minutes, before it wrote anything, and the hand-off views were not
made on this run.

Threshold swaps
---------------

``flow/wsb_top/eco_vt.tcl`` (stage ``top-eco-vt``) ran on the database of
``top-1.1c-eco3``, restored from a copy taken before ``top-1.1c-eco4``
overwrote it, and the ECO variant's final report and GDS followed. Both
steps were run by ORFS's own make targets with the variant's settings, since
the build's stamps by then held ``top-1.1c-eco4``. The stage swapped 2 cells
to LVT and the flow's extracted report after it reads setup +10.8 ps at SS
and hold +5.7 ps at FF. Its first version wrote the database after
extraction, which drops the router's patch wires, and sign-off's LVS found
four M2 patches missing from the GDS; the stage now extracts in a session
of its own (``f500aee``), and the run below is on that version.

Sign-off and own checks
-----------------------

``wsb_top`` (``signoff run --record``, 8 threads): **SIGNOFF OPEN, 29
passed**, with one open item, data slew: 4 pins over 320 ps at SS, worst
``place12731/A`` 347.8 ps, and the three loads of ``place15130`` at 345 ps;
at TT 4 pins, at FF 1. Setup +7.6 ps at SS (``scan_in[1]`` to
``u_bank0/scan_in[1]``) and hold +5.7 ps at FF in functional mode, setup
+135.8 ps and hold +5.7 ps in shift mode; port skew 28.9 ps at SS against
44.4; clock slew 50.8 ps at TT against 60; drop VDD 0.88%, VSS 0.91%,
``VDD_TS`` 0.21%; DRC, LVS, bench, gate-level runs, mutants (27 of 30 and
20 of 20), coverage (836 of 836 lines, 329 of 329 branches), equivalence and
crossings pass. 37,464 cells placed.

.. list-table:: Own checks on the same layouts (bank: ``wsb_bank`` of this run)
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``build/flat/signoff``)
     - FAIL on hop skew alone: -43.3 ps over 4,044 pairs, more than 40 apart; functional setup +10.8 ps at SS and hold +5.7 ps at FF, shift mode met at both corners (setup +135.8 ps), sensor pins met (``sample_req`` setup +356.4 ps and hold +143.5 ps at SS)
   * - hop budgets (``build/flat/signoff-budgets``)
     - FAIL, 4 split slacks below 0: inside setup -23.9 ps at ``u_bank3/scan_in[0]`` and outside -14.0 ps at ``u_bank3/scan_out[2]`` at SS, inside hold -8.5 ps at ``u_bank3/ing_mask[24]`` and -3.2 ps at ``u_bank0/scan_in[2]`` at FF; flat slack positive in every group
   * - hop budgets in shift
     - FAIL, 4 split slacks below 0, among them ``scan_en``'s outside setup -5,218.5 ps against its 500 ps split, although its port has 5 ns in shift mode; not diagnosed
   * - scan shift, hop report, SLVT share, idle power
     - PASS: 20 chains; 0.0% SLVT of 102,196 cells; idle 7.7% of full load (4.73 of 61.27 mW), against 6.9% on ``clean-1.1b``
   * - top floorplan check
     - PASS, run as ``scripts/check_top_floorplan.py`` on the final database, since ``make top-check`` would have rerun the ECO (its stamps hold ``top-1.1c-eco4``)
   * - hand-off views and the top model check
     - not run on this layout

Not run
-------

``make release`` was not run, since the top is not signed off. The hand-off
views were not made. Nothing was simulated on the top's netlist beyond
sign-off's gate-level runs. The ECO was not run again after the upsizing
was taken out, so the committed flow reproduces ``top-1.1c-eco3`` only if
the ECO repeats itself at 8 threads, as it did between ``top-1.1c-eco2`` and
``top-1.1c-eco3`` up to the hold repair (1,193 endpoints, 3 slew buffers).
