Closure pass, twelfth round
===========================

This round mends the respin ECO's trim of the spare tie nets, builds and
signs off the respin's slice on closure round 11's slice, repairs round
11's engine (RTL 4a629e7) after global routing again, and starts its
detailed routing, which had not ended when the round closed.

The build folder of round 11 survived, less the engine's 5_1_grt.odb,
which make deleted when round 11's repair after global routing was
stopped. The last change to flow/plan.tcl (slice_growth, 723c48d) only
feeds the floorplan check's projection, so the slice's and the engine's
databases of round 11 stand for this commit; their rules would otherwise
have run again from the floorplan on the file's date.

Respin ECO: the trim of the spare tie nets
------------------------------------------

Round 11's respin slice failed lvs and parasitics on spare_r1c4_low. The
ECO takes A1 and A2 of the AO22 spare_r1c4_ao22x1_29 as an AND2 and leaves
B1 and B2 on the cluster's tie. In the base, the tie net's M2 wire runs
from the via onto A2 (91.017 um) past the via onto B2 (91.071 um) to the
next via (91.161 um), and eco/hold_nets.py dropped every path of the net
with an end left open, so the segment from 91.017 to 91.161 um went with
the via onto B2.

The trim now cuts the net's wiring into single segments, split at every
point where another piece ends or a via stands, takes out the vias onto
the taken pins, and then drops each segment, via or patch that has an open
end, until none is left; a segment end is closed by another segment or via
of the net on its layer or by a pin shape that the net keeps. On round
11's ECO window the six trimmed nets keep every via that round 11's trim
kept, and spare_r1c4_low keeps B2's via with the segment from 91.071 to
91.161 um. Every kept wire lies inside the base's wires (a short script
over the DEF shapes of both). tests/test_hold_nets.py has three cases of
such wiring and four bad inputs; all seven pass, and six of them fail on
the earlier trim.

``make ECO_THREADS=3 respin-rtl respin-slice respin-slice-views
respin-synth`` (14 min 48 s) took the same 13 spares and routed the same 28
nets as in round 11. Of its trim::

    hold_nets: spare_r1c4_low trimmed, 4 wire pieces removed

``signoff run signoff/slice_respin.toml -j 5 --record`` then failed only
on the three pending rows of the open net, which had nothing left to
fail::

    FAIL  lvs          7 of 8 items passed, 368 s
            fail pending/*: nothing fails under the pending row slice_respin:lvs: remove the row

The rows slice_respin:lvs, slice_respin:parasitics and slice_respin:routing
were removed from signoff/pending, and the whole run again
(``-j 6 --record``, 26 min 50 s) gave::

    SIGNOFF PASS slice_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +27.6 ps and hold +6.8 ps at SS, 66.22 mW, 6,571.5 um2 of
cells and 320,686 um of wire (runs/signoff.csv). The bench on the respin's
RTL passed its 15 items, with the figures of the base (39 cycles a tile,
112 and 113 B a cycle).

The respin's stat_ptr_err arc
-----------------------------

The base slice's views give stat_ptr_err the arcs of stat_meta_err
(flow/scripts/planned_arc.py). Round 11's record compared them with the
respin slice's own arc entry by entry, though the two tables index
different loads (1.44 to 92.16 fF planned, 2.88 to 184.32 fF in the
respin). At the loads that both tables hold, from this round's views of
both slices at SS (build/slice and build/respin/slice):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - load, fF
     - 2.88
     - 5.76
     - 11.52
     - 23.04
     - 46.08
     - 92.16
   * - rise, planned, ps
     - 300.5
     - 308.2
     - 323.0
     - 352.4
     - 411.0
     - 528.1
   * - rise, respin, ps
     - 289.3
     - 296.6
     - 307.6
     - 326.6
     - 363.8
     - 437.7
   * - fall, planned, ps
     - 298.8
     - 305.1
     - 316.6
     - 339.1
     - 383.7
     - 472.8
   * - fall, respin, ps
     - 288.1
     - 294.6
     - 304.3
     - 319.4
     - 347.5
     - 403.2

The respin's spare flop drives the pin through the spare INVx4, and its
arc is 10.5 to 90.4 ps faster than the planned one at every load, so the
base's timing of the eight PTR_ERR paths errs on the slow side.

Engine: global routing and repair
---------------------------------

``make engine-grt`` (14 threads, 85 min 37 s) routed round 11's engine
from its clock tree again. Global routing ended as in round 11, with no
overflow, 26.23% of the resources used and 1,879,043 um of wire, and the
repair in its own session read, at 1.25 times the platform's RC::

    route_repair: global routes, before repair
    worst slack max -161.65
    tns max -55365.35
    route_repair: after repair_design
    worst slack max -183.05
    route_repair: after repair_timing
    worst slack max -121.13
    tns max -1013.65
    worst slack min -5.61
    tns min -102.66

repair_design inserted 1,581 buffers on 1,088 nets with the other nets
held; setup repair resized 1,871 cells, inserted 170 buffers and cloned
12, and stopped with 21 endpoints failing; hold repair at 0.75 times the
platform's RC inserted 399 buffers and ended at +8.0 ps there. A scratch
session on the repaired database (estimates from the global routes, 1.25
times for setup, 0.75 times for hold) sorted the failing endpoints by
start and end:

.. list-table::
   :header-rows: 1
   :widths: 60 14 26

   * - from, to
     - endpoints
     - worst
   * - u_reset_chain_core ``chain_n`` into g_slice_port[7]'s
       ``base_word_valid``
     - 1
     - -122.0 ps
   * - ``scan_in`` ports into u_slice6 and u_slice7
     - 3
     - -77.0 ps
   * - u_slice3 ``scan_out`` to the ``scan_out`` ports
     - 3
     - -51.3 ps
   * - u_fab_dist ``rd_data`` into u_slice7 and u_slice4
     - 4
     - -49.7 ps
   * - ``desc_valid`` into u_desc_queue's entry clock gates
     - 29
     - -35.1 ps
   * - ``fab_wr_ready`` into u_fab_coll's pin and pointer registers
     - 21
     - -23.0 ps
   * - u_reset_chain_core ``chain_n`` to ``desc_ready``
     - 1
     - -0.1 ps

The eight paths from the slices' stat_ptr_err into u_regs's PTR_ERR
register, timed with the planned arcs, meet in the same session:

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
     - +66.6
     - +220.0
     - +80.3
     - +15.8
     - +479.0
     - +355.5
     - +130.4
     - +159.7
   * - hold, 0.75 times
     - +231.5
     - +191.8
     - +228.2
     - +248.3
     - +93.4
     - +139.1
     - +216.8
     - +203.0

Slice 7's path, the farthest, takes 424.4 ps from the slice's clock pin
to stat_ptr_err and 408.5 ps through five buffers and u_regs's OR4 and
OA21 to the register, whose clock arrives 136.5 ps after the slice's.

The worst path ends on a net of 49.6 fF from the top's AND2x6 ``_2003_``
to g_slice_port[7]'s register, with 686 ps of slew and 228.4 ps of wire
delay at the register's D: 1,253.7 ps of arrival at the gate against
1,482.2 ps at the pin. The net stands over the 320 ps slew limit after
the repair; whether the setup repair's last buffering or the legalizing
route after it left it so was not traced.

.. image:: images/engine_grt_round12.png
   :width: 600
   :alt: relayout_engine after global routing and repair, closure round 12

The engine after global routing and repair (``make engine-image
CHECK_STAGE=5_1_grt``): the eight slices in two rows, and the top's
cells in the south band, the west column and the channels.

Engine: detailed routing
------------------------

``make ENGINE_TIMING_ECO_RUN=0 engine-route`` was started at 01:52 on the
Makefile's 14 threads, with the timing ECO after routing set to restore
only, since the whole ECO routes every net again. The router's counts at
the end of each iteration:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 72,777
     - 30,538
     - 26,957
     - 12,959
     - 10,161

Iteration 0 took about 50 minutes beside a clean-clone CI run, and
iterations 1 to 4 about 25 to 45 minutes each; round 9's engine took 1 h
46 min for iterations 0 to 12. The routing was still in its fifth
iteration when this record was written, at 3 h 30 min, and a routing of
20 iterations plus the flow's routing ECO, final stage and sign-off would
have ended after the session, so this round has no routed engine. The
routing ended with the session in its sixth iteration;
runs/closure_round13.rst gives its last counts, where its violations lay,
and the new placement that replaced this round's databases.

Not run
-------

- The engine on this RTL was not routed, so there is no engine sign-off,
  no flat timing with SPEF (with or without the SRAM derate) and no clock
  measure over it, and the respin's engine, which is the base engine's
  routed database with the respin slice's views, was not built or signed
  off. The PTR_ERR nets are timed above in the base only (signoff/pending,
  respin_ptr_err).
- ``make signoff`` was not run end to end.
