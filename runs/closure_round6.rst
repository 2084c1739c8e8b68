Closure pass, sixth round
=========================

This round routes the engine rebuilt after the scan reorder fix, adds a
timing ECO after the engine's detailed routing, and fixes two findings of
round 5 at their cause: the engine's spares, and the unnamed registers that
sign-off's rtl check found in u_axil_front. The slice's metal respin is
built again on the round-5 slice and signed off whole. The RTL is unchanged
(b10d3aa).

Figures come from the flow's logs and from sign-off, as marked. The engine
routed on 14 threads (the Makefile's count), and the respin on 2.

Engine routing after the reorder fix
------------------------------------

The engine rebuilt from its tree with the fixed ``scan_reorder.tcl`` (round
5) read -0.24 ps of setup and +7.29 ps of hold after route_repair. Detailed
routing on 14 threads took 1 h 50 min (6,585 s) and converged in 20
iterations::

    0: 52,429   1: 14,075   2: 11,978   3: 2,236   4: 1,045   5: 611   6: 475
    7: 418   8: 362   9: 174   10: 90   11: 74   12: 46   13: 45   14: 45
    15: 45   16: 2   17: 2   18: 2   19: 0

Round 5's tree converged in 14. The routing ECO found no violation. The
flow's extraction of this database (``engine/extract.tcl``) reads, with
the slow and fast corners loaded::

    routed, as extracted: worst setup slack -125.82 ps, total -39891.1 ps
    routed, as extracted: worst hold slack -21.94 ps, total -4847.6 ps
    routed, as extracted: 185 pins over a slew or capacitance limit

On round 5's routed engine the same extraction gave -124.79 ps and
-31.69 ps at SS, equal to sign-off's own figures to the hundredth of a
picosecond, so the flow's SPEF can stand in for sign-off's while repairing.

Timing ECO after detailed routing
---------------------------------

Repair at global routing sees the global routes' parasitics, which read
about 125 ps better than the routed wires on the worst path (a BUFx3
driving 28.5 fF of routed wire into an INVx1 of 137 ps, fab_dist to slice
7). The new stage (``engine/route_timing.tcl``) reads the routed database
with its extraction, pads and moves port-register clocks
(``engine/port_clock_pad.tcl``), repairs slew, capacitance, setup and hold
with the flow's margins (no setup margin, 8 ps of hold), legalises only the
new and changed cells, rips up their nets and routes them again from the
global routes. The flow README describes the stage.

Port registers
~~~~~~~~~~~~~~

The script finds 3,537 port registers on clk and 76 on axil_clk, against
sign-off's 3,538 and 77 in round 5; the one of each that it misses was not
identified. Its arrivals are 30 to 32 ps later than sign-off's mean
(611.6 against 581.9 ps), since they are read with both corners loaded;
the spread is what it pads. On the rebuilt engine:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - buffers or moves
     - worst from the mean
     - beyond 45.45 ps
   * - before
     -
     - 69.4 ps
     - 118
   * - three rounds of BUFx4f pads (more than 30 ps early)
     - 45 pads
     - 59.4 ps
     - 1
   * - late registers moved (more than 38 ps late)
     - 15 moves
     - 59.6 ps
     - 1

The register left is one of u_fab_dist's g_hold request registers behind
a clock gate whose every split copy arrives late, so there is no earlier
leaf with the same enables within 40 um. On round 5's database the same
script left three such registers.

Repair
~~~~~~

In the resizer's view (extracted parasitics on the nets it keeps, no wire
on the nets it makes):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after repair
   * - setup WNS, TNS
     - -125.8 ps, -39.9 ns
     - -76.3 ps, -1.18 ns
   * - hold WNS, TNS
     - -21.9 ps, -4.85 ns
     - +8.0 ps, 0
   * - pins over a slew or capacitance limit
     - 185
     - 16

repair_design inserted 280 buffers on 277 nets. repair_timing resized
1,120 cells (378 up a size, 742 to a faster Vt), swapped pins on 140 and
cloned 38, and could not repair every setup endpoint (RSZ-0062, 1,105
endpoints at the start). Hold repair inserted 1,690 buffers for 1,857
endpoints. 2,869 cells were new or changed. 532 of them changed only their Vt flavour
in place and kept their wires, since the flavours have the same pin shapes.
9,732 nets were ripped up, and 12,973 nets without wires had guides after
the incremental global route.

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

The first try extracted in the same session. Its router ended iteration 0
with 3,836,482 violations and then crashed (``checkConnectivity break``).
Three scratch sessions on the routed database, each stopped in the first
iteration, found the cause:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - session before detailed_route
     - violations at 10% of iteration 0
   * - load only (every net keeps its guides)
     - 0
   * - load, extract_parasitics
     - 792,516
   * - load, every net's guides cleared
     - stops, DRT-0626 (no guide)

So extraction now runs in a session of its own and the ECO reads its SPEF;
the result is extracted only after the database is written. The routed nets
keep their guides. A second try, with the routed nets' guides cleared,
showed the same millions, as the table predicts. The third was killed by
the kernel for memory (27 GB), because two of the scratch sessions above
still held about 20 GB each; no flow step was at fault.

Result
~~~~~~

The ECO's detailed routing on 14 threads (the Makefile's count, at most 20
iterations) reported 59,162 violations after iteration 0 and 7,836 after
iteration 1 (13 min 53 s for that iteration; 28.7 GB at its peak). At the
start of iteration 2 it stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_fab_coll/g_hold\[0\].request\[36\]$_DFF_P_/SE does not have access point

That pin's net (scan_en_tree_0_257_net) was not touched by the repair. The
Makefile started the stage again with the net recorded, as it does for the
routing ECO. The second start ended iteration 0 with 59,179 violations and
stopped again on DRT-1231, on the net u_fab_coll/_02078_, and a third start
was under way when this record was written. Each start repeats the
extraction's read, the repair and both routing iterations (about 30
minutes), so a restart that loads the database as it stood before the
router, and rips up the cells' neighbours' nets ahead of it, is the next
step. So the routed result of the ECO, its extraction and
its sign-off are not in this record, and sign-off's last figures for the
engine stay those of round 5.

.. image:: images/engine_route_round6.png
   :width: 480
   :alt: relayout_engine after detailed routing, closure round 6

The engine after detailed routing and before the timing ECO (``make
engine-image CHECK_STAGE=5_2_route_clean``, reduced to 1,000 pixels wide
with ImageMagick's convert).

Spares
------

From reading ``scripts/spares.tcl`` (round 5): the clusters were placed at
the post-global-placement hook, while the seven channel blockages stand,
and blockages counted as obstacles, so no cluster went into a channel. The
share was also taken from the cell area at that hook, and the engine's
non-spare cell area grew 1.37 times from there to the routed database
(7,216 to 9,864 um2 in round 5, taken from each stage's database).

Blockages no longer count as obstacles, a grid point over a slice takes the
nearest free run in any direction (so that points near a slice's corner
spread over both channels that meet there), and the engine's share is
3.4%. The slice's placement is the same: its spare cells come out
identical in name, cell, place and orientation when the old and the new
script run on the slice's placed database.

Judged at placement in a work variant, with ``measure_spares.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - round 5 flow, at 3_place
     - new, at 3_place
   * - area share
     - 1.95%
     - 3.84%
   * - farthest cell from a cluster
     - 145.2 um (3,770 cells beyond 20 um)
     - 17.8 um
   * - widest span between clusters
     - 279.4 um
     - 26.7 um
   * - clusters, spare cells
     - 88, 1,144
     - 177, 2,301
   * - setup after detailed placement
     - -67.11 ps
     - -67.70 ps

With round 5's growth from 3_place (1.20 times) the share would end near
3.2%. The routed engine of this round was built before the change.

Unnamed registers in u_axil_front
---------------------------------

Sign-off's rtl check of round 5 left arready_q, awready_q, wready_q and
reset_seen without a partner, with two unnamed flops (``_797_``, ``_798_``)
only in the final netlist. A scratch synthesis of axil_front alone with the
flow's scripts gave the same netlist and showed the cause in Yosys's log::

    FSM_DETECT: Found FSM state register axil_front.state.
    FSM_RECODE: mapping auto encoding to `one-hot` ...

The ready registers read ``state_next == IDLE`` outside the FSM, so after
the one-hot recoding the mux tree still read the binary register, which
stayed behind as an unnamed copy of two flops. The engine's canonicalize
hook now sets ``fsm_encoding`` to none on ``state``. The engine synthesis
of CI on that commit names ``state[0]`` and ``state[1]`` as flops, and
``_797_`` and ``_798_`` are now logic cells. The routed engine of this
round was synthesized before the change, so sign-off's rtl check on it
will still list the four registers.

The slice's netlist has 34 flops without an RTL name (address registers of
small arrays that synthesis folds into a read port and pulls out again);
its rtl check passes, and they were left alone.

Respin slice
------------

The respin's slice was built again on the round-5 slice and its whole
sign-off ran (runs/respin_eco.rst)::

    SIGNOFF PASS slice_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
-----------

- The timing ECO's routed result, its extraction, the engine's views and
  sign-off after it, and the own checks on it. Whether the stage converges
  in its 20 iterations, and how often DRT-1231 stops it, is not known.
- Hold and setup of the ECO are the resizer's estimate only (above). The
  nets of the 1,970 inserted buffers (280 for slew and capacitance, 1,690
  for hold) and of the 45 pads were seen without wire.
- The new spares were judged at placement only; the tree, routing and the
  final share were not run.
- The synthesis fix was checked in a scratch synthesis of axil_front and in
  CI's synthesis of the engine (register names only). No bounded or full
  equivalence of the engine's new netlist was run, nor sign-off's rtl check.
- Which port register sign-off counts that the ECO's search does not (one on
  each clock) was not found.
- The respin's engine (engine_respin.toml) is still not built.
- A clean ``make signoff`` was not run.
