Closure pass, third round
=========================

This round takes the engine from run 8's clock tree (closure_round2.rst)
through global routing and its repair. The slice, the RTL and the engine's
placement and tree are unchanged: every run here starts from run 8's
``4_cts.odb``. Figures are at the slow corner (setup) and at both corners
(hold) with the global routes' parasitics, from the flow's logs or from
scratch sessions on the saved databases, as marked.

Why run 8 missed at the global routes
-------------------------------------

Run 8 came out of the tree at -41.9 ps and read -530.1 ps (TNS -58.4 ns)
once the global routes' parasitics were used. Reading its paths showed two
causes.

Long nets took long detours. The dispatcher's run word to slice 5 left the
column at (23, 192) for a pin at (195, 192), 172 um away, and its global
route ran 580 um: up the column's east edge to the die's top edge, along
M6 above the north row and down M7 again. Its BUFx3 driver then saw 371 ps
of wire delay. The fabric distributor's read data to slice 7 went through
the column as well, because repair buffers on its straight line lay over a
slice and were moved to the nearest edge.

Clock nets took detours too. Their global routes were 92.7 mm against
34.2 mm for their pins' spans. The trunk net into slices 4 to 7 ran 591 um
for a span of 236 um, and at FF its wire alone took 218 ps, so the slices
saw their clock about 200 ps later than the tree had planned. With the
routes' parasitics, 4,781 endpoints missed hold (worst -250.2 ps at FF),
led by the collector's beat registers (1,935) and the distributor's read
data (1,024).

Both come from capacity that the router's model took away over the
slices. A layer whose via is wider than 0.8 of its pitch counts as a
transition layer, and the router halves its tracks in every gcell over a
macro's obstruction on the layer below, here the slices' blanket M5. That
leaves M6 about three tracks a gcell over a slice after the supply straps.
The router rounds each gcell's capacity down after the layer adjustment, so
the 0.05 on M6 took a whole track there: 1,853,761 of M6's 2,282,320
resources were left, 19% less for a 5% adjustment, and M7 lost 12%. The
detours ran where those tracks were missing.

Runs
----

Every run below starts from run 8's ``4_cts.odb`` in its own FLOW_VARIANT,
with the stage's global routing on 14 threads (8 in runs 18 and 19, which
only changes pin access's thread count) and no repair in the stage unless
marked. Run 9, the stock stage on run 8's tree, was cut off 13 minutes in
by the end of the previous session.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20 32

   * - run
     - change
     - overflow, wire
     - with the global routes' parasitics
   * - 8
     - stock settings (closure_round2.rst)
     - 28, 1.71 m
     - -530.1 ps, TNS -58.4 ns, hold -250.2 ps at FF
   * - 10
     - ``-critical_nets_percentage 5``, ``-resistance_aware``
     - 37, 1.72 m
     - -282.0 ps, TNS -31.7 ns
   * - 11
     - run 10 with ``-use_cugr``
     - 77,897 wire overflow in 34 s
     - not read
   * - 12
     - clock nets alone first, then the rest incrementally
     - crashed
     -
   * - 15
     - run 10 with the clock nets on M5 to M7
     - 648 (M6 621), 1.72 m
     - -252.2 ps, hold -205.2 ps (TNS -148.2 ns)
   * - 18
     - run 10 with the clock nets on M4 to M7
     - 37, 1.72 m, as run 10
     - not read
   * - 19
     - run 10 with 0.10 on M4 and no adjustment on M6 and M7
     - 0 after 13 iterations, 1.58 m
     - -35.1 ps, TNS -6.8 ns, hold -24.6 ps (TNS -0.35 ns)

Run 10 halved the long nets' misses, but its clock nets grew longer (119.8
mm of guides against 92.7 mm). In run 12 ``set_nets_to_route`` with the
clock nets routed only 674 of them, and the next ``global_route
-start_incremental`` crashed in ``GlobalRouter::addDirtyNet`` (signal 11),
since the incremental router knows only the nets of the first call. Run 15
kept the clock nets off the crowded lower layers with ``set_routing_layers
-clock M5-M7``, which only moved their detours to M6: the trunk into slices
4 to 7 still ran 620 um, and M6 overflowed in 621 gcells. Run 18's clock
range of M4 to M7 gave exactly run 10's figures and was not read further.

Run 19 gave the tracks back instead. Its global routes are close to the
pins' spans. The trunk net into slices 4 to 7 runs 249.7 um for its
236.1 um, and the dispatcher's run words and the distributor's read data
no longer leave their straight paths. The 5% of critical nets and the
resistance weighting stay, since run 10 showed their gain on the same
congestion.

Repair after global routing
---------------------------

In the stock stage, repair_design took about 80 ms a net, held or not:
3,000 nets in four minutes in run 13 (run 10's settings with the new
repair), as in run 6, where it took 59 minutes. Read back from the saved
database and guides in a new session, the same calls took 37 s on run 8's
routes. ``engine/route_repair.tcl`` now runs after the stage in a session of
its own. It finds the nets with a pin within 15% of its slew or
capacitance limit, holds every other net with dont_touch for repair_design,
runs that twice, legalises, and repairs setup and hold without buffer
removal. With buffer removal, repair_timing on run 8's routes removed 80
buffers, whose merged nets it estimated without a global route, and the
worst slack went from -426.3 to -776.0 ps.

On run 19, from the repair's log::

    route_repair: global routes, before repair
    worst slack max -35.08      tns max -6772.89
    worst slack min -24.62      tns min -348.02
    route_repair: pass 1, 166 nets to repair, 65029 held
    [INFO RSZ-0038] Inserted 175 buffers in 141 nets.
    route_repair: pass 2, 30 nets to repair, 65339 held
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0094] Found 584 endpoints with setup violations.
    [INFO RSZ-0046] Found 587 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 469 hold buffers.
    route_repair: after repair_timing
    worst slack max -21.66      tns max -44.06
    worst slack min 8.01        tns min 0.00

The whole session took about five minutes, most of it reading the design.
On run 10's congested routes (scratch run 16) the same script ended
repair_design at -143.3 ps with 3,913 hold endpoints, and its hold repair
was stopped after 2,270 iterations (about 25 minutes) at a hold TNS of
-33.4 ns.

Detailed routing
----------------

Run 19's repaired database went to detailed routing on 14 threads (``make``'s
``do-5_2_route``, up to 64 iterations). Violations after each iteration, from
its log::

    0: 56,730   1: 15,145   2: 11,728   3: 1,734   4: 684   5: 484
    8: 282   10: 140   12: 89   14: 55   18: 21   21: 14   28: 13   29 to 34: 11

The first two iterations took 16 and 18 minutes, the next ones 2 to 9. Each
"guides tiles" iteration ran on one thread for up to 15 minutes. At the time
of this record the router was in its 34th iteration with 11 violations left,
3 h 15 min after it started, so the routed database, its final step, its
views and its sign-off run are not yet written. The engine's routed
hand-off files and every engine row of ``signoff/pending`` are still the
third pass's.

Not checked
-----------

The thread count of global routing's pin access was 8 in run 19 and is 14
in the Makefile. Pin access is not known to depend on it, but that was not
run. Run 19 started from run 8's tree in a work variant, so a clean
``make engine-grt`` rebuilds the same steps but was not run from the
floorplan. The port registers' spread after the tree (run 8, 224 of 2,513
beyond 45 ps) and the hold buffers of the tree (5,230) are unchanged, since
the tree was not rebuilt.
