Top route stage: one database checksum on every machine
=======================================================

A release run of release 2.1 from a fresh clone on another machine gave every
sign-off figure equal to ours, and the tile's final database had the release
notes' checksum. The top's final database did not (``36a11be9...`` against
``d207447d...``), and a second build there gave the same again. The stage
checksums of the two machines are equal up to the clock tree. The route stage
is the first that differs:

==================  ====================================  ====================================
top stage           release 2.1 release run               other machine
==================  ====================================  ====================================
synthesis           ``9752592e908c3f93ee782e45aaff6e4f``  equal
floorplan           ``363bd776f6c825ec0e1e33114f3b59e0``  equal
scan                ``3270b572865916686deccc2c391a87e2``  equal
clock tree          ``c01111bf0605945487bd55ae0e4d1163``  equal
route               ``d993f40975a34083229b766d3df3be77``  ``3f4b0e2ebd92c40a75b0994701dc7ffb``
ECO                 ``f7b15bb9fdef31e2b2bab6f7518cc2f9``  ``09dbebed2ee72a2b58653d6d81a42d53``
final               ``d207447d6566ce0898cb36529e85dda2``  ``36a11be94fbae4b014eea0da7f85f4c3``
==================  ====================================  ====================================

Reproduction
------------

We copied the release run's clock tree database and the tile views that the
top reads into a build folder, and ran the route stage with the make recipe's
command line (``LAYOUT_THREADS=8``), one run at a time, on this 15-core
machine. Unchanged, it gave ``d993f409...`` again. The flow asks for eight
threads, both on the command line and before detailed routing, but the router
runs no more threads than the process may use cores. Under ``taskset`` we gave
it fewer cores, and with ``LAYOUT_THREADS=4`` fewer threads:

=================================  =======  ====  ======================================
cores and threads                  threads  runs  route database md5
=================================  =======  ====  ======================================
15 cores, 8 threads asked          8        9     ``d993f409`` in all 9
cores 0-7, 8 threads asked         8        1     ``d993f409``
cores 0-5, 8 threads asked         6        1     ``d993f409``
cores 0-3, 8 threads asked         4        4     ``3f4b0e2e`` twice, ``d993f409`` twice
cores 4-7, 8 threads asked         4        4     ``d993f409`` twice, ``3f4b0e2e``, ``d1dfb5cf``
15 cores, 4 threads asked          4        1     ``3f4b0e2e``
detailed routing on one thread     1        8     ``d1dfb5cf`` in all 8 (4 on 15 cores, 4 on cores 0-3)
=================================  =======  ====  ======================================

Every one of these runs wrote the same DEF (``f36ccd0f...``) and the same
SPEF (``ae38d52c...``), and the same summary. The wires, cells and timing are
therefore those of the release. The databases differ in five bytes, a single
floating-point figure that the router stores in the block when its first
detailed route ends (``1.296335863233842`` in ours, ``1.296339261344677`` in
the other machine's, ``1.2963359261618204`` on one thread). Its last digits
follow the order in which the router's threads finished their work. On four
threads that order varied from run to run here, while on eight it came out the
same in every run, and the other machine repeated its value in two builds. The
tools README, section Layout, gives the router's name for the figure. The ECO
stage's detailed route keeps it as it is.

We ran the ECO and finish stages on both route databases with eight threads.
From ``3f4b0e2e...`` they gave the other machine's ``09dbebed...`` and
``36a11be9...`` exactly, and from ``d993f409...`` the release run's
``f7b15bb9...`` and ``d207447d...``. The ECO and final DEF files of the two
are equal. The other machine's top therefore has our layout, and it most
likely ran its detailed routes on four threads or another count below eight.
The tile's route stage gave the release run's database on four threads as well
(three runs), so its figure does not depend on the order there.

Cause and fix
-------------

The cause lies in the router, which keeps a figure whose value depends on the
work sharing between threads. The flow exposed it because the thread count
that it asks for is a ceiling, not a setting, on a machine with fewer cores.
Both levels now route in detail on one thread (``route_threads 1`` in each
level's settings), and the tile's ECO stage sets that count before its
detailed route as the top's already did. Nothing else in the flow changed.

On the release 2.1 clock tree databases, the fixed flow gives:

=====  =======  =============================================  ============================================
level  stage    md5 on 15 cores and on cores 0-3               against the release run
=====  =======  =============================================  ============================================
top    route    ``d1dfb5cf71f8c7d3b8e5f1c684e48d8a``           new, DEF ``f36ccd0f...`` unchanged
top    ECO      ``f4b053a912843a8200efb98e49c4d05d``           new, DEF ``1b60aab9...`` unchanged
top    final    ``04e800b5304e0db1410e66f369f2ab08``           new, DEF ``251fa9e6...`` unchanged
tile   route    ``5fe5e5d31b3ceaf823f8210e2fa61b43``           unchanged
tile   ECO      ``8c7931f24ecb277d1f0ed7413b9fe6fb``           unchanged
tile   final    ``87682bdd20a0a2a36fcd21a9ab04f593``           unchanged
=====  =======  =============================================  ============================================

The top's route, ECO and final summaries, its route setup report, SPEF and
final netlist are byte for byte those of the release run. One thread costs
about a minute a build: the top's route stage took 43 s in place of 21 s, its
ECO route 30 s in place of 14 s, and the tile's detailed routes in its route
and ECO stages 30 s more in all.

Stage checksums
---------------

``make stage-checksums`` prints the md5 of each level's synthesized netlist
and of every stage's database and DEF, and fails where a file is missing.
``STAGE_BUILD`` names another build folder. On the release 2.1 release run's
build folder it prints:

.. code-block:: text

   ===========  ==========  ===================================  ================================
   level        stage       database md5 (netlist at synthesis)  DEF md5
   ===========  ==========  ===================================  ================================
   grind_tile   synthesis   fdba86b83d4818e817cebcdbcc52b024
   grind_tile   floorplan   6bf4b6fea794aa9da5406d16ca14254b     0ca03ed15a2a083bf90896ccfe414438
   grind_tile   scan        31c67bb4957bdd534b46a72a54594200     0b256e1f9bd658c0c4c3dc447efbca0b
   grind_tile   placement   3336e57e8d4e855d0886179ee0a30ced     6111e2e4928e310fd63d14cf596b0ae1
   grind_tile   clock tree  d401426e72a4a6dc226f84ee5ed6336e     5b4f3ac8149b30d11263b147a1d7ebf6
   grind_tile   route       5fe5e5d31b3ceaf823f8210e2fa61b43     705f9b05caf850e5c2204cad70b93f24
   grind_tile   ECO         8c7931f24ecb277d1f0ed7413b9fe6fb     73a853919148f109c0408bba76f95bcd
   grind_tile   final       87682bdd20a0a2a36fcd21a9ab04f593     48efba13aa1550f0825d8af6d3d6966e
   madrone_fri  synthesis   9752592e908c3f93ee782e45aaff6e4f
   madrone_fri  floorplan   363bd776f6c825ec0e1e33114f3b59e0     c05ab7bc26e59126c0e247de9b7010a5
   madrone_fri  scan        3270b572865916686deccc2c391a87e2     3539ca9cdf71096ebbe40f5fc6732e25
   madrone_fri  placement   b97cfc72c45a45cf2dd67fcc511f09f0     9cb732902341b339b693d1a36b52ba00
   madrone_fri  clock tree  c01111bf0605945487bd55ae0e4d1163     03886dd13fcccc310e4eb8236e2e3971
   madrone_fri  route       d993f40975a34083229b766d3df3be77     f36ccd0f0515ccda16310ad934e5ee46
   madrone_fri  ECO         f7b15bb9fdef31e2b2bab6f7518cc2f9     1b60aab9d4ff05c63ff037b93d521b6e
   madrone_fri  final       d207447d6566ce0898cb36529e85dda2     251fa9e6d6bb738f87fa2c8b829d189f
   ===========  ==========  ===================================  ================================

On a build folder without the later stages it lists each missing file and
exits with an error. The DEF column shows whether two databases that differ
hold the same layout, as it did here.

What was not checked
--------------------

* All runs were made on one machine with one kind of CPU. That the one-thread
  figure is the same on another CPU is expected of plain sequential
  arithmetic, but not shown.
* The fixed flow was run stage by stage from the release 2.1 clock tree
  databases, not as a whole build from synthesis, and no sign-off ran on its
  databases. Their DEF, SPEF and netlist equal the release run's.
* The other machine's core count is not known. Its checksums were reproduced
  here only with four threads.
