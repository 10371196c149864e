.. ============================================================================
.. interface.rst : ports, formats and registers of the engine
.. ============================================================================

=========================================
Furling-MRE Interface Specification
=========================================

1. Ports
========

The engine ``mre`` takes decapsulated packets on one AXI4-Stream ingress port
and sends up to eight copies of each on four AXI4-Stream egress ports, one for
each lane. All ports except the APB group are synchronous to ``clk``. The APB
group is synchronous to ``pclk``, which is asynchronous to ``clk``.

The top-level ports are listed in the following table.

==================== ===== ======= =========================================
Port                 Dir   Width   Function
==================== ===== ======= =========================================
clk                  in    1       Core clock, 1.06 GHz
rst_n                in    1       Core reset, active low, asynchronous
s_axis_tdata         in    256     Ingress beat
s_axis_tkeep         in    32      Ingress byte enables (not used)
s_axis_tlast         in    1       Last beat of a packet
s_axis_tuser         in    32      Packet sideband, valid with the first beat
s_axis_tvalid        in    1       Ingress beat valid
s_axis_tready        out   1       Ingress ready, driven from a register
m{k}_axis_tdata      out   256     Egress beat of lane k (k = 0 to 3)
m{k}_axis_tkeep      out   32      Egress byte enables
m{k}_axis_tlast      out   1       Last beat of a copy
m{k}_axis_tvalid     out   1       Egress beat valid
m{k}_axis_tready     in    1       Egress ready from slice k
pclk                 in    1       APB clock, 100 MHz
presetn              in    1       APB reset, active low, asynchronous
paddr                in    12      APB byte address
psel                 in    1       APB select
penable              in    1       APB enable
pwrite               in    1       APB write
pwdata               in    32      APB write data
prdata               out   32      APB read data
pready               out   1       APB ready
pslverr              out   1       APB error response
scan_en              in    1       Scan shift enable
test_mode            in    1       Test mode
scan_in              in    10      Scan chain inputs
scan_out             out   10      Scan chain outputs
==================== ===== ======= =========================================

Byte ``i`` of a beat is carried on ``tdata[8*i+7:8*i]`` on every AXI4-Stream
port. Bytes are numbered in wire order, so byte 0 of beat 0 is the first byte
of a packet or a copy.

2. Ingress
==========

2.1 Sideband
------------

``s_axis_tuser`` is read with the first beat of a packet only. Its fields are
given in the following table.

======== ============= ====================================================
Bits     Field         Meaning
======== ============= ====================================================
8:0      index         Replication-table entry, 0 to 511
21:9     length        Payload length in bytes, 1 to 4,096
29:22    next_header   IPv6 next-header value of the payload
31:30    reserved      Ignored
======== ============= ====================================================

``s_axis_tkeep`` is ignored. The length field alone states how many payload
bytes a packet holds, so a packet of ``length`` bytes takes
``ceil(length / 32)`` beats, and bytes of the last beat beyond the length are
ignored.

2.2 Admission
-------------

``s_axis_tready`` is driven from a register. A first beat waits at the port
with ``s_axis_tready`` low. While it waits, the engine compares the beat count
of the packet with the free payload-buffer space of every lane, and checks for
a free slot in the four-entry dispatch queue. When both are available, it
reserves the space in every lane and one queue slot, and raises
``s_axis_tready`` in the next cycle for exactly the packet's beat count. The
sideband is registered at the port while the first beat waits and compared
from that copy in the next cycle, so at least two cycles with
``s_axis_tready`` low precede every first beat. The source
may pause inside a packet by holding ``s_axis_tvalid`` low.

``s_axis_tready`` stays low while the enable bit (CTRL.enable) is 0, during a
core reset and until the enable bit has been set after it. A packet whose first
beat has been accepted is always completed, even if the enable bit is cleared
during the packet.

2.3 Length errors
-----------------

The ingress compares ``s_axis_tlast`` with the stated length. Every error below
increments the LEN_ERR counter once.

- Length 0 or above 4,096: no entry is looked up, and no space or queue slot is
  reserved or waited for. ``s_axis_tready`` is raised and every beat up to and including the
  one with ``s_axis_tlast`` is accepted and discarded.
- ``s_axis_tlast`` before the stated beat count (short packet): the packet is
  processed with its stated length, and the missing beats are written to the
  payload buffers as zero bytes. ``s_axis_tready`` is low while they are
  written.
- No ``s_axis_tlast`` on the last stated beat (long packet): the packet is
  processed with its stated length, and further beats are accepted and
  discarded up to and including the one with ``s_axis_tlast``.

In both mismatch cases every copy carries exactly ``length`` payload bytes.

3. Lookup and dispatch
======================

The packet's index selects one replication entry, which lists up to eight
branches. Each valid branch names a lane (0 to 3) and a downstream node (0 to
255). For every valid branch, in branch order, the named lane sends one copy of
the packet built from that node's segment-list entry. A node can appear in
several branches, and then gets several copies.

An entry is dropped, and the PKT_DROP counter incremented, when it holds an
uncorrectable SEC-DED error or no valid branch. A dropped packet sends no copy,
and its payload-buffer space is reclaimed. A corrected error in either word of
an entry increments REP_CORR once for the lookup, and an uncorrectable one
increments REP_UNCORR once. A copy whose segment-list entry has an
uncorrectable error is dropped, and SEG_UNCORR is incremented. A corrected
error in any word of that entry increments SEG_CORR once for the lookup.
When one word of an entry is corrected and another is uncorrectable, both
counters of that table are incremented for the lookup.

Copies leave each lane in the order of their packets, and within a packet in
branch order. There is no order between lanes.

3.1 Dispatch queue and credits
------------------------------

Looked-up entries wait in a four-entry dispatch queue. Every lane takes the
requests of each entry in queue order, at most one per cycle: one request for
each of its branches, or a single no-copy request if the entry has no branch
for that lane. A dropped entry gives a no-copy request to every lane. A lane
accepts a request only while it holds a credit. It holds ``COPIES`` credits
(3), spends one for each request, and regains it when the copy's last beat has
been accepted at its egress port, when the copy is dropped, or when a no-copy
request has been processed. Credits return in request order, at most one per
cycle, so a request's credit returns only after the credits of all earlier
requests of its lane. A queue slot is freed when every lane has taken all of
its entry's requests.

A stalled egress port therefore stops the other lanes only after they have run
ahead by the queue and the stalled lane's own requests. If ``m{k}_axis_tready``
is held low from idle and the first packet has a copy for lane k, lane k
accepts ``COPIES`` requests and sends nothing.
With ``p`` the number of packets all of whose lane-k requests are among them,
exactly ``p + 4`` packets are admitted, provided that they fit in the payload
buffer, and every other lane sends all of their copies. Admission then stops
until lane k sends.

4. Copies
=========

4.1 Header
----------

Each copy is a header of 54, 58, 94 or 98 bytes followed by the packet's
``length`` payload bytes. The header is formed from the node's segment-list
entry (section 6.2), the lane's source registers (section 7.3) and the
packet's sideband. Multi-byte fields are sent most significant byte first.
The source registers are sampled once for each copy, when its header is
started, so that a copy carries one value of each even when it is rewritten
during the copy. The header layout is given in the following table, with
``v`` = 4 for a VLAN tag and 0 without one.

============== ====== =====================================================
Offset         Bytes  Content
============== ====== =====================================================
0              6      Destination MAC: node's next-hop MAC
6              6      Source MAC: SRC_MAC
12             4      VLAN tag, if present: 0x8100, then the node's TCI
12 + v         2      EtherType 0x86DD
14 + v         1      0x60 OR traffic class bits 7:4
15 + v         1      Traffic class bits 3:0, then flow-label bits 19:16 (0)
16 + v         2      Flow label bits 15:0 (0)
18 + v         2      Payload length: ``length``, plus 40 with two carriers
20 + v         1      Next header: 43 with two carriers, else next_header
21 + v         1      Hop limit
22 + v         16     Source address: SRC_IP
38 + v         16     Destination address: carrier 0
54 + v         1      Two carriers only: next_header
55 + v         1      Header extension length: 4
56 + v         1      Routing type: 4
57 + v         1      Segments left: 1
58 + v         1      Last entry: 1
59 + v         1      Flags: 0
60 + v         2      Tag: 0
62 + v         16     Segment list [0]: carrier 1
78 + v         16     Segment list [1]: carrier 0
============== ====== =====================================================

4.2 Beats
---------

A copy of ``H`` header bytes takes ``ceil((H + length) / 32)`` beats. Every
beat but the last has all 32 bytes valid. The last has ``s_axis_tlast``'s
counterpart ``m{k}_axis_tlast`` set, and ``m{k}_axis_tkeep`` has its low
``(H + length) mod 32`` bits set, or all 32 bits when that is 0. Bytes whose
keep bit is 0 are zero.

Payload is forwarded as it arrives. A beat that needs payload not yet received
waits with ``m{k}_axis_tvalid`` low, also inside a copy. ``m{k}_axis_tready``
low stalls lane k alone. A beat offered with ``m{k}_axis_tvalid`` high is held
unchanged until it is accepted, and no beat is lost or repeated.

4.3 Latency and rate
--------------------

Latency is counted in ``clk`` cycles from the rising edge at which the first
beat of a packet is accepted (``s_axis_tvalid`` and ``s_axis_tready`` high) to
the first rising edge at which the first beat of one of its copies is offered
(``m{k}_axis_tvalid`` high) on an egress port. On an idle engine with every
egress port ready it is exactly 12 cycles, on every lane and for every header
length.

With eight branches, two on each lane, and 256-byte packets with 98-byte
headers, the engine accepts one packet every 24 cycles in steady state, and
every lane sends its copies without an idle cycle between them.

5. SEC-DED code
===============

Every table word is a 64-bit codeword that protects 57 data bits ``d[56:0]``.
Codeword bits 1 to 63 form a Hamming code: bits 1, 2, 4, 8, 16 and 32 are check
bits, and the data bits fill the remaining positions in ascending order, so
``d[0]`` is bit 3, ``d[1]`` is bit 5 and ``d[56]`` is bit 63. Check bit ``2^j``
is the exclusive OR of all bits 1 to 63 whose position has bit ``j`` set, other
than itself. Bit 0 is the exclusive OR of bits 1 to 63, so a codeword has even
parity.

On a read, the syndrome is the 6-bit exclusive OR of the positions of all set
bits among bits 1 to 63, and the parity is the exclusive OR of all 64 bits.

======== ======== ============================================================
Parity   Syndrome Outcome
======== ======== ============================================================
0        0        No error
1        any      Corrected: the bit at the syndrome position (bit 0 if 0) is
                  inverted
0        not 0    Uncorrectable
======== ======== ============================================================

A corrected word is not written back.

SEC-DED protection of memory words is used as in LEON-1 Processor, First
Evaluation Results, sections 3.3 and 4, which protect 32-bit words with a
7-bit code. This engine applies the same kind of code to 57-bit words.

6. Tables
=========

Tables are not cleared by any reset. Software writes every entry that it uses
before it sets the enable bit.

6.1 Replication table
---------------------

The replication table has 512 entries of two codewords. The data bits of an
entry are ``e[113:0] = {word1.d, word0.d}``. Branch ``b`` (0 to 7) occupies
``e[11*b+10:11*b]``.

============ ========= =================================================
Bits         Field     Meaning
============ ========= =================================================
11b          valid     Branch valid
11b+2:11b+1  lane      Lane 0 to 3
11b+10:11b+3 node      Downstream node 0 to 255
113:88       reserved  Written as 0, ignored
============ ========= =================================================

6.2 Segment-list table
----------------------

Every lane has a segment-list table of 256 nodes of six codewords. The data
bits of an entry are ``e[341:0] = {word5.d, ..., word0.d}``.

========= =============== ===========================================
Bits      Field           Meaning
========= =============== ===========================================
47:0      next_hop_mac    Destination MAC
63:48     vlan_tci        VLAN tag control information
64        vlan            VLAN tag present
65        two_carriers    Two carriers and a routing header
71:66     reserved        Written as 0, ignored
199:72    carrier0        First compressed-SID carrier
327:200   carrier1        Second carrier, used with two_carriers
341:328   reserved        Written as 0, ignored
========= =============== ===========================================

7. Registers
============

7.1 Access
----------

The APB slave follows the APB conventions summarized in Chapter 3 AMBA System
Implementation, section 3.1, with the wait and error signals ``pready`` and
``pslverr`` of the AMBA 3 APB protocol. Registers are
32 bits wide at word-aligned byte addresses. An unmapped address reads 0 and
ignores a write, without an error. Every access crosses to the ``clk`` domain
and is carried out there, so ``pready`` stays low until the core has finished
it. A write to TA_CMD finishes when the table operation has finished.
Consecutive accesses are therefore at least 40 ``clk`` cycles apart.

An address whose bits 1:0 are not 0 is unmapped. Register bits that the map
does not name read 0. Because power-up is a core reset, the first APB access
after power-up ends with ``pslverr`` (section 8).

7.2 Register map
----------------

The register map is given in the following table. RO registers ignore writes.
A write of any value to a counter clears it. A counter wraps at 2^32. When a
counter is cleared in the cycle of an increment, it reads 0 afterwards.

======= ============ ==== ==================================================
Address Name         Type Content
======= ============ ==== ==================================================
0x000   ID           RO   0x4D52_4501
0x004   CTRL         RW   Bit 0: enable
0x010   TA_ADDR      RW   Bits 8:0 index, 11:9 word, 13:12 lane, 17:16 table
0x014   TA_WDATA0    RW   Write data bits 31:0
0x018   TA_WDATA1    RW   Write data bits 63:32
0x01C   TA_CMD       WO   Bits 1:0 operation, reads 0
0x020   TA_RDATA0    RO   Read data bits 31:0
0x024   TA_RDATA1    RO   Read data bits 63:32
0x028   TA_RSTAT     RO   Bit 0 corrected, bit 1 uncorrectable
0x100   PKT_IN       CNT  Packets admitted with a valid length
0x104   PKT_DROP     CNT  Packets dropped at lookup
0x108   LEN_ERR      CNT  Length errors
0x10C   REP_CORR     CNT  Corrected replication-table lookups
0x110   REP_UNCORR   CNT  Uncorrectable replication-table lookups
0x114   SEG_CORR     CNT  Corrected segment-list lookups, all lanes
0x118   SEG_UNCORR   CNT  Uncorrectable segment-list lookups, all lanes
0x120   COPIES0      CNT  Copies sent by lane 0 (0x124, 0x128, 0x12C: lanes 1 to 3)
======= ============ ==== ==================================================

7.3 Table access
----------------

TA_ADDR selects a table and a word. The table field is 0 for the replication
table, 1 for the segment-list table of the lane in the lane field, and 2 for
the source registers. Index bit 8 is used by the replication table only. A word
number beyond the table's last word, and table 3, make an operation do nothing
(a read then returns 0 with TA_RSTAT 0). The operations written to TA_CMD are
given in the following table.

=== ========= ================================================================
Op  Name      Action
=== ========= ================================================================
0   stage     Copies TA_WDATA bits 56:0 (all 64 bits for table 2) to the
              staging register of the word
1   commit    Encodes all staged words and writes the whole entry at the index
              in one cycle
2   raw       Writes TA_WDATA bits 63:0 unchanged as the codeword of one word
3   read      Reads one codeword into TA_RDATA and its decoding into TA_RSTAT
=== ========= ================================================================

Every table has its own staging registers: the replication table at the top,
and the segment-list table and the source registers in every lane. Staging
registers are kept after a commit, so entries that differ in one word
need one stage and one commit. A core reset clears them, so a commit without
staging writes valid codewords of all-zero data. TA_RDATA and TA_RSTAT change
only on a read or a core reset. A read of source word 0 returns 0 in bits 63:48, a read of
word 3 returns 0 in bits 63:16, and TA_RSTAT is 0 after a source read. A raw write is a diagnostic access for planting
errors and changes one word only.

The source registers (table 2) are held in every lane. Stage and commit act on
all four lanes at once. A read returns lane ``lane``'s active value, and a raw
write does nothing. The words are given in the following table.

===== ======================================================
Word  Content
===== ======================================================
0     Bits 47:0: source MAC (SRC_MAC)
1     Bits 63:0: source IPv6 address bits 63:0 (SRC_IP)
2     Bits 63:0: source IPv6 address bits 127:64
3     Bits 7:0: hop limit; bits 15:8: traffic class
===== ======================================================

7.4 Meeting requests
--------------------

The following cases meet on one address or resource.

- A lookup and a table access on one macro in the same cycle: the access is
  carried out first and the lookup one cycle later. Latency grows by one cycle
  for that packet only.
- A lookup of an entry that is being committed: the lookup sees the whole old
  entry or the whole new entry. It sees the new one if its macro read comes
  after the commit's write cycle.
- A raw write to a word in use: a lookup can see one word changed.
- A source-register commit during a copy: the copy carries the values sampled
  when its header was started.
- A counter clear and an increment in one cycle: the counter reads 0.
- Admission against a stalled lane: admission waits for space in every lane
  and for a queue slot. No packet is dropped for lack of space.

8. Resets
=========

The two resets are independent. Their effects are given in the following
table.

=================== =========================================================
Reset               Effect
=================== =========================================================
rst_n (core)        Clears every pipeline, queue, credit, staging register and
                    source register, and every other register of section 7.2
                    but ID. A copy in progress is cut off without ``tlast``.
                    Tables are kept.
presetn (APB)       Returns the APB side to idle and abandons an access in
                    progress. Traffic and configuration are not disturbed.
=================== =========================================================

``rst_n`` may be asserted for any time, also shorter than one ``clk`` period.
Inside the engine the core reset lasts at least 16 ``clk`` cycles after
``rst_n`` rises, so that every lane has been reset before the top runs again.
The ingress source and the egress slices must be reset with the engine.

The ports behave as follows around a reset.

- ``s_axis_tready`` falls as soon as ``rst_n`` falls, without waiting for a
  clock edge, and stays low until CTRL.enable has been set after the reset. No
  beat is accepted while the reset is pending.
- Every ``m{k}_axis_tvalid`` falls at the sixth rising edge of ``clk`` after
  ``rst_n`` falls, so a slice samples it low from the seventh, until a packet
  has been admitted after the reset. Beats that a slice samples up to the
  sixth edge belong to copies that the reset cuts off.
- ``pready`` falls as soon as ``presetn`` falls and stays low until the APB
  side has left its reset, about four ``pclk`` cycles after ``presetn`` rises.
  An access started in that time waits for it.

A core reset sets a flag in the ``clk`` domain. After the reset, the core
carries out no request until it has seen the request withdrawn, and the first
request that it receives is refused and ends with ``pslverr`` high. The
outcome of each access that meets a core reset is given in the following
table.

====================================== ======================================
Access                                 Outcome
====================================== ======================================
Finished by the core before the reset  Completes normally with its data. The
                                       next access ends with ``pslverr``.
In progress in the core at the reset   Ends with ``pslverr``. It may have
                                       taken effect, with its own operands.
Started after the reset                The first ends with ``pslverr`` and
                                       has no effect.
====================================== ======================================

A request is therefore never carried out with operands that the reset has
cleared. ``prdata`` is not defined when ``pslverr`` is high. APB accesses
started during a core reset wait with ``pready`` low until the core side has
left reset.

9. Lane partition ports
=======================

Every lane partition ``mre_lane`` (instances ``u_lane0`` to ``u_lane3``) has
the ports below. Every input except ``clk`` and ``m_axis_tready`` is registered
directly behind the port, and every output except the ``m_axis_`` group is
driven directly from a register. The top registers the other side in its
column at the lane's mouth. Pulses are one cycle wide.

============== ===== ===== ===================================================
Port           Dir   Width Function
============== ===== ===== ===================================================
clk            in    1     Core clock
rst_n          in    1     Synchronous core reset, active low, from a top
                           register; registers and outputs cleared at the
                           second rising edge after the first that samples it
                           low
bc_valid       in    1     Payload beat write
bc_addr        in    8     Beat position: bits 6:0 buffer address, bit 7 lap
bc_data        in    256   Payload beat
cq_valid       in    1     Copy request pulse
cq_node        in    8     Downstream node
cq_start       in    8     Position of the packet's first beat, with lap bit
cq_len         in    13    Payload length in bytes, 1 to 4,096
cq_nh          in    8     Next header from the sideband
cq_last        in    1     Last request of this packet for this lane
cq_nocopy      in    1     No copy: retire only
cq_credit      out   1     Credit pulse: one request slot has been freed
rl_valid       out   1     Retire pulse: the packet's payload is no longer read
rl_beats       out   8     Beats freed by the retire, 1 to 128
ta_req         in    1     Table access request pulse
ta_op          in    2     Operation as in TA_CMD
ta_source      in    1     1: source registers, 0: segment-list table
ta_node        in    8     Node
ta_word        in    3     Word
ta_wdata       in    64    Write data
ta_ack         out   1     Access finished pulse
ta_rdata       out   64    Read data, valid with ta_ack
ta_rstat       out   2     Read decoding, valid with ta_ack
ev_corr        out   1     Segment-list lookup corrected
ev_uncorr      out   1     Segment-list lookup uncorrectable, copy dropped
ev_copy        out   1     Last beat of a copy accepted at the egress port
m_axis_tdata   out   256   Egress beat
m_axis_tkeep   out   32    Egress byte enables
m_axis_tlast   out   1     Last beat of a copy
m_axis_tvalid  out   1     Egress beat valid
m_axis_tready  in    1     Egress ready, drives the egress and skid registers
scan_en        in    1     Scan shift enable
test_mode      in    1     Test mode
scan_in        in    8     Scan chain inputs
scan_out       out   8     Scan chain outputs
============== ===== ===== ===================================================

Beats of one packet are written at consecutive positions. The lane counts the
beats written, and a copy's beat ``b`` at position ``cq_start + b`` (modulo 256)
can be read once it has been written, never in the cycle in which it is
written. The top sends the request of a packet only after its first beat has
been written, and never has more than 128 beats of unretired packets in a lane.

A lane retires a packet once, after its request with ``cq_last`` has been
processed and its payload will no longer be read. ``rl_beats`` is then the
packet's beat count ``ceil(cq_len / 32)``. The top adds it to that lane's free
space. The top sends one table access at a time and waits for ``ta_ack`` (from
all four lanes for the source registers) before the next. ``ta_word`` never
exceeds the table's last word.
