.. ============================================================================
.. record.rst  R27: make signoff from an empty build folder
.. ============================================================================

==================================================
R27 make signoff from an empty build folder
==================================================

R27 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` with an empty
HOME in a new clone of commit 500a79b, whose ``build/`` was an empty folder,
on a machine that had not built the design before. It ran from 13:59 to
16:38 (9,552 s) and exited 0. Commit 500a79b changes only the order of the
steps in ``make signoff`` and the README, so every stage input is that of
release 1.2 (e0d1b78).

Cause and fix
=============

From a clean checkout, ``make signoff`` at eff1f30 failed revision final's
sign-off with this line::

    seimas_fdc_final:frozen:run: frozen.start: there is no file ../flow/results/asap7/seimas_fdc/eco2/6_final.odb

The target ran the whole of each revision side by side after base's
floorplan, so final's sign-off started when final's own ECO stage ended.
Its frozen check reads revision base's signed database, which base's ECO
stage writes at the end of its second pass. In R27 final's ECO stage ended
at 16:02 and base's at 16:11, because base's first pass took two rounds and
final's one. ``make signoff`` now builds both revisions to the ECO stage's
result side by side (``make eco`` and ``make eco-final``), waits for both,
and then signs both off side by side. ``make signoff-final`` stops at once
when base's signed database is missing (``signoff_final_guard.txt``, in a
clone whose build folder held only base's floorplan).

The steps of R27 are given below. Revision final's flow starts from
synthesis once base's floorplan is there, and base's from placement.

=========================== ================ ================
Step                        Revision base    Revision final
=========================== ================ ================
Synthesis and floorplan     13:59 to 14:04   \-
Flow to finish              14:04 to 15:03   14:04 to 15:24
ECO stage, both passes      15:03 to 16:11   15:24 to 16:02
Sign-off and own checks     16:11 to 16:38   16:11 to 16:38
=========================== ================ ================

Results
=======

The output of ``make signoff`` ended with these lines::

    base: SIGNOFF PASS seimas_fdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    base: signoff-revision: exit 0 (sign-off report build/signoff/seimas_fdc, own checks above)
    final: SIGNOFF PASS seimas_fdc_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    final: signoff-revision: exit 0 (sign-off report build/signoff/seimas_fdc_final, own checks above)
    # 245 and 245 pins, 0 differing
    signoff: exit 0 (revision base, revision final, pin comparison)

Revision final's frozen check passed 3 of 3 items against the database
that base's second ECO pass had written 9 minutes before it started. The
bump check, the IR check at both ends of the bump range, the clock report,
scan shift (9 of 9 in each revision), four-state reset (6 of 6) and the
floorplan check passed in both revisions.

Every figure that ``--record`` wrote is equal to R26's, in base's
``runs/signoff.csv`` and in the rows of final that the copy's
``build/final/runs/signoff.csv`` holds. The ECO stage started from the
same figures as in R26 (base +11.6 ps setup, +0.3 ps hold, 41 slew pins,
49.6 ps spread; final +18.9 ps, -6.7 ps, 92 pins, 47.4 ps) and took the
same rounds to the same result (base 2 and 0, ending at 41.5 ps of spread;
final 1 and 0, at 42.0 ps). The worst setup and hold paths, the congestion
report and the clock report that ``flow/scripts/run_record.py`` writes are
byte-identical to those in ``runs/r26_release``, and the layout pictures
have the same pixels (their PNG date fields differ), so only the sign-off
lines (``base/signoff_summary.txt``, ``final/signoff_summary.txt``, whose
check times differ from R26's) and the pin comparison
(``pins_base_final.txt``) are kept here.

Not run: ``signoff run --release``, ``make views``, and a byte comparison
of the databases with R24's, which were not kept on this machine.
