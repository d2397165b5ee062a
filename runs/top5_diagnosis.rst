Fifth pass: why the spine missed its share of the hop
=====================================================

On release 1.0 the spine took up to 641.4 ps of the 888.8 ps cycle on a
spine-to-bank hop, where the bank's budgets give it 500 ps (specification,
Budgets, run ``signoff-budgets``). Every hop met only flat. This record reads
the worst hop of each port group on the 1.0 top and decides the fix.

Runs
----

The 1.0 layouts were rebuilt from ``099fc5a`` in one checkout
(``make bank-final bank-views top-eco``), stopped after ``top-final``, so the
routed top here is the base variant before the timing ECO. Its own ECO moved
cells only on repaired paths and is not needed to read where the hop
registers sit.

``make top-hops`` (``scripts/hop_diagnosis.tcl``, new) times the top with the
bank's timing model at SS and splits each bank pin's path at the pin against
the bank's mean clock edge (the clock pin's arrival plus the views' 182.6 ps
of insertion). For the worst pin of each group it lists every cell of the
path with its place, the sinks of each net, the banks that the register
reaches, the routed length of each net by layer (``report_wire_length``),
and it draws the hop registers (``scripts/hop_picture.py``).

==========  ===============================================  =======================
Run         Database                                         Parasitics
==========  ===============================================  =======================
top10-cts   1.0 top after the tree (``4_cts.odb``)           placement estimates
top10-final 1.0 top routed (``6_final.odb``, base variant)   the flow's extraction
==========  ===============================================  =======================

Findings
--------

Outside setup slack at SS of the worst pin of each group, from the top's own
timing (run ``top10-final``)::

    hop: ingest       in  outside setup  -116.5 ps at u_bank1/ing_mask[0]
    hop: drain        in  outside setup  -104.9 ps at u_bank3/drn_index[0]
    hop: drain        out outside setup  -164.9 ps at u_bank2/rsp_valid
    hop: completion   in  outside setup     2.2 ps at u_bank3/cmp_index[4]
    hop: completion   out outside setup   -61.0 ps at u_bank1/tag_index[6]
    hop: staged       out outside setup   -61.9 ps at u_bank3/stg_tag[2]
    hop: done         in  outside setup    40.5 ps at u_bank0/dne_index[0]
    hop: acknowledge  in  outside setup    48.5 ps at u_bank0/ack_index[4]
    hop: acknowledge  out outside setup    57.7 ps at u_bank1/ack_ok

Flat timing's split on the fourth pass read -141.4, -121.4, -145.5, -16.0,
-51.0 and -41.5 ps in the first six groups. The top's own figures agree
within about 25 ps, except that completion in meets here by 2.2 ps where it
missed flat by 16.0 ps.

Every register on a failing hop served all four banks. The launching register
of the worst ingest pin reaches all four, and so does every capturing register
of the drain, tag and staged returns. The two pairs' pins are 230 um apart,
so no place is near all of them, and the placer put each register near the
ports on its other side, which its other paths pull towards:

- Ingest. ``u_ingest_steer.u_skid.out_data[256]`` (``ing_mask[0]``) sits at
  (103.8, 417.8) um, by the link's pins at the north edge, 416 um from the
  pin of bank 1 that it misses. The path has an inverter and six buffers, and
  the long runs are on M3 (123.5 and 96.0 um) with one on M5 (81.0 um).
- Drain in. ``u_drain_issue.u_skid.out_data[256]`` (``drn_index[0]``) sits at
  (94.4, 7.7) um, by the memory controller's pins at the south edge, 372 um
  from the pin of bank 3, through seven buffers and inverters, mostly on M3.
- Drain out. ``u_return_mux.return_rsp_data[137]`` sits at (123.5, 7.4) um,
  beside the response output stage at the south pins, 369 um from bank 2's
  ``rsp_valid``. The valid qualifies 288 data bits, so it reaches them through
  a buffer tree of five stages (the last with 54 sinks), 360 um of M3.
- Tag result and staged notice. ``done_entry[6]`` and ``notice_tag[2]`` sit
  at the queues, 286 and 280 um from the bank pins, with two buffers and an
  AND-OR gate on the way (about 200 um of M3 and M4).
- The completion, done and acknowledge indexes also serve all four banks,
  but their registers happen to sit near the middle, and they meet.

The picture shows it: the launching registers (orange) of ingest are in the
north half and those of drain in the south, and nearly every capturing
register (blue) is in the south half, by the response output.

.. image:: top5_hop_registers_release_1_0.png

The plan gave the hop's wire 150 ps for about 250 um of repeated wire. On 1.0
the registers were 280 to 420 um from the pins they missed, mostly on M3, so
that share was out of reach wherever the repeaters went. Upper layers or
better repeaters alone would not have closed 165 ps.

Fix
---

The cause is a register that serves both bank pairs. The fix gives it one
copy per pair, at the same pipeline stage, and places each copy beside its
pair's pins (banks 0 and 1 share their pin heights, as do banks 2 and 3):

- RTL (``5f59c81``, specification, RTL freeze; design review P1 to P10):
  south and north copies of the steering and drain issue registers and of
  the completion, done and acknowledge indexes, and south and north pair
  registers for every return group, with the consumers taking the OR of the
  pair. No port changes, and the lockstep check against release 1.0 finds no
  difference at any port.
- Flow (``flow/lib/hop_place.tcl``, after global placement): every register
  that drives only bank inputs, with its buffer tree, and every register fed
  from bank outputs through at most three gates, with the gates that feed it
  alone, moves to the mean of its bank pins, before the chains are stitched.
  A first version followed only single-fanout chains and left the ingest
  copies and the pair valid registers where the placer put them (trial
  ``top5-trial``: 2,603 cells moved; ``out_data_south[224]`` at the north edge,
  ``return_rsp_valid_north`` in the south half). The second version moved
  6,906 cells on the same database.
- Flow (``flow/wsb_top/func.sdc``, flow mode only): the registers that capture
  bank outputs get 30 ps more hold uncertainty, because with the wire gone
  hold at FF would rest on the bank's own clock-to-output, which is the
  bank's share (up to 35.9 ps on ``tag_*`` at FF on the fourth pass).
- Flow (``flow/wsb_top/eco.tcl``): the hop registers now lie along the whole
  spine, and the trial's tree spread their clock over 66 ps at global route
  (528.9 to 594.8 ps at SS) against 24 ps at the tree stage. The ECO trims the
  hop leaves again on the extracted tree before it balances the root. On the
  1.0 routed top the same trim took the hop registers from 466.2-508.8 ps to
  493.0-514.1 ps with 211 BUFx2.
- Bank pins by data flow and upper-layer hop nets were not taken up: with the
  copies beside the pins the hop's wire is the spine's width, and the bank
  stays as signed off.

Trial at global route
---------------------

The RTL and the first placement script, built to global route in a separate
checkout (run ``top5-trial``): no overflow (18.5% of tracks), setup +9.4 ps at
SS and hold +7.6 ps at FF after repair, 1,930 hop registers. The top's own
split on that database (placement estimates)::

    hop: ingest       in  outside setup   -10.0 ps at u_bank0/ing_data[224]
    hop: drain        in  outside setup     0.3 ps at u_bank3/drn_old[154]
    hop: drain        out outside setup  -168.9 ps at u_bank2/rsp_valid
    hop: completion   out outside setup    62.0 ps at u_bank1/tag_valid
    hop: staged       out outside setup    67.5 ps at u_bank3/stg_valid

The three misses left were the registers that the first placement script
missed (above). The second version went into the clean run.

Runs after the clean run's tree stage
--------------------------------------

A clean ``make signoff`` of ``0d9a166`` (the second placement script) was
stopped at global route, for two causes read at its tree stage:

- ``return_rsp_valid_north`` sat beside its pins, but the placer's buffer
  chain on the pair's valid ran 150 um south and back (outside setup
  -202.7 ps at the tree stage). ``hop_place`` now removes the placer's
  buffers on the paths that it moves (3,183 on that database), and
  placement's repair buffers them again from the new positions.
- Run ``top5-b`` (that fix, in a separate checkout) reached global route with
  no overflow (19.6% of tracks) but at -59.8 ps setup at SS. The worst path
  started at bank 1's acknowledge result, ``returned_ack_ok[1]``, which the
  script had moved to bank 1's pin, 190 ps of wire ahead of the allocator's
  adder. The script now moves only registers that serve a bank pair. The
  same stage took 45 minutes, 38 of them in hold repair of the registers that
  capture bank outputs, against an estimated tree that put the spine's hop
  registers 25 to 65 ps after the banks. Global route now repairs only hold
  misses beyond 100 ps, and the ECO repairs hold on the extracted wires.
- Run ``top5-c`` (both fixes, and 48 ps more hold uncertainty at the capture
  registers in place of 30) stopped in the tree stage's hold repair with
  RSZ-0060 after 6,242 hold buffers, at -81.1 ps on
  ``notice_full_south/SI``: the uncertainty holds at the scan input too. The
  margin went back to 30 ps.

Run ``top5-c2`` (30 ps again, pair registers only, no hold repair at global
route) reached global route in 16 minutes for that stage, with no overflow,
setup -48.8 ps at SS and hold -41.5 ps at FF, to be repaired by the ECO on
the extracted wires. Its split at global route (placement estimates)::

    hop: ingest       in  outside setup    96.3 ps at u_bank3/ing_last
    hop: drain        in  outside setup    53.6 ps at u_bank3/drn_valid
    hop: drain        out outside setup   -11.5 ps at u_bank1/rsp_valid
    hop: completion   in  outside setup   112.9 ps at u_bank3/cmp_index[6]
    hop: completion   out outside setup   114.9 ps at u_bank1/tag_valid
    hop: staged       out outside setup   127.7 ps at u_bank3/stg_valid
    hop: done         in  outside setup    31.1 ps at u_bank1/dne_index[4]
    hop: acknowledge  in  outside setup    48.8 ps at u_bank1/ack_index[4]
    hop: acknowledge  out outside setup    50.2 ps at u_bank1/ack_ok

Every group but one now meets its outside setup share, against five that
missed by 61 to 165 ps on the 1.0 top. The one left is ``rsp_valid``, which
qualifies all 288 data bits of its pair, so it reaches gates in all four
lanes through a buffer tree of seven stages, 117 um at most from its pin.
Its worst setup of the whole top is not a hop: ``notice_valid_north``,
beside the north banks' pins, reaches the register block's tag error counter
through 230 ps of wire (-19.5 ps at the tree stage). Both are next.

Routed trial
------------

Run ``top5-b`` was routed (66 minutes of detailed routing) and extracted in
the flow's final stage, and its ECO was stopped at the reroute of 32,118
nets (the leaf trim, 1,606 data-input hold buffers and their neighbours),
which would not have ended within the session. ``scripts/flat_budgets.py``
then split every hop of the routed top before its ECO, with sign-off's
extraction of both levels (run ``top5-b-budgets``; the bank of the clean
run, ``wsb_bank`` SIGNOFF PASS). Outside and inside setup slack at SS, ps:

==============  =============  =======  ======
Group           1.0 (outside)  outside  inside
==============  =============  =======  ======
ingest in       -141.4         29.1     128.3
drain in        -121.4         -5.1     129.1
drain out       -145.5         -54.8    135.2
completion in   -16.0          86.9     137.3
tag result out  -51.0          355.1    103.6
staged out      -41.5          344.2    95.5
done in         19.5           43.5     171.3
acknowledge in  25.2           28.9     170.8
acknowledge out 78.4           366.9    164.6
==============  =============  =======  ======

The hop registers of the routed trial sit at each lane's height, between the
two banks of their pair (``make top-hops HOP_STAGE=final``):

.. image:: top5_hop_registers_trial.png

The 1.0 column is the fourth pass's ``signoff-budgets``. Of the misses left,
``drain out`` is ``rsp_valid`` into the data gates of its pair (above), and
``drain in`` is ``drn_valid``, one bank's valid register, which the script
leaves to the placer. This run still moved the single-bank acknowledge
results to their pins. At FF the outside hold of the bank outputs was
-10.9 ps at worst (``u_bank0/rsp_data[110]``), before the ECO's padding of the
capture registers' data inputs, and the inside hold of ``ing_mask[31]`` into
bank 1 read -4.7 ps, where the fourth pass read +1.1 ps on the same bank.
The chain inputs' inside setup read -63.0 ps against the new 700 ps split,
for a bank that was built for 500 ps.

What was not run
----------------

No ECO of the fifth pass reached its end, so there is no hold figure after
the ECO's padding, no flat timing of the whole design and no sign-off of a
1.1 top. The 1.0 ECO was not rebuilt.
