Respin: metal ECO of the slice
==============================

The respin's two slice changes are built from spare cells on the base's
routed slice, as eco/README.rst describes, and written to build/respin/slice
with the respin's views. The ECO was first developed on the routed slice of
the third pass, which does not hold ptr_range_err, and then run on the
signed-off slice of the closure pass (flow ef51261, runs/closure_pass.rst),
whose flow keeps ptr_range_err and its input cone through the floorplan.
Every figure below is from that slice unless marked "previous base".

::

    make respin-synth
    make respin-slice respin-slice-views
    make respin-count
    make respin-timing respin-base-timing
    signoff run signoff/slice_respin.toml --only lock,design,equiv -j 2 --out /tmp/eco_runs/equiv
    signoff run signoff/slice_respin.toml --only frozen,placement,goals --out /tmp/eco_runs/frozen
    signoff run signoff/slice_respin.toml --only routing -j 2 --out /tmp/eco_runs/routing

Every OpenROAD session ran on two threads. ``make respin-slice
respin-slice-views`` took 6 minutes 24 seconds from the base's files to the
views: the ECO's edits and scratch copy 6 s, routing in the scratch copy
about 2.5 minutes, then the splice, the final report with extraction, the
GDS merge and three view sessions.

Spares
------

::

    uniform_code: 8 spare gates, 0 spare flops (within the limit of 30)
    ptr_err: 4 spare gates, 1 spare flops (within the limit of 30)

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - change
     - gates, flops
     - spares
   * - uniform code
     - 8, 0
     - spare_r0c5, r1c4 and r1c5: AND2 and AO22 (as AND2), two a word
   * - pointer error
     - 4, 1
     - spare_r1c2_flop1 (on the clock tree and its scan chain as before),
       its cluster's INVx4 and AO22, and spare_r1c3's NAND2 and NOR2

The reset term comes from u_req_gen/_05453_, a net of reset_n's buffer
tree with three pins that is high in reset, so D takes the NOR form. The
four ties of meta_enc's code bits and u_tie_low/u_tie keep their places,
each on a net of its own without load.

Routing
-------

Detailed routing of the whole slice was tried first, with every touched net
stripped of its wires and the others left as they were: its first
iteration had reached 30% after 15 minutes and 14.4 GB on two threads, next
to the base run's own 18.7 GB, and was stopped. Stopped after that first
iteration on a window of the die, it left 29 violations on the touched nets,
among them 19 shorts with nets it did not move. The stage now holds every
other net as fixed shapes in a scratch copy, where the router took three or
four iterations to reach no violation on the previous base.

On the closure pass's slice the first run ended with one violation after
20 iterations:

::

    violation type: Short
        srcs: net:u_meta_enc/_011_ net:eco_uniform_code0
        bbox = (94.1710, 25.5960) - (94.2350, 25.6140) on Layer M2

u_meta_enc/_011_ runs on M2 across the output pin of spare_r1c5_and2x2_4,
so the stage now fails on any violation left in the scratch copy, and
ECO_AVOID_SPARES leaves that spare out. The second run took
spare_r0c5_ao22x1_9 instead and routed clean. Run again with an empty
ECO_AVOID_SPARES, the final scripts stop as they should:

::

    slice_eco_route: Short between net:u_meta_enc/_011_ net:eco_uniform_code0
    Error: slice_eco_route.tcl, 59 slice_eco_route: 1 violations left

A check of the spare tie nets after that run found 27 pin shapes on M2
(the spare flops' D and XOR2 inputs) that no wire of their net touched any
longer, against 8 in the base, whose XOR2 inputs are reached on M1. The
trimming had kept only wires that end on a via onto M1, so it dropped
every branch that ends on a pin's M2 shape: those spare inputs were left
open. slice_eco.tcl now hands hold_nets.py the shapes of every pin that a
trimmed net keeps, and the third run, whose figures follow, trims 4 to 8
paths a net instead of 16 to 26 and leaves the same 8 shapes untouched as
the base. The runs on the previous base below had the fault. A wire
comparison of the base and the respin databases found no change outside
the touched nets.

Timing
------

Setup slack at the slow corner with OCV, from make respin-timing (the
respin's SPEF of its final report) and respin-base-timing (the base's SPEF).
"Count" is the path from tile_ctl's count registers into bits 24 to 26 of
each metadata word in meta_enc. "Any" is the worst path into the same
flops, which starts at lane_tx's load enable.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - base (ps)
     - respin (ps)
     - previous base, change 1 (ps)
   * - count into meta_enc, worst word
     - 556.8
     - 556.8
     - 553.5
   * - any into the count flops, worst word
     - 183.2
     - 183.0
     - 180.9
   * - through the uniform code nets, worst
     -
     - 559.5
     - 599.0
   * - into the sticky flop (reset term)
     -
     - 570.1
     -
   * - sticky flop to stat_ptr_err
     -
     - 206.4
     -
   * - slice
     - 19.3
     - 19.3
     - -18.7

Both stand well above the 80 ps that the plan keeps on the count path.
The respin's lines:

::

    slice_timing: count into meta_enc, word 2          556.8 ps  u_tile_ctl/counts[2][2]$_DFFE_PP_/QN -> u_meta_enc/beat_data[90]$_DFFE_PP_/D
    slice_timing: through eco_uniform_code2            559.5 ps  u_meta_enc/beat_data[89]$_DFFE_PP_/QN -> u_dst_buf/lane_data[91]$_DFF_P_/D
    slice_timing: to stat_ptr_err                      206.4 ps  spare_r1c2_flop1/QN -> stat_ptr_err

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 28 s
    PASS  placement    4 of 4 items passed, 17 s
    PASS  frozen       10 of 10 items passed, 70 s
            note: layer/M1: frozen.except allows 37 changes
    PASS  goals        5 of 5 items passed, 0 s
    PASS  routing      6 of 6 items passed, 290 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Equivalence is proved between the ECO's final netlist and
build/respin/slice/1_2_yosys.v, the respin RTL through the flow's
synthesis. The frozen figures are 0 cells added, removed, resized or
moved, and 37 nets rerouted.

Without an except list, layer/M1 fails, since a V1 via onto a cell's M1
pin draws an M1 enclosure. The 37 nets under [frozen] except in
signoff/slice_respin.toml are the ECO's own, with their vias from
6_0_eco_m1_vias.txt:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - nets
     - M1 change
   * - 11 new nets (eco_*)
     - a new via onto each spare pin and load pin that they join
   * - 4 ties of meta_enc (net8, net13, net18, net23)
     - the vias onto the tie and onto the AND input that left it
   * - 5 spare tie nets
     - the vias onto 23 of the 24 spare inputs that the ECO takes (the
       spare flop's D is reached on M2); the rest of each net's wire is as
       in the base
   * - 17 nets that gained a load, stat_ptr_err among them
     - a new via onto each new pin, and 11 vias onto old pins moved to
       another access point of the same pin
   * - stat_ptr_err
     - also the via onto u_tie_low/u_tie, which it lost

The 11 moved vias are not forced by the change: the stage routes a net
that gains a pin as a whole, and the router chose other access points. A
stage that routes only the new branch would keep them.

Previous base
-------------

On the slice of the third pass, with the uniform code alone: 8 spare gates
(spare_r0c5, r1c4, r1c5), routed clean, and frozen passed with 27 nets
listed. A first version disconnected the four ties, and frozen counted
them as removed cells (cells_removed 4), so they now keep their nets. These
runs had the trimming fault above, which frozen does not see, since the
lost wires lay on M2 and above. The equivalence check failed there, as it
must without the pointer error:

::

    fail outputs: 1 of 260 outputs differ from the synthesised netlist: stat_ptr_err
    fail registers: 235 of 7063 registers' next states differ from the synthesised netlist: u_meta_enc.beat_data[0], ...

The same 235 registers (meta_enc's beat_data and beat_strobe, six of
req_gen's registers and four unnamed ones of tile_ctl) also differ between
that slice without the ECO and the respin synthesis, together with the
four lane_data bits of the code, which the ECO clears. Their cause was not
found. On the closure pass's slice the check passes.

Whole sign-off, closure round 6
-------------------------------

The respin was built again on the slice rebuilt from an empty build in
closure round 5 (build/slice, SIGNOFF PASS there), with every step on two
threads::

    make NUM_CORES=2 ECO_THREADS=2 respin-synth respin-slice respin-slice-views respin-count respin-timing respin-base-timing
    signoff run signoff/slice_respin.toml -j 2 --record --out build/signoff/slice_respin

The spares were the same as above (uniform code 8 gates, pointer error 4
gates and 1 flop), and the ECO's router took 188 s. The whole sign-off run
of the respin slice took 35 minutes and ended::

    SIGNOFF PASS slice_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen passed (10 items, the M1 allowance taken by 37 changes), and so did
bench, gatesim, coverage, mutants, equiv, rtl, DRC, LVS, routing, slack
(setup +19.3 ps, hold +2.7 ps), electrical, clocks and IR. Its figures are
in runs/signoff.csv under slice_respin. The changed paths at SS
(``make respin-timing``) have at least 206.4 ps of slack (stat_ptr_err) and
559.5 ps through the code's new gates.

Not run
-------

- engine_respin.toml, whose engine is not yet built on the respin's slice
  views. (The slice's whole sign-off ran in closure round 6, above.)
- Hold at the fast corner, and any corner but the slow one, for the
  changed paths.
- A check that the kept u_tie_low/u_tie and the four ties, now without
  load, and the INVx4 driving stat_ptr_err in place of a port buffer, pass
  structure and electrical.
- The clock tree's non-default spacing is not kept for the clock nets held
  in the scratch copy, which the router saw with plain spacing.
