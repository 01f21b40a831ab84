.. ============================================================================
.. interface.rst : MEKBUDA-CSM ports, packets and registers
.. ============================================================================

=====================================
MEKBUDA-CSM interface specification
=====================================

1 Function
==========

MEKBUDA-CSM stores compressed channel state for one 64T64R sector. The
channel estimator sends candidate beams for each subband and user-layer on the
CSI ingress. The block keeps the strongest of them as 20-bit polar entries. On
a scheduler request it expands one subband-layer into 64 complex 12-bit
weights on the weight egress of the partition that holds the user-layer.

The block serves 128 user-layers (0 to 127) of 13 subbands (0 to 12). User-layer
L is held by partition g = L / 32 and leaves on weight lane group g. Every
figure in this document is exact, so a reference model built from it is
bit-exact with the RTL.

The sizing parameter KEPT is the number of entries that can be kept for one
subband-layer. It is 12 in this release and may lie between 12 and 20.

2 Clocks and resets
===================

The clocks are listed in the table below. core_clk and csi_clk are
asynchronous to each other.

==========  =============  ============  =====================================
Clock       Frequency      Period        Logic
==========  =============  ============  =====================================
core_clk    1,105.92 MHz   0.90422 ns    select, conversion, packing, requests,
                                         partitions, egress
csi_clk     737.28 MHz     1.35634 ns    CSI ingress, pass one
scan_clk    100 MHz        10 ns         scan shift, with test_mode at 1
==========  =============  ============  =====================================

core_rst_n and csi_rst_n are active low and asynchronous to every clock. Each
must be held low for at least 4 cycles of csi_clk, with both clocks running.
A reset of one domain alone has the effects given in section 9. In functional
operation test_mode and scan_en are 0.

3 Ports
=======

3.1 Top level
-------------

The top-level ports of csm_top are listed below. Every output is driven from a
register. csi_ready, req_ready and wgt<g>_tx also pass through one AND gate with
their domain's synchronized reset, so they fall as soon as the reset asserts.
Inputs are sampled on the rising edge of their clock.

=====================  ===  =====  ==========  =================================
Port                   Dir  Width  Clock       Description
=====================  ===  =====  ==========  =================================
core_clk               in   1                  core clock
csi_clk                in   1                  ingress clock
scan_clk               in   1                  test clock
core_rst_n             in   1      async       core domain reset, active low
csi_rst_n              in   1      async       ingress domain reset, active low
test_mode              in   1      static      1 selects scan_clk and bypasses
                                               the reset synchronizers
scan_en                in   1      scan_clk    scan shift enable
scan_in                in   48     scan_clk    scan chain inputs
scan_out               out  48     scan_clk    scan chain outputs
csi_valid              in   1      csi_clk     ingress beat valid
csi_ready              out  1      csi_clk     ingress beat accepted
csi_data               in   64     csi_clk     ingress beat
req_valid              in   1      core_clk    request valid
req_ready              out  1      core_clk    request accepted
req_layer              in   7      core_clk    user-layer of the request
req_subband            in   4      core_clk    subband of the request
wgt<g>_tx              out  1      core_clk    egress beat valid, g = 0 to 3
wgt<g>_data            out  64     core_clk    egress beat
wgt<g>_credit          in   1      core_clk    egress credit level
=====================  ===  =====  ==========  =================================

Scan chains 10g to 10g+9 run through partition g. Chains 40 to 45 hold the
top's core_clk registers and chains 46 and 47 its csi_clk registers.

3.2 Partition
-------------

csm_partition is placed four times (u_part0 to u_part3). Its ports are listed
below. All of them are on core_clk, and every output is driven from a register.

==============  ===  =====  ====================================================
Port            Dir  Width  Description
==============  ===  =====  ====================================================
core_clk        in   1      core clock (scan_clk in shift mode)
rst_n           in   1      synchronous reset, active low
test_mode       in   1      test mode
scan_en         in   1      scan shift enable
scan_in         in   10     scan chain inputs
scan_out        out  10     scan chain outputs
req_valid       in   1      request, one cycle per request
req_layer       in   5      user-layer within the partition
req_subband     in   4      subband
req_credit      out  1      one pulse for each request queue entry freed
st_valid        in   1      store operation, one cycle per operation
st_op           in   2      store operation code (section 6.4)
st_addr         in   10     store address
st_data         in   64     store data
st_credit       out  1      one pulse for each store queue entry freed
rb_valid        in   1      readback beat valid
rb_last         in   1      last beat of a readback packet
rb_data         in   64     readback beat
rb_ready        out  1      readback beat accepted
wgt_tx          out  1      egress beat valid
wgt_data        out  64     egress beat
wgt_credit      in   1      egress credit level
==============  ===  =====  ====================================================

req_valid and st_valid carry no handshake. The sender holds one credit for each
free entry of the partition's request queue (4 entries) and store queue (8
entries), and never sends without a credit. After rst_n has been high for one
cycle, the partition returns its initial credits as consecutive pulses: 4 on
req_credit and 8 on st_credit. A rb_valid beat is accepted in a cycle in which
rb_ready is high.

4 Ingress packets
=================

4.1 Framing
-----------

A beat is transferred on csi_data in every csi_clk cycle in which csi_valid and
csi_ready are both high. A packet is a header beat, a length beat and as many
payload beats as the length gives. Bits 63:60 of a header beat hold the marker
4'hA. A length or payload beat never holds 4'hA in bits 63:60, so the block can
find the next packet after an error.

The header beat is given below. Fields not listed are ignored.

=======  =========  ===========================================================
Bits     Field      Value
=======  =========  ===========================================================
63:60    marker     4'hA
59:56    type       0 candidate set, 1 configuration write, 2 configuration read
54:48    layer      user-layer (candidate set)
43:40    subband    subband, 0 to 12 (candidate set)
=======  =========  ===========================================================

The length beat holds the number of payload beats N in bits 5:0. A candidate
set has N from 0 to 32. A configuration packet has N from 1 to 32.
Bits 63:6 of the length beat are ignored.

A candidate payload beat is given below.

=======  ===========  =========================================================
Bits     Field        Value
=======  ===========  =========================================================
44       pol          polarization, 0 or 1
40:32    beam         beam index b, with horizontal index m = b[4:0] and
                      vertical index n = b[8:5]
27:16    i            in-phase component, two's complement
11:0     q            quadrature component, two's complement
=======  ===========  =========================================================

A configuration write payload beat holds a register address in bits 39:32 and
data in bits 31:0. A configuration read payload beat holds a register address
in bits 39:32. Other payload bits are ignored.

4.2 Packet errors
-----------------

The ingress checks every packet. A packet that fails a check is dropped, and
the drop counter (register DROPS) is incremented once for it. The checks are:

* the header's type is 0, 1 or 2;
* a candidate set's subband is at most 12;
* a candidate set's length is at most 32, and a configuration packet's length
  is 1 to 32;
* exactly N payload beats follow the length beat before the next header beat.

A packet that has not completed its N payload beats when a header beat arrives
is dropped, and the header beat starts a new packet. A packet is accepted once
its N-th payload beat has arrived. A non-header beat that arrives after that,
before the next header beat, is surplus. A candidate set followed by surplus
beats is then dropped as well, and the block discards beats until the next
header beat. After a csi or core reset, and after any drop, the ingress
discards every beat until a header beat arrives. Beats discarded until the
next header beat are not counted.

A dropped candidate set whose header was read acts as an order break (section
6.2): the report in progress is abandoned, the set's user-layer is left not
ready, and only a subband 0 set is accepted next. This holds for a set dropped
after it was accepted, because of surplus beats. Surplus beats after a set
that was dropped for its order count one more drop. A configuration packet is
applied only once it is accepted. Surplus beats after an accepted configuration
packet count one drop, and its writes and reads stand. Configuration packets
and packets of a bad type do not affect the order of a report.

5 Entries
=========

5.1 Selection
-------------

For each candidate c of a set the power is P(c) = i*i + q*q, a 24-bit unsigned
number. Pmax is the largest P in the set. A candidate is in range when
P(c) * 2^R >= Pmax, where R is register RANGE (3 dB a step). The strongest
candidate is therefore always in range.

The candidates in range are sorted by falling P. Candidates of equal P keep
their arrival order. The first K of them are kept, in that order, where K is
the smallest of the number in range, KEPT and the subband's share of the report
(section 6.2). A set with N = 0 keeps no entry.

5.2 Phase
---------

The phase of a kept candidate is found by a 12-step vectoring CORDIC, which is
part of this specification. All quantities are two's complement; >>> is an
arithmetic shift right, and z is taken modulo 2^16 (a full turn).

1. x = 4*i, y = 4*q. If i < 0, then x = -x, y = -y and z = 32768; else z = 0.
2. For s = 0 to 11, with d = y >>> s and e = x >>> s (both from before the
   step): if y >= 0 then x = x + d, y = y - e, z = z + A[s]; else
   x = x - d, y = y + e, z = z - A[s].
3. phase = ((z + 512) >> 10) mod 64, in 64ths of a turn.

The angle table A is given below.

======  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==
s       0     1     2     3     4    5    6    7   8   9   10  11
A[s]    8192  4836  2555  1297  651  326  163  81  41  20  10  5
======  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==

5.3 Amplitude
-------------

The amplitude code is taken from the candidate's power against the fixed full
scale of the estimator's components, so entries of different subbands keep
their relative scale. The strongest candidate is used only for the range test.
For P = 0 the code is 15. Otherwise let e be the position of the highest set
bit of P, b the bit below it (0 when e is 0), and L = e + b. The code is
a = 23 - L, limited to 0 to 15. One step is 3 dB, so the code covers 45 dB,
and every candidate 45 dB or more below full scale takes code 15.

5.4 Entry format
----------------

Each kept candidate is stored as the 20-bit entry given below.

=======  =======  ===============================
Bits     Field    Value
=======  =======  ===============================
19:11    beam     beam index
10       pol      polarization
9:6      amp      amplitude code
5:0      phase    phase in 64ths of a turn
=======  =======  ===============================

6 Storage
=========

6.1 Memory layout
-----------------

Partition g holds user-layers 32g to 32g+31. Local user-layer l = L mod 32 owns
2,048 bits, bits 0 to 2047 of its region. Region bit t lies in bank
(t / 64) mod 4, row 8l + t / 256, bit t mod 64. The four banks of a row
together form a 256-bit row, bank 0 in the lowest bits.

A report holds the entries of subbands 0 to 12 back to back, 20 bits each,
entry 0 of subband 0 at region bit 0. The entries of a subband start at bit
offset 20 times the number of entries stored for the subbands before it, so
every offset is a multiple of 20.

The directory holds one 16-bit field for each subband: bits 10:0 the bit
offset and bits 15:11 the entry count. Subband s of local user-layer l is field
s mod 4 (bits 16(s mod 4)+15 to 16(s mod 4)) of directory word 4l + s / 4.
Fields 13 to 15 of a user-layer are 0.

6.2 Reports
-----------

The 13 candidate sets of a user-layer's report arrive back to back, subband 0
to 12. A report stores at most 96 entries. Subband s stores
K = min(in range, KEPT, floor((96 - used) / (13 - s))) entries, where used is
the number stored for subbands 0 to s-1. With every subband rich and KEPT 16,
subbands 0 to 7 store 7 entries each and subbands 8 to 12 store 8 each.

A report is taken in as follows.

* A candidate set for subband 0 always starts a new report for its user-layer.
  A report in progress for any user-layer is abandoned.
* A set for subband s > 0 continues the report in progress when it is for the
  same user-layer and s is the next subband.
* Any other set breaks the order. It is dropped and counted in DROPS, the
  report in progress is abandoned, and the set's user-layer is made not ready.
  Only a subband 0 set is accepted after that.

6.3 Ready flags
---------------

Each partition keeps a ready flag for each of its 32 user-layers. All flags are
clear after a core reset. A user-layer's flag is cleared before the first store
of a subband 0 set, and set after the last store of its subband 12 set. A
dropped set or an abandoned report leaves its user-layer's flag clear. Surplus
beats after a subband 12 set clear the flag again, however late they arrive
before the next header beat (section 4.2). The flag
is set no later than 300 core_clk cycles after the last payload beat of the
subband 12 set was accepted at the ingress, when no requests are waiting.

6.4 Store operations
--------------------

The top writes a partition with the store operations given below. st_addr bits
that an operation does not use are 0.

=====  ===================  ===============================================
st_op  Operation            Address and data
=====  ===================  ===============================================
0      bank word write      st_addr[9:2] row, st_addr[1:0] bank, st_data word
1      directory write      st_addr[6:0] directory word, st_data word
2      clear ready flag     st_addr[4:0] local user-layer
3      set ready flag       st_addr[4:0] local user-layer
=====  ===================  ===============================================

The memories have no write mask, so every write carries a whole 64-bit word.
Bits of a word beyond the last entry of a report are 0, and so are the fields
of a directory word for subbands that the report has not reached.

7 Requests and weights
======================

7.1 Requests
------------

A request is accepted in a core_clk cycle in which req_valid and req_ready are
both high. req_ready is low while the core domain is in reset and until every
partition has returned its request credits. It is low also while the request
register is full. Requests are answered in order for each lane group. Requests
for different lane groups are served independently. A lane group holds up to
6 requests that it has not finished answering. A request beyond them waits in
the request register, and req_ready stays low for every lane group until that
lane group can take it.

A request with subband over 12, or for a user-layer that is not ready, is
answered by a weight packet with the not-ready status and 24 payload beats of
zero.

7.2 Weights
-----------

For a request on user-layer L and subband s, let the stored entries be k = 0 to
K-1. Antenna position p (0 to 31) has column x = p mod 8 and row y = p / 8. For
entry k with beam indices m and n, phase f and amplitude code a:

* t = (f + 2*m*x + 4*n*y) mod 64;
* rI = (AMP[a] * COS[t] + 256) >>> 9 and rQ = (AMP[a] * SIN[t] + 256) >>> 9.

For each polarization v, sI and sQ are the sums of rI and rQ over the entries
of polarization v. The weight is wI = sat((sI + 1) >>> 1) and
wQ = sat((sQ + 1) >>> 1), where sat limits to -2048 to 2047. A position with no
entry of polarization v has weight 0.

The tables are COS[t] = round(1023 cos(2 pi t / 64)) and
SIN[t] = round(1023 sin(2 pi t / 64)), rounded half away from zero, and
AMP[a] = round(1023 * 2^(-a/2)). The table below gives COS[0] to COS[16];
COS[32 - t] = -COS[t], COS[64 - t] = COS[t] and SIN[t] = COS[(t - 16) mod 64].

=====  ====  ====  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
t      0     1     2     3    4    5    6    7    8    9    10   11   12   13   14   15   16
COS    1023  1018  1003  979  945  902  851  791  723  649  568  482  391  297  200  100  0
=====  ====  ====  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

=====  ====  ===  ===  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==
a      0     1    2    3    4    5    6    7   8   9   10  11  12  13  14  15
AMP    1023  723  512  362  256  181  128  90  64  45  32  23  16  11  8   6
=====  ====  ===  ===  ===  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==  ==  ==

Weight j = 2p + v is the weight of position p and polarization v, and the
64 weights leave in order of j.

7.3 Weight packets
------------------

A weight packet is a header beat, a length beat of 24 and 24 payload beats.
The header beat is given below.

=======  ==========  ========================================================
Bits     Field       Value
=======  ==========  ========================================================
63:60    marker      4'hA
59:56    type        4 weights
52:48    layer       user-layer within the lane group (L mod 32)
43:40    subband     the request's subband
32       not_ready   1 when the user-layer was not ready or the subband over 12
=======  ==========  ========================================================

Other header bits are 0. Weight word W[j] is {wI, wQ}, 24 bits with wI in
bits 23:12. Payload beats 3h, 3h+1 and 3h+2 carry bits 63:0, 127:64 and 191:128
of the 192-bit group {W[8h+7], ..., W[8h+1], W[8h]}, for h = 0 to 7. Payload
beats are dense, so the receiver frames by the length.

7.4 Egress credit
-----------------

wgt<g>_credit is a level. wgt<g>_tx is high after a rising edge of core_clk
only if that edge sampled wgt<g>_credit high. The receiver lowers credit while
at least 4 of its slots are still free. No credit count is kept.
With credit held high a lane group carries one weight packet every 32 cycles,
and at most one other packet beat in every free cycle. A packet is never
interleaved with another.

7.5 Latency and rate
--------------------

A request is counted from the cycle in which it is accepted to the cycle in
which the first payload beat of its packet leaves with wgt<g>_tx high. Without
contention, with credit high, this is at most 23 core_clk cycles. Requests
sent back to back to every lane group give 64 weights on each lane group every
32 cycles.

8 Configuration
===============

8.1 Registers
-------------

The registers are given below. They are in the core domain. A configuration
write or read applies in packet order with the candidate sets: a write applies
to every set that arrives after it. An unmapped address reads 0, and a write to
it is ignored.

=======  ========  ====  ============  ==========================================
Address  Name      Type  Reset         Description
=======  ========  ====  ============  ==========================================
8'h00    ID        RO    32'h43534D01  block identifier
8'h01    RANGE     RW    8             bits 3:0: range R of the selection
                                       (3 dB steps); bits 31:4 are ignored
                                       and read 0
8'h02    SETS      RO    0             candidate sets stored, 16 bits, wrapping
                                       (a set later dropped for surplus beats
                                       is counted)
8'h03    DROPS     WC    0             packets and sets dropped, 16 bits,
                                       saturating; a write clears it
8'h04    REQUESTS  RO    0             requests accepted, not-ready ones
                                       included, 16 bits, wrapping
8'h05    SCRATCH   RW    0             32-bit scratch register
=======  ========  ====  ============  ==========================================

8.2 Readback
------------

A configuration read of N addresses is answered by a readback packet on lane
group 0: a header beat with type 5 in bits 59:56 and the marker, a length beat
of N, and N payload beats, each with the address in bits 39:32 and the data in
bits 31:0. It leaves between weight packets. A readback packet of up to 6
beats fits the free beats of an interval, so with requests back to back lane
group 0 still carries one weight packet every 32 cycles. Readback packets
leave in the order of their reads. The order between a readback packet and a
weight packet that are both waiting is free. A read of REQUESTS counts every
request accepted before the read packet was accepted, and may count those
accepted until its readback beat leaves.

9 Resets of one domain
======================

9.1 Core reset alone
--------------------

A core reset returns every core_clk register of the top and the partitions to
its reset value, the configuration registers included. All ready flags are
cleared, so every user-layer is not ready until its next report is complete.
Both crossing buffers are emptied. A weight packet in progress is cut, and
wgt<g>_tx is low while the core domain is in reset, so the receiver's side must
be reset with it. req_ready is low during the reset and until the partitions
have returned their credits. csi_ready is low from at most 4 csi_clk cycles
after core_rst_n falls until at most 8 csi_clk cycles after the core domain has
left reset. The ingress then discards beats until a header beat arrives, so a
packet cut by the reset is never stored. Memory contents are kept but are not
read until rewritten.

9.2 CSI reset alone
-------------------

A csi reset returns the ingress to its reset state. csi_ready is low while
csi_rst_n is low and for at most 8 csi_clk cycles after, or longer while a
configuration packet that the core side had begun still holds a crossing
buffer. Both crossing buffers are emptied, and a set whose selection on the
core side has not finished is abandoned. A configuration packet that the core
side has not begun is lost with its buffer. One that it has begun is applied
whole, and its readback leaves whole. Drops found at the ingress before the
reset are counted, and the order breaks and flag clears that go with them are
applied in packet order. A report in progress then breaks its order at its
next set unless that set is a subband 0. A packet cut by the reset is not
counted in DROPS. Requests, stored reports, registers and the egress are not
affected.

9.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. A domain is
in reset from the first rising edge of its clock at which its reset input is
sampled low until its reset synchronizer releases. csi_ready is low while the
csi domain is in reset and in the window that section 9.1 gives for a core
reset. req_ready is low while the core domain is in reset. The core reset
reaches the partitions through the spine registers, so every wgt<g>_tx is low
from at most 4 core_clk cycles after the core domain enters reset until it
leaves reset, and no readback leaves then. An access in the first cycle in
which a ready signal is high is accepted and served.

10 Outcomes of meeting requests
===============================

The table below gives the outcome wherever two requests can meet on one
address or resource.

==========================================  ====================================
Meeting                                     Outcome
==========================================  ====================================
Request and report store on one user-layer  A request that checks the ready flag
                                            before it is cleared returns the old
                                            report whole. A later one returns
                                            not ready until the new report is
                                            complete. A mixed vector is never
                                            returned.
Request for a user-layer that is not ready  Weight packet with not_ready set and
                                            zero weights.
Bank read and store write in one cycle      The read goes first. Store writes
                                            also wait while any request is
                                            between its ready check and its
                                            last bank read.
Configuration write and sets in flight      Applied in packet order: sets that
                                            arrived before it use the old value.
Readback and weights on lane group 0        Whole packets, never interleaved.
                                            The order between them is free.
Requests for one lane group                 Answered in order of acceptance.
Requests for different lane groups          Independent, in any order.
Reset of one domain                         Section 9.
==========================================  ====================================
