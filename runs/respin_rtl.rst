Respin: RTL patch, model and testbench
======================================

The metal respin's two slice changes are written as patches in eco/, which
eco/respin.mk applies to a copy of the frozen rtl/ and tb/ under
build/respin. Nothing physical was built: the ECO database, its netlist and
its views come later, at the paths that signoff/slice_respin.toml and
signoff/engine_respin.toml name.

The changes
-----------

Uniform code (eco/uniform_code.patch). meta_enc sets bit 27 (code 1) of
each metadata word whose count field is 0, decoded from the count bits that
it already registers for the word. The count's path into meta_enc, which the
plan expected to carry the change, gets no logic and no flop. A synthesis of
meta_enc alone (Yosys and ABC on the RVT TT libraries, not the flow's
script) gives 4 more cells (NOR3xp33) and no flop, 408 to 412 cells.

In the base final netlist each word's bit 27 reaches the lane register as
``AO21(..., array_data[27], AND2(meta_taken, tie))``, with a TIELO of its
own in u_meta_enc (``_842__9`` for word 0). The ECO drives that AND2 pin
instead from AND2(AND2(QN24, QN25), QN26) of the word's count flops
(``u_meta_enc/beat_data[24..26]``, SDFHx1 with QN only): 2 spare AND2 a
word, 8 gates and no flop a slice.

Pointer error (eco/ptr_err.patch). fmask_dec's ptr_range_err register
becomes an output. tile_ctl holds stat_ptr_err beside stat_meta_err, set by
ptr_range_err and cleared by the same registered clear, and the slice's port
is driven from it in place of the kept tie cell. tile_ctl alone synthesizes
to 1 more flop and 3 more gates (1,916 to 1,920 cells). The spare-cell form
of the sticky bit is D = rst_n and (set or (Q and not clear)), about 3 gates
and 1 flop.

The third pass's base layout did not hold ptr_range_err. Floorplan's
eliminate_dead_logic removed it with the rest of its unloaded cone::

    Removed 152 unused instances and 152 unused nets.     (2_1_floorplan.log)

build/slice/1_2_yosys.v has the register and a fanout-free cone of 13 gates
before it (OR5 twice, OR4, AO211, AO32, OA31, OAI22, OAI21, AO21, AND3, AND2
twice, BUF), reading 30 live nets besides clk and rst_n. Rebuilt from
two-input spares, that cone alone would take about 26 gates. The base flow
now holds the register through the floorplan (slice/outline.tcl marks it
dont_touch, scripts/scan_swap.tcl releases it), and the closure pass's
floorplan removes 138 instances instead of 152, so the respin needs only the
sticky bit and its clear.

Model and cases
---------------

model/relayout.py takes the revision as ``Engine(memory, revision)``, with
"base" as the default, so every existing test and case is as before
(gen_cases.py without --revision writes tests/cases unchanged). The respin
writes code 1 for a converted tile of one fragment and sets STATUS bit 3 for
a source tile with any pointer at or beyond its count. The model also has
write_status (bits 2 and 3 clear both), core_reset and axil_reset.

``python3 model/gen_cases.py --revision respin`` writes tests/cases/respin:
the new case uniform (18 descriptors, 78 tiles, uniform and other tiles in
every pair of sample counts and both encodings, and a tile in each whose
out-of-range pointers make it uniform) and the files of the base cases that
differ in the respin: classes.exp, mixed.exp, errors.exp and .chk,
small.exp, large.exp, random.exp and .chk. workload is the same in both.
tests/test_model.py has 12 more tests (47 items), 169 in all.

Testbench
---------

eco/bench.patch makes the scoreboard predict both changes and read the
respin's case files, and adds to four runs (the bench keeps its limit of 12
runs):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - added
   * - classes
     - case uniform, then 36 descriptors in every pair of sample counts,
       half with one fragment a pixel: 19, 21 and 18 uniform 2x, 4x and 8x
       tiles of 95
   * - errors
     - 6 clean descriptors, one tile with out-of-range pointers, 10 more,
       with STATUS read throughout: the mask came back at cycle 9,095, its
       descriptor finished at 9,244, 25 reads showed 0 before it and 77
       showed 1 while the traffic went on. Then W1C of bits 0 and 1 (kept),
       bit 3 and bit 2 (cleared), irq for bit 3, and six tiles with a single
       out-of-range pointer at pixels of both parities and at samples that a
       2x destination drops
   * - core_reset
     - PTR_ERR set before the rounds, and 0 after every rst_n
   * - axil_reset
     - PTR_ERR set before the rounds and still set after each axil_rst_n,
       and irq for it low in the AXI reset and high after it

Two faults of the base bench showed up. core_closed_to_axil (and the two
other port windows) forgot the fall of a reset shorter than the window's
start, so after a four-cycle rst_n it closed the AXI readies at the first
edge after the rise, one edge before the front can see the reset. The base
run passes only because its round 2 reset falls at the other axil_clk
phase. The respin's bench requires the window to start after the fall in
both cases. Also, Verilator gave 0 for all but the first element of an
unpacked array declared in a loop body with make_format() calls in its
initializer, so the probes take constants only.

Runs
----

Every sign-off run had its own folder under /tmp.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - command
     - result
   * - ``signoff run signoff/engine.toml --only lock,design,bench``
       (base RTL and bench, before and after the work)
     - PASS, 16 of 16 bench items; tile_cycles 40, read 110 and write
       111 B a cycle
   * - ``signoff run signoff/engine_respin.toml --only lock,design,bench``
     - PASS, 16 of 16; the same figures
   * - ``signoff run signoff/slice_respin.toml --only lock,design,bench``
     - PASS, 15 of 15, tested as dut.u_slice0 to u_slice7
   * - ``signoff run signoff/engine_respin.toml --only coverage,mutants
       -j 4``, before and after the single-pointer probes were added
     - PASS both times; lines 100% (1,536), branches 99.70% (655 of 657);
       mutants 29 of 30 and 19 of 20, in 506 s
   * - ``--only mutants --seed 2``, before the probes
     - PASS, 30 of 30 and 20 of 20
   * - the respin's bench on the base RTL
     - 10 of 12 runs fail (all but reset_edges and workload)
   * - the respin's bench on the base RTL with uniform_code.patch only
     - classes, mixed, core_reset, axil_reset, errors and random fail on
       STATUS bit 3
   * - the respin's bench on hand mutants of the respin RTL: not sticky,
       clear ignored, reset ignored, code from two count bits, code in word
       0 only, out-of-range seen in pixel lane 0 only
     - all caught; the last only by the single-pointer probes, which were
       added for it
   * - ``tb/xcheck/run_reset_xcheck.py`` on the respin RTL, from a copy of
       the repository whose design.json is the respin's
     - XCHECK PASS, 11 control outputs known from clk edge 12 to 432
   * - ``signoff run`` with slice_respin.toml's [frozen] table on a copy
       of the base slice with one spare's output on a new net, then with
       one spare moved by one site
     - frozen 9 of 9 items, figures cells_added, cells_removed,
       cells_resized, cells_moved and nets_rerouted all 0; then placement
       and base_layers fail on the moved cell

The two survivors of the first draw are the base's (runs/bench.rst): 20, a
clock gate of a frag_remap bank on the inverted clock, and 90, the reset of
fmask_dec's pixels_first held off. Neither is in the respin's logic.

Not run
-------

- ORFS synthesis of the respin RTL, the ECO, and every check that needs
  them (gatesim, size, equiv, rtl, structure, crossings, frozen, layout,
  timing and the decks). build/respin/slice and build/respin/engine do not
  exist yet.
- Coverage and mutants of slice_respin.toml, and gate-level runs.
- A count of the pointer error's ECO on the final netlist, and timing of
  the new paths.
