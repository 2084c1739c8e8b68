Closure pass, fourteenth round
==============================

This round routes round 13's engine in detail again, from the same
repaired global routing (5_1_grt.odb of runs/closure_round13.rst), now
with a database saved after every iteration so that a run that is stopped
can be taken up again. It also measures, on the same placement, the tree
stage's hold repair with ASAP7's hold buffers, since hold buffers are a
quarter of the cells where the router's violations gather. The RTL is that
of 4a629e7, and the slice and its views are round 11's.

Change
------

- flow/engine/route_snapshot.tcl, sourced before the router
  (``PRE_DETAIL_ROUTE_TCL``, engine/route.mk), has the router write the
  routed database after each iteration that leaves violations, as
  ``drt_snapshot/drt_iter<N>.odb`` under the results folder (about 156 MB
  each).
- flow/engine/route_resume.tcl, run in place of the flow's detail_route.tcl
  by ``make ENGINE_ROUTE_RESUME=1 ENGINE_TIMING_ECO_RUN=0 engine-route``,
  loads the newest of them and routes on for the iterations that are left
  of ``DETAILED_ROUTE_END_ITERATION``, counting across resumes in
  ``drt_snapshot/done.txt``; the routing ECO and the later stages follow as
  usual. The router counts from iteration 0 again, and its first three
  iterations keep the routed nets (the router's incremental mode), so a
  resumed run does not repeat the one that was stopped.
- flow/scripts/cts_repair.tcl and flow/engine/route_repair.tcl take
  ``HOLD_REPAIR_CELLS``: with it, the tree stage repairs setup first and
  then hold with those cells taken off the don't-use list, and the repair
  after global routing frees them for its hold repair. Neither level sets
  it yet.

route_resume.tcl was run outside the flow on scratch folders: with no
saved database it stops ("no saved iteration"), with a done.txt that holds
no number it stops, and from databases of iterations 3 and 7 after 10
earlier iterations it takes iteration 7 (18 of 20 done,
``-droute_end_iter 4``); run again on the folder that it left, it counts
the same 18. Those two stopped at loading the design, which needs the
flow's environment. It has not resumed a routing.

The database after iteration 0 was read back in a scratch session: it
holds the global routes (``grt::have_routes``) and the wires and guides of
66,495 of its 66,567 nets other than the supplies.

Engine: detailed routing
------------------------

``make ENGINE_TIMING_ECO_RUN=0 engine-route`` from round 13's
5_1_grt.odb, started at 12:23 on the Makefile's 14 threads. Counts at the
end of each iteration, with the wall-clock time and the threads that the
router kept busy on average (its CPU time over its wall-clock time):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - iteration
     - violations
     - minutes
     - busy threads
   * - 0
     - 87,741
     - 45.7
     - 12.8
   * - 1
     - 29,040
     - 48.1
     - 12.8
   * - 2
     - 22,755
     - 24.8
     - 11.9
   * - 3
     - 8,669
     - 23.2
     - 8.9
   * - 4
     - 5,867
     - 17.2
     - 5.6
   * - 5
     - 4,771
     - 17.0
     - 4.7
   * - 6
     - 4,274
     - 18.1
     - 4.3
   * - 7
     - 3,824
     - 13.3
     - 4.6
   * - 8
     - 3,424
     - 16.0
     - 4.2
   * - 9
     - 2,890
     - 19.4
     - 3.4
   * - 10
     - 1,838
     - 26.0
     - 2.4
   * - 11
     - 1,366
     - 28.5
     - 2.2

The router's summary after iteration 10 (5_2_route log)::

    [INFO DRT-0199]   Number of violations = 1838.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0     62      0     37      0      7      0      4      0
    EOL                 75      0     37      0     55      0      4      0      7      0      0
    Metal Spacing       73      0     74      0     41      0      4      0      7      0      0
    Recheck             21      0     18      0      5      0      0      0      0      0      0
    Short              291     10     50      4    148      0      9      1      6      0      1
    eolKeepOut         288      0    116      0    331      0     27      0     24      0      0
    [INFO DRT-0267] cpu time = 01:02:34, elapsed time = 00:25:58, memory = 19730.74 (MB), peak = 27614.46 (MB)
    Total wire length = 1605047 um.

Iterations 0 to 7 gave round 13's counts exactly, so the router repeats
itself at a fixed thread count. From iteration 4 on it keeps 2 to 6 of
its 14 threads busy; the router reroutes only the windows with
violations, which are few and crowded at this stage. The router's report
after iteration 5 is the same file as round 13's, with 3,144 markers along
the south edge at x = 140 to 220 um, 379 at x = 280 to 360 um and 936 in
the middle channel beside slice 4. Iterations 10 and 11 took the count
down by a third and a quarter, where iterations 5 to 9 took off 10% to 19%
each.

The routing was still running when this record was written, in iteration
12. It was left running, with the rest of the chain after it: the
routing ECO, the timing ECO in its restore-only mode, the final stage, the
engine's views and sign-off, flat timing, and the respin's engine and its
sign-off. None of their results is in this record. If the session ends
first, a later session takes the routing up from the last saved iteration
with ``make ENGINE_ROUTE_RESUME=1 ENGINE_TIMING_ECO_RUN=0 engine-route``.

.. image:: images/engine_drt_round14.png
   :width: 600
   :alt: relayout_engine after iteration 10 of detailed routing, closure round 14

The engine after iteration 10 of detailed routing (``make engine-image``
on that iteration's saved database).

Where the violations gather
---------------------------

A scratch session on the database after iteration 7 counted the cells
whose centres lie in windows along the south edge. The first 2.2 um are
the eight rows that engine/edge_registers.tcl fills with the pin
registers under their pins; the violations lie above them.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - window, um
     - cell area
     - signal pins per um2
     - cells
   * - x 140 to 220, y 0 to 2.2
     - 41.3%
     - 5.8
     - 145 SDFHx1, 127 hold buffers, 90 of u_fab_coll, 70 of u_fab_dist
   * - x 140 to 220, y 2.2 to 10
     - 70.6%
     - 14.2
     - 1,556 of u_fab_coll, 843 hold buffers, 368 of u_fab_dist, 329 port
       buffers; by master 1,267 BUFx2, 509 SDFHx1, 409 INVx1
   * - x 140 to 220, y 10 to 20
     - 49.6%
     - 8.0
     - 1,464 of u_fab_coll, 65 hold buffers
   * - x 280 to 360, y 2.2 to 10
     - 64.4%
     - 12.9
     - 1,426 of u_fab_coll, 785 hold buffers
   * - x 60 to 140, y 2.2 to 10
     - 60.6%
     - 12.2
     - 1,305 of u_fab_coll, 878 hold buffers
   * - x 360 to 440, y 2.2 to 10
     - 49.7%
     - 10.0
     - 1,000 of u_fab_coll, 674 hold buffers

In the router's report after iteration 5, the 3,231 markers at x = 140 to
220 um and y = 0 to 10 um name among their sources 2,911 nets of
u_fab_coll, 1,828 top-level nets named by the tools (port, hold and wire
buffers' nets among them), 934 of u_fab_dist, 250 of the read data
(fab_rd_data ports and slice_rd_data), 106 of the scan enable tree and 78
fab_wr_data ports. So the violations stand where u_fab_coll's write
FIFO logic, hold buffers and port buffers are packed above the pin
registers, at 13 to 14 signal pins per um2; round 12's
stuck band under slice 1 held 12.7.

Hold repair with ASAP7's hold buffers
-------------------------------------

The platform's don't-use list bars every ``*xp*`` cell, and with it the
hold buffers HB1xp67 to HB4xp67, so hold repair strings BUFx2 cells. The
tree stage (``do-cts``) was run again on round 13's 3_place.odb in a
variant folder (FLOW_VARIANT ``hbexp``, 4 threads), with a scratch copy of
scripts/cts_repair.tcl that repairs setup, then hold with ``HB*`` taken
off the list, then puts them back. The stage took 15 minutes beside the
router. ``HOLD_REPAIR_CELLS`` above is that copy's change: the same stage
with ``HOLD_REPAIR_CELLS=HB*`` on the committed script, in a second
variant folder (``hbexp2``), wrote a 4_cts.odb identical byte for byte
to the scratch run's. Hold buffers below are the cells named
``hold<N>`` in each database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure after the tree stage
     - round 13 (4_cts.odb)
     - hold buffers freed
   * - setup, its total, hold (placement estimates)
     - -92.13 ps, -6.33 ns, +2.21 ps
     - -92.05 ps, -0.28 ns, +2.21 ps
   * - hold buffers
     - 6,886 (502.0 um2)
     - 2,787 HB4xp67 (284.4 um2)
   * - x 140 to 220, y 2.2 to 10
     - 69.7%, 14.1 pins per um2
     - 64.1%, 12.2 pins per um2
   * - x 280 to 360, y 2.2 to 10
     - 63.6%, 12.8
     - 58.5%, 11.1
   * - x 60 to 140, y 2.2 to 10
     - 59.9%, 12.1
     - 54.0%, 10.2
   * - x 360 to 440, y 2.2 to 10
     - 48.8%, 9.9
     - 44.0%, 8.3

Global routing of that tree in the same variant folder (``do-5_1_grt``,
14 threads, from 16:31 beside the router, 42 minutes) and the repair after
it with ``HOLD_REPAIR_CELLS=HB*`` (engine/route_repair.tcl, 14 threads,
ended at 17:25), against round 13's (runs/closure_round13.rst); slack at
1.25 times the platform's RC:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure at global routing
     - round 13
     - hold buffers freed
   * - global routing
     - 0 overflow, 24.13%, 1,732,216 um
     - 0 overflow, 23.86%, 1,708,437 um
   * - before repair
     - -189.13 ps, TNS -56.38 ns, hold -8.12 ps
     - -170.25 ps, TNS -42.03 ns, hold -6.30 ps
   * - after repair
     - -86.92 ps, TNS -0.86 ns, hold -7.40 ps
     - -70.19 ps, TNS -4.31 ns, hold -6.30 ps
   * - hold buffers after repair
     - 7,117 (518.8 um2)
     - 2,944 HB4xp67 (300.5 um2)
   * - x 140 to 220, y 2.2 to 10
     - 70.6%, 14.2 pins per um2
     - 65.1%, 12.4 pins per um2
   * - x 280 to 360, y 2.2 to 10
     - 64.4%, 12.9
     - 59.5%, 11.2

The variant's setup repair resized 1,215 cells and added 118 buffers
(round 13: 1,697, 133 and 11 clones). Its failing paths were not sorted
by class, and it has not been routed in detail.

The windows read a little fuller after global routing than at the tree
(70.6% against 69.7% in the densest), since the repair after global
routing adds buffers. The freed cells take 13% to 16% of the signal pins
out of the edge's windows, with the same slack at the tree and a better
worst slack after global routing, though a worse total (-4.31 against
-0.86 ns). The densest window still holds 12.4 signal pins per um2, about
what round 12's stuck band held, so whether the router converges faster
on it is not known.

Not run
-------

- The variant with the hold buffers freed was not routed in detail.
- The engine's routing had not ended when this record was written, so
  there is still no routed engine on 4a629e7: no engine sign-off, no flat
  timing with SPEF (with or without the SRAM derate), no clock measure and
  no respin engine or its sign-off (signoff/pending: engine:slack,
  flat_timing, respin_ptr_err).
- The resume script has not taken up a routing.
- ``make signoff`` was not run end to end.
