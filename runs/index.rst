.. ============================================================================
.. index.rst  Table of the implementation runs
.. ============================================================================

==================
Seimas-FDC runs
==================

Each run that decided something has a record in this folder. R05 to R09
are the frozen RTL on the 52% outline. R05's and R06c's global-route figures
are the flow's own, at the slow corner (setup) and both corners (hold) with
global-route parasitics. R07 is the first complete sign-off on that outline;
its DRC column counts the router's violations. R07e is one ECO round on
R07's routed database (``runs/r07e_eco/record.rst``). R08 and R09 stopped before
routing (``runs/r08_r09_macro_gap/record.rst``). R10a and R10b are the
floorplan candidates P and R, and R10c is candidate P through the planned
clock tree (``runs/r10_floorplan_candidates/record.rst``). R10 is the first
sign-off of that floorplan and tree (``runs/r10_base_signoff/record.rst``), and
R11 the first with the ECO stage in ``make signoff``
(``runs/r11_base_signoff/record.rst``). R12 balances the tree on legal places
and holds it FIRM (``runs/r12_tree_held/record.rst``), and R13 and R14 run
two trees on R12's placement (``runs/r13_r14_tree/record.rst``); their
figures are OpenRCX's before the ECO stage, but for R14, which stopped after
global route (flow's own figures). R15 is R11's layout with the ECO stage's
third round, the first SIGNOFF PASS (``runs/r15_base_signoff/record.rst``).
Revision final's floorplan on R11's pins is in ``runs/final_pins/record.rst``,
and R15F is its first sign-off (``runs/final_signoff/record.rst``). R16 and
R16F run the ECO stage's later rounds and its second pass
(``runs/r16_eco_second_pass/record.rst``; R16F's row is the sign-off of its
first pass), and R17 was the first recording run of release 1.0 for both revisions
(``runs/r17_release/record.rst``). R18 rebuilds both revisions from an
empty build folder (``runs/r18_release/record.rst``), and R19a to R19c are three changes of
revision final's tree stage (``runs/r19_final_tree/record.rst``). R20
rebuilds both revisions from an empty build folder with the tree's drivers
sized against the slew limit and is the recording run of release 1.0
(``runs/r20_release/record.rst``, ``runs/r20_tree_slew/record.rst``); R18
was its recording run before. R21a to R21l are the tree and global-route
stages of the clock tree by level on R20's placed databases, with the flow's
own figures at the end of the stage reached
(``runs/r21_clock_structure/record.rst``), and R22 was the release run of
R21k, stopped in detailed routing. R23 rebuilds both revisions from an empty
build folder with the tree of R21l and is the recording run of release 1.1
(``runs/r23_release/record.rst``, ``runs/r21_repeat/record.rst``). R24
rebuilds both revisions from an empty build folder with the tap error and
STATUS mends and the derate on the SRAM checks, and was stopped after revision
base's sign-off failed on slew. R25 runs the ECO stage with slew rounds on
R24's routed databases and was stopped after base's clock report failed on
skew, and R26, with the ECO stage's balancing repair as well, is the
recording run of release 1.2 (``runs/r26_release/record.rst``). R27 is
``make signoff`` from an empty build folder on another machine, with
revision final's sign-off after both ECO stages
(``runs/r27_clean_signoff/record.rst``). Timing is
at SS for setup and FF for hold, in ps. Area is the placed standard-cell area. R01 and R04 are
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
R06c   base       global rt.  +5.7      0         -17.6     0          \-      \-
R07    base       sign-off    -13.4     -24.1     -23.0     0          9       7,304
R07e   base       sign-off    -2.9      -2.9      -67.1     \-         9       7,331
R08    base       tree        stopped   \-        \-        \-         \-      \-
R09    base       global rt.  stopped   \-        \-        \-         \-      \-
R10a   base       global rt.  +3.9      0         -56.7     0          \-      \-
R10b   base       tree        stopped   \-        \-        \-         \-      \-
R10c   base       tree        -1.9      \-        -11.1     \-         \-      \-
R10    base       sign-off    -1.4      -1.4      -6.5      0          0       7,181
R11    base       sign-off    +21.3     0         -5.2      0          0       7,237
R12    base       finish      -59.1     -398.3    -8.7      0          0       \-
R13    base       finish      -33.1     -684.6    -19.9     0          0       \-
R14    base       global rt.  -300.5    -2,218    -81.6     0          \-      \-
R15    base       sign-off    +21.2     0         +1.35     0          0       7,237
R15F   final      sign-off    +0.5      0         -0.165    0          0       7,959
R16    base       ECO         +21.2     0         +1.4      \-         0       \-
R16F   final      sign-off    +4.6      0         -0.108    \-         0       7,959
R17    base       sign-off    +21.2     0         +1.35     0          0       7,237
R17    final      sign-off    +2.0      0         +2.97     0          0       7,960
R18    base       sign-off    +28.3     0         +1.29     0          0       7,231
R18    final      sign-off    +7.1      0         +2.18     0          0       7,974
R19a   final      global rt.  +0.9      0         -11.1     0          \-      \-
R19b   final      finish      -56.5     -175.2    -108.8    0          0       \-
R19c   final      global rt.  +0.1      0         -60.2     0          \-      \-
R20    base       sign-off    +32.0     0         +2.46     0          0       7,242
R20    final      sign-off    +7.1      0         +0.88     0          0       7,939
R21a   base       global rt.  +42.3     0         +4.94     0          \-      \-
R21b   base       tree        +34.6     \-        -10.9     \-         \-      \-
R21c   base       global rt.  +3.5      0         +2.87     0          \-      \-
R21c   final      tree        +17.1     \-        +3.25     \-         \-      \-
R21d   base       global rt.  +32.8     0         +5.06     0          \-      \-
R21e   base       global rt.  +25.0     0         +5.08     0          \-      \-
R21e   final      global rt.  +3.9      0         -0.94     0          \-      \-
R21f   base       global rt.  +40.8     0         +5.31     0          \-      \-
R21f   final      tree        +2.5      \-        +6.38     \-         \-      \-
R21g   base       global rt.  +35.5     0         +5.23     0          \-      \-
R21h   base       tree        +35.9     \-        +4.99     \-         \-      \-
R21h   final      tree        +23.6     \-        +2.27     \-         \-      \-
R21i   final      tree        stopped   \-        \-        \-         \-      \-
R21j   base       global rt.  +33.2     0         +5.07     0          \-      \-
R21j   final      global rt.  +4.7      0         +5.26     0          \-      \-
R21k   base       global rt.  +37.1     0         +5.03     0          \-      \-
R21k   final      global rt.  +8.2      0         +5.28     0          \-      \-
R21l   base       global rt.  +20.2     0         +5.47     0          \-      \-
R21l   final      global rt.  +7.9      0         +4.06     0          \-      \-
R22    both       route       stopped   \-        \-        \-         \-      \-
R23    base       sign-off    +42.5     0         +3.74     0          0       7,040
R23    final      sign-off    +14.5     0         +3.53     0          0       7,664
R24    base       sign-off    +11.6     0         +0.26     0          0       6,981
R24    final      ECO stage   +18.9     0         -6.7      0          \-      \-
R25    base       sign-off    +12.0     0         +3.18     0          0       6,982
R25    final      sign-off    +22.2     0         +5.47     0          0       7,726
R26    base       sign-off    +11.6     0         +3.41     0          0       6,983
R26    final      sign-off    +21.9     0         +4.81     0          0       7,725
R27    base       sign-off    +11.6     0         +3.41     0          0       6,983
R27    final      sign-off    +21.9     0         +4.81     0          0       7,725
====== ========== =========== ========= ========= ========= ========== ======= =============
