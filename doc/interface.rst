LNS session engine: interface
=============================

The engine is seen from outside through four ingress channels from the
parser, four egress channels to the traffic manager, a register port and the
scan ports. Everything on this page is what a user of ``lns_engine`` can
observe. Internal structure is described in the specification.

Ports
-----

All ports except the register port and ``rst_reg_n`` belong to ``clk_core``.

=================================  ===  =====  =========  ==========================================
Port                               Dir  Width  Clock      Function
=================================  ===  =====  =========  ==========================================
``clk_core``                       in   1                 core clock, 1.40625 GHz (711.111 ps)
``clk_reg``                        in   1                 register clock, 250 MHz, asynchronous
``rst_core_n``                     in   1      async      core reset, active low
``rst_reg_n``                      in   1      async      register-domain reset, active low
``ing<c>_valid``                   in   1      clk_core   descriptor offered on channel c (0 to 3)
``ing<c>_ready``                   out  1      clk_core   channel c accepts
``ing<c>_hdr``                     in   512    clk_core   header vector, from the L2TP header on
``ing<c>_meta``                    in   64     clk_core   parser metadata
``egr<s>_valid``                   out  1      clk_core   result offered on channel s (0 to 3)
``egr<s>_ready``                   in   1      clk_core   traffic manager accepts
``egr<s>_hdr``                     out  384    clk_core   inner header, 48 bytes
``egr<s>_verdict``                 out  64     clk_core   verdict
``reg_req``                        in   1      clk_reg    register request level
``reg_write``                      in   1      clk_reg    1 for a write
``reg_addr``                       in   24     clk_reg    word address
``reg_wdata``                      in   32     clk_reg    write data
``reg_ack``                        out  1      clk_reg    acknowledge level
``reg_rdata``                      out  32     clk_reg    read data, valid while ``reg_ack`` is high
``scan_en``                        in   1                 scan shift enable
``test_mode``                      in   1                 test mode, makes clock gates transparent
``scan_in``                        in   20                scan chain inputs
``scan_out``                       out  20                scan chain outputs
=================================  ===  =====  =========  ==========================================

A transfer on an ingress or egress channel takes place in every cycle in
which valid and ready are both high. ``ing<c>_ready`` and ``egr<s>_valid``
are flop outputs. Once ``egr<s>_valid`` is high, it stays high, with
``egr<s>_hdr`` and ``egr<s>_verdict`` unchanged, until the transfer. The
parser may hold or change a descriptor while ready is low, and valid may fall
without a transfer.

Bytes in vectors
~~~~~~~~~~~~~~~~

Byte *i* of the header vector is ``ing<c>_hdr[511-8i -: 8]``, so byte 0 (the
first byte of the L2TP header) is in the top bits. Byte *i* of the inner
header is ``egr<s>_hdr[383-8i -: 8]``.

Ingress metadata
~~~~~~~~~~~~~~~~

========  =============================================================
Bits      Field
========  =============================================================
15:0      packet length in bytes, counted into the byte counter
39:16     buffer handle
41:40     ingress port
47:42     reserved, ignored
63:48     peer signature (hash of outer source address and port)
========  =============================================================

Packet processing
-----------------

Every descriptor accepted on an ingress channel produces exactly one result
on one egress channel, unless a core reset discards it first. The result
goes out on the egress channel of the slice that owns the session's lane.

Header decode
~~~~~~~~~~~~~

The L2TP version 2 header is read from byte 0. Its first two bytes hold the
flags T (byte 0 bit 7), L (bit 6), S (bit 3), O (bit 1) and the version
(byte 1 bits 3:0). The fields follow in this order, each present only when
its flag says so: length (2 bytes, L), tunnel ID (2), session ID (2), Ns and
Nr (2 each, S), offset size (2, O) and then offset size bytes of padding.
The PPP header follows. It starts with ``FF 03`` unless the address and
control field is compressed. Its protocol field is one byte when its first
byte is odd and two bytes otherwise. The inner header starts after the
protocol field, at the inner offset, which is computed with the full 16-bit
offset size.

The session key is the tunnel ID in bits 31:16 and the session ID in bits
15:0.

The session's lane and bucket come from the CRC-16 of the four key bytes in
network order (polynomial 0x1021, initial value 0xFFFF, no reflection, no
final XOR). Bits 7:0 of the CRC are the bucket, and bits 10:8 the global
lane. Global lane *g* is lane *g* mod 2 of slice *g* div 2. Software uses the
same function to install sessions.

Verdict
~~~~~~~

========  ============================================================
Bits      Field
========  ============================================================
1:0       action: 0 deliver, 1 drop, 2 control plane
5:2       reason, see below
6         replayed: the result was held in the reorder pool
7         forced: the pool released it before it was due
8         inner header is IPv6 (PPP protocol 0x0057), 0 with reasons 4
          and 7
11:9      zero
13:12     ingress port, from the metadata
37:14     buffer handle, from the metadata
53:38     subscriber interface, from the session context, 0 on a miss
63:54     zero
========  ============================================================

=======  =====================  ===================================================
Reason   Name                   Meaning
=======  =====================  ===================================================
0        none                   delivered data packet
1        no session             no valid way of the bucket holds the key
2        sequence               Ns is behind the expected value (a late duplicate)
3        no room                the packet had to wait, and the slice had no pool slot
4        malformed              the version field is not 2
5        peer                   the session checks the peer, and the signature differs
6        stale                  a held packet whose session was removed or reinstalled
7        control message        the T bit is set
8        control protocol       PPP protocol other than 0x0021 and 0x0057
9        no fit                 the inner offset is above 16, so the inner header
                                is not wholly in the header vector
=======  =====================  ===================================================

Reasons 7, 8 and 9 come with action control plane, reasons 1 to 6 with
action drop.

The lane decides in this order. Every packet with a version other than 2 is
dropped as malformed, and every packet with the T bit is sent to the control
plane. Neither touches a session. The key is then looked up. A miss is
dropped, and so is a packet of a session whose context has the check-peer
flag set and whose peer signature differs from the metadata's. The sequence
check below comes next. A packet that it delivers is counted (one packet and
its length in bytes) and leaves with action deliver when its inner offset is
16 or less and its protocol is IPv4 or IPv6. Otherwise it leaves with action
control plane and reason 9 or 8, in that order of precedence.

Inner header
~~~~~~~~~~~~

For a data message, ``egr<s>_hdr`` holds header-vector bytes from the inner
offset on, and bytes beyond byte 63 of the vector read zero. With reason 9
the inner offset is above 16 and only the bytes that the vector holds are
present. For a control message and for reason 4 the inner offset is taken as
zero, so the egress header is bytes 0 to 47 of the vector. A result that
leaves the reorder pool carries the inner header that the packet had on
arrival.

Sequencing
~~~~~~~~~~

Sequencing applies to a packet with the S bit whose session context has the
sequenced flag. The lane computes d = (Ns - E) mod 2^16 from the context's
expected value E and the hold window W (slice register ``HOLD_WINDOW``).

==================================  ===============================================
d                                   Action
==================================  ===============================================
0                                   deliver, E becomes Ns + 1
1 to W                              hold in the pool, or drop with reason 3
W + 1 to 2^15 - 1, nothing held     deliver, E becomes Ns + 1
W + 1 to 2^15 - 1, packets held     hold and force, or drop with reason 3
2^15 and above                      drop with reason 2, count a sequence drop
==================================  ===============================================

A held packet leaves the pool when it becomes due, in Ns order, or when it is
forced out. A forced packet whose Ns is not behind E is delivered, and E
moves past it, so the gap is skipped. A forced packet behind E is dropped
with reason 2. The pool forces a session's held packet with the lowest Ns
first, so packets of one session that leave the pool are delivered in
increasing Ns order.

The pool forces a packet in three cases. The first is a packet that arrives
beyond the window while its session has packets held. That packet is held
too, and the session's lowest held packet that is not behind E is forced at
once, so every held packet ahead of it leaves before it. The second is a held packet older than
the hold limit (register ``POOL_HOLD_LIMIT``). The third is a slice whose
free pool slots have fallen below ``POOL_LOW_SLOTS``. Age is counted in
ticks, and a tick passes only once every ingress channel has been empty or
has moved its oldest descriptor, and the slice's egress channel has been
ready, since the last tick, and at least ``POOL_TICK_CYCLES`` cycles have
passed. Back-pressure alone therefore never forces a packet out.

Each slice owns 64 pool slots. A packet that must wait when all of them are
taken is dropped with reason 3. A packet held for a session whose key is
written (removed or replaced) leaves soon after the write with reason 6,
replayed and forced set.

Results from one lane leave their egress channel in the order in which the
lane decided them. A result that leaves the pool takes the place in that
order of the decision that released it.

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Two packets of one session                  processed in the order in which they reach the
                                            session's lane; from one ingress channel that is
                                            arrival order, between two channels the order is
                                            free
Register access and packet on one session   the access sees every update of the packets that
                                            its lane took before it, and none of those after;
                                            where the two meet at the lane the order is free
Replay and fresh packet of one Ns           whichever reaches the lane first is delivered,
                                            the other is dropped with reason 2
Install or removal during traffic           a packet sees the key and context either before or
                                            after the write, never a mix of one word; packets
                                            held for the old session leave with reason 6,
                                            whatever generation the new session has
Two ingress channels to one lane            the crossbar serves them in turn, replays first;
                                            the order between channels is free
Counter snapshot during updates             reading counter word 0 takes all 128 bits at once;
                                            words 1 to 3 then read that snapshot
==========================================  ===================================================

Registers
---------

The register port uses a four-phase handshake. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
keeps them so until it sees ``reg_ack``. The engine raises ``reg_ack`` when
the access is done, with ``reg_rdata`` valid for a read, and keeps it until
``reg_req`` falls. The requester must not raise ``reg_req`` again until
``reg_ack`` has fallen. Accesses to the session tables wait while the lane is
stalled by egress back-pressure, and a key write also waits while a replay of
its slice's pool bank is in flight. During the memory sweep after a core reset,
the registers from ``ID`` to ``POOL_FREE<s>`` answer, and the slice registers
and session tables answer once the sweep has ended.

Address map
~~~~~~~~~~~

Addresses are word addresses. Unmapped addresses, and bits outside a
register's fields, read zero and ignore writes.

======================  =====================  ====  =====================================
Address                 Name                   Type  Function
======================  =====================  ====  =====================================
0x000000                ``ID``                 RO    0x4C4E5301
0x000001                ``CONFIG``             RO    lanes per slice (3:0), slices (7:4),
                                                     pool slots per slice (15:8)
0x000002                ``POOL_HOLD_LIMIT``    RW    age in ticks at which a held packet
                                                     is forced (3:0), reset 8
0x000003                ``POOL_LOW_SLOTS``     RW    free slots of a slice below which the
                                                     pool forces (6:0), reset 4
0x000004                ``POOL_TICK_CYCLES``   RW    least cycles per age tick (15:0),
                                                     reset 64
0x000005                ``STATUS``             RO    bit 0: every lane has finished its
                                                     memory sweep
0x000008 + s            ``POOL_FREE<s>``       RO    pool slots of slice s that hold no
                                                     packet (6:0), 64 when idle
0x100000 + s * 0x10000  slice s, see below
======================  =====================  ====  =====================================

Within slice s, address bits 15:0 select:

=============================================  ===================  ====  ===================================
Bits 15:0                                      Name                 Type  Function
=============================================  ===================  ====  ===================================
``0 lane[14] table[13:12] bucket[11:4]``       session tables       RW    see below
``way[3:2] word[1:0]``
0x8000                                         ``STATUS``           RO    bit l: lane l has finished its
                                                                          memory sweep
0x8001                                         ``HOLD_WINDOW``      RW    hold window W (7:0), reset 32
=============================================  ===================  ====  ===================================

Session tables
~~~~~~~~~~~~~~

==========  =====  =======================================================
Table       Words  Content of one way of one bucket
==========  =====  =======================================================
0 key       1      word 0: the session key, 0 marks an empty way
1 context   2      word 0: bits 31:0, word 1: bits 63:32, see below
2 counters  4      word *n*: bits 32n+31:32n. Reading word 0 takes a
                   snapshot of the entry, and each lane keeps one snapshot.
                   Words 1 to 3 of any entry of the lane return the
                   snapshot of the lane's last word 0 read.
==========  =====  =======================================================

Word addresses of the key table other than word 0, and table 3, read zero
and ignore writes. A key write takes two lane slots.

======  =================================================================
Bits    Context field
======  =================================================================
15:0    expected Ns, E
22:16   held count, packets of this session in the pool
23      sequenced
29:24   generation, changed by software at each install
30      check peer
31      reads 0, writes ignored
47:32   subscriber interface
63:48   peer signature
======  =================================================================

=======  =================================================================
Bits     Counter field
=======  =================================================================
47:0     bytes of counted packets
79:48    packets counted
103:80   sequence drops (reason 2)
127:104  packets held on arrival, with or without force. A drop with
         reason 3 is not counted, and neither is a replayed packet that
         stays in the pool.
=======  =================================================================

To install a session, software writes the four counter words to zero, then
the context (held count zero and a new generation) and then the key. To
remove one, it writes the key to zero.

Resets
------

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time and are
synchronized inside the engine. ``ing<c>_ready`` and ``reg_ack`` fall at most
five cycles of their clock after their reset is asserted (up to two for the
first synchronizer stage to settle, two more stages, and the ready flop).
Transfers completed in those cycles are discarded like every other
descriptor in flight.

============  ============================  =========================================
Reset         Minimum low time              What it does
============  ============================  =========================================
rst_core_n    16 clk_core cycles (11.4 ns)  Discards every descriptor, result and held
                                            packet without a result, clears the pool,
                                            and returns ``POOL_HOLD_LIMIT``,
                                            ``POOL_LOW_SLOTS``, ``POOL_TICK_CYCLES``
                                            and every ``HOLD_WINDOW`` to their reset
                                            values. Then zeroes every session table
                                            (256 cycles), with ingress not ready until
                                            that ends. A register access that is
                                            waiting completes after the reset.
rst_reg_n     4 clk_reg cycles (16 ns)      Returns the register port to idle and
                                            leaves ``POOL_*`` and ``HOLD_WINDOW`` as
                                            they are. A request that the port has not
                                            yet passed to the core when the reset acts
                                            is dropped. A new request, including a
                                            ``reg_req`` still high after the reset, is
                                            taken only once an access the core had in
                                            progress has drained.
============  ============================  =========================================

A register access in progress when both resets are asserted may or may not
take effect, and is not acknowledged. Both clocks must run during a reset.

Scan
----

The engine has 20 scan chains, 19 in ``clk_core`` and one (chain 19) in
``clk_reg``. With ``scan_en`` high and ``test_mode`` high, every clock edge
shifts each chain by one flop from ``scan_in[n]`` towards ``scan_out[n]``.
The chains invert, since the scan flops have only an inverted output. Chain
lengths and their order are written by the layout flow with each netlist.

``scan_out`` is defined only in the shift mode. With ``scan_en`` low it
shows the state of the last flop of each chain and must not be used.
