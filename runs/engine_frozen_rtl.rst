Engine on the frozen RTL
========================

Runs F1 to F4 took the engine from synthesis to GDS and views on the frozen
RTL (commit ``bec65ce``), with the reworked decoder, in a build folder of
its own at 4 threads. The layout before it (runs P5 to E3) was built from
the old decoder and only served to find the ACS loop miss.

==========  ==========  ==========  =========  ==========
Stage       Setup WNS   Setup TNS   Hold fast  Note
==========  ==========  ==========  =========  ==========
place       +0.47       0.00                   ideal clocks
grt         +0.15       0.00                   estimated wires
route       -0.244      -0.64       +0.007     extracted
eco+finish  +0.119      0.00        +0.052     extracted
==========  ==========  ==========  =========  ==========

Hold at the slow corner ends at +0.153 ns. Clock insertion at the slow
corner is 1.73 to 2.12 ns (mean 1.97) over 4,093 sinks, skew 0.395 ns, more
than the old layout's 0.22 ns: the seed and copy registers that the rework
added sit on their own gated branches.

The worst path after routing was again a forward recursion, 23 cells, from
``forward_state[2]`` to ``forward_state[77]``. Global routing had put it at
+0.15 ns; detailed routing and extraction took 0.39 ns from it.

The ECO stage stopped in its first setup repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _34274_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34308_/Y'
   and net 'u_decoder.forward_next\[3\]' at grid (601200, 241200): found route
   to 1 pins, expected 2

The rebuffering step builds its trees from the incremental global routes,
and one net's route had lost a pin. The ECO now catches that error and
repeats the setup repair without rebuffering: sizing and pin swaps alone
changed 14 cells, 30 nets were routed again, and the engine closed at
+0.119 ns with no routing or antenna violation.

The sign-off run on this layout is in ``build/lead/so_engine_r2`` of the
run that made it; its verdicts are in the README.
