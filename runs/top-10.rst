top-09 and top-10: a region for the request spine
=================================================

To keep the spine's buses out of the congested west end of top-08, runs
top-09 and top-10 held ``u_req_spine`` in a region of the middle strip, as
the specification's table of units places it: x = 255 to 335 um in top-09
and 283 to 313 um in top-10, the full height of the strip. Both carried the
column reset copies.

.. image:: images/top-10_placement.png
   :width: 600

The placer kept every other cell out of the region, so the reorder unit
(red) was split into a part north-west of the pools and a part east of the
spine, and its 256-way selections spanned the die. Global routing got worse
instead of better:

.. list-table::
   :header-rows: 1

   * - run
     - region
     - overflow of the first routes
     - result
   * - top-08
     - none
     - 95,840
     - routed, 59 violations
   * - top-09
     - x 255 to 335
     - 214,425
     - global routing failed at 39,604
   * - top-10
     - x 283 to 313
     - 214,425, as in top-09
     - stopped during global routing

The regions were dropped. The order buffer is one unit with selections over
all its entries and needs to stay in one piece, so the strip is left to the
placer with a lower density target (run top-12).
