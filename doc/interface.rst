.. ============================================================================
.. interface.rst: ports, formats and numerics of the VTU
.. ============================================================================

##################################################
Volumetric Traversal Unit: Interface Specification
##################################################

=================
1  Design
=================

The volumetric traversal unit (VTU) marches rays through a density volume
stored as bricks of 8 x 8 x 8 voxels. For each ray it returns the
transmittance, the distance to the first non-zero sample and the exit distance.
The block ``vtu`` contains ray setup, dispatch, brick fetch and the result
collector, and eight instances (``u_lane_0`` to ``u_lane_7``) of the partition
``vtu_lane``. Each lane walks up to eight rays and holds up to 16 bricks.
This document gives everything that can be seen at the ports of both levels.
The reference model and the testbench are built from it.

The following conventions hold throughout.

* Every port is synchronous to the rising edge of ``clk``. There is one clock
  and one reset (``rst_n``, section 7).
* Bits are numbered from 0 at the least significant end. ``x[h:l]`` is a bit
  field and ``{a, b}`` is a concatenation with ``a`` in the upper bits.
* Qm.n is a fixed-point number with m integer bits and n fraction bits. A
  signed Qm.n value has one sign bit more (two's complement).
* ``>>`` is a logical shift of an unsigned value. ``>>>`` is an arithmetic
  shift of a signed value, which rounds toward minus infinity.
* Arithmetic inside a formula is exact. Only the saturations, clamps and field
  widths that are named change a value.
* On a valid/ready channel, a transfer takes place at every rising edge at
  which valid and ready are both high. Once valid is high it stays high, with
  the data unchanged, until the transfer. The block drives its own ready
  from a register, so it never depends on valid in the same cycle.

=================
2  Block ports
=================

2.1  Port list
--------------

The ports of ``vtu`` are listed below. All four wide channels sit on the
south edge.

============  ===  =====  ==================================================
Port          Dir  Width  Function
============  ===  =====  ==================================================
clk           in   1      clock
rst_n         in   1      reset, active low, synchronous (section 7)
ray_valid     in   1      ray channel, valid/ready
ray_config    in   1      1 = configuration packet, 0 = ray record
ray_data      in   288    ray record or configuration packet
ray_ready     out  1      ray channel ready
req_valid     out  1      brick request, valid/ready
req_data      out  64     brick address and tag
req_ready     in   1      brick request ready
fill_valid    in   1      brick fill beat, credited
fill_tag      in   8      tag of the request that the beat answers
fill_data     in   256    fill beat
fill_credit   out  1      one pulse returns one beat of credit
result_valid  out  1      result, valid/ready
result_data   out  128    result
result_ready  in   1      result ready
scan_en       in   1      scan shift enable
scan_in       in   36     scan chain inputs
scan_out      out  36     scan chain outputs
============  ===  =====  ==================================================

Every input goes to a register in the south strip, with at most the
handshake's enable logic before it, and every output is driven from a
register. The ray channel passes through a three-entry input buffer, and the
request and result channels through output buffers that hold three
transfers and are filled against credits, so every ready signal is
registered. The timing budgets of the ports are given in the Design
Specification, section 6.

2.2  Ray record
---------------

A packet with ``ray_config`` = 0 is a ray. Its fields are FP32 and are given in
voxels of the volume, which occupies [0, 8 Nx) x [0, 8 Ny) x [0, 8 Nz).

==========  ===========  ==========================================
Bits        Field        Format
==========  ===========  ==========================================
[31:0]      origin x     FP32
[63:32]     origin y     FP32
[95:64]     origin z     FP32
[127:96]    direction x  FP32
[159:128]   direction y  FP32
[191:160]   direction z  FP32
[223:192]   t_min        FP32
[255:224]   t_max        FP32
[287:256]   ray ID       32-bit, returned unchanged in the result
==========  ===========  ==========================================

The ray covers the points origin + t x direction for t_min <= t <= t_max.
The direction need not be normalized. The block does not use the ray ID, so
IDs need not be unique.

2.3  Configuration packets
--------------------------

A packet with ``ray_config`` = 1 is a configuration packet. Its kind is in
``ray_data[7:0]``. Kind 0 carries the following fields, and all other bits are
ignored.

==========  ================  ==================================================
Bits        Field             Format
==========  ================  ==================================================
[7:0]       kind              0
[63:32]     step length       FP32, optical depth of one sample of density 1,
                              natural units
[95:64]     exit threshold    FP32, optical depth at which a ray stops, natural
                              units (minus the natural log of the transmittance)
[143:96]    base address      48-bit byte address, a multiple of 32
[149:144]   Nx - 1            volume size in bricks along x, minus 1
[155:150]   Ny - 1            along y
[161:156]   Nz - 1            along z
==========  ================  ==================================================

Kind 1 (bits [271:16]) carries the extinction table of the final revision
(section 2.9). In the base revision a kind 1 packet is accepted and
discarded. Packets of kinds 2 to 255 are accepted and discarded in both
revisions. A discarded packet changes no register. A kind 0 packet right
behind another waits until the first has passed setup, so back-to-back kind 0
packets lower ``ray_ready`` for nearly the depth of setup.

2.4  Brick request
------------------

The block asks for a brick with one transfer on ``req_*``. The brick's byte
address is base + morton(bx, by, bz) x 576, modulo 2^48, where (bx, by, bz)
are the brick coordinates (cell coordinates shifted right by 3) and the Morton
index has bit 3i = bx[i], bit 3i+1 = by[i] and bit 3i+2 = bz[i] for i = 0 to 5.

============  ========  ===========================================
Bits          Field     Value
============  ========  ===========================================
[47:0]        address   byte address of the brick record
[51:48]       slot      slot in the requesting lane
[54:52]       lane      requesting lane
[63:55]       zero      0
============  ========  ===========================================

Each lane requests a brick only for a ray whose walk visits a cell of it, and
only when none of its slots holds that address as a lookup-valid tag. Every
requested address lies inside the volume of the ray's configuration.

2.5  Brick fill and credits
---------------------------

The L1 answers each request with a fill of 18 beats of 256 bits, in order,
each with the request's tag on ``fill_tag`` = {0, lane[2:0], slot[3:0]}. The
block routes a beat by ``fill_tag[6:4]`` and does not check ``fill_tag[7]``.
The beats of one fill are never interleaved with another fill's, fills may
return in any order, and a fill may have gaps between its beats.

The fill channel has no ready. Once the reset has drained (section 7) the block
pulses ``fill_credit`` in 8 consecutive cycles, which gives the L1 8 beats of
credit. Afterwards it pulses ``fill_credit`` once for every beat received, at
the third rising edge after the one that takes the beat. The
L1 sends a beat only while it holds a credit, so it never holds more than 8.
A beat whose tag names a slot with no pending fill is dropped by its lane, and
its credit is still returned.

2.6  Brick memory format
------------------------

A brick record is 576 bytes, sent as beats 0 to 17. Beat k carries bytes 32k
to 32k + 31 of the record, and byte b of a beat is ``fill_data[8b+7:8b]``. The
record holds a full-resolution occupancy mask and the 8-bit unsigned density
of every voxel.

==========  =====  ==============================================================
Bytes       Beats  Content
==========  =====  ==============================================================
0 to 63     0, 1   occupancy, bit 64z + 8y + x of the mask (byte 8z + y, bit x)
64 to 575   2-17   density of voxel (x, y, z) in byte 64 + {z[2:1], y[2:1],
                   z[0], y[0], x[2:0]}
==========  =====  ==============================================================

Beat 0 holds mask bits 0 to 255 and beat 1 bits 256 to 511. Beat 2 + k holds
the four x rows with {z[2:1], y[2:1]} = k, one 64-bit word each. Word j (bits
64j + 63 to 64j) is the row with {z[0], y[0]} = j, and it holds voxel x in
byte x. This order puts the four words of one beat in the four density banks.
A voxel whose occupancy bit is 0 is never sampled, whatever its density byte.

A volume's bricks may be rewritten in memory only while no ray that reads them
is in flight. Rays after the next kind 0 packet or reset use the new
contents, because both leave no brick lookup-valid.

2.7  Result
-----------

Each ray gives exactly one result, laid out as follows.

==========  ==================  ============================================
Bits        Field               Format
==========  ==================  ============================================
[31:0]      ray ID              as received
[63:32]     transmittance       FP32, section 5.11
[95:64]     first-hit distance  FP32, section 5.11
[127:96]    exit distance       FP32, section 5.11
==========  ==================  ============================================

Distances are in the units of the ray's t. The reserved values below mark the
cases in which the walk gives no distance.

=========================  ==========================  ==========================  ==========================
Case                       Transmittance               First hit                   Exit
=========================  ==========================  ==========================  ==========================
no sample with density     from the depth (1.0)        +inf (0x7F800000)           converted
NaN ray                    1.0 (0x3F800000)            +inf (0x7F800000)           qNaN (0x7FC00000)
empty ray or interval      1.0 (0x3F800000)            +inf (0x7F800000)           +inf (0x7F800000)
=========================  ==========================  ==========================  ==========================

Note that a walked ray with no hit whose exit distance overflows FP32 gives
the same result as an empty ray.

2.8  Scan
---------

``scan_in[35:0]`` and ``scan_out[35:0]`` carry 36 chains, shifted while
``scan_en`` is 1. Chain 4k + j (k = 0 to 7, j = 0 to 3) runs through lane k's
chain j, and chains 32 to 35 hold the top's own flops. ``scan_en`` must be 0 in
functional operation. In the RTL ``scan_out`` is tied to 0 and the chains exist
only after scan insertion.

2.9  Extinction table packet (final revision)
---------------------------------------------

In the final revision a kind 1 packet loads the extinction table of every
pipe. It carries 16 entries E[0] to E[15] in the EXT format (section
5.12), laid out as follows.

=================  ============  ===================================================
Bits               Field         Format
=================  ============  ===================================================
[7:0]              kind          1
[15:8]             (ignored)
[16k+31:16k+16]    E[k]          EXT, extinction at density byte 16k, for
                                 k = 0 to 15 (E[0] in [31:16], E[15] in [271:256])
[287:272]          (ignored)
=================  ============  ===================================================

The ignored bits may hold any value. A kind 1 packet changes no field of the
kind 0 configuration and clears no lookup-valid bit, and a kind 0 packet
changes no entry. Neither gives a result.

A kind 1 packet applies to every ray after it and to none before it. Setup
holds it until every walked ray accepted before it has given its lane
result, and then sends it to every pipe of every lane. NaN and empty rays
ahead of it are not waited for, because they are never walked. While setup
holds the packet it takes no further packet, so ``ray_ready`` falls once
the port buffer is full, and it rises again after the packet has left
setup. The wait lasts as long as the slowest ray ahead of the packet, which
rests on the rays' lengths and on the L1's fill latency, so the block gives
no bound for it. With no walked ray in flight the packet passes setup with
no wait beyond four cycles in its first stage, which can lower ``ray_ready``
for a few cycles. The table is therefore meant to be loaded between frames.

The wait also needs ``result_ready``. The block sees the end of a walked ray
only as its result, and the result path inside the block holds just a few
results per lane. While ``result_ready`` is low the drain can therefore stop
short, and ``ray_ready`` then stays low for as long as ``result_ready``
does. For example, with 40 walked rays ahead of the packet and
``result_ready`` held low, at most 33 of their results can enter the result
path, so the packet stays in setup until results are taken. The environment
may hold ``result_ready`` low for a finite time while a kind 1 packet is in
the block, and must never make ``result_ready`` wait for ``ray_ready``. In
the base revision the same dependency arises only once every lane holds
eight rays.

=================
3  Lane ports
=================

3.1  Port list
--------------

The ports of ``vtu_lane`` are listed below. Every lane input is captured in a
register first, and every output is driven straight from a register, with only
wires between the pin and the register.

============  ===  =====  ==================================================
Port          Dir  Width  Function
============  ===  =====  ==================================================
clk           in   1      clock
rst_n         in   1      reset from the top's reset pipeline
scan_en       in   1      scan shift enable
scan_in       in   4      scan chain inputs
scan_out      out  4      scan chain outputs (0 in the RTL)
disp_valid    in   1      one dispatch transfer, no ready
disp_data     in   320    ray context or configuration broadcast
req_valid     out  1      one request transfer, credited
req_addr      out  48     brick byte address
req_slot      out  4      slot that the fill will write
req_ready     in   1      one pulse returns one request credit
fill_valid    in   1      one fill beat
fill_slot     in   4      slot of the beat (the tag's slot field)
fill_data     in   256    fill beat
res_valid     out  1      one result transfer, credited
res_data      out  145    fixed-point result
res_ready     in   1      one pulse returns one result credit
============  ===  =====  ==================================================

The parameter ``PIPES`` (1 or 2, default 2) sets the number of stepping pipes.
It changes no port.

3.2  Dispatch
-------------

Every cycle with ``disp_valid`` high is one transfer, and the lane always takes
it. The top never sends a ray to a lane that holds eight rays. A lane holds a
ray until its result is on ``res_valid``, and takes a new ray, or a kind 1
broadcast once it holds none, from the next cycle. A configuration broadcast
goes to all eight lanes in the same cycle, in order with the rays.

==========  ========  ============================================
Bits        Field     Value
==========  ========  ============================================
[319]       config    1 = configuration broadcast, 0 = ray
[318:316]   kind      configuration kind, 0 for a ray
[315:0]     payload   ray context or configuration payload
==========  ========  ============================================

A ray payload is the ray context formed by setup (section 5).

==========  ===========  =====================================================
Bits        Field        Format
==========  ===========  =====================================================
[31:0]      ray_id       as received
[40:32]     cell_x       9-bit unsigned cell coordinate
[49:41]     cell_y       9-bit unsigned
[58:50]     cell_z       9-bit unsigned
[61:59]     neg          {z, y, x}, 1 = direction negative on that axis
[93:62]     tnext_x      TIME, first boundary time along x
[125:94]    tnext_y      TIME
[157:126]   tnext_z      TIME
[182:158]   tdelta_x     DELTA, time to cross one cell along x, 0 = dead axis
[207:183]   tdelta_y     DELTA
[232:208]   tdelta_z     DELTA
[264:233]   t_exit       TIME, end of the clipped interval
[304:265]   tau_enter    TAU, absolute time of entry
[312:305]   scale        Emax, the largest biased exponent of the direction
[314:313]   major        axis with the largest scaled direction (0 x, 1 y, 2 z)
[315]       zero         0
==========  ===========  =====================================================

A kind 0 payload carries the decoded configuration. Bits [315:106] are 0.

==========  ==============  =======================================
Bits        Field           Format
==========  ==============  =======================================
[15:0]      step_b2         Q0.16 unsigned
[39:16]     threshold_b2    Q8.16 unsigned
[87:40]     base address    48-bit byte address
[93:88]     Nx - 1          6 bits
[99:94]     Ny - 1          6 bits
[105:100]   Nz - 1          6 bits
==========  ==============  =======================================

A kind 1 payload carries the extinction table in bits [255:0] (section 3.6).
In the base revision setup discards kind 1, and lanes never receive it.

3.3  Request and result channels
--------------------------------

The request and result channels of a lane are credited. After reset the lane
holds 4 request credits and 3 result credits. It raises ``req_valid`` (``res_valid``) for one cycle
per transfer, and only while it holds a request (result) credit. Every cycle
with ``req_ready`` (``res_ready``) high returns one credit. The top keeps a
queue per lane and channel in the spine's merge stage, with four entries for
requests and three for results, takes every transfer into it and pulses ready
once for each entry that it pops.

3.4  Fill
---------

The top sends each fill beat to the lane named by its tag, with
``fill_slot`` = ``fill_tag[3:0]``. The lane takes one beat per cycle and never
stalls. It counts the beats of a fill from 0 to 17, starting at the first beat
for a pending slot. A beat for a slot that is not pending is dropped.

3.5  Lane result
----------------

A lane result carries the walk's outcome in fixed point. The top converts it
(section 5.11).

==========  =========  ========================================================
Bits        Field      Format
==========  =========  ========================================================
[31:0]      ray_id     as received
[55:32]     depth      DEPTH, optical depth in base-2 units, saturating
[56]        hit        1 = a sample with non-zero density was taken
[96:57]     t_hit      TAU, absolute time of the first such sample (no value
                       is defined when hit = 0)
[136:97]    t_end      TAU, absolute time at which the ray ended
[144:137]   scale      Emax, as in the ray context
==========  =========  ========================================================

3.6  Extinction table broadcast (final revision)
------------------------------------------------

In the final revision the top broadcasts each kind 1 packet to the eight
lanes in one cycle, with ``disp_data`` laid out as follows.

==============  ==========  ================================================
Bits            Field       Value
==============  ==========  ================================================
[319]           config      1
[318:316]       kind        1
[315:256]       zero        0
[16k+15:16k]    E[k]        entry k, for k = 0 to 15, equal to ``ray_data``
                            bits [16k+31:16k+16] of the packet
==============  ==========  ================================================

The top sends the broadcast only when the lane has sent the result of every
ray dispatched to it before the broadcast, so no ray context is in use and
no sample is in flight. The lane writes the 16 entries into the table of
every pipe in the cycle after its port register takes the broadcast. The
entries are therefore in place before any later ray reaches the lane's ray
table. The broadcast changes no configuration register and no slot.

=================
4  Registers
=================

The block has no register that is read or written by address. The state below
is set through the ports and can be seen in their traffic. The configuration
fields are those of section 3.2.

======================  ===================  ========  ==========================
Register                Where                Reset     Changed by
======================  ===================  ========  ==========================
configuration           setup                all 0     kind 0 packet
configuration           each lane            all 0     kind 0 broadcast
configuration copy      each ray context     (none)    ray dispatch (copy of the
                                                       lane's configuration)
rays held               top, one per lane    0         +1 at dispatch, -1 when
                                                       the lane's result reaches
                                                       the merge stage
request credits         each lane            4         -1 per request, +1 per
                                                       req_ready cycle
result credits          each lane            3         -1 per result, +1 per
                                                       res_ready cycle
slot state (16 slots)   each lane            free      lookup, fill, release,
                                                       kind 0 (section 6)
fill credit             L1 side              0         +1 per pulse, -1 per beat
extinction table        each pipe, final     identity  kind 1 broadcast (section
                        revision only                  5.12)
======================  ===================  ========  ==========================

With the reset configuration (Nx = Ny = Nz = 1, base address 0, step and
threshold 0) a ray is walked through one brick at address 0 and retires at its
first occupied cell.

Each of the 16 slots of a lane holds the fields below. A slot is busy while it
is pending or referenced.

============  =====  ======  =====================================================
Field         Width  Reset   Function
============  =====  ======  =====================================================
tag           48     (none)  byte address of the brick, as requested (section 2.4)
lookup-valid  1      0       set at allocation, cleared by every kind 0 packet
pending       1      0       set at allocation, cleared by the last fill beat
references    4      0       rays that hold the slot, 0 to 8
============  =====  ======  =====================================================

=================
5  Numerics
=================

5.1  Formats
------------

The fixed-point formats below are used in the ray context, the walk and the
lane result. A TIME, DELTA or DEPTH sum saturates at the largest value of its
format.

=========  ======  ======  ========  ============================================
Name       Width   Q       Signed    Meaning
=========  ======  ======  ========  ============================================
TIME       32      Q20.12  no        scaled time from the entry point
DELTA      25      Q13.12  no        scaled time to cross one cell
TAU        40      Q27.12  yes       absolute scaled time
ORIGIN     26      Q13.12  yes       origin coordinate in voxels
D          17      Q1.16   no        magnitude of the scaled direction
DEPTH      24      Q8.16   no        optical depth in base-2 units
STEP       16      Q0.16   no        step_b2
THRESHOLD  24      Q8.16   no        threshold_b2
EXT        16      Q8.8    no        extinction of a sample, final revision only
=========  ======  ======  ========  ============================================

Scaled time is the ray's t multiplied by 2^(Emax - 127), so the largest
direction component has a magnitude between 1 and 2 in scaled units.

5.2  FP32 decoding and classification
-------------------------------------

An FP32 field has a sign, an 8-bit biased exponent e and a 23-bit fraction.
A field with e = 0 is taken as zero, with its sign. A field with e = 255 is
infinite when its fraction is 0 and NaN otherwise. M24 = {1, fraction} when
e != 0 and 0 when e = 0.

Setup classifies every ray before it is walked. The first rule that matches
decides.

1. A NaN in any of the eight FP fields, or an infinite origin or direction
   component, makes a NaN ray.
2. A direction with e = 0 on all three axes makes an empty ray.
3. An origin component with e >= 140 (magnitude at least 2^13) makes an empty
   ray.
4. An empty interval after clipping (section 5.4) makes an empty ray.

NaN and empty rays are never dispatched. Setup sends their results (section
2.7) to the result collector directly.

5.3  Direction scaling and reciprocal
-------------------------------------

Emax is the largest of the three biased exponents of the direction. For each
axis a::

    D_a   = M24_a >> (7 + Emax - e_a)           (a shift of 24 or more gives 0)
    neg_a = sign bit of direction a
    live  = D_a >= 16                           (dead otherwise)

D_a is the magnitude of the scaled direction in Q1.16. ``neg_a`` is placed in
the context for every axis but matters only on live axes. The major axis is
the one with the largest D_a, ties going to the lowest index. For a live axis
the reciprocal R_a is formed from a 64-entry seed table and one Newton step::

    p    = index of the most significant 1 of D_a          (4 to 16)
    M    = D_a << (16 - p)                                 (17 bits, M[16] = 1)
    i    = M[15:10]
    r0   = SEED[i]
    err  = 2^26 - M * r0
    r1   = (r0 * err) >> 9
    R_a  = min(r1 >> (p - 3), 2^25 - 1)

``SEED[i] = floor(2^9 * 128 / (128 + 2i + 1) + 0.5)``. Its values, for i = 8r
to 8r + 7 on row r, are listed below.

===  ===  ===  ===  ===  ===  ===  ===
508  500  493  485  478  471  465  458
452  446  440  434  428  423  417  412
407  402  397  392  388  383  379  374
370  366  362  358  354  350  347  343
340  336  333  329  326  323  320  317
314  311  308  305  302  299  297  294
291  289  286  284  281  279  277  274
272  270  267  265  263  261  259  257
===  ===  ===  ===  ===  ===  ===  ===

``tdelta_a`` = R_a on a live axis and 0 on a dead axis.

5.4  Origin, interval and clipping
----------------------------------

Each origin component is converted to ORIGIN (O_a) by truncating its
magnitude toward zero and applying its sign. ``t_min`` and ``t_max`` are
converted to TAU as t x 2^(Emax - 127), with the magnitude truncated toward
zero and saturated to 2^39 - 1. Plus and minus infinity give +(2^39 - 1) and
-(2^39 - 1).

The ray is clipped against the box [0, L_a] on every axis, where L_a = 8 N_a
voxels and Lf_a = L_a << 12::

    live, neg_a = 0:  tn_a = ((0 - O_a) * R_a) >>> 12     tf_a = ((Lf_a - O_a) * R_a) >>> 12
    live, neg_a = 1:  tn_a = ((O_a - Lf_a) * R_a) >>> 12  tf_a = ((O_a - 0) * R_a) >>> 12
    dead:             no bound if 0 <= O_a < Lf_a, else the ray is empty

    tau_enter = max(tau_min, tn_a over live axes)
    tau_exit  = min(tau_max, tf_a over live axes)

The products are signed, and tn and tf saturate to the TAU range. The ray is
empty when tau_enter >= tau_exit.

5.5  Entry cell and boundary times
----------------------------------

The entry point and the first cell are formed from tau_enter. Ds_a is D_a with
the sign of direction a on a live axis and 0 on a dead axis::

    P_a = O_a + ((tau_enter * Ds_a) >>> 16)            (signed, 12 fraction bits)

    c_a = P_a >>> 12              live with neg_a = 0, or dead
    c_a = (P_a - 1) >>> 12        live with neg_a = 1
    c_a = clamp(c_a, 0, L_a - 1)

    f_a = ((c_a + 1) << 12) - P_a     neg_a = 0
    f_a = P_a - (c_a << 12)           neg_a = 1
    f_a = clamp(f_a, 0, 4096)

    tnext_a = min((f_a * R_a) >> 12, 2^32 - 1)     live
    tnext_a = 2^32 - 1                             dead
    t_exit  = min(tau_exit - tau_enter, 2^32 - 1)

A point on a cell face therefore belongs to the cell that the ray moves into.
The context carries c, neg, tnext, tdelta, t_exit, tau_enter, Emax and the
major axis.

5.6  Configuration decoding
---------------------------

Kind 0 values are converted to base-2 units, so that depth can be turned into
a transmittance by a power of two. For an FP32 value x with exponent e and
M24 as in section 5.2, with LOG2E = 0xB8AA3B (log2(e) x 2^23)::

    value_b2(x)  = floor(M24 * LOG2E * 2^(e - 157))     x >= 0, finite
                   0                                    x negative or NaN
                   2^24 - 1                             x = +inf
    step_b2      = min(value_b2(step length), 2^16 - 1)
    threshold_b2 = min(value_b2(exit threshold), 2^24 - 1)

The base address and the volume size pass through unchanged. Setup keeps the
size for clipping and broadcasts the packet to every lane in order with the
rays.

5.7  Walk
---------

The walk below defines which cells a ray samples and where it ends. The state
of a ray is its cell c, neg, tnext, tdelta, t_exit and t_cur (TIME, the entry
time of the current cell, 0 at entry), together with depth (0), hit (0) and
t_hit. ::

    loop
        if occupancy bit of c is 1: sample c
        if the ray has retired: stop
        a = axis with the smallest tnext_a, ties to the lowest index (x, y, z)
        t_cur   = tnext_a
        c_a     = c_a - 1 if neg_a else c_a + 1
        tnext_a = tnext_a + tdelta_a
        if t_cur >= t_exit or c_a is outside [0, L_a): end, t_end = t_exit

A sample of cell c with density byte v is taken as follows::

    if hit = 0 and v != 0: hit = 1, t_hit = t_cur
    depth = min(depth + v * step_b2, 2^24 - 1)
    if depth >= threshold_b2: retire, t_end = t_cur

The step_b2, threshold_b2 and L of the walk are those of the ray's own
configuration copy. The lane result gives depth, hit, tau_enter + t_hit and
tau_enter + t_end. The coarse step and the entry jump below are the
hardware's shortcuts through empty space. They pass over no occupied cell and
give exactly the samples and the result of this walk.

5.8  Coarse step
----------------

A sub-brick is a block of 2 x 2 x 2 cells (c >> 1), and its coarse bit is the
OR of its eight occupancy bits. When the current cell's sub-brick has a coarse
bit of 0, a pipe crosses the sub-brick in one step. The current cell is near on
an axis when it is the first cell of the sub-brick along the motion (c_a even
for neg_a = 0, odd for neg_a = 1). ::

    C_a   = tnext_a + tdelta_a if c is near on a, else tnext_a
    a*    = axis with the smallest C_a, ties to the lowest index
    t_cur = C_a*
    axis a*:  moves 2 cells if near, else 1, tnext advanced by tdelta per cell
    axis b != a*:  moves 1 cell, tnext_b + tdelta_b,
                   if tnext_b < C_a*, or tnext_b = C_a* and b precedes a*

The end tests of section 5.7 follow. The tie order (x before y before z) is the
same as in the walk, so an axis whose boundary time equals the chosen coarse
time advances exactly when the walk would have crossed it first.

5.9  Entry jump
---------------

When a ray enters a brick, or is first dispatched, the entry unit reads the
brick's 64-bit coarse summary (bit 16 sz + 4 sy + sx for sub-brick (sx, sy,
sz)). A slab is the set of 16 sub-bricks with one sub-brick coordinate along
the major axis m. If the slab of the current cell is occupied, the ray goes to
a pipe. Otherwise it jumps to the first occupied slab ahead along m, or to the
far face of the brick when there is none.

* n_m is the number of m planes crossed to reach the near plane of that slab,
  or the far face (1 to 8).
* For every other axis b, n_b is the number of its planes up to the brick's far
  face.
* T_a = tnext_a + (n_a - 1) tdelta_a for every axis, and a* is the axis with
  the smallest T_a, ties to the lowest index.
* Axis a* moves n_a* cells. Every other axis b moves k_b cells, k_b being the
  number of j in 0 to n_b - 1 with tnext_b + j tdelta_b < T_a*, or equal to
  T_a* with b preceding a*.
* Every tnext advances by tdelta per cell moved, and t_cur = T_a*.

The end tests of section 5.7 follow. A ray still in the brick goes to a pipe
at its new cell. A ray that has entered the next brick is looked up and
processed again.

5.10  Step count
----------------

The step count of a ray is the number of fine and coarse steps that its walk
makes, the step that ends it included. Entry jumps are not counted. A ray that
retires counts no step after its retiring cell, although a pipe can step it a
few more times before the retire arrives. The workload's throughput figure is
the sum of the rays' step counts per 1,000 cycles.

5.11  Result conversion
-----------------------

The collector converts a lane result to FP32. The transmittance is formed from
depth D (DEPTH), with n = D[23:16] and f = D[15:0]::

    f = 0:   T = 2^-n exactly (1.0 for n = 0, 0.0 for n >= 127)
    f != 0:  i = f[15:10], r = f[9:0]
             m = EXP2[i] - (((EXP2[i] - EXP2[i+1]) * r) >> 10)
             T = 2^-n as for f = 0          if m >= 2^23
             T = {0, 126 - n, m[22:0]}      else if 126 - n > 0
             T = 0.0                        otherwise

The middle case is the FP32 value (1 + m / 2^23) x 2^(-n-1), with sign 0,
biased exponent 126 - n and fraction m.

``EXP2[i] = floor(2^23 * (2^(1 - i/64) - 1) + 0.5)`` for i = 0 to 64. Its
values in hexadecimal, for i = 8r to 8r + 7 on row r, are listed below.

======  ======  ======  ======  ======  ======  ======  ======
800000  7D3E0C  7A83B3  77D0DF  75257D  728177  6FE4BA  6D4F30
6AC0C7  68396A  65B907  633F89  60CCDF  5E60F5  5BFBB8  599D16
5744FD  54F35B  52A81E  506334  4E248C  4BEC15  49B9BE  478D75
45672A  4346CD  412C4D  3F179A  3D08A4  3AFF5B  38FBAF  36FD92
3504F3  3311C4  3123F6  2F3B79  2D583F  2B7A3A  29A15B  27CD94
25FED7  243516  227043  20B051  1EF532  1D3EDA  1B8D3A  19E046
1837F0  16942D  14F4F0  135A2B  11C3D3  1031DC  0EA43A  0D1ADF
0B95C2  0A14D5  08980F  071F62  05AAC3  043A29  02CD87  0164D2
000000
======  ======  ======  ======  ======  ======  ======  ======

A distance is converted from a TAU value t and Emax::

    t = 0:   +0.0
    t != 0:  sign = sign of t, k = index of the leading 1 of |t|
             exponent = (k - 12) + 127 - (Emax - 127)
             mantissa = the 23 bits below the leading 1, truncated
                        (padded with zeros below when k < 23)
             exponent <= 0:    signed zero
             exponent >= 255:  signed infinity

The first-hit distance is the conversion of t_hit when hit = 1 and +inf
otherwise. The exit distance is the conversion of t_end.

5.12  Extinction transfer (final revision)
------------------------------------------

In the final revision every sample passes its pipe's extinction table before
the multiply. The table holds 16 entries E[0] to E[15] in the EXT format.
An extinction of 1.0 (256) is what a density byte of 1 gives in the base
revision, so step_b2 keeps its meaning as the optical depth of one sample at
extinction 1. Entry E[k] is the extinction at density byte 16k. The density
byte v selects a segment and a position in it, and the last segment carries
the slope from E[14] to E[15] on to v = 255::

    i = v[7:4],  f = v[3:0],  j = min(i, 14)
    s = E[j+1] - E[j]                       (signed, 17 bits)
    y = 16 * E[i] + s * f                   (signed, 22 bits)
    x = clamp(y >>> 4, 0, 2^16 - 1)         (EXT)

For i = 0 to 14 this is x = ((16 - f) * E[i] + f * E[i+1]) >> 4, a value
between E[i] and E[i+1] rounded down, and the clamp never acts. For i = 15
the value is extrapolated, and the clamp holds it inside the format. The
two ends of the density range give::

    v = 0:    x = E[0]
    v = 255:  x = clamp((31 * E[15] - 15 * E[14]) >>> 4, 0, 2^16 - 1)

The sample of section 5.7 then takes x in place of v::

    if hit = 0 and x != 0: hit = 1, t_hit = t_cur
    depth = min(depth + ((x * step_b2) >> 8), 2^24 - 1)
    if depth >= threshold_b2: retire, t_end = t_cur

The product is truncated to Q8.16. Its largest value, (2^16 - 1)^2 >> 8,
lies below 2^24, so only the sum saturates. In the lane result, hit = 1
means that a sample of non-zero extinction was taken.

After reset every entry holds the identity E[k] = 4096 k (0x0000, 0x1000 and
so on to 0xF000). It gives x = 256 v for every v, so (x * step_b2) >> 8 =
v * step_b2, and x = 0 only for v = 0. A final revision that has received
no kind 1 packet therefore gives the base revision's result for every ray.
The last segment is extrapolated rather than held at E[15], because a flat
last segment would map the bytes 241 to 255 onto 240, and no table could then
reproduce the base revision.

=======================================
6  Ordering and shared resources
=======================================

The cases in which requests meet on one address or resource, and their
outcomes, are listed below. Where the order is free, the testbench must accept
any order.

+------------------------------------+------------------------------------------------------------------------+
| Case                               | Outcome                                                                |
+====================================+========================================================================+
| Packets on the ray channel         | Packets are taken in order. A configuration applies to every ray after |
|                                    | it and to none before it, because each ray carries its own copy into   |
|                                    | its lane.                                                              |
+------------------------------------+------------------------------------------------------------------------+
| Two rays of one lane need one      | The lane sends one request. The first ray allocates a slot (pending,   |
| brick that is not resident         | lookup-valid, one reference). The second hits the pending slot, adds a |
|                                    | reference and parks. The last beat of the fill wakes both.             |
+------------------------------------+------------------------------------------------------------------------+
| A lookup hits a slot in the cycle  | The ray either goes on as for a resident brick or is parked and woken. |
| in which its last beat is written  | A ray is never left parked on a slot that is no longer pending.        |
+------------------------------------+------------------------------------------------------------------------+
| Two lanes need one brick           | Each lane requests and holds its own copy. The L1 sees two requests    |
|                                    | for one address with different tags and may return the fills in either |
|                                    | order.                                                                 |
+------------------------------------+------------------------------------------------------------------------+
| A fill write and a pipe read on    | The fill write wins and the read waits. A fill beat 2 to 17 takes all  |
| one density bank                   | four banks for one cycle.                                              |
+------------------------------------+------------------------------------------------------------------------+
| An occupancy write and a pipe read | The write wins and the read waits. Words 0 to 3 are written after beat |
| on one occupancy copy              | 0 is captured and words 4 to 7 after beat 1 is captured, one word a    |
|                                    | cycle, into every copy.                                                |
+------------------------------------+------------------------------------------------------------------------+
| Two pipes read one density bank in | One pipe is granted, round-robin between the pipes, and the other      |
| one cycle                          | waits.                                                                 |
+------------------------------------+------------------------------------------------------------------------+
| A fill and a read on one address   | Never happens. A slot is read only after its last beat has been        |
|                                    | written, and a fill writes only a pending slot.                        |
+------------------------------------+------------------------------------------------------------------------+
| A kind 0 packet while bricks are   | Lookup-valid is cleared in every slot of every lane as the packet      |
| resident                           | passes the lane. Referenced slots stay busy until released. A pending  |
|                                    | fill completes and wakes its parked rays, but its slot does not become |
|                                    | valid for later lookups.                                               |
+------------------------------------+------------------------------------------------------------------------+
| A kind 0 packet that changes the   | A tag is the brick address formed from the base address in the ray's   |
| base address while rays ahead of   | own copy of the configuration. Rays ahead of the packet and rays after |
| it are in a lane                   | it share a slot only when they need the same address. Any number of    |
|                                    | kind 0 packets may pass while a ray is in flight.                      |
+------------------------------------+------------------------------------------------------------------------+
| A kind 1 packet behind walked rays | Setup holds the packet until every walked ray ahead of it has given    |
| (final revision)                   | its lane result. Those rays are walked with the table that was in      |
|                                    | place before the packet, and every ray after it with the packet's      |
|                                    | table. ray_ready falls once the port buffer is full and rises after    |
|                                    | the packet has left setup. NaN and empty rays ahead are not waited     |
|                                    | for. The drain ends only while results are taken at result_*, so       |
|                                    | ray_ready can stay low for as long as result_ready is low.             |
|                                    | result_ready may be held low for a finite time meanwhile, and must     |
|                                    | never wait for ray_ready (section 2.9).                                |
+------------------------------------+------------------------------------------------------------------------+
| A kind 0 packet and a kind 1       | Each applies to the rays after it. A kind 0 ahead of a kind 1 is       |
| packet back to back (final         | broadcast with no wait. A kind 0 behind a kind 1 leaves setup after    |
| revision)                          | it, so it waits out the same drain.                                    |
+------------------------------------+------------------------------------------------------------------------+
| Two kind 1 packets (final          | The second waits in setup until the first has left setup, and then     |
| revision)                          | waits for the walked rays between the two, if any. Both are broadcast, |
|                                    | and the second table holds from its own broadcast on.                  |
+------------------------------------+------------------------------------------------------------------------+
| A kind 1 packet while bricks are   | No lookup-valid bit is cleared, and the bricks stay valid for later    |
| resident (final revision)          | lookups.                                                               |
+------------------------------------+------------------------------------------------------------------------+
| Requests of several lanes          | Merged round-robin. The order of requests at req_* is free.            |
+------------------------------------+------------------------------------------------------------------------+
| Fills                              | The beats of one fill arrive in order and are never interleaved with   |
|                                    | another fill. Fills may return in any order, and beats may have gaps.  |
+------------------------------------+------------------------------------------------------------------------+
| Results of several lanes and of    | Results leave in completion order, merged round-robin over the lanes   |
| setup                              | and the setup's retire queue. The order is free, and results are       |
|                                    | matched by ray ID.                                                     |
+------------------------------------+------------------------------------------------------------------------+
| A retire and a later end of one    | The pipes can step a ray past its retiring cell before the retire      |
| ray                                | reaches them. The result is that of the retire, and samples of later   |
|                                    | cells are discarded.                                                   |
+------------------------------------+------------------------------------------------------------------------+
| Every lane holds eight rays        | Setup holds the next ray, and ray_ready falls once the port buffer is  |
|                                    | full.                                                                  |
+------------------------------------+------------------------------------------------------------------------+
| Lanes with equal ray counts        | The lowest lane index is chosen.                                       |
+------------------------------------+------------------------------------------------------------------------+
| All free slots of a lane hold      | The lowest free slot is taken and its brick is lost. At most 8 of the  |
| valid bricks                       | 16 slots are busy, so a free slot always exists.                       |
+------------------------------------+------------------------------------------------------------------------+

The entry unit of a lane takes one ray per cycle into a five-stage lookup.
At most one allocation or reference is made per cycle, and a lookup sees the
allocation or reference made for the ray ahead of it, so two rays after the
same missing brick give one allocation and one request. A free slot is chosen by a
find-first-zero, first among free slots with no lookup-valid brick, then among
all free slots, lowest index first. Allocation writes the brick address as the
tag, with pending = 1, lookup-valid = 1 and one reference, and queues the
request for that address.
A hit on a lookup-valid slot, pending or not, adds a reference. A ray releases
its reference when it has left the brick and its last sample in flight has
been tested, or when it ends or retires.

=================
7  Reset
=================

7.1  Reset pipeline
-------------------

The block has one clock and one reset, so no part of it is reset alone.
``rst_n`` is registered at the south edge (the top's own reset), passes three
spine registers to each lane, and is registered once more inside the lane. The
lanes therefore enter and leave reset four cycles after the top's own logic.
All resets are synchronous. The minimum reset length is 16 cycles of ``clk``.
A lane can launch a transfer in the last cycle before its reset arrives, and
that transfer needs up to four more cycles through its port register and the
spine registers. With 16 cycles every register of the block is in reset at the
same time for at least 12 cycles, so no transfer survives.

7.2  Effect
-----------

A reset empties every queue, skid buffer, ray context and slot, sets the
registers of section 4 to their reset values, and returns the lane credits to
4. Rays in flight are lost and give no result. The SRAM contents are kept but
never read, because no slot is lookup-valid after reset.

No port accepts a transfer while the logic behind it is in reset or the reset
is draining. ``ray_ready``, ``req_valid``, ``result_valid`` and
``fill_credit`` are low in the cycle after the first rising edge that samples
``rst_n`` low, and stay low until the ports open after the release. A
transfer at that first edge is the last of normal operation, and what it
carries is lost with the rays in flight. ``ray_ready`` rises, and the first
of the 8 fill credit pulses of section 2.5 comes, at the ninth rising edge
after the first that samples ``rst_n`` high, because the port registers
hold the ports closed for seven cycles after the south reset register
releases, and the lanes leave reset within that time. A ray offered in the
first cycle after ``rst_n`` rises waits until ``ray_ready`` is high. Inside
the block, no ray, fill beat or ready pulse reaches a lane while it is in
reset.

7.3  L1 side
------------

The L1's side of the request and fill channels is reset with the block by the
same ``rst_n``. It drops every outstanding request and any partly sent fill,
sets its credit count to 0, and must be out of reset before the block's first
credit pulse. The block then returns 8 credits. Because of this rule a fill
requested before a reset never arrives after it.

7.4  Extinction table (final revision)
--------------------------------------

A reset sets the table of every pipe to the identity of section 5.12. A kind
1 packet that a reset meets is lost, as rays in flight are, wherever it is.
The cases are listed below.

=======================================  ============================================
Place of the kind 1 packet               Outcome
=======================================  ============================================
port buffer or setup, waiting or not     lost with the port buffer or setup's stages
spine stages                             cleared with the top's own logic, or taken
                                         by the lanes just before their reset
lane port register or table write        written or not, then reset by the lane
=======================================  ============================================

In every case all pipes hold the identity once the reset has drained, because
every register of the block is in reset at the same time for at least 12
cycles (section 7.1). The lanes' reset takes precedence over a table write in
the same cycle. A table that is needed after a reset must be sent again.
