Closure pass, fourth round
==========================

This round takes the engine's closure run 19 (closure_round3.rst) from its
repaired global routes into detailed routing. The slice, the RTL, and the
engine's placement, tree and global routes are unchanged. The runs were made
in run 19's FLOW_VARIANT, with the Makefile's settings passed by hand as
marked.

Detailed routing of run 19
--------------------------

The first attempt (closure_round3.rst) ran on 14 threads without an
iteration limit. It was stopped by the end of its session in its 43rd
iteration, 4 h 30 min after it started, and wrote no database. Its progress
reports (every fifth iteration) held 11 violations from iteration 29 on.

The second attempt ran the same stage, on the same database and thread
count, with ``DETAILED_ROUTE_END_ITERATION = 19`` (now in route.mk). It took
2 h 3 min (7,378 s, 26.0 GB). Violations after each iteration, from its
log::

    0: 47,725   1: 14,306   2: 10,952   3: 1,673   4: 682   5: 481
    6: 366   7: 331   8: 282   9: 243   10: 140   11: 130   12: 89
    13: 89   14: 55   15: 55   16: 43   17: 43   18: 18   19: 21

From iteration 12 on the counts are those of the first attempt; iterations
0 to 5 differ from the figures that closure_round3.rst gives for it, which
were read from its log's progress lines. The stage wrote 5_2_route.odb
with 21 violations: 10 shorts, 8 metal-spacing misses and 3 to recheck.

Where they are
--------------

Twenty of the 21 lie in one spot at the south edge, x = 187.7 to 189.6 um,
y = 2.1 to 6.1 um; the last is at (218.4, 4.6) on M3, beside the next
supply strap. At x = 188 the band's VSS and VDD straps on M5
(x = 187.86 to 187.98 and 188.05 to 188.17 um) stand among the port pins on
that edge: fab_wr_data[432] lies under the VSS strap's x range and
fab_wr_strb[54] 36 nm east of the VDD strap. Each row has a via stack from
each strap down to its rails, with an M3 stub and pads on M3 and M4. The
violations are shorts and spacing misses between those stubs and pads and
the signal wires of the port buffers and of the hold buffers that repair
put beside them (about 60 within 4 um). Eleven of them are M3 and M4 shapes
of the stacks themselves.

ECO for what the router leaves
------------------------------

``engine/route_eco.tcl`` runs after the stage (Makefile, engine 5_route.odb).
It reads the router's report, takes out the supply via stack that each
violation on M2 to M4 touches (V2 to V4 cuts and the M3 stub of that one
row; the M5 strap and the rails stay), rips up every signal net in a
violation, makes their global routes again incrementally, and routes them
in at most 20 iterations.

On run 19 it found 11 stacks (44 supply shapes) and 21 signal nets. The
router's first call stopped after about 20 minutes with DRT-1231 (a pin
without an access point) on a pin of scan_en_tree_0_394_net, a net that had
not been ripped up. A second call in the same session started over on the
whole design (44,386 violations after 20% of its first iteration) and was
stopped. The script now records such a net in 5_2_route_eco_nets.txt and
stops, and the Makefile starts it again in a new session with that net
ripped up as well, up to eight times. That version was started on run 19's
routed database at the end of this record's session; its result, the
final step, the views and the engine's sign-off are not in this record.

A scratch run of the first version, on the third pass's routed database
with 16 of its violations on one thread, removed 7 stacks (28 shapes),
ripped up 19 nets and stopped with DRT-1231 on an untouched net too.

Not checked
-----------

- No ECO run has finished, so the supply shapes it removes are not yet
  judged by sign-off's drop analysis or DRC.
- The cause, two straps among the port pins, stays in the floorplan. Moving
  the pins off the straps, or the straps off the pin row, needs a new run
  from the floorplan.
- Whether a clean ``make engine-route`` gives the same 19 iterations was not
  run: the database came from run 19's variant, with the iteration limit
  passed on make's command line.
