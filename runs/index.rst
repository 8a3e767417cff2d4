.. ============================================================================
.. index.rst  Table of the implementation runs
.. ============================================================================

==================
Seimas-FDC runs
==================

Each run that decided something has a record in this folder. R05 is the
frozen RTL on the 52% outline; its global-route figures are from the flow's
repair at the slow corner with global-route parasitics, before the
incremental global route ended. Timing is at
SS for setup and FF for hold, in ps. Area is the placed standard-cell area. R01 and R04 are
synthesis and placement studies of the RTL, the others runs of the flow on the
committed RTL.

The runs are given below.

====== ========== =========== ========= ========= ========= ========== ======= =============
Run    Revision   Stage       WNS       TNS       Hold WNS  Overflow   DRC     Area (um2)
====== ========== =========== ========= ========= ========= ========== ======= =============
R01    base       synthesis   \-        \-        \-        \-         \-      5,953 (logic)
R02    base       placement   -15.1     -41.6     -14.9     0          \-      6,584
R03    base       sign-off    -7.6      -7.6      +4.3      0          0       7,417
R04    base       placement   +108.5    0         \-        \-         \-      \-
R05    base       global rt.  -88.9     -1,855    \-        0 (first)  \-      6,524 (placed)
====== ========== =========== ========= ========= ========= ========== ======= =============
