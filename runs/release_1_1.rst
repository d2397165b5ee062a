Release 1.1: hop registers beside their pins, clean run
=========================================================

The fifth pass's routed trial (``runs/top5_diagnosis.rst``) left three causes
open: ``rsp_valid`` qualified the 288 data bits of its pair through a
seven-stage tree and missed the drain-out share by 54.8 ps, the pair
registers were moved after global placement, so the logic on their other
side stayed where the placer had put it for the old positions, and the timing
ECO rerouted 32,118 nets, more than a session can route. This pass fixed the
three and ran ``make signoff`` on a fresh clone with an empty build folder
under ``/var/cache``. All runs were on this machine.

Changes
-------

RTL. The coded beat's pair registers take the plain OR of their banks'
``rsp_data``, which the bank holds at zero while ``rsp_valid`` is low. The
review (design review, P11) found that a bank's reset clears the valid but
not the data, so the response output zeroes ``mc_rsp_data`` through the
cycles of a reset where a caught beat could leave a bank. The locked bench,
the lockstep against release 1.0, the mutants and coverage pass with the
figures of the specification's RTL freeze.

Placement. The hop registers go in as FIRM on free sites at the mean of
their pins ahead of global placement, and are released after it. Registers
with an enable now count too, since their hold mux moves with them (1,892
registers held FIRM; the fifth pass's script had left the enable registers,
such as ``cmp_index_north``, where the placer put them, 256 um from the
pins of their pair).

Tree stage. The registers that capture bank outputs are padded there to
30 ps of hold slack with the flow's uncertainty, and the banks' inputs keep
22 ps more hold margin in the flow's constraints, so both are repaired ahead
of routing rather than in the ECO.

ECO. Unchanged cells are locked while the new and resized cells are
legalised, a threshold swap keeps its wires, and only neighbours in the same
row within 0.5 um are rerouted. The root balance tries four buffer sizes at
each step.

Trials
------

==============================  =============================================  ==========================================
Trial                           Result                                         Decision
==============================  =============================================  ==========================================
hop registers and their gates   overflow stuck at 0.178, penalty rising to     fix the registers alone, each on its own
FIRM at their means             1e18 by iteration 1,720 (cells stacked at       free sites
                                one mean)
legalise the whole design       ``detailed_placement`` ran more than six        stopped; own search for free sites
ahead of global placement       minutes on the coarse placement
registers alone FIRM on free    converged at iteration 415 (overflow 0.0999),   kept
sites                           4 min 35 s
ECO script on top5-b's routed   3,444 cells new, moved or resized; 33,251      kept
database, stopped before the    locked; 12,054 nets to reroute, against
reroute                         32,118; root balance from -57.7 ps to -7.1 ps
                                (BUFx4 alone stopped at -11.9 ps)
==============================  =============================================  ==========================================

Clean run, top to global route
------------------------------

The bank was rebuilt for its chain split (700 ps in, 600 ps out in
functional mode). The tree stage of the top::

    [INFO FLW-0944] spine hop registers 1930: clock arrival min 524.6 mean 534.1 max 549.5 ps at SS
    [INFO FLW-0944] bank port registers by pin arrival plus 182.9 ps: 540.2 537.4 539.5 536.7 ps
    [INFO RSZ-0032] Inserted 4231 hold buffers.
    [INFO FLW-0968] 1253 BUFx2 ahead of the data inputs of 722 registers that capture bank outputs.
    [INFO FLW-0944] slow    setup worst    20.1 total       0.0   hold worst    30.0 total       0.0
    [INFO FLW-0944] fast    setup worst   206.6 total       0.0   hold worst     9.7 total       0.0

Global route (7.5 minutes, hold misses above -100 ps left to the ECO)::

    [INFO FLW-0951] slow    setup worst     0.6 total       0.0   hold worst    -6.6 total     -15.5
    [INFO FLW-0951] fast    setup worst   191.1 total       0.0   hold worst   -40.4 total  -10522.5

``make top-hops HOP_STAGE=grt`` (run ``clean-1.1-grt``), the split at the bank
pin with the flow's wire estimates, against the fifth pass's trial top5-c2 at
the same stage:

===================  ==========================  ==========================  =====================
Port group           outside setup at SS, ps     top5-c2                     outside hold at FF
===================  ==========================  ==========================  =====================
ingest in            +130.7 (``ing_last``)       +96.3                       +56.6
drain in             +146.1 (``drn_valid``)      +53.6                       +65.3
drain out            +154.2 (``rsp_valid``)      -11.5                       -39.1
completion in        +280.5                      +112.9                      +54.0
completion out       +260.6                      +114.9                      -8.8
staged out           +214.8                      +127.7                      -12.4
done in              +272.7                      +31.1                       +50.2
acknowledge in       +278.2                      +48.8                       +44.3
acknowledge out      +179.2                      +50.2                       +7.3
===================  ==========================  ==========================  =====================

At global route the estimate puts the hop registers 27 to 43 ps after the
banks' port registers (616.8 ps against 574.4 to 589.3 ps), where the tree
stage had them within 6 ps, which is what the outside hold of the outputs
reads. The ECO trims the leaves again on the extracted tree and pads the
capture registers once more.

Clean run, bank sign-off
------------------------

The rebuilt bank (run ``clean-1.1``, ``build/signoff/wsb_bank`` of the clean
checkout) was not signed off::

    FAIL  slack        30 of 36 items passed
          hold/func/SS -0.014153 ns (at least 0), scan_in[2] to entries.entry[14].present.mismatch$_DFFE_PP_/SI; 2 of 5988 endpoints miss
    FAIL  gatesim      21 of 22 items passed
          fail final/test=latency: ... wsb_return_mux: bank 0 drives rsp_data while rsp_valid is low
    SIGNOFF FAIL wsb_bank (not signed off): 26 passed; failed: gatesim, slack

Both are new with release 1.1.

Hold at the chain inputs. With 700 ps outside in functional mode a chain
input leaves the bank 161.8 ps, and the flow times data inputs at 150 ps of
input slew. The first flop of chain 2 has its clock 42 ps after the port
registers' mean, so it needs a hold cell, and the tree stage's repair refused
it for the 40 ps setup margin (``RSZ-0064``). The flow's own final report
read the same -14.3 ps. Three trials of the bank from its tree stage, each
judged at the tree stage and global route:

===========================================  ==================  ==================
Trial                                        tree stage, FF      global route, FF
===========================================  ==================  ==================
clean run (margin 40 only)                   -14.7               -17.5
bank-b: last hold pass at 10 ps of setup     -3.3                not run
bank-c: and chain inputs from a BUFx2        +1.6                -7.2
bank-d: and 20 ps more hold at chain heads   +5.4 (flow -14.6)   -1.1 (flow -21.1)
===========================================  ==================  ==================

In bank-d the flow's own figures include the chain heads' 20 ps of extra
uncertainty, which sign-off does not have; the worst is still chain 2's head.
On the clean run the extracted figure came 7.6 ps better than global route's
(-17.5 to -9.9 ps), and sign-off read -10.1 ps at FF.

The gate-level failure. Sign-off simulates the bank's routed netlist beside
the spine's RTL. The latency run ends with two edges of ``scan_en`` high,
where the bank netlist shifts its chains, so ``rsp_data`` held chain data
with ``rsp_valid`` low at the run's last falling edge (8,952 ns), and the
new assertion fired. The assertion now stands aside from a shift until a
reset (design review, P16). ``signoff run --only gatesim`` on the same bank
with that change passed 22 of 22 (build/signoff/bank-gatesim-fix of the
working tree).

Clean run, top after routing
----------------------------

Detailed routing took 59 minutes. Extracted, before the ECO::

    [INFO FLW-0960] spine hop registers 1930: clock arrival min 514.2 mean 570.9 max 629.2 ps at SS
    [INFO FLW-0960] bank port registers by pin arrival plus 182.9 ps: 527.2 543.2 529.6 542.1 ps
    [INFO FLW-0960] slow    setup worst   -46.2 total    -170.0   hold worst    -5.7 total     -26.3
    [INFO FLW-0960] fast    setup worst   190.2 total       0.0   hold worst   -36.8 total  -11338.3

The hop leaves, within 25 ps at the tree stage, spread over 115 ps once
extracted. Leaves of the ungated register tree came 70 to 92 ps earlier than
the tree stage's estimate, those of the gated trees 13 to 19 ps earlier (a
comparison of each of the 174 hop leaves on the tree stage's database and the
final one). The ECO then trimmed every leaf up to the latest (469 trim
buffers, target 616.9 ps) and delayed the banks' branches to meet them
(difference -0.3 ps after the four-size root balance). That made 1,545 hold
misses: 1,714 capture pads and 2,710 hold buffers went in, and 17,475 nets
were rerouted. The tree stage's estimate, not the ECO, is where the next
change belongs: a balance against global route's estimate, which put the
hop registers 27 to 43 ps after the banks as extraction did, would leave the
ECO little to do.

The bank with all three changes (trial bank-d, from its tree stage, with the
RTL of the release) was signed off (``signoff run signoff/wsb_bank.toml
--record`` on the trial's build)::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.01785 ns (at least 0), scan_in[3] to ingest_data[251]$_DFF_P_/SI
          hold/func/SS 0.018997 ns (at least 0), scan_in[2] to entries.entry[14].present.mismatch$_DFFE_PP_/SI
          hold/func/FF 0.004863 ns (at least 0), scan_in[2] to entries.entry[14].present.mismatch$_DFFE_PP_/SI
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS wsb_bank: 28 passed

The least setup slack of the bank is now the chain input into an early flop,
17.9 ps, where the clean run had 28.3 ps elsewhere. The trial is not the
clean run: its earlier stages came from the clean checkout's build, whose
inputs are the same.

The ECO of the clean run stopped in detailed routing::

    [ERROR DRT-1231] Pin u_staged_queue.u_queue.store\[1\]\[10\]$_DFFE_PP_/SE does not have access point

The same-row rule for neighbours did not cover this pin, whose net was
rerouted but whose cell a new one had been legalised against. The ECO now
gives every new and resized cell a free site on each side during its
legalisation. The make signoff run was stopped there, because the stage
repeats exactly, and the top's sign-off, flat timing and hop split of 1.1
were not reached.

The ECO with the padding was then run again by itself on the clean run's
routed top (run ``clean-1.1-eco2``, the flow's ``eco.tcl`` of the working
tree through ORFS ``make run``, into a results folder of its own). Its
legalisation kept every new cell a site from its neighbours, 17,209 nets were
rerouted, and detailed routing ended in 53.6 minutes with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:28:27, elapsed time = 00:53:34, memory = 23894.97 (MB), peak = 26277.86 (MB)

Its final report, extraction, GDS and sign-off were not run in this pass, and
it used the clean run's bank, which was not signed off. The next pass is one
clean ``make signoff`` of the release commit.
