function-3: function checks on the frozen RTL
=============================================

``signoff run signoff/cni_rx.toml --only lock,design,bench,coverage,mutants -j 6`` on the RTL of commit
``e1aff3b`` (mesh port beat registers behind a clock gate), with the testbench of :doc:`function-2`.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        17 of 17 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 613 s
   figures: bench_flit_gbps=255.57 bench_interleave_flit_gbps=255.56

Coverage is 100% of lines (632 of 632) and of branches (291 of 291); five points in constant functions
are not counted. Mutants: 28 of 30 caught over all modules and 17 of 20 in control logic (two proved
equivalent). The five survivors are those of function-2 (0, 19, 90, 101 and 104), each with the reason
given there that no test at the ports can tell it from the design.
