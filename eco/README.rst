Metal respin: RTL and testbench
===============================

The respin adds two functions to the slice, each small enough to be built
from spare cells in a metal-only ECO. The base revision's rtl/ and tb/ stay
frozen, so that make rebuilds the base databases from them. The respin is a
set of patches that eco/respin.mk applies in order to a copy under
build/respin, with design JSONs of its own that point at the copy.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - uniform_code.patch
     - meta_enc writes code 1 into a destination metadata word whose count
       field is 0, decoded from the count that it already registers for each
       word (4 three-input gates, no flop)
   * - ptr_err.patch
     - fmask_dec's ptr_range_err register becomes an output, tile_ctl holds
       stat_ptr_err as a sticky bit under the clear of stat_meta_err, and
       relayout_slice drives its port from it in place of the tie cell
   * - bench.patch
     - the testbench's scoreboard predicts both, reads the respin's cases,
       and its runs cover uniform tiles, PTR_ERR in traffic, its clears and
       both resets
   * - respin.mk
     - the make rules, included at the end of the Makefile
   * - respin_design.py
     - writes a respin design JSON from a base one

::

    make respin-rtl        # build/respin/rtl, tb and the two design JSONs
    make respin-bench      # lock, design and bench of signoff/engine_respin.toml and slice_respin.toml
    make respin-function   # the engine's bench, coverage and mutants
    make respin-cases      # tests/cases/respin from the model's respin revision

The copy is made again whenever the contents of a patch, of a file that it
copies, of a design JSON or of respin.mk change, and when the copy itself no
longer matches what was made. A patch must apply without fuzz.

The model (model/relayout.py) takes the revision as an argument of Engine,
"base" by default. tests/cases/respin holds the respin's own case (uniform)
and those files of the base cases that differ in the respin, and the
respin's testbench takes every other file from tests/cases.

Metal ECO of the slice
----------------------

The ECO builds both changes on the base's routed slice (build/slice) from
its spare cells. No instance is added, moved or resized, and every layer
through M1 keeps its shapes apart from the vias of the ECO's own nets. The
spare flop used is already a sink of the clock tree and a link of a scan
chain, and stays both.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - slice_eco.tcl
     - finds each change's cells by structure, takes the nearest free
       spares, rewires them, and writes the ECO netlist and a scratch copy
       of the cells and wires around the touched nets
   * - hold_nets.py
     - turns every other net of the scratch copy into a special net, so
       that its wires are fixed shapes, and trims the spare tie nets of the
       branches to the inputs that the ECO takes: the vias onto those
       inputs go, and each wire that they leave open is cut back to the
       nearest branch (tests/test_hold_nets.py)
   * - slice_eco_route.tcl
     - routes the touched nets in the scratch copy on M2 to M5, and fails
       on any violation left there
   * - slice_eco_splice.tcl
     - writes the new and trimmed wires into the ECO netlist, as the
       variant's 6_1_fill.odb, and lists every via onto an M1 pin that a
       touched net gains or loses
   * - m1_vias.tcl
     - the vias of a net whose bottom layer is M1
   * - slice_timing.tcl
     - setup slack at the slow corner of the count path into meta_enc and
       of every new net
   * - count_spares.py
     - spare gates and flops per change, from the base's and the respin's
       netlists, failing above 30 gates a change

::

    make respin-slice        # ECO, final report, SPEF and GDS; hand-off copies in build/respin/slice
    make respin-slice-views  # relayout_slice.lef and relayout_slice_{SS,TT,FF}.lib, one session a corner
    make respin-synth        # build/respin/slice/1_2_yosys.v, the respin RTL through the flow's synthesis
    make respin-count        # spare gates per change
    make respin-timing       # slack of the changed paths (respin-base-timing for the base)

The flow's own pieces finish the job: the ECO writes 6_1_fill.odb and its
SDC in the variant eco of a work folder of its own (build/respin/flow), and
ORFS's do-6_report and do-gds then write the final netlist, DEF, SPEF and
GDS there, with unique_names.tcl as the slice's hook. write_views.tcl writes
the views from that variant.

The changes are built as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - change
     - spare logic
   * - uniform code
     - for each word, AND(AND(QN24, QN25), QN26) of its count flops in
       meta_enc drives the AND in dst_buf that took the word's bit 27 from
       a tie (AND2 or AO22 with B tied low, 2 gates a word)
   * - pointer error
     - a spare flop holds the sticky bit, and an inverter on its QN drives
       stat_ptr_err. D = reset_n and (ptr_range_err or (Q and not clear)),
       built as NAND2(Q, QN of clear), then NAND2 with QN of ptr_range_err
       and AND2 with reset_n, or AND2 and NOR2 where the reset net taken is
       high in reset. The reset net is the one of reset_n's buffer tree
       with the fewest pins near the flop (4 gates and 1 flop)

Detailed routing on the whole slice visits every part of the die however
few nets it routes: its first iteration took 4.5 minutes and 6 GB for each
tenth of the die on two threads, and its memory kept growing, so the ECO
routes in the scratch copy instead. There, every other net is a special
net, which no iteration of the router moves, so the new wires are legal
against the base's wires as they stand, and the splice copies only the
touched nets back.

A touched net that only loses pins (a spare cluster's tie net) keeps its
wires less the branches to those pins. A net that gains a pin is routed
whole, and the router may then reach one of its old pins from another
access point. A tie whose load the ECO takes keeps a net of its own with
no wire, so that the netlist still holds it.

ECO_AVOID_SPARES leaves out spares whose pins the base's wires block: on
the closure pass's slice the ECO's net on spare_r1c5_and2x2_4's output kept
a short with u_meta_enc/_011_ through 20 iterations. Other settings are
ECO_CHANGES (both by default), ECO_WINDOW_MARGIN (10 um around the touched
nets' pins), ECO_ROUTE_END_ITERATION (20) and ECO_THREADS (2).

signoff/slice_respin.toml lists the ECO's nets under [frozen] except,
because each V1 via onto an M1 pin draws an M1 enclosure. The list follows
6_0_eco_m1_vias.txt of the variant's results, and is written again whenever
the base or the ECO changes.

Engine of the respin
--------------------

The respin changes nothing in the top, so its engine is the base engine's
routed database, netlist, SPEF, SDC, scan chains and synthesized netlist as
they stand in build/engine, with the respin slice's views in place of the
base slice's. ORFS's do-gds merges the respin slice's GDS into a DEF of the
base's database, in the variant engine of build/respin/flow, and
write_views.tcl writes the engine's views from there with the respin slice's
Liberty of each corner. No placement or routing step runs.

::

    make respin-engine        # build/respin/engine: 1_2_yosys.v and 6_final .odb .gds .v .spef .sdc, scan_chains.txt
    make respin-engine-views  # relayout_engine.lef and relayout_engine_{SS,TT,FF}.lib, one session a corner

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - slice_abstract.py
     - compares the respin slice's abstract LEF with the base slice's, and
       fails unless the size and every pin (direction, use and shapes) are
       the same and each obstruction lies inside the base's
   * - engine_def.tcl
     - writes the DEF of the base engine's database, which the GDS merge
       reads

The engine is not routed again around the slices, so the abstract that its
top was routed against must hold for the respin slice. write_abstract_lef
bloats each occupied layer of the slice to one rectangle, so an ECO that
trims wires may shrink an obstruction, but a larger one or one on a new
layer fails, as does any change of a pin or of the size. slice_abstract.txt
in build/respin/engine holds the passing line.

Note that the check compares with the routed slice's views in build/slice.
The base engine in build/engine is the third pass's, which was routed
against the slice's views after its tree (build/slice/early). Those differ
from the routed slice's views in two M5 supply shapes (VSS at x = 10.940 um,
VDD at x = 11.132 um) and in obstructions that start at x = 0.528 um rather
than 0.205 um on every layer, as slice_abstract.py reports for the two
files. Until the engine is routed again on the routed slice, the respin
engine's GDS therefore holds slices whose west edge its top was not routed
against, and only the engine's own DRC and LVS can judge that.

The top's database is the base's own file, byte for byte, so sign-off's
frozen check of signoff/engine_respin.toml cannot run on it (the tool stops
with "frozen.start is the final layout itself"). What the respin freezes is
judged in the slice's own sign-off.
