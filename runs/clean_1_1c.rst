Clean run clean-1.1c: the hop split, the chain ports and the top model
=====================================================================

Run ``clean-1.1c`` is ``make signoff`` on ``main`` at ``9ec049a``, on this
machine (15 cores, the top at 8 threads), from an empty build folder. Each
stage ran in the order that ``scripts/sign_off.py`` gives, some of them by
hand so that independent steps ran side by side; make's stamps then kept
them when ``scripts/sign_off.py`` ran the rest. No stage was repeated and
no database was copied in.

Causes read on ``top-1.1d-B``
-----------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Change
   * - hop split, functional mode: chain input inside setup -23.8 ps and chain output outside setup -13.8 ps at SS, chain input inside hold -3.2 ps at FF
     - the chain ports carried a functional setup budget (700 ps in, 600 ps out), which left 161.8 ps inside the bank for a path that also needs hold cells at a late chain head. A chain port is sampled and read only while ``scan_en`` is 1, and in functional mode ``scan_en`` is 0
     - both levels' functional constraints take setup away from the chain ports and keep their hold; ``scripts/check_scan_paths.py`` proves on each routed netlist that a chain input reaches only scan inputs of flops whose scan enable is ``scan_en`` through buffers, and ``make signoff`` runs it
   * - hop split: ingest inside hold -8.5 ps and chain input -3.2 ps at FF, where the bank's own sign-off met both
     - flat timing starts the capture register's clock path at the top's root, and its 5% of variation is more than the bank sees alone; the split puts all of it on the bank's side
     - the bank's flow gives every input 20 ps more hold from its tree stage on
   * - hop split, shift mode: ``scan_en`` outside setup -5,215.8 ps and hold -56.6 ps
     - the bank's shift constraints held ``scan_en`` at 1 and gave it the functional 500 ps, the top's left it free with 5,000 ps at its port, and the script judged every port at a fixed budget. Its earliest arrival at a bank came from the ``reg_clk`` copy of its input delay
     - the bank's shift constraints leave ``scan_en`` free with 6,000 ps; the script takes each port's budget from the bank's constraints for the mode, fails a port that the bank holds constant but that switches in flat timing, and counts only ``clk``'s launch at a bank; flat timing reads the top's constraints as sign-off does
   * - top model check: the model's hold up to 29.3 ps larger than flat timing's at ``scan_in[4..6]`` and ``[12..14]``
     - the six bank chain inputs of banks 1 and 3 had 66 to 126 ps edges, and the bank's views take their hold checks at a sharp edge
     - the ECO puts a BUFx6f beside every bank chain input whose edge is over 40 ps at SS

Bank
----

The bank went to GDS and views in 35 minutes, 23 of them in detailed
routing. Its tree stage moved 598 hold cells behind their input buffers and
read setup -11.9 ps at SS on ``ing_mask[2]`` with the flow's 150 ps input
slew, where an HB4xp67 now drives the wire to its register; global route's
repair took it to +43.9 ps. Extracted, the flow read setup +32.5 ps at SS
and hold +11.1 ps at FF.

Sign-off (``wsb_bank``): SIGNOFF PASS, 28 passed. Setup +32.5 ps at SS and
hold +11.1 ps at FF in functional mode, setup +3,538.3 ps in shift mode, 54.3%
utilization, 14,023 cells synthesized and 16,839 placed. Scan shift through
its 4 chains, the floorplan check and the four-state check passed.

=====================  ===========================  ===========================
Bank sign-off          ``clean-1.1b``               ``clean-1.1c``
=====================  ===========================  ===========================
setup at SS            +17.9 ps at ``scan_in[3]``   +32.5 ps
hold at FF             +4.9 ps at ``scan_in[2]``    +11.1 ps
utilization            54.0%                        54.3%
cell area              2,205.8 um2                  2,257.6 um2
=====================  ===========================  ===========================

Top to its routed database
--------------------------

.. list-table:: Worst slack in ps, the flow's figures
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - tree, after repair
     - -12.2
     - +5.3
     - hop registers 599.6 to 625.1 ps at SS, banks 606.4 to 609.0; 7,355 hold buffers
   * - global route, repaired
     - -41.7
     - -40.3
     - from ``u_reset_ctrl.bank_reset`` to ``u_staged_queue.popped``; hold left to the ECO (margin -100 ps)
   * - routed, extracted
     - -65.5
     - -30.6
     - detailed route 65 minutes (the landing checks ran beside it), no violation

Timing ECO
----------

The ECO split 36 of 43 nets with a load over 280 ps at SS, moved 256 of
1,354 spine hop registers to leaves nearer their banks' edge, and put a
BUFx6f beside 8 of the 16 bank chain inputs, those with an edge over 40 ps
at SS (``FLW-0992``). ``FLW-0991`` prints each pin's edge after the change,
read on the new net before it has parasitics (8.3 to 11.0 ps), not the edge
that selected it. Setup repair resized 160 cells (135 threshold swaps), hold
repair added 1,126 buffers, 5,815 nets were rerouted, and the detailed route
ended with no violation in one attempt (52 minutes). ``eco_vt`` swapped 11
cells to LVT. The ECO's final report read setup -8.5 ps at SS.

Sign-off of the top
-------------------

The first sign-off of the top (``wsb_top``, at ``9ec049a``) failed two
checks::

    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.008494 ns (at least 0), u_reset_ctrl.bank_reset$_DFF_P_/QN to u_staged_queue.popped$_SDFF_PP0_/D; 2 of 12155 endpoints miss, by 0.0117 ns in all
    FAIL  crossings    9 of 10 items passed
          fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_bank3.scan_in[3] (clk).

With their functional setup taken away, the bank chain inputs read as
asynchronous inputs to the crossings check. They are listed as a static
crossing in functional mode (``1dcfce4``), with ``check_scan_paths.py`` as
their proof. The first run was stopped before its DRC, drop, gate-level and
mutant checks had reported, for the ``eco_vt`` step below, which was then
taken out again unrun. The second run, on the same layout with the entry,
passed crossings (11 of 11).

The setup miss is the bank reset's fanout. Placement's repair built it as
a chain of 20 buffers (``load_slew20266`` to ``wire20243``, BUFx12f, 0.53 ns
from the register's output to the last of them), and the path ends through
an AND3x4 and three more buffers at ``u_staged_queue.popped``. The ECO
repairs setup by sizing alone, and ``eco_vt`` found the path's cells LVT
already (``FLW-0975``, pass 1: 0 swaps). An SLVT step in ``eco_vt`` was
written and taken out again before it ran: the top's flow loads no SLVT
library (``ASAP7_USE_VT = RVT LVT``), and adding it reruns every stage. The
cause is the fanout's structure, so the mend belongs ahead of the ECO, as
a tree for that register like the one that ``flow/lib/scan_enable.tcl``
builds for ``scan_en``. It was not made in this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``build/flat/signoff``)
     - FAIL: setup -8.5 ps at SS (the same path) and hop skew 46.8 ps over 4,044 pairs at SS, at ``u_bank2/rsp_data[115]``; hold +3.9 ps at FF, shift mode met (setup +97.1 ps at SS), sensor pins met
   * - hop split, functional mode (``build/flat/signoff-budgets``)
     - FAIL, 3 split slacks below 0: outside setup -130.1 ps at ``u_bank3/drn_valid`` at SS, outside hold -11.3 ps at ``u_bank2/rsp_data[193]`` and -2.4 ps at ``u_bank2/ack_err`` at FF. Every inside slack is met (setup at least 71.4 ps, hold at least 15.4 ps), and every flat slack is positive. The four misses of ``top-1.1d-B`` are gone
   * - hop split, shift mode (``build/flat/signoff-budgets-shift``)
     - FAIL on the same 3 data hop slacks; ``scan_en`` met at its 6,000 ps (outside setup +519.9 ps at SS, outside hold +315.3 ps at FF), the chains met at 5,500 ps
   * - chain inputs in functional mode (``check_scan_paths.py``)
     - PASS: 20 chain inputs reach 20 scan flops at the top, 4 at the bank
   * - SLVT share
     - PASS: 0.0% of 104,224 cells
   * - idle power
     - PASS: 7.7% of full load (4.772 of 62.197 mW)
   * - hand-off views and top model check (``make handoff``)
     - PASS: the model agrees with flat timing to 0.0 ps at every port outside the chains; at the chain ports the model's hold is up to 9.4 ps larger than flat timing's at SS and 3.3 ps at FF, and its clock to output up to 4.6 ps smaller at SS (15 and 9 ps allowed); the chain inputs have no setup arc in either
   * - scan shift, floorplan checks, four-state check
     - PASS at both levels (20 chains at the top, 4 at the bank; channels 8.74 um; bank utilization 54.3%)

The first run of the shift-mode split stopped at the script's own line:
``unset_input_delay`` cannot take away a port delay that has a reference
pin (``scan_en already has an input delay with a reference pin, which
OpenSTA can't replace or unset``). The script now reads ``scan_en``'s
arrivals path by path and keeps those launched by ``clk``.

The hop skew rose from 43.3 to 46.8 ps with this layout; it has had its
three attempts (``runs/top_1_1d.rst``). The drain-in miss is new: the flat
setup of ``drn_valid`` into bank 3 is only +4.7 ps, and the spine's side
takes 630.1 ps of it. Neither was worked on in this run.
