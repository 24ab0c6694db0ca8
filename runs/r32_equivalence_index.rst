R32: first sign-off of release 1.6, stopped by the routed top's equivalence
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from clean checkouts of 122eca0 at each build,
side by side at 5 threads, with the locked limits beside them. Sign-off itself passed every
level that it reached:

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS cpg_tile_p3: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

``make signoff`` exited 2 at 150 MHz and at 175 MHz (after 98 and 94 minutes), because the
project's own equivalence of the routed top with the RTL (``make equiv-final``) ended
undecided, with exit code 2, after the reference's synthesis had warned that line 185 of
the decoder could read past the end of ``pairs_waiting``. The decoder's new hold read ``pairs_waiting[config_pair]`` with a 5-bit pair number into a
vector of ``PAIRS`` bits. A pair number of ``PAIRS`` or more is refused at the header, so
such a read never decides anything at the ports, but the reference takes it as unknown and
the netlist as any value. Sign-off's own equivalence check had passed (5 of 5 items at the
150 MHz top). The twelve-pair run was stopped during its top's sign-off once the fault was
known, because the fix changes every top.

Fix (a11782c): the waiting pair is selected by a one-hot mask of ``PAIRS`` bits shifted by
the pair number, which is zero for a pair out of range. With it, the routed tops of
150 MHz and of twelve pairs prove equal to the RTL (EQUIVALENT, exit 0), and all twelve
bench runs pass at the three builds. The report of worst paths (``make worst-paths``),
run after sign-off, also stopped at every level on the spare gates' floating outputs,
which have no parasitics; it now leaves them out as the hand-off check does (456e0b5).
R33 is the sign-off of the fixed commit.
