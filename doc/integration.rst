Bikaner-WSB integration notes
=============================

Bikaner-WSB goes into the chip as one hard macro, ``wsb_top``. It holds the spine logic, four placed copies of the hardened bank ``wsb_bank`` with ten SRAMs each, and the thermal sensor macro ``tsdm`` at its centre. Ports and behaviour are in the interface specification, and the reasons behind the figures here are in the specification. The sign-off verdicts of both levels are in the README. The hand-off views come from the layouts of run ``clean-1.1c`` (``make signoff`` from an empty build, ``runs/clean_1_1c.rst``), and every figure on this page is that run's unless it names another.

Outline
-------

The top's outline is derived from the bank's in ``flow/wsb_top/floorplan.tcl``, from the spine width, the channel between the north and south banks and the end margins, so a new bank outline changes the top's too. The outlines below are those of the specification, Floorplan, and the placements come from the floorplan of the routed top. Coordinates are in um from the top's lower left corner.

.. list-table::
   :header-rows: 1

   * - Object
     - Size
     - Lower left
     - Orientation
   * - ``wsb_top``
     - 222.48 x 470.88
     - 0, 0
     -
   * - ``u_bank0``, south west
     - 79.218 x 220.32
     - 2.16, 10.752
     - MY
   * - ``u_bank1``, south east
     - 79.218 x 220.32
     - 141.858, 10.752
     - R0
   * - ``u_bank2``, north west
     - 79.218 x 220.32
     - 2.16, 239.808
     - MY
   * - ``u_bank3``, north east
     - 79.218 x 220.32
     - 141.858, 239.808
     - R0
   * - ``u_tsdm``
     - 24 x 18
     - 99.264, 226.53
     - R0

The sensor has a 4 um placement keep-out on every side (95.264 to 127.264 by 222.53 to 248.53), and its LEF blocks M1 to M5 over its whole body, apart from its pin openings on M5 at its north edge. Both lie inside the top and ask nothing of the chip, but a sensor view that replaces ours must keep them. The block uses every layer from M1 to M9 over its whole outline: M1 to M7 for its signals and grid, M8 and M9 for the straps that the bumps feed.

Pins
----

Every signal pin is on the north or south edge, within the spine's span, and pins alternate between M5 (0.024 x 0.4 um) and M3 (0.018 x 0.4 um), each on its track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span in x
     - West to east
   * - north (y = 470.88)
     - 454, half on M3 and half on M5
     - 81.08 to 139.44
     - the register port with ``reg_clk`` and ``reg_rst_n``, ``scan_en`` and the test ports of chains 8 to 19, ``rst_n``, then the link, with ``clk`` on M5 in the middle of the edge (x = 110.22)
   * - south (y = 0)
     - 629, 314 on M3 and 315 on M5
     - 81.08 to 139.45
     - test ports of chains 0 to 3, the memory controller's staged notices, completions, drain requests and responses, then the test ports of chains 4 to 7
   * - supply
     - ``VDD``, ``VSS``, ``VDD_TS``
     - whole outline
     - ``VDD`` and ``VSS`` on the M9 straps (2 um wide, one of each net every 6 um), ``VDD_TS`` on its own two M9 straps over the sensor (1.6 um wide, at x = 104.16 and 116.16)

Power and bumps
---------------

VDD and VSS bumps alternate on a 40 um pitch counted from the die centre, and each 16 um pad feeds every M9 strap of its net under it at three points, on its centre line and 6 um to either side. The bump at the die centre, over the sensor, is ``VDD_TS`` alone. ``VDD_TS`` is never joined to ``VDD``, and the sensor's ground is ``VSS``. The feed points are written by ``make top-bumps`` (``flow/lib/top_bumps.tcl``) from the routed database into ``signoff/wsb_top.toml``, where the top's drop analysis reads them, and ``flow/wsb_top/pdn.tcl`` builds the grid.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Feed points on M9
     - Drop at SS (``wsb_top``), limit 1.5%
   * - ``VDD``
     - 26
     - 200
     - 0.88%
   * - ``VSS``
     - 28
     - 233
     - 0.89%
   * - ``VDD_TS``
     - 1, at 110.16, 235.44
     - 2, at 104.16, 235.44 and 116.16, 235.44
     - 0.21% (estimate)

The drop is analysed at SS (0.63 V) with each bank loaded with its own run's power and each SRAM at 1.5 mW, and a bank adds at most 0.5% of its own (specification, Budgets). The chip's package and bumps outside the block are not part of these figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Reaches
     - Insertion at SS, mean
   * - ``clk``
     - north, M5, x = 110.22
     - 888.8 ps in ``func``, 10 ns in ``shift``
     - spine, the four banks through their gates, the sensor
     - 646.3 ps to the spine's registers, 635.2 to 662.8 ps to the banks' (``build/flat/signoff-budgets``)
   * - ``reg_clk``
     - north, M3, x = 82.27
     - 10 ns in both modes
     - the register port side of the register handshake, chain 19
     - about 73 ps (one path of ``wsb_top``)

The two clocks are asynchronous. Every signal that crosses between them goes through a two-stage synchronizer, and the constraints bound each crossing with one ``clk`` period (888.8 ps) and no hold check. Both clocks carry 27 ps of setup and 8 ps of hold uncertainty. In ``shift`` mode the tester holds ``scan_en`` at 1, so every flop takes its scan input and every clock gate is open. The shift constraints leave ``scan_en`` free all the same, because OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and they time it against both clocks. The insertion of each corner is in the top's Liberty views.

Port budgets
------------

The chip must meet the outside share of each port budget. Budgets count from the mean clock arrival of the block's registers, with a BUFx2 driving each input and 10 fF on each output, as in ``flow/wsb_top/func.sdc`` and ``flow/wsb_top/shift.sdc``. The budgets inside the block, between the spine and the banks, and the scan and reset budgets are derived in the specification, Budgets.

.. list-table:: Port budgets and flat slack, ps (``build/flat/signoff-budgets``, functional mode)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, each way
     - ``shift``, each way
     - Setup at SS, in and out
     - Hold at FF, in and out
   * - link (``lnk_*``)
     - ``clk``
     - 400
     - 5,000
     - 17.8, 116.1
     - 12.5, 70.4
   * - memory controller (``mc_*``)
     - ``clk``
     - 356
     - 5,000
     - 15.3, 11.9
     - 7.5, 58.1
   * - register port (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_err``)
     - ``reg_clk``
     - 5,000
     - 5,000
     - 4,557.7, 4,740.8
     - 11.8, 61.7
   * - test (``scan_in``, ``scan_out``)
     - ``clk``, and ``reg_clk`` for chain 19
     - hold only, since no register samples a chain input while ``scan_en`` is 0
     - 5,000
     - none in ``func``
     - 16.6, 55.5
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 888.8 to the synchronizer, no hold
     - the same
     - 826.2, 883.2
     -

Sign-off's own extraction of the top (``wsb_top``) reads setup -8.5 ps at SS on two endpoints of the bank reset's fanout and hold +3.9 ps at FF in functional mode, and setup +97.1 ps at SS and hold +3.9 ps at FF in shift mode, and flat timing reads the same (``build/flat/signoff``). The port budgets count from the mean clock arrival of the registers that the clock reaches when the constraints are read. The handed-off shift constraints (``wsb_top_shift.sdc``) leave ``scan_en`` free, so every register is clocked when they are read.

Resets
------

Each reset is asynchronous and active low. ``rst_n`` is synchronized into ``clk`` and applied synchronously, so ``clk`` must run while it is low. ``reg_rst_n`` resets the register port as soon as it falls and is released on ``reg_clk``. The two are independent and may be asserted and released in either order. A register access during a core reset ends with ``reg_err`` = 1 and has no effect, and a register port reset leaves core traffic and the core registers alone.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Clock running
     - Least pulse at power-up
     - After release
   * - core, banks included
     - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles; later any pulse that spans a rising edge resets fully, and the core stays in reset for at least 16 cycles
     - the readies and the online outputs rise together once the banks are out of reset, three edges after the stretched reset ends
   * - register port
     - ``reg_rst_n``
     - ``reg_clk``, and ``clk`` for the core end of the port
     - 4 ``reg_clk`` cycles; later any pulse of 1 ns or more, at any phase
     - ``reg_ack`` falls with ``reg_rst_n``, and the first access is taken at the 11th rising ``reg_clk`` edge after ``reg_rst_n`` rises

The online outputs fall within 3 cycles of ``rst_n`` falling, and the partners then drop their state as the interface specification, Resets, requires. The sensor has no reset pin.

Scan
----

There are 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz with ``scan_en`` at 1. A bank's chains run through that bank alone and have their test ports on the edge nearest it. The RTL ties ``scan_out[19:16]`` low, and the spine's chains are stitched in layout.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flops a chain
     - Test ports
   * - 0 to 3
     - bank 0
     - ``clk``
     - 660
     - south, west end
   * - 4 to 7
     - bank 1
     - ``clk``
     - 660
     - south, east end
   * - 8 to 11
     - bank 2
     - ``clk``
     - 660
     - north
   * - 12 to 15
     - bank 3
     - ``clk``
     - 660
     - north
   * - 16 to 18
     - spine
     - ``clk``
     - 1,606 each (4,818 in all)
     - north
   * - 19
     - spine, register port side
     - ``reg_clk``
     - 52
     - north

 The register port's ten flops with an asynchronous reset (its reset synchronizer, stretch, core end hold, ``request`` and ``reg_ack``) have no scan twin and are on no chain.

A shift through all 20 chains passed on the routed top (``scripts/scan_shift.py``, ``wsb_top_final``). ``scan_en`` (north edge, M5) reaches the spine's scan flops, the clock gates' test enables and the banks' pins through a balanced tree of 147 buffers, and in each bank through a tree of 147 more that reaches its flops 311.4 to 367.6 ps after the bank's clock pin at SS (the bank's timing view summary). Flat timing meets shift mode at both corners (``build/flat/signoff``). In functional mode no register samples a chain input, which ``scripts/check_scan_paths.py`` proves on the routed netlists, so the chain ports there have only their hold checks.

Hand-off views
--------------

``make handoff`` writes every view from the routed databases, with a manifest that lists each file. Each timing model is written in an OpenROAD session of its own for its corner, with the functional constraints and that corner's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Corners or modes
     - Made from
   * - ``wsb_bank``
     - abstract LEF, with its M6 supply pins
     -
     - the routed database
   * - ``wsb_bank``
     - Liberty timing model, with the bank's own insertion and no source latency
     - SS, TT, FF
     - the routed database and its SPEF, a session for each corner
   * - ``wsb_bank``
     - netlist, SPEF
     - SPEF for each corner
     - the routed database and its extraction
   * - ``wsb_bank``
     - SDC
     - ``func``, ``shift``
     - ``flow/wsb_bank/func.sdc``, ``flow/wsb_bank/shift.sdc``
   * - ``wsb_bank``
     - GDS
     -
     - the final stream-out, with the SRAM cells empty
   * - ``wsb_top``
     - GDS with the four banks merged
     -
     - the timing ECO's stream-out, with the SRAM and sensor cells empty
   * - ``wsb_top``
     - abstract LEF, with ``VDD``, ``VSS`` and ``VDD_TS`` pins
     -
     - the timing ECO's database
   * - ``wsb_top``
     - Liberty timing model
     - SS, TT, FF
     - the timing ECO's database and its SPEF, a session for each corner
   * - ``wsb_top``
     - netlist, SPEF of the top and of each bank copy
     - SPEF for each corner
     - the timing ECO's database and both levels' extraction
   * - ``wsb_top``
     - SDC
     - ``func``, ``shift``
     - ``flow/wsb_top/func.sdc``, ``flow/wsb_top/shift.sdc``
   * - ``tsdm``
     - black-box LEF, Liberty, Verilog model
     - Liberty at SS, TT, FF
     - ``scripts/tsdm_views.py``

The top model check of ``make handoff`` times the flat design at SS and FF and compares each arc of the top's Liberty model. At every port outside the scan chains the two agree to 0.0 ps. At the chain ports the model's hold is up to 9.4 ps larger than flat timing's at SS and 3.3 ps at FF, and its clock to output up to 4.6 ps smaller at SS, within the 15 and 9 ps that the check allows there. The chain inputs have no setup arc in functional mode.

The GDS leaves the cells of the 40 SRAMs and of the sensor empty, since the kit's SRAMs and the analog team's sensor have no layout here. The chip's merge must bring in both. The sensor's views are black boxes written from the sensor's figures, not from its layout.

Estimates
---------

These figures rest on the SRAMs' typical-only timing view, which the constraints derate by 10% at every corner, or on the sensor's black-box views, so they are estimates until the real views replace them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rests on
   * - bank hold at FF, alone and flat
     - 11.1 ps alone (``wsb_bank``), 3.9 ps flat in both modes (``build/flat/signoff``)
     - the SRAM's typical-only view
   * - sensor pin checks, flat
     - ``sample_req`` setup 291.8 ps and hold 211.5 ps at SS, 482.8 ps and 88.0 ps at FF, outputs met (``build/flat/signoff``)
     - the sensor's Liberty views
   * - sensor clock insertion and output delay
     - 90 ps and 320 ps
     - the sensor's Liberty views
   * - sensor answer and sample spacing
     - 8 cycles, exact spacing from 11 cycles up
     - the sensor's behavioural model
   * - ``VDD_TS`` drop
     - 0.21% (``wsb_top``)
     - the sensor's 0.5 mW in its black-box view

Open items
----------

Open items are listed in ``signoff/pending`` and in the README. What a chip team should know:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - top setup at SS
     - -8.5 ps on 2 endpoints, from ``u_reset_ctrl.bank_reset`` through a chain of 20 buffers to ``u_staged_queue.popped``
     - ``wsb_top``
   * - spine-to-bank hop skew
     - 46.8 ps of 40 at SS, from ``u_bank2/drain.rsp_data[115]`` to ``u_return_mux.return_rsp_data_north[115]``
     - ``build/flat/signoff``
   * - spine-to-bank budget split, functional mode
     - the spine's side takes 630.1 ps of its 500 ps at SS on ``u_bank3/drn_valid``, and two bank outputs reach spine registers clocked after the bank's mean edge at FF (-11.3 ps at ``u_bank2/rsp_data[193]``, -2.4 ps at ``u_bank2/ack_err``); the bank's inside share covers each, and flat slack is positive in every group
     - ``build/flat/signoff-budgets``

Each input of the bank's timing model carries a ``max_transition`` of 150 ps, since the bank is timed for setup at that slew and its model gives each input a single setup figure taken there. A chip that drives the bank directly must keep the slew at its pins within that limit, or time the bank flat.
