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
