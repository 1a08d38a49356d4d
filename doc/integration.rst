MADELEINE-MIE Integration Notes
===============================

MADELEINE-MIE is delivered as a flat hard block, one per GPU memory
sub-partition, with its L2 port on the west edge, the cipher links on the north
edge, the metadata controller links on the south edge, and the configuration
bus, clocks, resets and scan on the east edge. The port behaviour is specified
in the MADELEINE-MIE Interface, and the sizes, budgets and reset lengths in the
MADELEINE-MIE Specification.


Clocks
------

``clk_core`` (889 ps) and ``clk_cfg`` (1,778 ps) must come from the same
divider, with every rising edge of ``clk_cfg`` aligned with every second rising
edge of ``clk_core``. The block has no synchronizers, and the paths between the
two clocks are timed as ordinary single-cycle paths. The two trees must
therefore arrive at the block's clock pins balanced to each other, and the
block balances its own two trees in the same way. The AXI4-Lite port is timed
against ``clk_cfg`` at the boundary, and every other functional port against
``clk_core``.

The SDC times each data port against the clock arrival at a register inside
the block, with a minimum input and output delay of 0 ps. The block's hold
repair leaves at least 5 ps of hold slack at FF on every input. On the
boundary ECO's database (run boundary-3), flat timing as sign-off times it
reads +6.00 ps on ``cph_pad_data[12]``, the worst input, and the worst
input of each interface is: L2 +13.71 ps, cipher +6.00 ps, metadata
+10.91 ps, AXI4-Lite +7.91 ps, resets +42.01 ps, scan +20.71 ps. A
neighbour whose launching clock arrives earlier than the block's registers,
or whose output changes sooner after the edge, must add that difference as
delay on its side. Through the FF model every port reads within 0.82 ps of
those figures (``make check-views``, run boundary-3).

The insertion delay from each clock pin to the block's sinks (registers and
SRAM clock pins, rising edge, midway between early and late) on the final
database, the boundary ECO's of run boundary-3, from ``make clock-report``,
is given below in ps. Scan shift gives the same figures. The top level
balances its tree to the mean, against which the port budgets count.

========== ======== ======= ======= ======= =======
clock      corner   min     mean    max     skew
========== ======== ======= ======= ======= =======
clk_core   SS       310.8   349.2   400.5   89.6
clk_core   FF       190.9   215.5   240.6   49.7
clk_cfg    SS       339.6   353.2   363.5   24.0
clk_cfg    FF       196.0   208.6   215.6   19.5
========== ======== ======= ======= ======= =======

The extremes of ``clk_core`` are a gated register of the counter cache and a
bit-slice register of the multiplier. The port registers lie within 29.6 ps
of their clock's mean at SS and 16.9 ps at FF. The ``clk_core`` entry buffer
of the boundary ECO moved every ``clk_core`` sink by about 7.6 ps (the
means of release 1.0 were 341.6 ps at SS and 207.8 ps at FF), so the two
clocks' means now differ by 4.0 ps at SS and 6.9 ps at FF, ``clk_core``
the earlier at SS and the later at FF.

In scan shift both clock pins are driven at 200 MHz from the tester.

The ``clk_core`` pin, on the east edge 9.9 um above the southeast corner,
drives only the entry buffer ``boundary_entry_clk_core12919``
(``BUFx12_ASAP7_75t_L``), 1.5 um from it, which drives the trunk to the
register tree's first buffer and to the root buffer of the main tree,
123 um west. The ``clk_cfg`` pin drives the first of its tree's balance
buffers (``BUFx4_ASAP7_75t_L``) 5.9 um from it. A top that times the block
through its Liberty models computes the driver of each clock into its pin
as a lumped load; with the entry buffer that differs from the flat block by
0.05 ps at SS and 0.31 ps at FF on ``clk_core``, and 0.09 and 0.20 ps on
``clk_cfg`` (run boundary-3). Release 1.0's pin, which drove 17.09 fF of
trunk itself, differed by 8.77 and 5.12 ps (run views-2).


Resets and power-up
-------------------

``rst_core_n`` and ``rst_cfg_n`` are synchronous to their own clocks and active
low. Each must be held low for at least its minimum length with its clock
running. The reasons are in the MADELEINE-MIE Specification, section Resets.

========================== =========================
reset                      minimum length
========================== =========================
``rst_core_n`` alone       16 ``clk_core`` cycles
``rst_cfg_n`` alone        8 ``clk_cfg`` cycles
both together (cold)       16 ``clk_core`` cycles
========================== =========================

Each reset pin is registered at the east edge and passed through a second
flop of its own clock, so the block enters and leaves reset two edges after
the pin.

A core reset and a configuration reset that overlap, as seen after these two
flops, make a cold reset. A cold reset loses every dirty counter, so sectors
written back under those counters no longer verify and older copies can. It is
applied only with the L2 slice's sectors and the metadata controller's
counters reset as well, as at power-up. A core reset or a configuration reset
meant to act alone must not overlap the other. The later of the two pins must
fall at least four ``clk_core`` cycles after the earlier one rises, which
covers both reset pipelines in either order.

Power-up is a cold reset, in this order:

1. start both clocks,
2. hold ``rst_core_n`` and ``rst_cfg_n`` low together for at least the cold
   reset minimum,
3. release both,
4. program the keys and enable the engine as described under Key programming.

After the release the block invalidates its counter cache without writing
anything back, which takes at least 256 ``clk_core`` cycles, and STATUS bit 4
stays set until this is done. The engine is not idle before then, so the key
writes of step 4 wait for it. The key registers have no reset, so the engine
must not be enabled before they are written.

A core reset alone, kept apart from any configuration reset as above, is a
warm reset. It writes every dirty counter back to the metadata controller and
keeps the accumulators and any open rekey, so the L2 slice and the metadata
controller may stay out of reset through it. Its sweep takes about 1,540
``clk_core`` cycles plus the wait for each write-back handshake, and
``l2_req_ready`` stays low until it ends. The L2 slice must then send again the
requests whose responses were lost, as the MADELEINE-MIE Interface, section L2
requests and responses, requires. A
configuration reset alone only returns the register file to its defaults and
disables the engine. The AXI4-Lite master must be reset with ``rst_cfg_n``,
because a transaction in progress gets no response.


Key programming
---------------

Software changes the key powers in this order:

1. write CONTROL = 0 to disable the engine,
2. read STATUS until bit 0 (idle) is 1,
3. write KEY_0_LO to KEY_3_HI with all byte strobes set,
4. write CONTROL = 1.

A key write made while the engine is enabled or busy is refused with SLVERR
and changes nothing. The key registers are write-only. CONFIG gives the number
of multiplier lanes (3 or 4), which sets the sustained rate of LANES / 4
sectors per cycle.


Scan
----

The block is fully scanned, with eight chains stitched in the layout. Chains 0
to 6 hold ``clk_core`` flops and chain 7 holds the ``clk_cfg`` flops, on
``scan_in[k]`` and ``scan_out[k]``. ``scan_en`` must be 1 in shift, where it
also opens every clock gate, and 0 in functional mode. Both clocks shift at
200 MHz. The shift mode's SDC gives ``scan_en`` up to 2.5 ns after the mean
``clk_core`` register arrival to change before the next tester edge, and
times that change for setup and hold at SS, TT and FF. The net is a
balanced tree of four levels built at placement (512 leaf buffers of 17 or
18 loads), and at SS the four-lane layout of release 2.1 meets the shift
mode's setup with 1,847 ps to spare. Releases 1.1 and 2.0 do not time the
change.


Floorplan and pins
------------------

The outline, its derivation and the macro placement are given in the
MADELEINE-MIE Specification, section Floorplan. The outline is frozen: the
die is 186.300 x 133.380 um with its origin at the lower left corner, and the
core lies 0.540 um inside it on every side.

The northeast corner holds an 18 x 18 um keep-out, from (168.300, 115.380)
to (186.300, 133.380) um, for the process and temperature monitor that the
top level places in every sub-partition: the keep-out is the top level's. The
block puts no rows, cells, or signal or clock wires there, and only its M8
and M9 straps cross it, so the top level may place the monitor and route to
it below M8. The abstract's obstructions leave the keep-out open on M1 to M7
and the Vt layers, and the views check tests that (runs views-2 and
boundary-3). The
abstract's outline is the whole rectangle, with no overlap shape, so the top
places the monitor there as a fixed instance.

=========== ====================================== ===================================
edge        ports                                  layer and extent
=========== ====================================== ===================================
west        ``l2_req_*``, ``l2_rsp_*``             M4, full height
north       ``cph_ctr_*``, ``cph_pad_*``           M5, west of the keep-out
south       ``mdc_rd_*``, ``mdc_fill_*``,          M5, full width
            ``mdc_wb_*``
east        ``s_axi_*``, ``clk_core``,             M4, below the keep-out
            ``clk_cfg``, resets, ``scan_*``
=========== ====================================== ===================================

The pins' layers and edges above are those of the abstract of run
boundary-3.
The block routes signals on M2 to M7, with cell pins on M1, and uses M8 and
M9 only for power; the floorplan check on the database of run boundary-3
found no signal wire below M2 or above M7. The abstract obstructs M1 to M9 over the whole outline apart
from the keep-out below M8, so the top routes over the block on no layer and
reaches it only at its pins.

Every switching pin reaches the cells on its net within 20 um, the bound
of the MADELEINE-MIE Specification, section Floorplan, so that a top's
lumped view of the pin holds (``scripts/check_pins.tcl``; farthest
19.8 um, ``mdc_wb_data[37]``, release 1.2, run repair-3). On the ECO
stage's database 34 pins reach further, up to 132.8 um (``clk_core``) and
91.2 um (``cph_ctr_ready``). The boundary ECO of release 1.2 added the
``clk_core`` entry buffer at its pin, moved 26 port cells to their pins
(three input buffers smaller than the SDC's driver took its size,
``BUFx4_ASAP7_75t_L``), and gave seven ``l2_req_slot`` pins a
``BUFx4_ASAP7_75t_L`` of their own, since their input buffers drive 33
loads each and stay among them. Tied outputs and unread
inputs (119 pins) have no switching net and are left out.


Power
-----

The block's supply pins are ``VDD`` and ``VSS``, 25 and 26 M9 straps of
1.6 um running north to south across the whole height, which the top-level
grid must contact along their length. Under them lies the block's own mesh
of M8 and M9 at 7.2 um, M7 straps at 21.6 um, M5 and M6 straps at 5.4 um and
the M1 and M2 rails; it is described in the MADELEINE-MIE Specification,
section Power.

Sign-off of run boundary-3 gives the block 74.20 mW at TT on the bench's
workload (5,727.8 ns), of which 49.10 mW is in the SRAMs' views, 5.11 mW
in the clock trees and 0.86 mW leakage. Its static IR drop, fed over all
its M9 straps, is 1.38% (9.67 mV) on ``VDD`` and 1.49% (10.4 mV) on
``VSS``, under the block's share of 2% on each rail. The IR-drop limit of
the chip is shared between the levels, because their drops add, so the
top-level grid must stay within what remains of the chip's limit after the
block's 2%.


Neighbours
----------

The neighbours must keep the rules of the MADELEINE-MIE Interface. In short:

- the L2 slice sends a partial write or evict of a slot only after its
  fill-verify, reuses a slot only after its evict has been answered without
  retry, sends a refused evict again later, and walks the region after a
  rekey response,
- while a rekey is open the L2 slice keeps room to walk the region, and after
  a core reset alone it sends again every fill-verify and evict that got no
  response, follows each fill-verify sent again with the partial writes of its
  slot taken after its first send (or one partial write of their sum), keeps a
  sector whose evict got none dirty, and walks a rekey left open, which
  software reads from REKEY_REGION and REKEY_MASK,
- the cipher pipeline returns exactly one pad for every counter block, dummy
  blocks included, in order, 8 to 24 cycles after the block was taken,
- the metadata controller answers every read with exactly one fill that holds
  every earlier write-back of that region, also across a core reset, and
  cancels its reads at a cold reset.

Responses and pads have no ready, so the L2 slice and the block must always take
them.


Building
--------

The repository builds from its own checkout and the installed tools. The
block builds into ``build/mie/`` and the four-lane derivative into
``build/mie_l4/``. The flow reruns a stage when the content of its inputs
changes.

``make signoff`` builds every stage to the ECO stage's database (release
1.0's), its report stage, the boundary ECO and its report stage, the hand-off
views and the clock report. It then runs the floorplan, slice, Vt and
scan-shift checks on both databases, the pin net check and the views check on
the boundary database, and the four-state check. Last come ``signoff run
signoff/mie.toml`` (release 1.0's configuration, on the ECO stage's database)
and ``signoff run signoff/mie_boundary.toml`` (on the boundary ECO's database,
with its ``[frozen]`` table against release 1.0's). The two configurations
share ``signoff/mie_block.toml``. From an empty build folder ``make signoff``
took 3 h 28 min in run ``release-2``: about two hours of stages to the ECO
stage, 25 minutes of boundary ECO, and about 20 to 25 minutes for each
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - target
     - content
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``,
       ``final``, ``eco``
     - the stages of the block's flow. The slew stage
       (``build/mie/route/slew.gds``) runs between ``final`` and ``eco``
       and repairs transitions over the limits on the routed database
   * - ``make report``
     - the ECO stage's timing, one corner a session
   * - ``make boundary``, ``boundary-report``
     - the boundary ECO and its timing
   * - ``make check-pins``
     - each switching pin within 20 um of its cells, on the boundary database
   * - ``make views``
     - the hand-off views (below)
   * - ``make clock-report``
     - insertion delay and skew by sink group, at SS and FF in both modes
   * - ``make check-views``
     - boundary timing through the LEF and Liberty views at a generated top,
       against the flat block
   * - ``make check-floorplan-as-built``
     - the floorplan check on ``build/mie/place/place.odb`` as it stands,
       without rebuilding it
   * - ``make check-pins-as-built``
     - the pin net check on the boundary database as it stands
   * - ``make model``
     - the Murphi models, outside CI, about 3 minutes
   * - ``make reset-proof``
     - outside CI, about 45 minutes: Yosys's equivalence flow (``formal/``)
       on the RTL with ``tests/faults/request_valid_no_reset.patch`` against
       the clean RTL, which must prove them equal at four lanes and fail on
       the request valid flop at three

``ECO_DRY_RUN=1`` stops the ECO stage's script before routing.
``scripts/ir_trial.tcl`` compares trial power grids on a placed database. It
is not a sign-off check, and its use is given in its header. The boundary
ECO's settings, the pin net bound and the entry buffer, are kept in
``flow/boundary.mk``, so that a change to them reruns that stage alone.

``make test``, which CI runs, took 23 min 14 s in a clean clone of ee558c5
with an empty HOME beside one scratch OpenROAD session, 21 min 1 s at adb2400
with nothing else running, 30 min 2 s at 68e6169, and 28 min 41 s at 520705d
beside the derivative's detailed routing. The derivative's placement takes
about 1,240 s of that beside the other parts (852 s alone), so CI is above its
20-minute aim. Before the derivative joined it, ``make test`` took
12 min 50 s at d35983e.

The derivative's targets are ``make l4-synth``, ``l4-floorplan``,
``l4-place``, ``l4-cts``, ``l4-route``, ``l4-final``, ``l4-eco``, ``l4-drc``,
``l4-views``, ``l4-clock-report``, ``l4-check-views``, ``l4-place-checks`` and
``l4-database-checks DATABASE=STAGE/NAME`` (the floorplan, lane band, slice,
Vt, scan shift and pin net checks), and ``l4-ir-trial``, the static drop of
the placed database at four thirds of the block's sign-off instance powers,
from ``IR_SOURCE``, against 2%. ``make l4-signoff`` builds every stage to the
final database and its views, runs the project's checks and the views check
on them and the four-state check, and then ``signoff run
signoff/mie_l4.toml``. From an empty build folder it took 3 h 46 min in run
``release-4``, of which 69 minutes were detailed routing at 14 threads and
72 minutes the ECO stage. ``make signoff`` is unchanged and builds release
1.1 alone. It was last run from empty in run ``release-2``.

The repository is laid out as follows:

==================== ==========================================================
folder               content
==================== ==========================================================
``rtl/``             the RTL, one module per file
``sim/``             the project's models of the two SRAM macros
``tb/``              the self-checking testbench
``model/``           the bit-exact Python reference model, with its
                     known-answer files in ``tests/cases/``
``tests/faults/``    the sign-off faults: RTL patches and scripts that damage a
                     copied database
``protocol/``        the Murphi models of the counter cache protocol and
                     pipelines
``formal/``          the equivalence proof of a fault patch against the clean
                     RTL (``make reset-proof``)
``constraints/``     SDC for the ``func`` and ``shift`` modes
``flow/``            ORFS synthesis settings and the team's OpenROAD stages,
                     and in ``flow/l4/`` the four-lane derivative's settings,
                     its own scripts and links to the block's
``scripts/``         the project's own checks and the layout pictures
``signoff/``         the block's two sign-off configurations and the
                     derivative's, their shared parts, the locked limits and
                     the pending list
``doc/``             the specification, interface, integration notes, releases
                     and the design review table
``runs/``            the run table and the records of runs that decided
                     something
==================== ==========================================================


Hand-off views
--------------

``make views`` builds the views from the boundary ECO's database
(``build/mie/boundary/boundary.odb``), and ``make signoff`` builds them too.
None is committed. Each timing model comes from a session with one corner
loaded.

====================== ====================================== ==================================================
view                   path under ``build/mie/views/``        content
====================== ====================================== ==================================================
GDS                    ``mie.gds``                            final layout, as the boundary ECO streamed it
LEF                    ``mie.lef``                            abstract: pins, supply straps, obstructions open
                                                              below M8 over the keep-out
Liberty, SS            ``mie_ss.lib``                         timing model for setup: checks and latest
                                                              clock-to-output, derated as the SDC
Liberty, FF            ``mie_ff.lib``                         timing model for hold: checks and earliest
                                                              clock-to-output, derated as the SDC
netlist                ``mie.v``                              routed Verilog with scan and clock gates, without
                                                              fill, taps and decap
SPEF                   ``mie.spef``                           parasitics of the routed database
SDC                    ``mie_func.sdc``, ``mie_shift.sdc``    the constraints of each mode
bit-slice report       ``mie_slices.rpt``                     every scripted register's group, bit, site, final
                                                              location and distance
====================== ====================================== ==================================================

The GDS is the boundary ECO's stream, copied. ``flow/scripts/views.tcl``
writes the LEF abstract, the netlist and the SPEF in a session with the
layout loaded, and each Liberty model in sessions at its own corner (SS or
FF). ``flow/scripts/slices_view.tcl`` writes the slicing report in the layout
session, and the SDC files are copies of ``constraints/``.

The run records are in ``runs/``. Beside the views, the folder keeps what
the models were made from: ``mie_ss_raw.lib`` and ``mie_ff_raw.lib`` as
OpenSTA's ``write_timing_model`` wrote them, the SDC copies they were
written under, and ``mie_ss_input_slews.sdc`` and ``mie_ff_input_slews.sdc``
with the input transition at each pin.

How to use the timing models:

- Setup through ``mie_ss.lib`` and hold through ``mie_ff.lib``. The SS
  model's clock-to-output arcs are the latest paths and the FF model's the
  earliest, so setup at FF or hold at SS through them is not the block's.
- The arcs already hold the SDC's on-chip-variation derates (5% on cells
  and nets, 10% on the SRAMs' cells), so the top sets its derates to 1.0 on
  the ``mie`` cell.
- The arcs were found at the transition that the SDC's driver
  (``BUFx4_ASAP7_75t_L``) gives each pin into the load behind it,
  ``mie_ss_input_slews.sdc`` and ``mie_ff_input_slews.sdc``: on
  ``clk_core``, which drives only the entry buffer, 12.9 ps rising at SS
  and 7.0 ps at FF (views of run boundary-3). The scalar check arcs do not follow another transition.
- The models are of the func mode, with ``scan_en`` held at 0. Shift-mode
  timing has no model.
- Each model's clock pins carry ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs without derates. OpenSTA uses them only with
  ideal clocks; the top propagates its clocks.

What the views were checked against (run boundary-3, ``make
check-views``): a generated top that puts every signal pin of the abstract
on a top port, read with the LEF and each model in its own session, the mode
SDC's budgets and drivers at the top, setup at SS and hold at FF, against
sign-off's timing of the flat block for the same 1,081 timed ports. Every
port is within the check's 5 ps: the largest difference is 2.14 ps at SS
(``mdc_rd_addr[27]``, an output 18.7 um from its cell, models optimistic)
and 1.13 ps at FF, and only that port differs by more than 2 ps. The
clock pin terms are those given under Clocks. On release 1.0's views the
largest difference was 9.83 ps at SS and 6.94 ps at FF (run views-2), from
the ``clk_core`` pin's trunk and the pins with the longest nets to their
first or last cell, which the boundary ECO shortened. The check tests that
the abstract leaves the keep-out open below M8. Not checked: shift mode,
TT, setup at FF and hold at SS, the netlist and SPEF at a top, the pins'
geometry, and a top with a clock tree of its own.

What the boundary ECO changed against release 1.0's database, from the
sign-off frozen check of run boundary-3: 2 cells added (the entry buffer
and one hold buffer), none removed, 4 resized (the moved input buffers), 57
moved (the port cells) and 168 nets routed again. Kept unchanged and
checked: the logic (only buffers and sizes differ), the ports, the pins'
shapes, their order on each edge, and the outline.

The kit's Liberty views of both SRAM macros are typical-only. The block times
them with a 10% derate, so every figure that rests on an SRAM is an estimate:
the paths through the SRAMs in the timing models and reports, their
clock-pin timing, the power (49.10 mW of the 74.17 mW are the SRAMs' views)
and the IR drop that this power causes.


Four-lane derivative (release 2.0)
----------------------------------

The four-lane derivative, level ``mie_l4``, is the block's RTL with
``MIE_LANES`` = 4 (``design_l4.json``), built by ``flow/l4/flow.mk`` into
``build/mie_l4/``. Its ports, port names, pin layers and edges, clocks,
modes, SDC, resets, scan plan, keep-out size and supply grid are the
block's, and everything above holds for it except what this section gives.
It is described in the MADELEINE-MIE Specification, section Four-lane
derivative. Every figure here is from run ``release-4`` (commit cf786ef,
built from an empty build folder and signed off with the release bars),
whose final database is the drc stage's, ``build/mie_l4/drc/drc.odb``, in
the outline of the specification's rule, 193.860 x 138.780 um. The
derivative's first outline, 193.104 x 138.240 um (run ``release-3``), is
not released.

Differences from release 1.1 that an integrator sees:

========================== ============================== ==============================
item                       release 1.1 (``mie``)          release 2.0 (``mie_l4``)
========================== ============================== ==============================
lanes (``CONFIG``)         3                              4
sustained rate             750 sectors per 1,000 cycles   1,000 sectors per 1,000 cycles
die                        186.300 x 133.380 um           193.860 x 138.780 um
core                       185.220 x 132.300 um           192.780 x 137.700 um
keep-out (northeast)       (168.300, 115.380) to          (175.860, 120.780) to
                           (186.300, 133.380)             (193.860, 138.780)
``clk_core`` pin           east, 9.9 um above the corner  east, 22.0 um above the corner
``VDD`` / ``VSS`` straps   25 / 26 on M9                  26 / 27 on M9
cells (final)              55,025                         61,356
power, bench workload      74.20 mW                       75.28 mW
static IR drop             1.38% / 1.49%                  1.19% / 1.14%
farthest pin reach         19.8 um                        7.3 um
boundary                   boundary ECO after routing     built in from placement on
views folder               ``build/mie/views/``           ``build/mie_l4/views/``
========================== ============================== ==============================

A partial write lands earlier with no gearbox, and the latencies of the
MADELEINE-MIE Specification are otherwise unchanged. Software reads the lane
count from ``CONFIG``; the key programming sequence is the same.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 193.860 x 138.780 um with its origin at the lower left corner,
and the core lies 0.540 um inside it on every side, 510 rows of 3,570
sites. The 18 x 18 um keep-out is at the northeast corner, from (175.860,
120.780) to (193.860, 138.780) um, open below M8 in the abstract as in the
block (the views check of run ``release-4`` tests that). The pins sit at
other positions than release 1.1's, so a top that reuses the block's pin
plan must take the positions from ``build/mie_l4/views/mie.lef``. From that
abstract (pin centres):

=========== ========================================= ===== ==================================
edge        ports                                     layer pin centres
=========== ========================================= ===== ==================================
west        483 ``l2_req_*``, ``l2_rsp_*``            M4    y 0.972 to 137.964 um
north       259 ``cph_ctr_*``, ``cph_pad_*``          M5    x 0.780 to 174.828 um
south       334 ``mdc_rd_*``, ``mdc_fill_*``,         M5    x 142.284 to 193.068 um
            ``mdc_wb_*``
east        127: 106 ``s_axi_*``, ``clk_core``,       M4    y 0.780 to 119.724 um
            ``clk_cfg``, 2 resets, 17 scan pins
=========== ========================================= ===== ==================================

Each 64-bit word of ``l2_req_data`` has its pins in the band of the lane
that multiplies it, a quarter of the die's height (34.695 um) each, since
each lane lies at the height of its word:

====== ======================= ===========================
word   lane band (y, um)       ``l2_req_data`` pins (y, um)
====== ======================= ===========================
0      0.0 to 34.7             4.908 to 34.668
1      34.7 to 69.4            37.740 to 69.324
2      69.4 to 104.1           69.996 to 104.076
3      104.1 to 138.8          104.172 to 137.964
====== ======================= ===========================

On the east edge ``clk_core`` is at y = 21.996 um, ``clk_cfg`` at 85.740,
``rst_core_n`` at 86.700, ``rst_cfg_n`` at 99.660, ``scan_en`` at 115.500,
``scan_in[0..7]`` at 1.164 to 1.836 and ``scan_out[0..7]`` between 108.108
and 108.876 um (``scan_out[6]`` lowest, ``scan_out[4]`` highest). Every
switching pin reaches the cells of its net within 7.3 um
(``l2_req_data[204]``), under the 20 um bound of the MADELEINE-MIE
Specification, section Floorplan (``scripts/check_pins.tcl``, 1,084
switching ports). The port cells are placed at their pins from global
placement on, so no boundary ECO follows.

Clocks
~~~~~~

The ``clk_core`` pin drives only the entry buffer
``boundary_entry_clk_core8842`` (``BUFx12_ASAP7_75t_L``), 1.4 um from it,
which drives two loads: a delay buffer of the tree, ``delaybuf_40_clk_core``,
whose lower left corner is at (188.5, 25.4) um, and the root buffer of the
main tree, ``clkbuf_0_clk_core``, at (110.5, 68.0) um. The clock tree
stage puts it in after the six SRAM clock pins have their own clock
buffers, so the SRAMs stay on the main tree. The ``clk_cfg`` pin drives the
first of its tree's balance buffers (``BUFx4_ASAP7_75t_L``) 5.5 um from it.

Insertion delay from each clock pin to the sinks (registers and SRAM clock
pins, rising edge, midway between early and late), from ``make
l4-clock-report`` on the final database of run ``release-4``, in ps:

========== ======== ======= ======= ======= =======
clock      corner   min     mean    max     skew
========== ======== ======= ======= ======= =======
clk_core   SS       307.7   347.9   384.5   76.8
clk_core   FF       192.3   216.5   240.2   47.9
clk_cfg    SS       318.9   331.2   347.1   28.1
clk_cfg    FF       190.0   197.3   207.1   17.0
========== ======== ======= ======= ======= =======

The two clocks' means differ by 16.6 ps at SS and 19.2 ps at FF in
sign-off's mean arrivals, ``clk_core`` the later at both (1.9 and 9.1 ps
in the first outline); the cause in the tree is not found. The ``clk_core``
port registers lie within 35.8 ps of their clock's mean at SS and 21.7 ps
at FF, the ``clk_cfg`` port registers within 15.9 ps and 9.7 ps (sign-off,
against 44.45 ps and 88.9 ps). The top balances each tree to its mean,
against which the port budgets count, as for the block; the clocks are
timed together, so the top sees the 16.6 ps between the means on paths
between them.

Pin terms: a top that times the block through its Liberty models computes
the driver of each clock into its pin as a lumped load. That differs from
the flat block by 0.05 ps at SS and 0.31 ps at FF on ``clk_core``, and by
0.08 ps and 0.20 ps on ``clk_cfg`` (views check of run ``release-4``). The
models' arcs were found at an input transition on ``clk_core`` of 12.9 ps
rising at SS and 7.0 ps at FF (``mie_ss_input_slews.sdc``,
``mie_ff_input_slews.sdc``).

Port timing
~~~~~~~~~~~

The SDC and its budgets are the block's. Hold at FF on the inputs, flat
timing as sign-off times it on the final database of run ``release-4``
(``build/mie_l4/views_check/flat_FF.tsv``), worst input of each interface:
L2 +12.78 ps (``l2_req_slot[5]``), cipher +4.88 ps (``cph_pad_valid``),
metadata +7.31 ps (``mdc_wb_ready``), AXI4-Lite +14.65 ps
(``s_axi_awaddr[4]``), resets +11.09 ps (``rst_cfg_n``) and scan +6.53 ps
(``scan_in[2]``). The cipher input is under the 5 ps that the hold repair
aims at: a cipher unit whose ``cph_pad_valid`` changes sooner after the
edge than its budget assumes has 4.88 ps to give. A neighbour whose
launching clock arrives earlier than the block's registers, or whose output
changes sooner after the edge, adds that difference on its side. Setup and
hold of the whole design at sign-off: +12.75 ps setup at SS, +0.35 ps hold
at SS (``scan_in[2]`` to a slice register's scan input) and +2.96 ps hold
at FF.

The views check (``make l4-check-views``) compared 1,081 timed ports of
the derivative's models with the flat block: the largest difference is
1.06 ps at SS (``l2_rsp_tag[4]``) and 0.66 ps at FF
(``l2_req_addr[13]``), with no port over 2 ps and none over the 5 ps
tolerance. It does not check shift mode, TT, setup at FF, hold at SS, the
netlist and SPEF at a top or the pins' geometry, as for the block.

Power and IR drop
~~~~~~~~~~~~~~~~~

The supply pins are ``VDD`` (26) and ``VSS`` (27) M9 straps of 1.6 um
running north to south from y = 0.531 to 138.249 um, which the top-level
grid contacts along their length; the grid below them is the block's, with
its M5 straps 0.72 um east of the block's so that both accumulator SRAM
columns take two straps of each net.

Sign-off of run ``release-4`` gives 75.28 mW at TT on the bench's workload
(5,731.4 ns), of which 49.11 mW is in the SRAMs' views, 5.38 mW in the
clock trees and 0.86 mW leakage. The static IR drop, fed over all the M9
straps, is 1.19% (8.32 mV) on ``VDD`` and 1.14% (8.0 mV) on ``VSS``, under
the block's 2% share of the chip's limit on each rail. The bench measured
1,000 sectors per 1,000 cycles in every run, but its workload is nearly
as long at three lanes (5,727.8 ns) as at four, so it does not hold the
lanes busy at full rate throughout and its power is not the full-rate
power. The full-rate figure is an estimate: the IR trial of run
``l4-route-2`` put every instance at four thirds of its power in the
block's sign-off on the placed database and gave 1.48% on ``VDD`` and 1.52%
on ``VSS``, still under 2%; in the first outline (run ``l4-place-1``) that
scaling gave 98.93 mW in all. A top that budgets the derivative's supply at
full rate takes about 99 mW, with the caveat below that 49 mW of it rests
on typical-only SRAM views.

Views
~~~~~

``make l4-views`` writes the same set of views as the block's, from the
derivative's final database, into ``build/mie_l4/views/``: ``mie.gds``,
``mie.lef``, ``mie_ss.lib``, ``mie_ff.lib`` (derates folded in, as for the
block), ``mie.v``, ``mie.spef``, ``mie_func.sdc``, ``mie_shift.sdc`` and
``mie_slices.rpt``. ``make l4-signoff`` rebuilds every stage from committed
files, the views, the project's checks and the derivative's sign-off run.
None of the views is committed. The SRAM views are typical-only, so the
paths through the SRAMs, their clock-pin timing, the power and the IR drop
are estimates, as for the block.
