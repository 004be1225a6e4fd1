Top rebuild repeatability
=========================

Two builds of one flow should give the same top. The sign-off runs at a07fabb and 89e9718 both started from an empty build folder, and their flows are the same up to the end of detailed routing (the commits between them change only the finish stage). Their lanes are byte for byte the same, but their tops are not: the routed hold ECO of the 89e9718 run read the worst hold path at -10.20 ps at FF where the same step on the a07fabb top read -9.49 ps, and a clean-clone ``make signoff`` at 98b0dce gave setup +14.7 ps where the 89e9718 run gave +17.4 ps.

First stage that differs
------------------------

We compared every file in the top's ``results`` folder of the two builds, then wrote DEF from each stage's database and compared those.

.. list-table::
   :header-rows: 1

   * - stage output
     - database bytes
     - DEF written from it
   * - synthesis, floorplan, I/O placement (``1_*`` to ``3_2_place_iop.odb``)
     - same
     - same
   * - global placement with the scan chains and the scan enable tree (``3_3_place_gp.odb``)
     - 814,353 bytes differ
     - same
   * - detailed placement (``3_5_place_dp.odb``)
     - differ
     - same
   * - clock tree (``4_cts.odb``)
     - differ
     - only the order of the instances on VDD and VSS
   * - global route (``5_1_grt.odb``, ``route.guide``)
     - differ (guides the same)
     - only the order of the instances on VDD and VSS
   * - detailed route (``5_2_route.odb``)
     - differ
     - differ

A dump of every instance and net with its database number showed the difference at global placement: the leaf buffers of the scan enable tree have the same names, masters and places in both builds, but other numbers (number 8450 is ``scan_en_leaf_32`` in one build and ``scan_en_leaf_85`` in the other). Every later step visits instances and nets in number order, so the same placement then goes through the clock tree and global route with a different visiting order. DEF hides this because it lists what each object is, not its number.

The router's track assignment is the first step whose result changes:

.. code-block:: text

   a07fabb build   [INFO DRT-0186] Done with 15578 vertical wires in 36 frboxes and 40712 horizontal wires in 14 frboxes.
   89e9718 build   [INFO DRT-0186] Done with 15481 vertical wires in 36 frboxes and 40658 horizontal wires in 14 frboxes.

To tell an unrepeatable router from a different input, we ran the router's first steps (pin access, guides, track assignment; stopped after DRT-0186) three times at four threads: twice on the 89e9718 build's ``5_1_grt.odb`` and once on the a07fabb build's. The two runs on one database gave the same 15,481 and 40,658 wires, and the other database gave its own 15,578 and 40,712. The router repeats on one database and follows the instance numbers.

Cause and fix
-------------

The scan enable tree (``flow/scripts/top_scan_en_tree.tcl``) first removes the buffers that repair had put on ``scan_en``. It destroyed them in the order of ``lsort -unique`` over their Tcl handles, and a handle holds the object's memory address, which changes from run to run. The database hands the numbers of destroyed instances to the ones created next, so the new leaf buffers got their numbers in an order that followed the memory layout of the run. The script now destroys the old buffers in the order of their names (commit 0f487ca). No other flow script sorts database handles, keeps a Tcl array keyed by them, or iterates a Python set into its output; the picture script sorts handles, which changes only the order in which it draws.

Check of the fix
----------------

The top was built from the same floorplan three times: once at eight threads (the placement at commit 0f487ca in one build folder, the clock tree and global route of commit 910da98 on a copy of it) and twice more at commit 910da98 side by side at three threads each, in separate clones and build folders. Every database and file that placement, the clock tree (with the tree's own route) and global routing write is byte for byte the same in the three builds:

.. code-block:: text

   3_1_place_gp_skip_io.odb .. 3_place.odb    same in all three
   4_1_cts.odb, 4_cts.odb, 4_cts.sdc          same in all three
   4_tree.segs                                same in all three
   5_1_grt.odb, 5_1_grt.sdc, route.guide      same in all three
   5_1_all.segs, 5_1_signal.segs, 5_1_grt.segs same in all three

and the global route stage's repair reads the same figures in each (worst setup +11.18 ps, hold +4.90 ps, 254 hold buffers). So the top no longer depends on the run, nor up to global routing on the thread count. The detailed router's result does depend on its thread count, which the flow fixes at eight (``NUM_CORES`` in the Makefile, ``ECO_HOLD_THREADS`` for the routed hold ECO); on one database it repeats (the track assignment runs above). A second detailed route of the same commit was not run for lack of memory beside the other runs of this session, so the final top's repeatability rests on that and on the byte-identical global route.
