Release 1.0
===========

Release 1.0 is commit a3c1597. On a clean checkout of it, ``make signoff`` gave signoff-4
(record "Closing sign-off run from a clean checkout"), and the release run of the sign-off
command then ran on the same checkout and build::

    signoff run signoff/sfm_chip.toml --release --out build/signoff-release
    PASS  coverage     3 of 3 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  lvs          27 of 27 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 936 s
    PASS  rtl          7 of 7 items passed, 5434 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sfm_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the bars bind on the design's own testbench alone, without the BIST fault bench:
coverage 99.2% of lines and 97.8% of branches, and mutants 26 of 30 over all modules and
18 of 20 in the control logic. Its main figures equal signoff-4's (record 19 of 19). For a
design of over 10,000 cells the release DRC leaves out the kit's extra rules; signoff-4 ran
them and passed. The hand-off views of that build are recorded in "Hand-off views read back".
