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
