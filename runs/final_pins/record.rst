.. ============================================================================
.. record.rst  Floorplan of revision final on revision base's pins
.. ============================================================================

==================================================
Revision final, floorplan on revision base's pins
==================================================

Revision final keeps every pin and the outline of revision base
(specification, section Revision final). Its floorplan therefore takes them
from revision base's signed database: ``flow/scripts/pins_copy.tcl`` stands
in for ``pins.tcl`` when ``PIN_SOURCE_ODB`` is set, fails unless the die and
core areas are equal and every signal port is in both designs, and gives
every pin the source's layer, boxes and placement status. VDD and VSS are
left to the grid, which makes them later in the same stage. The copy's
``flow/config.mk`` (``eco/rotator_flow.patch``) sets ``PIN_SOURCE_ODB`` to
revision base's ``eco/6_final.odb`` beside the copy.

Revision final was taken through synthesis and the floorplan only, with R11's
signed database as the source, 4 threads:

::

   make final-copy
   make -C build/final floorplan NUM_CORES=4 PIN_SOURCE_ODB=<R11 eco/6_final.odb>

``make final-copy`` applied all four patches of ``eco/`` in name order
(``rotator_flow.patch`` first). The patch also applies after the three
others, since it touches only ``Makefile`` and ``flow/config.mk``.

The floorplan's figures are given below.

================================== ===============================
Item                               Revision final
================================== ===============================
Cells of the synthesized netlist   46,946
Standard-cell area                 6,591.2 um2
Macro area                         10,533.6 um2
Core                               129.924 x 168.750 um (1.299:1)
Starting utilization               57.9%
Pins equal to R11's                245 of 245, 0 differing
Pin placement status               FIRM, all 245 pins
================================== ===============================

The floorplan log gives

::

   Floorplan: cell area 6591.2 um2, macro area 10533.6 um2
   Floorplan: core 129.924 x 168.750 um (1.299:1), starting utilization 57.9%
   pins_copy.tcl: 243 pins and the outline of 6_final.odb

and ``checks/pin_compare.tcl`` between R11's ``eco/6_final.odb`` and final's
``2_floorplan.odb`` ends with ``245 and 245 pins, 0 differing``
(``pins_r11_final_floorplan.txt``). The utilization equals the
specification's 57.9% (section Revision final), which the copy's
``FLOORPLAN_UTILIZATION`` now holds.

Stamps
======

The floorplan stage hashes a listing of the source's signal pins, die and
core (``build/flow/stamps/pin_source.txt``, written by
``flow/scripts/pin_listing.tcl`` on every run and replaced only when it
changes) and ``pins_copy.tcl``. The name of the source is not an input. The
runs below were made in the copy after the floorplan above.

============================================== ==============================
Run                                            Floorplan stage
============================================== ==============================
``make final-copy``, then the same command     not run again
Copy of R11's database, touched, other name    not run again
Damaged source (three kinds)                   run again, fails in pins_copy
R11's database again                           run again, passes
============================================== ==============================

The damaged sources and the messages are in ``pins_copy_bad_inputs.txt``.

Not run
=======

Placement and every later stage of revision final were not run, so its
sign-off (``signoff/seimas_fdc_final.toml``, checked only by ``signoff
validate`` from the copy's root), its own checks and ``make pin-compare``
between the two signed databases have not run. The source here is R11's
database. ``make signoff`` takes the database that revision base's own run
signs, and the floorplan of final runs again if its pins differ.
