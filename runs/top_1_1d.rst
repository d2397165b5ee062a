Top timing ECO: long wires, hop registers and bank branches
============================================================

Run ``top-1.1d`` runs the top's timing ECO again on the routed top of
``top-1.1c`` (``runs/top_1_1c.rst``), in the same build folder on this
machine (15 cores, the top at 8 threads). The flow's files up to the routed
top are those of ``top-1.1c``, and make kept every stage up to ``top-final``
(inputs unchanged). The bank's layout and views were kept as well, and its
sign-off was run again with each top sign-off below: SIGNOFF PASS, 28
passed, setup +17.9 ps at SS, hold +4.9 ps at FF.

Causes read on ``top-1.1c``
---------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - What was read
     - Cause
   * - data slew, 4 pins up to 347.8 ps at SS against 320
     - ``net15124`` (a BUFx5 to three loads) and ``net12726`` (a BUFx5 to ``place12731``) run 126 and 132 um on M3 (36 ohm/um in the flow's table, against 19 on M5), 34 fF. On the routed top before the ECO, 34 nets had a load over 280 ps at SS
     - the ECO's slew repair reads the nets that it creates with no parasitics (EST-0027), so it put its buffer beside the driver, ahead of the whole wire, or left the net as it was (``net15124``). ``net12726`` read 316 ps before the ECO and 348 ps once the ECO had routed it again, 12 um further west
   * - 441 route violations on ``top-1.1c-eco4``
     - the violations lay along the spine's centre (x = 95 to 125 um), at the M3 via stacks of the centre straps, and their count after the first attempt's first pass (458, and 646 on ``top-1.1c-eco``) was about where each retry stayed for 64 passes
     - the retry ran in the session that had stopped, on the wires of the first attempt. Whether those wires or the upsized drivers' congestion held the router was not separated; the ECO now routes in sessions of its own from the same globally routed database, so that question no longer arises
   * - hop skew 43.3 ps at SS (flat timing)
     - per bank, the spine's registers on the hop and the bank's port registers at SS (flat, ``build/flat`` of ``top-1.1c``): bank 2 spine 611.1 to 673.6 ps, bank 627.1 to 657.8 ps (worst pair -43.3 ps); bank 3 spine the same, bank 648.9 to 679.6 ps (worst +41.4 and -42.6 ps); banks 0 and 1 within 29.0 ps. Each bank's port registers spread over about 30 ps
     - the two latest spine registers (``u_ingest_steer.u_skid.out_data_north[64]`` and ``[269]``) sat on a late leaf, and the two earliest (``u_drain_issue.u_skid.out_data_north[84]`` and ``[94]``) were moved to an early leaf by the ECO's far-register move. Bank 3's branch ended in a BUFx8 ahead of the pin's BUFx12 and was 13.6 ps after the spine's hop mean, bank 2's in a BUFx4 and 8.2 ps before it

Changes (``flow/wsb_top/eco.tcl``, new ``flow/wsb_top/eco_route.tcl``)
------------------------------------------------------------------------

- Every net with a load over 280 ps at SS, as extracted, gets a BUFx6f
  halfway between its driver and its far loads, which it then drives: 30 of
  34 nets; the other 4 have their loads within 40 um of the driver and stay
  as they are (the worst, ``place15292/A``, at 308.6 ps).
- Spine registers on the hop more than 8 ps from the mean edge of the banks
  that they serve move to the leaf of the same tree, within 25 um, whose
  registers see the clock nearest that edge, if at least 4 ps nearer, at
  most four to a leaf: 189 of 723.
- Each bank's last branch buffer ahead of the pin (``clkmid_bankN``) is
  timed at every size from BUFx2 to BUFx12 on the extracted tree, and keeps
  the size that brings the bank's mean edge nearest the spine's hop mean.
- The detailed route runs in a session of its own on the globally routed
  database; after ``DRT-1231`` the next attempt starts from that same
  database with the wires around the named pin destroyed.

Runs
----

.. list-table:: Worst slack in ps; hop skew from flat timing at SS
   :header-rows: 1

   * - Run
     - ECO
     - Flow's extraction, setup SS / hold FF
     - Sign-off (``wsb_top``)
     - Hop skew
   * - ``top-1.1d-A``
     - long wires split, route in its own session; 6 threshold swaps after it
     - +5.1 / +4.9 before the swaps
     - run ``wsb_top_ecoA``: every check passed but the open data slew row, which failed because nothing failed under it any more; setup +7.7 ps at SS, hold +4.9 ps at FF; worst data slew 308.6 ps at SS
     - 45.7 ps (``build/flat/ecoA``)
   * - ``top-1.1d-B`` (recorded)
     - the same, and hop registers moved to nearer leaves (189); 9 swaps
     - +11.0 / +2.6
     - **SIGNOFF PASS, 30 passed**; setup +7.0 ps at SS, hold +3.8 ps at FF
     - 43.3 ps, now from ``u_done_queue.dne_index_north[7]`` to bank 3 (the spine register early)
   * - ``top-1.1d-C``
     - the same, and the bank branches resized: ``clkmid_bank0`` to ``3`` BUFx2, BUFx10, BUFx2, BUFx6f; 8 swaps
     - +10.4 / +2.4
     - SIGNOFF FAIL, 29 passed: setup -7.2 ps at SS on one endpoint, ``scan_in[0]`` to ``u_bank0/scan_in[0]``, where bank 0's branch had become a BUFx2; hold +3.6 ps at FF
     - **38.0 ps**, flat timing passed

Each ECO inserted about 945 hold buffers and rerouted about 8,400 nets; each
route ended with no violation in one attempt, with no ``DRT-1231``. The
flow's extracted report puts the spine's hop registers at 620.2 to 671.3 ps
(mean 649.7) and the banks' port registers at 641.6, 651.4, 638.9 and 661.7
ps at SS on ``top-1.1d-B``, and the banks at 644.6, 650.8, 643.5 and 656.3
ps on ``top-1.1d-C`` (``top-1.1c``: hop registers 611.1 to 673.6, banks
638.8 to 660.6). ``top-1.1d-A`` was judged on a copy of its database in a
variant folder of its own (``-D variant=ecoA``), since ``top-1.1d-B`` was
already running in the ECO's folder. ``top-1.1d-B``'s results were kept in a
copy outside the checkout while ``top-1.1d-C`` ran, and restored with their
stamps once the resize had been taken out again (``486578a``), so the
committed flow's stamps hold ``top-1.1d-B``.

``top-1.1d-C`` was the third attempt at the hop skew, after the balance of
``top-1.1c`` and the hop registers' move of ``top-1.1d-B``. It met the
target, and missed setup: the scan inputs of bank 0 were the worst setup
paths of ``top-1.1d-A`` and ``-B`` too (+7.7 and +7.0 ps), and with the
weaker buffer ahead of bank 0's pin they lost 14 ps, although that bank's
mean edge moved 5 ps later. Why a weaker buffer costs setup there was not
read. The threshold swaps after the ECO did not take the path, since the
flow's extraction read it above their 10 ps.

One trial run of the ECO failed without a result: ``eco.tcl`` was edited
while it ran, and OpenROAD reads a script a command at a time, so the
session read the new file from the old position after its route had ended
with no violation. That route's database is the one that ``top-1.1d-A``
judged, with the SDC and the steps that the session had not reached run by
hand.

Sign-off and own checks of ``top-1.1d-B``
-----------------------------------------

``wsb_top`` (``signoff run --record``, 8 threads): **SIGNOFF PASS, 30
passed**. Setup +7.0 ps at SS (``scan_in[1]`` to ``u_bank0/scan_in[1]``)
and hold +3.8 ps at FF in functional mode, setup +135.2 ps and hold +3.8 ps
in shift mode; port skew 30.8 ps at SS against 44.4; clock slew 53.3 ps at
TT against 60; data slew 308.6 ps at worst at SS (``place15292/A``) against
320; drop VDD 0.88%, VSS 0.91%, ``VDD_TS`` 0.21%; DRC, LVS, bench,
gate-level runs, mutants (27 of 30 and 20 of 20), coverage (836 of 836
lines, 329 of 329 branches), equivalence and crossings pass. ``wsb_bank``
of the same ``make signoff``: SIGNOFF PASS, 28 passed.

.. list-table:: Own checks on the same layouts
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``build/flat/signoff``)
     - FAIL on hop skew alone: 43.3 ps over 4,044 pairs at SS, from ``u_done_queue.dne_index_north[7]`` to ``u_bank3/done_index[7]``; functional setup +11.0 ps at SS and hold +3.8 ps at FF; shift mode met at both corners (setup +135.2 ps); sensor pins met (``sample_req`` setup +353.7 ps and hold +145.7 ps at SS)
   * - hop budgets (``build/flat/signoff-budgets``)
     - FAIL, 4 split slacks below 0: inside setup -23.8 ps at ``u_bank3/scan_in[0]`` and outside -13.8 ps at ``u_bank3/scan_out[2]`` at SS, inside hold -8.5 ps at ``u_bank3/ing_mask[24]`` and -3.2 ps at ``u_bank0/scan_in[2]`` at FF; flat slack positive in every group
   * - hop budgets in shift
     - FAIL, 4 split slacks below 0: the same two at FF, and ``scan_en``'s outside setup -5,215.8 ps at SS and hold -56.6 ps at FF. The script judges ``scan_en`` against its functional 500 ps split in both modes, while in shift mode the bank's constraints hold ``scan_en`` at 1 and give it no budget (specification, Spine-to-bank hop), and the top's give its port 5 ns; flat timing meets it by 4,282 ps
   * - scan shift, floorplan, hop report, SLVT share, idle power
     - PASS: 20 chains; floorplan checks on the final database; 0.0% SLVT of 102,236 cells; idle 7.7% of full load (4.75 of 61.30 mW)
   * - hand-off views and the top model check
     - FAIL: the model's hold at ``scan_in[4]`` to ``[6]`` and ``[12]`` to ``[14]`` is up to 29.3 ps larger than flat timing's at SS and 18.3 ps at FF, against 15 and 9 ps allowed. These chains enter banks 1 and 3, and the top drives those six bank inputs with 66 to 126 ps edges at SS (flow's extraction), where the chains that pass see 16 to 58 ps, and the bank's views take their checks at one slew. The model asks for more hold than the layout needs, which is safe but more than the check allows; it was not mended

Release runs and what was not run
---------------------------------

``make release`` ran on the built layouts of ``top-1.1d-B`` once this record
was committed (``077231b``): SIGNOFF PASS at ``wsb_top`` (31 passed, run
``wsb_top-release``, 24 minutes at 8 threads) and at ``wsb_bank`` (29
passed, ``wsb_bank-release``). No layout run was repeated from an empty
build: the routed top up to ``top-final`` is that of ``top-1.1c``, whose
stages make kept, and the ECO's stages are those of ``top-1.1d-B``, restored
with their stamps. Nothing was simulated on the top's netlist beyond
sign-off's gate-level runs.
