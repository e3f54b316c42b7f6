.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout and synthesis runs
.. ----------------------------------------------------------------------------

=================
Moguer-SCE runs
=================

Every run that decided something is listed below, newest last, with the
stage it reached and its figures at SS in func mode. Slacks are in ps.
Hold is given at FF once a clock tree exists. A record of each run with
its cause and fix is in the file named in the last column.

====== ============= ======== ====== ====== ======= ========= ===== ========== ==============================
Run    Stage reached WNS      TNS    Hold   Overflow DRC      Cells Area (um2) Record
====== ============= ======== ====== ====== ======= ========= ===== ========== ==============================
syn-01 synthesis     --       --     --     --      --        49152 37,810     synth_01_multipliers.rst
pl-01  placement     +36.1    0      --     --      --        66590 39,998     place_01_first.rst
pl-02  placement     +70.8    0      --     --      --        67559 40,341     place_02_six_stage.rst
rt-01  GDS           +5.4     0      +15.0  0       0         61156 40,429     clock_tree_to_gds.rst
so-01  sign-off      +54.8    0      +1.4   0       0         63712 40,665     signoff_01.rst
====== ============= ======== ====== ====== ======= ========= ===== ========== ==============================
