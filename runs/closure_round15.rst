Closure pass, fifteenth round
=============================

This round builds both levels again from the RTL of 4a629e7, on a new
machine whose build folder started empty, and places the engine with two
changes aimed at the south edge, where most of round 14's detailed routing
violations stood: hold repair with ASAP7's hold buffers, and a cap on
global placement's use of the strip above the pin registers. The cap was
judged at global routing against the same flow without it; the chosen
engine was then routed in detail.

Change
------

- engine/cts.mk sets ``HOLD_REPAIR_CELLS = HB*``, so the tree stage's hold
  repair (scripts/cts_repair.tcl) and the repair after global routing
  (engine/route_repair.tcl) use HB1xp67 to HB4xp67, which the platform's
  don't-use list bars with every other ``*xp*`` cell. Round 14 measured
  it on round 13's placement (runs/closure_round14.rst).
- flow/engine/edge_strip.tcl, sourced before timing-driven global
  placement (engine/global_place.tcl), lays a partial placement blockage
  over the core's width from its south edge up to ``EDGE_STRIP_HEIGHT``
  (11 um), which global placement may fill to ``EDGE_STRIP_DENSITY``
  (90%): it fills the other sites with dummy cells. The blockage is
  removed with the channels' after resizing (engine/open_channels.tcl),
  so the later buffers may use the room that it kept. engine/place.mk
  sets both values.
- flow/scripts/window_density.tcl (``make engine-density
  CHECK_STAGE=<stage>``) prints the share of cell area, the signal and
  clock pins per um2 (by cell centre), the cells and the hold buffers in
  windows of 80 um every 20 um along a strip of the die, 2.2 to 10 um by
  default. Round 14's window figures came from a scratch script that is
  not in the repository. On the same kind of database (hold buffers
  freed, after the repair after global routing, x = 140 to 220 um) the
  two agree on cell area, 65.1% there and 65.0% here, but not on pins,
  12.4 there and 13.7 per um2 here, so the two count pins differently
  and only this round's pin figures are compared below.

Slice
-----

``make slice-early-views`` then ``make slice-views`` (4 threads, routing on
8) rebuilt the slice from the RTL in 44 minutes, 18:33 to 19:17: its early
views at 18:45, its routed views at 19:17. The slice's flow files have not
changed since round 11, whose slice signed off; this slice's sign-off
ran later in the round (below).

Engine: placement judged at global routing
------------------------------------------

Synthesis took 33 s. From the same floorplan, three placements were run to
global routing, each with the hold buffers freed: without the strip (as
the Makefile then ran it), with the strip at 80% and at 90%, the last two
in variant folders beside the first (4 threads to the tree, 14 for global
routing and its repair).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - no strip
     - strip at 80%
     - strip at 90%
   * - setup at the tree (placement estimates), TNS
     - -92.1 ps, -0.28 ns
     - -192.1 ps, -15.2 ns
     - -5.0 ps, -0.005 ns
   * - hold at the tree
     - +2.2 ps
     - +8.0 ps
     - +8.0 ps
   * - hold buffers at the tree
     - 2,787
     - not counted
     - 2,660
   * - global routing
     - 0 overflow, 23.86%, 1,708,437 um, 60,763 nets
     - 17 overflow left (3 horizontal) after 20 extra rounds, 35.70%,
       2,576,894 um, 64,075 nets, 60 minutes
     - 0 overflow, 20.47%, 1,464,402 um, 58,081 nets
   * - before the repair
     - -170.3 ps, TNS -42.03 ns, hold -6.3 ps
     - not run
     - -146.2 ps, TNS -28.42 ns, hold -6.6 ps
   * - after the repair
     - -70.2 ps, TNS -4.31 ns, hold -6.3 ps
     - not run
     - -38.4 ps, TNS -2.77 ns, hold -6.3 ps
   * - hold buffers after the repair
     - 2,944
     - not run
     - 2,794
   * - standard cells after the repair
     - 72,347
     - not run
     - 69,169

The run without the strip repeated round 14's variant with the hold
buffers freed to the picosecond and the micron (runs/closure_round14.rst),
so the flow repeats itself on this machine at fixed thread counts.

Cell area and pins per um2 along the south edge (``window_density.tcl``,
80 um windows) on the placements and after the repair after global
routing; the pin registers and the FIFO pointers fill 1.35 to 4.3 um:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - densest window
     - no strip
     - strip at 80%
     - strip at 90%
   * - 2.2 to 10 um, placed
     - 54.1%, 11.9 (x 160 to 240)
     - 30.0%, 5.3 (x 200 to 280)
     - 48.5%, 10.9 (x 40 to 120)
   * - 10 to 18 um, placed
     - 46.3%, 9.7
     - 21.6%, 5.7
     - 51.4%, 11.1
   * - 18 to 26 um, placed
     - 32.1%, 6.6
     - 37.5%, 8.8
     - 30.0%, 6.0
   * - 2.2 to 10 um, tree
     - 65.3%, 13.8 (x 160 to 240)
     - 34.7%, 5.8
     - not measured
   * - 2.2 to 10 um, global routing repaired
     - 66.4%, 13.9 (x 160 to 240)
     - not run
     - 59.1%, 12.7 (x 40 to 120)
   * - 10 to 18 um, global routing repaired
     - 57.5%, 10.9
     - not run
     - 65.3%, 12.6 (x 40 to 120)

At 80% the strip held 30% of cell area at most and its logic moved to
18 to 34 um. Setup at the tree fell to -192.1 ps; in a scratch session on the same
database with placement's estimates, the paths from fab_wr_ready to the write
FIFOs' pin registers summed -23.7 ns over 719 endpoints against -1.8 ns
over 208 without the strip, and the scan_in ports into slices 6 and 7,
whose wire buffers had moved, led at -252.0 ps. At 90% the strip's
densest window at global routing fell by 7 points and 1.2 pins per um2,
the windows of 10 to 18 um rose to 65.3% at x = 40 to 120 um and 64.3% at
360 to 440 um, and the global routes came out 14% shorter with 2,682
fewer nets. Of the 3,178 fewer cells, 2,922 are the repairs' long-wire
buffers (cells named wire<N>: 2,741 against 5,663). Why the routes shrank
by so much more than the strip's cells moved was not traced: the
timing-driven placement started from the same floorplan and differs from
its first step on. The strip at 90% went on to detailed routing: its
folders took the place of the run without the strip, whose databases stay
in the variant folder hb. The variant ran the same stages, thread counts
and settings that the Makefile now gives, from a copy of the same
floorplan; a build of the strip through the Makefile itself was not run,
and that it repeats the variant rests on the flow repeating itself, as
the run without the strip did.

.. image:: images/engine_grt_round15.png
   :width: 600
   :alt: relayout_engine after global routing, closure round 15

The engine after global routing and its repair, with the strip at 90%
(``make engine-image CHECK_STAGE=5_1_grt``; the saved database holds no
global routes to draw).

Engine: detailed routing
------------------------

``make ENGINE_TIMING_ECO_RUN=0 engine-route`` from the 5_1_grt.odb of the
strip at 90%, started at 19:50 on the Makefile's 14 threads. The router
ended with no violation after 17 iterations, in 1 h 30 min 36 s (the
stage 1 h 32 min, peak 25.5 GB), where round 14's had 1,366 left after
12 iterations and 5 hours. Counts at the end of each iteration, with the
minutes and the threads that the router kept busy on average (its CPU
time over its wall-clock time); from iteration 11 on the router's log
names its iterations by their kind (guides tiles and the rest), and they
are numbered on here:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - iteration
     - violations
     - minutes
     - busy threads
     - round 14's violations
   * - 0
     - 48,313
     - 18.5
     - 12.2
     - 87,741
   * - 1
     - 13,423
     - 18.5
     - 12.1
     - 29,040
   * - 2
     - 9,491
     - 8.0
     - 11.1
     - 22,755
   * - 3
     - 2,728
     - 7.4
     - 7.4
     - 8,669
   * - 4
     - 1,605
     - 4.0
     - 5.1
     - 5,867
   * - 5
     - 964
     - 2.7
     - 3.8
     - 4,771
   * - 6
     - 630
     - 2.4
     - 2.7
     - 4,274
   * - 7
     - 445
     - 2.3
     - 2.5
     - 3,824
   * - 8
     - 300
     - 1.4
     - 3.5
     - 3,424
   * - 9
     - 232
     - 1.7
     - 3.1
     - 2,890
   * - 10
     - 41
     - 1.2
     - 2.0
     - 1,838
   * - 11
     - 30
     - 8.8
     - 1.0
     - 1,366
   * - 12
     - 30
     - 6.1
     - 1.0
     - 
   * - 13
     - 4
     - 3.0
     - 10.2
     - 
   * - 14
     - 4
     - 0.5
     - 1.0
     - 
   * - 15
     - 4
     - 0.6
     - 1.0
     - 
   * - 16
     - 0
     - 2.7
     - 5.7
     - 

Wire length 1,362,754 um with 795,680 vias, against 1,605,047 um in round
14's after iteration 10. The routing ECO (engine/route_eco.tcl) found no
violation and left the database as routed.

The timing ECO ran in its restore-only mode (``ENGINE_TIMING_ECO_RUN=0``:
no pads and no repair; no spare flop had been resized, so no cell changed).
Its extraction of the routed database read, before and after, as the
flow's log gives it (engine/route_timing.tcl)::

    route_timing: routed, as extracted: worst setup slack -57.96 ps, total -3321.7 ps
    route_timing: routed, as extracted: worst hold slack -18.38 ps, total -1390.3 ps
    route_timing: routed, as extracted: 48 pins over a slew or capacitance limit

Setup came out 19.5 ps worse than the repair's estimate after global
routing at 1.25 times the platform's RC (-38.4 ps), and hold 12 ps worse
than at 0.75 times (-6.3 ps). The stage routed again with nothing to
route (12 minutes), then the fill cells and the final stage, which ended at
21:46: from the empty build folder at 18:33, the routed engine took 3 h 13
min, with the three placements run side by side up to global routing.

.. image:: images/engine_final_round15.png
   :width: 600
   :alt: relayout_engine after detailed routing, closure round 15

The engine after detailed routing (``make engine-image
CHECK_STAGE=6_final``).

Flat timing
-----------

``FLAT_JOBS=2 flow/flat_timing.sh build/flat_timing`` on both levels'
final netlists and SPEF, with the slice's SRAM derate, one sta session a
mode and corner (slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - mode, corner
     - setup
     - setup total
     - hold
     - hold total
     - SRAM setup
     - SRAM hold
   * - func, SS
     - -82.1
     - -737.7
     - -28.0
     - -2,944.3
     - +491.0
     - +62.1
   * - func, TT
     - +121.5
     - 0
     - -21.8
     - -2,494.3
     - +535.0
     - +29.1
   * - func, FF
     - +170.0
     - 0
     - -20.2
     - -3,259.1
     - +554.7
     - +6.9
   * - shift, SS
     - +603.1
     - 0
     - +4.8
     - 0
     - +9,582.1
     - +62.1
   * - shift, TT
     - +682.0
     - 0
     - +3.3
     - 0
     - +9,626.1
     - +29.1
   * - shift, FF
     - +720.3
     - 0
     - -14.4
     - -31.7
     - +9,645.7
     - +6.9

No net was left without parasitics. The flat clock over 70,777 sinks read
534.3 ps of mean insertion and 164.4 ps of skew at SS (337.0 and 114.3 ps
at FF, 406.5 and 119.9 ps at TT), against the plan's 410 and 50 ps. Round
5's flat run read setup -147.0 ps and hold -46.3 ps at SS, -39.5 ps at FF,
and 570.1 and 159.7 ps of insertion and skew.

Own checks of the routed engine
-------------------------------

- ``make engine-check CHECK_STAGE=6_final``: every check passed but one,
  channel_cells (u_regs/_715_ stands in a channel, as at global
  routing; signoff/pending, engine_channel_cells). Its scan chain trace
  first read 306 of 12,022 flops: it followed buffers named BUF* only,
  and hold repair now puts HB cells on the chains. Traced through HB cells
  too (flow/scripts/check_layout.tcl), it reads 15 chains of 796 or 797
  flops in clk and one of 77 in axil_clk, all 12,022.
- ``make engine-shift``: all 80 chains (the engine's 16 and the slices'
  64, of 918 or 919 flops) shift every flop in place in the final
  netlists (20 minutes).
- ``make engine-spares CHECK_STAGE=6_final``: every check passed: spares
  3.52% of the standard cells' area, the farthest cell 19.1 um from a
  cluster, the widest span 27.5 um, 354 spare flops all SDFHx1.
- ``make vt-mix``: SLVT 18.0% of the slice's cells, 6.4% of the engine's
  own and 16.5% flat, against 25%.

Sign-off
--------

The first whole sign-off run of the engine, beside the respin engine's and
flat timing, was stopped by the kernel for want of memory at 22:02 (its
python process held 9.8 GB). The respin engine's run, which went on,
read 1.1% and 1.2% of static drop: with no run of the slice's own sign-off
on this machine under build/signoff, it counted each slice at what its
Liberty states, not at its sign-off power. It was stopped before its end.
The slice's sign-off was therefore run first (``signoff run
signoff/slice.toml -j 7 --record``): SIGNOFF PASS with 28 checks passed,
the same figures as round 11's (+27.2 ps of setup, +6.8 ps of hold,
66.215 mW). The respin slice's first run failed on gatesim, size and
equiv for want of its synthesized netlist; after ``make respin-synth``
it gave SIGNOFF PASS with 29 checks passed.

``signoff run signoff/engine.toml -j 8 --record`` then ran alone beside
the respin slice's runs (50 minutes)::

    SIGNOFF OPEN engine (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - this round
     - round 9's engine (runs/closure_round10.rst)
   * - setup at SS
     - -58.0 ps, 187 of 26,539 endpoints, -1.88 ns in all;
       u_dispatcher/run_data[18] to g_slice_port[3].run_word[18]
     - -165.3 ps, 678 endpoints
   * - hold
     - -18.4 ps at SS (122 endpoints), -14.9 ps at TT (161) and FF (295);
       u_slice1/wr_strb[8] into u_fab_coll's write FIFO
     - -38.5 ps at SS, -33.6 ps at FF
   * - slew over 0.32 ns
     - 48 pins at SS, 25 at TT, 22 at FF; worst 0.498 ns at place28360/A
     - 110, 61 and 72 pins
   * - port-register skew
     - 45.48 ps at SS against 45.45 ps, one of 3,537 registers
       (u_desc_queue/g_entry[1].entry[33])
     - 65.4 ps
   * - clock slew
     - 97.3 ps at TT against 60 ps on 2 pins (spare_r3c10_flop0/CLK)
     - 111.3 ps on 12 pins
   * - static drop
     - 7.60% on VDD at u_slice7, 6.30% on VSS at u_slice3
     - 6.58% and 5.45% (round 5, slices at 57.35 mW)
   * - drc
     - passed on 330 of 1,650 windows
     - passed
   * - levels
     - passed (the slice's run of this round)
     -
   * - power
     - 574.9 mW
     - 508.8 mW

The drop is higher than round 5's because each slice now counts at its
own sign-off power, 66.2 mW against 57.35 mW then, and the grid is
unchanged. runs/signoff.csv holds the run's figures; signoff/pending
holds the four open checks with these figures.

The respin's engine (``make respin-engine respin-engine-views``, 4
minutes with its views) is the base engine's routed database with the respin slice's
views and GDS: cmp finds its 6_final.odb and 6_final.v equal byte for
byte to the base engine's. ``signoff run signoff/engine_respin.toml -j 5
--record`` then ran beside the
engine's. It stops the frozen check with an error, "frozen.start is the
final layout itself", since the layout to compare against is the very
database that it signs off, and it misses the base engine's slack,
electrical, clocks and drop with the same figures: setup -58.0 ps and hold
-18.4 ps at SS, 48 slew pins at SS, 45.48 ps of port skew, 7.60% and 6.30%
of drop (each respin slice at its own sign-off power). Its other checks
passed. signoff/pending now lists these as engine_respin rows, the
frozen one as a 'tool:' row, with cmp's equality of the two databases
standing in for it.

It ended at 00:22 (72 minutes beside CI) with::

    SIGNOFF FAIL engine_respin (not signed off): 24 passed; failed: frozen, ir, slack, clocks, electrical, goals; not applicable: antenna, rebuilt, faults, record

drc passed on 330 of 1,650 windows, and levels passed on the respin
slice's run. The goals cells_added, cells_removed, cells_resized and
cells_moved erred for want of the figures that frozen gives, so they
too stand as a 'tool:' row (engine_respin:goals). The run was started
before the engine_respin rows were written.

The eight paths from the slices' stat_ptr_err through u_regs's PTR_ERR
register, timed in a scratch session on that database with the respin
slice's views, setup at SS and hold at FF, and the flow's SPEF (whose worst setup path,
-57.96 ps, is sign-off's), in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 10 10

   * - slack
     - slice 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - setup, SS
     - +181.5
     - +320.7
     - +211.2
     - +87.1
     - +530.2
     - +430.3
     - +284.8
     - +188.1
   * - hold, FF
     - +272.0
     - +206.9
     - +257.6
     - +315.9
     - +79.4
     - +132.2
     - +195.6
     - +251.9

Not run
-------

- The timing ECO with its repairs and port clock pads
  (``ENGINE_TIMING_ECO_RUN=1``) was not run on the routed engine; it
  routes every net again (about 1.5 hours now) and would not have ended
  with its sign-off inside this session.
- The 80% strip's repair after global routing was not run, and neither
  variant but the 90% strip was routed in detail.
- measure_clocks.tcl (the engine's own tree measure), ir-early and the
  reset X check were not run on the routed engine.
- ``make signoff`` was not run as one command.
