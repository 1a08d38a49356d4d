MADELEINE-MIE Specification
===========================

MADELEINE-MIE is the Carter-Wegman memory integrity engine of one GPU memory
sub-partition. The GPU carries 80 instances, and each protects its share of HBM
traffic with a 64-bit tag per 32-byte sector. The tag is a polynomial hash of
the sector over GF(2^64), masked with a pad that the neighbouring AES pipeline
makes from a counter block. The block is hardened flat in the ASAP7 PDK at
1.125 GHz (889 ps), with about 50,000 placed standard cells (estimate) and six
SRAM macros.

What the block shows at its ports, including the outcome wherever requests meet,
is specified in the MADELEINE-MIE Interface. The findings of the design review
and their fixes are kept in the MADELEINE-MIE Design Review.


Tag function
------------

Arithmetic is in GF(2^64) with the reduction polynomial f = x^64 + x^4 + x^3 +
x + 1. Bit j of a 64-bit word is the coefficient of x^j. A sum is the XOR of its
terms, and a product is the carry-less product reduced modulo f.

=========== ==================================================================
symbol      meaning
=========== ==================================================================
d0 to d3    data words, word i in ``l2_req_data`` bits 64i+63 to 64i
H^k         key power k, written to KEY_(k-1) (k = 1 to 4)
S           d0·H^4 + d1·H^3 + d2·H^2 + d3·H
A           sector address, zero-extended to 64 bits
P           pad, ``cph_pad_data`` bits 63:0
T           tag of a sector, S + A + P
L           lane sum of a request, S computed over the request's data
V           pad queue value of a fill-verify or evict
=========== ==================================================================

Software computes H^1 to H^4 from the hash key H. The block does not check that
they are powers of one key.

The hash is linear, so a slot's accumulator holds S of the slot's current data
once the fill has set it and each partial write has XORed in L of its delta.

============= ============================ ============ ====================== ===============
op            data hashed into L           accumulator  V                      result
============= ============================ ============ ====================== ===============
fill-verify   ``l2_req_data``              set to L     L + A + ``l2_req_tag`` pass = (V == P)
partial write ``l2_req_data`` AND the byte XORed with L none                   none
              mask expansion
evict         none                         unchanged    accumulator + A        T = V + P
============= ============================ ============ ====================== ===============

The byte mask expansion sets data bits 8b+7 to 8b where mask bit b is 1. Since
T = S + A + P, the value of a fill-verify equals P exactly when the fetched tag
is the tag of the fetched data under that pad.

A lane product is the 127-bit carry-less product c of a word and a key power.
Its high part h (bits 126:64) folds back into the low 64 bits as h + x·h +
x^3·h + x^4·h, and the three bits that this pushes above bit 63 fold back once
more in the same way. The reduction is thus a fixed XOR network of at most
seven terms per output bit, with no table and no data-dependent step. The
background article "Verilog手写AES加解密模块设计与工程实践" (Hand-written
Verilog AES encryption and decryption, design and engineering practice),
section 4, compares table lookup with XOR chains for GF(2^8) multiplication
and prefers the XOR chain, which needs no memory and has a fixed path. The
block follows it.


Units
-----

=================== ======================== ================================================
unit                module                   contents
=================== ======================== ================================================
reset control       ``mie_reset_ctrl``       reset pipelines, cold reset detection
request front end   ``mie_req_frontend``     L2 port, request register, opcode check, lookup
                                             push, pad queue allocation, ``l2_req_ready``
GF multiplier array ``mie_gf_array``,        key power flops, gearbox (LANES = 3), LANES
                    ``mie_gf_mul``           pipelined 64 x 64 multipliers with reduction,
                                             lane sum
tag accumulators    ``mie_acc_bank``         four banks, each a 1R1W SRAM with its
                                             read-XOR-write loop and bypass register
counter cache       ``mie_ctr_cache``        lookup queue, two SRAM banks, bump, rekey
                                             register, miss and write-back control, sweep
finalize and verify ``mie_finalize``         pad queue, tag compare, L2 response
event counters      ``mie_event_counters``   nine event counters, sticky error
register file       ``mie_regfile``          AXI4-Lite slave on ``clk_cfg``, CONTROL,
                                             COMMAND, CONFIG, key writes, register reads
wrappers            ``mie_sram_sp256x128``,  the kit macros and the clock gate cell
                    ``mie_sram_1r1w128x64``,
                    ``mie_clock_gate``
top                 ``mie``                  instances and the STATUS fields
=================== ======================== ================================================

LANES is 4 or 3 and is planned at 4. Trial synthesis sets it to the value whose
placed cell count comes nearest 50,000. The units are connected by these
signals.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - signal
     - from
     - to
     - meaning
   * - ``core_rst_n``
     - reset control
     - ``clk_core`` logic
     - ``rst_core_n`` through two ``clk_core`` flops
   * - ``cfg_rst_n``
     - reset control
     - ``clk_cfg`` logic, core logic
     - ``rst_cfg_n`` through two ``clk_cfg`` flops
   * - ``cold_rst_n``
     - reset control
     - see Resets
     - ``core_rst_n | cfg_rst_n``, low only in a cold reset
   * - ``alloc``, ``alloc_evict``, ``alloc_slot[8:0]``
     - front end
     - finalize
     - L2 handshake of a fill-verify or evict
   * - ``alloc_index[4:0]``
     - finalize
     - front end
     - pad queue tail pointer, carried down the hash path with the request
   * - ``queue_room``
     - finalize
     - front end
     - combinational, at least two entries free after this cycle's allocation
       and release
   * - ``queue_empty``
     - finalize
     - top
     - the pad queue holds no entry
   * - ``lookup_push``, ``lookup_evict``, ``lookup_addr[39:0]``
     - front end
     - counter cache
     - lookup of a fill-verify or evict, one cycle after its handshake (edge 1), from the request register
   * - ``value_write``, ``value_index[4:0]``, ``value[63:0]``
     - hash path
     - finalize
     - V of a request, valid in cycle 4 and written at edge 5, ignored while
       ``core_rst_n`` is low
   * - ``hash_busy``
     - hash path
     - top
     - a request is in the front end or hash path
   * - ``status_valid``, ``status_retry``, ``status_exhausted``,
       ``status_rekey``
     - counter cache
     - finalize
     - ``cph_ctr_valid & cph_ctr_ready`` with the outcome of that lookup, one
       per lookup in order, dummy blocks included
   * - ``sweep_busy``, ``counter_idle``, ``rekey_open``,
       ``rekey_region[35:0]``, ``rekey_mask[15:0]``, ``cold_flag``
     - counter cache
     - front end, register file
     - ``counter_idle`` means the lookup queue is empty, nothing is in flight
       and no miss is open
   * - ``event_hit``, ``event_miss``, ``event_writeback``,
       ``event_fill_drop``, ``event_retry``, ``event_exhausted``
     - counter cache
     - event counters
     - one-cycle pulses, registered, so each comes one cycle after its cause
   * - ``event_fill_pass``, ``event_fill_fail``, ``event_evict``,
       ``event_pad_drop``
     - finalize
     - event counters
     - one-cycle pulses, registered in the same way
   * - ``event_protocol_error``
     - front end
     - event counters
     - one-cycle pulse, registered in the same way
   * - ``engine_enable``, ``clear_pulse``
     - register file
     - core
     - CONTROL bit 0, and a one-cycle ``clk_cfg`` pulse per clear command
   * - ``key_write[7:0]``, ``key_wdata[31:0]``
     - register file
     - GF array
     - one-hot key word write, registered in the register file, so the key
       flops load one ``clk_cfg`` cycle after the AXI4-Lite write handshake.
       Word 2k is bits 31:0 of H^(k+1) and word 2k+1 bits 63:32

The STATUS idle bit is ``~hash_busy & queue_empty & counter_idle &
~sweep_busy``.


Pipeline
--------

Edge n is the ``clk_core`` edge n cycles after the request handshake at edge 0.
With four lanes, lane i multiplies data word i by H^(4-i) and the array takes
one sector each cycle. The counter path column gives the earliest edges, with
an empty lookup queue and no bank hold.

.. list-table::
   :header-rows: 1
   :widths: 6 44 30 20

   * - edge
     - hash path
     - counter path
     - finalize
   * - 0
     - request register loaded
     -
     - entry allocated at the tail
   * - 1
     - words (masked for a partial write) fanned out, the products of each
       16-bit slice of a word with its key power registered
     - lookup pushed (fill-verify, evict) from the request register
     -
   * - 2
     - 127-bit lane products
     - lookup issued in cycle 1, bank samples the read address
     -
   * - 3
     - reduced 64-bit lane products. The stage-3 slot is the accumulator read
       address
     - read data registered with the tag compare, the sector's minor, the
       major plus one and a major-all-ones flag
     -
   * - 4
     - L registered, accumulator samples the read address. In cycle 4 the read
       data or bypass value XOR L (partial write), or L (fill-verify), drives
       the write pins, and V drives ``value_write``
     - compared and bumped in cycle 3. Counter block into the output buffer,
       an evict writes its bumped entry
     -
   * - 5
     - accumulator written, bypass register loaded with the written value
     - earliest counter block handshake
     - V written into the entry

A partial write therefore lands at edge 5 against the limit of 8. The
accumulator bank is slot bits 8:7 and the row is slot bits 6:0.

A read and a write of one address at the same edge return the old data. The
request one cycle behind a write to the same slot reads at the edge of that
write, so each bank keeps one bypass register with the slot, value and a valid
bit of its last write. In cycle 4 the bank uses the bypass value instead of the
read data when the bypass is valid and its slot equals the request's slot.
Writes from two or more requests earlier are already in the SRAM, so one
register is enough. The loop from the SRAM read data through the bypass
multiplexer and the XOR to the write pins and the bypass register is the
one-cycle accumulator loop.

With three lanes, a gearbox between the request register and the lanes feeds
the four words of each sector to the lanes in turn, and each lane selects the
key power of the word it carries. Three sectors (s0 to s2) take four cycles.

======== ============ ============ ============
cycle    lane 0       lane 1       lane 2
======== ============ ============ ============
a        s0 word 0    s0 word 1    s0 word 2
b        s0 word 3    s1 word 0    s1 word 1
c        s1 word 2    s1 word 3    s2 word 0
d        s2 word 1    s2 word 2    s2 word 3
======== ============ ============ ============

The words of each sector span two cycles, and L collects the lane products of
both. L is registered at edge 5 and the partial write lands at edge 6, or at
edge 7 when the sector waited one cycle for the gearbox. The front end holds
``l2_req_ready`` low in one cycle of four under a continuous stream, so the
rate is three quarters of a sector per cycle.

The front end has no skid buffer. ``l2_req_ready`` is a flop ANDed with
``core_rst_n``, and a taken request waits only in the request register. With
four lanes the hash path never stalls, so the register is free again at every
edge. With three lanes the gearbox announces one cycle ahead that it will
refuse the next sector, so the ready flop is low in the cycle in which the
register could not be emptied.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - instance
     - kit macro
     - size (um)
     - use
   * - ``u_ctr_ram0``, ``u_ctr_ram1`` in ``mie_ctr_cache``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - counter cache banks, through ``mie_sram_sp256x128``
   * - ``u_acc_ram0`` to ``u_acc_ram3`` in ``u_acc_bank0`` to ``u_acc_bank3``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - accumulator banks, through ``mie_sram_1r1w128x64``

The instance names are used by the floorplan and must not change. The
``fakeram_256x128`` read data is undefined after a cycle without ``ce_in``. The
``fakeregfile_128x64`` has separate read and write clocks, both tied to
``clk_core``, and its write mask is tied to all ones. The kit's model of it has
the wrong ports, so simulation uses the project's model in
``sim/fakeregfile_128x64.v``, which holds the read data while ``ren_in`` is
low. Both macros have all their pins on the left edge on M4 and obstruct M1 to
M4 over their whole area.

The counter cache is direct mapped and holds 512 entries of 128 bits. The region
of a sector is sector address bits 39:4 (512 bytes), its index is bits 12:4,
its bank is bit 4 (index bit 0) and its row is bits 12:5.

======== ======================================================================
bits     counter cache entry
======== ======================================================================
127      valid
126      dirty
125:99   region tag, sector address bits 39:13
98:64    major counter, 35 bits
63:0     sixteen 4-bit minor counters, minor k in bits 4k+3:4k for the sector
         whose address bits 3:0 equal k
======== ======================================================================

``mdc_fill_data`` and ``mdc_wb_data`` carry this layout, and ``mdc_rd_addr``
and ``mdc_wb_addr`` carry the 36-bit region address.

======== ======================================================================
bits     counter block on ``cph_ctr_block``
======== ======================================================================
127      0
126:79   zero
78:44    major counter
43:4     sector address
3:0      minor counter
======== ======================================================================

The dummy block is bit 127 set and every other bit zero. No real block sets bit
127, so a dummy block never repeats the counters of a real one. Its pad is
discarded, so the repetition of the dummy block itself does no harm.


Counter cache
-------------

The counter path handles lookups in order, at most one issued per cycle, from a
lookup queue of 32 entries. Each lookup has a pad queue entry, so the lookup
queue cannot overflow. A lookup takes these steps.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - step
     - work
   * - push
     - the lookup enters the queue one cycle after the L2 handshake (edge 1),
       from the request register. It is not pushed from the ports because
       the queue's clock gates see their clock well before the registers,
       and a path from an L2 input to their enables missed setup after the
       clock tree
   * - issue
     - the address drives the bank, which samples it at the next edge. The
       earliest issue cycle is cycle 1
   * - read
     - the read data is registered at the end of the cycle, together with the
       tag compare, the sector's minor, the major plus one and a flag for a
       major of all ones
   * - compare
     - hit, rekey compare and bump. At the edge that ends the cycle the counter
       block enters a two-entry output buffer and an evict's bumped entry is
       written to the bank

The head of the output buffer is offered on ``cph_ctr``, so the earliest
counter block handshake is at edge 5. The read data is registered before the
compare because the SRAM read, the compare and the bump do not fit one cycle
(see Timing budgets).

A lookup hits when the entry is valid and its region tag equals sector address
bits 39:13. A lookup always needs its entry, also a fill-verify whose counters
come from the rekey register. There is no forwarding of bumped entries, and a
lookup is held in the queue in two cases:

- the compare stage holds an evict to the same bank, because the bank's one
  port carries that evict's bumped-entry write in this cycle,
- the read stage holds an evict to the same entry (same bank and row), because
  the lookup would read the entry before the bumped entry is written.

Lookups to the same bank but another row are otherwise issued without a wait.
The rekey register is updated at the edge that ends the compare cycle of the
evict that changes it.

With every lookup hitting and the cipher always ready, a simulation of the
counter cache gave these rates. The sustained workload needs 0.5 lookups per
cycle, since half of its requests are fill-verifies and evicts.

=========================== ============= =================
lookups                     evicts        lookups per cycle
=========================== ============= =================
one bank, four rows         one in four   0.80
one entry                   one in four   0.67, the worst case for this mix
alternating banks           one in two    0.66
one entry                   one in two    0.50
one entry                   all           0.33
=========================== ============= =================

.. list-table:: Fill-verify lookup
   :header-rows: 1
   :widths: 45 55

   * - condition
     - counters in the block
   * - a rekey is open, its region equals the sector's region and the sector's
       mask bit is set
     - old major and old minor of the sector from the rekey register
   * - otherwise
     - major and minor of the sector from the entry

An evict increments its sector's minor counter and uses the new value. The
outcome depends on the minor counter before the bump.

.. list-table:: Evict lookup
   :header-rows: 1
   :widths: 26 18 22 18 16

   * - condition
     - counters in the block
     - entry
     - rekey register
     - status to finalize
   * - minor below 15
     - major, minor + 1
     - minor + 1, dirty set
     - mask bit of the sector cleared if the region matches
     - none
   * - minor 15, no rekey open, major below all ones
     - major + 1, minor 0
     - major + 1, all minors 0, dirty set
     - opened with the region, the old major and minors, and a mask of the
       other fifteen sectors
     - rekey
   * - minor 15, major all ones
     - dummy block
     - unchanged
     - unchanged
     - exhausted, sets the sticky error
   * - minor 15, rekey open (any region), major below all ones
     - dummy block
     - unchanged
     - unchanged
     - retry

The rekey register holds an open bit, the 36-bit region, the old 35-bit major,
the sixteen old minors and the 16-bit mask. It closes when its mask becomes
zero. It is cleared only by a cold reset, is kept through a core reset alone,
and is read through REKEY_REGION_LO, REKEY_REGION_HI, REKEY_MASK and STATUS
bit 3.

A miss, or a hit that finds the output buffer full, kills the lookup in the
compare stage and every younger one already issued. They make no entry write,
no counter block and no event, and issue starts again at the oldest lookup
once the miss has been served or the buffer has room.

A miss sends a dirty victim on ``mdc_wb``, as stored (valid 1, dirty 1), then
requests the region on ``mdc_rd``, in the order given in the MADELEINE-MIE
Interface, section Metadata controller. A fill is registered at its handshake
and checked in the next cycle for valid 1, dirty 0 and the region tag of the
miss. A matching fill is written into the bank in that cycle, and the missed
lookup is issued again. Any other fill is dropped and counted, and the miss
keeps waiting. A fill registered at the last edge before a core reset is not
written, so it is dropped and counted too, from a drop flag that only a cold
reset clears. ``mdc_fill_ready`` is low while ``core_rst_n`` is low and in the
first cycle after it rises, and high otherwise.

An outstanding-read flag is set at each ``mdc_rd`` handshake and cleared at any
``mdc_fill`` handshake, since the controller sends exactly one fill per read.
It is kept through a core reset alone and cleared by a cold reset.

Each core reset is followed by a sweep of both banks. ``sweep_busy`` is high
while ``core_rst_n`` is low and stays high until the sweep completes. The sweep
starts when ``core_rst_n`` rises, and no lookup is issued while it runs.

- When the cold flag is set, the sweep writes both banks invalid together, one
  row of each per cycle, without reading them, in 256 cycles.
- When the cold flag is clear, the sweep goes entry by entry. It reads the
  entry, registers it, and writes it invalid in the third cycle, about 3 cycles
  per clean entry or about 1,540 cycles for the 512 entries. A valid dirty
  entry is first sent on ``mdc_wb`` as stored, and is written invalid in the
  cycle after its write-back handshake. A core reset between the two can
  therefore make the next sweep repeat that write-back, but never lose it.

The sweep completes when every entry is done and the outstanding-read flag is
clear, and it then clears the cold flag. Even the cold sweep lasts much longer
than the 24-cycle pad window, and every sweep waits for a fill still owed for a
read made before the reset.

Pad queue
---------

The pad queue in ``mie_finalize`` holds 32 entries in request order. Each entry
holds the opcode, the slot, V, and the status from the counter path. An entry
is allocated at the L2 handshake of each fill-verify and evict, with its index
taken from the tail pointer and carried down the hash path. It gets V at edge 5
and its status at its counter block handshake. An entry is waiting for a pad
once its counter block has been sent. A pad that arrives while the head entry is
waiting releases that entry, and the response is registered on ``l2_rsp`` at
the next edge. A pad with no entry waiting is dropped and counted. The drop is
flagged in the cycle after the pad is registered, in a flop that only a cold
reset clears, so a pad registered at the last edge before a core reset is
counted as well.

The response fields follow the table in the MADELEINE-MIE Interface, section L2
requests and responses. The pad of a refused evict is discarded and its
response is made from the status alone.

V is written no later than edge 7 and the counter block handshake comes no
earlier than edge 5, so with pads at least 8 cycles after their block, V and
the status are always in place before the pad. When all lookups hit without a
bank hold and the cipher is always ready, an entry lives at most 30 cycles
(block handshake at edge 5, pad up to 24 cycles later, response at the next
edge). In the workload mix bank holds add only a few cycles, because its 0.5
lookups per cycle stay below the 0.67 of the worst case for that mix. A mix
with more lookups or more evicts to one entry fills the pad queue, and
``l2_req_ready`` then drops. The registered ready keeps at least one entry
free, so 31 usable entries cover the round trip at one allocation per cycle.


Clocks
------

============ ========= ==============================================================
clock        period    use
============ ========= ==============================================================
``clk_core`` 889 ps    all units except the register file
``clk_cfg``  1,778 ps  register file, AXI4-Lite slave, key power flops, from the same
                       divider as ``clk_core``, rising edges aligned with every
                       second ``clk_core`` rising edge
============ ========= ==============================================================

The two clocks are timed together, with no exceptions between them and no
synchronizers. A path from a ``clk_cfg`` flop to a ``clk_core`` flop is captured
at the next ``clk_core`` edge, 889 ps after launch, and a path from a
``clk_core`` flop launched between ``clk_cfg`` edges also has 889 ps. The
signals that cross are the key powers, ``engine_enable``, ``clear_pulse`` and
``cfg_rst_n`` towards the core, and the STATUS fields, rekey fields and event
counters towards the register file.

The key powers and the enable bit are ``clk_cfg`` flops read directly by
``clk_core`` logic. Key writes are taken only while the engine is disabled and
idle, so no sector in flight ever sees a key change. The key word and its
one-hot write enable are registered in the register file, so the key flops load
one ``clk_cfg`` cycle after the AXI4-Lite write handshake, before a later write
can set CONTROL bit 0. ``clear_pulse`` is high for
one ``clk_cfg`` cycle, which two ``clk_core`` edges see. The core takes
``clear_pulse & ~clear_seen``, where ``clear_seen`` is a ``clk_core`` copy of
``clear_pulse``, so the clear is applied once, at the first of these edges.

Each pipeline stage, queue entry group and register group is clocked through
``mie_clock_gate`` on its enable. The enable of each clock gate includes the
reset of the flops it clocks (``enable | ~core_rst_n``, ``enable | ~cfg_rst_n``
or ``enable | ~cold_rst_n``), so that gated flops see their reset. The hash path
groups must use ``cold_rst_n``, because a gate opened by a core reset alone
would load new data over a request that is still draining. A group without a
reset, such as the key powers, is gated on its enable alone. The test enable of
all gates is ``scan_en``.


Resets
------

Both resets are synchronous and active low. Each is registered by a flop at the
east edge and passed through a second flop of its own domain, so at each edge n
of its clock ``core_rst_n`` takes the value that ``rst_core_n`` had at edge
n - 1, and ``cfg_rst_n`` does the same on ``clk_cfg``. A domain is in reset in
each cycle in which its pipelined reset is low. Its valid and ready outputs
are the AND of their flop and the pipelined reset, which closes the ports in the
same cycle as the reset takes effect. A cold reset is ``core_rst_n`` and
``cfg_rst_n`` low at the same ``clk_core`` edge, which ``cold_rst_n`` marks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - state
     - cleared or set by
   * - hash path (request register, gearbox, multiplier stages, lane sums,
       bypass registers and their valid bits)
     - ``cold_rst_n``
   * - front end control, ``l2_req_ready``, pad queue, lookup queue, counter
       path, miss state, response registers
     - ``core_rst_n``
   * - sweep
     - ``sweep_busy`` set when ``core_rst_n`` falls, sweep started when it
       rises
   * - cold flag
     - set by ``cold_rst_n``, cleared when a sweep completes
   * - rekey register, outstanding-read flag
     - ``cold_rst_n``
   * - event counters, sticky error
     - ``cold_rst_n`` and the clear command
   * - CONTROL, AXI4-Lite state, ``clear_pulse``
     - ``cfg_rst_n``
   * - key powers, accumulator contents
     - never

A core reset alone is a warm reset. Requests already in the hash path go on and
make their accumulator writes, while finalize ignores their values, so the
accumulators stay consistent with every request the L2 slice saw taken. The
sweep then writes back all dirty counters, and the rekey register survives. A
configuration reset alone returns the register file to its defaults, so the
engine is disabled, while sectors in flight finish with the key powers they
started with. The outcomes at the ports are listed in the MADELEINE-MIE
Interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum
     - reason
   * - ``rst_core_n`` alone
     - 16 ``clk_core`` cycles
     - ``core_rst_n`` stays low exactly as long as the pin. It must stay low
       until the last request taken before the reset has made its
       ``value_write``, so that finalize ignores it. That is cycle 6 at most
       (LANES = 3 with one cycle of wait for the gearbox), so the pin must be
       low for at least 7 cycles. The minimum of 16 gives more than twice that
   * - ``rst_cfg_n`` alone
     - 8 ``clk_cfg`` cycles
     - the register file needs one edge in reset to return CONTROL and the
       AXI4-Lite state to their defaults, and each flop behind a clock gate
       sees that edge because the gate opens on reset. A transaction in
       progress is abandoned at that edge, and the master, reset with it,
       abandons it too. The minimum equals 16 ``clk_core`` cycles, so that
       both resets applied together at their minimum lengths overlap as a
       cold reset
   * - both together (cold)
     - 16 ``clk_core`` cycles
     - the ``clk_cfg`` pipeline lags the ``clk_core`` pipeline by one to two
       ``clk_core`` cycles at each end, so ``core_rst_n`` and ``cfg_rst_n``
       are low together for at least 14 cycles. One such edge sets the cold
       flag and resets the hash path

The reset controller, the clock gates and both reset pipelines are not reset
themselves. The key registers have no reset, so after power-up software must
write all keys before setting CONTROL bit 0.


Modes and scan
--------------

===== ======================= =========== =============================
mode  clocks                  ``scan_en`` constraints
===== ======================= =========== =============================
func  889 ps and 1,778 ps     0           ``constraints/mie_func.sdc``
shift both at 5 ns (200 MHz), free        ``constraints/mie_shift.sdc``
      from the tester
===== ======================= =========== =============================

In shift mode ``scan_en`` is left free, so its changes between shift and
capture are timed at the tester clock through its buffer tree to every SE pin
and clock gate test enable, and the capture cycle is timed at 5 ns as well. Its
input delay there is 2.5 ns at most and 0 ps at least, after the mean
``clk_core`` register arrival. The flow repairs the hold of these paths at the
same minimum from the clock tree stage on. Placement gives ``scan_en`` a
balanced buffer tree after global placement: the SE pins are split at the
median of the longer side of their box into groups of at most 24, each group
behind one buffer, and the buffers are grouped the same way by eight, level by
level, up to one root buffer behind the port buffer (four levels for the
block's 8,922 pins).

All flops are scan flops. Scan is inserted in the layout, not in the RTL, in
eight chains that each stay within one clock domain. Chains 0 to 6 hold the
``clk_core`` flops and chain 7 holds the ``clk_cfg`` flops. Of the estimated
5,900 flops, about 360 are on ``clk_cfg`` (256 key power flops and the register
file), so chain 7 has about 360 flops and each ``clk_core`` chain about 790,
and one load takes about 4 us at 200 MHz. ``scan_en`` opens all clock gates
through their test enable.

The synthesized design has 8,730 flops, 337 of them on ``clk_cfg``, so chain 7
holds 337 flops and each ``clk_core`` chain 1,199, and one load takes 1,199
shift cycles (6 us). Placement stitches the chains by location. Once the clock
trees are built, each chain is stitched again in the same area, flop by flop
along the leaves of the tree, so that neighbours on a chain share a leaf clock
buffer. A QN to SI link between two leaves has no logic to absorb their skew,
and without the second stitching about 11,000 hold buffers were needed on such
links at the fast corner.


Floorplan
---------

The outline follows from the area estimate at 46% utilization, counted as
sign-off counts it: standard cells with taps and macros, over the whole core
including the keep-out.

============================================================ ===========
item                                                         area (um2)
============================================================ ===========
standard cells (5,900 scan flops at 0.36 um2, the XOR        7,100
fabric, fan-out and hold buffers), estimate
two ``fakeram_256x128``, 16.72 x 84.0 um each                2,809
four ``fakeregfile_128x64``, 8.36 x 33.6 um each             1,124
total                                                        11,033
core at 46%, 11,033 / 0.46                                   about 24,000
============================================================ ===========

At an aspect ratio of 1.4 the core is about 183 um wide and 131 um high
(sqrt(24,000 x 1.4) = 183).

The RTL is frozen at LANES = 3, and the outline with it. The frozen synthesis
gives 49,692 cells and 7,233 um2 of standard cells. The outline was sized from
it by the same rule, with the taps estimated from the rows (about 81 um2): the
core height rounded to an even number of rows and the width to whole sites at
the aspect ratio, inside a margin that keeps the vias of the first and last
rows' rails. The starting utilization was 46.09% at freeze, and the current
RTL starts at 46.03% in the same outline. The outline is fixed as
follows, and the flow settings give these die and core boxes as constants.

============================ =========================
item                         frozen value
============================ =========================
die width                    186.300 um
die height                   133.380 um
die area                     24,848.69 um2
core                         185.220 x 132.300 um
margin on each side          0.540 um
aspect ratio (die)           1.397
============================ =========================

The floorplan check holds the die, the core and the starting utilization to
these figures, and the sign-off goals hold the die.
After the freeze, an RTL change needs a reason from a report, a review or a
failing test.

Data flows from west to east. The width is budgeted across the mid-height line
(y = 65.5 um) as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - x (um)
     - width
     - contents
     - derivation
   * - 0 to 86
     - 86
     - L2 request register on the west edge, then the multiplier array as
       LANES horizontal bands about 32 um high, so that a lane's 64 data bits
       enter at its own height
     - four bands of 32 um fill 128 of the 131 um
   * - 86 to 124
     - 38
     - accumulator macros in two columns of two, pins facing west, each
       column's loop registers and hold buffers in an 8 to 10 um channel west
       of it
     - 2 x (10 + 8.36) = 36.7
   * - 124 to 126
     - 2
     - spacing
     -
   * - 126 to 174
     - 48
     - counter cache, two macros facing each other across a 14 um channel
       that holds its logic, the western macro mirrored
     - 2 x 16.72 + 14 = 47.4
   * - 174 to 183
     - 9
     - register file and the east-edge pins
     -

The counter macros are centred on the mid-height line and span y = 23.5 to
107.5 um. The accumulator columns hold two 33.6 um macros each, around the same
line. The pad queue and compare fill the band north of the accumulators, under
the ``cph_pad`` pins. Counter blocks leave the counter channel northward and the
metadata links leave it southward. The key power flops are placed inside their
lanes.

The keep-out for the process and temperature monitor is 18 x 18 um at the
northeast corner (x = 165 to 183, y = 113 to 131). It has no rows, cells, or
signal and clock wires, and only the M8 and M9 straps cross it. The top of the
counter macros stays 5.5 um below it.

=========== ==================================== ====== ============================ ===============
edge        ports                                pins   span                         pitch per pin
=========== ==================================== ====== ============================ ===============
west        ``l2_req_*``, ``l2_rsp_*``           483    131 um                       0.27 um
north       ``cph_ctr_*``, ``cph_pad_*``         259    x = 0 to 165, west of the    0.64 um
                                                        keep-out
south       ``mdc_rd_*``, ``mdc_fill_*``,        334    183 um                       0.55 um
            ``mdc_wb_*``
east        ``s_axi_*``, clocks, resets, scan    127    y = 0 to 113, below the      0.89 um
                                                        keep-out
=========== ==================================== ====== ============================ ===============

West and east pins are on M4 and north and south pins on M5, with 0.048 um
track pitch, so the densest edge uses about one track in six.

Signals route on M2 to M7. M8 and M9 carry only power. Over the macros,
signals use M5 to M7.

Boundary cells
~~~~~~~~~~~~~~

A top that times the block through its models computes each of its drivers
into the block's pin as a lumped capacitance; the block's own timing sees the
wire from the pin to the first or last cell. The boundary ECO therefore
keeps each pin one cell close:

- ``clk_core`` gets an entry buffer at its pin, which drives the trunk to the
  root buffer and to the register tree's first buffer. Before it, the pin
  drove 17.09 fF of wire to a root buffer 123.3 um inside, and a top saw
  every ``clk_core`` register 8.77 ps late at SS and 5.12 ps at FF (views-2).
  The entry buffer is a ``BUFx12``, the size of the tree's own buffers, since
  it drives the same trunk that the root buffer's input presented.
  ``clk_cfg`` gets none: its pin drives 1.15 fF to a buffer 5.9 um away, and
  its term was 0.09 ps at SS and 0.20 ps at FF.
- Every other switching port whose pin reaches a cell on its net further than
  the bound has that cell moved to the pin if it is the port's buffer or
  delay cell alone on the net and drives at most eight cells, or a buffer
  added at the pin otherwise. A port cell with more loads stays among them:
  moved to the pin, each ``l2_req_slot`` input buffer drove its 33 loads,
  spread over 94 um, from 87 um away and reached 430 ps of transition at SS
  against the SDC's 320 ps (repair-2), where the moved cells with one to
  five loads reached at most 274 ps. At
  the pin an input's cell drives the wire that the top's driver drove, which
  the SDC models as a ``BUFx4``, so a moved input buffer smaller than that
  takes its size and an added one is a ``BUFx4``; delay cells keep the size
  that hold repair chose.
- The clock nets that the ECO routes again, the trunk from the entry buffer
  among them, use M6 and M7, above the signal wires of M2 to M5.

The reach is the sum of the x and y distances from the pin to the farthest
cell pin on its net. The bound follows from the views check's tolerance of
5 ps a port and the views-2 residuals (each port's difference less its
clock's term), whose envelope over the reach was:

============= =========================== ===============================
reach (um)    largest residual at SS      port
============= =========================== ===============================
up to 16      1.68 ps                     ``s_axi_rdata[12]``, 15.9 um
18.7          2.13 ps                     ``mdc_rd_addr[27]``
19 to 33      2.46 ps                     ``l2_req_slot[1]``, 32.8 um
75.0, 91.2    5.61, 5.79 ps               ``l2_req_op[0]``, ``cph_ctr_ready``
============= =========================== ===============================

At FF no residual passed 1.91 ps. The bound is 20 um, the reach at which the
envelope first passes 2 ps, rounded up: the level at which the views check
reports a port as differing. A port within it keeps its pin net's share
near 2 ps, under half of the tolerance, and leaves the rest to the clock pin
term, which the entry buffer takes to that of a short pin net, and to the
models' own interpolation. 57 signal ports of the ECO stage's database reach
further, up to 91.2 um; ``scripts/check_pins.tcl`` holds the boundary
database to the bound. On the boundary database the moved cells lie within
5.6 um of their pins, and the views check's largest difference is 2.14 ps
at SS and 1.13 ps at FF (run boundary-3).

The bit-slice script places these registers in columns next to the accumulator
macros. Each scripted register must stay within 2 um of its site after
placement and repair.

.. list-table::
   :header-rows: 1
   :widths: 32 16 12 40

   * - register
     - unit
     - bits
     - site
   * - lane output registers (edge 3)
     - ``mie_gf_array``
     - LANES x 64
     - a column at the east end of each lane band, in bit order
   * - lane sum register, one copy per bank, which is the bank's write
       operand (edge 4)
     - ``mie_acc_bank``
     - 4 x 64
     - channel west of its macro, bit k level with ``wdata_in[k]``
   * - bypass value register (edge 5)
     - ``mie_acc_bank``
     - 4 x 64
     - channel west of its macro, bit k level with ``rdata_out[k]``

In ``fakeregfile_128x64``, ``rdata_out[k]`` lies 0.06 + 0.144k um and
``wdata_in[k]`` 9.61 + 0.144k um above the macro's lower edge, so each bank's
64 bit slices span about 9.2 um, or 34 rows of 0.27 um.

The two clock trees enter at the east edge and are balanced to each other,
because the paths between the domains are timed at aligned edges. The
accumulator macros' clock pins sit on one balanced branch, and the loop budget
below allows 150 ps of clock skew between a macro and its loop registers.


Power
-----

The grid has M1 and M2 rails along the standard cell rows, M5 and M6 straps
(every 5.4 um) that also reach the macros' M4 power pins, M7 straps (0.544 um
wide every 21.6 um) that carry the M6 straps up to the mesh, and an M8 and M9
mesh (1.6 um wide every 7.2 um). Over each macro, a pair of M7 straps every
5.4 um joins the M6 straps to M8. The block's supply pins are its M9 straps.
The static IR drop must stay under 2% of the supply on each rail, with the
macros at 4 mW (``fakeram_256x128``) and 2.5 mW (``fakeregfile_128x64``) at
full rate, 18 mW for the six, as planned. This 2% is the block's own share,
since the drops of the levels above add to it. The sign-off power analysis
of the routed layout of run route-6 on the workload gives the macros' views 7.2 mW
(``fakeram_256x128``) and 8.7 mW (``fakeregfile_128x64``), 49.1 mW for the
six, and the grid is sized for those.

LVT is the default threshold and the first Vt named in the flow, so flops and
clock buffers are LVT. SLVT is used for timing repair and stays at or under 32%
of the cells.


Timing budgets
--------------

Setup is checked at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. Clock
uncertainty is 27 ps for setup and 8 ps for hold. The kit's Liberty views of
both SRAM macros are typical-only, so they are timed with a 10% derate and all
figures that rest on them are estimates.

===================== ========= ========= ============== ==================
interface             clock     period    external delay internal budget
===================== ========= ========= ============== ==================
L2 request, response  clk_core  889 ps    311 ps         551 ps
cipher links          clk_core  889 ps    356 ps         506 ps
metadata links        clk_core  889 ps    489 ps         373 ps
AXI4-Lite             clk_cfg   1,778 ps  889 ps         862 ps
===================== ========= ========= ============== ==================

The internal budget is the period less the external delay and the setup
uncertainty. Each port is registered at its pin, and a ready input drives only
the load and hold of its own output register. The metadata links, with 373 ps,
allow no other logic between a pin and its flop than that and the reset gating
of the valid and ready outputs. The AXI4-Lite ports are timed against
``clk_cfg``.

.. list-table:: Accumulator loop at the slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - step
     - ps
   * - SRAM clock to read data, 218 ps derated by 10%
     - 240
   * - bypass multiplexer and XOR
     - 80
   * - wire
     - 60
   * - SRAM write data setup, 50 ps derated by 10%
     - 55
   * - setup uncertainty
     - 27
   * - total
     - about 460
   * - with hold buffers on the SRAM inputs (hold 55 ps derated) and 150 ps
       of macro clock skew
     - about 750 of 889

A counter cycle from SRAM read data through the tag compare and the bump to
the SRAM write pins would take about 850 ps of 889 (estimate), so the counter
path registers the read data. The read cycle holds the SRAM clock-to-output,
the tag compare, the minor select and the major increment, which is built with
one AND reduction per bit instead of a ripple carry. The compare cycle then
starts from flops and ends at the SRAM write pins and the output buffer. Each
multiplier stage holds at
most eight levels of XOR and buffering. Stage 1 is the deepest, because each
data and key bit fans out to 64 partial-product gates and each slice product
bit sums 16 terms.

No latency depends on data or key values. Each request takes the same path
through the multiplier array and the accumulators whatever its data and key,
and the counter path and finalize depend only on addresses, misses and the
neighbours' handshakes. The background article
"RISC-V指令集扩展优化轻量级密码算法:性能提升2-3倍实践" (Optimizing lightweight
ciphers with RISC-V instruction set extensions, a two- to threefold gain in
practice), section 6.2, asks for the same property of custom cipher
instructions, so that timing reveals nothing of the key.


Verification
------------

The reference model ``model/mie_model.py`` is bit-exact against this document,
with known-answer cases typed into ``tests/cases/``. The self-checking testbench
``tb/mie_tb.sv`` is written from this document and the MADELEINE-MIE Interface,
with its own scoreboard and models of the L2 slice, the cipher pipeline and the
metadata controller. Each run has a watchdog and ends with the line
``BENCH PASS``. The runs together stay under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - content
   * - ``+test=workload``
     - sustained stream of counter hits with ``l2_req_valid`` held high and the
       cipher always ready, a quarter fill-verify, a half partial writes and a
       quarter evicts. Reads CONFIG before the measured phase, prints
       ``FIGURE sectors_per_kcycle`` and ``FIGURE lanes`` (from CONFIG) and
       gives the activity for power. The rate scaled to four lanes,
       sectors_per_kcycle x 4 / LANES, must be at least 990
   * - ``+test=directed``
     - every case of the MADELEINE-MIE Interface, section Requests that meet
   * - ``+test=rekey``
     - rekey walk, second wrap while a rekey is open, major at its maximum,
       and a walk through few slots while other regions' evicts are retried
       (case M2 of the MADELEINE-MIE Design Review)
   * - ``+test=miss``
     - misses, dirty victims, write-back order, long miss with the pad queue
       filling, stray and mismatched fills
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic with backpressure on every ready
   * - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_cold``
     - each reset alone and both together in mid-traffic at the minimum
       length, from a random start, in each cycle of a transfer between the
       clocks, with an access in the first cycle after each reset ends.
       ``+test=reset_core`` also loses the response of an evict, and of an
       evict that opens a rekey, in a core reset (case M1)
   * - ``+test=regs``
     - register file, including CONFIG

``make model`` runs the two protocol models described below, outside CI.

The project's own scripts cover the scan shift through every chain, a
four-state Icarus run in which no control output is unknown after reset, the
slice distances, the outline, keep-out, pin sides, utilization, macro
orientation and routing layers (``scripts/check_floorplan.tcl``), and the Vt
mix. Everything else is checked by ``signoff`` with ``signoff/mie.toml``.


Protocol models
---------------

The counter cache, the metadata controller and the L2 slice share ordering and
replay rules, so two Murphi models check them at the smallest sizes at which
requests collide. In the message model a message that a state does not expect
is an error. The pipeline model steps the counter path and one accumulator bank
cycle by cycle with only the holds, kills and bypass given in this document.
``make model`` generates both with rumur, compiles them with ``-O2 -mcx16`` and
runs them with 4 threads, in 3 min 17 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``protocol/ctr_messages.m``
     - ``protocol/ctr_pipeline.m``
   * - size
     - 2 regions on one cache entry, 2 sectors, 1-bit minor, major 0 to 1,
       2 L2 slots, a lookup queue of 2, a write-back queue of 1, one read in
       flight, a core reset at any time
     - counter path with 2 banks of 2 rows and 2 tags, a lookup queue of 3,
       the read and compare stages and the two-entry output buffer. One
       accumulator bank with 2 slots, stages 3 and 4 and the bypass
   * - checks
     - ownership, freshness (each evict's counters strictly later than the
       last ones of its sector), a fill-verify uses the counters its sector
       was last tagged under, an unexpected fill is an error, an
       uninitialized entry is never written back. Liveness: lookups drain and
       an open rekey closes
     - no stale read, no port conflict, counter blocks in order and none
       lost, progress invariants, each accumulator equals the sum of its
       partial writes
   * - states, time
     - 5,783,626 states, 75 s
     - 9,137,113 states, 104 s
   * - left out
     - cycle timing, a cold reset in mid-run (only the start state, with the
       controller reset too), more than one cache index, reordering across
       regions (the write-back queue is 1 deep), a controller that breaks its
       rules
     - resets and the sweep, rekey and refused evicts, the three-lane gearbox,
       hash stages 0 to 2. Deadlock is found by the invariants and by rumur's
       detection of stuck states, not by a liveness property, because rumur's
       liveness pass did not finish within 6 minutes at this size
   * - planted faults, each seen to fail the model
     - a read answered before an earlier write-back, the outstanding-read
       flag cleared by a core reset, the cold flag ignored by the sweep, a
       fill-verify that ignores the rekey register, a dirty victim not
       written back
     - no kill on a miss, no same-entry hold, no bank hold, the accumulator
       bypass off, no replay when the output buffer is full

The message model found three obligations of the L2 slice, which the
MADELEINE-MIE Interface, section L2 requests and responses, now states. Each
came with a failing trace.

1. After a core reset alone the slice must send again every fill-verify and
   evict that got no response, and keep such a sector dirty. In the trace an
   evict bumps the minor from 0 to 1 and the reset loses its response. The
   slice drops the sector and fills it back, and the fill-verify uses minor 1
   while memory holds the tag made under minor 0.
2. While a rekey is open the slice must keep room to walk the masked sectors,
   and never fill every slot with sectors whose evicts are refused with
   retry. In the trace the rekey of region B is open, both slots hold sectors
   of region A at minor 15, every evict gets a retry, and no slot is left to
   fill and evict the masked sector of B.
3. If a core reset loses a response with rekey = 1, the rekey register stays
   open and every other wrap is retried until the slice walks the region. The
   slice learns the region and the sectors left from REKEY_REGION and
   REKEY_MASK.

The first two are cases M1 and M2 of the MADELEINE-MIE Design Review, and the
third is run together with M1.


Four-lane derivative
--------------------

The four-lane derivative (level ``mie_l4``) is the block's RTL built with
four lanes, which take one sector each cycle. Its design file
(``design_l4.json``) defines ``MIE_LANES`` as 4, and synthesis gets the same
define. The RTL's default stays 3, so the block itself is unchanged. Lane i
multiplies word i by H^(4-i) and there is no gearbox, so a partial write
lands one cycle earlier. The ports, SDC of both modes, SRAMs, pipeline
latencies, keep-out size, layers, supply grid and targets are the block's.
``CONFIG`` reads 4 lanes, and the sustained rate on the workload is 1,000
sectors per 1,000 cycles against a goal of at least 990.

Outline
~~~~~~~

The outline follows from the frozen four-lane synthesis by the block's rule:
standard cells, taps and macros over the whole core at 46%, aspect 1.4, the
core height an even number of rows and the width whole sites, inside the
block's margin of 0.540 um on each side.

======================================================= =====================
item                                                    area (um2)
======================================================= =====================
standard cells, 56,766 synthesized                      8,122.9
taps, 4,190 on the first build's outline                122.2
two ``fakeram_256x128`` and four ``fakeregfile_128x64`` 3,932.5
total                                                   12,177.6
core at 46%, 12,177.6 / 0.46                            26,473
core height at aspect 1.4, sqrt(26,473 / 1.4)           137.51 um, 509.3 rows
======================================================= =====================

=================================== ==========================
item                                value
=================================== ==========================
rows                                510 (509.3 to the nearest even number)
sites                               3,570
core                                192.780 x 137.700 um
die                                 193.860 x 138.780 um
die area                            26,903.89 um2
starting utilization                45.88% (4,234 taps in this outline, 12,178.9 um2)
=================================== ==========================

The current RTL starts at 45.79% in this outline.

The block's own outline rounded 489.4 rows to 490 by the same rule. The
derivative's first build took 508 rows of 3,556 sites (193.104 x 138.240 um)
from the lane count trial's synthesis, before the RTL was frozen; it was laid
out again in this outline (design review, finding D6).

Data flows west to east as in the block. The floorplan stage derives the
macro positions from the outline and the block's channel widths, from the east
edge westward: the register file band of 9.6 um, the counter pair across its
14 um channel, 3 um, then the two accumulator columns with a 10 um loop
channel west of each; the rest of the width, west of the western loop channel,
is the multipliers'. Macros stand on multiples of 2.16 um in y (the row height
and the M4 pitch), centred on the mid-height line.

============== ==================================================================
x (um)         contents
============== ==================================================================
0 to 97.1      L2 request register on the west edge, then four multiplier bands
               of 34.695 um, lane i in the i-th from the south, level with word i
               of ``l2_req_data``, whose pins lie in the same band of the west
               edge. The key power flops of each lane lie in its band.
97.1 to 133.8  accumulator macros in two columns of two at x = 107.082 and
               125.442 um (y = 32.40 to 66.00 and 71.28 to 104.88 um), pins
               west, each column with a 10 um channel west of it for its loop
               registers and slice columns
136.8 to 184.2 counter cache, ``u_ctr_ram0`` mirrored at x = 136.782 um and
               ``u_ctr_ram1`` at 167.508 um (y = 28.08 to 112.08 um), across a
               14 um channel
184.2 to 193.9 register file and the east-edge pins
============== ==================================================================

The keep-out is 18 x 18 um at the northeast corner (x = 175.86 to 193.86,
y = 120.78 to 138.78 um), and the counter macros end 8.7 um below it. The pin
edges are the block's, with the cipher pins west of the keep-out and the east
pins below it.

The slicing script places 768 registers, as in the block. The four lane output
registers take the place of the three lanes' and the gearbox's carry register.

.. list-table::
   :header-rows: 1
   :widths: 32 16 12 40

   * - register
     - unit
     - bits
     - site
   * - lane output registers (``lanes[i].u_mul.product_q``)
     - ``mie_gf_array``
     - 4 x 64
     - four columns west of the western accumulator column, bit k at the
       mean height of the four banks' ``wdata_in[k]``
   * - lane sum register, one copy per bank
     - ``mie_acc_bank``
     - 4 x 64
     - channel west of its macro, bit k level with ``wdata_in[k]``
   * - bypass value register
     - ``mie_acc_bank``
     - 4 x 64
     - channel west of its macro, bit k level with ``rdata_out[k]``

Boundary and clock
~~~~~~~~~~~~~~~~~~

The boundary is built in from placement on, by the boundary ECO's rule. After
global placement each switching port's buffer is moved to its pin, an input
buffer smaller than ``BUFx4`` taking that size, and a port whose net meets
another cell gets a buffer at the pin. Repair and legalization follow, and
every pin then reaches its cells within the 20 um bound. The clock ports are
left to the clock tree stage.

The clock tree stage takes the six macro clock pins off the clock port's net,
builds the trees, and hangs each macro on a clock buffer of its own. Only
then does the ``clk_core`` entry buffer (``BUFx12``) go in at the pin. Put in
before the tree, it would hide the macro pins behind its output net and leave
the SRAMs on a tree of their own, clocked far ahead of their loop registers.
The stage stops unless all six macros have their own buffer. The gate-subtree
balance and the two clocks' offset are then set as in the block, with the
entry buffer in place.

Power
~~~~~

Four lanes at full rate switch about a third more logic than three lanes at
750 sectors per 1,000 cycles, while the macros keep their full-rate powers.
The grid is the block's, with one change: its M5 straps stand 0.72 um (15 M5
tracks) further east, the first VSS strap's west edge at 1.50 um from the
die's origin. The macros' supply pins are M4 bars 8.264 um long, reached by a
VSS and VDD pair of M5 straps every 5.4 um. The floorplan places the macros
from the east edge, so in this outline they stand 0.756 um further east of the
core's origin than in the block, and with the block's strap positions the
eastern accumulator column had one strap of each net over its pins instead of
two. The grid is checked before routing with the IR trial on the placed
database, each instance at four thirds of its power in the block's sign-off
(98.9 mW in all), against the limit of 2% on each rail: 2.26% on VDD and
2.06% on VSS with the block's strap positions, 1.48% and 1.52% with the moved
straps (the same placement, ``scripts/ir_trial.tcl`` with the grid rebuilt).


First-failure capture ECO
-------------------------

Release 2.2 of the four-lane derivative is to add the register FAIL_SLOT, which
holds the slot of the first fill-verify that failed since it was last cleared,
so that software handling an integrity failure can find the sector. COMMAND
bit 1 clears it alone, so the capture can be armed again without losing
COUNTER_1. The register and the command bit are specified in the
MADELEINE-MIE Interface, section Registers. CONFIG is unchanged. The change is
made as a functional ECO on the derivative's final database, and the RTL,
bench and scripts of the released levels stay as they are, so they still
build unchanged and read 0 at 0x01C. The ECO's scripts, patches and
sign-off configuration below were written on release 2.0's database. Release
2.1 repairs the drop counters in the RTL and is laid out again, so the ECO
is to be run on release 2.1's database, with the cell names of its
``[frozen]`` table taken from that database.

Hardware
~~~~~~~~

The RTL change touches ``mie``, ``mie_regfile`` and ``mie_event_counters``
and adds these registers and one clock gate.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 10 38

   * - register
     - unit
     - clock
     - bits
     - loaded
   * - ``fail_clear_flag``
     - ``mie_regfile``
     - ``clk_cfg``
     - 1
     - 1 at the edge of a COMMAND write handshake with byte strobe 0 and
       bit 0 or bit 1 set, 0 at every other edge and while ``cfg_rst_n`` is
       low
   * - ``fail_clear_seen``
     - ``mie_event_counters``
     - ``clk_core``
     - 1
     - ``fail_clear_pulse`` at every edge, no reset
   * - ``fail_valid``, ``fail_slot_value``
     - ``mie_event_counters``
     - ``clk_core``
     - 1 + 9
     - through ``u_fail_slot_gate``, zero on ``cold_rst_n`` low or the clear,
       otherwise 1 and ``l2_rsp_slot``

``fail_clear_flag`` stands beside ``clear_flag`` and is set at the same edge,
so its output ``fail_clear_pulse`` is high for one ``clk_cfg`` cycle, which two
``clk_core`` edges see. The core takes ``fail_clear_pulse & ~fail_clear_seen``
(``fail_clear_command``) as the clear, so it is applied once, at the first of
these edges. That is edge c + 1 of the MADELEINE-MIE Interface, section
Registers, at which the counters are cleared. A write with bit 0 set raises
both pulses and a write with bit 1 alone raises ``fail_clear_pulse`` alone.

The enable of ``u_fail_slot_gate`` is ``(event_fill_fail & ~fail_valid) |
fail_clear_command | ~cold_rst_n`` and its test enable is ``scan_en``.
Finalize sets ``event_fill_fail`` at the edge that registers a failing
response, so in the following cycle the response slot register
(``l2_rsp_slot``) holds that response's slot, and the next edge, at which
COUNTER_1 takes the event, loads it. The gate does not look at
COUNTER_1, so the capture also works when COUNTER_1 has stopped at all ones.
A cold reset or the clear takes precedence over a failure at the same edge.

The register file returns ``{fail_valid, 22'd0, fail_slot_value}`` at word 7
(0x01C) through its read multiplexer, registered at the AR handshake as every
other read. ``fail_slot`` crosses to ``clk_cfg`` as the counters do and
``fail_clear_pulse`` crosses to ``clk_core`` as ``clear_pulse`` does, so no
synchronizer is added (see Clocks).

Every new flop is a scan flop on a chain of its own domain. The eleven
``clk_core`` flops are linked into one of chains 0 to 6 and
``fail_clear_flag`` into chain 7, and each chain is longer by the flops it
takes.

Database
~~~~~~~~

The ECO is kept in ``eco/fail_slot/`` as patches and make files. The make target
``fail-slot-src`` applies the RTL patch, and the testbench patch, to copies of
the files that they change in ``build/mie_l4_fail_slot/src/``, and writes a
copy only when its content changes. ``rtl/`` and ``tb/`` are not edited. The
ECO's design file (``design_l4_fail_slot.json``) defines ``MIE_LANES`` as 4
and names the three patched copies and ``rtl/`` for every other file, so that
a fault that the sign-off faults check plants in ``rtl/`` still reaches the
bench. The ECO's CI step and sign-off target make the copies first, so that a
clean checkout can run them. The patched bench covers every FAIL_SLOT case of
the MADELEINE-MIE Interface, sections Registers and Requests that meet.

The patched RTL is synthesized by the block's synthesis script, unchanged,
with the derivative's settings, the ECO's source list and its own folder,
``build/mie_l4_fail_slot/synth``. The ECO does not write release 2.0's netlist
(``build/mie_l4/synth/mie.v``), and ``make l4-signoff`` still rebuilds
release 2.0.

No tool computes the functional patch. The layout is changed in these steps,
with every existing cell locked in its place throughout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - step
     - work
   * - start
     - a copy of release 2.0's final database (``build/mie_l4/drc/drc.odb``)
       in the ECO's folder
   * - cones
     - the fan-in cones of the changed registers are copied from the patched
       netlist by register name: the new flops and clock gate, and the bits
       of the read data register whose cones the new offset changes (in
       function, bit 31 and bits 8:0). The gates of the old cones that drive
       nothing else are swept
   * - inputs
     - a cone input that is not a register is attached to the net that drives
       the same logic today. A port input goes to its port cell's output net,
       not to the port's net, to keep the 20 um pin net bound. The new
       gate's clock goes to the leaf net of COUNTER_1's gate, behind the
       ``clk_core`` entry buffer, and each new ungated flop to the leaf net of
       the register it stands beside (``clear_seen``, ``clear_flag``)
   * - placement
     - new cells in free sites beside the logic that they join, so that no
       sliced register, macro, port cell or clock-tree cell moves
   * - scan
     - the new flops linked into their chains
   * - repair
     - ``repair_design`` on the new and changed nets, for slew, capacitance
       and fan-out
   * - routing
     - incremental global and detailed routing of the new and changed nets
   * - timing
     - setup repair at SS, then hold repair at SS and at FF. Setup repair may
       resize a cell in its place (a threshold swap, for example), and hold
       repair adds cells only. No pass moves an existing cell
   * - cleanup
     - the ECO's own routing cleanup, described below
   * - GDS
     - written from the cleaned database

The derivative's drc stage is not reused, because it steps every cell at a
router marker and resizes buffers, which would move existing cells. The ECO's
cleanup steps only cells that the ECO added. At a marker between existing
cells it takes off the wires of the marker's nets and routes them again. An
existing cell that would still have to move stops the ECO, and the cause goes
in its record. The ECO script prints the cells that it removed, resized and
added, and the count of added cells. A change of more than a few hundred
cells, or any moved existing cell, is a fault of the ECO.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The configuration ``signoff/mie_l4_fail_slot.toml`` includes the derivative's
limits and the shared settings, so the targets are release 2.0's. Its
``files.synth`` is the synthesis of the patched RTL, against which equivalence
is judged. Every project check runs on the ECO's database, with the scan
shift counting the new flops and the four-state check on the patched RTL at
four lanes.

The ``[frozen]`` table starts from release 2.0's final database. Logic and
netlist are not kept, because the function changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - kept
     - meaning
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - the derivative's ports, pin shapes, pin order and die and core boxes
   * - ``placement``
     - no cell of release 2.0 moved or removed
   * - ``clock_tree``
     - the cells, places and sinks of release 2.0's clock trees

Its ``except`` list names these cells, each group with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - reason
   * - swept gates of the old cones
     - removed, because the copied cones replace them. Placement counts them
   * - resized cells
     - resized by the ECO's setup repair
   * - new flops and the new clock gate
     - FAIL_SLOT and its clear, new sinks and a new gate on release 2.0's
       clock trees. The clock tree keep counts them


Background references
---------------------

- "Verilog手写AES加解密模块设计与工程实践" (Hand-written Verilog AES encryption
  and decryption, design and engineering practice), a web article. Section 4
  is used in Tag function.
- "RISC-V指令集扩展优化轻量级密码算法:性能提升2-3倍实践" (Optimizing lightweight
  ciphers with RISC-V instruction set extensions, a two- to threefold gain in
  practice). Section 6.2 is used in Timing budgets.
