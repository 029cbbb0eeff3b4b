top-17: layouts of the mended RTL, and the path from rst_n to the ports
=======================================================================

The mends of ``runs/stall-01.rst``, ``runs/reset-01.rst`` and
``runs/lane-02.rst`` changed the RTL of both levels, so both were laid out
again from synthesis (4 threads). The new ``func`` constraint from
``rst_n`` through the ``clk_core`` synchronizer's clear to
``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` gives 611 ps after
the 500 ps output budget, and it took four top layouts to meet it.

Before any of this, the flow was run on the release commit on a newly
installed machine (run rebuild-01): both DEFs came out equal to those of
releases 1.0.2 to 1.0.5 to the byte.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``rst_n`` to ``tm_cell_valid``, SS
     - what limited it
   * - top-17a
     - the mended RTL, ``rst_n`` on the east edge
     - -656.2 ps (flow); sign-off -650.5 ps at SS, -260.8 at TT, -49.1 at
       FF (run so-ce-se)
     - about 750 ps of hold buffers on the ``rst_n`` trunk, put there by
       the ``shift`` hold repair for the removal checks at the ``pclk``
       synchronizer, whose tester clock arrives about 300 ps late
   * - top-17b
     - ``rst_n`` beside ``clk_core`` on the west edge
     - -369.5 ps (flow); sign-off -361.5 ps (run so-ce-se2)
     - the same padding, about 690 ps, still shared by both synchronizers
   * - top-17c
     - the synchronizer stages' recovery and removal left out of ``shift``
     - -16.3 ps (flow)
     - about 330 ps of padding left on the trunk for the bypass paths of
       ``shift``
   * - top-17d
     - the ``clk_core`` synchronizer's clears taken ahead of that padding,
       input port buffers kept
     - +140.0 ps (flow); sign-off slack and electrical pass (run
       so-ce-se3)
     -

A probe of top-17a's ``shift`` timing at FF gave the hold slack of every
endpoint behind ``rst_n``: +110.9 ps at the ``pclk`` synchronizer's clears,
+323.5 ps at the ``clk_core`` synchronizer's, +304.6 to +375.1 ps at the
registers and ports behind the bypass, with about 290 ps of padding in each
path at FF. The ``clk_core`` side needed little of it. The exception on the
stages is justified by the bypass (``make checks-formal`` proves it), and
moving the two clears ahead of the padding touches no path that ``shift``
times.

Two more faults of the layouts were found by sign-off's port buffer check:
the repair after the tree folded the input buffer of ``tm_deq_valid``
(top-17a: of ``apb_addr[10]``, top-17b and c: of ``tm_enq_valid``) into the
logic behind it. The buffers that the data inputs drive are now kept from
the tree on (956 of them), and only the clock mux's ``scan_clk`` input is
without one, as on the released layouts.

.. list-table:: Sign-off slack and electrical, run so-ce-se3 on top-17d
   :header-rows: 1

   * - mode, corner
     - setup ps
     - hold ps
   * - ``func`` SS
     - +23.7
     - +39.5
   * - ``func`` TT
     - +79.7
     - +26.6
   * - ``func`` FF
     - +88.4
     - +15.7
   * - ``shift`` SS / TT / FF
     - +1,419.7 / +1,607.9 / +1,709.1
     - +39.5 / +26.6 / +15.7

The partition (run ch-09, DEF ``50602e40``) passed slack and electrical
alone before its whole sign-off: +75.5 ps setup, +9.6 ps hold (run
so-ch-se).
