Madrone-FRI specification
=========================

Madrone-FRI is a hard macro in ASAP7 that holds two engines of a STARK prover.
The FRI final-layer engine takes the last codeword of a proof, runs an inverse
NTT over it, checks that its degree is below 32 and streams out the 32 low
coefficients. The grinder searches for the smallest nonce whose SHA3-256 hash,
taken with the transcript digest, has d leading zero bits. The block runs at
1.25 GHz (800 ps) at SS, 0.63 V, 100 C, the grade of release 2.0. Release 1.2
remains the 1.125 GHz (888.8 ps) release. The prover ASIC holds four copies,
one for each proof pipeline.

Release 2.3 adds STATUS[4], the open grind search, made in metal alone on
release 2.2's routed top (section Open search status). Release 2.2 added spare
cells to both levels for such a change.

Release 2.1 keeps the grade and lowers the power on the workload. It is a
drop-in replacement for release 2.0, with the same ports, registers and
behaviour at the ports, cycle for cycle, and the same outlines, pins, supply
straps and port budgets (section Power at the 1.25 GHz grade).

The block is built at two levels. ``grind_tile`` holds ``LANES_PER_TILE`` (L)
Keccak lanes and is hardened once and placed eight times. ``madrone_fri`` is
the top, with its own logic, five SRAMs and the eight tiles in two columns of
four. L is 2, set in ``madrone_pkg``. The first synthesis kept the value of L
whose tile count lies nearest 26,000 cells. Two lanes gave 20,167 cells and one
lane 11,331 (runs record "First synthesis and the lane count"), so L stays 2.

The plan estimated about 26,000 cells a tile and 16,000 of the top's own
logic, 8 x 26,000 + 16,000 = 224,000 cells in all. Two lanes are the most that
the design takes, and they synthesize to fewer cells than that estimate,
because the round's multiplexer reduces to AND gates for the constant lanes of
the initial state. Release 1.0, signed off at 888.8 ps, has 20,264
synthesized cells a tile and 14,715 of the top's own, 176,781 over the block
as the sign-off counts them without buffers and ties. Layout adds the clock
trees, hold cells and repair buffers, for 22,838 placed cells a tile and
29,105 of the top's own, 211,809 without taps and fill (runs record "Closing
sign-off of both levels"). The cell ceilings stay at twice the estimates (52,000 for the tile
and 32,000 for the top).

Ports, registers, stream rules, reset timing and the result timing are given
in the interface specification.

Arithmetic
----------

Arithmetic is over BabyBear, p = 2^31 - 2^27 + 1 = 0x78000001, and its quartic
extension F[X]/(X^4 - 11). An extension element is four base-field limbs
(a0 + a1 X + a2 X^2 + a3 X^3). A residue is canonical when it is below p.

On every 128-bit stream word, limb j occupies bits 32j+30 to 32j and bit
32j+31 is zero.

Montgomery form uses R = 2^32. The multiplier computes
mont(a, b) = a * b * R^-1 mod p, with a canonical result. The table holds
twiddles and scale factors in Montgomery form (x * R mod p), so the product of
a normal-form value with a table entry is in normal form.

FRI final-layer engine
----------------------

Codeword load
~~~~~~~~~~~~~

A codeword frame is 256 beats, one extension element c_j a beat in natural
coset order (j = 0 to 255), with TLAST on beat 256. The loader writes it in
natural order into the first SRAM of a free ping-pong pair. There are two
pairs (four 256 x 128 SRAMs), so one proof loads while the other transforms.
The loader fills the pairs in turn, starting with pair 0 after a core reset.

A pair is taken when the first beat of a frame is written into it, and it is
freed at the edge after the one at which the port accepts the last beat of
that frame's output. The loader takes no new frame while both pairs are taken.

Every input frame gives exactly one output frame, in input order. A frame is
malformed when its TLAST is not on beat 256 (early, or missing so that the
frame runs past 256 beats). A frame that ends early stops at its TLAST beat.
A frame that runs long has its beats after the 256th consumed and dropped up
to and including its TLAST. The limbs of the dropped beats are checked as
well. A limb is non-canonical when its 31-bit value is p
or more, or when bit 32j+31 is set. A malformed frame, or one with a
non-canonical limb, still gives its 32-beat output frame, with the pass flag
low and the matching bit set in the ERROR register. The coefficient data of
such a frame is not specified.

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

The twiddle exponent (k mod h) * 2^(s-1) is at most 128 - 2^(s-1), so the
engine needs only w^0 to w^-127. Because the twiddles lie in the base field,
the four limbs are four independent base-field transforms that share
twiddles. After stage 8, position k holds b_bitrev8(k), so the low
coefficients b_0 to b_31 sit at the positions that are multiples of 8.

The block does not fix w and g. Software chooses them when it loads the
table.

Schedule
~~~~~~~~

Each stage reads both operands from one SRAM of the pair and writes both
results to the other, so each SRAM sees at most one access a cycle. A
butterfly on a pair of extension elements takes four cycles of the single
pipelined multiplier, one limb a cycle, so the multiplier and not the memory
sets the pace in stages 1 to 7.

In stage 8 every twiddle is one. No multiply is needed, and the stage is bound
by the memory at two reads a butterfly. The 32 low coefficients come out of
that stage at every eighth bit-reversed position, and the multiplier scales
them by s_i in its shadow (32 elements of four limbs, 128 multiplies). The
degree check ORs the other 224 outputs as they pass. The scaled low
coefficients are written back in natural order and streamed as 32 beats.

The final-layer count runs from the last input beat to the last output beat
(exact definition in the interface specification, section Final-layer count).
We budget it as follows:

=============================================  ======================
step                                           cycles
=============================================  ======================
stages 1 to 7, 128 butterflies x 4 cycles      7 x 512 = 3,584
stage 8, 128 butterflies x 2 cycles            256
scaling of the low coefficients                0, in stage 8's shadow
drain at 8 stage boundaries, about 8 each      64
output, 32 beats                               32
start and write-back (estimate)                about 20
total                                          about 3,960
=============================================  ======================

The limit is 4,499 cycles. The design's count is exactly 3,908 cycles, which
the interface specification breaks down by stage, so the margin is 591 cycles
(13%) and a final layer takes 3.13 us at 1.25 GHz. The testbench's workload
run reports 3,908 (``FIGURE final_layer_cycles``).

Multiplier
~~~~~~~~~~

The multiplier forms a 31 x 31 product and reduces it by Montgomery's method
with R = 2^32. The special form of p turns the reduction's multiply by p into
shifts and adds (m * p = (m << 31) - (m << 27) + m). It is pipelined to about
six stages so that every stage fits 0.89 ns at SS.

Table
~~~~~

The table SRAM (256 x 64) holds the inverse twiddles and the scale factors. It
is written and read over the register port in 32-bit halves. Word i holds:

============  ==========================================================
bits          content
============  ==========================================================
31 to 0       s_i in Montgomery form (i = 0 to 255), bit 31 zero
63 to 32      w^-i in Montgomery form for i = 0 to 127, zero for i >= 128
============  ==========================================================

The engine reads the twiddles of words 0 to 127 and the scale factors of
words 0 to 31. The other scale factors are held for software and not used.

The macro has no write mask, so each half-write is a read-modify-write of the
64-bit word. No half is staged in a register, so none can go stale or be lost
in a reset. The table keeps its contents through a core reset. It is not
initialized at power-up, and software loads it before the first proof.

Degree check and output
~~~~~~~~~~~~~~~~~~~~~~~

The proof passes when b_32 to b_255 are all zero in every limb (so a_32 to
a_255 are zero) and the frame was well formed and canonical. The output frame
is 32 beats, a_0 to a_31 in order, in the stream word format, with TLAST on
beat 32 and the pass flag on every beat.

The output reads the 32 words from the first SRAM of the pair and passes them
through a register slice beside the ``cf_`` pins. The slice holds up to two
beats in two registers, with a write pointer, a read pointer and a count, and
the port reads the register that the read pointer selects. The read pipeline
sees only the slice's registered ready (fewer than two beats held), so
``cf_tready`` drives only the slice's count, read pointer and last-transfer
register. A word read from an SRAM is
valid for one cycle, so a word that meets a full slice is dropped and read
again with the read behind it. With ``cf_tready`` high the slice passes every
beat on at the next edge and adds no cycle to the final-layer count.

The pair is freed by a register of the port's last transfer, one cycle after
that transfer. A release taken where the last beat enters the slice would open
``cw_tready`` while that beat still waits in the slice behind a low
``cf_tready``, with both pairs still holding proofs.

Grinder
-------

Command
~~~~~~~

A grind command is one six-beat frame on ``gc_``. It carries the 256-bit
transcript digest, a 64-bit start nonce and the difficulty d, from 1 to 40
(beat format in the interface specification, section Grind command). The
feeder checks the frame, and a frame that is not six beats long, or whose
difficulty is out of range, returns a status-only result without starting the
array. A valid command is broadcast up both columns as a series of batches.

Hash and pass rule
~~~~~~~~~~~~~~~~~~

For nonce n a lane hashes one SHA3-256 block of 136 bytes: the 32 digest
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
position l has offset k = 4Lc + Lr + l. With L = 2, batch 0 gives column 0
the nonces start to start + 7 (row 0 takes start and start + 1) and column 1
the nonces start + 8 to start + 15.

Nonces above 2^64 - 1 are never tested or reported. The result is the
smallest passing nonce at or above the start nonce. If none up to 2^64 - 1
passes, the result has status GRIND_EXHAUSTED.

Lanes
~~~~~

Each lane is one 1,600-bit state register and one Keccak-f[1600] round. The
round's input is a multiplexer between the state and the next nonce's initial
state, so round 0 of the next hash runs in the same cycle that the last state
is read out, and a hash takes exactly 24 cycles. One round counter serves the
tile's lanes.

The final state of a hash stays in the state register for the one cycle in
which round 0 of the next hash runs (the compare cycle). In that cycle the
output lane is compared with the difficulty mask and merged into the result
slot, straight from the state register and off the round loop.

Each lane has its own clock gate, enabled only while the tile grinds.

Round form
~~~~~~~~~~

From release 2.1 the round is written in a form that switches less
capacitance. Every round's result is that of the standard round, and the state
register holds the true state, so only the gates inside the round change:

* Theta leaves the lanes that move to chi columns 1 and 3 complemented. Its
  last XOR becomes an XNOR there, at no cost.
* In each row of chi, the terms of columns 0 and 2 are a NAND, and those of
  columns 1 and 4 a NOR, of one true and one complemented lane. Column 3 takes
  two true lanes and the row's one inverter. Each chi output is formed true by
  an XOR or an XNOR.
* The lane's round input, the select between the state and the next nonce's
  initial state, is kept true. A select whose initial value is a constant zero
  is then a NOR of the load and the flop's QN, where release 2.0 had an OR2x2
  (2,554 of them in a tile).

The nets of theta, the chi terms and the round input carry ``(* keep *)``.
Synthesis rebuilds free logic as it likes, and an RTL that only spells chi
another way gives release 2.0's netlist again, with chi in AO332 cells and an
inverter on every lane bit. In the runs record "Tile: the round's logic for
power" the routed tile holds no AO332 cell (3,026 at release 2.0) and 1,870
INVx1 (4,758). The form costs about 4.5% more synthesized area, for the XOR or
XNOR on every chi bit.

The state register keeps the true state because the tile's locked unit bench
reads ``state_q[255:0]`` of each lane and compares it with the true hash at
every compare. The usual complemented-lane form of Keccak stores some lanes
inverted and would fail that bench at the first compare (design review, P3).
With the true state the synthesized tile stays equal to release 2.0's RTL
register by register, which the equivalence check against that release proves
(verification plan, Equivalence).

Chains and tiles
~~~~~~~~~~~~~~~~

The feeder, at the south end of both columns, drives one command word into
row 0 of each column. Each tile registers the word exactly once and passes it
north. Column c's word for batch b carries the base nonce
start + 8Lb + 4Lc. Each tile uses base to base + L - 1 for its lanes and
forwards base + L, with the overflow bit sticky. A tile therefore learns its
nonces from the chain, and all eight tiles are identical and need no position
pins. A lane whose nonce has the overflow bit set is never reported. The valid
bit is high for exactly one cycle a batch. The digest and difficulty stay
constant through a grind.

When a tile registers a valid word, round 0 of each lane's new hash runs in
the next cycle, from the initial state built from the registered word. A stop
bit in a registered word ends any hash in flight, and an ended hash reports
nothing.

The result chain runs north in step with the command chain. In the compare
cycle the tile registers valid = 1 and the merged slot. The merged slot is
the incoming slot if that holds a hit, because it always holds smaller nonces
of the same batch, and otherwise the lowest passing lane of this tile. Row 0's
result input is tied to zero by the feeder.

=========  =================================================  =====
chain      bits                                               width
=========  =================================================  =====
command    valid, stop, digest 256, base 65, difficulty 6     329
result     valid, hit, nonce 64                               66
reset      the core reset, one flop a tile                    1
scan       four chains                                        4
total                                                         400
=========  =================================================  =====

Arbiter and stop
~~~~~~~~~~~~~~~~

The arbiter at the north end registers both column slots, takes the first
batch with a hit, prefers column 0 (whose nonces are the smaller ones of a
batch), and loads the result into the ``gr_`` output register. It then sends
stop to the feeder over a registered path. The feeder stops issuing batches,
sends one word with the stop bit up both columns, drops results that arrive
after the hit, and waits for the chains to drain before it takes another
command. No register may sit between the column tops and the output register
other than the arbiter's slot registers.

Grind abort
~~~~~~~~~~~

From release 1.1 the firmware can end a search with a write to GRIND_ABORT
(interface specification, sections Grind abort and Abort timing). The abort
touches the grinder alone, and its result carries the resume nonce, the
smallest nonce that the search has not yet ruled out.

The register core decodes the write in the core domain and registers a pulse
one cycle long. Since the register core already performs every access in the
core domain, the abort adds no clock crossing. The pulse travels from the
register core at the south edge to the arbiter strip at the north, so the
arbiter registers it once more before it uses it. In the cycle in which the
arbiter holds the pulse, the abort joins the arbiter's load condition behind a
hit, exhaustion and a bad command, and the result loads as any other. The
existing stop path then ends the search. The tiles, their stop word and the
feeder's sequence are not changed.

The arbiter holds no nonce for a batch without a hit. A value formed from the
feeder's next base and the arbiter's count of batches in flight would skip a
batch when the abort meets a batch issue, because the next base moves one
cycle before the count. The resume nonce is therefore kept in a register of
its own in the arbiter strip. While the feeder is out of
its run state, the register loads the feeder's next base, which holds the
start nonce from the cycle after the start beat. In the run state it adds
8L = 16 for every cycle in which the slot registers hold a pair, at the edge
that ends that cycle, because slots arrive in batch order and each pair closes
the oldest batch in flight. An abort whose decision cycle holds a pair without
a hit counts that pair as judged, so its result is the register's value plus
16, and otherwise the register's value. The register needs no overflow bit.
The pair that would carry it past 2^64 - 1 is the last batch's, and that pair
ends the search as GRIND_EXHAUSTED in its own cycle. What the register holds
after that is never used, because it loads the next start nonce before the
next search opens.

The abort adds 66 flip-flops (the abort pulse, its copy in the arbiter strip
and the 64-bit resume register) and no port. Release 1.1 made it as an
engineering change on the released layout (runs record "Release 1.1: grind
abort on the released layout"), and release 1.2 lays the top out afresh with
it. The resume register sits in the arbiter strip's south rows over column 1,
straight above the feeder's next base that it loads, so its bus runs north
over the column and not through the centre channel.

Open search status
~~~~~~~~~~~~~~~~~~

From release 2.3 STATUS[4] shows whether the grind search is open, so that
firmware can tell whether an abort would find a search to end (interface
specification, sections Register map and Grind abort). The bit is the
arbiter's open term, the run state of the feeder and not the result-loaded
register of the arbiter, which the abort's decision already uses. The register
core takes it into bit 4 of its read data on a read of STATUS, in the decode
cycle, as it takes the other STATUS bits, with no register on the way. A read
decoded at an edge from E + 2 to the load edge therefore returns 1, where E
is the edge that accepts the command's TLAST beat.

Release 2.3 is made in metal and vias alone on release 2.2's routed top, with
the spare cells that release 2.2 placed (section Spare cells). The arbiter
strip lies at the north edge over column 1 and the register core at the south
edge, 390 um of wire apart. Four spare buffers, in the three channels of
column 1 and above the engine band, repeat the open term at most 100 um
apart, and three spares of the cluster beside the register core merge it into
bit 4's next state: an AND2 of two decode nets that select a read of STATUS,
an AOI21 that adds the open term to the 2.2 next state, and an INV. The path
keeps more than 200 ps of setup slack at SS (runs record "Release 2.3:
STATUS[4] in metal"), so no spare flop is needed and the bit has no lag. The
RTL of release 2.3 was release 2.2's with a patch applied, which added the
arbiter's output, the top's wire and the bit in the register core. From
release 2.4 that change is part of the RTL, and the top is laid out afresh
with it, so the bit comes from synthesis like the other STATUS bits.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The farthest lane is in row 0. A hit must reach the result port at most 8
cycles after that lane stores its last round. From that edge the hit passes:

#. row 0's result register, in the compare cycle,
#. the result registers of rows 1, 2 and 3,
#. the arbiter's slot register,
#. the ``gr_`` output register, which raises ``gr_tvalid``.

That is six cycles, two under the limit. The exact edges are in the interface
specification, section Result timing. A lane in row r stores its last round r
cycles later than row 0, and its result joins the chain in step, so every row
of a column reaches the arbiter in the same cycle.

The array tests 8L nonces every 24 cycles. For L = 2 that is 16 / 24 =
0.6667 nonces a cycle, 666.7 per thousand cycles, or 833 million nonces a
second at 1.25 GHz. The testbench measures it from two grinds whose winning
batches b1 and b2 lie at least 100 apart, as 8,000 * L * (b2 - b1) divided by
the difference of their result latencies in cycles. The first synthesis kept two
lanes, so the goal stays at 666. The workload run measures 666.7
(``FIGURE grind_nonces_per_kcycle``, winning batches 2 and 112).

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``
(200 MHz, asynchronous to ``clk``). The registers and the table live in the
core domain. The front end, in the ``reg_clk`` domain, captures address, data
and direction and raises a level request, which a two-stage synchronizer
brings into the core. Address, data and direction cross as qualified data,
held stable while the request is high.

The core latches address, data and direction in the cycle that it accepts the
request, performs the access exactly once, and holds its acknowledge and read
data until the synchronized request falls. The acknowledge is synchronized
back into the ``reg_clk`` domain, and the read data crosses as qualified data,
held stable while the acknowledge is high.

The core's access logic keeps its state through a core reset, since an
accepted access must complete and its acknowledge must not be cut short. Only
the acceptance of a new access waits for the core reset to end. At power-up
the access logic reaches idle because the register domain, held in reset,
keeps the request low.

A table access waits while a transform runs. The arbitration between table
accesses and transforms is given in the interface specification, section
Where requests meet.

Clocking
--------

The block has two clocks, ``clk`` (1.25 GHz, period 800 ps) and
``reg_clk`` (200 MHz, 5 ns), asynchronous to each other. The SDC names exactly
these two clocks in every mode and uses no virtual clock, because port delays
are written against the mean clock arrival at the port registers.

==========  ======================  ========================================
mode        clocks                  use
==========  ======================  ========================================
func        clk 800 ps,             normal operation
            reg_clk 5 ns
shift       both at 10 ns           scan shift, ``scan_en`` high
==========  ======================  ========================================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of setup
uncertainty, 10 ps of hold uncertainty and 5% OCV. The SRAMs have only a
typical view, which is derated by 10%, so their figures are estimates.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge, on the free M6 band of column 0 nearest the
columns' mid-height. An entry buffer at the pin drives the trunk east over
that band to a root in the centre channel. Column 1 is mirrored east to west,
so every tile's clock pin faces the centre channel. The tile branches are
built by hand in the channel: two branch buffers, halfway between rows 0 and 1
and between rows 2 and 3, each feed one buffer a row, and that buffer drives
the two tile pins of its row over equal stubs.

From release 1.2 the channel between row 0's and row 3's clock pins holds no
logic but the tree's own cells, and the trunk's nets keep three times the
spacing on M4 to M7, so that no signal couples to them.

The top's own registers hang on a tap beside the root, below which the tree
builder makes their tree. A delay buffer ahead of the tap brings their mean
arrival to that of the tiles' registers, whose insertion delay (176 to 189 ps
at SS) the tile's timing models carry. ``reg_clk`` enters on the south edge
and has a buffer at its pin and a small tree of its own at the register front
end.

From release 2.1 the top's tap also drives the clock gates that synthesis
infers (section Clock gating and Vt mix). The registers behind one gate can
lie far apart, so each gated net gets a tree of its own first. The taps' trees
are built after, and they balance the gated registers through the gates and
their trees. The runs record "Top: clock gates inferred from the RTL's
enables" tried the other orders:

* With no tree on the gated nets, the gates drove banks up to 37 by 86 um
  straight, and the clock slew at a register reached 220 ps at SS.
* With the gated nets in one tree run with the taps, the gated flops arrived
  30 to 100 ps after the rest, and the top's own spread was 148 ps at SS.
* With the gated trees first, the spread was 47 ps at SS.

On that record's last layout the flat skew over the flops of all levels is
49.5 ps at SS and 37.0 ps at FF (35.3 and 28.1 ps at release 2.0), and the
tile-to-tile hold at FF is +73.3 ps.

Sign-off counts each port budget from the register nearest the mean clock
arrival, chosen at each corner in a session of its own. Up to release 2.3 the
flow's repair sessions chose one register for both corners, and chose it
before the session's parasitics were read, so on arrivals without the tree's
wires. On release 2.2's routed top that register read the 20 worst input port
hold paths at FF 9.0 to 9.3 ps better than sign-off, and the worst input setup
paths at SS 13.7 ps worse. The flow therefore aimed 50 ps above a met setup
after the tree and on global routes, and its ECO kept 20 ps of hold.

From release 2.4 the top's flow reads the budgets once its parasitics stand.
It takes the register nearest the slow corner's mean, where setup binds, as
sign-off chooses it, and moves every early delay by the fast corner's
difference between that register and the one nearest the fast corner's mean. On the same layout and parasitics the
input paths then read within 0.6 ps of sign-off for hold at FF and within
1.5 ps for setup at SS (runs record "Release 2.4: the top laid out afresh").
The margins follow from those figures:

* The setup aim after the tree and on global routes is 35 ps: the 30 ps that
  the flow aimed at before the top's clock gates, and 5 ps for the multiplier's
  paths, which moved by that much between two placements. The 15 ps that
  covered the shared register go.
* The ECO keeps 8 ps of hold, the sign-off floor of 5 ps and 3 ps for its own
  extraction, which read the same 20 paths 1.5 to 2.9 ps above sign-off's.

The router times an output budget from the reference register's early
arrival with credit for the clock path that it shares with the launching
register, where sign-off times it from the late arrival without credit. The
flow therefore reads the output paths at SS 24 to 27 ps worse than sign-off,
which only adds margin.

Inside the tile the tree is built with a skew bound of 30 ps, and the tile's
sign-off measured a mean latency of 183.7 ps at SS and 107.4 ps at FF with
9.2 ps of skew (runs record "Tile: whole sign-off of the buffered layout").
The top's figures are in the runs records of its layout.

The tile's tree takes its buffers from the list in the tile's settings
(``clock_buffers``). At release 2.0 the list named BUFx4, BUFx8 and BUFx12,
and the builder chose 88 BUFx12 and 94 BUFx8 and no smaller buffer for the
tile's 3,914 flops, which drew 2.89 mW, 10.9% of the tile's power (runs record
"Release 2.1: power recovery"). From release 2.1 the list names BUFx6f alone,
with a BUFx12 at the root. That tree spreads less at the registers and draws
less, so the power recovery keeps more of the round's slack.
Any change to them must keep the tile's skew bound, its insertion delay, which
the top's delay buffer matches, and the tile-to-tile hold.

Skew across the tiles and the top must stay within 100 ps. We aim for 30 ps
between tiles, because the abutted chains see it as hold. A chain register in
tile r launches to tile r + 1, whose clock may arrive later by the skew. Hold
then needs the clock-to-output of the launching flop plus the wire to exceed
the skew, the 10 ps of hold uncertainty and the capturing flop's hold time. A
scan flop gives 37 to 47 ps at FF. With 30 ps of skew about 40 ps plus the
hold time is needed, which the flop and the wire of the crossing nearly cover,
so the crossings need few hold buffers (estimate). At the full 100 ps about
110 ps would be needed on each of the 400 bits of every crossing.

Port budgets
~~~~~~~~~~~~

Every stream port is registered at the boundary, ``tready`` included (a skid
buffer on each input, and a register slice on ``cf_``), so no port path passes
through logic that another interface shares. The outside delays are written
against the mean clock arrival at the port registers, and the same budget
holds for inputs and outputs. They are the ASIC's budgets, so every one of them
stays in ns at the 1.25 GHz grade, and only the time left inside the block
shrinks. That time is the period less the outside delay and the 27 ps of setup
uncertainty, before OCV:

==============  ======  =============  ==========================================
ports           edge    outside delay  inside the block
==============  ======  =============  ==========================================
``cw_*``        west    356 ps         800 - 356 - 27 = 417 ps
``cf_*``        east    445 ps         800 - 445 - 27 = 328 ps
``gc_*``        east    400 ps         800 - 400 - 27 = 373 ps
``gr_*``        east    400 ps         800 - 400 - 27 = 373 ps
``reg_*``       south   2.5 ns         5,000 - 2,500 - 27 = 2,473 ps on reg_clk
==============  ======  =============  ==========================================

Each inside path must be one register's clock-to-output or setup plus the wire
to the pin. A placed trial at 0.800 ns missed by up to 108 ps on the ready and
valid outputs that the core reset gates, and on the coefficient stream (runs
record "Planning data for the next revision", section Placed trial at
1.25 GHz). The minimum outside delay is zero, so each input's path must cover
its register's hold time and the 10 ps of hold uncertainty. The port registers
are kept close to the mean clock arrival, because the sign-off checks their
skew.

The tile's chain ports are budgeted between two tiles. A chain bit leaves a
register in one tile, crosses the channel and is captured by the tile to the
north in the same cycle. Each tile counts its budgets from its own mean clock
arrival, so an input budget and the output budget that feeds it must cover
the period less the setup uncertainty, plus the channel's wire (2 ps for
10 um) and the 30 ps of skew that we aim for between tiles:

   input + output >= 800 - 27 + 2 + 30 = 805 ps

=============  ===========================================  ======  ======
tile ports     pins                                         max     min
=============  ===========================================  ======  ======
chain inputs   ``cmd_in_*``, ``res_in_*``, ``rst_in_n``     330 ps  10 ps
chain outputs  ``cmd_out_*``, ``res_out_*``, ``rst_out_n``  480 ps  -30 ps
scan inputs    ``scan_in[*]``                               555 ps  10 ps
scan outputs   ``scan_out[*]``                              255 ps  -30 ps
=============  ===========================================  ======  ======

Both pairs sum to 810 ps, 5 ps over the rule.

The chain's input side holds the base adders, and its output side only a
register and its port buffer. Scaled with the period from release 1.2's 400
and 500 ps, the split would be 360 and 450 ps. The placed trial used that
split and left the base increment at +3.3 ps after the clock tree, the tile's
worst path, while the chain outputs kept +103.1 ps. The input side therefore
takes 30 ps less from outside and the output side 30 ps more.

The lockup latch at each scan output launches on the falling edge, so the
scan output's inside path is a latch and a buffer in the second half of the
cycle, and it does not scale with the period. Scaled from release 1.2's 600
and 300 ps, the split would be 540 and 270 ps, and the same trial left the
scan outputs at +13.2 ps and the scan inputs at +107.6 ps. The scan output
therefore leaves 255 ps outside, which gives the latch and its buffer
400 - 255 - 27 = 118 ps, and the scan input takes 555 ps.

The minimum budgets do not depend on the period. An output must not change
until 30 ps after the edge, plus the hold uncertainty, and an input may change
10 ps after it. The 20 ps between them and the hold uncertainty that both
tiles count cover the 30 ps of skew between tiles. The tile's sign-off
configuration holds the same budgets as port limits.

Two kinds of path into the core domain are bounded by one period of ``clk``,
800 ps, without clock latency. The first is the register request's crossing
from ``reg_clk`` (address, data and direction, qualified by the synchronized
request), which kept +602 ps in the same trial. The second starts at the core
reset pin ``rst_n``. The pin reaches the clear and set pins of its
synchronizer and the set pins of the four port gate registers (``u_cw_open``,
``u_cf_open``, ``u_gc_open`` and ``u_gr_open``), and through each gate's AO22
it reaches the ready or valid of its stream and the outputs gated with it
(section Reset). On a path that ends at an output the bound includes the
output's outside delay. The pin enters at the south edge, and the result
stream's gate sits at the north-east corner, about 440 um away.

The pin's paths at SS on the release 2.1 layouts, with the worst of each group
read in the timer from the hand-off's plain constraints (which read the
functional setup within 0.7 ps of sign-off) and release 2.0's sign-off figure
beside it:

=============  ====================================  ======================  ==========  ==========
group          worst path from ``rst_n``             time left               2.0         2.1
=============  ====================================  ======================  ==========  ==========
codeword       ``cw_tready``                         800 - 356 = 444 ps      +164.2 ps   +201.3 ps
coefficient    ``cf_tlast``                          800 - 445 = 355 ps      +163.4 ps   +113.5 ps
grind command  ``gc_tready``                         800 - 400 = 400 ps      +180.8 ps   +126.5 ps
grind result   ``gr_tlast`` (2.0: ``gr_tuser[0]``)   800 - 400 = 400 ps      +129.4 ps   +87.2 ps
registers      set pin of ``u_gr_open.u_register``   800 ps less recovery    +459.3 ps   +342.6 ps
=============  ====================================  ======================  ==========  ==========

The reset pin's worst path at sign-off on the release 2.1 layouts is ``rst_n``
to ``gr_tlast``, +87.2 ps at SS and +218.7 ps at FF (2.0: ``gr_tuser[0]``,
+129.4 ps and +232.4 ps). The cause of the 42 ps that the grind result's path
lost against release 2.0 was not traced.

The acknowledge's crossing into ``reg_clk`` and the ``reg_rst_n`` pin stay
bounded by one period of ``reg_clk``, 5 ns. The uncertainties and the derates
are unchanged.

SRAM clocks
~~~~~~~~~~~

The fakeram inputs need 50 ps of hold, 55 ps with the 10% derate of their
typical-only view, and with 10 ps of uncertainty 65 ps in all. A scan flop's
clock-to-output at FF is 37 to 47 ps, so without help all 626 SRAM inputs
would miss by up to 28 ps. The SRAM clock pins are therefore clocked about
30 ps ahead of their interface registers, which leaves 2 to 12 ps of margin.
The pin channels leave room for hold buffers to cover the rest across
corners. The write path gives up the 30 ps, and the read path (240 ps
clock-to-output with the derate, plus multiplexer and wire, under 400 ps)
gains it.

In the layout each SRAM clock pin is taken off the net before the tree is
built and gets a buffer of its own beside the pin. The buffer's input joins
the tree, straight or behind one delay buffer of four sizes, at the point that
gives the lead closest to 30 ps at FF. In the closing layout the SRAMs lead
the top's mean flop arrival by 28.7 to 31.0 ps at FF and 39.2 to 43.6 ps at
SS, measured flat (runs record "Closing sign-off of both levels"). The skew
target applies to the flops of every level, and the SRAM pins are listed
apart.

Release 2.1 leaves the SRAM clocks ungated. Each fakeram view's
Liberty charges 1.345 pJ on every clock edge whatever ``ce_in`` is, about
3.5 mW for each SRAM on the workload, and sign-off adds the SRAM powers that
this specification assumes on top of that (section Power at the 1.25 GHz
grade). Gating the SRAM clocks to their accesses would lower the block's
figure by about 14 mW that the silicon would not save, because the model's
charge on every edge is not a silicon figure (design review, P2). Since the
top's registers can sit behind a clock gate, the tree stage starts each SRAM
clock's tap above any gate, so that the SRAM clocks run as at release 2.0.

Crossings
~~~~~~~~~

Only the register port crosses between the clocks. The request and the
acknowledge pass two-stage synchronizers (``sync_bit``). Address, data,
direction and read data are qualified data and are bounded by a maximum delay
of one period of the receiving clock, without clock latency. The reset pins
enter reset synchronizers (``reset_sync``).

Reset
-----

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and
asynchronous at the pins. Each enters a synchronizer that asserts at once and
releases on the clock, built from flops with an asynchronous clear behind the
``reset_sync`` wrapper. In the register domain its first output
(``rst_async_n``) gates ``reg_ack``, so the register port offers no
acknowledge once ``reg_rst_n`` is low.

Two more stages give a second output (``rst_sync_n``) that also asserts on
the clock. All other control registers reset synchronously from it, and it
alone gates the acceptance of register accesses. ``reg_ack`` opens again
only once ``rst_sync_n`` has released too, because the logic behind the port
is in reset until then. The asynchronously asserted output drives no D
input. Logic that must survive a reset, such as the register access, would
otherwise see the reset arrive between edges and could latch a mixed address.
ASAP7's scan flops have no asynchronous reset, which is why the other
registers reset synchronously.

The core's stream ports are gated at their own edges instead, because at the
0.800 ns period the synchronizer's outputs cannot cross the block from the
south strip within the port budgets. Each port group has a gate register
(``port_open``) beside its pins:

=============  ==========  ==============================================
group          edge        gated outputs
=============  ==========  ==============================================
``u_cw_open``  west        ``cw_tready``
``u_cf_open``  east        ``cf_tvalid``, ``cf_tlast``, ``cf_tuser``
``u_gc_open``  east        ``gc_tready``
``u_gr_open``  east        ``gr_tvalid``, ``gr_tlast``, ``gr_tuser``
=============  ==========  ==============================================

``rst_n`` sets each register asynchronously, which closes its group at once.
The register loads the first of the two later synchronizer stages
(``rst_early_n``), so it opens on the edge at which ``rst_sync_n`` releases
the logic behind the port, as before. That stage follows the two that can go
metastable, so it may load several registers. A reset of the minimum length holds it
low when ``rst_n`` rises and at the next edge, so the set is released while
the register loads the value it holds. The release therefore needs no
synchronizer and no timing exception beyond the pin's own, and the opening
is a timed path within one cycle. The pin also gates the register's output
in the group's AO22, so the gate falls in the pin's own time step. In test
mode each gate follows ``rst_n`` through that AO22.

Only control registers are reset. Datapath registers (lane states, chain data,
SRAM data paths) carry no reset and are qualified by valid bits that are
reset. This saves about 3,700 gates a tile and a gate level on the round path.

Within the tiles the core reset travels north on the chain, one flop a tile,
in step with the command chain. The first batch after a reset therefore
always reaches a row after that row has left reset.

What each reset alone does, its minimum length and the power-up sequence are
given in the interface specification, section Resets.

Test
----

The design has full scan with the kit's scan flops, the synchronizers' own
flops and the port gate registers aside. Each tile has four chains that run
south to north with the command chain, with a lockup latch at each scan
output. From release 2.2 the tile's chains hold 982, 982, 982 and 981 flops,
two spare flops each, so a column forms four chains of about 3,928 flops. The
top's own core flops form two chains of 1,552 flops each, and the ``reg_clk``
flops one of 80. At release 2.1 these were 980, 980, 980 and 979 in the tile,
and 1,542, 1,541 and 79 at the top. The ASIC's test controller shifts each
chain for its length in the table.

=======  ==================  ==================  =================
chain    release 2.1 flops   release 2.5 flops   spare flops in it
=======  ==================  ==================  =================
tile 0   980                 982                 2
tile 1   980                 982                 2
tile 2   980                 982                 2
tile 3   979                 981                 2
8        1,542               1,552               10
9        1,541               1,552               10
10       79                  80                  1
=======  ==================  ==================  =================

A column's chain 4c + k runs through four tiles, so it grows by 8 flops, from
3,920 or 3,916 flops to 3,928 or 3,924.

=================  ===============================================
scan index         chain
=================  ===============================================
4c + k (0 to 7)    column c, tile chain k
8 and 9            the top's own core flops
10                 the ``reg_clk`` flops
=================  ===============================================

In ``shift`` mode the clock gates are held open by ``scan_en``, and
``test_mode`` bypasses the reset synchronizers and the port gate registers,
so that the reset pins drive the resets and the port gates directly. A chain
does not end on a synchronizer's first stage.

From release 2.1 this holds for the clock gates that synthesis infers at the
top as well. Synthesis ties their test enables low, and the scan stage moves
each one to ``scan_en``, so shift mode clocks every flop behind a gate on
every edge. The gated units all lie in the core domain. The scan stage and the
top's floorplan check find a gated flop's clock through its gate, so its flop
joins the top's core chains as any other.

The tile's command and result chains are not gated. The locked tile bench
checks in every cycle that each chain register forwards its input, and its
vectors change the base, digest and difficulty between command words, so a
chain register is a pipeline stage on every edge (design review, P1). The tile
is a macro at the top, where no inferred gate reaches it, and its own
synthesis infers none, so its only gates are the two lane gates of its RTL.

Spare cells
-----------

From release 2.2 both levels carry clusters of spare cells, so that a logic fix
found after the base layers are made can be done in metal and vias alone. A
fix takes the spares beside the registers that it touches, and sign-off judges
it with ``[frozen]`` from the released final DEF, keeping ``base_layers``,
``logic``, ``pins``, ``outline`` and ``netlist`` (and ``clock_tree`` from
release 2.3 on). Its ``except`` names the
spares that it used and the cells whose pins it moved onto them, and for a
change of function the registers whose next state it changes. A spare taken as
a buffer changes neither the base layers nor the logic, and an exception that
matches no change fails, so the netlist is kept too. Every spare's
name starts with ``spare_``, and the spares stand in the placed, routed and
handed-off netlists and layouts from the placement stage on.

Mix
~~~

A cluster holds one cell of each kind that a fix of the size of release 1.1's
abort change (11 cells in the register core) is likely to take, at the
smallest drive of the design's own LVT cells, and one scan flop.

==================  =====  =================================================
cell                count  taken for
==================  =====  =================================================
TIEHIx1, TIELOx1    1, 1   the cluster's own ties
INVx1               2      inversion, and a pair to restore a polarity
BUFx2               1      a buffer, or a delay on a hold path
NAND2xp5, NOR2xp33  1, 1   the chi terms of the round, gating and decode
AND2x2, OR2x2       1, 1   enables and decode in the control units
XOR2xp5, XNOR2xp5   1, 1   theta and the compare, the engine's adders
AOI21xp5, OAI21xp5  1, 1   complex terms
AO22x1              1      a select, as in the port gates and the feeder
SDFHx1              1      a register of the design's own scan kind
==================  =====  =================================================

The tile's cells are mostly XOR, XNOR, NAND and NOR gates of the round and
SDFH flops, and the top's are buffers, AO and OA terms, adders and SDFH flops,
so one mix serves both. A cluster has 15 cells and 1.443 um2 of area, 99
sites of 0.054 um, and stands in four rows. Every gate input sits on the
cluster's ``spare_<k>_low`` or ``spare_<k>_high`` net (OR, NOR, OAI and XNOR
inputs high, the rest low), the flop's D on ``spare_<k>_low``, and every gate
output is left open. No input is tied to a rail, so a fix only cuts a tie
net's via and lands its own wire.

Each spare flop is clocked from the free-running clock of its domain, from the
nearest leaf of that domain's tree, with SE on the ``scan_en`` tree, SI and QN
in a chain of its domain and D tied low. A metal change that takes one then
touches no clock net and no chain. No spare stands behind a clock gate. At
the top the cluster nearest to the register port's ``reg_clk`` registers
carries a second flop, on ``reg_clk``.

Reach and places
~~~~~~~~~~~~~~~~

No register may lie farther than 30 um (Manhattan) from a cluster's centre.
A register's place before global placement says little of its final place: at
release 2.1 the top's registers moved by a median of 6 to 39 um, and up to
152 um, between the scan stage's first placement and the final layout, while
after the placement stage they moved by less than 1 um. The placement stage
therefore places the clusters once its global placement stands, at fixed
places clear of the macros' halos, the channel blockage and the tile's chain
pin strips (5.4 um from the north and south core edges), and the later
legalization moves the other cells round them.

* Tile. The lanes fill the core, so the clusters stand on a grid of four
  columns and two rows over the 99.52 x 65.61 um core. Each one reaches the
  far corner of its 24.88 x 32.81 um cell at (24.88 + 32.81) / 2 = 28.85 um,
  which leaves 1.15 um for a cluster centre off its grid point. That is 8
  clusters, two over each of the four chain columns.
* Top. The top's registers lie in the engine band, the feeder and arbiter
  strips and the port edge regions, and placement draws some into the tile
  channels. The clusters cover the placed registers within 28 um, 2 um under
  the reach for the moves after placement. A greedy cover takes, one at a
  time, the free place that reaches the most registers not yet reached, and
  a cluster is then dropped wherever a neighbour can move to a free place
  that reaches the registers of both. The release 2.5 layout has 20 clusters,
  where the greedy cover alone took 27 on an earlier placement of release
  2.2's netlist.

Spares in use
~~~~~~~~~~~~~

A metal change lists the spares that it took, one instance name a line, and
the spare check reads that list with the layout. A used gate has every input
on a signal net of the design, none on a tie net, and its output drives at
least one load. A used flop keeps its clock, its ``scan_en`` and its place in
the chain, and only its D leaves ``spare_<k>_low``, while its QN drives logic
beside the chain. Every spare that the list does not name keeps the rules
above, so a spare that is wired into the logic without being listed fails as
an unlisted change. A listed name that matches no spare fails, and so does a
cluster's tie, since the cluster's other spares hang on it. An empty list
means that no spare is used, and a list that is named but cannot be read
fails the check.

The reach rule then counts the unused spares alone. A cluster counts while it
keeps an unused spare besides its ties, and its centre stays that of all its
cells. The check also prints the reach left for each kind, which is the
farthest register's distance to the nearest cluster that still holds an
unused spare of that kind. That figure is recorded for the next change but
not held to the 30 um, because a fix that takes a cluster's only BUFx2 would
otherwise fail its own check.

Amount and room
~~~~~~~~~~~~~~~

=====================  ======================  ======================  ==========
level                  clusters and flops      cells                   area
=====================  ======================  ======================  ==========
tile                   8, 8 on ``clk``         120, 0.49% of 24,547    11.55 um2
top                    20, 20 on ``clk``       301, 0.99% of 30,529    29.22 um2
                       and 1 on ``reg_clk``
block (8 tiles + top)                          1,261, 0.56% of         121.6 um2
                                               226,905
=====================  ======================  ======================  ==========

The percentages are of release 2.1's placed cells without taps and fill. The
top's row and its chain lengths under Test are those of the release 2.5 layout
(runs record "Release 2.5: pair status from the first beat, the top laid out
afresh"), and the tile's those of release 2.2.

The tile's placed check holds its utilization to the band of 0.47 to 0.58.
At release 2.1 the placed tile stood at 0.568 (3,709.1 of 6,529.6 um2), and
the 11.55 um2 of spares and at most one more ``scan_en`` buffer (0.07 um2)
bring it to 0.570. That is the predicted figure, and the placed check of
release 2.2 reads 0.570 (3,720.7 um2). The band is not moved.

Chains
~~~~~~

The spare flops are spliced into the chains of their domain by the placement
stage, each ahead of the chain flop whose predecessor lies nearest to it, and
the chains of a domain take equal shares. The placement stage writes the
chain description with the spares in their places, and the checks and the
scan flush read it. The new lengths are given under Test.

A spare flop adds two scan links: the previous flop's QN to its SI, and its
QN to the next flop's SI. Both are a few um long, so their hold at FF is the
flop's clock to QN (about 29 ps for an SDFHx1 at FF) less the capture flop's
hold time (7 ps for an RVT SDFH), the 10 ps of uncertainty and the clock skew
between the two flops. Within a tile the spread of the tree is about 9 ps at
FF, so the links were predicted at +3 to +12 ps before repair. The hold
repair after the tree times the chains with ``scan_en`` free and brings every
link to its 10 ps margin, and the ECO keeps 8 ps. The power recovery no
longer makes a capture flop RVT when that leaves it under 10 ps of hold.

Cost
~~~~

The cost was predicted from the release 2.1 sign-off power reports before the
run. There a chain register of the tile whose data seldom changes, an
SDFHx1 of LVT, draws 1.46 uW on the workload at TT, nearly all of it in its
clock pin, and a leaf wire of about 0.6 fF adds C x V^2 x f = 0.6 fF x 0.7^2 x
1.25 GHz = 0.37 uW. The gates' inputs never switch, so they draw leakage
alone, about 9 nW a cluster from the median leakage of each cell in those
reports.

=======================  ==============  ==============
figure                   tile            top
=======================  ==============  ==============
area                     11.55 um2       29.22 um2
clock power, predicted   8 x 1.83 uW     21 x 1.83 uW
                         = 0.015 mW      = 0.038 mW
leakage, predicted       0.07 uW         0.18 uW
=======================  ==============  ==============

The spares thus cost about 0.16 mW a block
(8 x 0.015 + 0.038), 0.07% of release 2.1's 224.4 mW. The measured figures
stand in the runs record "Release 2.2: spare cells".

Power
-----

Grid
~~~~

The tile has M1 and M2 rails and M5 and M6 straps, with the M6 straps as its
supply pins. The top has M1 and M2 rails and M5 straps on a 5.4 um pitch. Its
M6 straps run wherever it has cells: between the tile rows, in the centre
channel and at the die's edges. They start at the lower edge of the SRAM row,
because the strip under that row carries the SRAM pins east to the register
port. Over the tiles the free M6 bands stay open.

M8 straps on a 21.6 um pitch and M9 straps on a 10.72 um pitch, the span
between the tile columns' centres over 11, form a mesh over the die, except
that the tiles get no M8 straps. A stack from M6 to M9 cannot pass beside a wide M8
strap, and with M8 over them half of each tile's M6 straps had no via. Every
M6 strap of every tile is now reached from the M9 straps by stacked vias at
each crossing, and the SRAMs' M4 supply rows meet the M5 straps that run over
them. The top's M9 straps are its supply pins, and the drop is measured from
them.

IR drop
~~~~~~~

The static drop limit of 3% per rail is split between the two levels, since
their drops add:

* The tile gets 0.8% (5.6 mV of the typical corner's 0.7 V), measured from
  ideal M6 straps, that is, with every M6 supply pin fed.
* The top gets 2.2% (15.4 mV), measured from its M9 supply pins. Its share
  includes the drop in the tiles' M6 straps between the top's via stacks.

The split follows the drops measured at 888.8 ps, 0.60% in the tile and 1.73%
in the top. The top's drop is mostly the tiles' current in their M6 straps
between its via stacks, so it rises with the clock, to 1.94% at 0.800 ns. A
wider or denser M9 grid would move the block's supply pins, and M8 over the
tiles would block the via stacks, so the split moved instead of the grid. The
top reaches its share at about 30 mW a tile.

The top's drop analysis takes each tile's power from the tile's own sign-off
run, drawn at the tile's M6 supply pins, so the top's run carries the grind
current as well as its own logic and the SRAMs. The SRAMs count as 3 mW each
and the table SRAM as 2 mW, 14 mW in all. The prover ASIC's own drop from its
bumps to the M9 pins lies outside the block's 3%.

Clock gating and Vt mix
~~~~~~~~~~~~~~~~~~~~~~~

Every lane is clock-gated and runs only while its tile grinds, so an idle
tile draws its leakage and the clock up to its gates.

From release 2.1 synthesis also infers clock gates at the top, from the load
enables that the RTL already has. At release 2.0 such a register was a
multiplexer in front of a flop clocked on every edge. Registers of ``u_fri``,
``u_feeder``, ``u_arbiter`` and ``u_reg_core`` that load under one enable, in
banks of 8 bits or more, now sit behind an ICGx2 (``clock_gate_*`` in the top's
settings). In the runs record "Top: clock gates inferred from the RTL's
enables" synthesis made 143 gates of 8 to 15 flops, 1,942 flops in all. The
register core's 45 request bits, which load the register port's request under
a maximum delay, keep their multiplexers. On that record's last layout, with
release 2.0's tile, the top's own cells draw 8.11 mW against 10.95 mW at
release 2.0.

No clock gate is written into the RTL for power. A written gate whose enable
is stuck high behaves as the ungated design did, so the locked benches pass
that mutant, and at a release only they count towards the mutant bars. An
inferred gate adds no RTL logic to the draws, and the equivalence check takes
synthesis's hints for it (design review, P4). Where a written gate is still
the right fix, it takes the free-running ``clk``, because the cell check
samples each gate's enable on the falling edge of that gate's own clock.

The Keccak round path is about 690 ps at SS with LVT flops and about 800 ps
with RVT, OCV and uncertainty included (estimates from the SS Liberty).
Against the 800 ps cycle, RVT would leave nothing for a wire-bound path and
LVT about 110 ps, and the loop cannot be split because it is fixed at one
round a cycle. LVT is therefore the main flavour, and SLVT goes only where a
path needs it, at most 25% of the cells (6,500 of a 26,000-cell tile). The
tile signed off at 888.8 ps has 3.2% SLVT cells.

Synthesis may not use RVT, because it takes RVT wherever its estimate shows
slack and leaves the layout no slack. From release 2.1 RVT enters the tile only
through the power recovery on the routed tile, on cells that keep the
recovery's margin (section Tile floorplan). The top's own logic stays LVT and
SLVT, and its views of the tile read the RVT libraries too.

Power at the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 2.0 the power on the workload rose with the clock, to 26.59 mW a
tile and 255.3 mW for the block, against 23.68 mW and 228.7 mW at release 1.2
(runs record "Release 2.0: the 1.25 GHz grade"). Release 2.1 brings it down at
the same grade, against two goals on sign-off's ``power_mw`` in the locked
limits:

===============  ==========  ============
level            goal        release 2.0
===============  ==========  ============
``grind_tile``   24.0 mW     26.59 mW
``madrone_fri``  235.0 mW    255.3 mW
===============  ==========  ============

Both goals are counted as sign-off counts them, at TT:

* The tile's figure is the power of its cells on the workload.
* The block's figure adds the top's own cells, each of the eight tiles at the
  power of the tile's own sign-off run, and each SRAM twice: once at the
  charge of its Liberty view on the workload, and once at the figure that this
  specification assumes, 3 mW for each 256 x 128 SRAM and 2 mW for the table
  SRAM (``macro_mw`` in the top's locked limits).

Both are counted on the locked testbench's workload run (``+test=workload``)
at 0.800 ns, which runs 31,471 ns. At release 2.0 it took 836.8 nJ in a tile
and 8,033.5 nJ in the block (release 2.0 columns of the runs records "Tile:
the round's logic for power" and "Top: clock gates inferred from the RTL's
enables"). The test, its stimulus and period, the activity source, the SRAM
figures and the power settings stay as at release 2.0. The runs records of
release 2.1 give ``workload_ns`` and ``workload_energy_nj`` beside release
2.0's, to show that the workload is unchanged. The block's figure is an
estimate, since the SRAMs have typical-only views.

At release 2.0 the block's 255.3 mW was 212.7 mW in the tiles, 31.6 mW in the
SRAMs (17.6 mW at their Liberty charge and 14.0 mW assumed) and 10.9 mW in the
top's own cells (runs record "Release 2.1: power recovery"). The SRAM terms do
not change, so the tile's goal nearly sets the block's. Eight tiles at
24.0 mW, with the SRAMs and the top's own cells as at release 2.0, give
8 x 24.0 + 31.6 + 10.9 = 234.5 mW, 0.5 mW under the block's goal.

In the tile, the 3,200 Keccak state flops draw 8.58 mW of the 26.59 mW, the
logic outside the registers and the tree 13.54 mW, most of it in the round
and its load selects, and the clock tree 2.89 mW. The chains draw under 1 mW.
Release 2.1 takes its saving from these levers:

* the round's form (section Round form)
* the tile's clock tree, its buffer list, leaf fanout and sink clustering
  (section Clock tree)
* sizing and threshold voltage on the routed tile's paths with slack (section
  Tile floorplan)
* clock gates that synthesis infers at the top (section Clock gating and Vt
  mix)

Three more are left out: gates on the tile's chains (section Test), gated SRAM
clocks (section SRAM clocks) and a complemented state register (section Round
form).

Power is not bought with timing or the Vt budget. Each floor below holds at
sign-off at both levels, and a power step that breaks one is undone, or the
floor is met again by other means:

===============================  ==========================================
floor                            limit
===============================  ==========================================
setup slack at SS                at least +20 ps
hold slack at FF                 at least +5 ps
flat skew over all levels        within 100 ps, every tile-to-tile path met
SLVT share                       at most 25% of cells
hold buffers in the tile         under 8% of the tile's cell area
static IR drop                   within 0.8% in the tile and 2.2% in the top
===============================  ==========================================

A change is judged before routing only with activity from a workload run on
that candidate's own netlist, with the share of unannotated pins reported, and
every step is confirmed by sign-off's figure on the routed layout. Activity
replayed by pin name from an earlier run keeps a gated flop at its old rate
and gives a new cell none, so the power estimate refuses it (verification
plan, Power scripts).

Tile floorplan
--------------

The tile is a rectangle of about 3:2, long side east-west, at 52% starting
utilization. The lanes' flops, XORs and multiplexers alone come to about
3,200 um2 with scan flops, so we size it from at least 3,600 um2 of cells
(estimate). At 52% that is a core of 3,600 / 0.52 = 6,920 um2, and at 3:2 a
width of sqrt(6,920 x 1.5) = 102 um and a height of 68 um.

The floorplan sets the outline from the synthesized netlist. Its 3,098 um2 of
cells come to 3,384 um2 with the scan flops' larger area, and at 52% that is
6,508 um2 of core. Rounded to whole sites and rows at 3:2, the core is
99.52 x 65.61 um (6,530 um2), and with a margin of 1.08 um on each side the
tile is 101.68 x 67.77 um. After routing the tile stands at 56.1%, because the
clock tree, the port buffers and the hold cells are added.

The chain registers and the result merge sit in a vertical spine in the
middle, with one lane on each side. The chain pins take the middle of the
south and north edges, all on M3, and every north pin lies exactly above its
south pin. The 400 pins of an edge stand four M3 tracks (0.144 um) apart, so
they take 399 x 0.144 = 57.5 um of the 101.7 um edge. M3 is the layer on which
the router brings the chain wires down to their port buffers in the edge
rows, while M5 holds the supply straps. The clock, ``scan_en`` and
``test_mode`` pins sit at mid-height on the east edge.

The pins stay on one layer because column 1 of the top is mirrored. The M3
tracks lie at 9 nm + k x 36 nm, and the tile is 101.682 um wide, 18 nm over a
multiple of 36 nm, so its M3 tracks lie symmetrically about its middle. A
mirrored tile placed on a multiple of 36 nm therefore has its pins on the
top's tracks, as an upright one does. With pins on M3 and M5 together no
mirrored position could centre both layers.

A chain register in one tile reaches its twin in the next across one tile
height and one channel, at most 68 + 10 = 78 um, in one cycle. The chain bits
cross the tile on M3 and M5 beside the two round permutations, which are
wire-bound themselves.

The tile routes on M1 to M6. M6 runs east-west at a 64 nm pitch, so the tile
has 68 / 0.064 = 1,062 M6 tracks, and a third of them (about 354) are kept
free in bands. The tile's abstract shows the bands as unobstructed, and the
top uses them for its clock trunk and east-west nets.

Hold buffers must stay under 8% of the tile's cell area, 288 um2 at
3,600 um2, or about 4,900 of the smallest hold buffer (0.058 um2). The
tile signed off at 888.8 ps has 1,356 hold cells, 2.97% of its cell area.

From release 2.1 the tile's ECO stage recovers power on the routed tile before
its repair rounds. Cells with slack take a smaller size or a slower threshold
voltage, which draws less internal power. The rules stand in the POWER
RECOVERY block of the tile's settings (``recovery_rules``), in this order:

=====  ===============================================  ======================
rule   change                                           cells
=====  ===============================================  ======================
1      XOR2x2 and XOR2x1 to XOR2xp5, XNOR2x2 and        any
       XNOR2x1 to XNOR2xp5
2      NOR2x1 to NOR2xp67, NAND2x1 to NAND2xp5          any
3      INVx1 to INVxp67                                 any
4      SLVT to LVT                                      registers
5      LVT to RVT                                       registers
6      SLVT to LVT                                      any
7      LVT to RVT                                       all but XOR and XNOR
=====  ===============================================  ======================

* Each rule takes its cells in batches, from the most slack down, at a cell
  slack of 150, 110, 80, 60, 45, 35, 28 and 24 ps. A cell's slack is that
  of its worst signal pin, inputs included, so a register's setup and its
  launch both count. After each batch, every cell of it whose slack now lies
  under the margin goes back, until none is late.
* The margin is 24 ps of the flow's own setup slack. With a margin of 18 ps
  sign-off read the round's paths only 1 to 5 ps above the flow, and one
  trial fell to +16.5 ps, under the floor of +20 ps.
* The sizes come first. They are routed again, on the nets of the resized
  cells alone, and extracted, so that the swaps of threshold voltage are
  judged on the final parasitics. A swap keeps the cell's footprint and every
  wire.
* Registers go first among the swaps, because a flop saves several times what
  a gate does.
* XOR and XNOR gates stay off RVT. The fast RVT library's arcs for them differ
  from the slow one's, and the flow's timer could not time them at FF.
* Clock tree cells, clock gates, lockup latches, taps, fill and the cells that
  the flow holds fixed, such as the port buffers, are left as they are. The
  xp sizes and RVT are barred in every other stage, so they enter the tile
  only through these rules.
* The ECO's repair rounds then mend what is left, with their aims of +5 ps for
  setup and hold, and the stage reports the cells that each rule changed.

Top floorplan
-------------

From south to north:

* the five SRAMs, upright along the south edge, with the two SRAMs of each
  pair facing each other across a pin channel and the table SRAM near the
  register port
* the engine, loader and coefficient output beside and above them, with
  ``cw_`` entering on the west and ``cf_`` leaving on the east
* the feeder strip, next to ``gc_``
* the two columns of four tiles, column 1 mirrored
* the arbiter strip at the north edge, next to ``gr_``

The register port and its synchronizers sit at the south edge, near the table
SRAM. The fakeram pins all lie on one edge, so the second SRAM of a pair is
mirrored and the engine's data path sits in the channel between them, where it
reads one SRAM and writes the other.

The top routes signals on M1 to M7 and uses M8 and M9 for power. Over the
tiles it has the free M6 bands and all of M7.

The floorplan derives the die from the tile and the top's synthesis. Its
width holds two tiles of 101.682 um, a centre channel of 16.2 um for the clock
branches, ``scan_en`` and ``test_mode``, and 5.4 um at each side, so
2 x 101.682 + 16.2 + 2 x 5.4 = 230.364 um. Its height stacks the engine band
(97.74 um: 5.4 um under the SRAMs, the 84 um macros and the engine logic
above them), the feeder strip (10.8 um), four tiles with three channels
(4 x 67.77 + 3 x 8.1 = 295.38 um) and the arbiter strip (10.8 um), so the die
is 230.364 x 414.720 um.

The top's own logic (14,715 cells, 3,538 um2 placed with its buffers and hold
cells) fits beside and above the SRAMs, so the die is set by the tiles
and the SRAMs. The macros are then moved until each pin's centre lies on a
track of its layer, because every routing layer of the kit is rect-only and
the router can enter a pin one wire wide only along its centre. The tile rows
therefore stand 75.6 um apart, with channels of 7.83 um (limit 10 um). The
columns stand at x = 5.4 um and 123.336 um, both multiples of 36 nm, so the
chain pins of the upright and the mirrored tiles all lie on the platform's M3
tracks (runs records "Top: tile and SRAM pins off their tracks" and "Tile:
chain pins on one layer").

Figures from the runs
---------------------

Every figure comes from the closing runs of 2026-12-26 (runs record "Closing
sign-off of both levels", SIGNOFF PASS at both levels, and the own checks on
the same layouts), which are release 1.0, unless the table names another run.
All of them were measured with ``clk`` at 888.8 ps, and each limit in the
table is that of its release. The rows marked 2.0 come from the whole runs
of the 1.25 GHz grade at 800 ps (runs record "Release 2.0: the 1.25 GHz
grade"), SIGNOFF PASS at both levels, and the rows marked 2.1 from the
development tree's whole runs of the release 2.1 layouts (runs record "Release
2.1: power recovery"), SIGNOFF PASS at both levels.

=======================================  =====================  ==============================
figure                                   value                  run
=======================================  =====================  ==============================
tile cells at the first synthesis        20,167 (2 lanes)       First synthesis and the lane
                                         11,331 (1 lane)        count
top own cells at the first synthesis     14,804                 First synthesis and the lane
                                                                count
L chosen at the first synthesis          2                      First synthesis and the lane
                                                                count
tile outline                             101.68 x 67.77 um      First synthesis and the lane
                                                                count
tile core                                99.52 x 65.61 um       tile floorplan
tile utilization after routing           55.9%                  Closing sign-off
die outline                              230.364 x              First synthesis and the lane
                                         414.720 um             count
tile channels                            7.83 um                Top: tile and SRAM pins off
                                                                their tracks
final-layer count                        3,908 cycles           testbench, ``+test=workload``
grind rate                               666.7 per              testbench, ``+test=workload``
                                         1,000 cycles
tile setup slack at SS                   +21.7 ps               Closing sign-off
tile hold slack at FF                    +8.6 ps                Closing sign-off
tile power on the workload at TT         23.68 mW               Closing sign-off
tile static IR drop                      0.60% (limit 1%)       Closing sign-off
tile clock latency                       183.7 ps SS,           Tile: whole sign-off of the
                                         107.4 ps FF            buffered layout
tile clock skew                          8.4 ps                 Closing sign-off
tile hold cells                          2.84% of cell area     Closing sign-off, cell check
tile SLVT share                          3.4% of cells          Closing sign-off, cell check
top setup slack at SS                    +66.8 ps               Closing sign-off
top hold slack at FF                     +13.1 ps               Closing sign-off
top static IR drop                       1.73% (limit 2%)       Closing sign-off
block power on the workload at TT        228.5 mW               Closing sign-off
skew across tiles and top, flat          43.2 ps SS,            Closing sign-off, flat skew
                                         29.6 ps FF             check
tile-to-tile hold, flat, at FF           +71.8 ps               Closing sign-off, flat
                                                                timing check
cells over both levels                   176,781 synthesized,   Closing sign-off
                                         211,809 placed
1.1 top setup slack at SS                +67.8 ps               Release 1.1: grind abort on
                                                                the released layout
1.1 top hold slack at FF                 +13.1 ps               Release 1.1
1.1 block power on the workload at TT    228.7 mW               Release 1.1
1.1 top static IR drop                   1.73% (limit 2%)       Release 1.1
1.1 cells added by the change            1,055 (427 logic)      Release 1.1, frozen check
1.1 skew across tiles and top, flat      44.4 ps SS,            Release 1.1, flat skew check
                                         30.6 ps FF
1.2 top setup slack at SS                +90.8 ps               Release 1.2: the abort folded
                                                                and the top laid out afresh
1.2 top hold slack at FF                 +13.6 ps               Release 1.2
1.2 block power on the workload at TT    228.7 mW               Release 1.2
1.2 top static IR drop                   1.73% (limit 2%)       Release 1.2
1.2 skew across tiles and top, flat      30.8 ps SS,            Release 1.2, flat skew check
                                         25.0 ps FF
1.2 tile-to-tile hold, flat, at FF       +72.1 ps               Release 1.2, flat timing
                                                                check
1.2 top SLVT share                       8.96% of cells         Release 1.2, cell check
2.0 tile setup slack at SS               +31.6 ps               Release 2.0
2.0 tile hold slack at FF                +8.6 ps                Release 2.0
2.0 tile power on the workload at TT     26.59 mW               Release 2.0
2.0 tile static IR drop                  0.66% (limit 0.8%)     Release 2.0
2.0 tile hold cells                      4.05% of cell area     Release 2.0, cell check
2.0 tile SLVT share                      6.81% of cells         Release 2.0, cell check
2.0 top setup slack at SS                +68.4 ps               Release 2.0
2.0 top hold slack at FF                 +13.7 ps               Release 2.0
2.0 top static IR drop                   1.94% (limit 2.2%)     Release 2.0
2.0 block power on the workload at TT    255.3 mW               Release 2.0
2.0 skew across tiles and top, flat      35.3 ps SS,            Release 2.0, flat skew check
                                         28.1 ps FF
2.0 tile-to-tile hold, flat, at FF       +73.8 ps               Release 2.0, flat timing
                                                                check
2.0 top SLVT share                       18.59% of cells        Release 2.0, cell check
2.0 cells over both levels               185,492 synthesized,   Release 2.0
                                         225,439 placed
2.1 tile setup slack at SS               +29.8 ps               Release 2.1: power recovery
2.1 tile hold slack at FF                +6.7 ps                Release 2.1
2.1 tile power on the workload at TT     23.11 mW (goal 24.0)   Release 2.1
2.1 tile static IR drop                  0.55% (limit 0.8%)     Release 2.1
2.1 tile hold cells                      3.95% of cell area     Release 2.1, cell check
2.1 tile SLVT share                      2.09% of cells         Release 2.1, cell check
2.1 top setup slack at SS                +73.6 ps               Release 2.1
2.1 top hold slack at FF                 +9.9 ps                Release 2.1
2.1 top static IR drop                   1.69% (limit 2.2%)     Release 2.1
2.1 block power on the workload at TT    224.4 mW (goal 235.0)  Release 2.1
2.1 skew across tiles and top, flat      56.6 ps SS,            Release 2.1, flat skew check
                                         41.2 ps FF
2.1 tile-to-tile hold, flat, at FF       +92.8 ps               Release 2.1, flat timing
                                                                check
2.1 top SLVT share                       17.34% of cells        Release 2.1, cell check
2.1 cells over both levels               185,074 synthesized,   Release 2.1
                                         226,905 placed
=======================================  =====================  ==============================
