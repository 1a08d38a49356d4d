Every stage with the sources named relative to the root (rebuild-2)
===================================================================

``make eco report`` in a clean clone of commit d14c145, in a build folder
of its own that started empty, with synthesis changed so that no net name
holds the checkout's folder: ``flow/config.mk`` gives ``VERILOG_FILES`` by
the names of ``design.json``, relative to the project's root, and
``flow/flow.mk`` runs ORFS's synthesis from the root (``make -f
$FLOW_HOME/Makefile``) in place of ``make -C $FLOW_HOME``. Before, yosys
named the result of the function ``slice_product`` in
``rtl/mie_gf_mul.v`` after the absolute file name, so 948 nets of the
multiplier carried the checkout's path
(``slice_product$func$/work/main/rtl/mie_gf_mul.v:65$10514...``); now
they read ``slice_product$func$rtl/mie_gf_mul.v:65$10514...``. The clone's
ECO stage ran the ``eco.tcl`` of the boundary ECO, whose setup and hold
passes are those of release 1.0 (its changes add the boundary pass and the
folder and name settings).

Each result was compared with the build of eco-4, which release 1.0 signed
off, once ``$func$/work/main/rtl/`` was mapped to ``$func$rtl/`` in the old
names. DEFs were compared without their four header lines.

============================== ========== ==============================================
stage                          time (s)   against the build of eco-4
============================== ========== ==============================================
synthesis                      86         netlist equal once the old names are mapped
floorplan                      41         (compared at placement)
placement                      307        placed DEF equal (180,235 lines)
clock tree                     25         (compared at detailed route)
clock tree repair              909
global route                   128
detailed route                 4,290      final DEF equal (1,368,839 lines)
final                          73
ECO setup pass                 534        DEF equal (1,368,785 lines)
ECO hold pass                  568        DEF equal (1,368,971 lines); GDS equal by
                                          geometric XOR
report stage                   not timed  every line equal but OpenROAD's own [INFO]
                                          lines: setup +18.14 ps at SS, hold +5.21 ps
                                          at FF
============================== ========== ==============================================

The run took 6,943 s. The detailed route was held for about 13 minutes
(SIGSTOP) while a session of the boundary ECO needed the machine's memory,
so its time includes that pause. KLayout's ``strmxor -n=2 -p=50`` on the
two ECO GDS files printed ``No differences found`` (310 s). Neither the
netlist nor the ECO stage's DEF and SPEF holds the build's or the
checkout's folder anywhere (searched for ``/work/``, ``/var/cache`` and the
clone's folder name).

So the change keeps the layout: the databases that ``make`` builds are
eco-4's, and no name in the netlist, DEF or SPEF holds the folder of the
checkout that built them.
