MADELEINE-MIE Design Review
===========================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it (area and pins against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the design's
own hazards) and recomputing its budgets. Only faults that could be shown with
a failing case are listed. The plan was then fixed. The
tag algebra, the one-deep bypass, the partial-write latency, the pad queue
size, the port budgets, the paths between the clocks, the pins per edge, the
accumulator loop, the counter read-bump-write cycle, the SLVT share, the layer
use and the IR approach were checked and found sound.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 28 9 32 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Once one sector's minor counter wraps, the region moves to a new major,
       and a later fill-verify of any other sector of the region is checked
       against counters it was never tagged with. A major counter that wraps
       would repeat a counter block and reuse a pad.
     - serious
     - Rekey register with the old counters and a mask of the sectors still
       under them, ``l2_rsp_rekey`` asking the L2 slice to walk the region, a
       retry for a second wrap while one is open, and a refusal with a sticky
       error when the major is at all ones.
     - ``make model`` (rekey walk, retry, no deadlock), ``+test=rekey``
   * - R2
     - A fill misses while a younger evict hits on the other bank and sends
       its counter block first, so the fill's pad queue entry is paired with
       the evict's pad.
     - serious
     - A miss cancels every younger lookup already issued, which is made
       again after the miss.
     - ``make model`` (``protocol/ctr_pipeline.m``), ``+test=directed``
       (miss followed by a hit on the other bank)
   * - R3
     - A configuration reset with no AXI traffic leaves the control
       register's clock gate closed, so the enable bit stays 1.
     - serious
     - The enable of every clock gate includes its domain's reset.
     - gate-level runs of ``signoff`` from random starts, the four-state
       Icarus script, ``+test=reset_cfg`` (reset with no AXI traffic, then no
       request may be taken)
   * - R4
     - A core reset alone invalidates dirty counters, so the next fill-verify
       fails and the next evict reuses a pad. A fill requested before the
       reset answers the first miss after it.
     - serious
     - A cold reset needs both resets. A core reset alone is a warm reset
       whose sweep writes every dirty entry back, and fills and pads that
       arrive during the sweep, or fills that do not match the open miss,
       are dropped and counted.
     - ``+test=reset_core`` (dirty entries, then a core reset, every
       write-back checked, then fill-verify)
   * - R5
     - The six macros and their channels do not fit across the mid-height
       line of the drawn outline.
     - serious
     - Accumulators in two columns of two, an x budget across the
       mid-height line, and a new outline (R7).
     - ``scripts/check_floorplan.tcl``, the placement records in ``runs/``
       and the layout picture of the placed design
   * - R6
     - The metadata controller serves a read before an earlier write-back of
       the same region, returning a stale minor and reusing a pad.
     - moderate
     - The interface requires a read to return the data of every earlier
       ``mdc_wb`` handshake for that region, and the read of a miss follows
       its victim's write-back.
     - ``make model`` (controller that obeys exactly that rule), the
       testbench's controller model in ``+test=miss``
   * - R7
     - The standard cell estimate of 5,500 um2 is low. Scan flops and
       multiplier gates alone need about 5,300 um2, so the drawn outline
       would start near 54%.
     - moderate
     - Estimate raised to 7,100 um2, outline about 183 x 131 um, fixed at
       RTL freeze from the first synthesis.
     - the lane-count trial in ``runs/`` (49,590 cells synthesized, outline
       186.300 x 133.380 um at 46.0%), outline derived in the MADELEINE-MIE
       Specification
   * - R8
     - With the pad queue full, a fill in the request register blocks a
       partial write that was already taken, far beyond 8 cycles.
     - moderate
     - ``l2_req_ready`` is high only while two pad queue entries are free,
       and it drops for every opcode.
     - ``+test=miss`` (long miss with the pad queue filling); the landing
       is checked by order at the ports, with an evict of the slot at every
       distance from 1 to 8 cycles after a partial write, because the landing
       cycle itself is not visible at the ports
   * - R9
     - A counter clear sent as a toggle is applied or not by a configuration
       reset, depending on how many clears came before.
     - minor
     - A clear is a one-cycle ``clk_cfg`` pulse that the core takes at its
       first edge.
     - ``+test=reset_cfg`` (reset after one and after two clears, counters
       keep their values)
   * - R10
     - Utilization counted over the core less the keep-out (45.3%) disagrees
       with the sign-off figure (46%).
     - minor
     - Utilization is counted as sign-off counts it, over the whole core.
     - ``scripts/check_floorplan.tcl`` (46.09% at the floorplan). The
       sign-off placement check, run on the cts-5 clock-tree database,
       counts 51.57% by the same rule once the tree and repair cells are in,
       51.88% on the routed database of run route-6 (full sign-off run on
       the route stage's database), 51.89% on the ECO database of run
       eco-2, and 52.05% on the ECO database of run eco-4 (the full sign-off
       run that passed). Its figure for the starting netlist has not been
       taken
   * - R11
     - P names both the lane sum and the pad.
     - minor
     - The lane sum is L.
     - the specification and the reference model use L and P

The following cases were found in a second reading of the plan and are fixed
as shown.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A refused evict at the head of the pad queue meets a pad that cannot
       wait. An entry released without a pad would be paired with a later
       pad, or a result would leave more than 6 cycles after its pad.
     - serious
     - Every refused evict sends a dummy counter block and its pad is
       discarded, so every entry is released by exactly one pad, in order.
     - ``+test=rekey`` (retries between real evicts at the minimum pad
       latency), the testbench's pad-order assertion
   * - S2
     - A refused evict is sent again after its slot was filled with another
       sector, and gets a wrong tag.
     - serious
     - The interface forbids reusing a slot until its evict has been
       answered without retry.
     - testbench assertion that the L2 model keeps the rule,
       ``+test=rekey``
   * - S3
     - A fill requested before a core reset is taken as the answer to a
       different miss after it, because the fill carries only the region tag.
     - serious
     - An outstanding-read flag is kept through a core reset, and the sweep
       ends only once that fill has arrived and been dropped. A cold reset
       requires the controller to cancel its reads.
     - ``+test=reset_core`` (fill delayed across the reset)
   * - S4
     - A core reset loses partial writes that were already taken while the
       accumulators are kept, so a later evict emits a valid-looking tag for
       old data.
     - serious
     - Requests already in the hash path finish their accumulator writes
       during a core reset, and the minimum reset length covers the drain.
     - ``+test=reset_core`` (partial writes taken in the cycles before the
       reset, then an evict)
   * - S5
     - A core reset during the cold sweep writes power-up SRAM contents to
       metadata memory.
     - serious
     - The cold flag is set when both resets are low in one ``clk_core``
       cycle and cleared only when a sweep completes, and no entry is
       written back while it is set.
     - ``+test=reset_cold`` (core reset during the cold sweep, no
       ``mdc_wb`` allowed)
   * - S6
     - A core reset during a rekey leaves the sectors still in the mask
       unverifiable.
     - serious
     - The rekey register is kept through a core reset alone, and its region
       and mask are readable in the register file.
     - ``+test=reset_core`` (reset during a rekey walk, then the walk
       completes and every fill passes)

The message model of the counter cache protocol (MADELEINE-MIE
Specification, section Protocol models) found two more cases, both in what
the L2 slice must do.

.. list-table:: Cases found by the protocol models
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An evict bumps a minor from 0 to 1 and a core reset loses its
       response. The L2 slice drops the sector and fills it back, and the
       fill-verify uses minor 1 while memory holds the tag made under
       minor 0. A lost response with rekey = 1 leaves the rekey open with no
       walk, so every other wrap is retried.
     - serious
     - After a core reset alone the slice sends again every fill-verify and
       evict that got no response and keeps those sectors dirty. It walks a
       rekey left open, whose region and mask software reads from
       REKEY_REGION and REKEY_MASK.
     - ``make model`` (``protocol/ctr_messages.m``), ``+test=reset_core``
       (the responses of an evict and of an evict that opens a rekey lost in
       a core reset, the evict sent again, then the walk and a fill-verify
       of the sector that must pass)
   * - M2
     - The rekey of region B is open, both L2 slots hold sectors of region A
       at minor 15, and every evict of them is retried. No slot is left to
       fill and evict the masked sector of B, so the rekey never closes.
     - serious
     - While a rekey is open the slice keeps room to walk the masked sectors
       and never fills every slot with sectors whose evicts are retried.
     - ``make model`` (``protocol/ctr_messages.m``), ``+test=rekey`` (a walk
       through four slots while evicts of other regions are retried, which
       must end)

Four-lane derivative
--------------------

The plan for the four-lane derivative (level ``mie_l4``) was read in the same
way against the requirements, the released block and the locked limits: for
failures in ordinary operation, at limits and mode changes, and against the
budgets. The lane feed at four lanes, the one-deep bypass at one sector each
cycle, the partial-write and verify latencies, the bench's lane count through
``CONFIG``, the rate and lane goals, the outline's rows and sites, the slicing
script at four lanes, the static IR estimate, queue sizing and scan at four
lanes were found sound.

.. list-table:: Findings on the four-lane derivative plan
   :header-rows: 1
   :widths: 5 28 9 32 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - An entry buffer on the ``clk_core`` pin ahead of the clock tree
       hides the six macro clock pins behind its output net. The tree stage
       finds no macro pin on the port's net, builds no macro clock buffer,
       and leaves the SRAMs on a tree of their own, far ahead of their loop
       registers, on the counter-bank write data that was the block's
       tightest path.
     - serious
     - The entry buffer goes in inside the clock tree stage, after the macro
       clock pins have their own buffers, and the stage stops unless all six
       do. Port cells stand at their pins from placement on.
     - The clock tree log and clock report of the derivative (run
       ``l4-place-1``), the counter-bank write-data slack of its first full
       pass and the pin net check on its final database (run ``l4-route-1``)
   * - D2
     - The shared sign-off settings held the block's outline goals and the
       faults that damage ``build/mie/``. Included by the derivative, they
       fail its goals and plant faults in the block's database. Left out,
       structure and macros fail for want of the allowed ports and the SRAM
       models.
     - serious
     - The settings both levels share stand in ``signoff/mie_shared.toml``.
       Outline goals and the faults that name a build folder are each
       level's own (``signoff/mie_block.toml``, ``signoff/mie_l4.toml``).
     - ``signoff run signoff/mie_l4.toml`` with its goals and faults on
       ``build/mie_l4/`` (run ``l4-route-1``), and the block's boundary
       configuration after the split against release 1.1's items (run
       ``l4-release-inputs``)
   * - D3
     - Comparing only the block's netlist and placed database misses a
       change to a later shared stage, such as a second entry buffer in
       series with the boundary ECO's.
     - serious
     - Every step that only the derivative takes is a new file or a setting
       whose default is the block's. Its stages run the block's stage rules
       and scripts with its own build folder, outline and script folder.
     - The diff against release 1.1 and the comparison of its synthesis
       netlist (run ``l4-release-inputs``)
   * - D4
     - The four-state check read ``design.json`` with no define, so on the
       derivative it simulated three lanes and passed whatever the four-lane
       RTL did, and its planted fault was only ever caught at three lanes.
     - serious
     - Each of the project's checks takes the derivative's design file or
       outline and prints the lane count or outline it checked. A fault in
       the four-lane branch is caught by the four-state check at four lanes.
     - ``make l4-xcheck`` (``xcheck: design_l4.json, 4 lanes``) in CI, and
       the fault ``four_lane_gear_busy_undriven`` of
       ``signoff/mie_l4.toml``, which the three-lane check does not catch
   * - D5
     - The testbench is locked and an extra bench does not count at a
       release, so a coverage gap or surviving mutant at four lanes could
       not be answered before the release.
     - serious
     - The released testbench was run on the four-lane RTL before it was
       locked. A survivor found later gets a better test in a new bench file.
     - ``signoff run signoff/mie_l4.toml --only lock,design,bench,coverage,mutants``
       in CI (``make l4-function``)
   * - D6
     - The outline was fixed from the lane count trial's synthesis, not the
       frozen four-lane synthesis. The frozen RTL gives 12,177.6 um2 of
       cells, taps and macros, 26,473 um2 of core at 46% and 509.3 rows at
       aspect 1.4, so the rule gives 510 rows of 3,570 sites (193.860 x
       138.780 um, 45.88%), where the outline held 508 rows of 3,556
       (193.104 x 138.240 um, 46.24%).
     - serious
     - The die-area goal is 26,903.2 to 26,904.6 um2 for 193.860 x
       138.780 um, and the derivative is laid out again in that outline,
       its macro positions, keep-out and word pin bands derived from it.
     - The floorplan check on the derivative's placed database in the new
       outline (run ``l4-route-2``), and release 2.0 built from an empty
       build folder in that outline (run ``release-4``): the floorplan check
       on the final database and the die-area, width and height goals of
       ``signoff run --release`` pass (26,904 um2, 193.86 x 138.78 um)
   * - D7
     - The block's fault ``request_valid_no_reset`` was carried into the
       derivative's faults. At four lanes ``request_take`` is tied to 1, so
       the flop's old value never reaches its next state and the fault is no
       defect there: no check can catch it, and the release fails on it.
     - serious
     - A formal proof that the patched four-lane RTL equals the clean one,
       which fails at three lanes on the same patch. With it, the derivative
       does not plant this fault (the block keeps it), and plants
       ``rekey_state_no_reset``, a reset fault that is a defect at four
       lanes, in its place.
     - ``make reset-proof`` (run ``reset-proof-1``), and ``make l4-xcheck``
       failing on a copy with ``rekey_state_no_reset`` (same record); the
       sign-off faults check with the new fault set, 9 of 9 caught, on the
       placed database of run ``l4-route-2`` (recorded there)


Later changes to the architecture get the same review, and their findings are
added here.
