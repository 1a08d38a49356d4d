Mutant survivors
================

``signoff run signoff/mie.toml --only mutants`` at the default draw first left
two survivors on the three-lane RTL, both answered by new testbench cases:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - test that now catches it
   * - 20
     - ``u_ctr_cache.sweep_index[0]`` inverted in the warm sweep's bank-0
       write enable, so a bank-0 entry stays valid one step longer
     - ``test=reset_core``: core resets 1 to 3 cycles after a warm-sweep
       write-back handshake, in each bank; the interface allows a repeated
       write-back only for a reset on the handshake edge itself
   * - 21
     - ``u_finalize.head_select[28]`` stuck at 0 for the exhausted status
     - ``test=rekey``: 32 exhausted refusals in a row, one on every pad
       queue entry

The default draw then had no survivor. The draws of ``--seed 1`` and
``--seed 2`` were also run. Three of their survivors were answered by cases in
``test=reset_core`` (a fill owed past the end of the warm sweep, with a
2,400-cycle fill latency; a rekey-opening evict as the first request after a
core reset).

Three more changed the edge at which the counter clear is applied, and no test
could tell them from the design because the interface document did not tie the
clear to a port edge. The MADELEINE-MIE Interface, section Registers, now gives
the edge at which each event is counted, relative to its transfer at the ports,
and applies the clear at the ``clk_core`` edge that follows the ``clk_cfg``
edge of the COMMAND write's AW and W handshake. An event counted at that edge
is lost, and one counted at the next edge is kept. ``test=regs`` now ends with
a case written from that rule. It places an op 3 request, a stray pad and a
stray fill so that each is counted at one edge from one before the handshake to
three after it, then a fill-verify response on the clear edge and on the next,
and reads the counters back after each clear. Before the sign-off runs the case
was seen to fail on copies of the RTL with the clear applied at both edges of
the pulse, at the second edge only, and one ``clk_cfg`` cycle late.

The three draws were then run again on the frozen RTL with the new bench:

.. code-block:: text

   signoff run signoff/mie.toml --only mutants -j 2 --out build/clear/so_mut
   signoff run signoff/mie.toml --only mutants -j 2 --seed 1 --out build/clear/so_mut_s1
   signoff run signoff/mie.toml --only mutants -j 2 --seed 2 --out build/clear/so_mut_s2

Each ended with ``PASS  mutants      2 of 2 items passed``.

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
   * - default
     - 30 of 30 caught
     - 20 of 20 caught
   * - seed 1
     - 28 of 30 caught, 1 set aside
     - 19 of 20 caught, 1 set aside
   * - seed 2
     - 29 of 30 caught, 1 proved equivalent
     - 18 of 20 caught

The clear mutants are now caught by ``test=regs``:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - first failing line
   * - seed 1, 100
     - ``clear_seen`` stuck at 0 in ``~clear_seen``, so the clear is applied
       at both ``clk_core`` edges of the pulse
     - ``events counted at clear handshake + 2: COUNTER_6 reads 0, expected 1``
   * - seed 2, 25
     - ``clear_seen`` inverted, so the clear is applied at the second edge
       only
     - ``events counted at clear handshake + 2: COUNTER_6 reads 0, expected 1``
   * - seed 2, 92
     - ``clear_flag`` logic changed so that the clear lands one ``clk_cfg``
       cycle later
     - ``events counted at clear handshake + 2: COUNTER_6 reads 0, expected 1``,
       and the same at handshake + 3

Seed 1, 90 (the status gate of pad queue entry 5 without its reset term) was
set aside by the command's rule in this run and redrawn. These survivors
remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports catches it
   * - seed 1, 14
     - accumulator bank 1 read enable stuck at 1
     - extra reads are never used; read data is used only after a read
       the design requests anyway
   * - seed 1, 20
     - lane-2 multiplier stage valid not reset
     - the valid only opens clock gates of data registers that every request
       reloads
   * - seed 1, 107
     - counter 0 gate enable ``~&count`` stuck at 0
     - shows only at saturation, after 2^32 events
   * - seed 2, 0
     - counter 7 increment bit 23 stuck at 0
     - needs 2^23 dropped pads, beyond the bench's time budget
   * - seed 2, 90
     - gearbox ``stage1_start_q`` stuck at 1
     - keeps a clock gate open; power only

Seed 2, 104 (``entry_retry[k] & head_select[k]`` stuck at 0 in the head's
retry select) survived the seed 2 draw above, and all ten runs of the bench as
it was before the clear case. A retry response from the affected pad queue
entry would show it, but no run placed a retry on every entry, as 32 exhausted
refusals in a row do for mutant 21. ``test=rekey`` now has such a case. It
opens a rekey while the L2 slice holds its walk back, then sends 32 evicts of
two regions whose minors are all at 15, so that 32 retry refusals in a row
take every pad queue entry in turn. The scoreboard checks pass, rekey, retry
and tag of every response, and the counters and rekey registers are read back.
After the walk the slice sends the 32 evicts again, and each region opens a
rekey that its own evicts close. Before the sign-off runs the case was seen to
fail on a copy of the RTL with the retry select of one chosen entry stuck at
0, run once for each of the 32 entries, with exactly one response of the new
case wrong each time.

.. code-block:: text

   signoff run signoff/mie.toml --only design,bench -j 2 --out build/mut104/so_bench
   signoff run signoff/mie.toml --only mutants --seed 2 -j 2 --out build/mut104/so_mut_s2
   signoff run signoff/mie.toml --only mutants -j 2 --out build/mut104/so_mut

The bench run ended with ``PASS  bench        14 of 14 items passed``, with
every run ending in ``BENCH PASS`` and all ten taking about 6 s. Both mutant
runs ended with ``PASS  mutants      2 of 2 items passed``. Seed 2, 104 is now
caught by ``test=rekey``, whose first failing line is

.. code-block:: text

   ERROR edge 3095: response mismatch for evict of slot 507 sector b4b4d399fb (accepted edge 3027, block 80000000000000000000000000000000): got op 1 slot 507 pass 1 rekey 0 retry 0 tag 49f4ea3b29b233a3, expected pass 0 rekey 0 retry 1 tag 0000000000000000

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
   * - default
     - 30 of 30 caught
     - 20 of 20 caught
   * - seed 2
     - 29 of 30 caught, 1 proved equivalent
     - 19 of 20 caught

The remaining seed 2 survivors are 0 and 90, listed above. The seed 1 draw was
not run again with this case.

The clear case does not place retries, misses, write-backs, evict responses or
an exhausted refusal on the edges around the clear, so the rows of COUNTER_2
to COUNTER_5 and of the sticky error are checked only by the bounds that the
other runs apply.
