Madrone-FRI specification
=========================

Madrone-FRI is a hard macro that holds two engines of a STARK prover. The FRI
final-layer engine takes the last codeword of a proof, runs an inverse NTT over
it, checks that its degree is below 32 and streams out the 32 low coefficients.
The grinder searches for the smallest nonce whose SHA3-256 hash, taken with the
transcript digest, has d leading zero bits. The block runs at 1.125 GHz
(888.8 ps) at SS, 0.63 V, 100 C. The prover ASIC holds four copies.

The block is built at two levels. ``grind_tile`` holds ``LANES_PER_TILE`` (L)
Keccak lanes and is hardened once and placed eight times. ``madrone_fri`` is
the top, with its own logic, five SRAMs and the eight tiles in two columns of
four. L is 2, set in ``madrone_pkg``.

Ports and registers are listed in the interface specification. This document
gives the function, the cycle-exact behaviour that the testbench checks, the
floorplan, clocking, reset, test and power.

Arithmetic
----------

Arithmetic is over BabyBear, p = 2^31 - 2^27 + 1 = 0x78000001, and its quartic
extension F[X]/(X^4 - 11). An extension element is four base-field limbs
(a0 + a1 X + a2 X^2 + a3 X^3). A residue is canonical when it is below p.

On every 128-bit stream word, limb j occupies bits 32j+30 to 32j and bit
32j+31 is zero.

Montgomery form uses R = 2^32. The multiplier computes
mont(a, b) = a * b * R^-1 mod p, with a canonical result. The table holds
twiddles and scale factors in Montgomery form (x * R mod p), so a product of a
normal-form value with a table entry is in normal form.

FRI final-layer engine
----------------------

Codeword load
~~~~~~~~~~~~~

A frame on ``cw_`` is 256 beats, one extension element c_j a beat in natural
coset order (j = 0 to 255), with ``cw_tlast`` on beat 256. The loader writes it
into the first SRAM of a free ping-pong pair. There are two pairs (four
256 x 128 SRAMs), so one proof loads while the other transforms.
``cw_tready`` is low while both pairs hold proofs whose output frame has not
left.

Every input frame gives exactly one output frame, in input order. A frame is
malformed when its TLAST is not on beat 256 (early, or missing so that the
frame runs past 256 beats). A frame that ends early stops at its TLAST beat.
A frame that runs long has its beats after the 256th consumed and dropped up
to and including its TLAST. A limb is non-canonical when its 31-bit value is p
or more, or bit 32j+31 is set. A malformed frame, or one with a non-canonical
limb, still gives its 32-beat output frame, with the pass flag low and the
matching bit set in the ERROR register. The coefficient data of such a frame
is not specified.

Inverse NTT
~~~~~~~~~~~

The codeword holds the evaluations c_j = P(g w^j) of a polynomial P of degree
below 256 on a coset of the subgroup of order 256, with w a primitive 256th
root of unity and g the coset shift. Its coefficients are

a_i = s_i * b_i,  b_i = sum over j of c_j * w^(-ij),  s_i = 256^-1 * g^-i.

The transform is a 256-point Gentleman-Sande inverse NTT, natural order in and
bit-reversed order out. Stage s (s = 1 to 8) has half-size h = 256 / 2^s and
pairs the positions k and k + h within each block of 2h. With
t = w^(-(k mod h) * 2^(s-1)) the butterfly is

(x, y) -> (x + y, (x - y) * t).

Because the twiddles lie in the base field, the four limbs are four
independent base-field transforms that share twiddles. After stage 8,
position k holds b_bitrev8(k). The low coefficients b_0 to b_31 sit at the
positions that are multiples of 8.

Table
~~~~~

The table SRAM (256 x 64) is written and read over the register port in
32-bit halves. Word i holds:

============  ==========================================================
bits          content
============  ==========================================================
31 to 0       s_i in Montgomery form (i = 0 to 255), bit 31 zero
63 to 32      w^-i in Montgomery form for i = 0 to 127, zero for i >= 128
============  ==========================================================

The engine reads the twiddles of words 0 to 127 and the scale factors of
words 0 to 31. The other scale factors are held for software and not used.

Degree check and output
~~~~~~~~~~~~~~~~~~~~~~~

The proof passes when b_32 to b_255 are all zero in every limb (so a_32 to
a_255 are zero) and the frame was well formed and canonical. The output frame
on ``cf_`` is 32 beats, a_0 to a_31 in order, in the stream word format, with
``cf_tlast`` on beat 32 and ``cf_tuser`` equal to the pass flag on every beat.

Final-layer latency
~~~~~~~~~~~~~~~~~~~

The final-layer count runs from the clock edge that accepts the last input
beat of a frame to the edge that accepts the last output beat, with the engine
idle when the frame completes and ``cf_tready`` held high. Its limit is
4,499 cycles; the design's exact value is stated in the interface
specification and the testbench checks it.

Grinder
-------

Command
~~~~~~~

A command is six beats on ``gc_``: four beats of digest (beat k holds bytes
8k to 8k+7, byte 8k in bits 7 to 0), the start nonce, and the difficulty d as
the whole sixth beat, with TLAST on the sixth. Every frame is consumed up to
its TLAST and gives exactly one result. A frame that is not six beats long, or
whose sixth beat is outside 1 to 40, returns a status-only result
(GRIND_BAD_COMMAND). ``gc_tready`` is low from the cycle after a TLAST beat is
accepted until the result of that frame has been accepted on ``gr_`` and the
array is idle again.

Hash and pass rule
~~~~~~~~~~~~~~~~~~

For nonce n the lane hashes one SHA3-256 block of 136 bytes: the 32 digest
bytes, the 8 bytes of n in little-endian order (bytes 32 to 39), the padding
byte 0x06 at byte 40 and 0x80 at byte 135, and zeros elsewhere. The capacity
is zero. The block is absorbed into the zero state, so Keccak lanes 0 to 3 are
the four digest beats as given, lane 4 is n, lane 5 is 0x06, lane 16 is
0x80 << 56 and the rest are zero. Keccak-f[1600] then runs its 24 rounds.
The nonce passes when the first 64 output bits, read big-endian (byte 0 most
significant, so the byte-swap of lane 0), are below 2^(64-d).

Nonce order
~~~~~~~~~~~

The array holds 8L lanes. Batch b tests the nonces start + 8Lb to
start + 8Lb + 8L - 1. The lane in column c, row r (0 at the south) and lane
position l has offset k = 4Lc + Lr + l. Nonces above 2^64 - 1 are never
tested or reported. The result is the smallest passing nonce at or above the
start nonce. If none up to 2^64 - 1 passes, the result has status
GRIND_EXHAUSTED.

Result
~~~~~~

A result is one beat on ``gr_`` with ``gr_tlast`` high. ``gr_tdata`` holds the
nonce for GRIND_FOUND and zero otherwise. ``gr_tuser`` holds the status:

=====  ==================  ==============================================
code   name                meaning
=====  ==================  ==============================================
0      GRIND_FOUND         ``gr_tdata`` is the smallest passing nonce
1      GRIND_EXHAUSTED     no nonce from start to 2^64 - 1 passes
2      GRIND_BAD_COMMAND   the frame length or the difficulty is invalid
=====  ==================  ==============================================

Result timing
~~~~~~~~~~~~~

Let E be the clock edge that accepts the sixth (TLAST) beat of a valid
command, and let ``gr_tready`` be high. The pipeline is:

=================  =========================================================
edge               event
=================  =========================================================
E + 1              the feeder takes the last beat from the input skid buffer
E + 2 + 24b        the feeder loads batch b into both column registers
E + 3 + 24b        row 0 registers batch b, so its round 0 runs in the next cycle
E + 3 + r + 24b    row r registers batch b
E + 27 + r + 24b   row r stores round 23 of batch b
E + 28 + r + 24b   row r's result register holds its merged slot for batch b
E + 32 + 24b       the arbiter's slot registers hold batch b of both columns
E + 33 + 24b       ``gr_tvalid`` rises with the result
=================  =========================================================

So a first hit in batch b gives ``gr_tvalid`` high from edge E + 33 + 24b, six
cycles after row 0 stores its last round (limit: eight). An exhausted search
whose last batch is b gives its result at the same edge. The testbench checks
this edge exactly for hits in rows 0 and 3 of both columns.

Throughput is 8L nonces every 24 cycles, 666.7 per thousand cycles for L = 2.
The testbench measures it from two grinds whose winning batches b1 and b2 lie
at least 100 apart, as 8,000 * L * (b2 - b1) / (cycle difference of their
results).

Chains and tiles
~~~~~~~~~~~~~~~~

The feeder, at the south end of both columns, drives one command word into
row 0 of each column. Each tile registers the word exactly once and passes it
north. The command word is: valid, stop, digest (256), base nonce (65 bits,
bit 64 the overflow bit), difficulty (6). Column c's word for batch b carries
base start + 8Lb + 4Lc. Each tile uses base to base + L - 1 for its lanes and
forwards base + L, with the overflow bit sticky. A lane whose nonce has the
overflow bit set is never reported. The valid bit is high for exactly one
cycle a batch. The digest and difficulty stay constant through a grind.

When a tile registers a valid word, round 0 of each lane's new hash runs in
the next cycle, from the initial state built from the registered word. One
round counter serves the tile's lanes. The final state of a hash is held in the
state register for one cycle (the compare cycle), in which the output lane is
compared with the difficulty mask and merged into the result slot. A stop bit
in a registered word ends any hash in flight, and an ended hash reports
nothing.

The result chain runs north in step with the command chain: valid, hit, nonce
(64). In the compare cycle the tile registers valid = 1 and the merged slot:
the incoming slot if it holds a hit (it always holds smaller nonces of the
same batch), else the lowest passing lane of this tile. Row 0's result input
is tied to zero by the feeder. The chains also carry the core reset (one flop
a tile) and four scan chains.

Arbiter and stop
~~~~~~~~~~~~~~~~

The arbiter at the north end registers both column slots, takes the first
batch with a hit, prefers column 0, and loads the result into the ``gr_``
output register. It then sends stop to the feeder over a registered path. The
feeder stops issuing batches, sends one word with the stop bit up both columns,
drops results that arrive after the hit, and waits for the chains to drain
before it takes another command.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``
(200 MHz, asynchronous to ``clk``). The master holds ``reg_addr``, ``reg_we``
and ``reg_wdata`` stable and raises ``reg_req``. The block raises ``reg_ack``
when the access is done, with ``reg_rdata`` valid for a read while ``reg_ack``
is high. The master then drops ``reg_req``, the block drops ``reg_ack``, and
the master may raise ``reg_req`` again only after ``reg_ack`` is low.

The front end captures address, data and direction, and raises a level
request that is synchronized into the core domain. The core latches address,
data and direction in the cycle that it accepts the request, performs the
access exactly once, and holds its acknowledge and read data until the
synchronized request falls. The acknowledge is synchronized back. Registers
and the table live in the core domain.

A table access is accepted only while no transform runs, and a transform does
not start while a table access is accepted. When a waiting table access and a
transform start become possible in the same cycle, the table access wins.
Each table half-write is a read-modify-write of the 64-bit word.

Reset
-----

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
asynchronous at the pins. Each enters a synchronizer that asserts at once and
releases on the clock. Its output gates every handshake output of its domain
(``cw_tready``, ``gc_tready``, ``cf_tvalid``, ``gr_tvalid``, ``reg_ack``), so no
port accepts or offers a transfer once its reset pin is low. Two more stages
give a version that also asserts on the clock, and all other control registers
reset synchronously from it. Datapath registers carry no reset and are
qualified by reset valid bits.

A core reset alone ends every frame and grind in flight, frees both pairs,
clears the status, error and count registers, and keeps the table contents.
A register access that the core has accepted completes exactly once, and its
acknowledge is held until the synchronized request falls; while the core is in
reset no new access is accepted, and a pending request is accepted after the
reset ends.

A register reset alone returns the front end to idle with ``reg_ack`` low. An
access that the core accepted still completes in the core. After the reset the
front end raises no request until it has seen the synchronized acknowledge
low.

Minimum reset lengths are stated in the interface specification.

Test
----

Full scan with the kit's scan flops, the synchronizers' own flops aside. Each
tile has four chains that run south to north with the command chain, with a
lockup latch at each scan output, so a column forms four chains. The top's own
core flops form two chains and the ``reg_clk`` flops one. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the column chains (column c, chain k at index 4c + k),
``[9:8]`` the top's core chains and ``[10]`` the register-port chain. In
``shift`` mode the clock gates are held open by ``scan_en``, and ``test_mode``
bypasses the reset synchronizers.
