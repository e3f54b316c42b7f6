.. ----------------------------------------------------------------------------
.. build_targets.rst  Moguer-SCE build targets
.. ----------------------------------------------------------------------------

==========================
Moguer-SCE build targets
==========================

Besides the builds and sign-off runs that the README lists, the Makefile
holds the targets below. GRADE, ECO and VARIANT select the design, and
any target can be given with them.

==================================== ===============================================
Target                               Result
==================================== ===============================================
``make views``                       Approved cell views in build/kit
``make synth``                       Netlist, reports and the list check
``make place``                       Floorplan, grid, scan and placement in build/flow
``make eq EQ_NETLIST=FILE``          Equivalence of a netlist with the RTL
``make check-list NETLIST=FILE``     Approved-list count and SLVT share
``make check-scan-shift``            Shift through all eight chains
``make check-reset-x``               Known control outputs after reset
``make check-floorplan``             Floorplan, pin plan and scan targets on a built DEF
``make check-pins-stable``           Floorplan from the placed netlist gives the same pins
``make port-paths``                  Worst setup path of each port group, final layout
``make layout-picture``              doc/floorplan.png, doc/layout_placed.png, doc/layout.png;
                                     with VARIANT, the same three of the derivative
``make eco``                         Extraction and ECO stage on the routed layout
``make gds``                         Clock tree, routing, ECO, fill and build/flow/final.gds
``make handoff``                     GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC of
                                     both modes, list reports, in build/views
``make check-views``                 Reads the hand-off views back against the SDC
``make release-views``               Copies the LEF and Liberty views into views/
                                     (with GRADE=1g2, the Liberty into views/1g2)
``make path-classes``                Worst setup path of each class of late paths
``make grade-design``                Writes design_1g2.json from design.json;
                                     ``check-grade-design`` compares them
``make grade-compare``               runs/grade_compare.rst from both grades' sign-off
``make eco-compare``                 runs/revision_2_compare.rst from all four sign-off runs
``make bench``                       Every bench run in the simulator (the revision's with ECO)
``make ECO=rev2 bench-released``     The revision's bench on the released RTL: every run must fail
``make ECO=rev3 bench-released``     Revision 3's bench on revision 2's RTL: every run must fail
``make eco-design``                  Writes the design descriptions of both revisions at
                                     both grades and of each derivative at revision 2
                                     and 3 (design_rev3.json, design_compact_rev3.json,
                                     ...); ``check-eco-design`` compares them
``make compact-compare``             runs/compact_compare.rst from revision 2's and the
                                     compact's sign-off runs
``make VARIANT=compact outline``     Writes flow/outline_compact.mk at 60 %
``make lockstep``                    Revision 2 and the wide derivative on every bench
                                     run, output ports compared at every clock edge;
                                     with VARIANT=lowpower, the low-power derivative
``make test-lockstep``               The lockstep on a planted fault: must fail
``make lockstep-netlist``            The same against the derivative's final
                                     netlist (LOCKSTEP_NETLIST), scan_out left out
``make unit-wide``                   The wide fold buffer's unit bench;
                                     ``test-unit-wide`` on the planted fault
``make VARIANT=wide check-lef-pins`` The derivative's abstract pins against release
                                     1.1's; ``test-lef-pins`` on a moved pin
``make wide-compare``                runs/wide_compare.rst from revision 2's and the
                                     wide derivative's sign-off runs
``make unit-lowpower``               The gated wrappers' unit bench, in two and four
                                     states; ``test-unit-lowpower`` on the planted fault
``make check-clock-slew``            Slew at every register, gate and macro clock pin
                                     of the final layout, both modes, every corner;
                                     ``test-clock-slew`` on a weak macro clock driver
``make lowpower-compare``            runs/lowpower_compare.rst from revision 2's and
                                     the low-power derivative's sign-off runs
``scripts/congestion_map.py``        Overflow of a global route by region, and its map
``make ECO=rev2 eco-picture``        doc/layout_rev2.png, the patch's cells and nets;
                                     with ECO=rev3, doc/layout_rev3.png
``make ECO=rev3 check-lef-pins``     The revision's abstract pins against those of the
                                     layout that it patches
``tb/unit/run.sh``                   Unit benches
``python3 model/gen_cases.py``       Regenerates tests/cases
==================================== ===============================================
