Slice placement
===============

The slice was taken through detailed placement with the project's flow
(flow/README.rst) at 4 threads: scan flops swapped in after the floorplan,
timing-driven global placement, resizing, detailed placement and setup
repair, against the slice's SDC in the func mode with ideal clocks.

Runs 1 to 3: scan_en
--------------------

Run 1 (RTL 787c541) missed by 120 ps, and every failing path started at
scan_en. With scan_en free in the func mode, its buffer tree to about 10,000
SE pins and the clock gates' test pins had to fit the port budget of 500 ps
at speed:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_frag_remap/g_entry[3].g_bank[0].u_set_gate/u_icg
             (rising clock gating-check end-point clocked by clk)
    0.0  500.0  500.0 ^ input external delay
   16 73.4 105.4  57.6  569.1 ^ input520/Y (BUFx12_ASAP7_75t_R)
   25 22.1 139.9 148.8  915.0 ^ place6722/Y (BUFx2_ASAP7_75t_L)
                           -119.8   slack (VIOLATED)

The interface states scan_en is 0 in functional mode, so the func mode now
holds it at 0 by case analysis, and the shift mode (10 ns) times its tree.
The functional paths had +23.6 ps in run 1. Run 3 then reached -0.7 ps, on a
path from fmask_dec's tile record through the source ring's arbitration to
the crossbar's read block (19 levels), which the RTL then shortened.

Run da37fa7: the reduced slice
------------------------------

After the flop reduction (first_synthesis.rst) the slice's outline is
98.5 x 131.2 um. The placed slice meets timing with margin:

.. code-block:: text

   Worst setup slack at slow: 37.5 ps
   Worst setup slack at fast: 229.7 ps
   Worst setup slack at slow from registers: 37.5 ps, u_tile_ctl/_3874_/QN -> u_req_gen/linear_end[18]$_DFFE_PP_/D
   Worst setup slack at slow from inputs other than scan_en: 190.4 ps, rq_ready -> u_req_gen/rq_valid$_SDFF_PN0_/D

The project's layout check passed every item on the placed database:

.. code-block:: text

   INFO utilization: 52.4% (6640.9 of 12677.7 um2, core 97.416 x 130.140 um)
   PASS keep_out: 0 cells within 2.0 um of an SRAM
   PASS macro_orientation: 4 macros, 0 misplaced
   PASS scan_capacity: 6997 flops for 8 chains of at most 1,000
   SKIP scan_chains: not stitched yet (every SI takes its flop's own D), so chain lengths are not measured
   PASS vt_mix: SLVT 16.3% of 38547 cells (LVT 10364, RVT 21901, SLVT 6282), limit 25%

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (0583ee3, PIXELS_PER_CYCLE 4)
     - da37fa7 (PIXELS_PER_CYCLE 2)
   * - slice die (um)
     - 114.0 x 152.0
     - 98.5 x 131.2
   * - flops
     - 10,639
     - 6,997
   * - placed cells
     - 51,272
     - 38,547
   * - WNS at slow (ps)
     - +30.4
     - +37.5

.. image:: images/slice_place_da37fa7.png
   :width: 300

Not checked here: hold (no clock tree), the scan chains (not stitched),
routing and drop. The slice's views written from this database have ideal
clocks, so engine figures that rest on them are estimates.
