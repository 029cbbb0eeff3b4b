reset-01: resets that acted one edge late at the ports and in the APB bridge
============================================================================

Three faults shared one cause: a reset that asserts asynchronously reached
a registered port or synchronous logic without gating the port at once or
passing a register first.

* ``tm_enq_ready``, ``tm_deq_ready`` and ``tm_cell_valid`` were gated by a
  register of the ``clk_core`` synchronizer output of ``rst_n``, so at the
  first rising edge after ``rst_n`` fell all three were still high, and an
  enqueue, a dequeue and a cell output could be transferred in reset.
* ``apb_ready`` was a register with a synchronous reset, so a completion
  registered at the edge before ``presetn`` fell was still shown at the
  next edge (6 of 60 points of a read).
* The bridge took both resets straight from the asynchronously cleared
  synchronizer stages into ``core_start``, the channel select, the first
  register-bus stage's clock gate, the counter clears and the ``pclk``
  side's decision between completing and abandoning a transfer. With path
  delays, one assertion could reach those registers at different edges,
  and a channel could take another channel's register write.

Fix
---

The three traffic manager outputs are gated by the synchronizer output
itself, and ``apb_ready`` by the ``pclk`` synchronizer output of
``presetn``. Each synchronizer output that feeds the bridge passes one
register, so ``bridge_core_rst_n`` and ``bridge_pclk_rst_n`` change only at
an edge of their own clock (commit "Top: close the ports at once on a
reset, and register the bridge's resets"). The functional constraints bound
the new paths from ``rst_n`` to the three outputs and from ``presetn`` to
``apb_ready`` by a period of the port's clock with the output budget
inside, and tell the timer to follow asynchronous clear arcs. The
``rqk``-domain lane synchronizers were left as they are, because every
register behind them is reset by the same synchronizer and held for the
minimum reset length while no READ is outstanding.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - release RTL
     - mended RTL
   * - tbtop-before, tbtop-after
     - top run ``reset_edges``: ``rst_n`` falls at 11 points of a cycle
       with enqueue and dequeue offered, and at 4 points with a cell held
     - fails: both readys 1 at the first edge in 11 of 11, and
       ``tm_cell_valid`` 1 in 4 of 4
     - passes
   * - tbunit-apb-base, tbunit-apb-after
     - ``apb_regs_tb``: ``presetn`` at 60 points of a held read
     - fails at 6 of 60 points
     - passes at seeds 1 to 5
   * - the same runs
     - ``apb_regs_tb``: the two bridge resets may change only at an edge of
       their clock, and a channel may take only writes sent to it, with the
       skew of path delays emulated where a reset net changes between edges
     - 27 of 27 resets change a net between edges, and channel 5 took
       channel 3's BASE write
     - no change between edges; the emulation never acts
   * - syn-new
     - synthesis of the top
     - 55,849 cells
     - 56,117 cells, about 440 of them from the clear arcs that synthesis
       now times

Layout
------

The new path from ``rst_n`` to the traffic manager outputs has 611 ps
after the output budget. On the first layout it took 1,267 ps at SS and
missed by 656 ps, because about 750 ps of hold buffers sat on the ``rst_n``
tree ahead of the synchronizer. They were put there by the hold repair of
the ``shift`` mode for the recovery and removal checks at the ``pclk``
synchronizer, whose tester clock arrives about 300 ps after the core's,
and the repair placed them on the trunk that the ``clk_core`` synchronizer
shares. The layout runs that followed are recorded in ``runs/top-17.rst``.
