R7: make signoff on release 1.0
===============================

``make signoff`` ran on the commit tagged ``v1.0`` (36651df) in a new clone with an empty
build folder. It took 42.9 minutes with 8 threads. Both levels give SIGNOFF PASS, and
every line of the sign-off command's output, its figures included, equals that of R6
and R5 but for the check times. Every script passes with the figures of R6.

::

    SIGNOFF PASS cpg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat: slow func setup wns 0.468 tns 0.000 ns, hold wns 0.283 tns 0.000 ns: pass
    flat: fast func setup wns 1.472 tns 0.000 ns, hold wns 0.093 tns 0.000 ns (setup not judged): pass
    antennas: worst metal ratio 199.0 at (1234.335, 698.140) um in cpg_top, PASS

The tile's post-route ECO stage ran once, against nine times in R6, because it now dates
the copy that it passes on. Its output is unchanged.

``make handoff handoff-check SIGNOFF_RUN=R7`` wrote the 27 files of the hand-off, and
each has the same SHA-256 as the file built from R6, the GDS of both levels included. The
view-load check passes with the slacks of R6 in all twelve sessions.
