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
