Third pass: scan enable trees, bank outline, spine clock gates
==============================================================

The second pass (``runs/top_second_pass.rst``) left the top open on one
hold endpoint at FF, flat timing failing in shift mode on the ``scan_en``
chain, idle power at 15.9% of full load, and the routed bank at 55.4%
against 54%. Every fix went into the flow or the RTL, and both levels were
built again from synthesis. Every stage ran with ``NUM_CORES = 8``.

Scan enable
-----------

Flat timing of the second pass in shift mode::

    setup -4,946.8 ps at SS, 4,247 endpoints: scan_en through 30 BUFx5 and
    BUFx3 at the top and 16 more in each bank, about 45 loads a buffer

``repair_design`` had split the net for fanout and load alone, so each
buffer drove its loads and the next buffer. ``flow/lib/scan_enable.tcl``
now builds the tree after global placement at both levels: the loads are
split at the median of the longer side until a group holds at most 32, each
group gets a BUFx4 at its centre, and the buffers are grouped again by
eight under BUFx12 up to one root. The repair that follows leaves the
tree's nets alone, since they are within their limits.

==========================  ======================  ======================
Figure                      Second pass             Third pass
==========================  ======================  ======================
bank, buffers on scan_en    16 in a chain           147 in 4 levels
bank, scan_en at its loads  up to 6.3 ns (top and   257 to 308 ps after the
at SS                       bank together)          pin (views summary)
==========================  ======================  ======================

Bank utilization
----------------

The routed bank read 55.4%: 2,148 BUFx2 hold buffers on the SRAM inputs,
whose hold is 50 ps at every corner, and the tree added 1.5 points to the
53.9% placed. Two causes were tried at the clock tree stage on the same
placement, side by side (``bankA`` and ``bankB`` under /var/cache/wsb-exp):

======================================  ==========  =======  ======  ========
Tree stage, first outline               Hold cells  Setup    Hold    Util.
                                                    SS, ps   FF, ps
======================================  ==========  =======  ======  ========
second pass (BUFx2, SRAMs two levels    2,079       +61.4    +15.0   55.3%
up)
HB4xp67 allowed in hold repair          814         +55.0    +15.1   55.0%
HB4xp67, SRAMs three levels up          709         +57.6    +14.3   54.9%
======================================  ==========  =======  ======  ========

The platform's list of cells kept out bars every ``*xp*`` cell, the HB
delay cells among them. ``flow/wsb_bank/clock.tcl`` now repairs setup
first, frees the RVT HB cells for hold repair alone, and bars them again.
Feeding each SRAM's clock buffer one level higher clocks the SRAMs a little
earlier than their registers, which takes another 105 hold cells. Both
fixes together still left 54.9%, so the outline was derived again from the
tree stage's cells (2,203 um2, plus 5 um2 that routing added in the second
pass): a core 77.058 um wide, a bank of 79.218 x 220.32 um (17,453 um2,
within the 17,600 um2 goal).

=========  =======  =======  =======  ========  ======  ===================
Bank       Setup    Hold     Hold     Overflow  DRC     Utilization
stage      SS, ps   SS, ps   FF, ps
=========  =======  =======  =======  ========  ======  ===================
place                                                   53.1%
cts        +43.1    +39.2    +15.1
grt        +46.8    +36.6    +15.0    0
final      +43.4    +26.4    +10.7    0         0       54.0% (662 HB4xp67,
                                                        79 BUFx2 hold cells)
=========  =======  =======  =======  ========  ======  ===================

Detailed routing took 32 minutes and ended with no violation. The floorplan
check now holds the routed bank to 54% within half a point, and reads
54.0%.

Bank timing views
-----------------

Writing the top's timing model showed every clock-to-output arc of the
bank's models late: ``rsp_valid`` 358.2 ps at the smallest load at SS, where
the bank gives 323.9 ps. ``views_read_sdc`` left out the SDC's driving cells
but kept its ``set_load 10``, which stays in the output nets' parasitics
while the model is written. Now both are left out. With the load, the top
read hold from bank outputs up to 15 ps better at FF than flat timing.

Open net left by the ECO
------------------------

The first pass's ``make signoff`` found ``clkeco_spine0_net`` open. The
ECO added its root clock buffer by odb calls before
``global_route -start_incremental``, and the incremental global router
routes only the nets edited after that call, so the net reached
``detailed_route`` with no guides and no wire and was left without a
message. A repro on a copy of the base database::

    buffer added before -start_incremental:  [INFO GRT-0009] rerouting 0 nets.
    buffer added after it:                   [INFO GRT-0009] rerouting 2 nets.

The ECO now starts the incremental route ahead of every netlist edit, and
stops (FLW-0965) on any net with neither wire nor guides. That check fails
on the first pass's ECO database, naming only ``clkeco_spine0_net``, and
passes on the second pass's. The second pass's clock pin moves were edited
before the start too, and got away with it only because their nets kept
their old guides.

Spine clock gates
-----------------

Idle power on the second pass's routed top read 15.9% of full load at SS,
8.23 of its 8.48 mW in the spine, whose 3,841 registers were all clocked
with the link idle. Five clock gates now hold 2,567 of them (specification,
Clocks and modes, and RTL freeze), after the review findings G1 to G3
(``doc/design_review.rst``).

The flow places the five gates beside the sensor before the tree and leaves
them on the clock net. The tree builder took them as macro sinks of
``clk``, built a tree below each gated clock, and left each gate near its
registers, so they take the clock 378 to 436 ps after the pin at SS rather
than at the root. The trees below them stop when a gate is closed. The tree
report now gives each gated group's mean arrival::

    [INFO FLW-0952] spine registers 3839: clock arrival min 457.3 mean 485.4 max 531.1 ps at SS
    [INFO FLW-0952] gate u_done_queue.u_gate.gate: 405 registers, clock arrival mean 468.3 ps at SS
    [INFO FLW-0952] gate u_drain_issue.u_skid.u_gate.gate: 534 registers, clock arrival mean 494.9 ps at SS
    [INFO FLW-0952] gate u_ingest_steer.u_skid.u_gate.gate: 612 registers, clock arrival mean 466.0 ps at SS
    [INFO FLW-0952] gate u_return_mux.u_gate.gate: 596 registers, clock arrival mean 490.5 ps at SS
    [INFO FLW-0952] gate u_staged_queue.u_gate.gate: 420 registers, clock arrival mean 484.4 ps at SS
    [INFO FLW-0952] ungated spine registers 1272: clock arrival mean 494.1 ps at SS

That is the ECO's final report. The spine's registers spread over 74 ps,
where the second pass had 40 ps, so matching the spine's mean to the banks'
leaves more at each end (see flat timing below).

``scripts/idle_power/idle_power.py`` on the ECO's netlist with sign-off's
SPEF at SS (build/idle/top3-eco)::

    full load 51.199 mW, idle 3.413 mW, idle at 6.7% of full load (limit 15%)
    IDLE POWER PASS

=======  ==========  ========  ========  ========
Window   Length, ns  Spine mW  Banks mW  Total mW
=======  ==========  ========  ========  ========
load     3,640.5     19.017    32.182    51.199
idle     1,820.2      3.184     0.229     3.413
=======  ==========  ========  ========  ========

Top layout
----------

The top was built again from synthesis on the new RTL and the new bank
views (build/wsb_top), with the flow and RTL of commit d1d9752. The RTL's
assertions changed during the run, which synthesis does not read.

=========  =======  ========  ========  =====================================
Top stage  Setup    Hold      Overflow  Notes
           SS, ps   FF, ps
=========  =======  ========  ========  =====================================
cts        -6.7     +10.1               ``scan_in`` ports straight to the
                                        north banks' pins, against a mean
                                        arrival raised by the gated trees
grt        +4.4     +10.0     0         19.4% of tracks
final      +22.7    -1.2      0         one hold endpoint; detailed route
                                        47 minutes, no violation
eco        +3.7     +5.1      0         flow's extraction
=========  =======  ========  ========  =====================================

The ECO found the spine 15.0 ps early against the banks and kept one BUFx4
ahead of the spine's tree (difference then -8.4 ps), the case that left a
net open in the first pass. The incremental route now started before the
edit, and its new check found no net without wire or guides. It rerouted
4,957 nets in 35 minutes with no violation. Sign-off's timing checks on the
ECO's database (``--only slack,parasitics,electrical,clocks``,
build/signoff/top3-eco-timing) passed: setup +6.0 ps at SS and hold
+4.3 ps at FF in sign-off's own extraction, against -0.25 ps of hold in the
second pass, with the ECO's hold margin at 11 ps.

Scan shift through all 20 chains passed on the ECO's database
(build/scan_shift/wsb_top_p3), and both floorplan checks pass on the routed
databases.

Flat timing
-----------

``scripts/flat_timing.py`` on both levels with sign-off's SPEF
(build/flat/top3-eco-b). Shift mode in flat timing gave ``scan_en`` an input
delay on ``clk`` only, and 62 flops of chain 19 on ``reg_clk`` were timed
against the crossing bound of 888.8 ps (-5,353 ps in the first run,
build/flat/top3-eco). ``scan_en`` is now timed against each chain's clock
and not across the two asynchronous clocks.

==========================  ======================  ======================
Figure                      Second pass (top2-eco)  Third pass (top3-eco-b)
==========================  ======================  ======================
setup at SS, functional     +5.8 ps                 -119.5 ps, 55 endpoints
hold at FF, functional      +4.1 ps                 +7.1 ps
setup at SS, shift          -4,946.8 ps             +221.7 ps
hold at FF, shift           -0.3 ps                 +8.8 ps
hop skew at SS              36.4 ps                 58.6 ps
sensor pin checks           met                     met
==========================  ======================  ======================

The scan enable trees closed shift mode. Functional mode now fails at SS on
55 bank inputs, every one of them a hop into a bank whose first cell is a
hold cell::

    55.7   26.6   64.0  726.8 v place9002/Y (BUFx5_ASAP7_75t_R)
          840.4  277.6 1004.4 v u_bank0/hold3710/A (HB4xp67_ASAP7_75t_R)
     0.7   69.7  357.5 1361.9 v u_bank0/hold3710/Y (HB4xp67_ASAP7_75t_R)
          69.7    0.1 1362.0 v u_bank0/input458/A (BUFx2_ASAP7_75t_R)
                     1411.6   data arrival time
                     -119.5   slack (VIOLATED)

The spine drives about 250 um of wire to the bank's pin with no repeater,
so the pin sees 840 ps of slew. Hold repair in the bank put an HB4xp67
between the pin and its input buffer, and that cell's delay grows steeply
with its input slew (357.5 ps here). The bank's timing model gives each
input a scalar setup taken with a sharp edge, and its pins carry no
transition limit, so neither the top's repair nor its sign-off saw it: the
top's sign-off reads +6.0 ps. In the second pass a BUFx2 stood there, which
tolerates the same slew. The fix has two parts, for the next pass: hold cells
in the bank go behind the input buffer, so that a pin always drives a
plain buffer, and the bank's input pins get a transition limit in its view,
so that the spine repeats these wires.

The hop skew rose to 58.6 ps (``u_bank3/completion.tag_tag[15]`` to
``u_return_mux.done_tag[15]``), because the spine's registers now spread
over 74 ps. The gated trees need their own balance against the free tree.

Checks run and not run
----------------------

=============================  =========================================
Check                          Result
=============================  =========================================
``wsb_bank`` whole run         SIGNOFF PASS, recorded (build/signoff/wsb_bank)
``wsb_top`` timing checks      slack, clocks, electrical and parasitics
                               pass (build/signoff/top3-eco-timing)
``wsb_top`` whole run          SIGNOFF PASS, 30 passed, recorded
                               (build/signoff/wsb_top)
hand-off views                 ``make handoff-files``: 54 files and a
                               manifest; the top model check passes
flat timing                    FAIL: functional setup at SS and hop skew
idle power                     PASS, 6.7%
scan shift                     PASS, 4 and 20 chains
four-state reset check         PASS
floorplan checks               PASS, bank 54.0% routed
landing checks (``.ci/run``)   PASS on a clean clone of 72a7a7c, 13 min
=============================  =========================================

The top's whole run (``signoff run signoff/wsb_top.toml --record``) ended::

    PASS  slack        30 of 30 items passed, 104 s
    PASS  ir           3 of 3 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 3047 s
    SIGNOFF PASS wsb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its figures: setup +6.0 ps at SS and hold +4.3 ps at FF, static drop VDD
0.87%, VSS 0.94% and ``VDD_TS`` 0.21%, 27 of 30 general and 20 of 20
control mutants, 100% of lines and branches, 15,416 cells synthesized and
21,460 routed in the spine. The bank's whole run gave SIGNOFF PASS with 28
checks passed (+43.4 ps setup at SS, +12.1 ps hold at FF, 0.28% drop).

``make signoff`` did not run from a clean checkout on this pass. Both levels
were built in this session's build folder, stage by stage.

Hold cells behind the input buffers (tree stage only)
-----------------------------------------------------

After the flat miss, ``flow/wsb_bank/clock.tcl`` swaps the first hold cell
on each input port's path with the input buffer behind it, then repairs
hold again with plain buffers. It was run to the clock tree stage on a copy
of the third pass's placed bank (bankC under /var/cache/wsb-exp), not
routed, and none of the layouts above has it::

    [INFO FLW-0924] Moved 595 hold cells behind the input buffers of their ports.

==============================  ================  ================
Bank, tree stage                Third pass        With the swap
==============================  ================  ================
setup at SS                     +43.1 ps          +20.1 ps
hold at FF                      +15.1 ps          +15.1 ps
HB4xp67 cells ahead of a        595               0
port's input buffer
utilization                     54.0% (routed)    53.9%
==============================  ================  ================

The pins then drive a BUFx2, as in the second pass, whose flat timing met
the same hops. Giving the bank's input pins a transition limit, so that the
spine repeats its long wires to them, is the second part of the fix and is
not written yet.
