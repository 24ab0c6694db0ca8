R10: make signoff of both grades, with the figures recorded
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran for each grade side by side in the working
tree at commit 1a8ad00, with 7 threads each, to write the sign-off figures of the new
names into ``runs/signoff.csv`` and to find what a clean run would still fail. Its
results are not a release: the tree held document changes that were not committed, and
``flow/write_sdc.tcl`` was edited while the runs were going, which broke the 175 MHz
grade's stand-alone constraints of the top in this run.

::

    SIGNOFF PASS cpg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS cpg_tile_g175: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS cpg_top_g175: 30 passed; not applicable: frozen, rebuilt, faults, record

Every script of the project passed at both grades but the stand-alone constraints check
of the top:

::

    sdc check: cpg_top func fast: slack in ns hold 0.0960 (database 0.0128), port hold 0.0960 (database 0.0128), every name matches: FAIL

That was the 150 MHz grade with the DAC outputs left unpadded, as at 175 MHz. The written
SDC names one reference register for both corners, and the level's own session takes the
register nearest the mean at each corner. The DAC outputs' hold depends on how much clock
path the reference shares with the DAC registers, and with their padding gone they became
the worst hold of the level. The 150 MHz grade went back to the released padding
(89c0212), after which the check passes with 0.1008 ns on both sides, and the top's
timing, power, size, placement and routing figures were recorded again.

The same check, run again on the 175 MHz grade after the run, fails as well:

::

    sdc check: cpg_top func slow: slack in ns setup 0.0439 (database 0.0491), hold 0.1350 (database 0.2587), port setup 0.0439 (database 0.0491), port hold 0.1350 (database 0.2767), every name matches: FAIL
    sdc check: cpg_top func fast: slack in ns hold 0.0319 (database 0.0572), port hold 0.0319 (database 0.0572), every name matches: FAIL

There the DAC ports cannot take the padding back, because at 5.714 ns each 0.1 ns of it
costs about 0.25 ns of setup at the slow corner. The level's session counts from
``u_combiner.capture_rover_i[58]`` at the fast corner, and the written file from
``u_packet_decoder.config_words[46]``. Leaving the port registers out of the written
file's candidates was tried on the 150 MHz layout and did not close the gap, so the item
stands in ``signoff/pending``. Every figure on both sides is positive, as is sign-off's.
