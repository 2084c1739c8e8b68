Closure pass, thirteenth round
==============================

This round looks at where the engine's detailed routing of round 12
stuck, lays the engine out again from its placement with one site of
cell padding, mends a fault of the repair after global routing that the
new placement brought out, and routes the engine again. The RTL is that of
4a629e7, and the slice and its views are round 11's.

Round 12's detailed routing
---------------------------

Round 12's detailed routing (``make ENGINE_TIMING_ECO_RUN=0 engine-route``,
14 threads, from 01:52) ended with the session, in its sixth optimization
iteration, at 7,883 violations with 80% of that iteration done (3 h 54 min
in). Its counts after iterations 0 to 5 were 72,777, 30,538, 26,957,
12,959, 10,161 and 8,663; round 9's engine had 1,521 after iteration 5 and
8 after iteration 19, in 2 h 20 min. The router's own report after
iteration 5 (5_route_drc.rpt-5.rpt) places 8,055 of its 8,663 markers in
the band under slice 1, x = 160 to 280 um and y = 24 to 48.9 um; slice 1's
south edge, where its pins stand, is at y = 48.87 um. By rule and layer,
the largest groups there were end-of-line keep-outs on M4 (1,307), shorts
on M2 (1,274), keep-outs on M2 (924), shorts on M4 (912) and keep-outs on
M3 (594).

A scratch session on round 12's 5_1_grt.odb summed the cells' area and
their signal pins in windows of 20 by 8 um. The three windows at x = 180
to 240 um, y = 40 to 48 um held 75%, 58% and 53% of cell area and 12.7,
10.3 and 9.1 signal pins per um2, the densest of the band; 2,552 of the
markers lay in the first of them. From x = 180 to 240 um and y = 36 to
48.9 um stood 503 SDFHx1 (u_fab_coll's write FIFO registers, slice port
registers and the request registers of u_fab_coll and u_fab_dist), 175
BUFx12f and 78 BUFx16f (wire buffers and the clock buffers of u_fab_coll's
and u_fab_dist's gated clocks). From x = 170 to 270 um and y = 28 to 48.9 um
the FIFO registers are those of quarter 1 of lanes 1, 2, 3 and 6 and
quarter 2 of lane 0, beside 125 of slice 1's port registers. The engine had no cell padding,
while the slice, which has one site on each side of every cell in global
and detailed placement, routes in five to seven iterations.

Change
------

flow/engine/place.mk sets ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, as the slice does. The stock
stages' legalisations read the second one, and so do the repair after
global routing (engine/route_repair.tcl) and the timing ECO
(engine/route_timing.tcl).

The repair after global routing stopped on its first pass of
repair_design::

    [ERROR STA-0100] unsupported object type Port.
    Error: route_repair.tcl, 132 STA-0100

Two output ports, scan_out[3] and scan_out[6], were over the slew margin
in the violator report, and ``get_nets -of_objects`` takes no port. The
script now takes a port's net from its block terminal.

Engine: placement to global routing
-----------------------------------

``make engine-grt`` from the placement (the Makefile's 4 threads to the
tree, 14 for global routing; placement and the tree took 27 minutes,
global routing 39 min 24 s), then, after the fault above, the repair's
command alone on the saved global routes (13 min 22 s, 14 threads).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - round 11 and 12
     - this round
   * - setup at the tree (placement estimates)
     - -158.0 ps, 16 port clock pads
     - -92.1 ps, no pad
   * - hold at the tree
     - +8.0 ps
     - +2.2 ps
   * - global routing
     - 0 overflow, 26.23%, 1,879,043 um
     - 0 overflow, 24.13%, 1,732,216 um
   * - before repair, 1.25 times the RC
     - -161.65 ps, TNS -55.37 ns, hold -5.61 ps
     - -189.13 ps, TNS -56.38 ns, hold -8.12 ps
   * - repair_design
     - 1,581 buffers
     - 1,101 buffers (1,050 and 51 in its two passes)
   * - setup repair
     - 1,871 resized, 170 buffers, 12 cloned
     - 1,697 resized, 133 buffers, 11 cloned
   * - hold repair at 0.75 times the RC
     - 399 buffers, +8.0 ps there
     - 327 buffers, +8.0 ps there
   * - after repair, 1.25 times the RC
     - -121.13 ps, TNS -1.01 ns, hold -5.61 ps
     - -86.92 ps, TNS -0.86 ns, hold -7.40 ps

A scratch session on the repaired database (estimates from the global
routes, 1.25 times for setup) sorted the failing endpoints by start and
end:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - from, to
     - endpoints
     - worst
   * - ``scan_in`` ports into u_slice7
     - 6
     - -86.9 ps
   * - u_fab_dist ``rd_data`` into u_slice5, u_slice7 and u_slice6
     - 4
     - -67.9 ps
   * - g_slice_port ``run_word`` and ``base_word`` registers into u_slice6
     - 2
     - -56.8 ps
   * - u_slice6 into u_fab_dist ``valid_seen``
     - 1
     - -38.8 ps
   * - ``scan_in`` into u_slice6
     - 1
     - -37.2 ps
   * - ``desc_valid`` into u_desc_queue's entry clock gates
     - 27
     - -30.2 ps
   * - ``fab_wr_ready`` into u_fab_coll's pointer and pin registers
     - 7
     - -2.0 ps
   * - u_reset_chain_core ``chain_n`` into u_fab_dist ``valid_seen``
     - 1
     - -0.1 ps

Round 12's worst class, the core reset chain into g_slice_port[7]'s
``base_word_valid`` (-122.0 ps), does not fail here. The eight paths from
the slices' stat_ptr_err into u_regs's PTR_ERR register, timed with the
planned arcs, meet in the same session:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - slack, ps
     - slice 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - setup, 1.25 times
     - +126.7
     - +263.7
     - +154.2
     - +39.2
     - +289.4
     - +294.2
     - +178.1
     - +128.6
   * - hold, 0.75 times
     - +207.7
     - +169.2
     - +196.5
     - +237.6
     - +152.2
     - +157.4
     - +191.4
     - +211.2

The same windows of 20 by 8 um on this database: the three under slice 1
that were the densest now hold 52%, 39% and 31% of cell area and 7.2, 6.1
and 4.3 signal pins per um2. The densest windows now lie along the south
edge, y = 0 to 16 um, at up to 68% and 14.4 signal pins per um2 (x = 200 to
220 um), where the pin registers stand under the hub's pins.

.. image:: images/engine_grt_round13.png
   :width: 600
   :alt: relayout_engine after global routing and repair, closure round 13

The engine after global routing and repair (``make engine-image
CHECK_STAGE=5_1_grt``).

Engine: detailed routing
------------------------

``make ENGINE_TIMING_ECO_RUN=0 engine-route`` was started at 08:15 on the
Makefile's 14 threads from the repaired database, with only short scratch
sessions on one thread beside it until iteration 6, which shared the
machine with a clean-clone CI run. The router's counts at the end of each
iteration, with round 12's and round 9's (runs/closure_round9.rst):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - round 9
     - 78,869
     - 25,034
     - 18,758
     - 5,264
     - 2,503
     - 1,521
   * - round 12
     - 72,777
     - 30,538
     - 26,957
     - 12,959
     - 10,161
     - 8,663
   * - this round
     - 87,741
     - 29,040
     - 22,755
     - 8,669
     - 5,867
     - 4,771
   * - this round, minutes
     - 49.8
     - 50.4
     - 25.6
     - 24.0
     - 18.8
     - 16.9

After iteration 4 most violations are on M2 and M4: shorts on M2 (1,063),
end-of-line keep-outs on M4 (966) and M2 (732) and shorts on M4 (562).
The padding took the cell and pin density out of the band under slice 1,
and from iteration 3 on the counts fall faster than in round 12, though
still more slowly than in round 9. The router's report after iteration 5
(5_route_drc.rpt-5.rpt) places its markers in three spots:

- 3,144 along the south edge at x = 140 to 220 um, y = 2 to 9 um, where
  the 20 by 8 um windows on the edge hold 61% to 68% of cell area and 13.3
  to 14.4 signal pins per um2, among the pin registers under the hub's
  pins;
- 379 on the same edge at x = 280 to 360 um;
- 936 in the middle channel beside slice 4's pins, at x = 32 to 80 um and
  y = 186.6 to 194.2 um, where the cells fill only 23% of the channel
  from x = 60 to 80 um (80 wire buffers and 65 of g_slice_port's
  run_word registers among them), so the wires there, not the cells, are
  the likely cause.

The other 312 are spread over the band.

The routing was still in its sixth iteration when this record was
written, and the rest of the routing, its ECO, the final stage and
sign-off would have ended after the session, so this round has no routed
engine either.

A count of the global routes' guides (route.guide) in the same windows
puts 5 to 11 guides a gcell of 0.57 um on M2 and on M4 over most of the
band from x = 40 to 440 um, and no window there stands out from its
neighbours as the band under slice 1 did in cells and pins. On M6 the
count reaches 12 to 15 along the south edge (y = 0 to 8 um, x = 100 to 220
and 260 to 360 um), against 2 to 12 elsewhere in the band. The count takes
in each net's guide patches at its pins and vias, so it is not a track
usage.

Not run
-------

- The engine on this RTL was not routed to its end, so there is no engine
  sign-off, no flat timing with SPEF (with or without the SRAM derate) and
  no clock measure over it, and the respin's engine, which is the base
  engine's routed database with the respin slice's views, was not built
  or signed off. The PTR_ERR nets are timed above in the base only
  (signoff/pending, respin_ptr_err).
- Round 13's placement was not compared with round 9's, the last engine
  that routed to its end, since round 9's databases are no longer in the
  build folder. The cause of the slower routing since round 10 (whose
  first iteration took 43 minutes against round 9's 24.6) is not found.
- ``make signoff`` was not run end to end.
