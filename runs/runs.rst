.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout and synthesis runs
.. ----------------------------------------------------------------------------

=================
Moguer-SCE runs
=================

Every run that decided something is listed below, newest last, with the
stage it reached and its figures at SS in func mode. Slacks are in ps.
Hold is given at FF once a clock tree exists. From ec-01 on, slacks are
on the sign-off extraction. ec-01 repaired the so-01 database (figures
on global routes), and ec-02 was a rebuild from a stale netlist on which
the clock balance was first tried. rel-1 is the release run of release
1.0. so-03 rebuilt the layout on the fixed pin plan, and rel-1.1, the
release run of release 1.1, rebuilt it from a clean checkout; each
release run's figures ``make signoff RECORD=1`` wrote to
runs/signoff.csv. The gr- runs and rel-1.2 are the 1.2 GHz speed grade
at 833 ps (``make GRADE=1g2``): gr-01 took the grade's netlist through
release 1.1's flow, gr-02 added the grade's layout settings, and rel-1.2,
the grade's release run, rebuilt gr-02 from a clean checkout. The gr-
rows give the flow's finish report on the sign-off extraction and
rel-1.2 the sign-off command's. The overflow column counts gcell edges
over capacity with no free track; the global routes of gr-01 and gr-02
had 166 and 150 edges over the adjusted capacity, all with free tracks
(rel-1.1: 171). The r2- runs are revision 2, the functional ECO on
each released layout (``make ECO=rev2``, with ``GRADE=1g2`` for r2-02);
their figures are the sign-off command's, and their cell counts include
the 17 cells of the patch. rel-1.3 and rel-1.3g, the release runs of
release 1.3, rebuilt r2-01 and r2-02 bit for bit from a clean
checkout; ``signoff run --release`` then passed on all four
configurations at the release commit 7d6d35b. The cp- runs are the
compact derivative (``make VARIANT=compact``), laid out anew from revision
2's RTL in its own outline; their figures are the flow's finish report,
and cp-01's the detailed route's. rel-1.4c, the compact's release run,
rebuilt cp-03 bit for bit from a clean checkout, and its figures are the
sign-off command's; ``signoff run --release`` then passed on all five
configurations at the release commit 1c414aa. wd-01 is the wide-memory
derivative (``make VARIANT=wide``), revision 2 on four 256x256 macros a
fold buffer in the block's outline; its figures are the flow's finish
report. rel-1.5w, the wide derivative's release run, rebuilt wd-01 bit
for bit from a clean checkout, and its figures are the sign-off
command's. The lp- runs are the low-power derivative (``make
VARIANT=lowpower``), revision 2 with a clock gate at every macro in the
block's outline; they differ only at the clock tree, and their figures
are the flow's finish report. rel-1.6lp, its release run, rebuilt lp-04
from a clean checkout, and its figures are the sign-off command's. The
r3- runs are revision 3, one functional ECO on revision 2's layout of
each grade (``make ECO=rev3``, with ``GRADE=1g2`` for r3-02) and on each
derivative's layout (``make VARIANT=NAME ECO=rev3``, r3-03 to r3-05);
their figures are the sign-off command's, from each configuration's
``make ... signoff RECORD=1``, and hold is the lower of the two modes at
FF. A record of each run with
its cause and fix is in the file named in the last column. The last row
is the release notes, which give each release with its commit, sign-off
runs and main figures.

========= ============= ===== === ===== ======== === ===== ========== ========================
Run       Stage reached WNS   TNS Hold  Overflow DRC Cells Area (um2) Record
========= ============= ===== === ===== ======== === ===== ========== ========================
syn-01    synthesis     --    --  --    --       --  49152 37,810     synth_01_multipliers.rst
pl-01     placement     +36.1 0   --    --       --  66590 39,998     place_01_first.rst
pl-02     placement     +70.8 0   --    --       --  67559 40,341     place_02_six_stage.rst
rt-01     GDS           +5.4  0   +15.0 0        0   61156 40,429     clock_tree_to_gds.rst
so-01     sign-off      +54.8 0   +1.4  0        0   63712 40,665     signoff_01.rst
ec-01     ECO trial     +56.2 0   +14.6 0        0   64200 41,002     signoff_02.rst
ec-02     ECO trial     +57.6 0   +12.4 0        0   61341 --         signoff_02.rst
so-02     sign-off      +52.9 0   +16.0 0        0   63474 40,913     signoff_02.rst
rel-1     release       +52.9 0   +16.0 0        0   63474 40,913     release_1.rst
so-03     sign-off      +66.9 0   +16.1 0        0   63260 40,860     pins_01.rst
rel-1.1   release       +66.9 0   +16.1 0        0   63260 40,860     release_1_1.rst
gr-01     GDS, 833 ps   +46.2 0   +16.1 0        0   64391 41,055     grade_01.rst
gr-02     GDS, 833 ps   +49.8 0   +12.2 0        0   65449 41,064     grade_01.rst
rel-1.2   release, 833  +51.2 0   +10.8 0        0   65449 41,064     release_1_2.rst
r2-01     ECO, 943 ps   +66.9 0   +16.1 0        0   63277 40,862     revision_2.rst
r2-02     ECO, 833 ps   +51.2 0   +10.9 0        0   65466 41,066     revision_2.rst
rel-1.3   release, ECO  +66.9 0   +16.1 0        0   63277 40,862     release_1_3.rst
rel-1.3g  rel. ECO, 833 +51.2 0   +10.9 0        0   65466 41,066     release_1_3.rst
cp-01     routed, cmp.  +46.2 0   +14.9 0        0   --    --         compact_01.rst
cp-02     GDS, compact  +55.9 0   +16.1 0        0   63445 40,900     compact_01.rst
cp-03     GDS, compact  +51.1 0   +16.1 0        0   62181 40,838     compact_01.rst
rel-1.4c  release, cmp. +54.3 0   +16.1 0        0   62181 40,838     release_notes.rst
wd-01     GDS, wide     +55.0 0   +16.0 0        0   63043 40,770     wide_01.rst
rel-1.5w  release, wide +56.2 0   +16.1 0        0   63043 40,770     release_notes.rst
lp-01     GDS, low-pw.  +38.9 0   +16.0 0        0   --    --         lowpower_01.rst
lp-02     GDS, low-pw.  +50.8 0   +16.1 0        0   --    --         lowpower_01.rst
lp-03     GDS, low-pw.  +50.5 0   +16.1 0        0   --    --         lowpower_01.rst
lp-04     GDS, low-pw.  +55.3 0   +16.0 0        0   61405 40,761     lowpower_01.rst
rel-1.6lp release, l-p  +55.6 0   +16.0 0        0   61405 40,761     release_notes.rst
r3-01     ECO, 943 ps   +66.9 0   +11.9 0        0   63298 40,864     revision_3.rst
r3-02     ECO, 833 ps   +51.2 0   +10.9 0        0   65486 41,069     revision_3.rst
r3-03     ECO, compact  +54.3 0   +10.4 0        0   62209 40,842     revision_3.rst
r3-04     ECO, wide     +56.2 0   +13.3 0        0   63071 40,774     revision_3.rst
r3-05     ECO, low-pw.  +55.6 0   +14.7 0        0   61434 40,765     revision_3.rst
releases  1.0 to 1.7    --    --  --    --       --  --    --         release_notes.rst
========= ============= ===== === ===== ======== === ===== ========== ========================
