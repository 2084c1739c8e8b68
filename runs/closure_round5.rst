Closure pass, fifth round
=========================

This round rebuilds both levels from an empty build folder with ``make``,
on a new machine of the same kind. The RTL is unchanged (b10d3aa). Three
flow changes come first, each from a finding of round 4:

- the engine's south pins keep clear of the band's M5 strap pairs, where
  20 of the 21 violations that detailed routing left in closure run 19 lay
  (``engine/pins.tcl``, ``plan.tcl``; engine-check gains
  ``pins_clear_of_straps``);
- the engine's stages up to its tree read views of the slice written from
  its global routes (``make slice-early-views``), so that they run beside
  the slice's detailed routing; global routing and the stages after it read
  the routed slice's views;
- the slice's abstract obstructs its whole die on each occupied layer, so
  that the early and the routed abstracts are the same file.

Figures are from the flow's logs and from sign-off, as marked. Thread
counts: 8 for the slice up to its views (detailed routing at the Makefile's
8), 6 for the engine up to the tree in the first attempt and 8 in the
second, 14 for the engine's global and detailed routing (the Makefile's).

Slice
-----

``make NUM_CORES=8 slice-views`` from an empty build took 86 minutes, 75 of
them in detailed routing (7 iterations: 13,554, 2,023, 1,390, 79, 19, 12,
0 violations, as in the closure pass). Its whole sign-off run
(``signoff run signoff/slice.toml -j 4``, 16 min 41 s, on the views written
after the abstract change) ended::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +19.3 ps at SS, hold +2.7 ps at FF, 0.395% static drop and
32.9 ps of clock skew, the closure pass's figures (runs/closure_pass.rst).

Pins clear of the straps
------------------------

The band's M5 straps come in VDD and VSS pairs every 4.32 um (0.12 um wide,
0.072 um apart) and run down to the core's south edge; the south pins are on
M5 at the die's edge, 1.08 um below. A pin under a pair can't leave
northwards on its own layer, and the pair's via stack in the first rows
(M3 stub, M3 and M4 pads) closes the tracks of its escape. ``place_pin_row``
now takes ranges to keep out of, and ``engine/pins.tcl`` passes each pair
widened by 0.144 um (three M5 tracks) on both sides. The 2,325 south pins
keep the hub's order; 77 of each 90 M5 tracks stay usable.

engine-check on the new floorplan::

    PASS pins_clear_of_straps: 0 south pins within 0.144 um of 228 M5 supply straps

With fab_wr_data[432] moved by script under a strap of the same floorplan,
the check failed as it should::

    FAIL pins_clear_of_straps: 1 south pins within 0.144 um of 228 M5 supply straps {fab_wr_data[432] at 174.900}

Early views of the slice
------------------------

The first early views, written from the slice's global routes with the
flow's write_views.tcl as it stood, differed from the routed ones in two
ways, both found by this round's checks:

- The abstract's obstructions began at x = 0.528 um, the routed one's at
  0.205 um (a wire in the slice's west margin), on all eleven layers. The
  engine's global routing stopped at the Makefile's ``cmp`` of the two.
  write_views.tcl now widens every obstruction to the die; the slice's
  sign-off above ran on that abstract.
- The slice's insertion at SS (max_clock_tree_path) read 315.2 ps against
  276.6 ps routed, since the view session estimated clock wires with the
  platform's 51 ohm/um. With ``set_wire_rc -clock -layer M5``, as the tree
  builder has it, the early view reads 282.4 ps (TT 209.7 routed, FF 174.2
  routed).

The first attempt (work variant e1, on the first early views) placed at
-25.3 ps, came out of the tree at -32.3 ps and +6.1 ps hold with 5,207 hold
buffers, and routed globally without overflow; after route_repair (on the
same early views) setup was +0.18 ps and hold +8.0 ps. It is recorded for
comparison only: its engine master held the obstructions that stopped at
x = 0.528 um.

Engine
------

``make NUM_CORES=8 engine-views`` after the new views. Stage times from the
logs: global placement 3 min 42 s, resizing 25 s, detailed placement and
repair 1 min 58 s, tree 6 min 7 s, global routing 14 min 7 s (14 threads).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - run 19 (round 3 and 4)
     - e1 (early views, first version)
     - this round
   * - placed, setup WNS
     - -8.0 ps (run 8)
     - -25.3 ps
     - -67.1 ps (TNS -240 ps)
   * - after the tree, setup and hold
     - -41.9 ps, 5,230 hold buffers (run 8)
     - -32.3 and +6.1 ps, 5,207 hold buffers
     - -66.4 and +7.2 ps, 7,746 hold buffers
   * - global routing
     - 0 overflow after 13 extra iterations, 1.58 m
     - 0 overflow, 1.60 m
     - 0 overflow after 10 extra iterations, 1.64 m, 12 min
   * - before repair, setup and hold
     - -35.1 and -24.6 ps
     - -33.6 and -28.3 ps
     - -22.7 and -33.3 ps
   * - after route_repair
     - -21.7 and +8.0 ps, 469 hold buffers
     - +0.18 and +8.0 ps, 125 hold buffers
     - -0.35 (one endpoint) and +7.5 ps, 1,166 hold buffers

The trunk balanced the registers' mean arrival to the slices' pins plus
282.4 ps of insertion within 4.8 ps (pins 360.1 ps, registers 637.7 ps).
The worst path after the tree ends on u_slice7/scan_in[7]. The placement's
worse start (-67.1 against -25.3 ps in e1) comes with the slice views'
smaller insertion, which makes every path into a slice 33 ps tighter while
clocks are ideal; it was not read further.

Global routing wrote no congestion report, since nothing overflowed, so
there is no congestion picture of this round.

Detailed routing of the engine, on 14 threads with the Makefile's limit of
19 iterations, took 1 h 18 min (26.4 GB) and converged in 14::

    0: 52,721   1: 14,595   2: 11,800   3: 1,861   4: 832   5: 406   6: 264
    7: 225   8: 140   9: 107   10: 23   11: 3   12: 2   13: 2   14: 0

So the ECO stage read no violation and left the database as routed
(``route_eco: no violation, the database stays as routed``); its removal of
supply via stacks and its restarts on DRT-1231 did not run in this round.
Fill, the final report (4 min 39 s) and the GDS followed, and the three
views, one session a corner.

.. image:: images/engine_final_round5.png
   :width: 480
   :alt: relayout_engine after detailed routing, closure round 5

The engine after detailed routing (engine-image at 6_final).

Sign-off of the routed engine
-----------------------------

``signoff run signoff/engine.toml -j 12 --record`` on this database took
about 40 minutes and ended::

    SIGNOFF FAIL engine (not signed off): 17 passed; failed: gatesim, equiv, rtl,
    macros, routing, drc, lvs, levels; open: ir, slack, clocks, electrical

routing, drc, lvs, macros and levels failed only because their pending rows
from the third pass had nothing left to fail: the router's report is clean,
the DRC deck found no error in the 330 of 1,650 windows it sampled, the
traced GDS has no short or open, and the slice master matches the routed
slice's LEF. Those rows are removed. Against the third pass:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - third pass (runs/third_pass.rst)
     - this round
   * - routing, DRC, LVS
     - 49,202 router violations, 8,376 DRC errors, 1,766 shorts
     - clean
   * - setup at SS
     - -813.3 ps, 1,281 endpoints
     - -124.8 ps, 1,045 of 26,337 endpoints (u_fab_dist rd_data[906] into
       u_slice7 rd_data[10])
   * - hold
     - -197.6 ps at FF, 5,368 endpoints
     - -31.7 ps at SS, -32.4 ps at FF (2,041 endpoints, slice write and
       request data into fab_coll and fab_dist)
   * - slew over 0.32 ns at SS
     - 2,476 pins, worst 3.296 ns
     - 166 pins, worst 0.4765 ns
   * - port-register skew at SS
     - 154.6 ps (1,422 of 3,539)
     - 76.5 ps (132 of 3,538), led by the descriptor queue in the column
   * - static drop
     - VDD 21.0%, VSS 6.64%
     - VDD 6.58% (u_slice7), VSS 5.45% (u_slice3)
   * - power
     - 499.3 mW
     - 507.3 mW

The worst setup path, from sign-off's report at SS, runs from
u_fab_dist/rd_data[906] in the band to u_slice7's rd_data[10] at the north
row's east end: clock at the register 618.7 ps, 712 ps of data through four
placement repair buffers, an INVx1 (137 ps) and three BUFx12f repeaters,
against the slice's clock pin at 1,150.7 ps and 82.4 ps of setup in its
Liberty. The flow's own estimate after global routing and repair read -0.35 ps of
setup and +7.5 ps of hold; with the extracted parasitics the engine misses
both, and the flow has no repair after detailed routing yet. The drop is
now at the slices, where each counts with the 57.35 mW of its own sign-off
run; the project's early analysis (ir-early), which takes 16 mW a slice,
reads 2.03% and 2.00%.

Equivalence, RTL and gate-level simulation failed on a fault of the flow.
Nine registers' next states differ from the synthesized netlist
(u_allocator's size_entries bit 6 of entries 24 to 31, and size_head[27]),
and six of the 24 gate-level runs fail with write beats of lane 4 to words
that no run of the lane writes. Tracing ``u_allocator/_9246_`` back through
each stage's database: up to the placed database its input came through
repair buffers from ``u_allocator/size_words_q[27]``, and from the tree on
from ``u_fab_dist/g_hold[5].request[42]``. ``scripts/scan_reorder.tcl``,
which runs in the tree stage, moved the first load on the old last flop's
way to scan_out to the new last flop. That load was a repair buffer
(wire34864) that also fed size_words_q[27]'s functional loads, so they
moved with it. The script now moves only the tail of that way whose
buffers serve nothing else. On the slice, whose chains had no such shared
buffer, the tree stage's database is byte-identical with the fix (the
slice's 4_cts.odb rebuilt in a work variant), so the slice stands. On the
engine, the same trace on the rebuilt tree finds size_words_q[27] again,
and the tree's slack is unchanged (-66.4 ps, hold +7.2 ps). The engine was
rebuilt from the tree with the fix; that run had not reached sign-off when
this record was written.

The rtl check also found u_axil_front's arready_q, awready_q, wready_q and
reset_seen without a partner, and two registers only in the final netlist
(``_797_``, ``_798_``). That was not read further.

Own checks
----------

``make -k NUM_CORES=2 own-checks CHECK_STAGE=6_final`` on this database:

- slice-check, slice-spares, vt-mix (slice 14.4%, engine 5.7%, flat 13.1%
  SLVT), slice-shift and engine-shift (80 of 80 chains), reset-xcheck and
  ir-early (2.03% VDD, 2.00% VSS) pass;
- engine-check fails on one cell other than buffers in a channel
  (u_regs/_718_); pins_clear_of_straps and the rest pass;
- engine-spares fails: spares 1.64% of the cell area against 2%, the
  farthest cell 145.2 um from a cluster (4,123 beyond 20 um) and a span of
  279.4 um between clusters; three clusters found no room;
  From reading ``scripts/spares.tcl``: it places the clusters at global
  placement, when full blockages still cover the seven channels, and takes
  blockages for obstacles, so no cluster stands in a channel; the channels
  then take the g_slice_port registers and repeaters (the cell at 145.2 um
  is one of them, in the middle channel). The area share is also taken
  from the cell area at that stage, before the tree and repair. Not yet
  changed.
- clocks: the slice as before (300.2 and 33.4 ps at SS); flat 570.1 ps mean
  and 159.7 ps skew at SS, the top's own registers 489.1 to 648.7 ps;
- flat-timing: func setup -147.0 ps and hold -46.3 ps at SS, hold -39.5 ps
  at FF; shift hold -37.1 ps at FF.

Not checked
-----------

- The engine rebuilt after the scan_reorder fix was in detailed routing
  when this record was written; its routing, sign-off and own checks are
  not in this record. Its global routing, from the repair's log, read
  -29.8 ps of setup and -33.9 ps of hold before repair and -0.24 and
  +7.29 ps after it.
- A clean ``make signoff`` was not run: the levels were built with
  ``make slice-views``, ``make engine-views`` and the sign-off commands
  above, with the thread counts given at the top.
- The early views' clock insertion is 5.8 ps over the routed one at SS;
  its effect on the engine's tree was not measured apart.
- Setup at the placed stage (-67.1 ps) is worse than in e1 (-25.3 ps); the
  cause was not read.
