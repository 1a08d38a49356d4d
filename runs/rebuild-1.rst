Every stage from a clean clone (rebuild-1)
==========================================

``make eco report`` in a clean clone of commit 7fc4ded, in a build folder of
its own that started empty, beside other runs and at a lower priority. Its
stages are those of release 1.0 (commit 698b1f3 changed only the views, the
views check and documents). Each stage's result was compared with the one in
the build folder that the eco-4 figures and release 1.0 come from, which
had been built by ``make signoff``'s stages at commits c516f74 and b225e4b
with the ECO stage's hold pass run by hand (``runs/eco-4.rst``).

============================== ========== ==============================================
stage                          time (s)   against the build of eco-4
============================== ========== ==============================================
synthesis                      146        netlist equal once the checkout's path is
                                          taken out of the net names
floorplan                      79         (compared at placement)
placement                      555        placed DEF equal, path taken out
clock tree                     44         (compared at global route)
clock tree repair              1,501
global route                   221        worst setup +0.12 ps, hold +9.80 ps, as before
detailed route                 6,265      final DEF equal, path taken out; the final
final                          126        report's slacks equal (setup -19.37 ps at SS)
ECO setup pass                 887        DEF equal, path taken out; +18.02 ps
ECO hold pass                  917        DEF equal, path taken out; GDS equal by
                                          geometric XOR
report stage                   not timed  every line equal: setup +18.14 ps at SS,
                                          hold +5.21 ps at FF
============================== ========== ==============================================

The whole run took 180 min 41 s. DEFs were compared without their header
lines, after the checkout's path was replaced in both. The two GDS files
differ in their bytes, and KLayout's ``strmcmp`` lists paths on layer 20/0
in one and not the other, but ``strmxor`` found no difference in geometry
(``strmxor -n=8 -p=50``, 112 s). Detailed routing took 6,265 s here
against 5,456 s in route-8, with other runs on the machine.

So the eco-4 database, which release 1.0 signed off, is what ``make`` builds
from committed files, although its ECO stage's hold pass was run by hand the
first time.

The checkout's path is in the names of 948 nets: yosys names the result of
the function ``slice_product`` in ``rtl/mie_gf_mul.v`` after its file and
line, and the flow hands yosys absolute paths. A checkout elsewhere
therefore builds the same layout under other names for those nets, and the
GDS, DEF, netlist and SPEF differ in those names. This is open.
