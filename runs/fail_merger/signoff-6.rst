Sixth sign-off run of the top: the drain bus waiver narrowed
============================================================

The static ``[[crossing]]`` from the slices' ``drn_data`` to the drain FIFO's
input register named all 64 bits of each slice, though its reason, bits 62 to
57 tied to zero inside the slice, holds for 24 of the 256 bits. It now names
``u_slice0.drn_data[57]`` to ``u_slice3.drn_data[62]`` and the six bits of
``u_drain_fifo.in_data_q`` that they reach. The other entries of both
levels' ``[[crossing]]`` and ``[[allow]]`` lists name exactly what their
reasons cover and did not change.

Every check of the top ran on release 1.1's layout from run 15
(``signoff run signoff/fail_merger.toml -j 8``, into
build/signoff/fail_merger, configuration and flow of commit 50918f3) in 25
minutes 30 seconds, without ``--record``, so ``record`` compared every figure
with runs/signoff.csv::

    PASS  crossings    13 of 13 items passed, 109 s
    PASS  frozen       10 of 10 items passed, 159 s
    PASS  lvs          11 of 11 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 73 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fail_merger: 33 passed; not applicable: rebuilt

The slice's run on the same build gave "SIGNOFF PASS hash_slice: 30 passed".
The crossing check now prints its taken-on-reason entries as
``static/u_slice0.drn_data[57]`` where it printed ``static/u_slice*.drn_data``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5
     - signoff-6
   * - setup, every mode and corner
     - +0.180 ns
     - +0.180 ns (0.1795)
   * - hold, every mode and corner
     - +0.014 ns
     - +0.014 ns
   * - clock slew at the typical corner
     - 134.1 ps
     - 134.1 ps
   * - static drop, VDD
     - 0.279%
     - 0.279%
   * - power at the workload
     - 54.96 mW
     - 54.96 mW
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 73
     - 0, 0, 0, 0; 73

Waiver against a slice view that loses a clock
----------------------------------------------

A copy of the slice's three Liberty views with the one ``timing()`` group of
pin ``drn_data[3]`` removed stands for a slice view that has lost the clock on
a registered bit. The crossing check alone ran against it with
``-D slice_views=`` pointing at the copy, once with the narrowed entry and
once with the old one (each into its own folder):

.. list-table::
   :header-rows: 1

   * - entry
     - real views
     - ``drn_data[3]`` without its clock
   * - ``u_slice*.drn_data`` (before)
     - PASS, 13 of 13
     - PASS, 13 of 13: the bit is taken on the waiver's reason
   * - 24 named bits (now)
     - PASS, 13 of 13
     - FAIL, 11 of 13

The failing run names the bit of every slice, in ``func`` and in ``mbist``::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: u_slice0.drn_data[3] (asynchronous)
        to u_drain_fifo.in_data_q[3] (clk), u_slice1.drn_data[3] (asynchronous) to
        u_drain_fifo.in_data_q[3] (clk), u_slice2.drn_data[3] (asynchronous) to
        u_drain_fifo.in_data_q[3] (clk) and 1 more.

The old entry let such a view pass unseen. The narrowed one does not.
