Function sign-off
=================

``signoff run signoff/fcc.toml --only lock,design,bench,coverage,mutants``
on the content of commit d91533f (seven taps) passed all five checks. The bench's eleven
runs gave the locked figures::

    figures: bench_shots_per_kcycle=937 bench_shot_latency_cycles=9
             bench_density_cycles_per_node=8 bench_deflection_latency_cycles=2

The run before it, at nine taps and without the read-data test, also passed
but left two survivors:

- ``u_register_file``: the read-data register's reset term stuck inactive.
  It changed only ``axi_rdata`` while ``axi_rvalid`` was low. The interface
  now states that ``axi_rdata`` and ``axi_rresp`` are zero from a control
  reset until the first read, and the ``ctrl_reset`` run checks it (commit
  d91533f). It was not a survivor in the later run.
- ``u_column_accumulator``: ``rows_left[8]`` stuck at 0 in
  ``row_minus_one_in``. The sign is negative only for the last flush node,
  where every use of ``row_minus_one_in`` is masked by ``node_final``, so the
  term is redundant and no input reaches the mutant. It survived the later
  run too and stays a listed survivor; the design was not changed for it.

Known gap in the bench
----------------------

No bench run freezes the field combiner. A finished node waits in step 10
only while its offer to the field banks is pending with the next node
behind it, and in every run the offer is taken within two cycles, so the
freeze branch of ``rtl/fcc_field_combiner.v`` (``freeze = step[10] &
output_present & ~handshake``) is the one branch that coverage does not
reach. Coverage still passes its 90% bars. A probe outside the repository,
which held the field-write handshake low at random for up to 40 cycles, was
run on a changed combiner (a pipelined accumulate, not taken), not on the
frozen RTL, so the freeze of the frozen RTL is untested, and a mutant that
disables it would survive a draw that picks it. A bench run that closes the field ring long enough to freeze the
combiner is the fix; it is not written yet.
