l4-route-1: the four-lane derivative routed, repaired and signed off
====================================================================

The clock tree database of ``l4-place-1`` taken through detailed routing,
the final stage, the ECO stage (setup at SS, hold at FF), the views and the
project's checks, then ``signoff run signoff/mie_l4.toml --record`` in both
modes (``make l4-signoff``).

Detailed routing
----------------

The first try routed with the block's 64 passes at 14 threads. The four
optimization passes went as in the block (route-8), but the passes on the
guides' tiles that followed ran on one thread and stopped improving::

    pass   violations   elapsed
    0      12,160       00:15:21
    1      1,454        00:26:44
    2      889          00:17:56
    3      76           00:11:57
    4      39           00:19:42
    5      9            00:11:59
    6      7            00:07:01
    7      7            00:06:54

The seven left lay around (83, 61) um, between the lane output slice columns
and the finalize stage's gated clocks, on clock nets that carry the tree's
double-spacing rule::

    violation type: Metal Spacing
        srcs: net:_009012_ net:clknet_0_u_finalize.g_entry\[0\].alloc_clk
        bbox = (83.7490, 61.6000) - (83.7550, 61.6320) on Layer M6
    violation type: Short
        srcs: net:_003773_ net:clknet_1_0__leaf_u_finalize.g_entry\[18\].alloc_clk
        bbox = (83.7670, 57.5460) - (83.8670, 57.5640) on Layer M2

At 7 minutes a pass, the remaining 56 passes could have taken six hours, so
the run was stopped after pass 7. The block's ECO stage had met the same
pattern on route-6, where a new call of the router with the clock nets'
non-default rule off cleared what the route stage's later passes could not.
The derivative's route stage now stops after pass 4 (``flow/l4/routing.mk``,
an input of the route and ECO stages alone), and the ECO stage's router calls
clear the rest. The second try repeated the first pass for pass and ended
with 39 violations in 5,098 s::

    route: 39 router violations, 0 antenna nets
    route: 160532 instances

ECO stage
---------

The setup pass started from -4.14 ps at SS on the final stage's extraction,
repaired 16 cells, took the non-default rule off 415 nets and called the
router on the repaired nets and the 39 markers::

    eco: setup pass, worst slack -4.14 ps, margin 3 ps
    eco: 60553 cells locked for legalization, 16 new or resized
    eco: non-default rule taken off 415 nets
    pass 0: 174   pass 1: 24   pass 2: 23   pass 3: 3   pass 4: 3
    eco: 3 router violations left, the router runs again

Two more router calls left the same three markers, the two M3 spacings and
the M2 short of the first try. The setup pass took 2,232 s. The hold pass
started from +2.91 ps at FF, added 2 cells and routed 4 nets again, and its
router call cleared the three markers (572 s)::

    eco: hold pass, worst slack 2.91 ps, margin 5 ps
    eco: 60569 cells locked for legalization, 2 new or resized
    eco: 0 router violations
    report: ss setup 7.41 ps, hold 2.72 ps
    report: ff setup 175.81 ps, hold 5.13 ps

The counter-bank write data, the block's tightest path before its ECO
(-19.16 ps in route-8), had +1.79 ps (``u_ctr_ram0``) and +13.81 ps
(``u_ctr_ram1``) at SS on the final stage's extraction, and +20.09 and
+13.79 ps after the ECO stage, with the macros on their own clock buffers
behind the entry buffer. The worst setup path ends at
``u_ctr_cache.miss_state[1]`` (+7.41 ps).

The drc stage, written for the markers that the setup pass left, found none
in the hold pass's report and kept the ECO stage's database.

Checks and first sign-off
-------------------------

On that database (``make l4-signoff``) the views were written and every
project check passed::

    check_floorplan: all passed
    check_lanes: PASS, 4 lanes in their bands (key power tolerance 5 um)
    check_slices: 4 lane output groups on build/mie_l4/drc/drc.odb
    check_vt: PASS, SLVT is 0.07% of cells, limit 32%
    SCAN PASS 8 chains, 2502 shift cycles
    check_pins: 1084 switching ports, 2 supply pins and 119 tied or unread ports left out; farthest reach 6.3 um at l2_req_addr[3]
    check_views: 0 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 1.11 ps, mdc_wb_data[114])   (SS)
    check_views: 0 ports differ by more than 2 ps, 0 once their clock's term is taken off (largest 0.66 ps, l2_req_addr[10])   (FF)
    xcheck: design_l4.json, 4 lanes
    XCHECK PASS 12 control outputs known in all 915 cycles after reset

The clock report at SS in func mode::

    clk_core: 8538 sinks, insertion delay min 292.9 mean 332.8 max 374.6 ps, skew 81.7 ps
      sram       10    352.3    359.7    367.8
      slice     768    326.8    345.4    370.2
      port     1272    292.9    332.4    374.6
      gated    6454    299.9    331.3    363.2
    clk_cfg: 337 sinks, insertion delay min 319.0 mean 330.7 max 346.4 ps, skew 27.4 ps

``signoff run signoff/mie_l4.toml --record`` failed two checks of 31::

    FAIL  electrical   11 of 13 items passed, 192 s
            fail slew/func/SS: 23 pins over; worst u_finalize.g_entry[27].u_alloc_gate.u_icg/SE 0.3287 ns (at most 0.32)
    FAIL  faults       8 of 9 items passed, 587 s
            fail request_valid_no_reset: the command exited with 0 and did not print 'XCHECK FAIL l2_req_ready unknown'
    SIGNOFF FAIL mie_l4 (not signed off): 27 passed; failed: electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

The 23 pins are every load of one scan enable net, ``net8804``, 68 loads and
72.6 fF driven by ``place8832`` (``BUFx5``) among the finalize stage's
clock gates at x = 83 to 100 um. The clock tree and global route stages
repair transitions on estimated wires, and the ECO stage repairs timing
only, so the routed wire went unrepaired. The drc stage now takes each
buffer that drives a pin over the limit at SS two sizes up and routes its
nets again (second sign-off below).

The fault ``request_valid_no_reset`` came over from the block, where the
three-lane gearbox keeps the request register's unknown valid past reset.
At four lanes ``make l4-xcheck`` passes on the patched copy. By reasoning,
the flop loads the known ``l2_req_valid`` on the first clock of the reset
and nothing at four lanes holds its old value, so no control output turns
unknown. It stays in the configuration as a listed miss
(``signoff/pending``), and the four-lane branch's own fault is caught.

Figures of the first sign-off: setup +7.41 ps, hold +2.72 ps (at SS, +5.13 ps
at FF), 61,339 placed cells and 9,546.0 um2, 51.64% utilization, 75.04 mW,
static IR drop 1.21%, clock skew 81.7 ps, port skew 41.8 ps. DRC ran on 56
of the die's 280 windows. The figures went to ``runs/signoff.csv``.

Second sign-off
---------------

The drc stage with its slew step (commit e9d6837) resized the one driver and routed its two nets again in
915 s::

    drc: slew round 0, 23 pins over the limit at SS
    drc: place8832 from BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    drc: slew round 1, 0 pins over the limit at SS
    drc: 1 cells moved, 2 nets to route again
    drc: 0 router violations

The views, the clock report and every project check were made again on its
database and passed with the same figures as above (farthest pin 6.3 um,
views check 1.11 ps at SS and 0.66 ps at FF, clock skew 82.4 ps at SS).
``signoff run signoff/mie_l4.toml --record`` then gave::

    PASS  electrical   13 of 13 items passed, 217 s
    PASS  slack        36 of 36 items passed, 219 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  drc          3 of 3 items passed, 1210 s
    OPEN  faults       8 of 9 items passed, 662 s
    SIGNOFF OPEN mie_l4 (not signed off): 28 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels, record

==================== ============= ==============
figure               first         second
==================== ============= ==============
setup (ps)           +7.41         +7.86
hold (ps)            +2.72         +5.13
pins over 320 ps     23            0
placed cells         61,339        61,339
cell area (um2)      9,546.0       9,546.1
power (mW)           75.04         75.04
static IR drop       1.21%         1.21%
clock skew (ps)      81.7          82.4
verdict              FAIL          OPEN (faults)
==================== ============= ==============

The figures were recorded in ``runs/signoff.csv``. Not run on this
database: ``--release``, and a clean rebuild from an empty folder.

