l4-release-inputs: release 1.1 beside the four-lane derivative
===============================================================

The derivative adds files beside release 1.1 (commit 8038686) and changes
three kinds of shared file. This record shows what of release 1.1's inputs
changed and that its netlist and its configurations' items did not.

Stage and configuration inputs
------------------------------

At commit 261871a, the diff against 8038686 over every input of release
1.1's stages and configurations (RTL, design file, flow settings, stage rules
and scripts, SDC, simulation models, the two configurations, the limits, the
testbench and its cases) shows the define's default alone::

    $ git diff --stat 8038686 HEAD -- rtl design.json flow/config.mk flow/flow.mk flow/route.mk \
        flow/boundary.mk flow/scripts constraints sim signoff/mie.toml signoff/mie_boundary.toml \
        signoff/mie.limits.toml tb tests/cases
     rtl/mie.v | 8 +++++++-
     1 file changed, 7 insertions(+), 1 deletion(-)

``rtl/mie.v`` now takes ``LANES`` from ``MIE_LANES``, which it defines as 3
unless the design file defines it. Release 1.1's synthesis, run again from
this RTL into an empty folder, gives a netlist equal byte for byte to
release-2's::

    542640bb16855291aa9a8396823243aa8857b79a0d01c0f53e999338ed326adf  (this commit)
    542640bb16855291aa9a8396823243aa8857b79a0d01c0f53e999338ed326adf  (release-2)

Every later stage hashes the content of its inputs, so none of them reruns on
release 1.1's build.

Shared sign-off settings
------------------------

``signoff/mie_block.toml`` held the settings both levels share together with
the block's outline goals and the faults that damage ``build/mie/``. The
shared part moved to ``signoff/mie_shared.toml``, which ``mie_block.toml``
now includes, so ``signoff/mie.toml`` and ``signoff/mie_boundary.toml`` are
unchanged. ``signoff run signoff/mie_boundary.toml -j 4`` on release 1.1's
build after the split gave SIGNOFF PASS with 31 checks passed and the same
figures as release-2. Its 283 items against release-2's 282 differ only where
the lock changed:

==================== ========================================== ==========================================
item                 release-2                                  after the split
==================== ========================================== ==========================================
lock:files           0 of 1 locked files are missing or changed 0 of 8 locked files are missing or changed
lock:pending         (none)                                     0 pending rows are not on the locked list
==================== ========================================== ==========================================

The locked files now include the derivative's limits and the testbench with
its pending list. Every other item has the same name, verdict and text,
paths of the run folder aside, and the same eight faults were planted and
caught. ``signoff/mie.toml`` on release 1.0's database, run the same way,
gave SIGNOFF PASS with 30 checks passed and release 1.0's figures, and its
278 items against release-2's 277 differ in the same two lock items alone,
with the same seven faults caught.

Shared check scripts
--------------------

The project's checks gained a setting each, whose default is release 1.1's
behaviour, and a line that names what they checked: the four-state check
(``XCHECK_DESIGN``, default ``design.json``), the pin net check
(``MIE_PIN_CLOCKS``, default 1), the scan shift, floorplan, slice, Vt and
views checks. The fault scripts of the placed database take ``FAULT_BUILD``,
default ``build/mie``. Run on release 1.1's build before and after the
change (four-state, slices and Vt on the placed and ECO databases, floorplan
on both, pin nets on the boundary database, scan shift on both, views check
at SS and FF), every check gave the same verdict and the same lines but the
new one, and the views check's tables were equal byte for byte. These are
checks, not stage inputs, so no database, view or GDS of release 1.1 depends
on them.

The project's ``Makefile`` gained the ``l4-TARGET`` targets and the
derivative's two parts of ``make test``. Its other targets and their recipes
are unchanged, and the derivative's stages read ``flow/flow.mk`` and
``flow/route.mk`` as they stand (``flow/l4/flow.mk``).
