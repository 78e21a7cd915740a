Function checks
===============

``signoff run --only lock,design,bench,coverage,mutants`` at both levels, on the RTL of commit e089d2b (four setup
slots), again for the bench at five slots (commit 2022dca), and for bench, coverage and the top's mutants after the
walker change (commit 818f02c: all pass, the same three survivors at the top). The slice is tested where it stands, by the top bench,
in all four copies.

.. list-table::
   :header-rows: 1

   * - Check
     - ``jimma_tiler``
     - ``tiler_slice``
   * - bench (11 runs)
     - pass, 72 s including the build
     - pass
   * - coverage (lines, branches)
     - pass
     - pass
   * - mutants
     - pass, 3 survivors
     - pass, 4 survivors
   * - ``bench_appends_per_cycle``
     - 4.0 (limit 3.9)
     -
   * - ``bench_readout_per_cycle``
     - 0.997 (limit 0.95)
     -

The survivors are listed here because each one marks a weakness of the bench:

* ``ring_node.sv``: bit 10 of node 0's ``BATCHES`` read value stuck at 0. No run reaches 1,024 batches.
* ``slice_bin_state.sv``: the bin-state read enable stuck at 1. Reads that nothing uses change no output; this one
  only costs power.
* ``top_counters.sv``: one mask bit of the binning-cycle qualifier stuck at 1. ``BINNING_CYCLES`` is checked only
  against bounds, because it depends on timing.
* ``slice_setup_slots.sv``: one bit of slot 0's setup stuck at 0 (bit 107, inside edge 1's ``b``). The random
  primitives never give that bit a value that changes a result in slot 0.
* ``cdc_handshake.sv``: one bit of the settle counter's reset value inverted, and ``capture`` stuck at 1 for the
  hold register of the counter mirror. The first shortens the wait after a source reset, which the zero-delay
  simulation cannot see; the second changes the hold register while it is being copied, which the bench sees only
  when a copy and a counter change meet.
* ``slice_readout.sv``: one bit of the list-chase budget's constant inverted. Only a corrupted list reaches the
  budget, and the bench cannot corrupt one.

Not run: gatesim, which needs the netlists of a routed design.
