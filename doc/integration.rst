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
repair leaves at least 5 ps of hold slack at FF on every input, and sign-off
of run eco-4 read +6.4 ps on ``cph_pad_data[12]`` and ``l2_req_op[0]``. A
neighbour whose launching clock arrives earlier than the block's registers,
or whose output changes sooner after the edge, must add that difference as
delay on its side. Through the FF model the worst inputs read 1.44 ps
(cipher) and 2.21 ps (L2) of hold slack, up to 6.94 ps less than the flat
block gives them, and the outputs up to 6.79 ps more (run views-2), mostly by
the ``clk_core`` pin term below: a top that judges output hold through the
model must take 5.12 ps off each ``clk_core`` output's hold slack.

The insertion delay from each clock pin to the block's sinks (registers and
SRAM clock pins, rising edge, midway between early and late) on the final
database of run eco-4, from ``make clock-report``, is given below in ps. Scan
shift gives the same figures. The top level balances its tree to the mean,
against which the port budgets count.

========== ======== ======= ======= ======= =======
clock      corner   min     mean    max     skew
========== ======== ======= ======= ======= =======
clk_core   SS       303.1   341.6   392.8   89.7
clk_core   FF       183.2   207.8   233.1   49.9
clk_cfg    SS       339.6   353.3   363.5   24.0
clk_cfg    FF       196.0   208.6   215.8   19.7
========== ======== ======= ======= ======= =======

The extremes of ``clk_core`` are a bit-slice register of the multiplier and a
gated register of the counter cache. The port registers lie within 29.6 ps
of their clock's mean at SS and 16.8 ps at FF.

In scan shift both clock pins are driven at 200 MHz from the tester.

The ``clk_core`` pin, on the east edge 9.9 um above the southeast corner, drives
17.09 fF of wire to the register tree's first buffer (18.7 um away) and the
root buffer of the main tree (123.3 um away); the ``clk_cfg`` pin drives
1.15 fF. A top that times the block through its Liberty models computes the
driver of ``clk_core`` into that capacitance as a lump, and then sees the
block's ``clk_core`` registers 8.77 ps later at SS and 5.12 ps later at FF
than the flat block does (run views-2). ``clk_cfg`` differs by under 0.2 ps.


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

A core reset alone is a warm reset. It writes every dirty counter back to the
metadata controller and keeps the accumulators and any open rekey, so the L2
slice and the metadata controller may stay out of reset through it. Its sweep
takes about 1,540 ``clk_core`` cycles plus the wait for each write-back
handshake, and ``l2_req_ready`` stays low until it ends. The L2 slice must then
send again the requests whose responses were lost, as the MADELEINE-MIE
Interface, section L2 requests and responses, requires. A
configuration reset alone only returns the register file to its defaults and
disables the engine. The AXI4-Lite master must be reset with ``rst_cfg_n``,
because a transaction in progress is lost without a response.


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
200 MHz.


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
and the Vt layers, and the views check tests that (run views-2). The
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

The pins' layers and edges above are those of the abstract of run eco-4.
The block routes signals on M2 to M7, with cell pins on M1, and uses M8 and
M9 only for power; the sign-off run of eco-4 found no signal wire below M2
or above M7. The abstract obstructs M1 to M9 over the whole outline apart
from the keep-out below M8, so the top routes over the block on no layer and
reaches it only at its pins.


Power
-----

The block's supply pins are ``VDD`` and ``VSS``, 25 and 26 M9 straps of
1.6 um running north to south across the whole height, which the top-level
grid must contact along their length. Under them lies the block's own mesh
of M8 and M9 at 7.2 um, M7 straps at 21.6 um, M5 and M6 straps at 5.4 um and
the M1 and M2 rails; it is described in the MADELEINE-MIE Specification,
section Power.

Sign-off of run eco-4 gives the block 74.17 mW at TT on the bench's
workload (5,727.8 ns), of which 49.10 mW is in the SRAMs' views, 5.10 mW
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
  a core reset it sends again every fill-verify and evict that got no
  response, keeps a sector whose evict got none dirty, and walks a rekey left
  open, which software reads from REKEY_REGION and REKEY_MASK,
- the cipher pipeline returns exactly one pad for every counter block, dummy
  blocks included, in order, 8 to 24 cycles after the block was taken,
- the metadata controller answers every read with exactly one fill that holds
  every earlier write-back of that region, also across a core reset, and
  cancels its reads at a cold reset.

Responses and pads have no ready, so the L2 slice and the block must always take
them.


Hand-off views
--------------

``make views`` builds the views from the ECO stage's database
(``build/mie/eco/eco.odb``), and ``make signoff`` builds them too. None is
committed. Each timing model comes from a session with one corner loaded.

====================== ====================================== ==================================================
view                   path under ``build/mie/views/``        content
====================== ====================================== ==================================================
GDS                    ``mie.gds``                            final layout, as the ECO stage streamed it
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
  (``BUFx4_ASAP7_75t_L``) gives each pin, 65.0 ps on ``clk_core`` at SS and
  30.4 ps at FF. The scalar check arcs do not follow another transition.
- The models are of the func mode, with ``scan_en`` held at 0. Shift-mode
  timing has no model.
- Each model's clock pins carry ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs without derates. OpenSTA uses them only with
  ideal clocks; the top propagates its clocks.

What the views were checked against (run views-2, ``make check-views``): a
generated top that puts every signal pin of the abstract on a top port, read
with the LEF and each model in its own session, the mode SDC's budgets and
drivers at the top, setup at SS and hold at FF, against sign-off's timing of
the flat block for the same 1,081 timed ports. The largest difference is
9.83 ps at SS and 6.94 ps at FF. Every difference over 2 ps at FF, and all
but 25 at SS, is the ``clk_core`` pin term given under Clocks; the other 25
are the pins with the longest nets to their first or last cell (up to
5.79 ps, pessimistic on inputs and up to 2.78 ps optimistic on outputs). The
check tests that the abstract leaves the keep-out open below M8. Not
checked: shift mode, TT, setup at FF and hold at SS, the netlist and SPEF at
a top, the pins' geometry, and a top with a clock tree of its own.

The kit's Liberty views of both SRAM macros are typical-only. The block times
them with a 10% derate, so every figure that rests on an SRAM is an estimate:
the paths through the SRAMs in the timing models and reports, their
clock-pin timing, the power (49.10 mW of the 74.17 mW are the SRAMs' views)
and the IR drop that this power causes.
