threads-a: placement, clock tree, hold repair and global route at 14 threads
============================================================================

Why
---

``make signoff`` must finish within 5 h on this machine, and on the slow day of rebuild-b its stages from
synthesis to the global route took 49 min at 4 threads, while the machine's other cores stood idle: every
stage before the detailed route runs alone. The detailed route, the post-route stage and the B0 ECO already
run on 14 threads. A stage may take more threads only if its database stays the same, since every later
figure of A0 rests on it.

The runs
--------

Each stage of ``f0db2fe``'s flow (unchanged since 0cd2eda for these stages) was run outside make with
``NUM_THREADS=14`` on rebuild-b's input database for that stage, in a build folder of its own under
``/var/cache``, and its output was compared with rebuild-b's output of the same stage, which had run at 4
threads: both databases written out as DEF by OpenROAD (``write_def``) and compared line by line with the
header's date left out, and for the global route also every guide of every net (net, layer, box; 899,078
lines each), compared byte for byte.

==============  ==========================  ========================================  ================
stage           input (rebuild-b)           compared                                  result
==============  ==========================  ========================================  ================
place           ``scan.odb``                DEF of ``place.odb``                      same, 0 lines differ
cts             ``place.odb``               DEF of ``cts.odb``                        same, 0 lines differ
hold,           ``stitch.odb``              DEF of ``hold.odb``                       same, 0 lines differ
shift_hold
grt             ``hold.odb``                DEF of ``grt.odb``; every guide;          same, 0 lines differ;
                                            ``reports/grt_summary.txt``               guides and summary
                                                                                      byte for byte
==============  ==========================  ========================================  ================

Wall times, read from GNU time. These runs shared the machine with other jobs (the trials of eco-b0-o's
record, then eco-b0-o itself at 14 threads), so they are upper bounds for the stages run alone; rebuild-b's
figures are from its slow day, alone:

==============  ====================  ====================
stage           14 threads (here)     4 threads (rebuild-b)
==============  ====================  ====================
place           8 min 48 s            10 min 37 s
cts             4 min 57 s            7 min 58 s
hold,           3 min 31 s            5 min 18 s
shift_hold
grt             11 min 41 s           22 min 41 s
==============  ====================  ====================

What changed
------------

The Makefile runs these four stages on ``STAGE_THREADS`` (14), and on 8 in ``make ci``, where the flow
shares the machine with the function checks. The other stages keep 4 threads: the synthesis, floorplan,
power grid and scan stages take about a minute together, and A0's and B0's close and report stages were not
compared at 14 threads, so they are left as they were. Not run: the same comparison for those stages, and a
whole ``make signoff`` with the new counts, which the next rebuild from an empty build folder is.
