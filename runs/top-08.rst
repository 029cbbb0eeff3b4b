top-08: first layout of the 256-place order buffer
===================================================

Run top-08 laid out the top with the order buffer rebuilt over all 256
reorder words (commit 3cd52b6 without the column reset copies), the
partition of run ch-11, and the flow of top-07. Synthesis gave 56,904
cells against 37,294 before; the reorder unit alone grew from 8,864 to
30,331 cells and from 3,302 to 13,859 registers (Sizes in the
specification).

.. image:: images/top-08_placement.png
   :width: 600

The picture (``scripts/placement_picture.py`` on the run's final DEF) shows
the reorder unit (red) over the east two thirds of the strip and the request
spine (green) pulled to the west end beside the queue tables. Global routing
started with 95,840 tracks of overflow and ended at 378 after the repairs,
1,035 of the 1,379 congested edges horizontal, most between x = 40 and
160 um around the SRAM row of the queue tables and reorder bank W, where the
spine's buses to the east partitions cross it. Detailed routing left 59
violations, and the final extraction stopped:

.. code-block:: text

   [WARNING DRT-9910] 59 violations are left after 5 rounds; this call does not close the route.
   [ERROR RCX-0577] 14 faults of the layout; no parasitics are kept.

After global routing setup missed by 18.2 ps (TNS -56.5 ps) at five
partitions' ``rst_n`` pins, driven across the die by the one core reset
register. The RTL now gives the partitions one copy of that register per
column (commit 3cd52b6).

.. list-table::
   :header-rows: 1

   * - figure
     - top-07
     - top-08
   * - synthesized cells
     - 37,264
     - 56,904
   * - setup WNS after global routing, SS
     - met
     - -18.2 ps (``u_chN/rst_n``)
   * - overflow after repairs
     - 0
     - 378
   * - violations after detailed routing
     - 0
     - 59

Nothing after the failed extraction was run.
