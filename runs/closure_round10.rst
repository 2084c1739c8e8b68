Closure pass, tenth round
=========================

This round completes the sign-off of round 9's engine, compares that
engine's extraction with the estimates of the repair after global routing
net by net, changes the repair and the engine's tree stage after what the
comparison shows, routes the slice on its new clock tree (eb47fe6), and
builds the engine again on that slice.

The build folder of round 9 survived. Round 9's engine sign-off had been
started at the end of that round and was stopped with it, after 475 s;
it was run again here on the same databases. The slice and the new engine
were built in a second checkout of faef033 with a build folder of its
own, with the engine's flow changes of this round applied to it, so that
the first checkout's databases stayed as they were for the sign-off and
the scratch sessions.

Round 9's engine, signed off
----------------------------

``signoff run signoff/engine.toml -j 8 --record`` on round 9's routed
engine (timing ECO in restore-only mode) took 51 min 41 s::

    SIGNOFF OPEN engine (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

equiv, rtl and gatesim passed for the first time on a routed engine, and
their pending rows failed only because they had nothing left to fail::

    fail pending/*: nothing fails under the pending row engine:equiv: remove the row

Those three rows are removed. This is the first routed engine signed off
since scan_reorder stopped moving the buffers that serve other loads
(b79de76) and synthesis kept u_axil_front's state register binary. DRC,
LVS, routing, mutants, power, macros and the rest passed as in round 5.
Against round 5's engine:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - round 5 (runs/closure_round5.rst)
     - round 9, signed off here
   * - setup at SS
     - -124.8 ps, 1,045 of 26,337 endpoints
     - -165.3 ps, 678 of 26,527 endpoints (``fab_wr_ready[4]`` into
       ``g_lane[4].g_quarter[3].pin_bits[35]``); -28.3 ps at TT
   * - output setup at SS
     - met
     - -9.0 ps, ``u_reset_chain_core/chain_n[0]`` to ``desc_ready``
   * - hold
     - -31.7 ps at SS, -32.4 ps at FF
     - -38.5 ps at SS (939 endpoints), -33.3 ps at TT, -33.6 ps at FF
       (1,911), slice write data into u_fab_coll's FIFO entries
   * - slew over 0.32 ns at SS
     - 166 pins, worst 0.4765 ns
     - 110 pins, worst 0.589 ns (u_fab_coll/place24463/A)
   * - port-register skew at SS
     - 76.5 ps (132 of 3,538)
     - 65.4 ps (1 of 3,537: the spare flop spare_r2c6_flop1)
   * - clock slew at TT
     - met
     - 111.3 ps against 60 ps on 12 pins (spare_r1c20_flop1/CLK)
   * - static drop
     - VDD 6.58%, VSS 5.45%
     - the same
   * - power
     - 507.3 mW
     - 508.8 mW
   * - equiv, rtl, gatesim
     - failed (pending rows)
     - passed

``--record`` wrote the engine's figures to runs/signoff.csv. The pending
rows engine:slack, engine:electrical and engine:clocks now give these
figures.

Estimates against the extraction
--------------------------------

The repair after global routing read -97.2 ps and +7.9 ps with 1.25 times
the platform's resistance and capacitance; the routed engine read -162.5
ps and -38.5 ps. To find where, the global routes of round 9's engine
(5_1_grt.odb, after its repair) were estimated with the platform's own
values and written out (``estimate_parasitics -global_routing
-spef_file``, a scratch session), and each net's total resistance and
capacitance was set against the flow's extraction after detailed routing
(5_2_route_clean.spef) with a short script. That read +10.1 ps of setup
at the platform's values, against -97.2 ps at 1.25 times them. Of 67,136
nets, 64,075 are in both files:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - estimated resistance
     - nets
     - extracted R / estimated R, median (p25, p75)
     - extracted C / estimated C, median
   * - under 200 ohm
     - 20,583
     - 0.61 (0.51, 0.72)
     - 0.56
   * - 200 ohm to 1 kohm
     - 27,389
     - 0.83 (0.71, 0.98)
     - 0.95
   * - 1 to 3 kohm
     - 13,354
     - 0.97 (0.86, 1.07)
     - 1.12
   * - over 3 kohm
     - 2,749
     - 0.87 (0.78, 0.98)
     - 1.06

Summed over all nets the extraction has 0.94 times the estimated
resistance and 1.11 times the capacitance. So the estimate is not short
of the routed wires in general: at 1.25 times it is pessimistic for setup
on most nets and optimistic for hold, since most short nets extract at
about 0.6 times their estimate. The nets whose RC product grew most are
long nets of u_fab_coll, u_fab_dist and the top:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - net
     - estimated R, C
     - extracted R, C
   * - u_fab_coll/net23665 (a BUFx6f to one load 220 um away)
     - 2.95 kohm, 40.0 fF
     - 7.23 kohm, 62.6 fF
   * - u_fab_coll/net24455 (lane 4's pop, on the worst path)
     - 4.11 kohm, 28.2 fF
     - 8.64 kohm, 45.5 fF
   * - net32317 (channel between the slice rows)
     - 1.59 kohm, 19.1 fF
     - 6.50 kohm, 33.6 fF
   * - u_fab_dist/net30768 (south band)
     - 1.50 kohm, 19.3 fF
     - 6.23 kohm, 34.4 fF

Set against the route guides and the routed DEF, layer by layer, those
nets were guided almost wholly on M6 and routed partly on M2 to M4:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - net
     - guides
     - routed
   * - u_fab_coll/net23665
     - M6 225 um, M7 9 um
     - M6 139, M4 51, M2 30, M5 14, M3 12, M7 6 um
   * - u_fab_coll/net24455
     - M6 149 um, M4 17 um
     - M6 57, M4 59, M3 27, M2 28, M5 18 um
   * - net32317
     - M6 109 um
     - M2 47, M3 36, M4 36, M6 23, M5 10 um

M6 has about 12 ohm/um in the platform's values, M4 20, M3 36 and M2 46.
Over the die, among nets with at least 50 um of M6 and M7 in their
guides, the router moved more than 30% of that length down on 60 of
1,019 in the south band (y under 20 um), 48 of 563 at the lower slice
row's south edge (y 40 to 60 um) and 106 of 680 in the channel between
the slice rows (y 180 to 200 um), and on almost none elsewhere. Global
routing reported M6 at 25.5% of its capacity over the die, so this is
local: where the band's cells, the port pins and the supply straps stand
close.

No single scale covers both: the worst nets would need two to four times
the resistance, most nets less than the platform's.

Slice on its new clock tree
---------------------------

The slice was built from an empty build folder in the second checkout
with ``make NUM_CORES=7 slice-views`` (45 min 4 s in all, with the
Makefile's 8 threads for detailed routing) and signed off with
``signoff run signoff/slice.toml -j 3 --record`` (29 min 30 s)::

    SIGNOFF PASS slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check counts as not applicable there, because that checkout
stands where the locked limits are not found; in the first checkout it
passes (round 9's engine run above: ``PASS lock 2 of 2``). Detailed
routing took 30 min 0 s and 34 iterations to no violation (11,036, 1,509,
1,114, 63, 10 and then under 10), against 1 h 32 min and 7 iterations on
the earlier tree. Against round 9's slice:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (sign-off)
     - round 9, earlier tree
     - this round, new tree
   * - setup at SS
     - +19.3 ps
     - +15.1 ps
   * - hold
     - +2.7 ps
     - +5.7 ps
   * - power
     - 57.35 mW
     - 63.04 mW
   * - cell area
     - 6,436.9 um2
     - 6,243.5 um2
   * - wire
     - 315,011 um
     - 310,323 um

The new figures are in runs/signoff.csv. The power grew by 5.7 mW, all of
it in the clock buffers: sign-off's instance report (power/instances.tsv,
summed by a short script) gives 976 SLVT BUFx12f at 12.23 mW against 1,853
LVT BUFx12f at 6.80 mW on the earlier tree, 12.5 uW a buffer against
3.7 uW. Which part of that is the SLVT cell and which the buffers' place
in the tree (the pads now stand ahead of free registers, which toggle
every cycle) was not separated. The engine's drop analysis counts
each slice at its own sign-off power, so this also adds to the engine's
drop (engine:ir).

Own checks on the routed slice (``make -k NUM_CORES=1 slice-check
slice-spares slice-shift CHECK_STAGE=6_final``): the layout check passes
(3 of 3), the spares pass, and all 8 chains shift. measure_clocks.tcl on
the routed slice (the slice half of ``make clocks``; the engine half
stopped, since that checkout had no routed engine):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - mean insertion
     - skew
     - earlier tree (round 5)
   * - SS
     - 203.8 ps
     - 36.3 ps (191.0 to 227.3 ps)
     - 300.2 ps, 33.4 ps
   * - TT
     - 158.2 ps
     - 32.1 ps
     - 219.3 ps, 25.9 ps
   * - FF
     - 135.3 ps
     - 31.1 ps
     - not recorded

The mean now meets the plan's 210 ps; the skew misses its 25 ps, by more
than on the earlier tree. The pending row slice_clock_tree gives these
figures.
