R6: clean repeat of the release candidate
=========================================

``make signoff`` ran again on commit 0cfce0d, which adds only the record of R5 to 54130ac,
in a new clone with an empty build folder on a newly installed machine. It took 48.6
minutes with 8 threads. Every stage, sign-off check and script gave the figures of R5,
so the flow repeats exactly from its committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpg_tile`` R5
     - ``cpg_tile`` R6
     - ``cpg_top`` R5
     - ``cpg_top`` R6
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - setup slack, slow corner
     - +1.032 ns
     - +1.032 ns
     - +0.548 ns
     - +0.548 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.086 ns
     - +0.111 ns
     - +0.111 ns
   * - power
     - 36.43 mW
     - 36.43 mW
     - 190.08 mW
     - 190.08 mW
   * - placed cells, sign-off's count
     - 22,707
     - 22,707
     - 21,207
     - 21,207
   * - post-route ECO
     - unchanged
     - unchanged
     - 23 added, 11 resized
     - 23 added, 11 resized
   * - strict antenna deck, worst ratio
     -
     -
     - 199.0
     - 199.0

Sign-off's figures line is the same at both levels, and so are the scripts' results:
48 of 48 chains shift, flat timing gives +0.468 ns setup (slow, ``func``) and +0.093 ns
hold (fast), the register check passes 10 of 10 on the placed and the final tile, and the
stand-alone SDC matches the databases within 3.8 ps. R5 did not record coverage, and R6
gives 99.3% of lines and 98.8% of branches at the top, 100% and 99.6% in the tile.

The hand-off built from R6 (``make handoff handoff-check SIGNOFF_RUN=R6``) holds 27
files, and the view-load check passes in all twelve sessions, with the worst hold at the
fast corner of +0.062 ns in the tile and +0.104 ns at the top.

The log showed one flaw of the flow. The tile's post-route ECO stage ran nine times in
the one call of ``make signoff``, each time finding nothing to repair. When nothing needs
repair it copies the routed database, and the copy kept the routed database's date, which
is older than the stage's input stamp, so every later target that needs the tile's final
database ran the stage again. The result was the same each time, and the final stage,
which compares content, was not run again. The stage now dates its copy, and a second
``make tile-eco`` after it runs nothing.
