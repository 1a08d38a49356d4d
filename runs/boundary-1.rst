Boundary ECO, first try on eco-4 (boundary-1)
=============================================

``make boundary`` on the ECO stage's database of eco-4 (the build that
release 1.0 signed off), with the boundary pass of ``flow/scripts/eco.tcl``
as first written: the ``clk_core`` entry buffer (``BUFx12_ASAP7_75t_L``) at
the pin, the 57 signal ports that reached further than 20 um with their
port cell moved to the pin, and every net that the pass routed again on the
route stage's layers (clock nets on M4 to M7). The stage then ran the ECO
stage's setup pass at SS and its hold pass at FF, and ``make boundary-report
views check-views`` followed. Its database was not kept: it decided the
trunk's layers of boundary-2.

From the tool's lines::

    boundary: clk_core entry buffer boundary_entry_clk_core12919 (BUFx12_ASAP7_75t_L) drives boundary_entry_clk_core12876, the pin net reached 123.4 um
    boundary: 57 port cells moved to their pins, 0 buffers added, bound 20 um
    boundary: after legalization the farthest reach is 19.8 um, at cph_ctr_block[51]
    eco: 116 nets to route again
    eco: 66 nets of the new cells' neighbors to route again
    eco: setup pass, worst slack -2.07 ps, margin 3 ps
    worst slack max 5.40
    eco: hold pass, worst slack 3.16 ps, margin 5 ps
    worst slack min 5.04
    report: ss setup 2.83 ps, hold 19.44 ps
    report: ff setup 170.36 ps, hold 5.09 ps
    check_pins: PASS, every switching port reaches its cells within 20 um
    check_views: 1201 ports, 1081 compared, tolerance 5.0 ps, 0 failures

The three sessions took 555, 574 and 522 s. The views check passed at both
corners: the largest difference was 2.14 ps at SS (``mdc_rd_addr[27]``,
an output 18.7 um from its cell, under the bound) and 1.13 ps at FF, and
the ``clk_core`` pin term fell from 8.77 to 0.05 ps at SS and from 5.12 to
0.32 ps at FF.

The clock was the cost. The router took the new trunk, from the entry
buffer to the root buffer 123 um west and to the register tree's first
buffer, in 49 wire pieces (2 on M2, 14 on M3, 22 on M4, 11 on M5) and 53
vias, where the route stage's trunk had 8 pieces and 11 vias. At SS the root
buffer's input came at 68.36 ps with a 115.95 ps transition, against
39.17 ps and 89.20 ps on eco-4, while the register tree's first buffer
moved less (its output from 62.41 to 77.11 ps). So the main tree moved
18 ps later against the register tree:

- the setup slack of the counter bank's write data, launched from the main
  tree and captured at an SRAM on the register tree, fell from +21.02 to
  +5.37 ps (``u_ctr_cache.u_ctr_ram1.u_macro/wd_in[76]``);
- the mean register arrival of ``clk_core`` rose from 341.6 to 373.2 ps at
  SS and from 207.8 to 236.2 ps at FF, while ``clk_cfg`` stayed at 353.2
  and 208.6 ps, so the two trees, balanced to within 1 ps at FF, parted by
  28 ps.

The worst setup path was ``cph_ctr_ready`` to the clock gate of the counter
block buffer: its port buffer, now at the pin, drives the 91 um that the
top's driver drove before (28.2 fF, 191 ps transition). The setup pass
repaired it with one resized cell.

What changed for boundary-2: clock nets that the boundary pass routes again
use M6 and M7 (``boundary_routing_layers`` in ``flow/scripts/boundary.tcl``).
A trial of that change on this database was stopped twice by the machine's
memory limit, beside the detailed route of rebuild-2, and gave no result;
the change ran as boundary-2 on rebuild-2's database, which equals eco-4's.
