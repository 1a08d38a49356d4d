MADELEINE-MIE Interface
=======================

MADELEINE-MIE keeps a 64-bit tag for every 32-byte sector that one GPU memory
sub-partition moves between its L2 slice and memory. The L2 slice sends each
sector to the block when it is filled from memory, when part of it is written,
and when it is evicted. The block asks the cipher pipeline for a pad per fill
and evict, keeps its counters in a cache backed by the metadata controller, and
is configured over AXI4-Lite. The tag function, the counter rules and the
internal timing are given in the MADELEINE-MIE Specification.

Edge n of a request is the ``clk_core`` rising edge n cycles after its
handshake, which is edge 0. Cycle n lies between edges n and n + 1.


Ports
-----

The clock column gives the clock on which a port is timed in functional mode.

================== ===== ===== ======== ===========================================
port               dir   width clock    meaning
================== ===== ===== ======== ===========================================
``clk_core``       in    1              core clock, 889 ps
``clk_cfg``        in    1              configuration clock, 1,778 ps, rising
                                        edges aligned with every second
                                        ``clk_core`` rising edge
``rst_core_n``     in    1     clk_core core reset, synchronous, active low
``rst_cfg_n``      in    1     clk_cfg  configuration reset, synchronous, active
                                        low
``l2_req_valid``   in    1     clk_core request offered
``l2_req_ready``   out   1     clk_core a valid request is taken at the next edge
``l2_req_op``      in    2     clk_core 0 fill-verify, 1 partial write, 2 evict,
                                        3 invalid
``l2_req_slot``    in    9     clk_core L2 sector slot
``l2_req_addr``    in    40    clk_core sector address
``l2_req_data``    in    256   clk_core word i in bits 64i+63 to 64i, sector data
                                        (fill-verify) or old XOR new data
                                        (partial write)
``l2_req_mask``    in    32    clk_core byte mask of a partial write, bit b
                                        covers data bits 8b+7 to 8b
``l2_req_tag``     in    64    clk_core tag fetched from memory with the sector
                                        (fill-verify)
``l2_rsp_valid``   out   1     clk_core response, no ready
``l2_rsp_op``      out   1     clk_core 0 fill-verify, 1 evict
``l2_rsp_slot``    out   9     clk_core slot of the request
``l2_rsp_pass``    out   1     clk_core tag matched (fill-verify) or tag valid
                                        (evict)
``l2_rsp_rekey``   out   1     clk_core the evict started a rekey of its region
``l2_rsp_retry``   out   1     clk_core the evict was refused because a rekey is
                                        open
``l2_rsp_tag``     out   64    clk_core tag of an evict with pass = 1, otherwise
                                        zero
``cph_ctr_valid``  out   1     clk_core counter block offered
``cph_ctr_ready``  in    1     clk_core an offered block is taken at the next edge
``cph_ctr_block``  out   128   clk_core counter block
``cph_pad_valid``  in    1     clk_core pad returned, no ready
``cph_pad_data``   in    128   clk_core bits 63:0 are the pad P, bits 127:64 are
                                        ignored
``mdc_rd_valid``   out   1     clk_core region read requested after a miss
``mdc_rd_ready``   in    1     clk_core read taken
``mdc_rd_addr``    out   36    clk_core region address, sector address bits 39:4
``mdc_fill_valid`` in    1     clk_core fill offered
``mdc_fill_ready`` out   1     clk_core fill taken
``mdc_fill_data``  in    128   clk_core counter cache entry of the region read
``mdc_wb_valid``   out   1     clk_core write-back offered
``mdc_wb_ready``   in    1     clk_core write-back taken
``mdc_wb_addr``    out   36    clk_core region address of the entry
``mdc_wb_data``    out   128   clk_core counter cache entry
``s_axi_awvalid``  in    1     clk_cfg  write address valid
``s_axi_awready``  out   1     clk_cfg  write address ready
``s_axi_awaddr``   in    12    clk_cfg  write byte address
``s_axi_wvalid``   in    1     clk_cfg  write data valid
``s_axi_wready``   out   1     clk_cfg  write data ready
``s_axi_wdata``    in    32    clk_cfg  write data
``s_axi_wstrb``    in    4     clk_cfg  write byte strobes
``s_axi_bvalid``   out   1     clk_cfg  write response valid
``s_axi_bready``   in    1     clk_cfg  write response ready
``s_axi_bresp``    out   2     clk_cfg  0 OKAY, 2 SLVERR
``s_axi_arvalid``  in    1     clk_cfg  read address valid
``s_axi_arready``  out   1     clk_cfg  read address ready
``s_axi_araddr``   in    12    clk_cfg  read byte address
``s_axi_rvalid``   out   1     clk_cfg  read data valid
``s_axi_rready``   in    1     clk_cfg  read data ready
``s_axi_rdata``    out   32    clk_cfg  read data
``s_axi_rresp``    out   2     clk_cfg  always 0 (OKAY)
``scan_en``        in    1              scan enable, test enable of every clock
                                        gate, 0 in functional mode
``scan_in``        in    8              scan chain inputs
``scan_out``       out   8              scan chain outputs
================== ===== ===== ======== ===========================================

Scan chains are stitched in the layout, so in the RTL ``scan_in`` is unread and
``scan_out`` is tied to zero. Chains 0 to 6 hold ``clk_core`` flops and chain 7
holds the ``clk_cfg`` flops.


Handshakes
----------

A transfer on a link with a ready takes place at a rising edge of its clock at
which valid and ready are both high. The sender keeps valid high and the
payload unchanged from the cycle in which it raises valid until the transfer,
and never waits for ready before raising valid. The block's ready outputs
(``l2_req_ready``, ``mdc_fill_ready``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``) are driven from flops, with no combinational path from any
input. ``l2_rsp`` and ``cph_pad`` have no ready, and their receiver must take
every transfer.

The block's valid and ready outputs are low in each cycle in which the reset
of their domain is low. ``core_rst_n`` and ``cfg_rst_n`` are the reset
inputs delayed by two edges of their own clock (MADELEINE-MIE Specification,
section Resets). An input sampled at an edge meets the logic in reset when the
domain's reset was low in the cycle before that edge, so no transfer is ever
taken by logic in reset. Lowering a valid output in reset is the only case in
which the block drops a valid without a transfer, and a neighbour must then
treat the transfer as never offered.


L2 requests and responses
-------------------------

== ============== ====================== ============================================== ========
op name           fields used            effect                                         response
== ============== ====================== ============================================== ========
0  fill-verify    slot, addr, data, tag  slot accumulator set to the hash of the data,   yes
                                         tag checked against counters and pad
1  partial write  slot, data, mask       hash of the masked delta XORed into the slot   no
                                         accumulator
2  evict          slot, addr             tag made from the accumulator, counters and    yes
                                         pad, accumulator unchanged
3  invalid        none                   taken, dropped and counted in COUNTER_8        no
== ============== ====================== ============================================== ========

Fields not listed for an opcode are ignored. Fill-verify and evict each get
exactly one response, in the order of their handshakes, and at most one
response leaves per cycle.

============================= ====== ====== ======= ======= =================
case                          op     pass   rekey   retry   tag
============================= ====== ====== ======= ======= =================
fill-verify, tag matches      0      1      0       0       0
fill-verify, no match         0      0      0       0       0
evict                         1      1      0       0       T
evict that started a rekey    1      1      1       0       T
evict refused, rekey busy     1      0      0       1       0
evict refused, major at limit 1      0      0       0       0
============================= ====== ====== ======= ======= =================

``l2_req_ready`` is high in a cycle only when all of the following held in the
cycle before:

- CONTROL bit 0 (enable) was 1,
- ``core_rst_n`` was high and no counter cache sweep was running,
- at least two pad queue entries were free, counting the allocation and release
  of that cycle,
- with LANES = 3, the gearbox did not announce that it would refuse a sector
  in the next cycle.

Ready therefore drops for every opcode when the pad queue is nearly full, for
example during a long counter miss. A request that has been taken never waits
for a pad queue entry.

The L2 slice must:

- send a partial write or evict of a slot only after that slot's fill-verify,
- give the evict of a slot the sector address of its fill-verify,
- after sending an evict of a slot, send no fill-verify or partial write of that
  slot until the evict's response has arrived with ``l2_rsp_retry`` = 0,
- after a response with ``l2_rsp_retry`` = 1, keep the slot unchanged and send
  the evict again later,
- after a response with ``l2_rsp_rekey`` = 1, evict every other sector of that
  region (the fifteen sectors that share sector address bits 39:4), first
  sending a fill-verify for each one it does not hold, and write each of them
  back to memory with its new tag,
- after a core reset alone, send again every fill-verify and evict whose
  response did not arrive. A fill-verify sent again sets its slot's
  accumulator again, so the partial writes of that slot taken after its first
  send, or one partial write of their sum, must be sent again after it. A
  sector whose evict lost its response stays dirty in its slot and is evicted
  again, never dropped and filled back, because the lost evict may already
  have bumped its counters,
- while a rekey is open, keep room to walk the sectors still in REKEY_MASK,
  and never fill every slot with sectors whose evicts are refused with retry,
- after a core reset alone with a rekey open (STATUS bit 3), walk the sectors
  that REKEY_MASK shows for the region in REKEY_REGION, which software reads
  and passes to the slice, because the response with ``l2_rsp_rekey`` = 1 may
  have been lost. Until that walk ends every other wrap is refused with retry.

An evict refused with ``l2_rsp_pass`` = 0 and ``l2_rsp_retry`` = 0 means that
the region's major counter is exhausted. STATUS bit 2 is then set, and no
sector of the region can be written back with a valid tag again. A key change
alone does not end this. The region's counters must also be restarted in the
metadata controller under the new keys, and its counter cache entry dropped by
a cold reset.


Counter blocks and pads
-----------------------

Every fill-verify and evict sends exactly one counter block on ``cph_ctr``, in
the order of the request handshakes. Its layout is given in the MADELEINE-MIE
Specification, section Memories. An evict refused for a busy rekey or an
exhausted major sends the dummy block, ``128'h1 << 127``.

The cipher pipeline must return exactly one pad on ``cph_pad`` for every counter
block handshake, dummy blocks included, in the same order, 8 to 24 ``clk_core``
cycles after that handshake. Pads of dummy blocks are discarded. A pad that
arrives while ``core_rst_n`` is low is ignored. A pad that arrives while
``core_rst_n`` is high and no pad queue entry is waiting for a pad (its counter
block sent and its pad not yet arrived) is dropped and counted in COUNTER_7.
Pads for blocks taken before a core reset therefore never reach a request taken
after it, because the sweep that follows every core reset lasts longer than
24 cycles.


Metadata controller
-------------------

A counter lookup that misses in the counter cache is served in this order:

1. if the entry it replaces is valid and dirty, that entry is sent on
   ``mdc_wb`` as stored (valid 1, dirty 1) with the victim's region address,
2. after the ``mdc_wb`` handshake, or at once when there is no write-back, the
   missing region is requested on ``mdc_rd``,
3. the block waits for a fill on ``mdc_fill`` whose valid bit is 1, dirty bit
   is 0 and region tag equals bits 35:9 of the requested region address.

Any other fill is dropped and counted in COUNTER_6, and the miss keeps
waiting. A counter cache sweep (MADELEINE-MIE Specification, section Resets)
also writes entries back on ``mdc_wb`` and drops all fills that arrive while
it runs. The order of write-backs within a sweep is free.

The metadata controller must:

- answer a read with the data of every earlier ``mdc_wb`` handshake for the
  same region,
- answer every ``mdc_rd`` handshake with exactly one fill, also when a core
  reset alone comes between the read and its fill, and send no fill without a
  read,
- return valid = 1, dirty = 0, the region tag, and the major and minor counters
  last written back for the region, or the system's initial counters for a
  region never written back,
- cancel its outstanding reads when a cold reset is applied, so that no fill
  answers a read taken before it,
- accept a write-back of an entry it already holds, because a sweep may repeat
  a write-back whose handshake came just before a core reset.


Registers
---------

The register file is an AXI4-Lite slave on ``clk_cfg`` with a 12-bit byte
address, of which bits 1:0 are ignored, and 32-bit data. It takes one write and
one read at a time.

- ``s_axi_awready`` and ``s_axi_wready`` rise together, for one cycle, in the
  cycle after ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and no write
  response is pending. ``s_axi_bvalid`` rises in the cycle after that handshake
  and stays high until ``s_axi_bready``.
- ``s_axi_arready`` rises for one cycle in the cycle after ``s_axi_arvalid`` is
  high and no read response is pending. ``s_axi_rvalid`` rises in the cycle
  after that handshake and stays high until ``s_axi_rready``.
- Byte strobes are honoured.
- A write is answered with OKAY except a refused key write, which is answered
  with SLVERR and has no effect. Reads are always answered with OKAY.
- Writes to read-only registers and to unlisted offsets are ignored with OKAY.
  Write-only registers and unlisted offsets read as zero.

============= ================= ====== ======== ==========================================
offset        name              access reset    content
============= ================= ====== ======== ==========================================
0x000         CONTROL           rw     0        bit 0 enable. Other bits read 0
0x004         STATUS            ro              see below
0x008         COMMAND           wo              writing 1 to bit 0 clears the event
                                                counters, the sticky error and
                                                FAIL_SLOT. Writing 1 to bit 1 clears
                                                FAIL_SLOT alone
0x00C         CONFIG            ro     LANES    bits 2:0 hold LANES (3 or 4), the number
                                                of multiplier lanes, fixed at synthesis.
                                                Other bits read 0
0x010         REKEY_REGION_LO   ro     0 (cold) rekey region bits 31:0
0x014         REKEY_REGION_HI   ro     0 (cold) bits 3:0 hold rekey region bits 35:32
0x018         REKEY_MASK        ro     0 (cold) bit k set while sector k of the rekey
                                                region still uses the old counters
0x01C         FAIL_SLOT         ro     0 (cold) bit 31 set once a fill-verify has failed
                                                since the register was last cleared,
                                                bits 8:0 the slot of the first such
                                                fill-verify. Other bits read 0
0x100 + 8k    KEY_k_LO          wo     none     bits 31:0 of H^(k+1), k = 0 to 3
0x104 + 8k    KEY_k_HI          wo     none     bits 63:32 of H^(k+1), k = 0 to 3
0x200 + 4k    COUNTER_k         ro     0 (cold) event counter k, k = 0 to 8
============= ================= ====== ======== ==========================================

A key write is taken only when all four byte strobes are set and, at its AW and
W handshake, CONTROL bit 0 is 0 and STATUS bit 0 is 1. Otherwise it is refused.
The key registers have no reset and are undefined after power-up. Registers
marked "0 (cold)" are cleared by a cold reset only. After a rekey closes,
REKEY_MASK reads zero and the region registers keep the last region.

FAIL_SLOT and COMMAND bit 1 are planned for release 2.2 of the four-lane
derivative alone. Releases 1.x, 2.0 and 2.1 read 0 at 0x01C, as at any
unlisted offset, and ignore COMMAND bit 1.

===== ================= ===============================================================
bit   STATUS field      set while
===== ================= ===============================================================
0     idle              no request is in the front end or hash path, the pad queue and
                        the lookup queue are empty, nothing is in flight in the counter
                        path, no miss is open and no sweep is running
1     sweep busy        a counter cache sweep is running or ``core_rst_n`` is low
2     major exhausted   an evict was refused for an exhausted major since the last
                        clear or cold reset
3     rekey open        a rekey is open
4     cold flag         a cold reset took place and no sweep has completed since
===== ================= ===============================================================

The other STATUS bits read as zero.

===== =================== =============================================================
k     COUNTER_k           counts
===== =================== =============================================================
0     fills passed        fill-verify responses with pass = 1
1     fills failed        fill-verify responses with pass = 0
2     evicts with a tag   evict responses with pass = 1
3     retries             evicts refused because a rekey is open
4     counter misses      lookups that miss, once per miss
5     write-backs         ``mdc_wb`` handshakes
6     dropped fills       ``mdc_fill`` handshakes whose data is not written into the
                          cache
7     dropped pads        pads dropped as described under Counter blocks and pads
8     protocol errors     requests with op 3
===== =================== =============================================================

The counters are 32 bits wide and stop at ``32'hFFFFFFFF``. A clear or a cold
reset sets all counters and the sticky error to zero. A core reset or a
configuration reset alone keeps them. A read returns the counter's value at an
edge between the read's AR and R handshakes.

Each event is counted at one ``clk_core`` edge. The table gives that edge
relative to edge t, the edge at which the event shows at the ports. A valid
that is high at edge t was high in the cycle before that edge, as for a
handshake.

===== ============================== ============================= ==========
k     event                          edge t                        counted at
===== ============================== ============================= ==========
0, 1  fill-verify response           ``l2_rsp_valid`` high         t
2     evict response with pass = 1   ``l2_rsp_valid`` high         t
3     evict refused with retry = 1   ``cph_ctr_valid`` first high  t
                                     with its dummy block
4     miss                           ``mdc_wb_valid`` first high   t
                                     for its victim, or
                                     ``mdc_rd_valid`` first high
                                     when there is no write-back
5     write-back                     ``mdc_wb`` handshake          t + 1
6     dropped fill                   ``mdc_fill`` handshake        t + 2
7     dropped pad                    ``cph_pad_valid`` high        t + 2
8     request with op 3              ``l2_req`` handshake          t + 1
===== ============================== ============================= ==========

In the row for k = 4, a miss whose ``mdc_wb_valid`` or ``mdc_rd_valid`` a core
reset keeps low is still counted, at the edge at which that valid would first
have been high.

An evict refused for an exhausted major sets the sticky error (STATUS bit 2)
at the edge that the COUNTER_3 row gives for its dummy block. A dummy block
that waits behind an earlier counter block not yet taken is counted earlier
than the table says, by the number of cycles it waits.

FAIL_SLOT takes a failed fill-verify at the edge that the table gives for
COUNTER_1, if bit 31 is 0 before that edge. Bit 31 is then set and bits 8:0
take the response's ``l2_rsp_slot``. The failure is taken also when COUNTER_1
has stopped at ``32'hFFFFFFFF``. Later failures leave the register unchanged
until it is cleared. A failing response that a core reset takes off the ports
may still be counted by COUNTER_1, and FAIL_SLOT then takes it too. A clear by
COMMAND bit 0 or bit 1, or a cold reset, sets the whole register to zero, and a
core reset or a configuration reset alone keeps it. A read returns the value
at an edge between the read's AR and R handshakes.

A clear is applied at one ``clk_core`` edge. Edge c is the ``clk_cfg`` rising
edge at which the AW and W handshake of the COMMAND write takes place, and is
also a ``clk_core`` rising edge. The clear is applied at edge c + 1, the next
``clk_core`` rising edge, and every counter, the sticky error and FAIL_SLOT
hold zero after it. A clear by COMMAND bit 1 alone is applied at the same edge
to FAIL_SLOT, and the counters and the sticky error go on unchanged. Edge c + n
is the ``clk_core`` rising edge n cycles after edge c.

=========================== ===================== ==============================================
register                    event taken at        effect on the cleared value
=========================== ===================== ==============================================
counters, sticky error      edge c or earlier     cleared
counters, sticky error      edge c + 1            lost, because the clear takes precedence
counters, sticky error      edge c + 2 or later   counted
FAIL_SLOT                   edge c or earlier     cleared
FAIL_SLOT                   edge c + 1            lost, because the clear takes precedence
FAIL_SLOT                   edge c + 2 or later   captured if it is the first failure since
                                                  the clear
=========================== ===================== ==============================================

For example, a stray pad with ``cph_pad_valid`` high at edge c - 1 is lost, and
one high at edge c is counted.

KEY_3 (H^4) multiplies data word 0 and KEY_0 (H^1) multiplies data word 3. The
sequence that software follows to change the keys is given in the
MADELEINE-MIE Integration Notes.


Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - quantity
     - value
     - limit
   * - partial write, handshake to accumulator write
     - edge 5 (LANES = 4), edge 6 or 7 (LANES = 3)
     - 8 cycles
   * - pad edge to response
     - response registered at the next edge
     - 6 cycles
   * - sustained rate with counter hits and the cipher always ready
     - LANES / 4 sectors per cycle
     -

No latency depends on data or key values. The counter path latency depends only
on misses, bank holds and ``cph_ctr_ready``, and the response latency only on
the pad's arrival.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one slot, region,
bank or resource. "In order" means in the order of the request handshakes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - partial writes to one slot at consecutive edges
     - each lands at its own landing edge (see Latency and throughput), and
       the accumulator ends as the XOR of both lane sums with its earlier
       value, with no stall
   * - fill-verify then partial write of one slot
     - the partial write applies on top of the value set by the fill
   * - partial write then evict of one slot
     - the evict's tag covers every partial write taken before it, also one
       taken at the edge before the evict
   * - evict then fill-verify or partial write of the same slot
     - not allowed before the evict's response with retry = 0, so that a
       refused evict can be sent again with the slot unchanged
   * - fill-verify of a sector after its evict
     - the fill uses the counters as bumped by the evict, because lookups are
       made in order
   * - two evicts to one region
     - in order. The second lookup waits until the first has written its bumped
       entry, and each gets its own minor counter value
   * - fill-verify and evict of one region at consecutive edges
     - in order. A lookup never reads an entry whose write from an earlier
       evict is still pending
   * - lookups to one counter cache bank, other regions
     - in order. A lookup waits one cycle while an earlier evict to the same
       bank writes its bumped entry, and is otherwise not held. Only the
       throughput changes (MADELEINE-MIE Specification, section Counter cache)
   * - two regions with one cache index
     - the later lookup misses and replaces the earlier region's entry, which
       is written back first when dirty
   * - miss followed by a hit on the other bank
     - the hit is cancelled and made again after the miss, so counter blocks,
       pads and responses stay in order
   * - long miss with traffic behind it
     - ``l2_req_ready`` drops for every opcode once fewer than two pad queue
       entries are free. Partial writes already taken still land at their
       landing edge
   * - dirty victim, and a later read of its region
     - the ``mdc_wb`` handshake precedes the ``mdc_rd`` handshake, and the
       controller returns the written-back counters
   * - rekey walk
     - the wrapping evict gets rekey = 1. A fill-verify of a sector still in
       REKEY_MASK checks against the old counters. An evict of such a sector
       uses the new counters and clears its mask bit. The rekey closes when the
       mask is zero
   * - second wrap while a rekey is open (any region)
     - the evict is refused with retry = 1 and a dummy block, and nothing
       changes
   * - wrap with the major counter at all ones
     - refused with pass = 0, tag 0 and a dummy block, the sticky error is set
       and nothing changes. With a rekey also open this outcome takes
       precedence over the retry
   * - stray pad
     - dropped and counted in COUNTER_7 when no entry waits for a pad
   * - stray or mismatched fill
     - dropped and counted in COUNTER_6, and an open miss keeps waiting
   * - fills and pads during a sweep
     - dropped and counted
   * - op 3
     - taken, dropped and counted in COUNTER_8
   * - write-backs of the two banks in a sweep
     - order free
   * - partial writes to different slots
     - order free, each lands at its own landing edge
   * - key write while enabled or not idle
     - refused with SLVERR, keys unchanged
   * - clear command and an event counted at the edge at which the clear is
       applied
     - the clear takes precedence and the event is not counted (see
       Registers)
   * - COMMAND bit 1 alone and a failed fill-verify counted at the edge at
       which the clear is applied
     - COUNTER_1 counts it and FAIL_SLOT loses it, so FAIL_SLOT takes the next
       failure (see Registers)
   * - clear command around a configuration reset
     - a clear whose AW and W handshake takes place while ``cfg_rst_n`` is high
       is applied exactly once. One whose handshake has not taken place is lost
       with its response and must be sent again. A configuration reset never
       clears the counters by itself


Resets
------

A cold reset is both resets low in the same ``clk_core`` cycle, as seen after the
reset pipelines. A cold reset loses every dirty counter, so sectors written back
under those counters no longer verify and older copies can. It is applied only
with the L2 slice's sectors and the metadata controller's counters reset as
well, as at power-up. A core reset or a configuration reset meant to act alone
must not overlap the other. The later of the two pins must fall at least four
``clk_core`` cycles after the earlier one rises, which covers both reset
pipelines in either order.

A reset of one domain alone affects the rest of the block as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 30 20 25

   * - state
     - core reset alone
     - configuration reset alone
     - cold reset
   * - fill-verify and partial writes taken before it
     - accumulator writes complete
     - complete normally
     - lost
   * - responses not yet given
     - lost
     - given normally
     - lost
   * - accumulators
     - kept
     - kept
     - undefined until each slot is filled again
   * - counter cache
     - every valid dirty entry written back, then all invalidated
     - unchanged
     - invalidated, nothing written back
   * - rekey register
     - kept
     - kept
     - cleared
   * - outstanding ``mdc_rd``
     - its fill is awaited and dropped before the sweep ends
     - unchanged
     - forgotten, the controller cancels it
   * - event counters, sticky error, FAIL_SLOT
     - kept
     - kept
     - cleared
   * - CONTROL
     - kept
     - cleared, engine disabled
     - cleared
   * - key powers
     - kept
     - kept
     - kept, undefined after power-up
   * - AXI transaction in progress
     - unaffected
     - lost with its response. A write whose AW and W handshake has taken place
       is applied, and only its response is lost
     - lost with its response. A write whose AW and W handshake has taken place
       is applied, and only its response is lost
   * - pads that arrive
     - ignored while ``core_rst_n`` is low, then dropped and counted in COUNTER_7
     - handled normally
     - as for a core reset
   * - fills that arrive
     - not taken while ``core_rst_n`` is low, then taken, dropped and counted in COUNTER_6 until the sweep ends
     - handled normally
     - as for a core reset
   * - STATUS bit 4 (cold flag)
     - unchanged
     - unchanged
     - set until a sweep completes

A core reset alone during a cold reset's sweep starts a new sweep, which still
writes nothing back because the cold flag is set.

An access in the first cycle after a reset input rises is handled as follows.

============== ========================== ==================================================
reset          access                     outcome
============== ========================== ==================================================
core           L2 request                 not taken until the sweep has ended and
                                          CONTROL bit 0 is 1
core           pad                        ignored while ``core_rst_n`` is still low, then
                                          dropped and counted
core           fill                       taken after ``core_rst_n`` has risen, then
                                          dropped and counted
core           AXI read or write          served normally
configuration  AXI read or write          waits while ``cfg_rst_n`` is low, then served. A
                                          key write is taken if STATUS bit 0 is 1
configuration  L2 request                 not taken until software writes CONTROL bit 0
cold           any                        as for both resets above. The keys must be
                                          written before CONTROL bit 0 is set
============== ========================== ==================================================

Each reset's minimum length is given in the MADELEINE-MIE Specification, section
Resets.
