.. ----------------------------------------------------------------------------
.. synth_01_multipliers.rst  First synthesis and the multiplier count
.. ----------------------------------------------------------------------------

==========================================
Run synth-01: first synthesis, multipliers
==========================================

The first full-size synthesis of the complete RTL ran at the slow corner
with the approved cell list and four multipliers, the plan's default.

The list check on the netlist gave these counts.

======================== ==========
Figure                   Value
======================== ==========
Instances                49,152
Standard cells           49,129
Flops                    7,725
Macros                   23
SLVT share               17.2 %
Cells outside the list   0
======================== ==========

One field multiplier came to about 3,480 cells in a separate synthesis of
the multiply array, so each further multiplier adds about 3,500 cells and
each one fewer removes as many. Three multipliers give about 45,600
instances, four give 49,152 and five about 52,600. Four is nearest to the
estimate of 50,000 instances, so MULTIPLIERS stays at 4.

The netlist of this run was from an early RTL and was not kept.
