=============
TIU interface
=============

The TIU takes cluster records on the fill port and groups of rays on the ray
port, tests every ray against every triangle of its cluster, and returns one
hit record per ray on the hit port, in the order in which the rays were
accepted. All three streams run on ``core_clk``. An AXI4-Lite slave on
``cfg_clk`` holds the control, status, error and counter registers. This
document is the reference for the testbench and for integration. The
architecture behind it is in the TIU specification.


Ports
=====

Every port but the clocks is on the west edge of the block. Clocks enter at
the northeast corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.2 GHz (0.833 ns) clock of the streams and of the tile row
   * - ``cfg_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by two outside the block, rising edges on
       ``core_clk`` rising edges
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of the core domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - synchronous reset of the register slave, active low
   * - ``ray_valid``
     - in
     - 1
     - ``core_clk``
     - a ray is offered
   * - ``ray_ready``
     - out
     - 1
     - ``core_clk``
     - the TIU can take a ray
   * - ``ray_last``
     - in
     - 1
     - ``core_clk``
     - this ray is the last of its group
   * - ``ray_data``
     - in
     - 136
     - ``core_clk``
     - ray word (section `Ray word`_)
   * - ``fill_valid``
     - in
     - 1
     - ``core_clk``
     - a record beat is offered
   * - ``fill_ready``
     - out
     - 1
     - ``core_clk``
     - the TIU can take a beat
   * - ``fill_last``
     - in
     - 1
     - ``core_clk``
     - this beat is the last of its record
   * - ``fill_data``
     - in
     - 256
     - ``core_clk``
     - record word (section `Cluster record`_)
   * - ``hit_valid``
     - out
     - 1
     - ``core_clk``
     - a hit record is offered
   * - ``hit_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the hit record
   * - ``hit_data``
     - out
     - 48
     - ``core_clk``
     - hit word (section `Hit word`_)
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr[11:0]``,
       ``csr_awprot[2:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata[31:0]``,
       ``csr_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr[11:0]``,
       ``csr_arprot[2:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata[31:0]``,
       ``csr_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, ``[7:0]`` for the ``core_clk`` chains and ``[8]``
       for the ``cfg_clk`` chain
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, same order

Every output except ``scan_out`` is driven straight from a register. The
module header lists the ports in the order of this table.


Clocks and handshakes
=====================

``cfg_clk`` runs at half the rate of ``core_clk`` and every ``cfg_clk`` rising
edge is also a ``core_clk`` rising edge. Counters and error bits count on
``core_clk`` and are read by the register slave over the timed path between
the two clocks, so there is no synchronizer and no crossing latency to allow
for. Edge numbers in this document count rising edges of the clock named.

The ray, fill and hit ports follow the usual valid and ready rule. A transfer
takes place at a rising edge of ``core_clk`` at which valid and ready are both
high. The source keeps valid high and its data and last bit stable until the
transfer. The TIU keeps ``hit_valid`` high and ``hit_data`` stable until the
transfer, and lowers ``hit_valid`` without a transfer only when a core reset
starts. A ready can fall without a transfer (see `Flow control`_), and every
ready and valid output comes from a register, so none of them depends on a
valid or ready input in the same cycle.

``scan_en`` must be low whenever the block runs in functional mode. Then
``scan_in`` is ignored and ``scan_out`` carries no information (in the RTL it
is 0 from the 20th ``core_clk`` edge after power-up).


Ray word
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - format
   * - [15:0]
     - origin x
     - signed, 2 fraction bits (raw / 4 grid units)
   * - [31:16]
     - origin y
     - same as origin x
   * - [47:32]
     - origin z
     - same as origin x
   * - [63:48]
     - shear Sx
     - signed, 14 fraction bits (raw / 16384)
   * - [79:64]
     - shear Sy
     - same as Sx
   * - [93:80]
     - shear Sz
     - signed 14 bits, 12 fraction bits (raw / 4096)
   * - [95:94]
     - dominant axis k
     - 0 is x, 1 is y, 2 is z, and 3 is taken as 2
   * - [115:96]
     - tmax
     - unsigned, 7 fraction bits (raw / 128 grid units)
   * - [135:116]
     - tag
     - returned unchanged in the hit word

All coordinates are in the quantization grid of the cluster that the ray's
group goes with. For a ray with direction d and dominant axis k, traversal
sets Sx = d[kx] / d[k], Sy = d[ky] / d[k] and Sz = 1 / d[k], with kx and ky as
in section `Intersection arithmetic`_.

Traversal guarantees the following ranges:

* every origin component in [0, 4095.75] (raw 0 to 16383),
* Sx and Sy in [-1.0, 1.0] (raw -16384 to 16384),
* Sz and tmax any value of their fields.

A ray outside these ranges is still processed by the exact arithmetic of
section `Intersection arithmetic`_, including its saturation steps, and still
gets exactly one hit record. Its result is then what that arithmetic gives,
which need not be a meaningful intersection.


Hit word
========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [19:0]
     - t, in the encoding of tmax, 0 for a miss
   * - [26:20]
     - triangle index (0 to 127), 0 for a miss
   * - [27]
     - hit flag
   * - [47:28]
     - tag of the ray

Every accepted ray gets exactly one hit record, and the records leave in the
order in which the rays were accepted on the ray port, across groups and
batches. A ray whose cluster has no triangle, or whose record is malformed,
gets a miss.


Groups and batches
==================

The rays that traversal sends for one cluster form a group, and ``ray_last``
marks its last ray. Groups and records pair up in order. The k-th record (the
k-th ``fill_last`` beat since the core reset) goes with the k-th group (the
k-th ``ray_last`` ray). Either may arrive first. A group accepted before its
record waits for it, and a record accepted before its group waits for that.

Inside the TIU a group is cut into batches of at most 32 consecutive rays. A
batch closes at the ray with ``ray_last`` or at its 32nd ray, whichever comes
first. A group of 33 rays thus runs as a batch of 32 and a batch of 1, both
against the same cluster, and a group of exactly 32 rays runs as one batch.
The cut is not visible at the ports except in timing.


Cluster record
==============

A record is the sequence of fill beats up to and including the one with
``fill_last``. Beat i is record word i. A cluster holds at most 66 vertices
and 128 topology codes, and a record at most 256 words. The 66 vertices let one
record carry a plain strip of 64 triangles, which has no shared vertex apart
from its edges. Bits and words that this section does not name are ignored.

Header
------

Word 0 is the header. Every bit not listed is reserved and ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bits
     - field
     - meaning
   * - [6:0]
     - NV
     - vertex count, 0 to 66
   * - [15:8]
     - NC
     - topology code count, 0 to 128
   * - [23:16]
     - WT
     - word index of the first topology word

Vertex blocks
-------------

Vertices are packed in blocks of eight, starting at word 1. Block b holds
vertices 8b to 8b + 7, and there are ceil(NV / 8) blocks. The last block may
hold fewer than eight vertices. Only its first NV - 8b vertices are decoded,
but its layout is still that of a block of eight.

A block is one little-endian bit string laid over one or two words. Bit j of
the string is bit (j mod 256) of word (first + j / 256), where first is the
block's first word.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - block bits
     - field
   * - [11:0]
     - base x
   * - [23:12]
     - base y
   * - [35:24]
     - base z
   * - [39:36]
     - wx - 1, the width of the x offsets
   * - [43:40]
     - wy - 1
   * - [47:44]
     - wz - 1
   * - from bit 48
     - eight packed vertices. Vertex j starts at bit 48 + j w, with
       w = wx + wy + wz, and holds its x offset (wx bits, LSB first), then its y
       offset, then its z offset.

Widths run from 1 to 12 bits per axis, so a width field must be 0 to 11. A
block takes one word if 48 + 8w <= 256 (w of 26 or less) and two words
otherwise. The next block starts on the next word. A decoded coordinate is
(base + offset) mod 4096, an unsigned 12-bit grid position.

Topology codes
--------------

The codes start at word WT. Code i is bits [16 (i mod 16) + 15 : 16 (i mod
16)] of word WT + i / 16, so a word holds 16 codes. Codes i >= NC are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - code bits
     - field
   * - [15:14]
     - kind
   * - [13:7]
     - a (vertex index)
   * - [6:0]
     - c (vertex index)

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - kind
     - name
     - meaning
   * - 00
     - reserved
     - malformed record
   * - 01
     - START
     - begins a strip with lead vertices (P, Q) = (a, c) and makes no
       triangle
   * - 10
     - STRIP
     - makes a triangle with (P, Q) = (Q, R) of the previous triangle and
       R = c
   * - 11
     - FAN
     - makes a triangle with (P, Q) = (R, P) of the previous triangle and
       R = c

The first triangle after a START takes (P, Q) = (a, c) of that START, whatever
its own kind. The a field of STRIP and FAN is ignored. Triangle t of the
cluster is made by the t-th STRIP or FAN code in code order, and t is the
triangle index reported in the hit word. A START directly followed by another
START, or by the end of the codes, is an empty strip and no error. A record
with no triangle at all (NC = 0, or START codes only) is not malformed for
that reason alone, and all rays of its groups miss.

A STRIP keeps the edge Q-R of the previous triangle and a FAN keeps the edge
R-P. A plain strip over vertices 0 to 4 is therefore:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - code
     - value
     - triangle
     - (P, Q, R)
   * - 0
     - 0x4001
     -
     - START (0, 1)
   * - 1
     - 0x8002
     - 0
     - (0, 1, 2)
   * - 2
     - 0x8003
     - 1
     - (1, 2, 3)
   * - 3
     - 0x8004
     - 2
     - (2, 3, 4)

A fan around vertex 0 alternates FAN and STRIP, because each code keeps one
edge of the previous triangle and the centre must stay on the kept edge:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - code
     - value
     - triangle
     - (P, Q, R)
   * - 0
     - 0x4001
     -
     - START (0, 1)
   * - 1
     - 0x8002
     - 0
     - (0, 1, 2)
   * - 2
     - 0xc003
     - 1
     - (2, 0, 3)
   * - 3
     - 0x8004
     - 2
     - (0, 3, 4)
   * - 4
     - 0xc005
     - 3
     - (4, 0, 5)

The winding of a triangle does not matter, because the test accepts both
orientations.


Intersection arithmetic
=======================

The result of every ray is defined bit for bit by the steps below, which the
tiles, the strip head and the reference model share. A ray is tested against
each triangle (P, Q, R) of its cluster. Vertex coordinates are the 12-bit
decoded values, and ray fields are the raw integers of the ray word.

1. Axes. kz = k (3 is taken as 2), kx = (kz + 1) mod 3 and
   ky = (kz + 2) mod 3.

2. Translation. For each vertex V, Ax = 4 V[kx] - O[kx],
   Ay = 4 V[ky] - O[ky] and Az = 4 V[kz] - O[kz]. These carry 2 fraction bits
   and fit in 18 signed bits.

3. Shear. x_exact = 2^14 Ax - Sx Az and y_exact = 2^14 Ay - Sy Az carry 16
   fraction bits, and z_exact = Sz Az carries 14.

4. Rounding. x' = sat(rne(x_exact, 16)), y' = sat(rne(y_exact, 16)) and
   z' = sat(rne(z_exact, 14)), where sat clamps to [-8192, 8191]. With
   q = floor(v / 2^f) and rem = v - q 2^f, rne(v, f) is q + 1 when rem > 2^(f-1)
   or when rem = 2^(f-1) and q is odd, and q otherwise. Ties go to the even
   integer for negative values too (-2.5 gives -2). The sheared vertex is 42
   bits, {z', y', x'} with x' in bits [13:0].

5. Edges. E(A, B) = A.x' B.y' - A.y' B.x', exact in 29 signed bits. The
   triangle has U = E(Q, R), V = E(R, P) and W = E(P, Q).

6. Determinant and distance numerator. det = U + V + W (31 signed bits) and
   T = U P.z' + V Q.z' + W R.z' (45 signed bits).

7. Candidate. The triangle is a candidate when it is a valid triangle of the
   cluster, det is not 0, and U, V and W are all >= 0 or all <= 0. With
   d = abs(det) and Tp = T, or Tp = -T when det < 0, it must also have Tp >= 0.

8. Reciprocal. p is the position of the leading one of d (0 to 30). The
   mantissa m is d >> (p - 15) when p >= 15 and d << (15 - p) otherwise, a
   16-bit value with m[15] = 1. The seed index is i = m[14:7], and the
   256-entry seed table gives r0 = floor(2^31 / (32768 + 128 i + 64)), the
   reciprocal of the middle of the seed interval (16 bits). One Newton step
   follows, with e = 2^32 - m r0 (33 bits, always positive) and
   r1 = (r0 e) >> 28 (20 bits).

9. Distance. t_full = (Tp r1) >> (12 + p) and t = min(t_full, 2^20 - 1), in
   the encoding of tmax.

10. Hit. The triangle hits when it is a candidate and t <= tmax.

11. Merge. The running result (hit flag, t, triangle index) starts as a miss.
    A hitting triangle replaces it when the running result is a miss, when its
    t is smaller, or when its t is equal and its triangle index is smaller.

The ray's hit record carries the final running result, with t and triangle
index 0 for a miss. Because the replacement rule is a strict order on
(t, triangle index), the result is the hitting triangle with the smallest t,
and of those the one with the lowest index. It does not depend on the order in
which the tiles and passes visit the triangles.

These cases follow from the steps and are listed because the testbench aims
at them:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - result
   * - t equal to tmax
     - a hit
   * - two triangles hit with the same t
     - the lower triangle index is reported
   * - ray through an edge or vertex
     - a zero edge function counts as inside, so both triangles that share
       the edge can hit, and the merge keeps the smaller t, or the lower index
       when the two t are equal
   * - det = 0 (degenerate triangle or ray in its plane)
     - never a hit
   * - det near 0 (for example det = 1)
     - t comes from the same steps (r1 = 524286 for d = 1, so t is about
       128 Tp) and stays below 2^20 - 1, because T / det of a candidate lies
       between the z' values of its vertices.
   * - tmax = 0
     - only a triangle with t = 0 can hit
   * - invalid triangle (an unused tile of a segment)
     - never a hit


Worked example
==============

One ray against a cluster of one triangle, with every intermediate value. The
ray starts at (1000.25, 2000.5, 100.0) with direction (0.2, -0.1, 1.0)
normalized, dominant axis z, tmax 1000.0 and tag 0x00ABC.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ray field
     - raw value
   * - origin x, y, z
     - 4001, 8002, 400
   * - Sx, Sy, Sz
     - 3277, -1638, 4197
   * - k
     - 2, so kx = 0 (x) and ky = 1 (y)
   * - tmax
     - 128000
   * - ``ray_data``
     - 0x00abc_1f400_9065_f99a_0ccd_0190_1f42_0fa1

The triangle is P = (1050, 1960, 400), Q = (1075, 1965, 402) and
R = (1058, 1985, 398). Its record has three words, with NV = 3, NC = 2 and
WT = 2. The one vertex block has base (1050, 1960, 398) and widths 5, 5 and 3
(w = 13), and the two codes are START (0, 1) and STRIP 2. All bits above those
shown are 0.

::

   word 0  0x20203
   word 1  0xca217280024418e7a841a
   word 2  0x80024001

.. list-table::
   :header-rows: 1
   :widths: 10 24 40 26

   * - vertex
     - Ax, Ay, Az
     - x_exact, y_exact, z_exact
     - x', y', z'
   * - P
     - 199, -162, 1200
     - -671984, -688608, 5036400
     - -10, -11, 307
   * - Q
     - 299, -142, 1208
     - 940200, -347824, 5069976
     - 14, -5, 309
   * - R
     - 231, -62, 1192
     - -121480, 936688, 5002824
     - -2, 14, 305

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - value
   * - U, V, W
     - 186, 162, 204 (all positive, so a candidate)
   * - det, T
     - 552, 169380
   * - d, Tp
     - 552, 169380
   * - p, m, i
     - 9, 35328 (0x8a00), 20
   * - r0, e, r1
     - 60677, 2151370240, 486294
   * - t_full, t
     - 39276, 39276 (306.84375 grid units, against T / det = 306.848)
   * - hit
     - yes, t <= 128000
   * - ``hit_data``
     - 0x00abc_800996c (tag 0x00ABC, hit 1, triangle 0, t 0x0996c)


Malformed records and overflow
==============================

A record is malformed when any of these holds:

* NV > 66 or NC > 128,
* a width field of a decoded block is 12 to 15 (width 13 to 16),
* the vertex blocks reach word WT (1 + the number of block words > WT),
* the record has fewer than WT + ceil(NC / 16) words,
* one of the first NC codes has kind 00,
* a vertex index is NV or more (a of a START, or c of any code),
* a STRIP or FAN code comes before the first START.

No triangle of a malformed record is tested, every ray of its groups gets a
miss, and the sticky bit ERROR.MALFORMED is set.

The fill port stores at most 256 words of a record. Beats after the 256th are
accepted and dropped until the ``fill_last`` beat, which still closes the
record. Such a record has overflowed. Its rays all miss and ERROR.OVERFLOW is
set, but ERROR.MALFORMED is not, whatever the stored words contain.

Either error bit is set before the first hit record of the affected rays
leaves the hit port. The record still counts in CLUSTERS, and the TIU goes on
with the next record.


Flow control
============

``fill_ready`` is low while both record banks hold records that are not yet
decoded (STATUS bit 2), and ``ray_ready`` is low while both ray slots hold
closed batches that are not yet drained (STATUS bit 3). A slot is drained
once the last hit of its batch has been read into the hit port's output
queue, which holds three hit records. ``ray_ready`` is also low in
cycles in which final hits take the write port of the hit memory, which
happens during the last pass of every batch, even when a slot has room. Both are low while CONTROL.enable is 0 and during a core
reset. ``hit_valid`` stays high until ``hit_ready``, and the TIU stalls
behind a receiver that does not take hits.

The fill and ray ports must be served independently. A record bank is freed
only after the decoder has handed its cluster on, and a vertex buffer only
after the rays of that cluster have run, so a source that stops offering rays
while it waits for ``fill_ready`` can wait forever. The same holds the other
way round.

With records of one 64-triangle strip and groups of 32 rays, offered without
gaps and with ``hit_ready`` always high, the design completes one batch in 7
passes of 32 cycles, about 225 ``core_clk`` cycles, in the steady state. The testbench measures the mean
interval between the last hits of consecutive batches, which must be at most
272 cycles. The TIU specification, section Schedule and throughput,
derives the figure.


Registers
=========

AXI4-Lite slave
---------------

The slave decodes the full 12-bit byte address, with 32-bit data. Only the
word addresses of the register map are mapped, so an address whose bits [1:0]
are not 0 is unmapped. An unmapped address reads 0 and ignores writes.
Release 1.0 ignores ``csr_awprot``, ``csr_arprot`` and ``csr_wstrb``, and
every write is a full-word write. Release 1.1 honours ``csr_wstrb`` (section
`Byte-lane write strobes in release 1.1`_), so there the register writes
below act only with ``csr_wstrb[0]`` at 1, and ignores only the protection
bits. Every response is OKAY (``csr_bresp`` and ``csr_rresp`` are 0). The
slave has one write and one read outstanding at most, and reads and writes
proceed independently of each other.

A write is accepted with its address and data together. ``csr_awready`` and
``csr_wready`` are one register and are high for single cycles. Each such
cycle follows an edge at which ``csr_awvalid`` and ``csr_wvalid`` were both
high, no write response was waiting (``csr_bvalid`` low at that edge) and the
readies were low. The write is accepted at the next edge and takes effect
there. ``csr_bvalid`` rises in the cycle after that edge and stays high until
``csr_bready``. A master that raises both valids in cycle n therefore sees its
write accepted at the end of cycle n + 1 (the second edge).

``csr_arready`` is also a register and is high for single cycles. Each such
cycle follows an edge at which ``csr_arvalid`` was high, no read response was
waiting (``csr_rvalid`` low at that edge) and ``csr_arready`` was low. The
read is accepted at the next edge. The data is sampled at that edge and
``csr_rvalid`` rises in the next cycle with it, and stays high until
``csr_rready``. A master that raises ``csr_arvalid`` in cycle n therefore has
its read accepted at the second edge, as for a write. A read sees every write
accepted at an earlier edge and none accepted at the same edge.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5449_5501
     - block identification
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - [0] enable
   * - 0x008
     - STATUS
     - RO
     -
     - [0] busy, [1] core reset, [2] record banks full, [3] ray slots full
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - [0] MALFORMED, [1] OVERFLOW
   * - 0x010
     - CLUSTERS
     - RO
     - 0
     - records accepted (``fill_last`` transfers)
   * - 0x014
     - RAYS
     - RO
     - 0
     - rays accepted
   * - 0x018
     - HITS
     - RO
     - 0
     - hit records sent (``hit_valid`` and ``hit_ready`` at an edge)
   * - 0x01C
     - STALLS
     - RO
     - 0
     - ``core_clk`` cycles with ``hit_valid`` high and ``hit_ready`` low
   * - 0x020
     - TILES
     - RO
     - 0x0000_000A
     - number of tiles

Bits not listed read 0 and ignore writes. Writes to RO registers are ignored.

CONTROL and the AXI4-Lite slave are ``cfg_clk`` registers and take
``cfg_rst_n``. STATUS, ERROR and the counters are ``core_clk`` state and
take the core reset. The counters are 32 bits wide and wrap.

CONTROL.enable at 0 holds ``fill_ready`` and ``ray_ready`` low. Work already
accepted carries on, and its hits drain on the hit port as usual. Batches
already closed run and drain, and the rays of a batch that is not closed wait
for the rest of their group. A record or group that is half sent simply
pauses. With E the edge at which the write of
0 is accepted, a fill or ray transfer can still take place at the next
``core_clk`` edge (E + 1) and none takes place from E + 2 on. After a write of
1 the readies rise again as space allows.

STATUS.busy is 1 while any record or part of one, ray or hit is held in the
block, and STATUS.core_reset is 1 while the stretched core reset of section
`Resets`_ is asserted. Bits 2 and 3 show the two causes of a low ready named
in section `Flow control`_.

ERROR bits are sticky. A write of 1 to a bit clears it, a write of 0 leaves
it. The clear acts at one ``core_clk`` edge, the first after the acceptance
edge. An error event at that same edge leaves the bit set, and an event at any
later edge sets it again.

The core state reaches the register slave through a register or two, so a
read of STATUS, ERROR or a counter includes every event that took place at
least four ``core_clk`` cycles before the acceptance edge of the read, and may
include later ones up to the acceptance edge, but none after it.

Byte-lane write strobes in release 1.1
--------------------------------------

Release 1.0 takes every write as a full-word write. In release 1.1 a write
changes only the byte lanes whose ``csr_wstrb`` bit is 1, where lane n holds
data bits [8n + 7 : 8n]. Every writable bit of the map is in lane 0, so a
write to CONTROL or ERROR acts exactly when ``csr_wstrb[0]`` is 1 and the
other three strobe bits change nothing. A write with no strobe bit set
changes nothing, and is still accepted and answered OKAY with the usual
timing. Handshakes, responses and reads are the same in both releases.

.. list-table::
   :header-rows: 1
   :widths: 22 16 31 31

   * - register
     - writable bits
     - release 1.0
     - release 1.1
   * - CONTROL
     - [0] enable
     - every write sets enable to data bit 0
     - a write sets enable to data bit 0 when ``csr_wstrb[0]`` is 1, and
       leaves it otherwise
   * - ERROR
     - [1:0]
     - a 1 in data bit 0 or 1 clears that bit
     - a 1 in data bit 0 or 1 clears that bit when ``csr_wstrb[0]`` is 1.
       Without it the clear is lost and the bits stay as they are.
   * - ID, STATUS, CLUSTERS, RAYS, HITS, STALLS, TILES, unmapped addresses
     - none
     - writes are ignored
     - writes are ignored

For example, a write of 0x0000_0000 to CONTROL with ``csr_wstrb`` = 0b1110
disables the ports in release 1.0 and leaves them enabled in release 1.1.


Resets
======

The two resets are independent, and a reset of one domain leaves the other
working.

Core reset
----------

Let X be the first ``core_clk`` edge at which ``core_rst_n`` is sampled low,
and edge 0 the first at which it is sampled high again. The core holds an
internal reset from the cycle after X until edge 35, so it lasts at least 36
cycles (one trip round the 32-cycle running-hit loop and four cycles more) even
when ``core_rst_n`` is low for a single cycle.
The stretch lets the reset reach every register of the tile row and of the
hit return path before traffic resumes.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - outcome
   * - transfers at edge X
     - accepted as usual, then dropped with everything else
   * - ``fill_ready``, ``ray_ready``
     - low in every cycle after edge X up to the one that ends at edge 36, so
       no transfer takes place at edges X + 1 to 36
   * - ``hit_valid``
     - low in the same cycles. A hit record not transferred by edge X is
       never sent.
   * - records, rays, hits in flight
     - dropped. Rays accepted up to edge X get no hit record unless it left
       by edge X.
   * - group and record pairing
     - starts afresh. The first beat accepted after the reset is word 0 of
       record 0, and the first ray accepted is the first ray of group 0.
       What was accepted of a record or group cut by the reset is dropped.
   * - STATUS.core_reset
     - reads 1 during the internal reset, and bits 0, 2 and 3 read 0 in every
       read accepted four or more edges after it starts
   * - ERROR and counters
     - cleared, and read 0 during the internal reset in every read accepted
       four or more edges after it starts
   * - CONTROL
     - keeps its value
   * - AXI4-Lite slave
     - keeps working throughout

Pairing goes by count alone, so both senders must be reset with the core and
abandon any record or group that they had begun. A sender that went on with
the rest of a cut record would have its tail taken as a new record, which is
then paired with the first new group, and every later record would go with
the wrong group.

The readies rise in the cycle after edge 36, so the earliest transfer after a
core reset is at edge 37. A source that offers a beat or a ray from the first
cycle after edge 0 and keeps it offered has it accepted at exactly edge 37
when the block is enabled and has room, and the transfer then proceeds as in
normal operation.

Configuration reset
-------------------

Let Y be a ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low, and edge 0
the first ``cfg_clk`` edge at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - outcome
   * - request whose acceptance edge is Y
     - dropped without a response
   * - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``,
       ``csr_rvalid``
     - low in every cycle after Y up to edge 0
   * - responses waiting
     - dropped
   * - CONTROL
     - returns to 0x0000_0001 at Y and reads so during and after the reset.
       If enable was 0, the readies of the core ports may rise again.
   * - core traffic, ERROR, counters
     - not affected

The slave sees its first request at edge 1. A read or a write offered from
the cycle after edge 0 is therefore accepted at edge 2, with its ready high in
the cycle between edges 1 and 2.


Requests that meet
==================

The last column gives the releases to which a row applies. The testbench of
each release runs on that release's RTL. In release 1.1 every write in a row
that applies to both releases strobes lane 0, and the rows of 1.1 alone cover
the other strobe patterns. The tests ``register_pairs``, ``error_clears`` and
``strobes`` were added in release 1.0.1, on the unchanged 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 34 28 10

   * - case
     - outcome
     - testbench
     - release
   * - ERROR bit set by an event and cleared by a write at the same
       ``core_clk`` edge
     - the set wins and the bit stays 1
     - ``error_clears`` moves the clear one cycle at a time across the event
       of each bit and checks that the outcome at the ports changes once. The
       edge itself is not seen at the ports, where the sign-off testbench
       stays. An RTL run of ``error_clears`` with a checker bound to the
       register slave (``make check-error-clears``, one of the project's own
       checks) asserts the rule there, and fails unless a clear met an event
       on each bit. That run is on the RTL only, never on a netlist.
     - 1.0, 1.1
   * - read and write of one register accepted at the same edge
     - the read returns the old value and the write takes effect
     - ``registers`` (CONTROL, both values)
     - 1.0, 1.1
   * - counter event in the last four ``core_clk`` cycles before a read
     - may or may not be in that read, and is in every later one
     - ``counters``
     - 1.0, 1.1
   * - read and write of different registers at one edge
     - independent. The read returns its own register's value and the write
       takes effect.
     - ``register_pairs`` (CONTROL and then ERROR written at the edge at
       which each other register of the map is read)
     - 1.0, 1.1
   * - final hit and tag write on the hit memory in one cycle
     - the final hit is written first and ``ray_ready`` is low for that
       cycle, so the ray is accepted later and nothing is lost
     - ``final_writes``
     - 1.0, 1.1
   * - fill and ray transfers at one edge
     - independent
     - ``random``, ``workload``
     - 1.0, 1.1
   * - ``hit_ready`` low while the final hits of a batch are written
     - the final hits are written and wait in the hit memory, and
       ``hit_valid`` and ``hit_data`` hold until the transfer
     - ``final_writes``, ``backpressure``
     - 1.0, 1.1
   * - CONTROL.enable written to 0 while a transfer is offered
     - the transfer may still happen at E + 1 and none later
     - ``enable``, ``registers``
     - 1.0, 1.1
   * - core reset at the edge of a transfer
     - the transfer is accepted and dropped
     - ``core_reset``, ``reset_pulses``
     - 1.0, 1.1
   * - cfg reset at the acceptance edge of a request
     - the request is dropped with no response
     - ``cfg_reset``
     - 1.0, 1.1
   * - order in which tiles and passes visit a ray's triangles
     - free, since the merge result does not depend on it
     - ``strips``, ``segments`` (the model merges in its own order)
     - 1.0, 1.1
   * - fill and decoder on the record banks, decoder and strip builder on the
       vertex buffers, loading and issue on the ray memory, drain and final
       hits on the hit memory
     - never on the same bank, buffer or slot, because each pair works on
       the two halves of a double buffer
     - ``banks``, ``workload``
     - 1.0, 1.1
   * - write to CONTROL or ERROR with any strobe pattern
     - the write takes effect in full
     - ``strobes`` (all 16 patterns on both registers)
     - 1.0
   * - write to CONTROL or ERROR and a read of the same register at one edge,
       with any strobe pattern
     - the read returns the old value, and the write takes effect when
       ``csr_wstrb[0]`` is 1 and not otherwise
     - ``strobes`` (all 16 patterns on both registers)
     - 1.1
   * - write with no strobe bit set
     - nothing changes, and the write is answered OKAY
     - ``strobes``
     - 1.1
   * - ERROR clear with data bits 1:0 set and ``csr_wstrb[0]`` at 0
     - the bits stay set, whatever the other lanes hold
     - ``strobes``
     - 1.1
   * - strobed write of CONTROL or ERROR while batches run
     - with ``csr_wstrb[0]`` at 1 it acts as in 1.0, so enable 0 holds the
       ports from E + 2 on. Without it the traffic goes on and the error bit
       stays set.
     - ``strobes`` (patterns 1110, 0001, 0000, 1111 and 0010)
     - 1.1


Test ports
==========

In shift mode ``scan_en`` is high and both clocks run at 250 MHz (4.0 ns).
``scan_in[c]`` and ``scan_out[c]`` for c in 0 to 7 are the ``core_clk`` chains,
which pass every tile and turn at the east end of the row. ``scan_in[8]`` and
``scan_out[8]`` are the chain of ``cfg_clk`` flip-flops. Chain lengths and
order come from the netlist. The RTL has no chains, and its ``scan_out`` is 0
from the 20th ``core_clk`` edge after power-up.
