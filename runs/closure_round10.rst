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

equiv, rtl and gatesim passed, where they failed on round 5's engine, and
their pending rows failed only because they had nothing left to fail::

    fail pending/*: nothing fails under the pending row engine:equiv: remove the row

Those three rows are removed. This is the first routed engine signed off
since scan_reorder stopped moving the buffers that serve other loads
(b79de76) and synthesis kept u_axil_front's state register binary. DRC,
LVS, routing, mutants, power and macros passed too. Against round 5's
engine:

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

What the worst class runs through
---------------------------------

A first trial cut every wire into pieces of at most 100 um in the repair
after global routing (repair_design ``-max_wire_length 100`` on the 4,461
nets whose pins spanned more than that). On a copy of round 9's repaired
global routes (a work run, 3 threads) it inserted 5,720 buffers, took 1 h
21 min, and left the calibrated estimate at -116.0 ps (TNS -3.28 ns)
against -97.2 ps before, with 174 endpoints from ``fab_wr_ready`` into the
pin registers at -65.6 ps. It was dropped. Its worst such path shows the
cause of the class::

    Startpoint: fab_wr_ready[0] (input port clocked by clk)
    Endpoint: u_fab_coll/g_lane[0].g_quarter[3].pin_bits[29]$_DFFE_PP_
         6    5.6   13.0   18.3 1208.9 v u_fab_coll/place24599/Y (BUFx6f_ASAP7_75t_SL)
         1   13.2   66.3   63.5 1272.3 v u_fab_coll/_22186_/Y (OA211x2_ASAP7_75t_SL)
         1   15.8   16.7   37.1 1309.5 v u_fab_coll/place23802/Y (BUFx12f_ASAP7_75t_SL)
         1   14.6   16.9   54.6 1364.1 v u_fab_coll/wire46379/Y (BUFx12f_ASAP7_75t_SL)
         1   14.7   16.2   50.1 1414.1 v u_fab_coll/place23801/Y (BUFx12f_ASAP7_75t_SL)
         1   14.6   16.1   50.1 1464.2 v u_fab_coll/wire46244/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4   36.6   45.1 1509.3 ^ u_fab_coll/_22187_/Y (AOI21x1_ASAP7_75t_SL)
                                 -65.6   slack (VIOLATED)

The read multiplexer's OA211 stands at x = 209.6 um, beside the quarter's
pointer registers (read_ptr and write_ptr at x = 195 to 201 um), while the
quarter's pin registers stand under their pins at 380 to 468 um. So each of
the quarter's 36 bits runs 258 um from the multiplexer to its register,
through four BUFx12f. The RTL keeps a copy of the pointers in each quarter
so that only ``wr_valid`` and ``pop`` run along the edge, but global
placement had pulled every quarter's pointers to its lane's handshake logic
in the middle of the edge. The routed engine of round 9 has the same
pattern on its worst path, where lane 4's ``pop`` fans out over 140 um.

Changes to the flow
-------------------

- **Write FIFO pointers beside their quarter** (engine/edge_registers.tcl).
  Before global placement each quarter's six pointer registers are placed
  at the centre of its 36 pin registers, in the three rows above the edge
  registers, and held there through global placement like the pin
  registers. The multiplexer then has its pointers and its registers on
  the same side.
- **Hold repaired at a lower scale** (engine/route_repair.tcl, route.mk
  ``ROUTE_REPAIR_HOLD_RC_SCALE = 0.75``). Setup is repaired at 1.25 times
  the platform's values, then hold at 0.75 times, where the estimate is at
  or under the extraction's resistance on 59% of all nets and 90% of those
  over 1 kohm, and at or under its capacitance on 65% and 92%. The report
  after repair reads at 1.25 times again.
- **Port registers' clock pads at the tree** (engine/post_cts.tcl, the
  engine's POST_CTS_TCL, cts.mk). After the common repair on the tree,
  engine/port_clock_pad.tcl pads early port registers and moves late ones,
  with the timing ECO's figures (30 ps, 38 ps, BUFx4f), and setup and hold
  are repaired again. On the first tree of this round it found the port
  registers within 57.9 ps of their mean, padded 3 leaves and moved 2 late
  spare flops, and then all stood within 28.6 ps. The skew of up to 75 ps
  in round 9's routed engine does not show at the tree, so this step alone
  does not remove it.

Engine on the new slice
-----------------------

The engine was built in the second checkout on that slice's early views,
with this round's flow changes, up to its global routing and repair
(``make NUM_CORES=7 engine-grt``; the Makefile's 14 threads for global
routing). A first build with only the tree's clock pads had reached its
repair after global routing when the pointer fault was found; it was
stopped and the engine built again from placement with the pointers beside
their quarters. The figures below are the second build's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (flow's own figures)
     - round 9
     - this round
   * - after placement repair, setup
     - -32.72 ps
     - -60.01 ps
   * - after the tree and its repair, setup, TNS and hold
     - -35.46 ps, -8.91 ns, +7.79 ps
     - -49.28 ps, -7.05 ns, +7.76 ps
   * - hold buffers of the tree's repair
     - 5,258
     - 4,985
   * - port registers beyond 45.45 ps of their mean at the tree
     - not measured
     - 1 of 3,537, the spare flop spare_r3c15_flop0 (62.2 ps late, no
       leaf within reach to move it to); no pad needed
   * - global routing: overflow, wire, time
     - 0, 1.602 m, 20 min
     - 0, 1.637 m, 22 min
   * - before repair, setup and hold (at 1.25 times)
     - -208.9 ps (TNS -55.5 ns), -18.2 ps
     - -171.1 ps (TNS -53.1 ns), -9.5 ps
   * - after repair_design
     - -227.3 ps, 827 buffers on 593 nets
     - -167.8 ps, 887 buffers on 646 nets
   * - hold after setup repair, at 0.75 times
     - not read
     - -63.4 ps (TNS -1.86 ns)
   * - after hold repair, at 0.75 times, setup and hold
     - not read
     - +29.9 ps, +8.0 ps
   * - after repair, at 1.25 times, setup and hold
     - -97.2 ps (TNS -1.18 ns), +7.9 ps
     - -52.7 ps (TNS -2.11 ns), -8.6 ps

Placement and the tree read worse than in round 9 on the placement
estimates, and the repair after global routing ended better. Which paths
moved at placement was not read.
Setup repair after global routing resized 1,493 cells (1,006 of them to
a faster Vt), inserted 89 buffers, swapped pins on 58 and cloned 11; hold
repair at 0.75 times found 899 endpoints and inserted 478 buffers. At
1.25 times, hold then reads -8.6 ps, since the larger wire delays on the
clock side outweigh those on the data side there. The repair took 25 min.

The violating endpoints after repair, read at 1.25 times in a scratch
session on the stage's database:

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - from, to
     - endpoints
     - worst
   * - ``scan_in`` ports into u_slice6 and u_slice7
     - 5
     - -52.7 ps
   * - ``desc_valid`` into u_desc_queue's clock gates
     - 64
     - -48.0 ps
   * - ``fab_rq_ready`` into u_fab_dist's request pin registers
     - 10
     - -8.5 ps
   * - u_fab_dist ``rd_data`` into u_slice4, 5 and 7
     - 3
     - -8.8 ps
   * - u_dispatcher ``run_data`` into ``run_word``
     - 2
     - -4.2 ps

No path from ``fab_wr_ready`` into the pin registers misses in this view,
against 14 endpoints at -57.4 ps in round 9's and 174 at -65.6 ps in the
trial above. The two classes left at the top were read in the same
session:

- ``desc_valid`` into ``u_desc_queue/g_entry[0].u_clock_gate/u_icg_split1``
  (-47.8 ps, -20.0 ps for the class in round 9). The gate's clock arrives
  at 465.6 ps, 174.5 ps before the mean arrival that the port's budget of
  450 ps counts from, and its ICGx1_ASAP7_75t_R takes 77.2 ps of setup. On
  the way, a hold buffer at the port (``hold45623``, BUFx2, 57.5 ps) serves
  every load of ``desc_valid``, though only the entries' registers, which
  are clocked later, need it.
- ``scan_in[52]`` into ``u_slice6/scan_in[4]`` (-52.7 ps). The chain's first
  element is inside u_slice6, whose pin stands in the channel between the
  slice rows at (267.1, 193.6) um, about 440 um of Manhattan distance from
  the chain's first buffer at the west edge, and the wire crosses the
  lower slice row through eight buffers.

Detailed routing of this engine was started at 05:32 on the Makefile's 14
threads. Its first iteration ended at 71,752 violations (78,869 in round
9) after 43 minutes, against 24.6 in round 9, with a CI run and scratch
sessions beside it. From round 9's iteration times the routing would have
ended after 08:00, too late to be extracted and recorded in this round, so
it was stopped at 06:19 in its second iteration, and the machine went to
the runs below. This engine has no routed result.

.. image:: images/engine_grt_round10.png
   :width: 600
   :alt: relayout_engine after global routing and repair, closure round 10

The engine after global routing and repair (engine-image at 5_1_grt, in
the second checkout).

SLVT clock gates in the engine
------------------------------

The engine's clock gates and their split copies were all ICGx1_ASAP7_75t_R.
With ``CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL`` in engine/cts.mk, the same
engine was built again from its placement through its tree, global routing
and repair (``make NUM_CORES=7 engine-grt``, 42 min in the second checkout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (flow's own figures)
     - RVT gates
     - SLVT gates
   * - after the tree, setup, TNS and hold
     - -49.28 ps, -7.05 ns, +7.76 ps
     - -49.76 ps, -5.80 ns, +7.94 ps
   * - hold buffers of the tree's repair
     - 4,985
     - 4,618
   * - port registers' mean clock arrival at the tree
     - 603.1 ps
     - 587.3 ps
   * - global routing: overflow, wire
     - 0, 1.637 m
     - 0, 1.632 m
   * - before repair, setup and hold (at 1.25 times)
     - -171.1 ps, -9.5 ps
     - -190.6 ps, -5.7 ps
   * - hold after setup repair, at 0.75 times
     - -63.4 ps, 478 buffers to repair
     - -55.6 ps, 358 buffers to repair
   * - after repair, at 1.25 times, setup, TNS and hold
     - -52.7 ps, -2.11 ns, -8.6 ps
     - -50.4 ps, -0.21 ns, -5.7 ps

The violating endpoints after repair, at 1.25 times:

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - from, to
     - endpoints
     - worst
   * - ``scan_in`` ports into u_slice7 and u_slice6
     - 4
     - -50.4 ps
   * - u_dispatcher ``run_data`` into ``run_word``
     - 1
     - -16.0 ps
   * - u_slice3 ``scan_out`` to the ``scan_out`` ports
     - 2
     - -14.6 ps
   * - ``fab_rq_ready`` into u_fab_dist's request pin registers
     - 5
     - -9.0 ps
   * - u_fab_dist ``rd_data`` into u_slice4
     - 1
     - -3.5 ps
   * - ``fab_wr_ready`` into u_fab_coll's pin and pointer registers
     - 8
     - -1.4 ps

The ``desc_valid`` class is gone, and the flow keeps the SLVT gates. The
worst class left is the scan chains that enter a slice far from their
port. Like the rest of this round's engine figures, these come from
global routing; this engine has not been routed.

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

Where the slice's routed skew comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed slice (6_final.odb with its SPEF, SS, no derate) was set against
its tree-stage database (4_cts.odb, placement estimates with clock wires on
M5) sink by sink, in work sessions. Every sink has the same clock cells in
both. The builder made two trees under the root buffer: one for the 379
gate copies and the 4 SRAMs, which it treats as macros (3 levels and a
leaf), and one for the 3,510 free registers (one level more). Routed, the
free registers come out 14.1 ps earlier than estimated and the gated ones
7.3 ps earlier, because each routed BUFx12f is 1.1 to 1.5 ps faster than
its estimate and the register tree has more of them. The tree-stage means
of 213.7 ps (free) and 215.2 ps (gated) became 199.6 and 207.9 ps.

On top of that, one net of the gate tree,
``clknet_3_6__leaf_clock_root_net`` (13 leaf buffers over u_frag_remap's
pointer words), routed at 19.0 fF against 13.75 fF estimated, with 3.5 to
22.2 ps of wire delay against 3.4 to 7.5 ps. Its 390 sinks moved +2.4 ps on
average (up to +10.3 ps) while the rest of the gate tree moved -8.5 ps, and
222 of the 282 sinks over 216 ps are behind it. The latest sink
(``u_frag_remap/g_entry[13].pointers_word[5]``, 227.3 ps) and the earliest
(``u_xbar/read_pointer[6]``, 191.0 ps) make up the 36.3 ps as 9.2 ps at the
tree stage, +9.1 ps and -18.0 ps. Applied to the routed arrivals, placing
that branch at the gate tree's mean change would leave 28.2 ps, closing the
5.6 ps between the two trees 31.5 ps, and both 23.5 ps. No single clock
wire RC at the tree stage reproduces the routed scatter better than M5.

Nine tree-stage variants of the pads were run on the same placement (one
thread each). None is predicted to reach 25 ps once routed, when the
routed changes above are applied to it per branch or per sink (28 to 40
ps). Smaller pads cut the clock's power: with SLVT BUFx4f pads, and BUFx12f
only where a pad drives registers or an SRAM, report_power at TT (activity
0.1 on inputs, placement estimates) reads 9.44 mW for the clock network
against 13.30 mW, the same run reading 12.30 mW for the 976 BUFx12f that
sign-off put at 12.23 mW. Its tree-stage figures are 215.0 / 223.8 / 17.2
ps on the probe's basis, 243.4 / 259.2 / 28.2 ps on measure_clocks.tcl,
setup +18.6 ps and hold +15.0 ps with 2,006 hold buffers. It has not been
routed, and is not in the flow.

The smaller pads, routed
~~~~~~~~~~~~~~~~~~~~~~~~

The smaller-pad variant was then routed and signed off in its work tree
(``make NUM_CORES=7 slice-views``, 36 min 29 s, then ``signoff run
signoff/slice.toml -j 3``, 26 min 48 s)::

    SIGNOFF FAIL slice (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail rules/Short/M4: 1 in build/signoff/slice/routing/violations.txt: inst:u_src_buf/g_half[0].u_sram/u_macro and net4572 at 8.666 52.572 um

Detailed routing stayed at five or fewer violations from its fifth
iteration on and ended after 49 with one, an M4 short against a source
SRAM. The DRC deck passed.

Against the tree in the flow:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - BUFx12f pads (in the flow)
     - BUFx4f pads (trial)
   * - power, sign-off
     - 63.04 mW
     - 59.21 mW
   * - clock buffers (instance report)
     - 12.82 mW
     - 8.98 mW
   * - setup, hold at SS
     - +15.1 ps, +5.7 ps
     - +5.7 ps, +7.5 ps
   * - tree at SS (measure_clocks.tcl)
     - 203.8 ps mean, 36.3 ps skew
     - 203.8 ps mean, 35.5 ps skew
   * - router's violations
     - 0
     - 1

The power came down as the tree stage predicted, and the skew did not
move. The variant stays out of the flow until its routing is clean; the
short and the 9.4 ps of setup that it gave up were not looked into.
