Madrone-FRI interface
=====================

Top-level ports (madrone_fri)
-----------------------------

All stream ports are AXI4-Stream on ``clk``. A transfer happens on a rising
edge of ``clk`` where ``tvalid`` and ``tready`` are both high.

=====================  =====  ======  ==================================================
port                   dir    width   function
=====================  =====  ======  ==================================================
clk                    in     1       core clock, 1.125 GHz
rst_n                  in     1       core reset, active low, asynchronous assertion
cw_tdata               in     128     codeword element, four limbs
cw_tvalid              in     1
cw_tready              out    1
cw_tlast               in     1       last beat of a codeword frame (beat 256)
cf_tdata               out    128     coefficient a_i, four limbs
cf_tvalid              out    1
cf_tready              in     1
cf_tlast               out    1       beat 32
cf_tuser               out    1       pass flag, equal on all beats of a frame
gc_tdata               in     64      grind command beat
gc_tvalid              in     1
gc_tready              out    1
gc_tlast               in     1       last beat of a command (beat 6)
gr_tdata               out    64      winning nonce, zero unless found
gr_tvalid              out    1
gr_tready              in     1
gr_tlast               out    1       high on every result beat
gr_tuser               out    2       status: 0 found, 1 exhausted, 2 bad command
reg_clk                in     1       register port clock, 200 MHz
reg_rst_n              in     1       register port reset, active low, asynchronous
reg_req                in     1       request level
reg_ack                out    1       acknowledge level
reg_we                 in     1       1 write, 0 read
reg_addr               in     12      word address
reg_wdata              in     32
reg_rdata              out    32      valid while reg_ack is high after a read
scan_en                in     1       scan shift enable
test_mode              in     1       bypasses reset synchronizers
scan_in                in     11      chain inputs
scan_out               out    11      chain outputs
=====================  =====  ======  ==================================================

Tile ports (grind_tile)
-----------------------

=====================  =====  ======  ==================================================
port                   dir    width   function
=====================  =====  ======  ==================================================
clk                    in     1       core clock
rst_in_n               in     1       synchronous core reset from the south
rst_out_n              out    1       the same, registered once, to the north
cmd_in_valid           in     1       one cycle a batch
cmd_in_stop            in     1       ends any hash in flight
cmd_in_digest          in     256     transcript digest, Keccak lanes 0 to 3
cmd_in_base            in     65      first nonce of this tile, bit 64 overflow
cmd_in_difficulty      in     6       d
cmd_out_valid          out    1       registered copies to the north
cmd_out_stop           out    1
cmd_out_digest         out    256
cmd_out_base           out    65      base + L, overflow bit sticky
cmd_out_difficulty     out    6
res_in_valid           in     1       result slot from the south
res_in_hit             in     1
res_in_nonce           in     64
res_out_valid          out    1       merged slot, registered, to the north
res_out_hit            out    1
res_out_nonce          out    64
scan_en                in     1
test_mode              in     1
scan_in                in     4
scan_out               out    4
=====================  =====  ======  ==================================================

Register map
------------

``reg_addr`` is a word address. Unmapped addresses read zero and ignore writes.

==============  =======  ======  ======================================================
address         name     access  content
==============  =======  ======  ======================================================
0x000           ID       RO      0x4D465249
0x001           STATUS   RO      [0] transform running, [1] pair 0 holds a proof,
                                 [2] pair 1 holds a proof, [3] grinder busy
0x002           ERROR    RW1C    [0] frame length, [1] non-canonical limb,
                                 [2] bad grind command; sticky, write 1 to clear
0x003           FRAMES   RO      [15:0] output frames completed, wrapping
0x004           GRINDS   RO      [15:0] grind results accepted, wrapping
0x200 - 0x3FF   TABLE    RW      word (addr[8:1]), half addr[0]: 0 bits 31:0, 1 bits 63:32
==============  =======  ======  ======================================================

A core reset clears STATUS, ERROR, FRAMES and GRINDS and keeps TABLE.

Reset lengths
-------------

=========  ===========================  =========================================
reset      minimum length               what it must cover
=========  ===========================  =========================================
rst_n      16 clk cycles                both synchronizer pairs and the chains
reg_rst_n  4 reg_clk cycles             the front end and its two synchronizers
=========  ===========================  =========================================
