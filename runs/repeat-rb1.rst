Repeat build rb1: commit 8c7ff7a through the global-route repair
================================================================

Run rb1 is our own second build of commit 8c7ff7a, the commit of release 1.0, made to find the
first stage at which two builds of one commit part. It ran in a fresh clone at eight threads
through the clock tree, then global routing and the repair on global routes, and stopped there.
Each stage was compared with run f1, whose build was only read.

Every database of both builds was read with ``read_db`` and written out with ``write_def``. The
DEF writer puts no date in its output, so the files could be compared by SHA-256 as written,
together with their instance and net counts. Reports and logs were compared as text.

What was run
------------

The clone was made from main and checked out at 8c7ff7a, with its ``build/`` link pointing to an
empty folder of its own. Then:

::

    nice -n 10 make cts THREADS=8
    openroad -exit -no_init -no_splash -threads 8 route_grt.tcl

``make cts`` ran from 01:23:13 to 01:39:33 and exited 0. ``route_grt.tcl`` is ``flow/route.tcl``
up to the line that writes ``5_route_grt.odb``, followed by ``exit 0``, and sources the clone's
``flow/common.tcl``. It ran from the clone's root with the environment of the ``route`` target
in ``back.mk``, took 565 s and exited 0. Detailed routing was not started.

.. list-table::
   :header-rows: 1

   * - stage
     - kit
     - synth
     - floorplan
     - pdn
     - taps
     - scan_swap
     - pins
     - global_place
     - stitch
     - detail_place
     - picture
     - cts
     - global route and repair
   * - wall time, rb1 (s)
     - 12
     - 59
     - 9
     - 8
     - 8
     - 9
     - 32
     - 68
     - 20
     - 273
     - 3
     - 479
     - 565

The times are the gaps between successive stamps. The tree stage of run f1 took about 47
minutes (15:53 to 16:40) against 8 minutes here. The load on the machine during f1 is not known.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - stamp equal
     - output equal
     - note
   * - kit
     - yes
     - yes
     - the ``build/kit`` folders are identical (``diff -r``)
   * - synth
     - yes
     - yes, once the clone path is replaced
     - ``synth.v`` differs only in 9,205 ``src`` attributes that name the clone's path, and is
       equal with that path replaced or with the ``src`` lines removed. The unit, statistics and
       check reports are equal, and ``cells_synth.txt`` differs only in its header path
   * - floorplan
     - no
     - yes
     - the stamp differs because its input ``synth.v`` holds the other path. The database is
       byte-identical (101,272 instances, 102,928 nets)
   * - pdn, taps, scan_swap, pins
     - yes
     - yes
     - databases byte-identical
   * - global_place, stitch
     - yes
     - yes
     - databases byte-identical, ``scan_chains.txt`` equal
   * - detail_place
     - yes
     - yes
     - ``placed.odb`` byte-identical (109,755 instances), ``placed.txt`` and the setup and hold
       reports equal
   * - picture
     - yes
     - pixels equal
     - the PNG files differ only in their tIME and tEXt chunks, and the image data is identical
   * - cts
     - yes
     - **no**
     - ``_112794_`` is FS in rb1 and S in f1. Every position and count (116,425 instances,
       109,664 nets) is equal. The setup, hold, skew and global-route hold reports are equal, while
       ``cts.txt`` and the global-route setup report differ
   * - global route and repair
     - no
     - no
     - 116,551 instances in rb1 against 116,561 in f1, and 222 DEF lines differ

The stamp of the routing stage was recomputed by the flow's stage hash for rb1 and differs from
f1's. With f1's ``4_cts.odb`` put in place of rb1's it gives exactly f1's stamp, so the command
and every other input of the stage are the same in both builds.

The clock tree is the first stage to differ
-------------------------------------------

The two tree logs are identical up to line 4,100, timing figures included. They part at
``optimize_mirroring``, the last placement step before the database is written. The wirelength
before it is the same, and one more cell is mirrored in f1:

::

    rb1  [INFO DPL-0020] Mirrored 43472 instances
    rb1  [INFO DPL-0022] HPWL after           534622.5 u
    f1   [INFO DPL-0020] Mirrored 43473 instances
    f1   [INFO DPL-0022] HPWL after           534622.6 u
    both [INFO DPL-0021] HPWL before          542844.1 u

The global-route check that the tree stage runs after writing its database then reads a slightly
different setup figure, and three history SRAM clock pins move by up to 1.5 ps of slew (bank 7
reads 31.4 ps in rb1 against 29.9 ps in f1):

::

    rb1  cts: grt ss setup WNS -42.1 ps TNS -5003.3 ps, hold WNS 6.4 ps TNS 0.0 ps
    f1   cts: grt ss setup WNS -42.0 ps TNS -4999.7 ps, hold WNS 6.4 ps TNS 0.0 ps

Global routing starts from that one mirrored cell and differs from its first report on (882,002
vias in rb1 against 881,978 in f1). The repair then inserts 28 hold buffers in rb1 against 38 in
f1 and resizes 89 cells against 90. The summary lines still agree within 0.6 ps:

.. list-table::
   :header-rows: 1

   * - after the repair on global routes
     - rb1
     - f1
   * - setup WNS at SS
     - +4.5 ps
     - +4.5 ps
   * - hold WNS at SS
     - +17.3 ps
     - +17.3 ps
   * - setup WNS at FF
     - +199.9 ps
     - +199.8 ps
   * - hold WNS at FF
     - +4.9 ps
     - +4.9 ps
   * - hold buffers inserted (RSZ-0032)
     - 28
     - 38

Figures that agree at global route therefore do not show that the databases agree. In this
pair they differ from ``4_cts.odb`` on.

Probe of optimize_mirroring
---------------------------

A copy of ``flow/cts.tcl``, cut after its last ``detailed_placement``, wrote the database before
and after ``optimize_mirroring`` with the same inputs and environment at eight threads. Its log
again matched up to line 4,100, but it reported ``Mirrored 43471 instances``, and its output
differs from rb1's only in the orientation of ``leaf_delay_18346189`` (N against FN). Three full
runs of the stage have thus given 43,471, 43,472 and 43,473 mirrored cells from the same HPWL,
with one or two orientations apart and nothing else.

We then ran ``optimize_mirroring`` eight times (six at eight threads, two at one thread), each in
a fresh process that read the saved database from before the step. All eight results were
byte-identical (43,471 mirrored). The variation shows up only inside a full run of the stage, and
its cause was not isolated. The public OpenROAD source of the step (``OptMirror.cpp``) keeps the
net boxes in an ``unordered_map`` keyed by the ``dbNet`` pointer and orders them by an unstable
sort on HPWL, so nets of equal HPWL can be visited in an order that depends on memory addresses.
That is a likely mechanism but it is unproven, and the installed OpenROAD build was not checked
against that source.

Not run or not checked
----------------------

Detailed routing, the ECO, the final views and the hand-off were not rerun for rb1, because
detailed routing needs about 38 GB and that memory was taken by another run. The difference
reported after detailed routing in the other rebuild of 8c7ff7a (Release 1.0, section Rebuild),
setup at SS of +31.0 against +35.7 ps, was therefore not reproduced. The global-route script
stops before the stage summary, so rb1 has no ``route.txt``, and its timing lines were compared
from the log. The DEF dumps carry no global-route guides, so only the logs show that the global
routes differ.
