Fourth pass: bank input slew, hop balance, one clean run
========================================================

The third pass (``runs/third_pass.rst``) signed off both levels in whole
runs, but flat timing failed in functional mode at SS (-119.5 ps on 55 bank
inputs) and the hop skew read 58.6 ps against 40 ps. Both causes were found
in reports and fixed in the flow. Both levels were then built from a clean
checkout by ``make signoff``, which is the run recorded here: a fresh
clone in a cache folder, with an empty build folder, on 8 threads a step.

Bank input slew
---------------

The top's extracted parasitics, with the bank's views, at every bank input
(``sta``, top only)::

    >320 ps  909 pins    200-320 ps  254    150-200 ps  40    <150 ps  1,337
    u_bank0/ing_data[244]  865.8 ps  driven by place9002/Y, which also
                                      drives u_bank1/ing_data[244]

The spine drove some 250 um of wire to each bank pin with no repeater.
Nothing stopped it: the bank's timing model gives each input a scalar setup
and no transition limit, and the spine's drivers met their own limits at
their outputs. Inside the bank, hold repair had put an HB4xp67 between the
pin and the input buffer, and that cell's delay grows steeply with the
slew it gets, so flat timing missed by 119.5 ps while the top's sign-off,
on the model, passed.

Three changes, each at its cause:

- The bank's flow times every input but ``clk`` at 150 ps of slew for
  setup (``set_input_transition -max 150``) and at a BUFx2's edge for hold.
  Sign-off reads the same SDC with a BUFx2 on both edges, because its port
  check wants a driving cell for min and max: the first clean run of this
  pass, with the flow's setting in sign-off too, failed the bank's early
  ``sdc`` check in the landing tests (``driver/func``, 604 inputs), and was
  stopped at the bank's global placement.
- ``flow/wsb_bank/views.tcl`` gives every such input ``max_transition :
  150.0`` in each timing view, because ``write_timing_model`` writes no
  limit. With that limit, OpenSTA read 1,196 violations on the third pass's
  top.
- The first hold cell on an input path trades places with the input buffer
  behind it (third pass, judged at the tree stage only until now), so the
  pin drives a plain buffer.

The top's repair then repeats each wire that would miss the limit.

Hop skew
--------

Flat timing's hop skew pairs each register that a bank pin's paths start
from with each register that they end on. A dump of the third pass's 5,200
pairs, by group, mean of early and late arrival at SS (ps)::

    spine u_ingest_steer   309 registers  457.3 to 498.6, mean 466.3
    spine u_drain_issue    269            482.4 to 510.7, mean 494.6
    spine u_return_mux     365            476.0 to 522.4, mean 491.8
    bank  u_bank0 to 3     947 each       means 462.0 to 475.1, 16.6 ps each

So the spine's hop registers spread over 65 ps, mostly below the five
spine gates, and the four banks differed by 13 ps. The balance compared the
mean of all 3,839 spine registers with the mean of all the bank's
registers, which is not what the hop sees. ``flow/lib/top_clock.tcl`` now:

- finds the 979 spine registers on the hop by walking the database from
  each bank pin (OpenROAD's ``get_fanin`` crashed on the bank's pins), and
  takes the bank's 947 port registers' mean insertion from its views;
- delays each early leaf of the hop registers to the latest leaf's mean
  less 5 ps, with BUFx2 ahead of a leaf buffer, or with a BUFx12 that takes
  over the registers of a clock gate or of a buffer that also drives the
  tree further down;
- brings each bank's branch to the spine's hop mean with BUFx4 ahead of its
  middle buffer and that buffer's size.

The ECO moves a far clock sink only to a leaf whose clock arrives within
10 ps of its own leaf's, so that the trim holds.

Two trials at the tree stage on the third pass's placement (old bank
views, in a scratch build that was not kept) found two faults in the trim
before the clean
run: a delay ahead of a driver that also fed other leaves pushed them 42 ps
past the target, and a BUFx2 that took over a whole leaf overshot by up to
40 ps. The last trial gave leaf means of 503.0 to 522.4 ps and every bank
within 4 ps of the spine.

The clean run
-------------

``make signoff`` ran from a fresh clone of ``a396a4a``, with an empty build
folder. Two of its faults were found on the way, and neither touched a
layout:

- Its first start, on ``6c6eeae``, was stopped at the bank's global
  placement, since the landing tests on the same commit failed the bank's
  early ``sdc`` check (above). ``a396a4a`` holds the fix, and the run was
  started again from nothing.
- ``signoff`` refuses ``--release`` together with ``--record`` ("CI and
  releases compare figures with the record; write it in a run of your
  own"), so the bank's sign-off step stopped at once. ``c9c95bc`` gives
  ``make signoff`` the record only and adds ``make release``. The bank's
  whole sign-off, and the steps after the top's layout, were then run in
  the same checkout at ``c9c95bc`` (only ``scripts/sign_off.py`` and the
  Makefile changed), each with the command that ``scripts/sign_off.py``
  gives it. To leave time for the release runs, the top's record came from a
  run of the checks that write the recorded figures (``--only`` bench,
  size, placement, routing, parasitics, slack, power, constrained,
  exceptions, sdc, goals), not from a whole run; the top's whole run is its
  release run below. Flat timing, SLVT share and idle power read that run's
  netlist and parasitics.

Stage times on this machine: bank to GDS and views 41 minutes (routing 27);
top to GDS 122 minutes, of which detailed routing took 57 and the ECO's
reroute of 7,506 nets 49, with the bank's sign-off beside it.

The top's tree, in the flow's own reports at SS (ps)::

    stage                      spine hop registers        bank port registers
    tree built and repaired    504.9 to 526.7, mean 516.2  514.5 to 516.8
    global route, repaired     528.3 to 553.1, mean 540.9  527.3 to 533.4
    final, extracted           466.2 to 508.8, mean 486.9  487.4 to 496.4
    after the ECO              461.3 to 510.1, mean 487.5  487.7 to 496.6

Once extracted, bank 1's branch came out 9 ps later than the spine's hop
mean, which the tree stage had put within 1.2 ps. The ECO's balance works
at the root, which moves all four banks, and left it there. The worst hop
pair in flat timing is on bank 1 (below).

Results
-------

==================================  =========================================  =============================
Check                               Result                                     Run
==================================  =========================================  =============================
bank sign-off                       SIGNOFF PASS, 27 passed; setup +35.0 ps    ``wsb_bank`` (record)
                                    at SS, hold +9.0 ps at FF; drop 0.28%;
                                    mutants 26 of 30 and 20 of 20
top, figure checks                  11 passed; setup +4.6 ps at SS, hold       ``wsb_top`` (record)
                                    +8.2 ps at FF, in sign-off's extraction
bank floorplan                      PASS, 53.9% routed                         ``make bank-check``
top floorplan                       PASS, channels 8.74 um                     ``make top-check``
scan shift                          PASS, 4 chains in the bank, 20 at the top  ``scripts/scan_shift.py``
four-state reset check              PASS                                       ``tests/xcheck/run.sh``
SLVT share                          PASS, 0.0% of 88,962 cells                 ``scripts/slvt_share.py``
flat timing, functional             setup +4.4 ps at SS, hold +8.4 ps at FF;   ``build/flat/signoff``
                                    hop skew 37.2 ps of 40 over 5,200 pairs
flat timing, shift                  setup +222.3 ps at SS; hold -1.0 ps at     ``build/flat/signoff``
                                    FF on one endpoint (FAIL, a fault of the
                                    script, below); +8.4 ps once fixed         ``build/flat/signoff-b``
flat timing, sensor pins            ``sample_req`` setup +332.6 and hold       ``build/flat/signoff``
                                    +191.3 ps at SS, +517.9 and +74.1 ps at
                                    FF; outputs met
==================================  =========================================  =============================

The functional misses of the third pass are closed: the bank inputs that
missed by 119.5 ps now meet (worst boundary setup +4.4 ps at SS, into
``u_bank1``), and the hop skew fell from 58.6 to 37.2 ps, at
``u_bank1/completion.tag_valid`` to ``u_return_mux.done_entry[7]``.

Shift mode missed hold at FF by 1.0 ps on one top input,
``mc_drn_old[110]`` to ``u_drain_issue.beat_old[110]``::

    clock reference (mean arrival), flat   259.0 ps  u_drain_issue.beat_old[80]/CLK
    data at D, through BUFx2 and OA21x2    308.1 ps
    capture clock, leaf 111                297.1 ps
    hold uncertainty and library hold      +8.0 +4.0
    slack                                   -1.0 ps

The top's own sign-off times the same input from its registers' mean
arrival, 268.2 ps at FF in its run, and meets it. The reference pins that
flat timing chose show why they differ::

    session       reference for clk
    slow func     u_bank0/entries.entry[39].present.state[1]/CLK
    fast func     u_bank3/drain_old[236]/CLK
    slow shift    u_regs.u_sensor.temp_code[9]/CLK
    fast shift    u_drain_issue.beat_old[80]/CLK

``scripts/flat_timing.tcl`` read the shift SDC with ``scan_en`` at 1 and
freed it only afterwards. OpenSTA passes no edge through an ICG whose SE
is held at 1, so while the SDC was read the banks and the spine's gated
registers had no clock, and the mean clock arrival that the port budgets
take as their reference counted only the spine's ungated registers, which
see the clock earliest. The miss was in the check, not in the layout.
``ebaaa0f`` reads the shift SDC with ``scan_en``'s case analysis left out,
so shift mode takes its reference as functional mode does. On the same
sign-off netlists and parasitics (run ``signoff-b``, both modes, both
corners) flat timing passes:

==========  =====================  ====================
Mode        Setup at SS            Hold at FF
==========  =====================  ====================
func        +4.4 ps                +8.4 ps
shift       +222.3 ps              +8.4 ps
==========  =====================  ====================

with the shift reference pins now ``u_bank0/entries.entry[39].present.state[1]``
at SS and ``u_bank3/drain_old[236]`` at FF, and the hop skew and sensor
figures as in ``signoff``.

Hand-off views
--------------

``make handoff`` wrote every view, then its check of the top's model
against flat timing failed on all 40 ``scan_in`` setup arcs: the model
was 34.2 to 40.3 ps more pessimistic than flat timing at SS and 19.7 to
27.0 ps at FF, against a two-sided tolerance of 15 and 9 ps. The chains
are the only top ports whose paths run into a bank, and the bank's model
now takes each input's setup at the 150 ps edge that its views allow,
while the top drives those inputs far more sharply; the kit's BUFx2 alone
is 29 ps slower at SS with a 150 ps edge than with a 20 ps one. ``f49b7b9``
lets setup through a bank be pessimistic by up to 45 ps at SS and 30 ps
at FF and keeps the old tolerance for optimism; its landing case now
holds ``scan_in[12]`` of this model with two planted faults, which fail.

``make handoff`` on ``f49b7b9``, in the same checkout, then passed
(``runs/fourth_pass_top_model_check.txt``): every port group of the top's
model agrees with flat timing to 0.0 ps at SS and FF, but for the chain
ports (setup +40.3 ps at SS and +27.0 ps at FF, hold +2.4 and +1.1 ps,
clock to output -4.8 and -2.7 ps). Its manifest lists, with their
commands and that commit: for ``wsb_bank`` the GDS, abstract LEF, netlist,
Liberty at SS, TT and FF, SPEF for each corner and SDC for ``func`` and
``shift``; for ``wsb_top`` the same, with the banks merged into the GDS
and a SPEF of each bank copy for each corner; for ``tsdm`` its LEF,
Liberty at SS, TT and FF, Verilog stub and model with its package, and its
generator. The parasitics are the flow's extraction, which the manifest
found equal to sign-off's own but for the date line.

Budgets
-------

``scripts/flat_budgets.py`` split every bank pin's flat slack at the
boundary on the same sign-off netlists and parasitics, in functional mode
(``signoff-budgets``, with the flat timing script of ``c9c95bc``) and in
shift mode (``signoff-budgets-shift``, with that of ``f49b7b9``). The
specification's Budgets tables give the figures. The spine's side of the
hop still takes more than its 500 ps (641.4 ps at SS on ingest), and the
bank's inside slack (101.5 ps or more in every group) gives it back.
