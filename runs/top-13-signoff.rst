top-13-signoff: whole sign-off of the top with the 256-place order buffer
=========================================================================

The whole sign-off of the top (``signoff run signoff/celestite.toml
--record -j 6``) ran on the layout of run top-13 and the partition of run
ch-11, whose own whole run on the same RTL and bench gave SIGNOFF PASS with
27 checks (ch-12-signoff). It took 87 minutes while the landing checks ran
beside it. Lines of the report:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 49 s
   PASS  crossings    7 of 7 items passed, 447 s
   PASS  equiv        6 of 6 items passed, 848 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  bench        33 of 33 items passed, 925 s
   PASS  slack        45 of 45 items passed, 1141 s
   PASS  power        20 of 20 items passed, 1762 s
   PASS  rtl          6 of 6 items passed, 2172 s
   PASS  ir           2 of 2 items passed, 2756 s
   PASS  gatesim      24 of 24 items passed, 3355 s
   PASS  drc          3 of 3 items passed, 4867 s
   ERROR sdc          0 of 1 items passed, 4879 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 4879 s
   ERROR clocks       0 of 1 items passed, 4879 s
   ERROR constrained  0 of 1 items passed, 4879 s
   PASS  mutants      2 of 2 items passed, 5191 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL celestite (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: size

Figures: setup slack +52.9 ps and hold +15.3 ps over both modes and
corners, power 211.2 mW, 56,901 synthesized cells, cell area 16,961 um2,
die 89,516 um2, bench rates 804 / 786 at 2048 cells and 783 / 767 at 3500
(in / out per 1000 cycles).

The four failed checks share one timing audit session, which had not
finished after its time-out; no item of theirs was judged. The top has grown
from 37,264 to 56,901 synthesized cells and from about 70,000 to 109,046
placed instances, and the machine ran the landing checks beside it. The
configuration now sets ``patience = 8`` for the top. The size item stays
open (``signoff/pending``): with it, a whole run with every other check
passing gives SIGNOFF OPEN, not PASS.

Surviving mutants named in the report (the check passed at its bars):
the partition's ``req_in`` credit reset, a pool macro's read enable stuck
high, the merge's ``load_south`` tie flag, a ``tm_ingress`` order mask bit,
and in control logic ``apb_regs`` core read data load and ``rsp_out``'s lane
pop. They are listed, not yet covered by new tests.

Repeat with a patience of 8 (run top-13b-signoff)
-------------------------------------------------

The whole run was repeated on the same layout with ``patience = 8``, with
the landing checks beside it for its first 23 minutes. The audit session
took 70 minutes and all four of its checks passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5102 s
   PASS  clocks       13 of 13 items passed, 5103 s
   PASS  constrained  19 of 19 items passed, 5104 s
   PASS  sdc          38 of 38 items passed, 5106 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN celestite (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The top is therefore open only on its size (``signoff/pending``).
