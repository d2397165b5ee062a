wsb_top second pass: grid, bank clock branches and scan enable
==============================================================

The first full pass (runs/top_first_pass.rst) left four sign-off misses at
the top: VDD drop, setup and slew at the reset stages that its ECO moved,
and the hop skew seen flat. Each had a cause in the layout, and the fixes
went into the flow, not the ECO, so that one run from the floorplan on
took them all. Every stage ran with ``NUM_CORES = 8``.

Static drop
-----------

The drop analysis draws a bank's current through its M6 supply pins, one
node at the middle of each pin, and each pin is an M6 strap 0.288 um wide
across the whole bank. On the core's M7 pattern the nearest VDD strap was
3.7 um from that middle and the nearest VSS strap 1.7 um, so VDD lost about
5 mV along the thin M6 before it reached M7. That is why VDD read 2.14% and
VSS 1.38% on the same bumps. The rest of the drop was in the spread from
each bump through M8 and M9, then 1.6 um straps every 8.8 um.

Two changes went into ``flow/wsb_top/pdn.tcl``:

* each bank has its own M7 pattern, the core's pitch of 10.8 um, with a VDD
  and VSS pair 0.5 um apart that closes on the bank's centre line;
* M8 and M9 straps are 2 um wide, the widest that the kit's rules allow
  (M8.W.5, M9.W.5), with a strap of each net every 6 um and the 1 um space
  that wide metal needs.

The first try widened M8 and M9 to 3.6 um on the routed ECO database by
script, which the rules do not allow, and read 1.50% on VDD. Then the new
grid was built on the same database and judged with the ir check alone
(``--only ir``, out build/signoff/irtry2), with the feed points that
``make top-bumps`` writes for it:

======  ===========  ===========  ============
Rail    top-base     3.6 um M8/M9  new grid
======  ===========  ===========  ============
VDD     2.14%        1.50%        0.87%
VSS     1.38%                     0.86%
VDD_TS  0.19%                     0.19%
======  ===========  ===========  ============

Bank clock branches
-------------------

One BUFx12 beside each bank's gate drove the 120 um to the bank's clock pin
and the last reset stage beside it. Sign-off's reports had those pins at
172 to 228 ps of slew at SS. The bank's own tree is slower with a slow edge:
its registers' mean insertion in the slow view is 168.9 ps with an ideal
edge, 177.7 ps at 30 ps and 204.2 ps at 200 ps. So the banks' registers were
later than the balance took them to be, which is much of the 81.3 ps hop
skew that flat timing found.

Each branch now has three BUFx12: beside the gate, halfway, and beside the
bank's clock pin, where the last reset stage also takes its clock
(``flow/lib/top_clock.tcl``). The bank's views give their insertion summary
at 25 ps of pin slew (176.2 ps mean at SS), and the model's own arcs take
the pin's slew from their tables as before. The ECO no longer moves the
reset stages.

Scan enable and slew margins
----------------------------

The top's constraints now leave ``scan_en`` free in the flow, with a false
setup path from it, and hold it at 0 only when sign-off reads them, as the
bank's do. So the flow buffers its 3,936 loads and repairs the shift paths
for hold from the placement on, and the ECO no longer has to.

Extraction had put input buffers at the south pins, output buffers and some
long nets up to 49% over the slew limit that the estimates kept them
within, so every repair now keeps 25% of slew margin and 10% of load margin.

Tree and global route
---------------------

Figures from the flow's own reports (``4_cts_repaired.rpt``,
``5_1_grt_top.rpt``), setup at SS and hold at FF, with placement and then
global-route parasitics:

=========  ======  ======  ========  ===================  ====================
Stage      Setup   Hold    Overflow  Spine mean, ps       Bank means, ps
=========  ======  ======  ========  ===================  ====================
cts        +20.4   +10.0             486.5                475.5 to 479.1
grt        +20.3   +10.0   0         509.7                488.5 to 489.3
=========  ======  ======  ========  ===================  ====================

The means met within 10 ps at the tree, so the hook put no buffer at the
root. With ``scan_en`` free, repair after the tree inserted 1,154 hold
buffers (1,072 in the first pass) and global route 20 more. Global routing
used 18.3% of the tracks, M3 the most at 40.0%, with no overflow.

Routing and extraction
----------------------

Detailed routing took 64 minutes and ended with no violation. Extraction
gave::

    [INFO FLW-0952] spine registers 3841: clock arrival min 420.6 mean 440.6 max 471.9 ps at SS
    [INFO FLW-0952] bank registers by pin arrival plus 176.2 ps: 448.8 458.8 455.9 455.2 ps
    [INFO FLW-0952] slow    setup worst   -22.2 total     -84.7   hold worst    14.5 total       0.0
    [INFO FLW-0952] fast    setup worst   182.9 total       0.0   hold worst     2.1 total       0.0

The worst path runs from the ingest skid's ``out_valid[1]`` to bank 0's gate
hold counter, over two long wires. Sign-off's slack, electrical and clocks
checks on this base database (``--only``, build/signoff/top2-base-timing)
found setup -22.2 ps at SS on 7 endpoints, hold -0.2 ps at FF on one
(``lnk_done_ready`` to the done queue), no pin over the slew or load limits,
and two register clock pins at 92.5 ps of slew at TT against 60 ps. One of
them, ``u_staged_queue.u_queue.store[9][13]``, hangs on a leaf buffer 80 um
away with the return mux registers.

Timing ECO
----------

The ECO (``flow/wsb_top/eco.tcl``) no longer frees ``scan_en`` or moves the
reset stages. It took three runs on the routed database.

Run 6 found the means 14.1 ps apart, the banks later, and a BUFx4 ahead of
the spine made them no closer, so it was taken out again. Its repair then
split 86 nets that were within the flow's 25% slew margin, and the final
report of the variant read -239.9 ps of setup at SS::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_bank1 (rising edge-triggered flip-flop clocked by clk)
         1    6.2  154.5  150.2 1098.0 ^ hold11869/Y (HB4xp67_ASAP7_75t_R)
         1   13.3  318.3  181.0 1279.0 ^ wire11860/Y (HB1xp67_ASAP7_75t_R)

The flow's stages each set the cells kept out, and ``load_design`` does
not, so the ECO session had no dont_use list and its slew repair put in 60
HB1xp67. Their new nets had no parasitics, since the rest of the design
kept its extracted SPEF, so the repair saw them as fast. The ECO now sets
the dont_use list itself and repairs slew without the flow's margin.

Run 7 stopped in setup repair while rebuffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_15468_/Y' and net '_07100_' at grid (94335, 333735): found route to 2 pins, expected 5

Setup repair now sizes cells and swaps thresholds only, which keeps every
net as extracted. Run 6 had closed setup the same way (35 cells, 32 of them
threshold swaps).

Run 8 also moves register clock pins that sit more than 40 um from their
leaf buffer to the nearest leaf buffer of the same tree. It moved nine,
resized 36 cells, added 5 hold buffers and rerouted 1,061 nets. Detailed
routing ended with no violation. The variant's final report::

    [INFO FLW-0952] spine registers 3841: clock arrival min 421.7 mean 441.6 max 460.9 ps at SS
    [INFO FLW-0952] bank registers by pin arrival plus 176.2 ps: 449.7 459.6 456.9 456.1 ps
    [INFO FLW-0952] slow    setup worst    24.4 total       0.0   hold worst    13.8 total       0.0
    [INFO FLW-0952] fast    setup worst   182.5 total       0.0   hold worst     5.7 total       0.0

Sign-off's slack, electrical and clocks checks on it (build/signoff/top2-eco-timing):

==========================  ========================  ========================  ========================
Figure                      First pass, after ECO     Second pass, base         Second pass, ECO run 8
==========================  ========================  ========================  ========================
setup at SS                 -58.1 ps, 5 endpoints     -22.2 ps, 7 endpoints     +24.4 ps
hold at FF                  +5.6 ps                   -0.2 ps, 1 endpoint       -0.25 ps, 1 endpoint
pins over the slew limit    35, worst 520 ps          0                         0
clock pins over 60 ps (TT)  0                         2, worst 92.5 ps          0
==========================  ========================  ========================  ========================

The hold miss is ``lnk_done_ready`` to ``u_done_queue.taken_valid`` at FF,
which the flow's own extraction had at +5.7 ps, so the ECO's 5 ps hold
margin did not cover the difference between the two extractions.

Flat timing
-----------

``scripts/flat_timing.py`` on the ECO's database with sign-off's SPEF of
both levels (build/flat/top2-eco):

==============================  ===================  ===================
Figure                          First pass, ECO      Second pass, ECO
==============================  ===================  ===================
setup at SS, functional         -67.0 ps             +5.8 ps
hold at FF, functional          +6.4 ps              +4.1 ps
hop skew at SS                  81.3 ps              36.4 ps
sensor pin checks               met                  met
==============================  ===================  ===================

The functional mode meets every figure flat, R10's 40 ps hop skew included.
Shift mode does not. With ``scan_en`` free, as the script times shift, its
last loads see it about 6.3 ns after the port: repair buffered its 3,936
loads as a chain of 30 BUFx5 and BUFx3 at the top and 16 more in each bank,
each driving about 45 loads and the next buffer. The shift constraints
leave it 5 ns (setup -4,946.8 ps at SS, 4,247 endpoints). Sign-off holds
``scan_en`` at 1 in shift mode and does not time it. A balanced buffer tree
for ``scan_en`` at both levels is the next step.

Idle power
----------

``scripts/idle_power/idle_power.py`` on the ECO's database and the routed
bank, with sign-off's SPEF at SS (build/idle/top2-eco):

=======  ==========  ========  ========  ========
Window   Length, ns  Spine mW  Banks mW  Total mW
=======  ==========  ========  ========  ========
load     3,640.5     19.338    34.134    53.473
idle     1,820.2      8.234     0.242     8.476
=======  ==========  ========  ========  ========

Idle is 15.9% of full load against 15% (16.1% in the first pass). The
spine's 3,841 registers are all clocked while the link is idle. Gating its
wide data registers needs clock gates in the spine, an RTL change behind the
existing clock gate wrapper.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran on a fresh clone of the first pass's last commit
(2a9cdde), with an empty build folder, while this pass went on. Each level
was built from its RTL:

========================  ======  ========  ==============================================
Step                      Result  Time, s   Notes
========================  ======  ========  ==============================================
bank to GDS and views     PASS    2,733     route 1,877 s
top to GDS                PASS    7,516     synthesis to final; the ECO was stopped by
                                  + 4,009   mistake (a process kill aimed at this pass's
                                            ECO matched its command line too) and ran again
bank sign-off             PASS    961       SIGNOFF PASS, record within 2% of
                                            runs/signoff.csv on all 23 figures
top sign-off              FAIL    3,837     as listed below
flat timing               FAIL    206       the first pass's figures again
SLVT share                PASS    2         0.0%
idle power ratio          FAIL    483       16.1%, as in the first pass
bank and top scan shift   PASS    173       4 and 20 chains
four-state reset check    PASS    5
bank floorplan            FAIL    11        utilization 94.7%: the check counted the
                                            routed bank's filler cells
top floorplan             not run           its TOP_STAGE=eco entered every stage's
                                            hash, and it began to rebuild the top; stopped
========================  ======  ========  ==============================================

The bank came out as recorded, so its flow repeats from a clean checkout.
The top's sign-off found the first pass's ECO figures again (setup -58.1 ps
at SS on 5 endpoints, 35 pins over the slew limit, VDD drop 2.14%), which
the README of that commit gives. It also found a fault that the first
pass's partial runs had not looked for: the output net of the ECO's root
buffer ``clkeco_spine0`` was left open, which failed the routing, LVS and
parasitics checks::

    fail opens: 1 of 22300 nets open: clkeco_spine0_net (clkeco_spine0/Y on M1 at 110.465 309.726 um does not reach clkdelay_spine1/A)

Flat timing had reported the same net as its one driver without
parasitics.

Two faults of the project's own steps came out as well. The bank's
floorplan check counted filler cells in its utilization, which a routed
database has, so it now leaves them out: the routed bank reads 55.4%, a
miss already listed, and the placed bank 53.9% as before. The top's check
takes ``TOP_STAGE`` from make's command line, which the stage hashes took
in, unlike ``BANK_STAGE``. ``make TOP_STAGE=eco top-check`` now keeps every
stage and passes on the ECO's database. The second pass's ECO kept no root buffer, and its whole run
passes routing, LVS and parasitics, but the cause was not found, so a
buffer that the balance keeps may be left open again.

The whole run
-------------

``signoff run signoff/wsb_top.toml --record`` on ECO run 8 (out
build/signoff/wsb_top) ended::

    SIGNOFF OPEN wsb_top (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record

==============  ==============================================================
Check           Result
==============  ==============================================================
slack           setup +27.8 ps at SS; hold -0.25 ps at FF on one endpoint
                (``lnk_done_ready`` to ``u_done_queue.taken_valid``), open
electrical      every pin within the slew and load limits
clocks          every register clock pin within 60 ps of slew at TT; port
                skew within 44.4 ps
ir              VDD 0.87%, VSS 0.87%, ``VDD_TS`` 0.19%
drc             clean on 221 of 1,104 windows, markers only in the 15 rules
                that stock blocks break too; the sensor taken as its LEF pins
lvs, routing    clean, no open net
mutants         27 of 30 and 20 of 20; coverage 100% of lines, 99.7% of
                branches
record          22 figures written to runs/signoff.csv
==============  ==============================================================

Scan shift through all 20 chains passed on the ECO's database
(``scripts/scan_shift.py``, build/scan_shift/wsb_top_eco2), and the SLVT
share is 0.0% of 90,272 cells.

What was not run
----------------

The hold miss needs one more ECO run with more hold margin at FF, and a
whole run after it. ``make signoff`` has run whole on the first pass's
commit only, not on this pass's flow. The flat shift mode and the idle
ratio stay open, as above.
